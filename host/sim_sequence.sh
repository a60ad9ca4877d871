#!/bin/bash
# ============================================================================
# sim_sequence.sh
# talavera-host commands one after another against one chip bench
# ============================================================================
# sim_sequence.sh BENCH FOLDER NAME [+bench arguments...] -- STEP PROGRAM [arguments...] [-- STEP PROGRAM ...]
# The bench serves one connection for each step, in order, and its log is
# FOLDER/NAME.bench.log. Step STEP writes FOLDER/STEP.log and its exit
# status to FOLDER/STEP.status, which the caller checks, since a step may be
# meant to fail. The exit status is 1 when the bench does not end with its
# PASS line or a step has no verdict line.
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

# Steps, each a NUL-separated command in its own array entry
steps=()
commands=()
while [ $# -gt 0 ]; do
  shift
  step=$1
  shift
  command=()
  while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    command+=("$1")
    shift
  done
  [ -n "$step" ] && [ ${#command[@]} -gt 0 ] || { echo "$name: a step needs a name and a command"; exit 2; }
  steps+=("$step")
  commands+=("$(printf '%s\0' "${command[@]}" | base64 -w 0)")
done
[ ${#steps[@]} -gt 0 ] || { echo "$name: no step given"; exit 2; }

mkdir -p "$folder"
socket=$(realpath "$folder")/$name.sock
start=$SECONDS
timeout 900 "$bench" +host_socket="$socket" +host_connections=${#steps[@]} "${bench_arguments[@]}" \
  > "$folder/$name.bench.log" 2>&1 &
bench_pid=$!

failed=0
for index in "${!steps[@]}"; do
  step=${steps[$index]}
  mapfile -d '' command < <(echo "${commands[$index]}" | base64 -d)
  "${command[@]}" --sim "$socket" > "$folder/$step.log" 2>&1
  status=$?
  echo "$status" > "$folder/$step.status"
  verdict=$(grep -E "^[A-Z]+ (PASSED|FAILED)" "$folder/$step.log" | tail -1)
  echo "$name, $step (exit $status): ${verdict:-no verdict line}"
  [ -n "$verdict" ] || failed=1
done
wait "$bench_pid"
bench_status=$?

echo "$name: $((SECONDS - start)) s"
if ! grep -q "^PASS host_socket" "$folder/$name.bench.log"; then
  echo "$name: the bench did not pass (exit $bench_status)"
  grep -m 8 "CHECK FAILED\|Error\|Assertion\|%Fatal\|FAIL" "$folder/$name.bench.log" | sed 's/^/    /'
  failed=1
fi
exit "$failed"
