# ============================================================================
# plants.mk
# Planted faults for lint, synthesis, packing and timing checks
# ============================================================================

PLANT_BUILD := $(BUILD)/plants-a
comma       := ,

.PHONY: lint-plant synth-plant pack-plant full-pack-plant ooc-plant ooc-plant-run

CI_TESTS  += lint-plant synth-plant pack-plant full-pack-plant ooc-plant

# A check run on a bad input must fail, and with its own message, which is
# looked for in its output or in the tool log named:
# check_plant NAME, COMMAND, MESSAGE[, TOOL LOG]
define check_plant
	@mkdir -p $(PLANT_BUILD)/$(1)
	@rm -f $(PLANT_BUILD)/$(1)/check.log $(4)
	@if $(2) > $(PLANT_BUILD)/$(1)/check.log 2>&1; then \
	  echo "plant $(1): FAIL, the check passed"; exit 1; fi
	@grep -q -e "$(strip $(3))" $(or $(4),$(PLANT_BUILD)/$(1)/check.log) || \
	  { echo "plant $(1): FAIL, the check failed for another reason"; tail -n 5 $(PLANT_BUILD)/$(1)/check.log; exit 1; }
	@echo "plant $(1): caught, $$(grep -m 1 -e "$(strip $(3))" $(or $(4),$(PLANT_BUILD)/$(1)/check.log) | cut -c1-160)"
endef

# A target run with one source of a file list replaced by a planted copy:
# source_plant NAME, TARGET, VARIABLE, SOURCE, SED SCRIPT, MESSAGE[, MORE ASSIGNMENTS[, TOOL LOG]]
define source_plant
	@mkdir -p $(PLANT_BUILD)/$(1)
	sed -e '$(5)' $(4) > $(PLANT_BUILD)/$(1)/$(notdir $(4))
	@! cmp -s $(4) $(PLANT_BUILD)/$(1)/$(notdir $(4)) || { echo "plant $(1): FAIL, not planted"; exit 1; }
	$(call check_plant,$(1),$(MAKE) --no-print-directory $(2) \
	  $(3)="$(patsubst $(4),$(PLANT_BUILD)/$(1)/$(notdir $(4)),$($(3)))" $(7),$(6),$(8))
endef

# Faults added before the first endmodule: a truncated constant, an unknown
# module hidden from Verilator, and a wait inside a clocked process
PLANT_WIDTH   := 0,/^endmodule/s//  logic [3:0] planted_narrow;\n  assign planted_narrow = 300;\nendmodule/
PLANT_MISSING := 0,/^endmodule/s//`ifndef VERILATOR\n  planted_missing planted_instance ();\n`endif\nendmodule/
PLANT_TIMING  := 0,/^endmodule/s//  logic planted_wait;\n  always @(posedge clk) begin\n    planted_wait <= 0;\n    @(posedge clk) planted_wait <= 1;\n  end\nendmodule/

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

PLANT_TRUNCATED := Warning-WIDTHTRUNC: $(PLANT_BUILD)

lint-plant:
	$(call source_plant,core-lint,core-lint,CORE_ALL,rtl/core/tracker.sv,$(PLANT_WIDTH),$(PLANT_TRUNCATED)/core-lint/tracker.sv)
	$(call source_plant,core-lint-units,core-lint-units,CORE_OWN,rtl/core/tracker.sv,$(PLANT_WIDTH),$(PLANT_TRUNCATED)/core-lint-units/tracker.sv)
	$(call source_plant,core-lint-units-icarus,core-lint-units,CORE_OWN,rtl/core/tracker.sv,$(PLANT_MISSING),Unknown module type: planted_missing,CORE_BUILD=$(PLANT_BUILD)/core-lint-units-icarus)
	$(call source_plant,decoder-lint,decoder-lint,DEC_RTL,rtl/core/decoder.sv,$(PLANT_WIDTH),$(PLANT_TRUNCATED)/decoder-lint/decoder.sv)
	$(call source_plant,decoder-front-lint,decoder-front-lint,FRONT_RTL,rtl/core/decoder_front.sv,$(PLANT_WIDTH),$(PLANT_TRUNCATED)/decoder-front-lint/decoder_front.sv)
	$(call source_plant,decoder-back-lint,decoder-back-lint,BACK_RTL,rtl/core/decoder_back.sv,$(PLANT_WIDTH),$(PLANT_TRUNCATED)/decoder-back-lint/decoder_back.sv)
	$(call source_plant,host-lint,host-lint,HOST_RTL,rtl/top/hif_logic.sv,$(PLANT_WIDTH),$(PLANT_TRUNCATED)/host-lint/hif_logic.sv)
	$(call source_plant,host-lint-slang,host-lint,HOST_RTL,rtl/top/hif_logic.sv,$(PLANT_MISSING),ERROR: Design elaboration failed)
	$(call source_plant,staging-lint,staging-lint,STAGING_RTL,rtl/core/staging.sv,$(PLANT_WIDTH),$(PLANT_TRUNCATED)/staging-lint/staging.sv)
	$(call source_plant,staging-lint-fifo,staging-lint,FIFO_RTL,rtl/core/compressed_fifo.sv,$(PLANT_WIDTH),$(PLANT_TRUNCATED)/staging-lint-fifo/compressed_fifo.sv)
	$(call source_plant,top-lint,top-lint,TOP_LINT_SOURCES,rtl/top/sdram_client_port.sv,$(PLANT_WIDTH),$(PLANT_TRUNCATED)/top-lint/sdram_client_port.sv)

# ----------------------------------------------------------------------------
# Synthesis: each run stops in elaboration, so none takes long
# ----------------------------------------------------------------------------

PLANT_UNSYNTHESIZABLE := unsynthesizable timing control

synth-plant:
	$(call source_plant,core-synth,core-synth,CORE_FPGA_ALL,rtl/core/tracker.sv,$(PLANT_TIMING),$(PLANT_UNSYNTHESIZABLE),\
	  CORE_BUILD=$(PLANT_BUILD)/core-synth,$(PLANT_BUILD)/core-synth/synth/synth.log)
	$(call source_plant,decoder-synth,decoder-synth,DEC_RTL,rtl/core/decoder.sv,$(PLANT_TIMING),$(PLANT_UNSYNTHESIZABLE),\
	  DEC_BUILD=$(PLANT_BUILD)/decoder-synth,$(PLANT_BUILD)/decoder-synth/ooc/synth.log)
	$(call source_plant,decoder-back-synth,decoder-back-synth,BACK_RTL,rtl/core/decoder_back.sv,$(PLANT_TIMING),$(PLANT_UNSYNTHESIZABLE),\
	  BACK_OOC=$(PLANT_BUILD)/decoder-back-synth,$(PLANT_BUILD)/decoder-back-synth/synth.log)
	$(call source_plant,ci-synth,ci-synth,FULL_SOURCES,rtl/core/tracker.sv,$(PLANT_TIMING),$(PLANT_UNSYNTHESIZABLE),\
	  BUILD=$(PLANT_BUILD)/ci-synth,$(PLANT_BUILD)/ci-synth/full/synth-*/synth.log)

# ----------------------------------------------------------------------------
# Packing
# ----------------------------------------------------------------------------

# The CI pack on a netlist cut short, and on a netlist whose ports have no
# pins in the board's constraints
pack-plant: $(PLANT_BUILD)/ooc/pair.json
	@mkdir -p $(PLANT_BUILD)/pack-cut $(PLANT_BUILD)/pack-pins
	head -c 4000 $< > $(PLANT_BUILD)/pack-cut/$(FULL_TOP).json
	cp $< $(PLANT_BUILD)/pack-pins/$(FULL_TOP).json
	$(call check_plant,pack-cut,$(MAKE) --no-print-directory ci-pack CI_SYNTH_DIR=$(PLANT_BUILD)/pack-cut,ERROR: .*JSON)
	$(call check_plant,pack-pins,$(MAKE) --no-print-directory ci-pack CI_SYNTH_DIR=$(PLANT_BUILD)/pack-pins,is unconstrained in LPF)

# The bitstream step on a seed without a configuration, and on a
# configuration with an arc from a wire that does not exist. Its netlist and status are stand-ins
# dated before the configuration, so that make runs no synthesis or routing.
FULL_PACK_PLANT = $(MAKE) --no-print-directory full-pack FULL_PNR_DIR=$(PLANT_BUILD)/$(1) \
                  FULL_SYNTH_DIR=$(PLANT_BUILD)/$(1)/synth

full-pack-plant: $(PLANT_BUILD)/ooc/pair.config
	@for plant in full-pack-empty full-pack-arc; do \
	  rm -rf $(PLANT_BUILD)/$$plant; mkdir -p $(PLANT_BUILD)/$$plant/synth $(PLANT_BUILD)/$$plant/seed$(FULL_SEED); \
	  touch -d '2 minutes ago' $(PLANT_BUILD)/$$plant/synth/$(FULL_TOP).json; \
	  touch -d '1 minute ago' $(PLANT_BUILD)/$$plant/seed$(FULL_SEED)/status; \
	done
	touch $(PLANT_BUILD)/full-pack-empty/seed$(FULL_SEED)/$(FULL_TOP).config
	sed '0,/^arc: /s/^arc: \([^ ]*\) .*/arc: \1 PLANTED_WIRE/' $< > $(PLANT_BUILD)/full-pack-arc/seed$(FULL_SEED)/$(FULL_TOP).config
	@! cmp -s $< $(PLANT_BUILD)/full-pack-arc/seed$(FULL_SEED)/$(FULL_TOP).config
	$(call check_plant,full-pack-empty,$(call FULL_PACK_PLANT,full-pack-empty),^full-pack: seed $(FULL_SEED) wrote no configuration)
	$(call check_plant,full-pack-arc,$(call FULL_PACK_PLANT,full-pack-arc),has no driver named PLANTED_WIRE)

# ----------------------------------------------------------------------------
# Out-of-context timing
# ----------------------------------------------------------------------------

# Placement and routing of a unit alone, two seeds at a time, then every
# clock of every seed against its frequency: ooc_pnr FOLDER, JSON, MHZ, SEEDS
define ooc_pnr
	@mkdir -p $(1)
	rm -f $(foreach seed,$(4),$(1)/pnr-$(seed).log $(1)/pnr-$(seed).status)
	echo $(4) | tr ' ' '\n' | xargs -P 2 -I{} sh -c \
	  'nextpnr-ecp5 $(FULL_DEVICE) --json $(2) --out-of-context --placer static --freq $(3) --seed {} \
	     --report $(1)/report-{}.json > $(1)/pnr-{}.log 2>&1; echo $$? > $(1)/pnr-{}.status'
	python3 flow/ooc_check.py --mhz $(3) $(foreach seed,$(4),$(1)/pnr-$(seed).log)
endef

PLANT_OOC := $(PLANT_BUILD)/ooc

$(PLANT_OOC)/pair.json: tests/cases/flow/pair.sv
	@mkdir -p $(@D)
	yosys -q -p "read_slang $< --top pair; synth_ecp5 -nowidelut -top pair -json $@"

# Routed with pins, for the bitstream plants
$(PLANT_OOC)/pair.config: $(PLANT_OOC)/pair.json tests/cases/flow/pair.lpf
	nextpnr-ecp5 $(FULL_DEVICE) --json $< --lpf tests/cases/flow/pair.lpf --placer static --seed 1 \
	  --timing-allow-fail --textcfg $@ -l $(@D)/pair-config.log > /dev/null 2>&1

# The check that every out-of-context target ends with, on the two-clock
# design: met at 67 MHz, and failed when routed for 1000 MHz, when held to a
# planted 1000 MHz after routing for 67, and on a log cut before routing ends
ooc-plant: $(PLANT_OOC)/pair.json
	$(call ooc_pnr,$(PLANT_OOC)/met,$<,67,1 2)
	$(call check_plant,ooc-routed,$(MAKE) --no-print-directory ooc-plant-run OOC_PLANT_MHZ=1000,reaches [0-9.]* MHz$(comma) below 1000.00 MHz)
	@grep -q "nextpnr exited with status 1" $(PLANT_BUILD)/ooc-routed/check.log || \
	  { echo "plant ooc-routed: FAIL, the exit status of nextpnr was not reported"; exit 1; }
	$(call check_plant,ooc-threshold,python3 flow/ooc_check.py --mhz 1000 $(PLANT_OOC)/met/pnr-1.log,below 1000.00 MHz)
	@mkdir -p $(PLANT_OOC)/cut
	sed '/^Info: Routing complete/,$$d' $(PLANT_OOC)/met/pnr-1.log > $(PLANT_OOC)/cut/pnr-1.log
	cp $(PLANT_OOC)/met/pnr-1.status $(PLANT_OOC)/cut/pnr-1.status
	$(call check_plant,ooc-cut,python3 flow/ooc_check.py --mhz 67 $(PLANT_OOC)/cut/pnr-1.log,routing did not complete)

ooc-plant-run: $(PLANT_OOC)/pair.json
	$(call ooc_pnr,$(PLANT_OOC)/mhz-$(OOC_PLANT_MHZ),$<,$(OOC_PLANT_MHZ),1)

# The same check held to a planted 1000 MHz on seed 1 of every unit's own run,
# outside CI because it needs those runs
OOC_TARGETS := core-ooc-tracker core-ooc-result decoder-ooc decoder-adler-ooc decoder-back-ooc engine-ooc host-ooc \
               staging-ooc top-sdram-ooc
OOC_PLANT_UNIT = $(call check_plant,ooc-$(1),python3 flow/ooc_check.py --mhz 1000 $(2)/pnr-1.log,$(2)/pnr-1.log: clock .* below 1000.00 MHz)

.PHONY: ooc-plant-units
FULL_RUNS += ooc-plant-units

ooc-plant-units: $(OOC_TARGETS)
	$(call OOC_PLANT_UNIT,tracker,$(CORE_BUILD)/ooc-tracker)
	$(call OOC_PLANT_UNIT,result,$(CORE_BUILD)/ooc-result)
	$(call OOC_PLANT_UNIT,decoder,$(DEC_BUILD)/ooc)
	$(call OOC_PLANT_UNIT,decoder-adler,$(DEC_ADLER_OOC))
	$(call OOC_PLANT_UNIT,decoder-back,$(BACK_OOC))
	$(call OOC_PLANT_UNIT,engine,$(ENGINE_BUILD)/ooc)
	$(call OOC_PLANT_UNIT,host,$(HOST_BUILD)/ooc)
	$(call OOC_PLANT_UNIT,staging,$(STAGING_OOC))
	$(call OOC_PLANT_UNIT,sdram,$(TOP_BUILD)/ooc-sdram)
