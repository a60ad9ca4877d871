# ============================================================================
# core.mk
# Core control units: tests, lint, timing and synthesis
# ============================================================================

CORE_BUILD      := $(BUILD)/core
CORE_CELLS      := rtl/cells/asic/cell_icg.sv rtl/cells/asic/cell_clock_divider.sv \
                   rtl/cells/asic/sram_sdp.sv rtl/cells/asic/sram_tdp.sv
CORE_CONTROL    := rtl/core/verify_pkg.sv rtl/core/tracker.sv rtl/core/dispatcher.sv \
                   rtl/core/result_assembly.sv rtl/core/read_share.sv rtl/core/adler32_reduce.sv \
                   rtl/core/adler32_word.sv
CORE_OWN        := $(CORE_CONTROL) rtl/core/register_file.sv rtl/core/fault_control.sv
CORE_TB_FLAGS   := --binary --timing -Wno-fatal -Wno-lint -Wno-style --assert -O1 -j 2 \
                   --timescale 1ns/1ps
CORE_SEEDS      := 1 2 3

.PHONY: core-lint-units core-lint core-control core-result core-plant core-smoke core-ooc-tracker core-ooc-result \
        core-synth
CI_TESTS  += core-lint-units core-lint core-control core-result core-plant core-smoke
FULL_RUNS += core-ooc-tracker core-ooc-result core-synth

CORE_ALL        := $(CORE_CELLS) rtl/core/verify_pkg.sv \
                   $(filter-out rtl/core/verify_pkg.sv,$(sort $(wildcard rtl/core/*.sv)))

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

core-lint-units:
	for top in tracker dispatcher result_assembly read_share fault_control register_file; do \
	  verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module $$top $(CORE_CELLS) $(CORE_OWN) || exit 1; \
	done
	mkdir -p $(CORE_BUILD)/icarus
	for top in tracker dispatcher result_assembly read_share fault_control register_file; do \
	  iverilog -g2012 -DSYNTHESIS -o $(CORE_BUILD)/icarus/$$top.vvp -s $$top $(CORE_CELLS) $(CORE_OWN) || exit 1; \
	done
	@echo "core-lint-units: clean"

core-lint:
	verilator --lint-only -Wall --top-module verify_core tb/unit/core/core_lint.vlt $(CORE_ALL)
	@echo "core-lint: clean"

# ----------------------------------------------------------------------------
# Control path testbench
# ----------------------------------------------------------------------------

$(CORE_BUILD)/control/tb_control: $(CORE_CONTROL) tb/unit/core/tb_control.sv
	mkdir -p $(CORE_BUILD)/control
	verilator $(CORE_TB_FLAGS) --Mdir $(CORE_BUILD)/control/obj --top-module tb_control \
	  $(CORE_CONTROL) tb/unit/core/tb_control.sv -o ../tb_control

# The filter keeps the bench's ERROR lines and Verilator's %Error and %Fatal
# messages, since a run stopped by an RTL assertion or after 21 errors prints
# no tb_control line
CORE_CONTROL_LINES := "^(tb_control:|ERROR )|%(Error|Fatal):"

# Mixed plans, a long run of first-attempt failures, 4 KB jobs and a slow result port
core-control: $(CORE_BUILD)/control/tb_control
	$< +jobs=1500 +seed=1 +max_length=600 | grep -E $(CORE_CONTROL_LINES)
	$< +jobs=400 +seed=2 +max_length=64 +fail_from=0 +fail_count=400 | grep -E $(CORE_CONTROL_LINES)
	$< +jobs=120 +seed=3 +max_length=4096 | grep -E $(CORE_CONTROL_LINES)
	$< +jobs=400 +seed=4 +ready_pct=20 | grep -E $(CORE_CONTROL_LINES)

core-plant:
	python3 tb/unit/core/plant.py tb/unit/core/planted.txt $(CORE_BUILD)/plant \
	  $(CORE_CONTROL) tb/unit/core/tb_control.sv tb/unit/core/tb_result.sv

# ----------------------------------------------------------------------------
# Result assembly testbench
# ----------------------------------------------------------------------------

CORE_RESULT     := rtl/core/verify_pkg.sv rtl/core/result_assembly.sv rtl/core/adler32_reduce.sv \
                   rtl/core/adler32_word.sv

$(CORE_BUILD)/result/tb_result: $(CORE_RESULT) tb/unit/core/tb_result.sv
	mkdir -p $(CORE_BUILD)/result
	verilator $(CORE_TB_FLAGS) --Mdir $(CORE_BUILD)/result/obj --top-module tb_result \
	  $(CORE_RESULT) tb/unit/core/tb_result.sv -o ../tb_result

# Every alignment, 4 KB records, and parity and CRC-32 failures in the first,
# a middle and the last word of stored blocks
core-result: $(CORE_BUILD)/result/tb_result
	$< +seed=1 | grep "tb_result:"
	$< +seed=2 | grep "tb_result:"

# ----------------------------------------------------------------------------
# Whole-core smoke run
# ----------------------------------------------------------------------------

$(CORE_BUILD)/smoke/tb_core_smoke: $(CORE_ALL) tb/unit/core/tb_core_smoke.sv
	mkdir -p $(CORE_BUILD)/smoke
	verilator $(CORE_TB_FLAGS) --Mdir $(CORE_BUILD)/smoke/obj --top-module tb_core_smoke \
	  $(CORE_ALL) tb/unit/core/tb_core_smoke.sv -o ../tb_core_smoke

# After the traffic, three jobs carry a mismatch, a flipped stream bit and a
# double failure, so their flags are checked. The zlib run sends every other
# job as zlib and follows with an Adler-32 fault on engine 0, and every zlib
# record must inflate in Python's zlib and carry the source's Adler-32. Each
# run ends with an even corruption armed while entry 0 is held, which must
# give the next job an error record (code 21 after a retry) and leave the job
# after it clean. The bench and the RTL's assertions report through
# Verilator's %Error and %Fatal messages, which the filter keeps.
CORE_SMOKE_LINES := "^tb_core_smoke:|%(Error|Fatal):"
CORE_SMOKE_SHORT := 12=1 13=1 14=5 16=1:10:21 17=0
CORE_SMOKE_LONG  := 60=1 61=1 62=5 64=1:10:21 65=0
CORE_SMOKE_ZLIB  := 30=1:10:21 31=0

core-smoke: $(CORE_BUILD)/smoke/tb_core_smoke
	cd $(CORE_BUILD)/smoke && ./tb_core_smoke +jobs=12 +seed=1 +dump=short.txt | grep -E $(CORE_SMOKE_LINES)
	python3 tb/unit/core/check_smoke.py $(CORE_BUILD)/smoke/short.txt $(CORE_SMOKE_SHORT)
	cd $(CORE_BUILD)/smoke && ./tb_core_smoke +jobs=60 +seed=7 +dump=long.txt | grep -E $(CORE_SMOKE_LINES)
	python3 tb/unit/core/check_smoke.py $(CORE_BUILD)/smoke/long.txt $(CORE_SMOKE_LONG)
	cd $(CORE_BUILD)/smoke && ./tb_core_smoke +jobs=16 +seed=3 +zlib +dump=zlib.txt | grep -E $(CORE_SMOKE_LINES)
	python3 tb/unit/core/check_smoke.py $(CORE_BUILD)/smoke/zlib.txt $(CORE_SMOKE_ZLIB)

# The record check of the smoke run on its own dump with a wrong expected
# flag, a wrong expected error code and an error record expected of a clean
# job, with the first record's CRC-32 cleared and with the first record left
# out, the zlib dump with a zlib job listed as raw and with the header byte
# 78 of the first zlib stored record changed, the bench's record count on a
# register file whose RECORDS_OUT never counts, and the bench's register
# limits on a register file that never raises csr_ack and on one whose armed
# faults never clear
CORE_SMOKE_PLANT := $(PLANT_BUILD)/core-smoke
CORE_PLANT_COUNT := s/<= records_out         + 32.(event_sum\[1\]);/<= records_out;/
CORE_PLANT_ACK   := s/^      csr_ack <= csr_request;/      csr_ack <= 0;/
CORE_PLANT_ARMED := s/^      fault_arm <= fault_arm & ~fault_taken;/      fault_arm <= fault_arm;/

.PHONY: core-smoke-plant
CI_TESTS += core-smoke-plant

core-smoke-plant: core-smoke
	@mkdir -p $(CORE_SMOKE_PLANT)
	sed -E '0,/^[0-9a-f]{16} /s/^([0-9a-f]{16}) [0-9a-f]{16}/\1 0000000000000000/' \
	  $(CORE_BUILD)/smoke/short.txt > $(CORE_SMOKE_PLANT)/crc.txt
	sed -E '0,/^[0-9a-f]{16} /{/^[0-9a-f]{16} /d}' $(CORE_BUILD)/smoke/short.txt > $(CORE_SMOKE_PLANT)/missing.txt
	@! cmp -s $(CORE_BUILD)/smoke/short.txt $(CORE_SMOKE_PLANT)/crc.txt
	@! cmp -s $(CORE_BUILD)/smoke/short.txt $(CORE_SMOKE_PLANT)/missing.txt
	sed -E '0,/^job [0-9]+ [0-9]+ 1$$/s/^(job [0-9]+ [0-9]+) 1$$/\1 0/' $(CORE_BUILD)/smoke/zlib.txt \
	  > $(CORE_SMOKE_PLANT)/format.txt
	sed -E '0,/ [0-9a-f]{10}010178 /s/ ([0-9a-f]{10})010178 / \1010179 /' $(CORE_BUILD)/smoke/zlib.txt \
	  > $(CORE_SMOKE_PLANT)/header.txt
	@! cmp -s $(CORE_BUILD)/smoke/zlib.txt $(CORE_SMOKE_PLANT)/format.txt
	@! cmp -s $(CORE_BUILD)/smoke/zlib.txt $(CORE_SMOKE_PLANT)/header.txt
	$(call check_plant,core-smoke-flags,python3 tb/unit/core/check_smoke.py $(CORE_BUILD)/smoke/short.txt \
	  $(subst 14=5,14=4,$(CORE_SMOKE_SHORT)),ERROR job 14: flags 5$(comma) expected 4)
	$(call check_plant,core-smoke-error-code,python3 tb/unit/core/check_smoke.py $(CORE_BUILD)/smoke/short.txt \
	  $(subst 16=1:10:21,16=1:10:22,$(CORE_SMOKE_SHORT)),ERROR job 16: error record$(comma) code 21)
	$(call check_plant,core-smoke-error-job,python3 tb/unit/core/check_smoke.py $(CORE_BUILD)/smoke/short.txt \
	  $(subst 17=0,17=1:10:21,$(CORE_SMOKE_SHORT)),ERROR job 17: record type 01$(comma) expected an error record of code 21)
	$(call check_plant,core-smoke-crc,python3 tb/unit/core/check_smoke.py $(CORE_SMOKE_PLANT)/crc.txt $(CORE_SMOKE_SHORT),ERROR job 0: length [0-9]* or CRC-32 00000000 wrong)
	$(call check_plant,core-smoke-format,python3 tb/unit/core/check_smoke.py $(CORE_SMOKE_PLANT)/format.txt,for a raw job)
	$(call check_plant,core-smoke-header,python3 tb/unit/core/check_smoke.py $(CORE_SMOKE_PLANT)/header.txt,zlib header or Adler-32 trailer wrong)
	$(call check_plant,core-smoke-missing,python3 tb/unit/core/check_smoke.py $(CORE_SMOKE_PLANT)/missing.txt $(CORE_SMOKE_SHORT),ERROR no record for jobs \[[0-9]*\])
	$(call source_plant,core-smoke-count,core-smoke,CORE_ALL,rtl/core/register_file.sv,$(CORE_PLANT_COUNT),\
	  tb_core_smoke: FAIL,CORE_BUILD=$(PLANT_BUILD)/core-smoke-count)
	$(call source_plant,core-smoke-ack,core-smoke,CORE_ALL,rtl/core/register_file.sv,$(CORE_PLANT_ACK),\
	  %Fatal: .*register access to 00: csr_ack not 1 after [0-9]* cycles,CORE_BUILD=$(PLANT_BUILD)/core-smoke-ack)
	$(call source_plant,core-smoke-armed,core-smoke,CORE_ALL,rtl/core/register_file.sv,$(CORE_PLANT_ARMED),\
	  %Fatal: .*FAULT_ARM still 000000[0-9a-f]* after [0-9]* reads,CORE_BUILD=$(PLANT_BUILD)/core-smoke-armed)

# ----------------------------------------------------------------------------
# Out-of-context timing of the tracker and result assembly at 67 MHz
# ----------------------------------------------------------------------------

$(CORE_BUILD)/ooc-tracker/tracker.json: rtl/core/verify_pkg.sv rtl/core/tracker.sv
	mkdir -p $(CORE_BUILD)/ooc-tracker
	yosys -q -l $(CORE_BUILD)/ooc-tracker/synth.log -p "read_slang rtl/core/verify_pkg.sv \
	  rtl/core/tracker.sv --top tracker -DSYNTHESIS; synth_ecp5 -nowidelut -top tracker \
	  -json $@; stat"

core-ooc-tracker: $(CORE_BUILD)/ooc-tracker/tracker.json
	$(call ooc_pnr,$(CORE_BUILD)/ooc-tracker,$<,67,$(CORE_SEEDS))

# Result assembly with its stored-path Adler-32 unit, with the same settings
$(CORE_BUILD)/ooc-result/result_assembly.json: $(CORE_RESULT)
	mkdir -p $(CORE_BUILD)/ooc-result
	yosys -q -l $(CORE_BUILD)/ooc-result/synth.log -p "read_slang $(CORE_RESULT) --top result_assembly \
	  -DSYNTHESIS; synth_ecp5 -nowidelut -top result_assembly -json $@; tee -o $(CORE_BUILD)/ooc-result/stat.txt stat"

core-ooc-result: $(CORE_BUILD)/ooc-result/result_assembly.json
	grep -E "LUT4|TRELLIS_FF|CCU2C" $(CORE_BUILD)/ooc-result/stat.txt
	$(call ooc_pnr,$(CORE_BUILD)/ooc-result,$<,67,$(CORE_SEEDS))

# ----------------------------------------------------------------------------
# Registered record handshake between the tracker and result assembly
# ----------------------------------------------------------------------------

CORE_BOUNDARY_RA    := rtl/core/result_assembly.sv
CORE_RECORD_PORTS   := record_valid record_entry record_type record_code record_flags record_engine \
                       record_half record_length record_stream_bytes record_job_id record_crc \
                       record_first_code record_second_code record_cycles
CORE_BOUNDARY_PLANT := /^  \/\/ The entry is freed only/,/record_done <= state == FINISH/c\  assign record_done = state == FINISH && buffer_count == 0;

.PHONY: core-boundary core-boundary-plant
CI_TESTS += core-boundary core-boundary-plant

core-boundary:
	mkdir -p $(CORE_BUILD)/boundary
	yosys -q -p "read_slang rtl/core/verify_pkg.sv rtl/core/tracker.sv --top tracker -DSYNTHESIS; proc; opt_clean; \
	  write_json $(CORE_BUILD)/boundary/tracker.json"
	python3 flow/registered_ports.py --json $(CORE_BUILD)/boundary/tracker.json --top tracker $(CORE_RECORD_PORTS)
	yosys -q -p "read_slang $(filter-out rtl/core/result_assembly.sv,$(CORE_RESULT)) $(CORE_BOUNDARY_RA) \
	  --top result_assembly -DSYNTHESIS; proc; \
	  opt_clean; write_json $(CORE_BUILD)/boundary/result_assembly.json"
	python3 flow/registered_ports.py --json $(CORE_BUILD)/boundary/result_assembly.json --top result_assembly record_done

# record_done formed without its register must fail the check
core-boundary-plant:
	$(call source_plant,core-boundary,core-boundary,CORE_BOUNDARY_RA,rtl/core/result_assembly.sv,$(CORE_BOUNDARY_PLANT),\
	  result_assembly.record_done\[0\] is driven by,CORE_BUILD=$(PLANT_BUILD)/core-boundary/build)

# ----------------------------------------------------------------------------
# Whole-core synthesis
# ----------------------------------------------------------------------------

CORE_FPGA_ALL   := $(sort $(wildcard rtl/cells/fpga/*.sv)) $(filter-out $(CORE_CELLS),$(CORE_ALL))

# On the FPGA cell library, as the device build uses it
core-synth: $(CORE_FPGA_ALL) tb/models/dp16kd.sv
	mkdir -p $(CORE_BUILD)/synth
	yosys -q -l $(CORE_BUILD)/synth/synth.log -p "read_slang -D SYNTHESIS --unroll-limit 100000 \
	  tb/models/dp16kd.sv $(CORE_FPGA_ALL) --blackboxed-module DP16KD --top verify_core; synth_ecp5 -nowidelut -top verify_core -json $(CORE_BUILD)/synth/verify_core.json; \
	  tee -o $(CORE_BUILD)/synth/stat.txt stat"
	grep -E "LUT4|TRELLIS_FF|DP16KD|CCU2C" $(CORE_BUILD)/synth/stat.txt
