# ============================================================================
# replay.mk
# Replay of a trace window on verify_core alone
# ============================================================================

REPLAY_BUILD   := $(BUILD)/replay
REPLAY_BIN     := $(REPLAY_BUILD)/talavera-replay
REPLAY_GEN     := $(REPLAY_BUILD)/replay-generate
REPLAY_SELF    := $(REPLAY_BUILD)/selftest
REPLAY_PLAN    := tests/cases/replay/window.def
REPLAY_CASES   := tests/cases/replay/plants.txt
REPLAY_WRONG   := tests/cases/replay/plants_wrong.txt

# Replay runs the core on the ASIC library, its own simulation, and the
# generator on the FPGA library, as the board does. REPLAY_CELLS=fpga gives
# a replay on the FPGA library, to tell a mapping fault from a board fault.
REPLAY_CELLS   ?= asic
REPLAY_CORE_RTL := rtl/core/verify_pkg.sv $(filter-out rtl/core/verify_pkg.sv,$(sort $(wildcard rtl/core/*.sv)))
REPLAY_ASIC    := $(sort $(wildcard rtl/cells/asic/*.sv))
REPLAY_FPGA    := $(sort $(wildcard rtl/cells/fpga/*.sv)) tb/models/dp16kd.sv
REPLAY_OBJ      = $(REPLAY_BUILD)/$(REPLAY_CELLS)/obj
REPLAY_GEN_OBJ  = $(REPLAY_BUILD)/fpga/obj

# RTL key of the chip sources in the flow's order, the BUILD_ID that a
# trace and a log must carry
REPLAY_RTL_KEY := $(shell cat $(FULL_SOURCES) | sha1sum | cut -c1-16)

REPLAY_COMMON  := replay/core_harness.cpp replay/trace_record.cpp replay/host_log.cpp
REPLAY_HEADERS := $(sort $(wildcard replay/*.h))
REPLAY_VROOT    = $(shell verilator --getenv VERILATOR_ROOT)
REPLAY_CXXFLAGS = -O2 -std=c++17 -Wall -Wextra -Ireplay -Imodel/include \
                  -isystem $(REPLAY_VROOT)/include -isystem $(REPLAY_VROOT)/include/vltstd -faligned-new \
                  -DVM_COVERAGE=0 -DVM_SC=0 -DVM_TIMING=0 -DVM_TRACE=0 -DVM_TRACE_FST=0 -DVM_TRACE_VCD=0 \
                  -DREPLAY_BUILD_ID=0x$(REPLAY_RTL_KEY)

.PHONY: replay-build replay-selftest
CI_TESTS += replay-selftest

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The core as a library: $(call replay_verilate,OBJECT FOLDER,CELL SOURCES,INCLUDE)
# Flops without a reset start random (x-initial unique), as on a board.
define replay_verilate
	@mkdir -p $(1)
	@test -n "$(REPLAY_RTL_KEY)" || { echo "replay: no RTL key"; exit 1; }
	tb/core/if_changed.sh $(1)/Vverify_core__ALL.a $(REPLAY_CORE_RTL) $(2) replay/replay.vlt mk/replay.mk -- \
	    verilator --cc --build -j 2 -O3 --top-module verify_core --assert -Wno-fatal -Wno-lint -Wno-style \
	        --x-assign unique --x-initial unique -Irtl/core -I$(3) --Mdir $(1) \
	        replay/replay.vlt $(REPLAY_CORE_RTL) $(2) > $(1)/../verilator.log
endef

.PHONY: $(REPLAY_BUILD)/asic/obj/Vverify_core__ALL.a $(REPLAY_BUILD)/fpga/obj/Vverify_core__ALL.a \
        $(REPLAY_BIN) $(REPLAY_GEN)

$(REPLAY_BUILD)/asic/obj/Vverify_core__ALL.a:
	$(call replay_verilate,$(REPLAY_BUILD)/asic/obj,$(REPLAY_ASIC),rtl/cells/asic)

$(REPLAY_BUILD)/fpga/obj/Vverify_core__ALL.a:
	$(call replay_verilate,$(REPLAY_BUILD)/fpga/obj,$(REPLAY_FPGA),rtl/cells/fpga)

$(REPLAY_BIN): $(REPLAY_OBJ)/Vverify_core__ALL.a
	tb/core/if_changed.sh $@ replay/replay_main.cpp $(REPLAY_COMMON) $(REPLAY_HEADERS) $< mk/replay.mk -- \
	    g++ $(REPLAY_CXXFLAGS) -isystem $(REPLAY_OBJ) -DREPLAY_CELLS='"$(REPLAY_CELLS)"' \
	        replay/replay_main.cpp $(REPLAY_COMMON) $< $(REPLAY_OBJ)/libverilated.a -pthread -latomic -o $@

$(REPLAY_GEN): $(REPLAY_GEN_OBJ)/Vverify_core__ALL.a model-lib
	tb/core/if_changed.sh $@ replay/trace_generate.cpp replay/boundary_recorder.cpp $(REPLAY_COMMON) \
	    $(REPLAY_HEADERS) $< $(MODEL_LIB) mk/replay.mk -- \
	    g++ $(REPLAY_CXXFLAGS) -isystem $(REPLAY_GEN_OBJ) replay/trace_generate.cpp replay/boundary_recorder.cpp \
	        $(REPLAY_COMMON) $< $(REPLAY_GEN_OBJ)/libverilated.a -pthread -latomic $(MODEL_LIB) -o $@

replay-build: $(REPLAY_BIN) $(REPLAY_GEN)
	@echo "replay-build: RTL key $(REPLAY_RTL_KEY), replay on the $(REPLAY_CELLS) cells, generator on the fpga cells"

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# A window generated on the same core without the chip must replay in
# agreement, and every planted case must get its own verdict. The driver
# must reject wrong expectations, and the generator's own model check a
# record with a flipped payload bit.
replay-selftest: replay-build
	@rm -rf $(REPLAY_SELF) && mkdir -p $(REPLAY_SELF)
	$(REPLAY_GEN) --plan $(REPLAY_PLAN) --trace $(REPLAY_SELF)/window.trace --log $(REPLAY_SELF)/window.log
	python3 replay/selftest.py --replay $(REPLAY_BIN) --trace $(REPLAY_SELF)/window.trace \
	    --log $(REPLAY_SELF)/window.log --cases $(REPLAY_CASES) --work $(REPLAY_SELF)/cases
	@if python3 replay/selftest.py --replay $(REPLAY_BIN) --trace $(REPLAY_SELF)/window.trace \
	      --log $(REPLAY_SELF)/window.log --cases $(REPLAY_WRONG) --work $(REPLAY_SELF)/wrong \
	      > $(REPLAY_SELF)/wrong.log; then \
	    echo "replay self-test: FAIL, the driver passed wrong expectations"; cat $(REPLAY_SELF)/wrong.log; exit 1; fi
	@test "$$(grep -c '^plant .*: FAIL, REPLAY' $(REPLAY_SELF)/wrong.log)" = "$$(grep -c '^[a-z_]* *|' $(REPLAY_WRONG))" || \
	    { echo "replay self-test: FAIL, the driver missed a wrong expectation"; cat $(REPLAY_SELF)/wrong.log; exit 1; }
	@echo "replay self-test: driver rejects $$(grep -c '^plant' $(REPLAY_SELF)/wrong.log) wrong expectations"
	@if $(REPLAY_GEN) --plan $(REPLAY_PLAN) --trace $(REPLAY_SELF)/plant.trace --log $(REPLAY_SELF)/plant.log \
	      --plant-record 3 > $(REPLAY_SELF)/plant.out 2>&1; then \
	    echo "replay self-test: FAIL, a flipped record passed the generator's model check"; exit 1; fi
	@grep -q " 1 records failed the model" $(REPLAY_SELF)/plant.out || \
	    { echo "replay self-test: FAIL, the generator failed for another reason"; tail -n 3 $(REPLAY_SELF)/plant.out; exit 1; }
	@echo "replay self-test: generator plant caught, $$(grep -m1 'fails:' $(REPLAY_SELF)/plant.out)"

# ----------------------------------------------------------------------------
# Memory written before the window, outside CI
# ----------------------------------------------------------------------------

# A matcher copy that takes a head table candidate at or past the current
# position compares the job with history bytes left by earlier jobs. The
# generator's core carries those from the run before the window and the
# replay's does not, so the replay of its window must differ.
REPLAY_PLANT        := $(REPLAY_BUILD)/memory-plant
REPLAY_MEMORY_PLANT := s/ \&\& candidate_now < stage_index\[4\])/)/

.PHONY: replay-memory-plant
FULL_RUNS += replay-memory-plant

replay-memory-plant:
	@rm -rf $(REPLAY_PLANT) && mkdir -p $(REPLAY_PLANT)/rtl
	cp rtl/core/*.sv $(REPLAY_PLANT)/rtl/
	sed -i '$(REPLAY_MEMORY_PLANT)' $(REPLAY_PLANT)/rtl/engine_matcher.sv
	@! cmp -s rtl/core/engine_matcher.sv $(REPLAY_PLANT)/rtl/engine_matcher.sv || \
	    { echo "replay memory plant: FAIL, not planted"; exit 1; }
	$(MAKE) --no-print-directory replay-build REPLAY_BUILD=$(REPLAY_PLANT)/build \
	    REPLAY_CORE_RTL="$(patsubst rtl/core/%,$(REPLAY_PLANT)/rtl/%,$(REPLAY_CORE_RTL))"
	$(REPLAY_PLANT)/build/replay-generate --plan $(REPLAY_PLAN) --trace $(REPLAY_PLANT)/window.trace \
	    --log $(REPLAY_PLANT)/window.log
	@if $(REPLAY_PLANT)/build/talavera-replay --trace $(REPLAY_PLANT)/window.trace \
	      --log $(REPLAY_PLANT)/window.log > $(REPLAY_PLANT)/replay.out; then \
	    echo "replay memory plant: FAIL, a core that reads memory of an earlier run replayed in agreement"; exit 1; fi
	@grep -q "^REPLAY DIFFERS at cycle" $(REPLAY_PLANT)/replay.out || \
	    { echo "replay memory plant: FAIL, no difference reported"; tail -n 3 $(REPLAY_PLANT)/replay.out; exit 1; }
	@echo "replay memory plant: caught, $$(grep '^REPLAY DIFFERS' $(REPLAY_PLANT)/replay.out)"
