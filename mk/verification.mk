# ============================================================================
# verification.mk
# Core testbench, library comparison and unknown checks
# ============================================================================

VER_BUILD      := $(BUILD)/verification
VER_MODEL_LIB  := $(BUILD)/model/libverify_model.a
VER_MODEL_CLI  := $(BUILD)/model/verify_model
VER_CORE_RTL    = rtl/core/verify_pkg.sv $(filter-out rtl/core/verify_pkg.sv,$(sort $(wildcard rtl/core/*.sv)))
VER_ASIC_CELLS  = $(sort $(wildcard rtl/cells/asic/*.sv))
VER_FPGA_CELLS  = $(sort $(wildcard rtl/cells/fpga/*.sv)) tb/models/dp16kd.sv
VER_TB_CPP     := tb/core/core_checkers.cpp tb/core/core_stimulus.cpp
VER_TB_HDR     := tb/core/core_checkers.h tb/core/core_stimulus.h model/include/verify_model.h
VER_CXXFLAGS   := -O2 -std=c++17 -Wall -Wextra -Imodel/include -Itb/core
VER_SEED       ?= 1
VER_FULL_BLOCKS ?= 256
VER_RUN_SOURCE ?= the working tree
VER_CELL_JOBS  ?= 40

# Build steps rerun only when their inputs' content changes: TARGET INPUTS -- COMMAND
VER_IF_CHANGED := tb/core/if_changed.sh

.PHONY: verification-checkers verification-core verification-core-plant \
        verification-core-full verification-cells verification-cells-plant \
        verification-xprop verification-xprop-plant

CI_TESTS  += verification-checkers verification-core verification-core-plant \
             verification-cells verification-cells-plant verification-xprop verification-xprop-plant
FULL_RUNS += verification-core-full

# ----------------------------------------------------------------------------
# Checkers against the model stand-in
# ----------------------------------------------------------------------------

verification-checkers: model-lib
	@mkdir -p $(VER_BUILD)
	$(VER_IF_CHANGED) $(VER_BUILD)/checker_selftest \
	    tb/core/checker_selftest.cpp $(VER_TB_CPP) $(VER_TB_HDR) $(VER_MODEL_LIB) -- \
	    g++ $(VER_CXXFLAGS) tb/core/checker_selftest.cpp $(VER_TB_CPP) $(VER_MODEL_LIB) \
	        -o $(VER_BUILD)/checker_selftest
	$(VER_BUILD)/checker_selftest

# ----------------------------------------------------------------------------
# Core testbench in Verilator
# ----------------------------------------------------------------------------

VER_CORE_BIN := $(VER_BUILD)/core/core_bench

# Core bench from one copy of the core RTL: $(call ver_verilate,RTL,OBJECT FOLDER,BINARY)
ver_verilate = verilator --cc --exe --build -j 2 -O3 --top-module core_bench \
    --assert -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
    -I$(dir $(firstword $(1))) -Irtl/cells/asic --Mdir $(2) -o $(abspath $(3)) \
    -CFLAGS "-O2 -std=c++17 -I$(abspath tb/core) -I$(abspath model/include)" \
    -LDFLAGS "$(abspath $(VER_MODEL_LIB))" \
    $(1) $(VER_ASIC_CELLS) tb/core/core_bench.sv tb/core/core_bench.cpp $(VER_TB_CPP)

.PHONY: $(VER_CORE_BIN)
$(VER_CORE_BIN): model-lib
	@mkdir -p $(VER_BUILD)/core
	@test -f rtl/core/verify_core.sv || { echo "verification: rtl/core/verify_core.sv is missing"; exit 1; }
	$(VER_IF_CHANGED) $@ tb/core/core_bench.sv tb/core/core_bench.cpp $(VER_TB_CPP) $(VER_TB_HDR) \
	    $(VER_MODEL_LIB) $(VER_CORE_RTL) $(VER_ASIC_CELLS) mk/verification.mk -- \
	    $(call ver_verilate,$(VER_CORE_RTL),$(VER_BUILD)/core/obj,$@)

VER_CI_SCENARIOS := lengths classes long_open long_end short_after_long full_rate result_stall \
                    faults retry_load core_reset retry_deadlock done_burst

verification-core: $(VER_CORE_BIN)
	@mkdir -p $(VER_BUILD)/core/log
	@status=0; for s in $(VER_CI_SCENARIOS); do \
	    if $(VER_CORE_BIN) --scenario $$s --seed $(VER_SEED) > $(VER_BUILD)/core/log/$$s.log 2>&1; \
	    then tail -n 1 $(VER_BUILD)/core/log/$$s.log; \
	    else status=1; grep -E ": FAIL" $(VER_BUILD)/core/log/$$s.log | head -n 20; \
	         echo "$$s: FAIL (log $(VER_BUILD)/core/log/$$s.log)"; fi; \
	done; exit $$status

# Retry deadlock with the plan's first rules: a job from the job port ahead of
# a pending retry (ahead), and an engine that takes no retry while a first
# attempt waits (refuse). Together they must deadlock retry_deadlock, which the
# fixed core passes; the first alone must not, because a stopped engine still
# takes a retry into its free half.
VER_DEADLOCK := $(VER_BUILD)/deadlock
VER_DEADLOCK_EDITS ?= ahead refuse

# $(call ver_deadlock_core,NAME,EDITS)
define ver_deadlock_core
	@mkdir -p $(VER_DEADLOCK)/$(1)
	$(VER_IF_CHANGED) $(VER_DEADLOCK)/$(1)/core_bench tb/core/deadlock_plant.py tb/core/core_bench.sv \
	    tb/core/core_bench.cpp $(VER_TB_CPP) $(VER_TB_HDR) $(VER_MODEL_LIB) $(VER_CORE_RTL) \
	    $(VER_ASIC_CELLS) mk/verification.mk -- \
	    sh -c 'python3 tb/core/deadlock_plant.py rtl/core $(VER_DEADLOCK)/$(1)/rtl $(2) && \
	           $(call ver_verilate,$(VER_DEADLOCK)/$(1)/rtl/verify_pkg.sv $(filter-out $(VER_DEADLOCK)/$(1)/rtl/verify_pkg.sv,$(patsubst rtl/core/%,$(VER_DEADLOCK)/$(1)/rtl/%,$(VER_CORE_RTL))),$(VER_DEADLOCK)/$(1)/obj,$(VER_DEADLOCK)/$(1)/core_bench)'
endef

.PHONY: verification-deadlock-plant verification-deadlock-ahead
CI_TESTS += verification-deadlock-plant verification-deadlock-ahead

verification-deadlock-plant: model-lib
	$(call ver_deadlock_core,plan,$(VER_DEADLOCK_EDITS))
	@if $(VER_DEADLOCK)/plan/core_bench --scenario retry_deadlock --seed $(VER_SEED) \
	      > $(VER_DEADLOCK)/plan/retry_deadlock.log 2>&1; then \
	    echo "deadlock plant: FAIL, the plan's first retry rules passed retry_deadlock"; exit 1; fi
	@grep -q "no progress for" $(VER_DEADLOCK)/plan/retry_deadlock.log && \
	  grep -Eq "[1-9][0-9]* cycles with all 16 waiting and all 6 stopped" $(VER_DEADLOCK)/plan/retry_deadlock.log || \
	  { echo "deadlock plant: FAIL, run failed for another reason"; \
	    grep -v "no record received\|never decoded" $(VER_DEADLOCK)/plan/retry_deadlock.log | tail -n 5; exit 1; }
	@grep -E "all 16 waiting|no progress" $(VER_DEADLOCK)/plan/retry_deadlock.log | sed 's/^/deadlock plant: /'
	@echo "deadlock plant: caught"

verification-deadlock-ahead: model-lib
	$(call ver_deadlock_core,ahead,ahead)
	@$(VER_DEADLOCK)/ahead/core_bench --scenario retry_deadlock --seed $(VER_SEED) \
	    > $(VER_DEADLOCK)/ahead/retry_deadlock.log 2>&1 \
	  || { grep -E ": FAIL" $(VER_DEADLOCK)/ahead/retry_deadlock.log | head -n 10; \
	       echo "deadlock ahead: FAIL, a job ahead of a pending retry alone failed retry_deadlock"; exit 1; }
	@tail -n 1 $(VER_DEADLOCK)/ahead/retry_deadlock.log | sed 's/^/deadlock ahead: /'

# One holding register per engine, as before the second place, must overrun
# in done_burst
.PHONY: verification-done-plant
CI_TESTS += verification-done-plant

verification-done-plant: model-lib
	$(call ver_deadlock_core,single_hold,single_hold)
	@if $(VER_DEADLOCK)/single_hold/core_bench --scenario done_burst --seed $(VER_SEED) \
	      > $(VER_DEADLOCK)/single_hold/done_burst.log 2>&1; then \
	    echo "done plant: FAIL, one holding register per engine passed done_burst"; exit 1; fi
	@grep -q "overruns its holding register" $(VER_DEADLOCK)/single_hold/done_burst.log || \
	  { echo "done plant: FAIL, run failed for another reason"; \
	    tail -n 5 $(VER_DEADLOCK)/single_hold/done_burst.log; exit 1; }
	@grep -m 4 "overruns its holding register" $(VER_DEADLOCK)/single_hold/done_burst.log | \
	  sed 's/^.*tracker: /done plant: /'
	@echo "done plant: caught"

# A fault planted in the core bench must fail its run with its own message:
# ver_plant NAME, SCENARIO, FAILURE TEXT, MESSAGE
comma := ,
define ver_plant
	@if $(VER_CORE_BIN) --scenario $(2) --plant $(1) > $(VER_BUILD)/core/log/plant_$(1).log 2>&1; \
	    then echo "plant $(1): FAIL, $(3)"; exit 1; fi
	@grep -q "$(4)" $(VER_BUILD)/core/log/plant_$(1).log || \
	    { echo "plant $(1): FAIL, run failed for another reason"; tail -n 5 $(VER_BUILD)/core/log/plant_$(1).log; exit 1; }
	@echo "plant $(1): caught"
endef

# A wrong expected record, a wrong L_AC, a cover point that the jobs cannot hit,
# a wrong expected counter, a reset check held past the release, a wrong
# expected grant sequence and a byte take hidden from the lost-cycle count must
# each be caught
verification-core-plant: $(VER_CORE_BIN)
	@mkdir -p $(VER_BUILD)/core/log
	$(call ver_plant,record,long_end,a corrupted expected record passed,header CRC-32)
	$(call ver_plant,lac,long_end,a wrong L_AC passed,L_AC)
	$(call ver_plant,cover,long_end,a cover point that was not hit passed,cover point not hit: short job)
	$(call ver_plant,counter,long_end,a wrong expected JOBS_IN passed,JOBS_IN reads 12$(comma) the bench counted 13)
	$(call ver_plant,reset,core_reset,a transfer outside reset passed as one in reset,a port offers a transfer in reset)
	$(call ver_plant,trace,long_end,a wrong grant sequence passed,trace: grant sequence 0$(comma) expected 1)
	$(call ver_plant,lost,full_rate,a byte not taken passed,engine 0 lost 1 cycles in the rate window)

# A core copy whose decoder takes rst_core_n past its fan-out stage must fail
# the core's release check in core_reset
VER_RESET_PLANT := s/(unit_rst_n\[RESET_DECODER\])/(rst_core_n)/

.PHONY: verification-core-reset-plant
CI_TESTS += verification-core-reset-plant

verification-core-reset-plant: model-lib
	$(call source_plant,core-unit-reset,verification-core,VER_CORE_RTL,rtl/core/verify_core.sv,$(VER_RESET_PLANT),\
	  verify_core: units in reset,VER_BUILD=$(PLANT_BUILD)/core-unit-reset/build VER_CI_SCENARIOS=core_reset,\
	  $(PLANT_BUILD)/core-unit-reset/build/core/log/core_reset.log)

# The CI scenarios on more seeds, outside CI
VER_MORE_SEEDS ?= 2 3 4 5 6 7 8 9
FULL_RUNS += verification-core-seeds
.PHONY: verification-core-seeds
verification-core-seeds: $(VER_CORE_BIN)
	@mkdir -p $(VER_BUILD)/core/seeds
	@status=0; for seed in $(VER_MORE_SEEDS); do for s in $(VER_CI_SCENARIOS); do \
	    if $(VER_CORE_BIN) --scenario $$s --seed $$seed > $(VER_BUILD)/core/seeds/$$s.$$seed.log 2>&1; \
	    then :; else status=1; echo "$$s seed $$seed: FAIL"; \
	         grep -E ": FAIL" $(VER_BUILD)/core/seeds/$$s.$$seed.log | head -n 5; fi; \
	done; done; \
	echo "verification-core-seeds: $(words $(VER_MORE_SEEDS)) seeds of $(words $(VER_CI_SCENARIOS)) scenarios"; \
	exit $$status

# Full-length rates, outside CI: the frozen corpus and the short jobs, each
# beside the model's rate table, and the run record written from both
VER_RATES        := $(VER_BUILD)/core/rates
VER_RATE_SETS    := text repetitive random mix
VER_SHORT_SETS   := text repetitive mix
VER_SHORT_BLOCKS ?= 512

# One rate scenario: $(call ver_rate_run,SCENARIO,BLOCKS,FOLDER)
ver_rate_run = $(VER_CORE_BIN) --scenario $(1) --seed $(VER_SEED) --scale $(2) \
    --report $(3)/$(1).txt > $(3)/$(1).log 2>&1

verification-core-full: $(VER_CORE_BIN) model-tool
	@mkdir -p $(VER_RATES)
	@test -x $(VER_MODEL_CLI) || { echo "verification: $(VER_MODEL_CLI) is missing"; exit 1; }
	rm -f $(VER_RATES)/*.txt $(VER_RATES)/*.log
	$(VER_MODEL_CLI) rates --corpus tests/cases/corpus.def --min-match 3 > $(VER_RATES)/model.txt
	$(VER_MODEL_CLI) rates --corpus tests/cases/short_jobs.def --min-match 3 > $(VER_RATES)/model_short.txt
	@status=0; for s in $(addprefix rate_,$(VER_RATE_SETS)); do \
	    $(call ver_rate_run,$$s,$(VER_FULL_BLOCKS),$(VER_RATES)) || status=1; \
	    tail -n 12 $(VER_RATES)/$$s.log; \
	done; \
	for s in $(addprefix short_,$(VER_SHORT_SETS)); do \
	    $(call ver_rate_run,$$s,$(VER_SHORT_BLOCKS),$(VER_RATES)) || status=1; \
	    tail -n 12 $(VER_RATES)/$$s.log; \
	done; \
	python3 tb/core/rates_record.py $(VER_RATES) runs/core-rates/README.md \
	    "$(VER_RUN_SOURCE)" || status=1; \
	exit $$status

# The short jobs alone, without the run record, in a folder of their own so
# that make -j full can run them beside verification-core-full
VER_SHORT := $(VER_BUILD)/core/short
FULL_RUNS += verification-core-short
.PHONY: verification-core-short
verification-core-short: $(VER_CORE_BIN)
	@mkdir -p $(VER_SHORT)
	@status=0; for s in $(addprefix short_,$(VER_SHORT_SETS)); do \
	    if $(call ver_rate_run,$$s,$(VER_SHORT_BLOCKS),$(VER_SHORT)); then tail -n 1 $(VER_SHORT)/$$s.log; \
	    else status=1; grep -E ": FAIL" $(VER_SHORT)/$$s.log | head -n 20; \
	         echo "$$s: FAIL (log $(VER_SHORT)/$$s.log)"; fi; \
	    grep -E "^aggregate|occupied cycles" $(VER_SHORT)/$$s.log; \
	done; exit $$status

# The decoder occupancy off by one cycle from the model's must fail the bench,
# and the record must list a rate below 6, a lost cycle and a decoder rate off
# the model's table as misses
CI_TESTS += verification-core-rates-plant
.PHONY: verification-core-rates-plant
verification-core-rates-plant: $(VER_CORE_BIN)
	@mkdir -p $(VER_BUILD)/core/log
	$(call ver_plant,occupancy,full_rate,a decoder occupancy off the model's passed,decoder rate over occupancy differs from the model's)
	python3 tb/core/rates_record.py --self-test $(VER_BUILD)/core/record_plant

# Line coverage of the core over the CI scenarios is built and merged in
# coverage.mk (verification-coverage and coverage-all)

# ----------------------------------------------------------------------------
# zlib jobs
# ----------------------------------------------------------------------------

VER_ZLIB          := $(VER_BUILD)/core/zlib
VER_ZLIB_SCENARIOS := zlib_edges zlib_faults zlib_engines
VER_ZLIB_RATES    := $(VER_BUILD)/core/rates-zlib

.PHONY: verification-zlib-records verification-core-zlib verification-core-zlib-plant \
        verification-core-full-zlib
CI_TESTS  += verification-zlib-records verification-core-zlib verification-core-zlib-plant
FULL_RUNS += verification-core-full-zlib

# The inflater on the records of the checkers' stand-in: every zlib record
# inflates to its source, and one flipped payload bit must be reported. Its
# records have a folder of their own, because verification-core-zlib clears
# the zlib folder's records when both run under make -j.
VER_ZLIB_SELFTEST := $(VER_BUILD)/core/zlib-selftest

verification-zlib-records: verification-checkers
	@mkdir -p $(VER_ZLIB_SELFTEST)
	$(VER_BUILD)/checker_selftest --records $(VER_ZLIB_SELFTEST)/selftest.records > $(VER_ZLIB_SELFTEST)/selftest.log
	python3 tb/core/inflate_records.py --require-zlib $(VER_ZLIB_SELFTEST)/selftest.records
	@if python3 tb/core/inflate_records.py --plant $(VER_ZLIB_SELFTEST)/selftest.records > $(VER_ZLIB_SELFTEST)/plant.log; \
	  then echo "inflate plant: FAIL, a flipped zlib record passed"; exit 1; fi
	@grep -q "incorrect data check\|invalid\|differing" $(VER_ZLIB_SELFTEST)/plant.log || \
	  { echo "inflate plant: FAIL, run failed for another reason"; cat $(VER_ZLIB_SELFTEST)/plant.log; exit 1; }
	@echo "inflate plant: caught, $$(grep -m1 FAIL $(VER_ZLIB_SELFTEST)/plant.log)"

# The CI scenarios with raw and zlib jobs mixed, the zlib edge and fault
# scenarios, the ADLER fault on each engine, and every record inflated by
# Python's zlib
verification-core-zlib: $(VER_CORE_BIN)
	@mkdir -p $(VER_ZLIB)/log
	rm -f $(VER_ZLIB)/*.records
	@status=0; for s in $(VER_CI_SCENARIOS) $(VER_ZLIB_SCENARIOS); do \
	    if $(VER_CORE_BIN) --scenario $$s --seed $(VER_SEED) --formats mix \
	         --records $(VER_ZLIB)/$$s.records > $(VER_ZLIB)/log/$$s.log 2>&1; \
	    then tail -n 1 $(VER_ZLIB)/log/$$s.log; grep -h "zlib verdicts" $(VER_ZLIB)/log/$$s.log; \
	    else status=1; grep -E ": FAIL" $(VER_ZLIB)/log/$$s.log | head -n 20; \
	         echo "$$s: FAIL (log $(VER_ZLIB)/log/$$s.log)"; fi; \
	done; \
	python3 tb/core/inflate_records.py --require-zlib $(VER_ZLIB)/*.records || status=1; \
	exit $$status

# A wrong expected zlib record must fail the zlib scenario, and zlib_edges
# must miss its cover point when the bench does not see the three-word ends
verification-core-zlib-plant: $(VER_CORE_BIN)
	@mkdir -p $(VER_BUILD)/core/log
	@if $(VER_CORE_BIN) --scenario zlib_edges --formats zlib --plant record \
	      > $(VER_BUILD)/core/log/plant_zlib_record.log 2>&1; \
	    then echo "plant zlib record: FAIL, a corrupted expected record passed"; exit 1; fi
	@grep -q "header CRC-32" $(VER_BUILD)/core/log/plant_zlib_record.log || \
	    { echo "plant zlib record: FAIL, run failed for another reason"; \
	      tail -n 5 $(VER_BUILD)/core/log/plant_zlib_record.log; exit 1; }
	@echo "plant zlib record: caught"
	$(call ver_plant,ends,zlib_edges,three-word ends hidden from the bench passed,cover point not hit: a zlib job end of three stream words)

# A core copy whose tracker keeps ADLER when the output also differs from
# staging, as release 2 did, must fail zlib_faults
VER_ADLER_PLANT := s/verdict_code == CODE_ADLER && (mismatch_seen || (compare_valid && compare_mismatch))/1 == 0/

.PHONY: verification-core-adler-plant
CI_TESTS += verification-core-adler-plant

verification-core-adler-plant: model-lib
	$(call source_plant,core-adler-code,verification-core-zlib,VER_CORE_RTL,rtl/core/tracker.sv,$(VER_ADLER_PLANT),\
	  tracker resolved code 0f$(comma) expected 10,VER_BUILD=$(PLANT_BUILD)/core-adler-code/build VER_CI_SCENARIOS= \
	  VER_ZLIB_SCENARIOS=zlib_faults)

# Full-length rates of zlib jobs on every corpus set and the short zlib sets,
# outside CI, beside the raw figures of verification-core-full
verification-core-full-zlib: $(VER_CORE_BIN)
	@mkdir -p $(VER_ZLIB_RATES)
	rm -f $(VER_ZLIB_RATES)/*.txt $(VER_ZLIB_RATES)/*.log
	@status=0; for s in $(addprefix rate_,$(VER_RATE_SETS)); do \
	    $(VER_CORE_BIN) --scenario $$s --seed $(VER_SEED) --scale $(VER_FULL_BLOCKS) --formats zlib \
	      --report $(VER_ZLIB_RATES)/$$s.txt > $(VER_ZLIB_RATES)/$$s.log 2>&1 || status=1; \
	    tail -n 4 $(VER_ZLIB_RATES)/$$s.log; \
	done; \
	for s in $(addprefix short_zlib_,$(VER_SHORT_SETS)); do \
	    $(VER_CORE_BIN) --scenario $$s --seed $(VER_SEED) --scale $(VER_SHORT_BLOCKS) --formats zlib \
	      --report $(VER_ZLIB_RATES)/$$s.txt > $(VER_ZLIB_RATES)/$$s.log 2>&1 || status=1; \
	    tail -n 4 $(VER_ZLIB_RATES)/$$s.log; \
	done; \
	grep -H -E "^(aggregate|lost_cycles|decoder_rate_fill|model_decoder_rate_fill|failures)=" \
	  $(VER_ZLIB_RATES)/*.txt; \
	exit $$status


# ----------------------------------------------------------------------------
# Cell-library comparison in Verilator
# ----------------------------------------------------------------------------

# Verilator elaborates the whole core on both libraries, where Icarus 13 does
# not yet. Every variable starts at zero in both builds, because flops without
# a reset would otherwise differ by their random start values alone.
VER_CELLS     := $(VER_BUILD)/cells
VER_CELL_SIM   = verilator --binary --timing -j 2 -O2 -DSYNTHESIS -Wno-fatal -Wno-lint -Wno-style \
                 --x-assign 0 --x-initial 0 --top-module cells_bench \
                 -I$(VER_CELLS) -Irtl/core

$(VER_CELLS)/boundary.svh: rtl/core/verify_core.sv tb/cells/gen_boundary.py
	@mkdir -p $(VER_CELLS)
	python3 tb/cells/gen_boundary.py rtl/core/verify_core.sv $@

.PHONY: $(VER_CELLS)/asic_sim $(VER_CELLS)/fpga_sim $(VER_CELLS)/asic.vvp
$(VER_CELLS)/asic_sim: $(VER_CELLS)/boundary.svh
	$(VER_IF_CHANGED) $@ $^ tb/cells/cells_bench.sv $(VER_CORE_RTL) $(VER_ASIC_CELLS) mk/verification.mk -- \
	    $(VER_CELL_SIM) --Mdir $(VER_CELLS)/asic_obj -o $(abspath $@) \
	        $(VER_CORE_RTL) $(VER_ASIC_CELLS) tb/cells/cells_bench.sv

$(VER_CELLS)/fpga_sim: $(VER_CELLS)/boundary.svh
	$(VER_IF_CHANGED) $@ $^ tb/cells/cells_bench.sv $(VER_CORE_RTL) $(VER_FPGA_CELLS) mk/verification.mk -- \
	    $(VER_CELL_SIM) --Mdir $(VER_CELLS)/fpga_obj -o $(abspath $@) \
	        $(VER_CORE_RTL) $(VER_FPGA_CELLS) tb/cells/cells_bench.sv

# Raw and zlib jobs alternate, and every record's type must match its job's
# format. Each build must pass on its own before the traces are compared.
verification-cells: $(VER_CELLS)/asic_sim $(VER_CELLS)/fpga_sim
	$(VER_CELLS)/asic_sim +jobs=$(VER_CELL_JOBS) +check_records \
	    +trace=$(VER_CELLS)/asic.trace > $(VER_CELLS)/asic.log
	@grep cells_bench $(VER_CELLS)/asic.log
	@grep -q "cells_bench: PASS" $(VER_CELLS)/asic.log
	$(VER_CELLS)/fpga_sim +jobs=$(VER_CELL_JOBS) +check_records \
	    +trace=$(VER_CELLS)/fpga.trace > $(VER_CELLS)/fpga.log
	@grep cells_bench $(VER_CELLS)/fpga.log
	@grep -q "cells_bench: PASS" $(VER_CELLS)/fpga.log
	python3 tb/cells/compare_traces.py $(VER_CELLS)/asic.trace $(VER_CELLS)/fpga.trace

# One output bit flipped in one cycle of the FPGA build must be reported, and
# zlib jobs sent without their ZLIB bit must fail the record check
verification-cells-plant: $(VER_CELLS)/asic_sim $(VER_CELLS)/fpga_sim
	$(VER_CELLS)/asic_sim +jobs=4 +trace=$(VER_CELLS)/plant_asic.trace | grep cells_bench
	$(VER_CELLS)/fpga_sim +jobs=4 +trace=$(VER_CELLS)/plant_fpga.trace +plant_flip=res_valid@60 | grep cells_bench
	@if python3 tb/cells/compare_traces.py $(VER_CELLS)/plant_asic.trace $(VER_CELLS)/plant_fpga.trace \
	        > $(VER_CELLS)/plant.log; then echo "plant flip: FAIL, flipped output not reported"; exit 1; fi
	@grep -q "FAIL cycle 60: res_valid" $(VER_CELLS)/plant.log || \
	    { echo "plant flip: FAIL, wrong report"; cat $(VER_CELLS)/plant.log; exit 1; }
	@echo "plant flip: caught, $$(grep 'FAIL cycle' $(VER_CELLS)/plant.log | head -n 1)"
	$(VER_CELLS)/fpga_sim +jobs=4 +check_records +plant_format > $(VER_CELLS)/plant_format.log
	@! grep -q "cells_bench: PASS" $(VER_CELLS)/plant_format.log || \
	    { echo "plant format: FAIL, zlib jobs sent as raw passed"; exit 1; }
	@grep -q "FAIL record of job 1: type 0[12] for a zlib job" $(VER_CELLS)/plant_format.log && \
	  grep -q "FAIL no record of type 04" $(VER_CELLS)/plant_format.log || \
	    { echo "plant format: FAIL, wrong report"; grep cells_bench $(VER_CELLS)/plant_format.log; exit 1; }
	@echo "plant format: caught, $$(grep -m 1 'FAIL record' $(VER_CELLS)/plant_format.log)"

# ----------------------------------------------------------------------------
# Unknown control outputs after reset, four-state in Icarus
# ----------------------------------------------------------------------------

# Icarus does not parse concurrent assertions, so the design's own checks are
# left out with SYNTHESIS defined. The Verilator benches run them.
VER_IVERILOG := iverilog -g2012 -DSYNTHESIS

$(VER_CELLS)/asic.vvp: $(VER_CELLS)/boundary.svh
	$(VER_IF_CHANGED) $@ $^ tb/cells/cells_bench.sv $(VER_CORE_RTL) $(VER_ASIC_CELLS) -- \
	    $(VER_IVERILOG) -o $@ -I$(VER_CELLS) -Irtl/core -s cells_bench \
	        $(VER_CORE_RTL) $(VER_ASIC_CELLS) tb/cells/cells_bench.sv

# The first four jobs give records of types 01, 02, 04 and 05
verification-xprop: $(VER_CELLS)/asic.vvp
	vvp -n $(VER_CELLS)/asic.vvp +jobs=4 +check_records > $(VER_CELLS)/xprop.log
	@grep -E "cells_bench|xcheck" $(VER_CELLS)/xprop.log | head -n 25
	@grep -q "cells_bench: PASS" $(VER_CELLS)/xprop.log

# The check itself on a small stand-in core, which Icarus elaborates: clean it
# must pass, and an unknown planted on res_valid or a res_last flop without a
# reset must both be reported
VER_XSELF := $(VER_BUILD)/xcheck
CI_TESTS  += verification-xprop-selftest
.PHONY: verification-xprop-selftest
verification-xprop-selftest: tb/cells/xcheck_standin.sv tb/cells/cells_bench.sv tb/cells/gen_boundary.py
	@mkdir -p $(VER_XSELF)/clean $(VER_XSELF)/unreset
	python3 tb/cells/gen_boundary.py tb/cells/xcheck_standin.sv $(VER_XSELF)/clean/boundary.svh xcheck_standin
	cp $(VER_XSELF)/clean/boundary.svh $(VER_XSELF)/unreset/boundary.svh
	$(VER_IVERILOG) -o $(VER_XSELF)/clean.vvp -I$(VER_XSELF)/clean -s cells_bench \
	    rtl/core/verify_pkg.sv tb/cells/xcheck_standin.sv tb/cells/cells_bench.sv
	$(VER_IVERILOG) -DUNRESET_LAST -o $(VER_XSELF)/unreset.vvp -I$(VER_XSELF)/unreset -s cells_bench \
	    rtl/core/verify_pkg.sv tb/cells/xcheck_standin.sv tb/cells/cells_bench.sv
	vvp -n $(VER_XSELF)/clean.vvp +jobs=4 > $(VER_XSELF)/clean.log
	@grep -q "cells_bench: PASS" $(VER_XSELF)/clean.log || \
	    { echo "xprop self-test: FAIL, the clean stand-in was rejected"; tail -n 5 $(VER_XSELF)/clean.log; exit 1; }
	vvp -n $(VER_XSELF)/clean.vvp +jobs=4 +plant_unknown=res_valid@40 > $(VER_XSELF)/plant.log
	@grep -q "xcheck: FAIL cycle 40: res_valid" $(VER_XSELF)/plant.log || \
	    { echo "xprop self-test: FAIL, planted unknown not reported"; exit 1; }
	vvp -n $(VER_XSELF)/unreset.vvp +jobs=4 > $(VER_XSELF)/unreset.log
	@grep -q "xcheck: FAIL cycle [0-9]*: res_last is x$$" $(VER_XSELF)/unreset.log || \
	    { echo "xprop self-test: FAIL, unreset res_last not reported"; tail -n 5 $(VER_XSELF)/unreset.log; exit 1; }
	@echo "xprop self-test: clean stand-in passes; $$(grep -m1 'xcheck: FAIL' $(VER_XSELF)/plant.log); $$(grep -m1 'xcheck: FAIL' $(VER_XSELF)/unreset.log)"

# An unknown planted on res_valid after reset, and one in the first record
# word from cycle 64 on, must be reported. On this RTL that word is the
# trailer word of job 1's zlib stored record.
VER_XPROP_DATA_CYCLE := 64

verification-xprop-plant: $(VER_CELLS)/asic.vvp
	vvp -n $(VER_CELLS)/asic.vvp +jobs=1 +plant_unknown=res_valid@40 > $(VER_CELLS)/xprop_plant.log
	@grep -q "xcheck: FAIL cycle 40: res_valid is x (planted)" $(VER_CELLS)/xprop_plant.log || \
	    { echo "plant unknown: FAIL, not reported"; tail -n 5 $(VER_CELLS)/xprop_plant.log; exit 1; }
	@echo "plant unknown: caught, $$(grep 'xcheck: FAIL' $(VER_CELLS)/xprop_plant.log | head -n 1)"
	vvp -n $(VER_CELLS)/asic.vvp +jobs=2 +plant_unknown=res_data@$(VER_XPROP_DATA_CYCLE) > $(VER_CELLS)/xprop_data.log
	@grep -q "xcheck: FAIL cycle [0-9]*: res_data is .* (planted)" $(VER_CELLS)/xprop_data.log && \
	  grep -q "cells_bench: FAIL" $(VER_CELLS)/xprop_data.log || \
	    { echo "plant unknown data: FAIL, not reported"; tail -n 5 $(VER_CELLS)/xprop_data.log; exit 1; }
	@echo "plant unknown data: caught, $$(grep 'xcheck: FAIL' $(VER_CELLS)/xprop_data.log | head -n 1)"
