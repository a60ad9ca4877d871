#!/bin/bash
# ============================================================================
# sim_run.sh
# One talavera-host command against its own chip bench
# ============================================================================
# sim_run.sh BENCH FOLDER NAME [+bench arguments...] -- PROGRAM [arguments...]
# The bench log is FOLDER/NAME.bench.log and the program's output
# FOLDER/NAME.log. The exit status is the program's, or 1 when the bench does
# not end with its PASS line.
set -o pipefail

bench=$1
folder=$2
name=$3
shift 3
bench_arguments=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  bench_arguments+=("$1")
  shift
done
shift

mkdir -p "$folder"
socket=$(realpath "$folder")/$name.sock
start=$SECONDS
timeout 600 "$bench" +host_socket="$socket" "${bench_arguments[@]}" > "$folder/$name.bench.log" 2>&1 &
bench_pid=$!

"$@" --sim "$socket" > "$folder/$name.log" 2>&1
status=$?
wait "$bench_pid"
bench_status=$?

verdict=$(grep -E "^[A-Z]+ (PASSED|FAILED)" "$folder/$name.log" | tail -1)
echo "$name ($((SECONDS - start)) s): ${verdict:-no verdict line}"
if ! grep -q "^PASS host_socket" "$folder/$name.bench.log"; then
  echo "$name: the bench did not pass (exit $bench_status)"
  grep -m 8 "CHECK FAILED\|Error\|Assertion\|%Fatal" "$folder/$name.bench.log" | sed 's/^/    /'
  [ "$status" -ne 0 ] || status=1
fi
[ -n "$verdict" ] || { echo "$name: no verdict line"; [ "$status" -ne 0 ] || status=1; }
exit "$status"
