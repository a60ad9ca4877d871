# ============================================================================
# staging.mk
# FPGA cell library, staging and compressed FIFO checks
# ============================================================================

STAGING_BUILD   := $(BUILD)/staging
CELL_CONFIGS    := tests/cases/cells/ram_configs.txt
CELL_MODEL      := tb/models/dp16kd.sv

.PHONY: staging-cells-map staging-cells-sim staging-cells-plant

# ----------------------------------------------------------------------------
# FPGA cell library
# ----------------------------------------------------------------------------

staging-cells-map:
	python3 flow/cells/check_ram_mapping.py --configs $(CELL_CONFIGS) --rtl rtl/cells/fpga \
	  --model $(CELL_MODEL) --build $(STAGING_BUILD)/cells-map

staging-cells-sim:
	python3 tb/cell_macros/run_macro_compare.py --configs $(CELL_CONFIGS) --rtl rtl/cells/fpga \
	  --build $(STAGING_BUILD)/cells-sim --cycles 10000

# A copy of the library with one planted fault each, which the checks must catch
staging-cells-plant:
	rm -rf $(STAGING_BUILD)/plant-lanes $(STAGING_BUILD)/plant-width
	mkdir -p $(STAGING_BUILD)
	cp -r rtl/cells/fpga $(STAGING_BUILD)/plant-lanes
	sed -i 's/(!a_write || |a_lanes)/1'"'"'b1/' $(STAGING_BUILD)/plant-lanes/ebr_array.sv
	! cmp -s rtl/cells/fpga/ebr_array.sv $(STAGING_BUILD)/plant-lanes/ebr_array.sv
	if python3 tb/cell_macros/run_macro_compare.py --configs $(CELL_CONFIGS) \
	     --rtl $(STAGING_BUILD)/plant-lanes --build $(STAGING_BUILD)/plant-lanes/sim --cycles 2000; then \
	  echo "staging-cells-plant: masked-lane fault was not caught"; exit 1; fi
	cp -r rtl/cells/fpga $(STAGING_BUILD)/plant-width
	sed -i 's/\.PSEUDO_DUAL (1'"'"'b1)/.PSEUDO_DUAL (1'"'"'b0)/' $(STAGING_BUILD)/plant-width/sram_sdp.sv
	! cmp -s rtl/cells/fpga/sram_sdp.sv $(STAGING_BUILD)/plant-width/sram_sdp.sv
	if python3 flow/cells/check_ram_mapping.py --configs $(CELL_CONFIGS) --rtl $(STAGING_BUILD)/plant-width \
	     --model $(CELL_MODEL) --build $(STAGING_BUILD)/plant-width/map; then \
	  echo "staging-cells-plant: tile-width fault was not caught"; exit 1; fi
	@echo "staging-cells-plant: both planted faults were caught"

CI_TESTS += staging-cells-map staging-cells-sim staging-cells-plant

# ----------------------------------------------------------------------------
# Staging and compressed FIFO benches
# ----------------------------------------------------------------------------

STAGING_RTL     := rtl/core/verify_pkg.sv rtl/core/staging_crossbar.sv rtl/core/staging_compare.sv rtl/core/staging.sv
FIFO_RTL        := rtl/core/compressed_fifo.sv
CELLS_ASIC      := rtl/cells/asic/sram_tdp.sv
CELLS_FPGA      := $(sort $(wildcard rtl/cells/fpga/*.sv)) $(CELL_MODEL)
STAGING_VFLAGS  := --binary --timing --assert -j 2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-MULTIDRIVEN
STAGING_SEEDS   := 1 2 3

.PHONY: staging-lint staging-tb staging-tb-fpga staging-fifo-tb staging-plant

staging-lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module staging $(CELLS_ASIC) $(STAGING_RTL)
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module compressed_fifo $(CELLS_ASIC) $(FIFO_RTL)

# Build a Verilator bench: staging_bench NAME TOP SOURCES
define staging_bench
	@mkdir -p $(STAGING_BUILD)/$(1)
	tb/core/if_changed.sh $(STAGING_BUILD)/$(1)/obj/V$(2) $(3) mk/staging.mk -- \
	  verilator $(STAGING_VFLAGS) --top-module $(2) -Mdir $(STAGING_BUILD)/$(1)/obj $(3) \
	  > $(STAGING_BUILD)/$(1)/build.log 2>&1
endef

staging-tb:
	$(call staging_bench,tb-asic,tb_staging,$(CELLS_ASIC) $(STAGING_RTL) tb/staging/tb_staging.sv)
	for seed in $(STAGING_SEEDS); do \
	  $(STAGING_BUILD)/tb-asic/obj/Vtb_staging +seed=$$seed | tee $(STAGING_BUILD)/tb-asic/seed-$$seed.log \
	    | grep -v "^- "; \
	  grep -q "^PASS" $(STAGING_BUILD)/tb-asic/seed-$$seed.log; \
	done

# The same bench on the FPGA library must pass and print the same figures,
# because every figure depends on the cycle of each event
staging-tb-fpga: staging-tb
	$(call staging_bench,tb-fpga,tb_staging,$(CELLS_FPGA) $(STAGING_RTL) tb/staging/tb_staging.sv)
	for seed in $(STAGING_SEEDS); do \
	  $(STAGING_BUILD)/tb-fpga/obj/Vtb_staging +seed=$$seed > $(STAGING_BUILD)/tb-fpga/seed-$$seed.log; \
	  grep -q "^PASS" $(STAGING_BUILD)/tb-fpga/seed-$$seed.log; \
	  diff <(grep -v "^- " $(STAGING_BUILD)/tb-asic/seed-$$seed.log) \
	       <(grep -v "^- " $(STAGING_BUILD)/tb-fpga/seed-$$seed.log); \
	done
	@echo "staging-tb-fpga: both libraries give the same results on seeds $(STAGING_SEEDS)"

staging-fifo-tb:
	$(call staging_bench,fifo-asic,tb_compressed_fifo,$(CELLS_ASIC) $(FIFO_RTL) tb/staging/tb_compressed_fifo.sv)
	$(call staging_bench,fifo-fpga,tb_compressed_fifo,$(CELLS_FPGA) $(FIFO_RTL) tb/staging/tb_compressed_fifo.sv)
	for library in asic fpga; do \
	  $(STAGING_BUILD)/fifo-$$library/obj/Vtb_compressed_fifo | tee $(STAGING_BUILD)/fifo-$$library/run.log \
	    | grep -v "^- "; \
	  grep -q "^PASS" $(STAGING_BUILD)/fifo-$$library/run.log; \
	done

# Planted faults in copies of the RTL, each of which a bench must catch
staging-plant:
	tb/staging/run_plants.sh tests/cases/staging_plants.txt $(STAGING_BUILD) $(STAGING_VFLAGS)

CI_TESTS += staging-lint staging-tb staging-tb-fpga staging-fifo-tb staging-plant

# ----------------------------------------------------------------------------
# Out-of-context timing of staging at 67 MHz, outside CI
# ----------------------------------------------------------------------------

STAGING_OOC       := $(STAGING_BUILD)/ooc
STAGING_OOC_SEEDS := 1 2 3
STAGING_FPGA_RTL  := rtl/cells/fpga/ebr_tile.sv rtl/cells/fpga/ebr_array.sv rtl/cells/fpga/sram_tdp.sv

.PHONY: staging-ooc

staging-ooc:
	@mkdir -p $(STAGING_OOC)
	tb/core/if_changed.sh $(STAGING_OOC)/staging.json $(CELL_MODEL) $(STAGING_FPGA_RTL) $(STAGING_RTL) mk/staging.mk -- \
	  yosys -q -l $(STAGING_OOC)/synth.log -p "read_slang -D SYNTHESIS $(CELL_MODEL) $(STAGING_FPGA_RTL) \
	    $(STAGING_RTL) --blackboxed-module DP16KD --top staging; synth_ecp5 -nowidelut -top staging \
	    -json $(STAGING_OOC)/staging.json; tee -o $(STAGING_OOC)/stat.txt stat"
	grep -E "LUT4|TRELLIS_FF|DP16KD|CCU2C" $(STAGING_OOC)/stat.txt
	$(call ooc_pnr,$(STAGING_OOC),$(STAGING_OOC)/staging.json,67,$(STAGING_OOC_SEEDS))

FULL_RUNS += staging-ooc
