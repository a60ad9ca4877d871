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

# name # file # sed expression # tests that must each fail
plants=(
  "duplicate#hif_frame_rx.sv#s/duplicate_held     <= distance == 16'd0 || distance\[15\];/duplicate_held     <= distance[15];/#duplicate"
  "gap#hif_frame_tx.sv#s/if (ack_gap_apply || link_event/if (link_event/#replay_gap"
  "link_led#hif_mdio.sv#s/link_up         <= read_data\[2\];/link_up         <= link_up || read_data[2];/#link_led"
  "preamble#rgmii_rx.sv#s/else if (rx_byte == 8'hD5) begin/else if (rx_byte == 8'hD5 \&\& state == PREAMBLE) begin/#preamble"
  "trace_last#hif_trace_read.sv#s/assign last_block      = request_end <= 9'd64;/assign last_block      = request_end <= 9'd32;/#trace_read"
  "trace_size#hif_trace_read.sv#s/boundary_words <= 7'd64 - /boundary_words <= 7'd65 - /#trace_read"
  "trace_region#hif_trace_read.sv#s/assign command_address = {1'b1, address};/assign command_address = {1'b0, address};/#trace_read"
  "trace_count#hif_frame_rx.sv#s/chunk_word <= 16'd256/chunk_word <= 16'd257/#trace_read"
  "trace_header#hif_registers.sv#s/\& {9'd0, request_data\[22:0\]});/\& trace_last_word);/#trace_read"
  "trace_status#hif_registers.sv#s/default:     complete_status <= STATUS_OK;/default:     complete_status <= STATUS_BAD_ADDRESS;/#trace_read"
  "trace_address#hif_registers.sv#s/if (!trace_burst)$/if (1'b1)/#trace_read"
  "trace_window#hif_registers.sv#s/act_burst ? request_data\[22:0\] : trace_address;/request_data[22:0];/#trace_read"
  "trace_missing#hif_frame_tx.sv#s/want_trace    <= response_pending \&\& response_trace;/want_trace    <= 1'b0;/#trace_read"
  "trace_response#hif_registers.sv#s/response_trace    <= request_trace;/response_trace    <= response_trace | request_trace;/#trace_read trace_repeat trace_busy"
  "trace_repeat#hif_registers.sv#s/act_burst  <= !repeating \&\& request_trace;/act_burst  <= request_trace;/#trace_repeat"
  "trace_buffer#hif_trace_read.sv#s/if (!buffer_busy) begin/if (1'b1) begin/#trace_repeat"
  "trace_index#hif_frame_tx.sv#s/if (frame_state == FRAME_SEND \&\& frame_ready \&\& frame_last)$/if (frame_state == FRAME_IDLE)/#trace_repeat"
  "trace_busy#hif_registers.sv#s/^        IDLE:$/        IDLE, TRACE_WAIT:/#trace_busy"
)

# One plant: copy, build, run its tests. The verdict is the last line of
# the plant's result file.
run_plant() {
  local name=$1 file=$2 expression=$3 tests=$4
  local dir=$build/plant/$name
  local result=$dir/result
  mkdir -p "$dir"
  : > "$result"
  sed "$expression" "rtl/top/$file" > "$dir/$file"
  if cmp -s "rtl/top/$file" "$dir/$file"; then
    echo "plant $name: expression did not change $file" >> "$result"
    echo "MISSED" >> "$result"
    return
  fi

  local sources=""
  for source in $rtl; do
    if [ "$source" = "rtl/top/$file" ]; then sources="$sources $dir/$file"; else sources="$sources $source"; fi
  done
  # The flags carry quoted make settings, so they are read by eval
  if ! eval verilator "$flags" --Mdir "$dir/obj" "$sources" "$bench" -o ../tb_hif > "$dir/build.log" 2>&1; then
    echo "plant $name: build failed" >> "$result"
    tail -5 "$dir/build.log" >> "$result"
    echo "MISSED" >> "$result"
    return
  fi

  local verdict=CAUGHT
  for test in $tests; do
    "$dir/tb_hif" +test="$test" > "$dir/$test.log" 2>&1 || true
    if grep -q "^FAIL $test" "$dir/$test.log"; then
      echo "plant $name: caught by $test" >> "$result"
      grep -m 2 "CHECK FAILED" "$dir/$test.log" >> "$result" || true
    else
      echo "plant $name: NOT caught by $test" >> "$result"
      verdict=MISSED
    fi
  done
  echo "$verdict" >> "$result"
}

# Two plants at a time, each build using two jobs
pids=()
for plant in "${plants[@]}"; do
  IFS='#' read -r name file expression tests <<< "$plant"
  run_plant "$name" "$file" "$expression" "$tests" &
  pids+=($!)
  if [ ${#pids[@]} -ge 2 ]; then
    wait "${pids[0]}"
    pids=("${pids[@]:1}")
  fi
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

caught=0
missed=0
for plant in "${plants[@]}"; do
  IFS='#' read -r name _ <<< "$plant"
  result=$build/plant/$name/result
  if [ ! -s "$result" ]; then
    echo "plant $name: no result"
    missed=$((missed + 1))
    continue
  fi
  sed '$d' "$result"
  if [ "$(tail -n 1 "$result")" = CAUGHT ]; then
    caught=$((caught + 1))
  else
    missed=$((missed + 1))
  fi
done

echo "host-plant: $caught planted faults caught, $missed missed"
test "$missed" -eq 0
