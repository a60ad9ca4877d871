# ============================================================================
# decoder_front.mk
# Decoder front end alone: bench, planted faults, stage timing
# ============================================================================

FRONT_BUILD  := $(BUILD)/decoder-front
FRONT_RTL    := rtl/core/verify_pkg.sv rtl/core/decoder_fetch.sv rtl/core/decoder_offsets.sv \
                rtl/core/decoder_table.sv rtl/core/decoder_loop.sv rtl/core/decoder_symbols.sv \
                rtl/core/decoder_walk.sv rtl/core/decoder_fields.sv rtl/core/decoder_formation.sv \
                rtl/core/decoder_front.sv
FRONT_BENCH  := tb/unit/decoder/front_bench.cpp
FRONT_SEEDS  ?= 1 2
FRONT_JOBS   ?= 400
FRONT_FLAGS  := --cc --exe --build -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
                --x-assign unique --x-initial unique --top-module decoder_front --public-flat-rw -CFLAGS -O1

.PHONY: decoder-front-lint decoder-front-sim decoder-front-plant

CI_TESTS  += decoder-front-lint decoder-front-sim
FULL_RUNS += decoder-front-plant

# ----------------------------------------------------------------------------
# Lint and bench
# ----------------------------------------------------------------------------

decoder-front-lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
	  -Wno-ALWCOMBORDER --top-module decoder_front $(FRONT_RTL)

# Bench run on one RTL folder: front_run FOLDER, RTL FILES, SEEDS
define front_run
	@mkdir -p $(1)
	tb/core/if_changed.sh $(1)/obj/Vdecoder_front $(2) $(FRONT_BENCH) mk/decoder_front.mk -- \
	  verilator $(FRONT_FLAGS) -Mdir $(abspath $(1))/obj $(2) $(abspath $(FRONT_BENCH)) > $(1)/build.log 2>&1
	@status=0; for seed in $(3); do \
	  $(1)/obj/Vdecoder_front --seed $$seed --jobs $(FRONT_JOBS) > $(1)/seed-$$seed.log 2>&1 || true; \
	  head -n 8 $(1)/seed-$$seed.log; \
	  if ! grep -q "^PASS front_bench" $(1)/seed-$$seed.log || grep -q "%Error" $(1)/seed-$$seed.log; then \
	    status=1; fi; \
	done; exit $$status
endef

decoder-front-sim:
	$(call front_run,$(FRONT_BUILD)/sim,$(FRONT_RTL),$(FRONT_SEEDS))

# ----------------------------------------------------------------------------
# Planted faults: each copy of the RTL carries one, and the bench must fail
# ----------------------------------------------------------------------------

# credit: the loop takes a word with 16 groups counted
# stop: an entry takes the exit of the next start without its stop flag
# far: a distance equal to the bytes output so far is too far
# fetch: 11 words requested ahead, so the loop waits after a credit stall
FRONT_PLANTS := credit:decoder_loop.sv stop:decoder_table.sv far:decoder_formation.sv \
                fetch:decoder_fetch.sv

define FRONT_PLANTING
sed -i "s/credit < 5'(GROUP_CREDIT);/credit <= 5'(GROUP_CREDIT);/" \
  $(FRONT_BUILD)/plant-credit/rtl/decoder_loop.sv
sed -i "s/? above\[q\] : 'x;/? {1'b0, above[q][4:0]} : 'x;/" \
  $(FRONT_BUILD)/plant-stop/rtl/decoder_table.sv
sed -i 's/) > $$signed(base_ahead);/) >= $$signed(base_ahead);/' \
  $(FRONT_BUILD)/plant-far/rtl/decoder_formation.sv
sed -i 's/localparam int OUTSTANDING = 16;/localparam int OUTSTANDING = 11;/' \
  $(FRONT_BUILD)/plant-fetch/rtl/decoder_fetch.sv
endef

decoder-front-plant:
	$(call dec_plant,decoder-front-plant,$(FRONT_BUILD),$(FRONT_RTL),$(FRONT_PLANTS),$(FRONT_PLANTING),\
	  verilator $(FRONT_FLAGS) -Mdir $(abspath $(FRONT_BUILD))/plant-$$plant/obj $$files $(abspath $(FRONT_BENCH)),\
	  $(FRONT_BUILD)/plant-$$plant/obj/Vdecoder_front --seed 1 --jobs $(FRONT_JOBS),\
	  ^PASS front_bench)
