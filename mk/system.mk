# ============================================================================
# system.mk
# Chip testbench: PHY, SDRAM and host models around verify_top
# ============================================================================

SYSTEM_BUILD    := $(BUILD)/system
SYSTEM_MODELS   := tb/top/top_bench_pkg.sv tb/top/rgmii_phy.sv tb/top/sdram_model.sv
SYSTEM_HOST     := tb/top/tb_top.sv tb/top/host_model.svh tb/top/top_tests.svh tb/top/host_socket.svh
SYSTEM_CPP      := tb/top/top_model.cpp tb/top/sim_transport.cpp
SYSTEM_CELLS    := $(shell yosys-config --datdir)/ecp5/cells_sim.v
SYSTEM_GATES    := $(shell yosys-config --datdir)/simcells.v
SYSTEM_RTL       = $(sort $(wildcard rtl/cells/fpga/*.sv)) tb/models/dp16kd.sv rtl/core/verify_pkg.sv \
                   $(filter-out rtl/core/verify_pkg.sv,$(sort $(wildcard rtl/core/*.sv))) \
                   rtl/top/hif_pkg.sv $(filter-out rtl/top/hif_pkg.sv rtl/top/clocks_primitives.sv,$(sort $(wildcard rtl/top/*.sv)))
SYSTEM_STAND_INS := tb/top/ecp5_stand_ins.sv tb/top/ecp5_io_registers.sv
SYSTEM_VFLAGS   := --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
                   -Itb/top -CFLAGS "-std=c++17 -O1 -I$(CURDIR)/model/include" -O2
SYSTEM_LINK      = -LDFLAGS $(abspath $(MODEL_LIB))
SYSTEM_RUN      := tb/top/run_tests.sh
SYSTEM_BENCH     = tb/top/top_bench_pkg.sv $(SYSTEM_STAND_INS) $(SYSTEM_RTL) tb/top/rgmii_phy.sv \
                   tb/top/sdram_model.sv tb/top/tb_top.sv

# CI tests, under five minutes together, and the longer ones
SYSTEM_CI_TESTS := smoke short core_reset run_restart trace rx_reset full_reset lost_result link_loss line_rate \
                   sdram_turnaround job_overtake result_overtake stale_ack lost_ack trace_read repeat_write \
                   repeat_restart ack_after_restart
SYSTEM_LONG     := parity_abort line_rate_long
SYSTEM_ZLIB     := zlib_smoke zlib_mix zlib_line_rate
SYSTEM_ZLIB_LONG := zlib_line_rate_long

.PHONY: system-netlist-synth system-checkers system-build system-sim system-long system-ring system-plant system-netlist \
        system-netlist-plant system-turnaround-plant system-spacing-plant
CI_TESTS  += system-checkers system-sim system-plant
FULL_RUNS += system-long system-ring system-netlist system-netlist-plant system-turnaround-plant system-spacing-plant

# ----------------------------------------------------------------------------
# Checkers on bad inputs
# ----------------------------------------------------------------------------

# Builds are redone when the content of their inputs changes
SYSTEM_IF_CHANGED := tb/core/if_changed.sh

system-checkers: model-lib
	@mkdir -p $(SYSTEM_BUILD)/checkers
	@$(SYSTEM_IF_CHANGED) $(SYSTEM_BUILD)/checkers/tb_checkers $(SYSTEM_MODELS) tb/top/tb_checkers.sv \
	  $(SYSTEM_CPP) $(MODEL_LIB) -- \
	  verilator $(SYSTEM_VFLAGS) --top-module tb_checkers --Mdir $(SYSTEM_BUILD)/checkers/obj $(SYSTEM_LINK) \
	  $(SYSTEM_MODELS) tb/top/tb_checkers.sv $(addprefix $(CURDIR)/,$(SYSTEM_CPP)) -o ../tb_checkers \
	  > $(SYSTEM_BUILD)/checkers/build.log 2>&1 || { tail -30 $(SYSTEM_BUILD)/checkers/build.log; exit 1; }
	$(SYSTEM_BUILD)/checkers/tb_checkers > $(SYSTEM_BUILD)/checkers/run.log 2>&1 || true
	grep "^CAUGHT\|^CLEAN\|^MISSED" $(SYSTEM_BUILD)/checkers/run.log
	grep -q "^PASS checkers" $(SYSTEM_BUILD)/checkers/run.log

# ----------------------------------------------------------------------------
# Chip bench on the RTL
# ----------------------------------------------------------------------------

# One build per ring size: the board's tests on a 64 KB ring, the ring test
# on the smallest ring the host interface takes. A third argument replaces
# the bench's sources and a fourth adds parameters. Every build carries the
# RTL key as BUILD_ID, as the full synthesis does.
SYSTEM_BUILD_ID := -GBUILD_ID="64'h$(RTL_KEY)"

define system_build
	@mkdir -p $(SYSTEM_BUILD)/$(1)
	@echo "system: bench build in $(SYSTEM_BUILD)/$(1), ring of $(2) bytes"
	@$(SYSTEM_IF_CHANGED) $(SYSTEM_BUILD)/$(1)/tb_top $(or $(3),$(SYSTEM_BENCH)) tb/top/host_model.svh tb/top/host_socket.svh \
	  tb/top/top_tests.svh $(SYSTEM_CPP) $(MODEL_LIB) -- \
	  verilator $(SYSTEM_VFLAGS) --top-module tb_top -GRING_BYTES=$(2) $(4) $(SYSTEM_BUILD_ID) --Mdir $(SYSTEM_BUILD)/$(1)/obj \
	  $(SYSTEM_LINK) $(or $(3),$(SYSTEM_BENCH)) $(addprefix $(CURDIR)/,$(SYSTEM_CPP)) -o ../tb_top \
	  > $(SYSTEM_BUILD)/$(1)/build.log 2>&1 || { grep -m 20 -i error $(SYSTEM_BUILD)/$(1)/build.log; exit 1; }
endef

system-build: model-lib
	$(call system_build,sim,65536)

system-sim: system-build
	$(SYSTEM_RUN) $(SYSTEM_BUILD)/sim/tb_top $(SYSTEM_BUILD)/sim/logs $(SYSTEM_CI_TESTS)

system-long: system-build
	$(SYSTEM_RUN) $(SYSTEM_BUILD)/sim/tb_top $(SYSTEM_BUILD)/sim/logs $(SYSTEM_LONG)

# zlib jobs over the link: raw and zlib jobs mixed, and random blocks as zlib
# stored records at line rate both ways
.PHONY: system-zlib system-zlib-long system-zlib-plant
CI_TESTS  += system-zlib system-zlib-plant
FULL_RUNS += system-zlib-long

system-zlib: system-build
	$(SYSTEM_RUN) $(SYSTEM_BUILD)/sim/tb_top $(SYSTEM_BUILD)/sim/logs $(SYSTEM_ZLIB)

# system_record_plant BENCH FOLDER TEST RECORD PATTERN: TEST with one byte
# of record RECORD changed on arrival must fail, on a line matching PATTERN
SYSTEM_STORED_FAIL := RECORD CHECK FAILED: .* (type 5,

define system_record_plant
	$(SYSTEM_RUN) $(1) $(2) $(3) +plant_record=$(4) || true
	grep -q "^FAIL $(3)" $(2)/$(3).log
	grep -m 1 "$(5)" $(2)/$(3).log
endef

# One byte changed in the second record of zlib_smoke, a zlib stored record,
# must fail that record
system-zlib-plant: system-build
	$(call system_record_plant,$(SYSTEM_BUILD)/sim/tb_top,$(SYSTEM_BUILD)/sim/plant-zlib,zlib_smoke,1,$(SYSTEM_STORED_FAIL))
	@echo "system-zlib-plant: wrong zlib stored record caught"

system-zlib-long: system-build
	$(SYSTEM_RUN) $(SYSTEM_BUILD)/sim/tb_top $(SYSTEM_BUILD)/sim/logs $(SYSTEM_ZLIB_LONG)

system-ring: model-lib
	$(call system_build,ring,8192)
	$(SYSTEM_RUN) $(SYSTEM_BUILD)/ring/tb_top $(SYSTEM_BUILD)/ring/logs ring_full

# The host model's record check on a wrong record and its count of jobs
# without a record: the smoke test with one record byte changed on arrival
# must fail on that record, and with one record dropped on arrival must name
# its job as missing
system-plant: system-build
	$(call system_record_plant,$(SYSTEM_BUILD)/sim/tb_top,$(SYSTEM_BUILD)/sim/plant,smoke,2,RECORD CHECK FAILED)
	$(SYSTEM_RUN) $(SYSTEM_BUILD)/sim/tb_top $(SYSTEM_BUILD)/sim/plant-lost smoke +plant_lost=2 || true
	grep -q "^FAIL smoke" $(SYSTEM_BUILD)/sim/plant-lost/smoke.log
	grep -m 1 "^RECORD MISSING: job [0-9a-f]\{8\}" $(SYSTEM_BUILD)/sim/plant-lost/smoke.log
	@echo "system-plant: wrong record and lost record caught"

# The BUILD_ID read at bring-up against another key than the bench's
.PHONY: system-build-id-plant
CI_TESTS += system-build-id-plant

system-build-id-plant: system-build
	$(call check_plant,build-id,$(SYSTEM_RUN) $(SYSTEM_BUILD)/sim/tb_top $(PLANT_BUILD)/build-id smoke +plant_build_id,\
	  TEST CHECK FAILED: BUILD_ID_LOW is [0-9a-f]*$(comma) expected [0-9a-f]*,$(PLANT_BUILD)/build-id/smoke.log)

# The core reset test on planted faults: the reset only after every record
# has reached the host, a second core reset pulse after bring-up, the
# core's job port held off through the reset and 64 cycles after it, the
# host's job port stage released while the core is in reset, the decoder
# released with rst_core_n, a cycle before the other core units, and a trace
# tap event raised while the core is in reset
SYSTEM_RESET_PLANT = $(call check_plant,core-reset-$(1),$(SYSTEM_RUN) $(SYSTEM_BUILD)/sim/tb_top \
                     $(PLANT_BUILD)/core-reset-$(1) core_reset +plant_core_reset=$(1),$(2),\
                     $(PLANT_BUILD)/core-reset-$(1)/core_reset.log)

.PHONY: system-core-reset-plant
CI_TESTS += system-core-reset-plant

system-core-reset-plant: system-build
	$(call SYSTEM_RESET_PLANT,late,TEST CHECK FAILED: [0-9]* result bytes at the host and [0-9]* of [0-9]* records before the reset)
	$(call SYSTEM_RESET_PLANT,twice,TEST CHECK FAILED: 3 core reset releases seen)
	$(call SYSTEM_RESET_PLANT,stage,RESET CHECK FAILED: host side of the core ports out of reset before the core)
	$(call SYSTEM_RESET_PLANT,port,TEST CHECK FAILED: no job word taken in the first 64 core cycles after the reset)
	$(call SYSTEM_RESET_PLANT,unit,Assertion failed in tb_top.dut.core: verify_core: units in reset)
	$(call SYSTEM_RESET_PLANT,tap,RESET CHECK FAILED: trace tap event 001 in reset)

# The trace_read test on trace words changed on arrival at the host (region
# words 1 and 500), on answers that lose their last word, and on answers
# that are lost. The changed words must fail every comparison, each with
# its own line in the one run.
SYSTEM_TRACE_LOG   := $(PLANT_BUILD)/trace-read-word/trace_read.log
SYSTEM_TRACE_PLANT = $(call check_plant,trace-read-$(1),$(SYSTEM_RUN) $(SYSTEM_BUILD)/sim/tb_top \
                     $(PLANT_BUILD)/trace-read-$(1) trace_read +plant_trace=$(1),$(2),\
                     $(PLANT_BUILD)/trace-read-$(1)/trace_read.log)
SYSTEM_TRACE_LINE  = @grep -m 1 -e "$(strip $(1))" $(SYSTEM_TRACE_LOG) || \
                     { echo "plant trace-read-word: FAIL, no line $(strip $(1))"; exit 1; }

.PHONY: system-trace-plant
CI_TESTS += system-trace-plant

system-trace-plant: system-build
	$(call SYSTEM_TRACE_PLANT,word,TEST CHECK FAILED: [0-9]* words by TRACE_READ and [0-9]* through the window differ)
	$(call SYSTEM_TRACE_LINE,TEST CHECK FAILED: TRACE_READ word 1 is [0-9a-f]*$(comma) the SDRAM holds)
	$(call SYSTEM_TRACE_LINE,TEST CHECK FAILED: TRACE_READ: 1 of [0-9]* words differ from the SDRAM)
	$(call SYSTEM_TRACE_LINE,TEST CHECK FAILED: [0-9]* records of known kinds$(comma) [0-9]* completions and)
	$(call SYSTEM_TRACE_LINE,TEST CHECK FAILED: TRACE_READ across a row word 500 is)
	$(call SYSTEM_TRACE_LINE,TEST CHECK FAILED: 1 of words 496 to 527 by TRACE_READ and through the window differ)
	$(call SYSTEM_TRACE_PLANT,short,HOST CHECK FAILED: TRACE_DATA of [0-9]* words at)
	$(call SYSTEM_TRACE_PLANT,drop,HOST CHECK FAILED: no TRACE_DATA for)

# The SDRAM model's bus check on a controller that writes four clocks after
# a read instead of five: the smoke test must fail on a DQ conflict
SYSTEM_TURNAROUND := $(SYSTEM_BUILD)/turnaround

system-turnaround-plant: model-lib
	@mkdir -p $(SYSTEM_TURNAROUND)
	sed 's/parameter int READ_TO_WRITE    = 5,/parameter int READ_TO_WRITE    = 4,/' rtl/top/sdram_controller.sv \
	  > $(SYSTEM_TURNAROUND)/sdram_controller.sv
	! cmp -s rtl/top/sdram_controller.sv $(SYSTEM_TURNAROUND)/sdram_controller.sv
	$(call system_build,turnaround,65536,$(subst rtl/top/sdram_controller.sv,$(SYSTEM_TURNAROUND)/sdram_controller.sv,$(SYSTEM_BENCH)))
	$(SYSTEM_RUN) $(SYSTEM_BUILD)/turnaround/tb_top $(SYSTEM_BUILD)/turnaround/logs smoke || true
	grep -q "^FAIL smoke" $(SYSTEM_BUILD)/turnaround/logs/smoke.log
	grep -m 1 "DQ driven by the FPGA and the device" $(SYSTEM_BUILD)/turnaround/logs/smoke.log
	@echo "system-turnaround-plant: write too close to a read caught"

# The turnaround test on a controller that waits an idle cycle after every
# write must miss the shortest ring READ
SYSTEM_SPACING := $(SYSTEM_BUILD)/spacing

system-spacing-plant: model-lib
	@mkdir -p $(SYSTEM_SPACING)
	sed '$(TOP_TURNAROUND_IDLE)' rtl/top/sdram_controller.sv > $(SYSTEM_SPACING)/sdram_controller.sv
	! cmp -s rtl/top/sdram_controller.sv $(SYSTEM_SPACING)/sdram_controller.sv
	$(call system_build,spacing,65536,$(subst rtl/top/sdram_controller.sv,$(SYSTEM_SPACING)/sdram_controller.sv,$(SYSTEM_BENCH)))
	$(SYSTEM_RUN) $(SYSTEM_BUILD)/spacing/tb_top $(SYSTEM_BUILD)/spacing/logs sdram_turnaround || true
	grep -q "^FAIL sdram_turnaround" $(SYSTEM_BUILD)/spacing/logs/sdram_turnaround.log
	grep -m 1 "ring READ at 5 clocks at least after a ring WRITE, the shortest is 4" \
	  $(SYSTEM_BUILD)/spacing/logs/sdram_turnaround.log
	@echo "system-spacing-plant: ring READ later than the shortest caught"

# The ordering faults of the link models, each in a copy of the host RTL:
# a job whose number skips one taken as the next, an acknowledgement below
# the acknowledged offset taken, and a restart one word past the oldest
# unacknowledged byte. Each reordering test must fail on its own fault, and
# lost_ack must fail with a host that answers only frames that move its offset.
SYSTEM_PLANT_SKIPPED := s/\(next_expected_held <= distance == 16.d1\);/\1 || distance == 2;/
SYSTEM_PLANT_STALE   := s/ack_distance <= send_distance;/ack_candidate <= send_pointer;/
SYSTEM_PLANT_RESUME  := s/\(_pointer *<= {ack_pointer\[31:2\]$(comma) 2.b00}\);/\1 + (ack_pointer != send_pointer ? 4 : 0);/

.PHONY: system-order-plant
FULL_RUNS += system-order-plant

system-order-plant: system-build
	$(call source_plant,link-skipped,system-sim,SYSTEM_BENCH,rtl/top/hif_frame_rx.sv,$(SYSTEM_PLANT_SKIPPED),\
	  TEST CHECK FAILED: last accepted job 2 after job 2 overtook job 1,\
	  SYSTEM_BUILD=$(PLANT_BUILD)/link-skipped SYSTEM_CI_TESTS=job_overtake)
	$(call source_plant,link-stale-ack,system-sim,SYSTEM_BENCH,rtl/top/hif_frame_tx.sv,$(SYSTEM_PLANT_STALE),\
	  TEST CHECK FAILED: RING_ACK after a stale acknowledgement,\
	  SYSTEM_BUILD=$(PLANT_BUILD)/link-stale-ack SYSTEM_CI_TESTS=stale_ack)
	$(call source_plant,link-resume,system-sim,SYSTEM_BENCH,rtl/top/hif_frame_tx.sv,$(SYSTEM_PLANT_RESUME),\
	  jobs without a record,\
	  SYSTEM_BUILD=$(PLANT_BUILD)/link-resume SYSTEM_CI_TESTS=result_overtake)
	$(call check_plant,link-host-ack,$(SYSTEM_RUN) $(SYSTEM_BUILD)/sim/tb_top $(PLANT_BUILD)/link-host-ack lost_ack \
	  +plant_host_ack,TEST CHECK FAILED: [0-9]* RESULT_DATA frames sent again in the last 0.5 ms)

# The trace's core reset records against the core's own rst_core_n: the
# capture given the synchronizer's output, a cycle ahead of the hold flop,
# must fail run_restart on the records of the core boundary
SYSTEM_PLANT_RESET_RECORD := s/\.core_reset_n            (rst_core_n),/.core_reset_n            (reset_generator.release_synced),/

.PHONY: system-reset-record-plant
FULL_RUNS += system-reset-record-plant

system-reset-record-plant: model-lib
	$(call source_plant,reset-record,system-sim,SYSTEM_BENCH,rtl/top/verify_top.sv,$(SYSTEM_PLANT_RESET_RECORD),\
	  TRACE CHECK FAILED: record 14@[0-9]*:[0-9a-f]* not given by the core boundary,\
	  SYSTEM_BUILD=$(PLANT_BUILD)/reset-record SYSTEM_CI_TESTS=run_restart)

# ----------------------------------------------------------------------------
# Smoke test on the synthesized netlist, outside CI
# ----------------------------------------------------------------------------

SYSTEM_SYNTH_SOURCES = $(sort $(wildcard rtl/cells/fpga/*.sv)) $(sort $(wildcard rtl/core/*.sv)) \
                       $(sort $(wildcard rtl/top/*.sv))
SYSTEM_NETLIST      := $(SYSTEM_BUILD)/netlist/verify_top.v
SYSTEM_NETLIST_CELLS := $(SYSTEM_BUILD)/netlist/cells_sim.v
SYSTEM_NETLIST_BENCH = tb/top/top_bench_pkg.sv tb/top/ecp5_stand_ins.sv $(SYSTEM_NETLIST_CELLS) tb/top/trellis_io.sv \
                       tb/models/dp16kd.sv $(SYSTEM_GATES) $(SYSTEM_NETLIST) \
                       tb/top/rgmii_phy.sv tb/top/sdram_model.sv tb/top/tb_top.sv

system-netlist-synth:
	@mkdir -p $(SYSTEM_BUILD)/netlist
	@echo "system: synthesis of verify_top to $(SYSTEM_NETLIST)"
	@$(SYSTEM_IF_CHANGED) $(SYSTEM_NETLIST) $(SYSTEM_SYNTH_SOURCES) tb/top/netlist.tcl tb/models/dp16kd.sv -- \
	  env SYSTEM_SOURCES="$(SYSTEM_SYNTH_SOURCES)" SYSTEM_NETLIST=$(SYSTEM_NETLIST) SYSTEM_BUILD_ID=$(RTL_KEY) \
	  yosys -q -l $(SYSTEM_BUILD)/netlist/synth.log -c tb/top/netlist.tcl > /dev/null
	grep -A14 " cells$$" $(SYSTEM_BUILD)/netlist/stat.txt | head -15

# The netlist build takes about 25 minutes and 4 GB, the smoke tests
# themselves run far slower than on the RTL
SYSTEM_NETLIST_TESTS := smoke zlib_smoke

system-netlist-bench: system-netlist-synth model-lib
	python3 tb/top/netlist_cells.py $(SYSTEM_CELLS) $(SYSTEM_NETLIST_CELLS)
	@echo "system: netlist bench build in $(SYSTEM_BUILD)/netlist"
	@$(SYSTEM_IF_CHANGED) $(SYSTEM_BUILD)/netlist/tb_top $(SYSTEM_NETLIST_BENCH) tb/top/host_model.svh tb/top/host_socket.svh \
	  tb/top/top_tests.svh $(SYSTEM_CPP) $(MODEL_LIB) -- \
	  verilator $(SYSTEM_VFLAGS) -DNETLIST -Wno-SPECIFYIGN --top-module tb_top -GRING_BYTES=65536 $(SYSTEM_BUILD_ID) \
	  --Mdir $(SYSTEM_BUILD)/netlist/obj $(SYSTEM_LINK) $(SYSTEM_NETLIST_BENCH) $(addprefix $(CURDIR)/,$(SYSTEM_CPP)) \
	  -o ../tb_top > $(SYSTEM_BUILD)/netlist/build.log 2>&1 \
	  || { grep -m 20 -i error $(SYSTEM_BUILD)/netlist/build.log; exit 1; }

system-netlist: system-netlist-bench
	$(SYSTEM_RUN) $(SYSTEM_BUILD)/netlist/tb_top $(SYSTEM_BUILD)/netlist/logs $(SYSTEM_NETLIST_TESTS)

# BUILD_ID read from the netlist by talavera-host status through the sim
# transport. The netlist has no parameters, so the key must have been set at
# synthesis. The same compare against the key with its last bit inverted must
# fail, so that a compare which passes on any key is caught.
SYSTEM_STATUS    := $(SYSTEM_BUILD)/netlist/status
SYSTEM_OTHER_KEY  = $(shell python3 -c "print('%016x' % (0x$(RTL_KEY) ^ 1))")
system_build_id   = grep -q "^BUILD_ID  *$(1)$$" $(SYSTEM_STATUS)/status.log

.PHONY: system-netlist-bench system-netlist-build-id
FULL_RUNS += system-netlist-build-id

system-netlist-build-id: system-netlist-bench host-program
	rm -rf $(SYSTEM_STATUS)
	$(LAB_RUN) $(SYSTEM_BUILD)/netlist/tb_top $(SYSTEM_STATUS) status -- $(LAB_PROGRAM) status $(LAB_LINK)
	grep "^BUILD_ID\|^STATUS" $(SYSTEM_STATUS)/status.log
	$(call system_build_id,$(RTL_KEY)) || \
	  { echo "system-netlist-build-id: FAIL, BUILD_ID on the netlist is not the RTL key $(RTL_KEY)"; exit 1; }
	! $(call system_build_id,$(SYSTEM_OTHER_KEY))
	@echo "system-netlist-build-id: BUILD_ID $(RTL_KEY) read from the netlist, $(SYSTEM_OTHER_KEY) refused"

# The netlist smoke tests with one record byte changed must fail on that
# record, a raw stream in smoke and a zlib stored record in zlib_smoke
system-netlist-plant: system-netlist
	$(call system_record_plant,$(SYSTEM_BUILD)/netlist/tb_top,$(SYSTEM_BUILD)/netlist/plant,smoke,2,RECORD CHECK FAILED)
	$(call system_record_plant,$(SYSTEM_BUILD)/netlist/tb_top,$(SYSTEM_BUILD)/netlist/plant,zlib_smoke,1,$(SYSTEM_STORED_FAIL))
	@echo "system-netlist-plant: wrong records caught"
