# ============================================================================
# coverage.mk
# Line coverage of the whole RTL over the benches
# ============================================================================

COV_BUILD    := $(BUILD)/coverage
COV_TARGET   ?= 90
COV_SOURCE   ?= the working tree
COV_RTL       = $(sort $(wildcard rtl/core/*.sv rtl/cells/asic/*.sv rtl/cells/fpga/*.sv rtl/top/*.sv))
COV_RECORD   := tb/core/coverage_record.py
COV_VLT      := tb/core/coverage_off.vlt
COV_BUILDER  := tb/core/coverage_build.py
COV_COMMA    := ,

# Toggle points give the continuous assignments their figure. The width limit
# is raised from 256 so that the decoder's wide words get toggle points too.
COV_FLAGS    := --coverage-line --coverage-toggle --coverage-max-width 8192

# Verilator's own write adds up the points of every instance of a module. The
# benches with a C++ main write per instance themselves, and every --binary
# bench gets coverage_instances.sv bound into its top module to do the same.
COV_INSTANCES    := tb/core/coverage_instances.cpp
COV_INSTANCES_SV := tb/core/coverage_instances.sv
cov_instances     = -DCOVERAGE_TOP=$(1) $(COV_INSTANCES_SV) $(abspath $(COV_INSTANCES))

# Every bench writes one .dat file per run into its own folder, and the merge
# fails if any of these is missing
COV_CORE_DATS   = $(patsubst %,$(COV_BUILD)/core/%.dat,$(VER_CI_SCENARIOS))
COV_ZLIB_DATS   = $(patsubst %,$(COV_BUILD)/core-zlib/%.dat,$(COV_CORE_ZLIB))
COV_CHIP_DATS   = $(patsubst %,$(COV_BUILD)/chip/%.dat,$(COV_CHIP_TESTS)) \
                  $(COV_BUILD)/ring/ring_full.dat
COV_HOST_DATS   = $(patsubst %,$(COV_BUILD)/host/%.dat,$(HOST_TESTS))
COV_TOP_DATS    = $(COV_BUILD)/top-chip/top.dat $(COV_BUILD)/sdram/sdram.dat
COV_STAGE_DATS  = $(patsubst %,$(COV_BUILD)/staging/seed-%.dat,$(STAGING_SEEDS)) \
                  $(COV_BUILD)/fifo-asic/fifo.dat $(COV_BUILD)/fifo-fpga/fifo.dat
COV_UNIT_DATS   = $(patsubst %,$(COV_BUILD)/control/run-%.dat,1 2 3 4) \
                  $(patsubst %,$(COV_BUILD)/result/seed-%.dat,1 2) \
                  $(patsubst %,$(COV_BUILD)/smoke/%.dat,short long zlib)
COV_CELLS_DATS  = $(COV_BUILD)/cells/fpga.dat
COV_ENGINE_DATS = $(patsubst %,$(COV_BUILD)/engine-mm3/run/%.results.dat,$(subst $(COV_COMMA), ,$(COV_ENGINE_MM3))) \
                  $(patsubst %,$(COV_BUILD)/engine-mm4/run/%.results.dat,$(subst $(COV_COMMA), ,$(COV_ENGINE_MM4)))
COV_DECODER_DATS = $(patsubst %,$(COV_BUILD)/decoder/%.dat,$(COV_DECODER_RUNS))
COV_ADLER_DATS  = $(patsubst %,$(COV_BUILD)/adler32/seed-%.dat,$(ADLER_SEEDS))
COV_DATS        = $(COV_CORE_DATS) $(COV_ZLIB_DATS) $(COV_CHIP_DATS) $(COV_HOST_DATS) $(COV_TOP_DATS) \
                  $(COV_STAGE_DATS) $(COV_UNIT_DATS) $(COV_CELLS_DATS) $(COV_ENGINE_DATS) \
                  $(COV_DECODER_DATS) $(COV_ADLER_DATS)

.PHONY: coverage-all coverage-runs coverage-report coverage-core coverage-core-zlib coverage-chip coverage-host \
        coverage-top coverage-sdram coverage-staging coverage-units coverage-cells coverage-engine coverage-decoder \
        coverage-adler32 coverage-trace verification-coverage
FULL_RUNS += coverage-all

coverage-all: coverage-runs
	$(MAKE) --no-print-directory coverage-report

coverage-runs: coverage-core coverage-core-zlib coverage-chip coverage-host coverage-top coverage-sdram coverage-staging \
               coverage-units coverage-cells coverage-engine coverage-decoder coverage-adler32 coverage-trace

# ----------------------------------------------------------------------------
# Core testbench on the ASIC cell library
# ----------------------------------------------------------------------------

COV_CORE_BIN := $(COV_BUILD)/core/core_bench

.PHONY: $(COV_CORE_BIN)
$(COV_CORE_BIN): model-lib
	@mkdir -p $(COV_BUILD)/core
	$(VER_IF_CHANGED) $@ tb/core/core_bench.sv tb/core/core_bench.cpp $(VER_TB_CPP) $(VER_TB_HDR) \
	    $(VER_MODEL_LIB) $(VER_CORE_RTL) $(VER_ASIC_CELLS) mk/coverage.mk $(COV_VLT) $(COV_BUILDER) -- \
	    python3 $(COV_BUILDER) $(COV_BUILD)/core/design.tree.json verilator --cc --exe --build -j 2 -O2 --top-module core_bench $(COV_FLAGS) $(COV_VLT) \
	        --assert -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
	        -Irtl/core -Irtl/cells/asic --Mdir $(COV_BUILD)/core/obj -o $(abspath $@) \
	        -CFLAGS "-O2 -std=c++17 -I$(abspath tb/core) -I$(abspath model/include)" \
	        -LDFLAGS "$(abspath $(VER_MODEL_LIB))" \
	        $(VER_CORE_RTL) $(VER_ASIC_CELLS) tb/core/core_bench.sv \
	        tb/core/core_bench.cpp $(VER_TB_CPP) > $(COV_BUILD)/core/build.log 2>&1 \
	    || { grep -m 20 -i error $(COV_BUILD)/core/build.log; exit 1; }

coverage-core: $(COV_CORE_BIN)
	@rm -f $(COV_BUILD)/core/*.dat
	@status=0; for s in $(VER_CI_SCENARIOS); do \
	    if $(COV_CORE_BIN) --scenario $$s --seed $(VER_SEED) --coverage $(COV_BUILD)/core/$$s.dat \
	        > $(COV_BUILD)/core/$$s.log 2>&1; then tail -n 1 $(COV_BUILD)/core/$$s.log; \
	    else status=1; rm -f $(COV_BUILD)/core/$$s.dat; \
	         echo "coverage core $$s: FAIL (log $(COV_BUILD)/core/$$s.log)"; fi; \
	done; exit $$status

# Raw and zlib jobs mixed on the CI scenarios, and the zlib scenarios, two
# at a time as in verification-core-zlib, with every record inflated
COV_CORE_ZLIB  = $(VER_CI_SCENARIOS) $(VER_ZLIB_SCENARIOS)

coverage-core-zlib: $(COV_CORE_BIN)
	@mkdir -p $(COV_BUILD)/core-zlib
	@rm -f $(COV_BUILD)/core-zlib/*.dat $(COV_BUILD)/core-zlib/*.records
	@echo $(COV_CORE_ZLIB) | tr ' ' '\n' | xargs -P 2 -I{} sh -c 'test={}; \
	  if $(COV_CORE_BIN) --scenario $$test --seed $(VER_SEED) --formats mix \
	       --records $(COV_BUILD)/core-zlib/$$test.records --coverage $(COV_BUILD)/core-zlib/$$test.dat \
	       > $(COV_BUILD)/core-zlib/$$test.log 2>&1; then tail -n 1 $(COV_BUILD)/core-zlib/$$test.log; \
	  else rm -f $(COV_BUILD)/core-zlib/$$test.dat; \
	       echo "coverage core-zlib $$test: FAIL (log $(COV_BUILD)/core-zlib/$$test.log)"; exit 1; fi'
	python3 tb/core/inflate_records.py --require-zlib $(COV_BUILD)/core-zlib/*.records \
	  || { rm -f $(COV_BUILD)/core-zlib/*.dat; exit 1; }

# The core alone, for the core's own record
verification-coverage: coverage-core
	$(call cov_merge,$(COV_BUILD)/core,$(COV_CORE_DATS))
	python3 $(COV_RECORD) --info $(COV_BUILD)/core/all.info --toggle $(COV_BUILD)/core/toggle.dat \
	    --design $(COV_BUILD)/core/design.tree.json --scope core --rtl $(COV_RTL) \
	    --readme runs/core-coverage/README.md --source "$(COV_SOURCE)" --target $(COV_TARGET)

FULL_RUNS += verification-coverage

# ----------------------------------------------------------------------------
# Chip testbench on the FPGA cell library
# ----------------------------------------------------------------------------

# cov_chip FOLDER RING_BYTES: coverage build of the chip bench
define cov_chip
	@mkdir -p $(COV_BUILD)/$(1)
	@$(SYSTEM_IF_CHANGED) $(COV_BUILD)/$(1)/tb_top $(SYSTEM_BENCH) tb/top/host_model.svh tb/top/top_tests.svh tb/top/host_socket.svh \
	  $(SYSTEM_CPP) $(MODEL_LIB) mk/coverage.mk $(COV_VLT) $(COV_BUILDER) $(COV_INSTANCES_SV) $(COV_INSTANCES) -- \
	  python3 $(COV_BUILDER) $(COV_BUILD)/$(1)/design.tree.json verilator $(SYSTEM_VFLAGS) $(COV_FLAGS) $(COV_VLT) --top-module tb_top -GRING_BYTES=$(2) \
	  --Mdir $(COV_BUILD)/$(1)/obj $(SYSTEM_LINK) $(SYSTEM_BENCH) $(addprefix $(CURDIR)/,$(SYSTEM_CPP)) $(call cov_instances,tb_top) -o ../tb_top \
	  > $(COV_BUILD)/$(1)/build.log 2>&1 || { grep -m 20 -i error $(COV_BUILD)/$(1)/build.log; exit 1; }
endef

# cov_runs FOLDER PASS_PATTERN COMMAND TESTS: one run per test, two at a time,
# each writing TEST.dat; the pattern and command may use $$test
define cov_runs
	@rm -f $(COV_BUILD)/$(1)/*.dat
	@echo $(4) | tr ' ' '\n' | xargs -P 2 -I{} sh -c 'test={}; \
	  if $(3) +verilator+coverage+file+$(COV_BUILD)/$(1)/$$test.dat > $(COV_BUILD)/$(1)/$$test.log 2>&1 \
	     && grep -q "$(2)" $(COV_BUILD)/$(1)/$$test.log; then echo "coverage $(1) $$test: pass"; \
	  else rm -f $(COV_BUILD)/$(1)/$$test.dat; \
	       echo "coverage $(1) $$test: FAIL (log $(COV_BUILD)/$(1)/$$test.log)"; exit 1; fi'
endef

COV_CHIP_TESTS = $(SYSTEM_CI_TESTS) $(SYSTEM_LONG) $(SYSTEM_ZLIB)

coverage-chip: model-lib
	$(call cov_chip,chip,65536)
	$(call cov_chip,ring,8192)
	$(call cov_runs,chip,^PASS $$test$$,$(COV_BUILD)/chip/tb_top +test=$$test,$(COV_CHIP_TESTS))
	$(call cov_runs,ring,^PASS $$test$$,$(COV_BUILD)/ring/tb_top +test=$$test,ring_full)

# ----------------------------------------------------------------------------
# Host interface and chip top unit benches
# ----------------------------------------------------------------------------

coverage-host:
	@mkdir -p $(COV_BUILD)/host
	$(SYSTEM_IF_CHANGED) $(COV_BUILD)/host/tb_hif $(HOST_RTL) $(HOST_TB) tb/unit/host/tb_hif_tests.svh mk/coverage.mk $(COV_VLT) $(COV_BUILDER) \
	  $(COV_INSTANCES_SV) $(COV_INSTANCES) -- \
	  python3 $(COV_BUILDER) $(COV_BUILD)/host/design.tree.json verilator $(HOST_VFLAGS) $(COV_FLAGS) $(COV_VLT) --Mdir $(COV_BUILD)/host/obj $(HOST_RTL) $(HOST_TB) \
	  $(call cov_instances,tb_hif) -o ../tb_hif \
	  > $(COV_BUILD)/host/build.log 2>&1 || { grep -m 20 -i error $(COV_BUILD)/host/build.log; exit 1; }
	$(call cov_runs,host,^PASS $$test,$(COV_BUILD)/host/tb_hif +test=$$test,$(HOST_TESTS))

coverage-top:
	@mkdir -p $(COV_BUILD)/top-chip
	$(SYSTEM_IF_CHANGED) $(COV_BUILD)/top-chip/tb_top $(TOP_CHIP_RTL) $(TOP_CHIP_TB) mk/coverage.mk $(COV_VLT) $(COV_BUILDER) \
	  $(COV_INSTANCES_SV) $(COV_INSTANCES) -- \
	  python3 $(COV_BUILDER) $(COV_BUILD)/top-chip/design.tree.json verilator $(TOP_VFLAGS) $(COV_FLAGS) $(COV_VLT) --top-module tb_top --Mdir $(COV_BUILD)/top-chip/obj \
	  $(TOP_CHIP_TB) $(TOP_CHIP_RTL) $(call cov_instances,tb_top) -o ../tb_top \
	  > $(COV_BUILD)/top-chip/build.log 2>&1 || { grep -m 20 -i error $(COV_BUILD)/top-chip/build.log; exit 1; }
	$(call cov_runs,top-chip,^PASS top,timeout 600 $(COV_BUILD)/top-chip/tb_top,top)

# ----------------------------------------------------------------------------
# SDRAM controller unit bench on the chip bench's device model
# ----------------------------------------------------------------------------

coverage-sdram:
	@mkdir -p $(COV_BUILD)/sdram
	$(SYSTEM_IF_CHANGED) $(COV_BUILD)/sdram/tb_sdram $(TOP_SDRAM_RTL) $(TOP_SDRAM_TB) mk/coverage.mk $(COV_VLT) $(COV_BUILDER) \
	  $(COV_INSTANCES_SV) $(COV_INSTANCES) -- \
	  python3 $(COV_BUILDER) $(COV_BUILD)/sdram/design.tree.json verilator $(TOP_VFLAGS) $(COV_FLAGS) $(COV_VLT) --top-module tb_sdram --Mdir $(COV_BUILD)/sdram/obj \
	  $(TOP_SDRAM_TB) $(TOP_SDRAM_RTL) $(call cov_instances,tb_sdram) -o ../tb_sdram \
	  > $(COV_BUILD)/sdram/build.log 2>&1 || { grep -m 20 -i error $(COV_BUILD)/sdram/build.log; exit 1; }
	$(call cov_runs,sdram,^PASS sdram,timeout 600 $(COV_BUILD)/sdram/tb_sdram,sdram)

# ----------------------------------------------------------------------------
# Trace capture unit bench, kept out of the figure
# ----------------------------------------------------------------------------

# Its device model checks DQ for Z, which two-state Verilator cannot show, so
# every write fails there. The run must still pass every testbench check, and
# the record lists the lines that it alone reaches.
coverage-trace:
	@mkdir -p $(COV_BUILD)/trace
	$(SYSTEM_IF_CHANGED) $(COV_BUILD)/trace/tb_trace $(TOP_TRACE_RTL) $(TOP_TRACE_TB) mk/coverage.mk $(COV_VLT) $(COV_BUILDER) \
	  $(COV_INSTANCES_SV) $(COV_INSTANCES) -- \
	  python3 $(COV_BUILDER) $(COV_BUILD)/trace/design.tree.json verilator $(TOP_VFLAGS) $(COV_FLAGS) $(COV_VLT) --top-module tb_trace --Mdir $(COV_BUILD)/trace/obj \
	  $(TOP_TRACE_TB) $(TOP_TRACE_RTL) $(call cov_instances,tb_trace) -o ../tb_trace \
	  > $(COV_BUILD)/trace/build.log 2>&1 || { grep -m 20 -i error $(COV_BUILD)/trace/build.log; exit 1; }
	$(call cov_runs,trace,^PASS trace\|^FAIL trace: 0 testbench and [0-9]* device errors$$,timeout 600 $(COV_BUILD)/trace/tb_trace,trace)
	$(call cov_merge,$(COV_BUILD)/trace,$(COV_BUILD)/trace/trace.dat)

# ----------------------------------------------------------------------------
# Staging, compressed FIFO and core control unit benches
# ----------------------------------------------------------------------------

# cov_build FOLDER TOP FLAGS SOURCES: coverage build of a --binary bench
define cov_build
	@mkdir -p $(COV_BUILD)/$(1)
	$(SYSTEM_IF_CHANGED) $(COV_BUILD)/$(1)/bench $(4) mk/coverage.mk $(COV_VLT) $(COV_BUILDER) $(COV_INSTANCES_SV) $(COV_INSTANCES) -- \
	  python3 $(COV_BUILDER) $(COV_BUILD)/$(1)/design.tree.json verilator $(3) $(COV_FLAGS) $(COV_VLT) --top-module $(2) --Mdir $(COV_BUILD)/$(1)/obj $(4) \
	    $(call cov_instances,$(2)) -o ../bench \
	  > $(COV_BUILD)/$(1)/build.log 2>&1 || { grep -m 20 -i error $(COV_BUILD)/$(1)/build.log; exit 1; }
endef

coverage-staging:
	$(call cov_build,staging,tb_staging,$(STAGING_VFLAGS),$(CELLS_ASIC) $(STAGING_RTL) tb/staging/tb_staging.sv)
	$(call cov_build,fifo-asic,tb_compressed_fifo,$(STAGING_VFLAGS),$(CELLS_ASIC) $(FIFO_RTL) tb/staging/tb_compressed_fifo.sv)
	$(call cov_build,fifo-fpga,tb_compressed_fifo,$(STAGING_VFLAGS),$(CELLS_FPGA) $(FIFO_RTL) tb/staging/tb_compressed_fifo.sv)
	$(call cov_runs,staging,^PASS,$(COV_BUILD)/staging/bench +seed=$$(echo $$test | cut -d- -f2),$(patsubst %,seed-%,$(STAGING_SEEDS)))
	$(call cov_runs,fifo-asic,^PASS,$(COV_BUILD)/fifo-asic/bench,fifo)
	$(call cov_runs,fifo-fpga,^PASS,$(COV_BUILD)/fifo-fpga/bench,fifo)

COV_CONTROL_RUNS := "+jobs=1500 +seed=1 +max_length=600" "+jobs=400 +seed=2 +max_length=64 +fail_from=0 +fail_count=400" \
                    "+jobs=120 +seed=3 +max_length=4096" "+jobs=400 +seed=4 +ready_pct=20"

coverage-units:
	$(call cov_build,control,tb_control,$(CORE_TB_FLAGS),$(CORE_CONTROL) tb/unit/core/tb_control.sv)
	$(call cov_build,result,tb_result,$(CORE_TB_FLAGS),$(CORE_RESULT) tb/unit/core/tb_result.sv)
	$(call cov_build,smoke,tb_core_smoke,$(CORE_TB_FLAGS),$(CORE_ALL) tb/unit/core/tb_core_smoke.sv)
	@rm -f $(COV_BUILD)/control/*.dat
	@run=0; for arguments in $(COV_CONTROL_RUNS); do run=$$((run + 1)); \
	  $(COV_BUILD)/control/bench $$arguments +verilator+coverage+file+$(COV_BUILD)/control/run-$$run.dat \
	    > $(COV_BUILD)/control/run-$$run.log 2>&1 && grep -q "tb_control: PASS" $(COV_BUILD)/control/run-$$run.log \
	  || { rm -f $(COV_BUILD)/control/run-$$run.dat; \
	       echo "coverage control run $$run: FAIL (log $(COV_BUILD)/control/run-$$run.log)"; exit 1; }; \
	  echo "coverage control run $$run: pass"; done
	$(call cov_runs,result,tb_result: PASS,$(COV_BUILD)/result/bench +seed=$$(echo $$test | cut -d- -f2),seed-1 seed-2)
	@rm -f $(COV_BUILD)/smoke/*.dat
	cd $(COV_BUILD)/smoke && { ./bench +jobs=12 +seed=1 +dump=short.txt +verilator+coverage+file+short.dat \
	  > short.log 2>&1 && python3 $(CURDIR)/tb/unit/core/check_smoke.py short.txt $(CORE_SMOKE_SHORT); } \
	  || { rm -f short.dat; echo "coverage smoke short: FAIL"; exit 1; }
	cd $(COV_BUILD)/smoke && { ./bench +jobs=60 +seed=7 +dump=long.txt +verilator+coverage+file+long.dat \
	  > long.log 2>&1 && python3 $(CURDIR)/tb/unit/core/check_smoke.py long.txt $(CORE_SMOKE_LONG); } \
	  || { rm -f long.dat; echo "coverage smoke long: FAIL"; exit 1; }
	cd $(COV_BUILD)/smoke && { ./bench +jobs=16 +seed=3 +zlib +dump=zlib.txt +verilator+coverage+file+zlib.dat \
	  > zlib.log 2>&1 && python3 $(CURDIR)/tb/unit/core/check_smoke.py zlib.txt $(CORE_SMOKE_ZLIB); } \
	  || { rm -f zlib.dat; echo "coverage smoke zlib: FAIL"; exit 1; }

# Library comparison bench on the FPGA cell library
$(COV_BUILD)/cells/boundary.svh: rtl/core/verify_core.sv tb/cells/gen_boundary.py
	@mkdir -p $(@D)
	python3 tb/cells/gen_boundary.py rtl/core/verify_core.sv $@

coverage-cells: $(COV_BUILD)/cells/boundary.svh
	$(SYSTEM_IF_CHANGED) $(COV_BUILD)/cells/bench $^ tb/cells/cells_bench.sv $(VER_CORE_RTL) $(VER_FPGA_CELLS) \
	  mk/coverage.mk $(COV_VLT) $(COV_BUILDER) $(COV_INSTANCES_SV) $(COV_INSTANCES) -- \
	  python3 $(COV_BUILDER) $(COV_BUILD)/cells/design.tree.json $(filter-out -I$(VER_CELLS),$(VER_CELL_SIM)) -I$(COV_BUILD)/cells $(COV_FLAGS) $(COV_VLT) \
	    --Mdir $(COV_BUILD)/cells/obj -o ../bench $(VER_CORE_RTL) $(VER_FPGA_CELLS) tb/cells/cells_bench.sv \
	    $(call cov_instances,cells_bench) \
	  > $(COV_BUILD)/cells/build.log 2>&1 || { grep -m 20 -i error $(COV_BUILD)/cells/build.log; exit 1; }
	$(call cov_runs,cells,cells_bench: PASS,$(COV_BUILD)/cells/bench +jobs=$(VER_CELL_JOBS) +check_records \
	  +trace=$(COV_BUILD)/cells/fpga.trace,fpga)

# ----------------------------------------------------------------------------
# Engine unit bench, which writes CASE.results.dat beside each result file
# ----------------------------------------------------------------------------

# cov_engine FOLDER MATCH_MIN
define cov_engine
	@mkdir -p $(COV_BUILD)/$(1)
	$(SYSTEM_IF_CHANGED) $(COV_BUILD)/$(1)/engine_tb $(ENGINE_RTL) $(ENGINE_ASIC) $(ENGINE_TB) $(ENGINE_MODEL_LIB) \
	  mk/coverage.mk $(COV_VLT) $(COV_BUILDER) -- \
	  python3 $(COV_BUILDER) $(COV_BUILD)/$(1)/design.tree.json verilator --cc --exe --build -j 2 -O2 --top-module engine_tb -GMATCH_MIN=$(2) $(COV_FLAGS) $(COV_VLT) \
	    -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique --assert \
	    --Mdir $(COV_BUILD)/$(1)/obj -o $(abspath $(COV_BUILD)/$(1)/engine_tb) \
	    -CFLAGS "-O2 -std=c++17 -DENGINE_MODEL -DMATCH_MIN=$(2) -I$(abspath model/include)" \
	    -LDFLAGS "$(abspath $(ENGINE_MODEL_LIB))" $(ENGINE_RTL) $(ENGINE_ASIC) $(ENGINE_TB) \
	  > $(COV_BUILD)/$(1)/build.log 2>&1 || { grep -m 20 -i error $(COV_BUILD)/$(1)/build.log; exit 1; }
endef

COV_ENGINE_MM3 := directed,back-to-back,idle-start,short,retry-wait,random,zlib
COV_ENGINE_MM4 := directed,back-to-back

coverage-engine: model-lib
	$(call cov_engine,engine-mm3,3)
	$(call cov_engine,engine-mm4,4)
	rm -f $(COV_BUILD)/engine-mm3/run/*.dat $(COV_BUILD)/engine-mm4/run/*.dat
	$(ENGINE_RUN) --bench $(COV_BUILD)/engine-mm3/engine_tb --build $(COV_BUILD)/engine-mm3/run --min-match 3 \
	  --cases $(COV_ENGINE_MM3) || { rm -f $(COV_BUILD)/engine-mm3/run/*.dat; exit 1; }
	$(ENGINE_RUN) --bench $(COV_BUILD)/engine-mm4/engine_tb --build $(COV_BUILD)/engine-mm4/run --min-match 4 \
	  --cases $(COV_ENGINE_MM4) || { rm -f $(COV_BUILD)/engine-mm4/run/*.dat; exit 1; }

# ----------------------------------------------------------------------------
# Decoder unit bench, the decoder-sim and decoder-zlib-sim runs
# ----------------------------------------------------------------------------

# The case scripts are named here, because decoder.mk is read after this file
# and its names are still empty in a prerequisite list
$(COV_BUILD)/decoder/cases.txt: tb/unit/decoder/decoder_cases.py doc/spec/decoder.rst
	@mkdir -p $(@D)
	python3 $(DEC_CASES) --seed 1 --zlib 60 --spec doc/spec/decoder.rst --out $@

$(COV_BUILD)/decoder/cases-zlib.txt: tb/unit/decoder/zlib_cases.py tb/unit/decoder/decoder_cases.py doc/spec/zlib.rst
	@mkdir -p $(@D)
	python3 $(DEC_ZLIB_CASES) --seed 1 --spec doc/spec/zlib.rst --out $@

# The cases file's zlib streams are raw Deflate from Python's zlib, so the
# zlib framing comes from the zlib runs alone
COV_DECODER_RUNS := cases engine zlib-cases zlib-engine

coverage-decoder: model-lib $(COV_BUILD)/decoder/cases.txt $(COV_BUILD)/decoder/cases-zlib.txt
	$(SYSTEM_IF_CHANGED) $(COV_BUILD)/decoder/decoder_bench $(DEC_RTL) $(DEC_ASIC) $(DEC_BENCH) $(DEC_HEADERS) \
	  $(DEC_LIB) mk/coverage.mk $(COV_VLT) $(COV_BUILDER) -- \
	  python3 $(COV_BUILDER) $(COV_BUILD)/decoder/design.tree.json $(subst --assert,--assert $(COV_FLAGS) $(COV_VLT),$(call dec_bench,$(COV_BUILD)/decoder/decoder_bench,$(DEC_RTL))) \
	  > $(COV_BUILD)/decoder/build.log 2>&1 || { grep -m 20 -i error $(COV_BUILD)/decoder/build.log; exit 1; }
	$(call cov_runs,decoder,decoder bench: PASSED,$(COV_BUILD)/decoder/decoder_bench $$(case $$test in \
	  (cases) echo $(call dec_cases_run,$(COV_BUILD)/decoder/cases.txt);; \
	  (engine) echo $(DEC_ENGINE_RUN);; \
	  (zlib-cases) echo $(call dec_zlib_cases_run,$(COV_BUILD)/decoder/cases-zlib.txt);; \
	  (zlib-engine) echo $(DEC_ZLIB_ENGINE_RUN);; esac),$(COV_DECODER_RUNS))

# ----------------------------------------------------------------------------
# Adler-32 unit bench, both units on the adler32-test cases
# ----------------------------------------------------------------------------

coverage-adler32:
	@mkdir -p $(COV_BUILD)/adler32
	python3 $(ADLER_CASES) --out $(COV_BUILD)/adler32/cases --seed 1
	$(call cov_build,adler32,tb_adler32,$(ADLER_VFLAGS) -GCASES=\"$(COV_BUILD)/adler32/cases\",$(ADLER_RTL) $(ADLER_BENCH))
	$(call cov_runs,adler32,^PASS,$(COV_BUILD)/adler32/bench +seed=$$(echo $$test | cut -d- -f2),$(patsubst %,seed-%,$(ADLER_SEEDS)))

# ----------------------------------------------------------------------------
# Merge, record and threshold
# ----------------------------------------------------------------------------

COV_DESIGNS = $(patsubst %,$(COV_BUILD)/%/design.tree.json,core chip ring host top-chip sdram staging \
              fifo-asic fifo-fpga control result smoke cells engine-mm3 engine-mm4 decoder adler32)

# cov_merge FOLDER DATS: procedural points (line and branch, as Verilator
# counts its lines) into FOLDER/all.info, toggle points into FOLDER/toggle.dat
define cov_merge
	verilator_coverage --filter-type line --write $(1)/line.dat $(2)
	verilator_coverage --filter-type branch --write $(1)/branch.dat $(2)
	verilator_coverage --write-info $(1)/all.info $(1)/line.dat $(1)/branch.dat
	verilator_coverage --filter-type toggle --write $(1)/toggle.dat $(2)
endef

coverage-report:
	@missing=0; for input in $(COV_DATS) $(COV_DESIGNS) $(COV_BUILD)/trace/trace.dat $(COV_BUILD)/trace/design.tree.json; do \
	  test -s $$input || { echo "coverage: input $$input is missing"; missing=1; }; done; \
	  test $$missing -eq 0
	$(call cov_merge,$(COV_BUILD),$(COV_DATS))
	python3 $(COV_RECORD) --info $(COV_BUILD)/all.info --toggle $(COV_BUILD)/toggle.dat --design $(COV_DESIGNS) \
	    --scope all --rtl $(COV_RTL) --readme runs/coverage/README.md --notes runs/coverage/notes.md \
	    --uncovered $(COV_BUILD)/uncovered.txt --source "$(COV_SOURCE)" --target $(COV_TARGET) \
	    --alone top-trace-sim $(COV_BUILD)/trace/all.info $(COV_BUILD)/trace/toggle.dat $(COV_BUILD)/trace/design.tree.json

# ----------------------------------------------------------------------------
# The record's own checks on a small counter, in CI
# ----------------------------------------------------------------------------

COV_PLANT       := $(BUILD)/coverage-plant
COV_PLANT_RTL   := tests/cases/coverage/rtl/plant_counter.sv
COV_PLANT_BENCH := tests/cases/coverage/tb_plant_counter.sv
COV_PLANT_RUN    = python3 $(COV_RECORD) --info $(COV_PLANT)/all.info --scope all --rtl $(COV_PLANT_RTL) \
                   --root tests/cases/coverage/rtl/ --source "the record check"
COV_PAIR_RTL    := tests/cases/coverage/rtl/plant_pair.sv
COV_PAIR_BENCH  := tests/cases/coverage/tb_plant_pair.sv
COV_PAIR_RUN     = python3 $(COV_RECORD) --scope all --rtl $(COV_PAIR_RTL) --design $(COV_PLANT)/pair.tree.json \
                   --root tests/cases/coverage/rtl/ --source "the record check" --target 80

.PHONY: coverage-record-plant
CI_TESTS += coverage-record-plant

# A good input must pass with its one quiet assignment missed, and a figure
# below the target, an assignment without toggle points, a missing design
# tree and a missing run must each fail for their own reason. One flag module
# under two names must have each port connection judged on its own instance,
# and fail with the cause when the bench adds up the instances, alone or
# merged with a run that wrote them apart.
coverage-record-plant:
	rm -rf $(COV_PLANT)
	mkdir -p $(COV_PLANT)
	python3 $(COV_BUILDER) $(COV_PLANT)/design.tree.json verilator --binary -j 2 $(COV_FLAGS) \
	  --top-module tb_plant_counter --Mdir $(COV_PLANT)/obj $(COV_PLANT_RTL) $(COV_PLANT_BENCH) -o ../bench \
	  > $(COV_PLANT)/build.log 2>&1 || { grep -m 20 -i error $(COV_PLANT)/build.log; exit 1; }
	$(COV_PLANT)/bench +verilator+coverage+file+$(COV_PLANT)/run.dat > $(COV_PLANT)/run.log
	grep -q "^PASS plant_counter" $(COV_PLANT)/run.log
	$(call cov_merge,$(COV_PLANT),$(COV_PLANT)/run.dat)

	$(COV_PLANT_RUN) --toggle $(COV_PLANT)/toggle.dat --design $(COV_PLANT)/design.tree.json \
	  --readme $(COV_PLANT)/good.md --target 80 > $(COV_PLANT)/good.log
	grep "^coverage_record:" $(COV_PLANT)/good.log
	grep -q "^coverage_record: 6 of 7 lines, 85.7% against 80%" $(COV_PLANT)/good.log
	grep -q "plant_counter.sv:21: wide: 4 of 8 bits never toggled both ways" $(COV_PLANT)/good.log

	! $(COV_PLANT_RUN) --toggle $(COV_PLANT)/toggle.dat --design $(COV_PLANT)/design.tree.json \
	  --readme $(COV_PLANT)/below.md --target 90 > $(COV_PLANT)/below.log
	grep "FAIL" $(COV_PLANT)/below.log
	grep -q "^coverage: FAIL, 85.7% is below 90%" $(COV_PLANT)/below.log

	grep -a -v -P '\x02odd:' $(COV_PLANT)/toggle.dat > $(COV_PLANT)/unmapped.dat
	! $(COV_PLANT_RUN) --toggle $(COV_PLANT)/unmapped.dat --design $(COV_PLANT)/design.tree.json \
	  --readme $(COV_PLANT)/unmapped.md --target 80 > $(COV_PLANT)/unmapped.log
	grep "FAIL" $(COV_PLANT)/unmapped.log
	grep -q "^coverage: FAIL, .*plant_counter.sv:18: odd (.*) has no toggle point" $(COV_PLANT)/unmapped.log

	! $(COV_PLANT_RUN) --toggle $(COV_PLANT)/toggle.dat --design $(COV_PLANT)/missing.tree.json \
	  --readme $(COV_PLANT)/missing.md --target 80 > $(COV_PLANT)/missing.log 2>&1
	cat $(COV_PLANT)/missing.log
	grep -q "missing.tree.json is missing" $(COV_PLANT)/missing.log

	! $(MAKE) --no-print-directory coverage-report COV_BUILD=$(COV_PLANT)/empty > $(COV_PLANT)/report.log 2>&1
	grep -m 1 "is missing" $(COV_PLANT)/report.log

	python3 $(COV_BUILDER) $(COV_PLANT)/pair.tree.json verilator --binary -j 2 $(COV_FLAGS) \
	  --top-module tb_plant_pair --Mdir $(COV_PLANT)/pair-obj $(COV_PAIR_RTL) $(COV_PAIR_BENCH) $(COV_INSTANCES) \
	  -o ../pair > $(COV_PLANT)/pair-build.log 2>&1 || { grep -m 20 -i error $(COV_PLANT)/pair-build.log; exit 1; }
	mkdir -p $(COV_PLANT)/own $(COV_PLANT)/added $(COV_PLANT)/mixed
	$(COV_PLANT)/pair +verilator+coverage+file+$(COV_PLANT)/own/run.dat > $(COV_PLANT)/own/run.log
	$(COV_PLANT)/pair +combined +verilator+coverage+file+$(COV_PLANT)/added/run.dat > $(COV_PLANT)/added/run.log
	grep -q "^PASS plant_pair" $(COV_PLANT)/own/run.log
	grep -q "^PASS plant_pair" $(COV_PLANT)/added/run.log
	$(call cov_merge,$(COV_PLANT)/own,$(COV_PLANT)/own/run.dat)
	$(call cov_merge,$(COV_PLANT)/added,$(COV_PLANT)/added/run.dat)
	$(call cov_merge,$(COV_PLANT)/mixed,$(COV_PLANT)/own/run.dat $(COV_PLANT)/added/run.dat)

	$(COV_PAIR_RUN) --info $(COV_PLANT)/own/all.info --toggle $(COV_PLANT)/own/toggle.dat \
	  --readme $(COV_PLANT)/own.md > $(COV_PLANT)/own.log
	grep "^coverage_record:" $(COV_PLANT)/own.log
	grep -q "^coverage_record: 10 of 11 lines, 90.9% against 80%" $(COV_PLANT)/own.log
	grep -q "plant_pair.sv:31: port flag_in of stuck_flag: 1 of 1 bits never toggled both ways" $(COV_PLANT)/own.log

	! $(COV_PAIR_RUN) --info $(COV_PLANT)/added/all.info --toggle $(COV_PLANT)/added/toggle.dat \
	  --readme $(COV_PLANT)/added.md > $(COV_PLANT)/added.log
	grep "FAIL" $(COV_PLANT)/added.log
	grep -q "^coverage: FAIL, .*plant_pair.sv:55: port flag_in of carry_flag has no toggle point of its own, because the points of plant_flag (tests/cases/coverage/rtl/plant_pair.sv) were written added up over its instances (tb_plant_pair.pair.\*_flag)" $(COV_PLANT)/added.log
	grep -q "| *31 | port flag_in of stuck_flag has no toggle point of its own" $(COV_PLANT)/added.md

	! $(COV_PAIR_RUN) --info $(COV_PLANT)/mixed/all.info --toggle $(COV_PLANT)/mixed/toggle.dat \
	  --readme $(COV_PLANT)/mixed.md > $(COV_PLANT)/mixed.log
	grep "FAIL" $(COV_PLANT)/mixed.log
	grep -q "^coverage: FAIL, .*plant_pair.sv:55: port flag_in of carry_flag is not judged, because a coverage file holds the points of plant_flag (tests/cases/coverage/rtl/plant_pair.sv) added up over its instances (tb_plant_pair.pair.\*_flag)" $(COV_PLANT)/mixed.log
	grep -q "^coverage: FAIL, .*plant_pair.sv:31: port flag_in of stuck_flag is not judged" $(COV_PLANT)/mixed.log
	@echo "coverage-record-plant: two good inputs passed, six bad inputs caught"
