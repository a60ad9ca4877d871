#!/usr/bin/env bash
# ============================================================================
# run_plants.sh
# Build planted-fault copies and expect their tests to fail
# ============================================================================
# Usage: run_plants.sh BUILD_DIR "VERILATOR_FLAGS" "RTL FILES" "TB FILES"

set -euo pipefail

build=$1
flags=$2
rtl=$3
bench=$4

# name # file # sed expression # test that must fail
plants=(
  "duplicate#hif_frame_rx.sv#s/duplicate_held     <= distance == 16'd0 || distance\[15\];/duplicate_held     <= distance[15];/#duplicate"
  "gap#hif_frame_tx.sv#s/if (ack_gap_apply || link_event/if (link_event/#replay_gap"
  "link_led#hif_mdio.sv#s/link_up         <= read_data\[2\];/link_up         <= link_up || read_data[2];/#link_led"
  "preamble#rgmii_rx.sv#s/else if (rx_byte == 8'hD5) begin/else if (rx_byte == 8'hD5 \&\& state == PREAMBLE) begin/#preamble"
)

caught=0
missed=0
for plant in "${plants[@]}"; do
  IFS='#' read -r name file expression test <<< "$plant"
  dir=$build/plant/$name
  mkdir -p "$dir"
  sed "$expression" "rtl/top/$file" > "$dir/$file"
  if cmp -s "rtl/top/$file" "$dir/$file"; then
    echo "plant $name: expression did not change $file"
    missed=$((missed + 1))
    continue
  fi

  sources=""
  for source in $rtl; do
    if [ "$source" = "rtl/top/$file" ]; then sources="$sources $dir/$file"; else sources="$sources $source"; fi
  done
  # The flags carry quoted make settings, so they are read by eval
  if ! eval verilator "$flags" --Mdir "$dir/obj" "$sources" "$bench" -o ../tb_hif > "$dir/build.log" 2>&1; then
    echo "plant $name: build failed"
    tail -5 "$dir/build.log"
    missed=$((missed + 1))
    continue
  fi

  "$dir/tb_hif" +test="$test" > "$dir/$test.log" 2>&1 || true
  if grep -q "^FAIL $test" "$dir/$test.log"; then
    echo "plant $name: caught by $test"
    grep -m 2 "CHECK FAILED" "$dir/$test.log" || true
    caught=$((caught + 1))
  else
    echo "plant $name: NOT caught by $test"
    missed=$((missed + 1))
  fi
done

echo "host-plant: $caught planted faults caught, $missed missed"
test "$missed" -eq 0
