# ============================================================================
# host.mk
# Host interface simulation, lint and out-of-context timing
# ============================================================================

HOST_BUILD   := $(BUILD)/host
HOST_RTL     := rtl/top/hif_pkg.sv rtl/top/hif_sync.sv rtl/top/hif_reset_bridge.sv \
                rtl/top/hif_async_fifo.sv rtl/top/hif_fifo.sv rtl/top/rgmii_rx.sv \
                rtl/top/rgmii_tx.sv rtl/top/hif_rx_monitor.sv rtl/top/hif_mdio.sv \
                rtl/top/hif_frame_rx.sv rtl/top/hif_job_buffer.sv rtl/top/hif_ring_writer.sv \
                rtl/top/hif_frame_tx.sv rtl/top/hif_registers.sv rtl/top/hif_csr_bridge.sv \
                rtl/top/hif_trace_read.sv rtl/top/sdram_client_port.sv rtl/top/hif_logic.sv
HOST_TB      := tb/unit/host/ecp5_io_models.sv rtl/top/hif.sv rtl/top/sdram_link_pipe.sv \
                rtl/top/sdram_controller_port.sv tb/unit/host/tb_hif.sv
HOST_TESTS   := basic bad_fcs duplicate restart credit replay_gap replay_timeout abort core_reset rx_clock link line_rate status_lost \
               link_led preamble trace_read trace_repeat trace_busy
HOST_VFLAGS  := --binary --timing --timescale 1ps/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_hif \
                -Itb/unit/host -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"
HOST_LINT    := -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-SYNCASYNCNET -Wno-PROCASSINIT

.PHONY: host-lint host-sim host-plant host-ooc
CI_TESTS  += host-lint host-sim host-plant
FULL_RUNS += host-ooc

host-lint:
	verilator --lint-only $(HOST_LINT) --top-module hif_logic $(HOST_RTL)
	yosys -q -p "read_slang $(HOST_RTL) --top hif_logic"

# One simulator build, every test in its own run
$(HOST_BUILD)/sim/tb_hif: $(HOST_RTL) $(HOST_TB) tb/unit/host/tb_hif_tests.svh
	mkdir -p $(HOST_BUILD)/sim
	verilator $(HOST_VFLAGS) --Mdir $(HOST_BUILD)/sim/obj $(HOST_RTL) $(HOST_TB) -o ../tb_hif

host-sim: $(HOST_BUILD)/sim/tb_hif
	@passed=0; failed=0; \
	for test in $(HOST_TESTS); do \
	  if $(HOST_BUILD)/sim/tb_hif +test=$$test > $(HOST_BUILD)/sim/$$test.log 2>&1 \
	     && grep -q "^PASS $$test" $(HOST_BUILD)/sim/$$test.log; then \
	    passed=$$((passed + 1)); echo "PASS $$test"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$test"; grep -m 5 "CHECK FAILED\|FAIL\|Error\|Fatal" $(HOST_BUILD)/sim/$$test.log || true; \
	  fi; \
	done; \
	echo "host-sim: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Planted faults in copies of the RTL must make their tests fail
host-plant: $(HOST_RTL) $(HOST_TB) tb/unit/host/tb_hif_tests.svh tb/unit/host/run_plants.sh
	tb/unit/host/run_plants.sh $(HOST_BUILD) '$(HOST_VFLAGS)' '$(HOST_RTL)' '$(HOST_TB)'

# Out-of-context place and route of the logic behind the I/O cells, every
# clock at 167 MHz. The pin-level top is synthesized too, to check the I/O cells.
HOST_SEED ?= 1

$(HOST_BUILD)/ooc/hif_logic.json: $(HOST_RTL)
	mkdir -p $(HOST_BUILD)/ooc
	yosys -q -l $(HOST_BUILD)/ooc/yosys.log -p "read_slang -D SYNTHESIS $(HOST_RTL) --top hif_logic; \
	  synth_ecp5 -nowidelut -top hif_logic -json $@; tee -q -o $(HOST_BUILD)/ooc/stat.txt stat"

$(HOST_BUILD)/top/hif.json: $(HOST_RTL) rtl/top/hif.sv
	mkdir -p $(HOST_BUILD)/top
	yosys -q -l $(HOST_BUILD)/top/yosys.log -p "read_slang -D SYNTHESIS $(HOST_RTL) rtl/top/hif.sv \
	  $$(yosys-config --datdir)/ecp5/cells_bb.v --top hif; \
	  synth_ecp5 -nowidelut -top hif -json $@; tee -q -o $(HOST_BUILD)/top/stat.txt stat"

host-ooc: $(HOST_BUILD)/ooc/hif_logic.json $(HOST_BUILD)/top/hif.json
	$(call ooc_pnr,$(HOST_BUILD)/ooc,$<,167,$(HOST_SEED))

# The trace reader alone, with the same settings
.PHONY: host-trace-read-ooc
FULL_RUNS += host-trace-read-ooc

$(HOST_BUILD)/ooc-trace-read/hif_trace_read.json: rtl/top/hif_trace_read.sv
	mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "read_slang -D SYNTHESIS $< --top hif_trace_read; \
	  synth_ecp5 -nowidelut -top hif_trace_read -json $@; tee -q -o $(@D)/stat.txt stat"

host-trace-read-ooc: $(HOST_BUILD)/ooc-trace-read/hif_trace_read.json
	grep -E "LUT4|TRELLIS_FF|CCU2C|DP16KD" $(HOST_BUILD)/ooc-trace-read/stat.txt
	$(call ooc_pnr,$(HOST_BUILD)/ooc-trace-read,$<,167,$(HOST_SEED))
