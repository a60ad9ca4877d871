#!/bin/bash
# ============================================================================
# bridge_run.sh
# talavera-host on a raw socket against the chip bench over a veth pair
# ============================================================================
# bridge_run.sh PROGRAM BENCH FOLDER [run arguments...]
# Needs root for the network namespace and the veth pair, which are removed
# again at the end. Timeouts are wall time and scaled for a bench that
# simulates about 110 us a second.
set -o pipefail

program=$(realpath "$1")
bench=$(realpath "$2")
folder=$3
shift 3
mkdir -p "$folder"
folder=$(realpath "$folder")
namespace=tvh-lab-$$
board_end=tvhb$$
host_end=tvhh$$

cleanup() {
  [ -n "$bridge_pid" ] && kill "$bridge_pid" 2> /dev/null
  wait "$bridge_pid" 2> /dev/null
  ip link del "$board_end" 2> /dev/null
  ip netns del "$namespace" 2> /dev/null
}
trap cleanup EXIT

ip netns add "$namespace" || exit 1
ip link add "$board_end" type veth peer name "$host_end" || exit 1
ip link set "$host_end" netns "$namespace"
ip link set "$board_end" up
ip netns exec "$namespace" ip link set "$host_end" up

timeout 1800 "$bench" +host_socket="$folder/bench.sock" +limit_us=400000 > "$folder/bench.log" 2>&1 &
"$program" bridge --sim "$folder/bench.sock" --interface "$board_end" --step 2 > "$folder/bridge.log" 2>&1 &
bridge_pid=$!

ip netns exec "$namespace" "$program" run --interface "$host_end" --register-timeout 2000000 \
  --job-timeout 20000000 --wait 300000000 --log "$folder/bridge.run" "$@" > "$folder/run.log" 2>&1
status=$?
kill "$bridge_pid"
wait "$bridge_pid"
bridge_pid=
grep -E "^(link|RUN)" "$folder/run.log"
grep "^bridge: " "$folder/bridge.log" | tail -1
exit "$status"
