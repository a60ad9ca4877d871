#!/bin/bash
# ============================================================================
# recipe_timer.sh
# Shell for make that logs the time of every recipe line
# ============================================================================
# make test SHELL=runs/ci-time/recipe_timer.sh '.SHELLFLAGS=$@ -eo pipefail -c'
# gives the target as the first argument; $(shell) calls come without it.
# Lines go to $RECIPE_LOG (default /tmp/recipes.tsv): make level, target,
# start, seconds, exit status and the start of the command.

log=${RECIPE_LOG:-/tmp/recipes.tsv}
if [[ "$1" == -* ]]; then
  exec /bin/bash "$@"
fi
target=$1
shift

start=$(date +%s.%N)
/bin/bash "$@"
status=$?
end=$(date +%s.%N)

command=$(printf '%s' "${@: -1}" | head -c 120 | tr '\n\t' '  ')
printf '%s\t%s\t%s\t%s\t%s\t%s\n' "${MAKELEVEL:-0}" "$target" "$start" \
  "$(awk -v a="$start" -v b="$end" 'BEGIN { printf "%.1f", b - a }')" "$status" "$command" >> "$log"
exit $status
