# ============================================================================
# xprop.mk
# Unknown pin values of the chip top level in Icarus
# ============================================================================

XPROP_BUILD    := $(BUILD)/xprop
XPROP_BENCH     = tb/top/top_bench_pkg.sv $(SYSTEM_STAND_INS) $(SYSTEM_RTL) tb/top/rgmii_phy.sv tb/top/sdram_model.sv \
                 tb/top/tb_xprop.sv
XPROP_IVERILOG := iverilog -g2012 -DSYNTHESIS -s tb_xprop
XPROP_RUN      := timeout 600 vvp -n

.PHONY: top-xprop top-xprop-plant top-xprop-unreset $(XPROP_BUILD)/top.vvp
CI_TESTS += top-xprop top-xprop-plant top-xprop-unreset

# The design's own assertions are left out with SYNTHESIS defined, as in the
# core-level run, because Icarus does not parse them
$(XPROP_BUILD)/top.vvp:
	@mkdir -p $(XPROP_BUILD)
	@tb/core/if_changed.sh $@ $(XPROP_BENCH) mk/xprop.mk -- \
	  $(XPROP_IVERILOG) -o $@ $(XPROP_BENCH) > $(XPROP_BUILD)/build.log 2>&1 \
	  || { grep -v "sorry: constant selects" $(XPROP_BUILD)/build.log | head -20; exit 1; }

top-xprop: $(XPROP_BUILD)/top.vvp
	$(XPROP_RUN) $< > $(XPROP_BUILD)/run.log 2>&1 || true
	@grep "^xcheck\|^tb_xprop" $(XPROP_BUILD)/run.log | head -n 25
	@grep -q "^tb_xprop: PASS" $(XPROP_BUILD)/run.log

# An unknown planted on the SDRAM command pins in one cycle must be reported,
# and zlib jobs sent without their ZLIB flag must fail the record type check
top-xprop-plant: $(XPROP_BUILD)/top.vvp
	$(XPROP_RUN) $< +plant_unknown=sdram_command@500 > $(XPROP_BUILD)/plant.log 2>&1 || true
	@grep -q "^xcheck: FAIL cycle 500: sdram_command is .* (planted)$$" $(XPROP_BUILD)/plant.log || \
	  { echo "top-xprop-plant: planted unknown not reported"; tail -n 5 $(XPROP_BUILD)/plant.log; exit 1; }
	@grep -q "^tb_xprop: FAIL" $(XPROP_BUILD)/plant.log || \
	  { echo "top-xprop-plant: run passed with the plant"; exit 1; }
	@echo "top-xprop-plant: caught, $$(grep -m1 '^xcheck: FAIL' $(XPROP_BUILD)/plant.log)"
	$(XPROP_RUN) $< +plant_format > $(XPROP_BUILD)/plant_format.log 2>&1 || true
	@grep -q "^tb_xprop: record of job 2 has type 01, expected 04$$" $(XPROP_BUILD)/plant_format.log && \
	  grep -q "^tb_xprop: FAIL" $(XPROP_BUILD)/plant_format.log || \
	  { echo "top-xprop-plant: zlib jobs sent as raw passed the type check"; tail -n 5 $(XPROP_BUILD)/plant_format.log; exit 1; }
	@echo "top-xprop-plant: caught, $$(grep -m1 '^tb_xprop: record of' $(XPROP_BUILD)/plant_format.log)"

# A copy of the MDIO master whose output enable has no reset: the MDIO pin
# must be reported unknown until the first poll
XPROP_UNRESET := $(XPROP_BUILD)/unreset
top-xprop-unreset:
	@mkdir -p $(XPROP_UNRESET)
	sed "0,/^ *mdio_enable *<= *1'b0;/{/^ *mdio_enable *<= *1'b0;/d}" rtl/top/hif_mdio.sv > $(XPROP_UNRESET)/hif_mdio.sv
	@test "$$(diff rtl/top/hif_mdio.sv $(XPROP_UNRESET)/hif_mdio.sv | grep -c '^<')" = 1 || \
	  { echo "top-xprop-unreset: no reset of mdio_enable found in rtl/top/hif_mdio.sv"; exit 1; }
	$(XPROP_IVERILOG) -o $(XPROP_UNRESET)/top.vvp \
	  $(subst rtl/top/hif_mdio.sv,$(XPROP_UNRESET)/hif_mdio.sv,$(XPROP_BENCH)) > $(XPROP_UNRESET)/build.log 2>&1 \
	  || { grep -v "sorry: constant selects" $(XPROP_UNRESET)/build.log | head -20; exit 1; }
	$(XPROP_RUN) $(XPROP_UNRESET)/top.vvp > $(XPROP_UNRESET)/run.log 2>&1 || true
	@grep -q "^xcheck: FAIL cycle [0-9]*: mdio is x$$" $(XPROP_UNRESET)/run.log || \
	  { echo "top-xprop-unreset: unknown MDIO pin not reported"; tail -n 5 $(XPROP_UNRESET)/run.log; exit 1; }
	@grep -q "^tb_xprop: FAIL" $(XPROP_UNRESET)/run.log || \
	  { echo "top-xprop-unreset: run passed with the unreset flop"; exit 1; }
	@echo "top-xprop-unreset: caught, $$(grep -m1 '^xcheck: FAIL' $(XPROP_UNRESET)/run.log)"
