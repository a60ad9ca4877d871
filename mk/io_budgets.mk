# ============================================================================
# io_budgets.mk
# SDRAM pin timing in the chip bench
# ============================================================================

IO_BUDGETS_BUILD := $(BUILD)/io-budgets
IO_BUDGETS_BENCH  = $(SYSTEM_BUILD)/sim/tb_top

.PHONY: sdram-pins sdram-sweep

CI_TESTS  += sdram-pins
FULL_RUNS += sdram-sweep

# ----------------------------------------------------------------------------
# The board figures of the SDRAM budget in the chip bench: the smoke test at
# the fast corner passes, and clk_sdram moved to 2.0 ns and to 6.75 ns (below
# and above the command window of 2.1 to 6.6 ns) fails the device's input
# setup and hold checks on the command and the write data pins
# ----------------------------------------------------------------------------

sdram-pins: system-build
	rm -rf $(IO_BUDGETS_BUILD)/pins
	$(SYSTEM_RUN) $(IO_BUDGETS_BENCH) $(IO_BUDGETS_BUILD)/pins/fast smoke +sdram_corner=min
	$(SYSTEM_RUN) $(IO_BUDGETS_BENCH) $(IO_BUDGETS_BUILD)/pins/early smoke +limit_us=200 \
	    +sdram_clock_shift=-2500 || true
	$(SYSTEM_RUN) $(IO_BUDGETS_BENCH) $(IO_BUDGETS_BUILD)/pins/late smoke +limit_us=200 \
	    +sdram_clock_shift=2250 || true
	for check in "command/address/DQM setup" "write data setup"; do \
	    grep -m 1 "SDRAM CHECK FAILED: $$check:" $(IO_BUDGETS_BUILD)/pins/early/smoke.log || exit 1; \
	done
	for check in "command/address/DQM hold" "write data hold"; do \
	    grep -m 1 "SDRAM CHECK FAILED: $$check:" $(IO_BUDGETS_BUILD)/pins/late/smoke.log || exit 1; \
	done
	@echo "sdram-pins: fast corner passes, clk_sdram at 2.0 ns and 6.75 ns caught"

# ----------------------------------------------------------------------------
# Smoke test over the read round trip without board figures, and over the
# phase of clk_sdram with them at both corners, 0.1 ns steps
# ----------------------------------------------------------------------------

sdram-sweep: system-build
	rm -rf $(IO_BUDGETS_BUILD)/sweep
	scripts/sdram_sweep.sh $(IO_BUDGETS_BENCH) $(IO_BUDGETS_BUILD)/sweep
