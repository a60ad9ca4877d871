#!/bin/bash
# ============================================================================
# sdram_sweep.sh
# Chip bench smoke test over SDRAM phase and return delay
# ============================================================================
set -o pipefail

binary=$1
logs=$2
mkdir -p "$logs"

# One smoke run, summarized as: value, result, pin violations, record failures
run_point() {
  local name=$1
  shift
  local log=$logs/$name.log
  "$binary" +test=smoke +limit_us=300 "$@" > "$log" 2>&1
  local result=fail
  grep -q "^PASS smoke$" "$log" && result=pass
  local pins records
  pins=$(grep -c "SDRAM CHECK FAILED: .* \(setup\|hold\):" "$log")
  records=$(grep -c "RECORD CHECK FAILED" "$log")
  grep -q "^\[.*\] SDRAM commands" "$log" || result=error
  echo "$result $pins $records"
}

# Passing points of one sweep must be one interval
window() {
  local label=$1
  awk -v label="$label" '$1 == label {
      if ($3 == "error") errors++
      if ($3 == "pass") { if (last != "" && last != previous) gaps++; if (first == "") first = $2; last = $2 }
      previous = $2
    }
    END {
      if (errors || gaps || first == "") { printf "window %-6s broken: %d errors, %d gaps\n", label, errors, gaps; exit 1 }
      printf "window %-6s %d to %d ps\n", label, first, last
    }' "$logs/table.txt"
}

# Four runs at a time, results in the order of the points
sweep() {
  local label=$1 start=$2 stop=$3 step=$4 offset=$5
  shift 5
  local value
  for ((value = start; value <= stop; value += step)); do
    local name=$label.$value
    ( run_point "$name" "${@//VALUE/$((value - offset))}" > "$logs/$name.result" ) &
    while [ "$(jobs -r | wc -l)" -ge 4 ]; do wait -n; done
  done
  wait
  for ((value = start; value <= stop; value += step)); do
    printf "%-8s %6d  %s\n" "$label" "$value" "$(cat "$logs/$label.$value.result")"
  done | tee -a "$logs/table.txt"
}

echo "sweep    value   result pin-violations record-failures"

# Bench without board figures, d the whole read round trip in ps
: > "$logs/table.txt"
sweep ideal 0 8000 100 0 +sdram_ideal +sdram_return=VALUE

# Board figures of the budget at both corners, phase of clk_sdram in ps
# against the 4.5 ns of the PLL setting
sweep slow 1500 7500 100 4500 +sdram_clock_shift=VALUE
sweep fast 2000 7500 100 4500 +sdram_corner=min +sdram_clock_shift=VALUE

status=0
for label in ideal slow fast; do window $label || status=1; done
exit $status
