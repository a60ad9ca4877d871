# ============================================================================
# mutation.mk
# Planted faults that the checks must catch
# ============================================================================

.PHONY: mutation-run

# Each row of mutation/table.tsv is applied to a copy of the checkout and one
# of its checks must report it. A check's report counts only after that
# check has passed once in an unmutated copy, run before its first verdict.
mutation-run:
	python3 mutation/mutate.py run

CI_TESTS += mutation-run

# The draw's filter and the verdict on a check's output on their fixed cases.
# Three planted copies of the script must each fail the case named after it:
# one ignores `elsif, one counts every failed check as caught, and one trusts
# records read back after a crash.
MUTATION_PLANT := $(BUILD)/mutation-plant
MUTATION_PLANTS := elsif any-failure after-crash

.PHONY: mutation-selftest mutation-selftest-plant
mutation-selftest:
	python3 mutation/mutate.py selftest

mutation-selftest-plant:
	@mkdir -p $(MUTATION_PLANT)
	@sed 's/("`ifdef", "`ifndef", "`elsif", "`else", "`endif")/("`ifdef", "`ifndef", "`else", "`endif")/' \
	  mutation/mutate.py > $(MUTATION_PLANT)/elsif.py
	@sed 's/^    if found:$$/    if True:/' mutation/mutate.py > $(MUTATION_PLANT)/any-failure.py
	@sed 's/^    crashed = line_of(CRASH, output) is not None$$/    crashed = False/' \
	  mutation/mutate.py > $(MUTATION_PLANT)/after-crash.py
	@for plant in $(MUTATION_PLANTS); do \
	  if cmp -s mutation/mutate.py $(MUTATION_PLANT)/$$plant.py; then \
	    echo "mutation-selftest-plant: plant $$plant did not apply"; exit 1; fi; \
	  if python3 $(MUTATION_PLANT)/$$plant.py selftest > $(MUTATION_PLANT)/$$plant.log 2>&1; then \
	    echo "mutation-selftest-plant: MISSED, the cases pass with plant $$plant"; exit 1; fi; \
	done
	@for expect in "elsif:elsif after ifdef SYNTHESIS skipped: lines" \
	    "any-failure:bench build error: caught" "any-failure:core bench crash behind its FAIL summary: caught" \
	    "after-crash:engine bench crash with its results cut short: caught"; do \
	  grep -q "^selftest $${expect#*:} .*FAIL$$" $(MUTATION_PLANT)/$${expect%%:*}.log || \
	    { echo "mutation-selftest-plant: plant $${expect%%:*} failed, but not on: $${expect#*:}"; exit 1; }; \
	done
	@for plant in $(MUTATION_PLANTS); do \
	  echo "mutation-selftest-plant: $$plant caught, $$(grep -c '^selftest .*FAIL$$' $(MUTATION_PLANT)/$$plant.log) cases failed"; \
	done

CI_TESTS += mutation-selftest mutation-selftest-plant
