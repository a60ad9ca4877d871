# ============================================================================
# docs.mk
# Datasheet rendering checks
# ============================================================================

DOCS_BUILD   := $(BUILD)/docs
DOCS_MAIN    := specification interface design_review test_plan handoff host_program_guide
DOCS_RENDER  := python3 -m docutils --halt=warning --report=warning --exit-status=warning
DOCS_NUMBERS := python3 scripts/docs_numbers.py --specification doc/specification.rst \
                --interfaces doc/interface.rst --crossings constraints/crossings.txt --handoff doc/handoff.rst
DOCS_PINS    := python3 scripts/pin_table.py --check doc/handoff_pins.rst --interface doc/interface_top.rst

.PHONY: docs-check docs-plant docs-tools

CI_TESTS += docs-check docs-plant

# The generic front end needs docutils 0.19 or later
docs-tools:
	@python3 -m docutils --version > /dev/null || { echo "docs: python3 has no docutils front end" >&2; exit 1; }

# ----------------------------------------------------------------------------
# Every document renders without a warning, every table carries its section's
# number, every table and section reference exists, table 4.1 of the
# specification agrees with the crossing bounds, and the pin tables of the
# hand-off and of the chip top level agree with the LPF
# ----------------------------------------------------------------------------

docs-check: docs-tools
	@mkdir -p $(DOCS_BUILD)
	for name in $(DOCS_MAIN); do \
	    $(DOCS_RENDER) doc/$$name.rst $(DOCS_BUILD)/$$name.html || exit 1; \
	done
	$(DOCS_NUMBERS)
	$(DOCS_PINS)
	@echo "docs-check: $(words $(DOCS_MAIN)) documents render without warnings"

# ----------------------------------------------------------------------------
# Copies with one planted fault each must fail: the crossing table without its
# bottom border, a table numbered out of order, a crossing bound that the
# table does not carry, and an SDRAM pin moved in the LPF alone
# ----------------------------------------------------------------------------

docs-plant: docs-tools
	rm -rf $(DOCS_BUILD)/plant
	for fault in table number bound pins; do \
	    mkdir -p $(DOCS_BUILD)/plant/$$fault/rtl/top; \
	    cp -r doc constraints scripts $(DOCS_BUILD)/plant/$$fault/; \
	    cp rtl/top/verify_top.sv $(DOCS_BUILD)/plant/$$fault/rtl/top/; \
	done
	awk '/^   =+( +=+)*$$/ && ++border == 3 { next } { print }' \
	    doc/spec/crossings.rst > $(DOCS_BUILD)/plant/table/doc/spec/crossings.rst
	sed -i 's/Table 2.2 PLL outputs/Table 2.3 PLL outputs/' $(DOCS_BUILD)/plant/number/doc/specification.rst
	sed -i '0,/^crossing .* 8.0$$/s/ 8.0$$/ 6.0/' $(DOCS_BUILD)/plant/bound/constraints/crossings.txt
	sed -i 's/"sdram_a\[0\]" SITE "G19"/"sdram_a[0]" SITE "T17"/' $(DOCS_BUILD)/plant/pins/constraints/top.lpf
	for fault in table number bound pins; do \
	    ! diff -rq doc $(DOCS_BUILD)/plant/$$fault/doc > /dev/null || \
	    ! cmp -s constraints/crossings.txt $(DOCS_BUILD)/plant/$$fault/constraints/crossings.txt || \
	    ! cmp -s constraints/top.lpf $(DOCS_BUILD)/plant/$$fault/constraints/top.lpf || exit 1; \
	done
	cd $(DOCS_BUILD)/plant/table && $(DOCS_RENDER) doc/specification.rst specification.html \
	    > check.log 2>&1 && { echo "docs-plant: broken table rendered" >&2; exit 1; } || true
	grep -q 'crossings.rst.*Malformed table' $(DOCS_BUILD)/plant/table/check.log
	for fault in number bound; do \
	    (cd $(DOCS_BUILD)/plant/$$fault && $(DOCS_NUMBERS) > check.log 2>&1) \
	        && { echo "docs-plant: $$fault fault passed" >&2; exit 1; } || true; \
	done
	grep -q "'Table 2.3 PLL outputs' in section 2, expected Table 2.2" $(DOCS_BUILD)/plant/number/check.log
	grep -q 'crossings.txt gives 6.0' $(DOCS_BUILD)/plant/bound/check.log
	(cd $(DOCS_BUILD)/plant/pins && $(DOCS_PINS) > check.log 2>&1) \
	    && { echo "docs-plant: moved pin passed" >&2; exit 1; } || true
	grep -q 'sdram_a\[0\]: site G19, the LPF gives T17' $(DOCS_BUILD)/plant/pins/check.log
	grep -q 'handoff_pins.rst differs from the tables generated' $(DOCS_BUILD)/plant/pins/check.log
	@echo "docs-plant: broken table, table number, crossing bound and moved pin caught"
