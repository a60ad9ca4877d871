# ============================================================================
# mutation.mk
# Planted faults that the checks must catch
# ============================================================================

.PHONY: mutation-run

# Each row of mutation/table.tsv is applied to a copy of the checkout and its
# check must fail
mutation-run:
	python3 mutation/mutate.py run

CI_TESTS += mutation-run

# The draw's simulation-only filter on its fixed cases, and a copy of the
# script that ignores `elsif, which the cases must reject
.PHONY: mutation-selftest mutation-selftest-plant
mutation-selftest:
	python3 mutation/mutate.py selftest

mutation-selftest-plant:
	@mkdir -p $(BUILD)/mutation-plant
	@sed 's/("`ifdef", "`ifndef", "`elsif", "`else", "`endif")/("`ifdef", "`ifndef", "`else", "`endif")/' \
	  mutation/mutate.py > $(BUILD)/mutation-plant/mutate.py
	@if cmp -s mutation/mutate.py $(BUILD)/mutation-plant/mutate.py; then \
	  echo "mutation-selftest-plant: the plant did not apply"; exit 1; fi
	@if python3 $(BUILD)/mutation-plant/mutate.py selftest; then \
	  echo "mutation-selftest-plant: MISSED, the filter cases pass without the elsif rule"; exit 1; \
	else echo "mutation-selftest-plant: caught"; fi

CI_TESTS += mutation-selftest mutation-selftest-plant
