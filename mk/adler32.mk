# ============================================================================
# adler32.mk
# Adler-32 units: lint, bench, planted faults, timing alone
# ============================================================================

ADLER_BUILD   := $(BUILD)/adler32
ADLER_RTL     := rtl/core/adler32_reduce.sv rtl/core/adler32_byte.sv rtl/core/adler32_word.sv
ADLER_BENCH   := tb/unit/adler32/tb_adler32.sv
ADLER_CASES   := tb/unit/adler32/adler32_cases.py
ADLER_VFLAGS  := --binary --timing --assert -j 2 -Wno-fatal -Wno-INITIALDLY
ADLER_SEEDS   := 1 2

.PHONY: adler32-lint adler32-test adler32-plant adler32-ooc

CI_TESTS  += adler32-lint adler32-test adler32-plant
FULL_RUNS += adler32-ooc

# ----------------------------------------------------------------------------
# Lint and bench
# ----------------------------------------------------------------------------

adler32-lint:
	verilator --lint-only -Wall --top-module adler32_byte $(ADLER_RTL)
	verilator --lint-only -Wall --top-module adler32_word $(ADLER_RTL)

# Every job through both units on each seed, the second pass with gaps
adler32-test:
	@mkdir -p $(ADLER_BUILD)
	python3 $(ADLER_CASES) --out $(ADLER_BUILD)/cases --seed 1
	tb/core/if_changed.sh $(ADLER_BUILD)/obj/Vtb_adler32 $(ADLER_RTL) $(ADLER_BENCH) mk/adler32.mk -- \
	  verilator $(ADLER_VFLAGS) -GCASES=\"$(ADLER_BUILD)/cases\" --top-module tb_adler32 -Mdir $(ADLER_BUILD)/obj \
	  $(ADLER_RTL) $(ADLER_BENCH) > $(ADLER_BUILD)/build.log 2>&1
	for seed in $(ADLER_SEEDS); do \
	  $(ADLER_BUILD)/obj/Vtb_adler32 +seed=$$seed > $(ADLER_BUILD)/seed-$$seed.log; \
	  grep -v "^- " $(ADLER_BUILD)/seed-$$seed.log; \
	  grep -q "^PASS" $(ADLER_BUILD)/seed-$$seed.log; \
	done

# ----------------------------------------------------------------------------
# Planted faults in copies of the units, each of which the bench must catch,
# and a truncated constant that lint must catch
# ----------------------------------------------------------------------------

ADLER_PLANTS := tests/cases/adler32_plants.txt

adler32-plant:
	grep -v -e '^#' -e '^$$' $(ADLER_PLANTS) | while read -r name file edit; do \
	  folder=$(ADLER_BUILD)/plant-$$name; rm -rf $$folder; mkdir -p $$folder; \
	  cp $(ADLER_RTL) $$folder/; sed -i "$$edit" $$folder/$$file; \
	  ! cmp -s rtl/core/$$file $$folder/$$file || { echo "adler32-plant: $$name not planted"; exit 1; }; \
	  $(MAKE) --no-print-directory adler32-test ADLER_BUILD=$$folder ADLER_SEEDS=1 \
	    ADLER_RTL="$(addprefix $$folder/,$(notdir $(ADLER_RTL)))" > $$folder/check.log 2>&1 \
	    && { echo "adler32-plant: $$name was not caught"; exit 1; }; \
	  grep -q "^ERROR .* expected" $$folder/seed-1.log || \
	    { echo "adler32-plant: $$name failed for another reason"; tail -n 5 $$folder/check.log; exit 1; }; \
	  echo "adler32-plant: $$name caught, $$(grep -c '^ERROR' $$folder/seed-1.log) errors"; \
	done
	$(call source_plant,adler32-lint,adler32-lint,ADLER_RTL,rtl/core/adler32_word.sv,$(PLANT_WIDTH),$(PLANT_TRUNCATED)/adler32-lint/adler32_word.sv)

# ----------------------------------------------------------------------------
# Each unit synthesized and timed alone at 67 MHz, outside CI
# ----------------------------------------------------------------------------

ADLER_OOC       := $(ADLER_BUILD)/ooc
ADLER_OOC_SEEDS := 1 2

adler32-ooc:
	for unit in adler32_byte adler32_word; do \
	  mkdir -p $(ADLER_OOC)/$$unit; \
	  tb/core/if_changed.sh $(ADLER_OOC)/$$unit/$$unit.json $(ADLER_RTL) mk/adler32.mk -- \
	    yosys -q -l $(ADLER_OOC)/$$unit/synth.log -p "read_slang -D SYNTHESIS $(ADLER_RTL) --top $$unit; \
	      synth_ecp5 -nowidelut -top $$unit -json $(ADLER_OOC)/$$unit/$$unit.json; \
	      tee -o $(ADLER_OOC)/$$unit/stat.txt stat" || exit 1; \
	  echo "$$unit:"; grep -E "LUT4|CCU2C|TRELLIS_FF|MULT" $(ADLER_OOC)/$$unit/stat.txt; \
	done
	$(call ooc_pnr,$(ADLER_OOC)/adler32_byte,$(ADLER_OOC)/adler32_byte/adler32_byte.json,67,$(ADLER_OOC_SEEDS))
	$(call ooc_pnr,$(ADLER_OOC)/adler32_word,$(ADLER_OOC)/adler32_word/adler32_word.json,67,$(ADLER_OOC_SEEDS))
	grep -h "TRELLIS_COMB:" $(ADLER_OOC)/*/pnr-1.log | head -n 2
