#!/bin/bash
# ============================================================================
# plant_checks.sh
# Planted engine faults, each caught by one bench check
# ============================================================================
set -eo pipefail

build=$1
model_lib=$2
mkdir -p "$build"

# name # file # sed expression # case
plants=(
  "stalled#compressor_engine.sv#s/next_valid \&\& next_loaded \&\& !start_now;/next_valid \&\& !start_now;/#idle-start"
  "spare#compressor_engine.sv#s/(next_retry || !stage_spare_valid);/(next_retry || !stage_valid);/#short"
  "staging#compressor_engine.sv#s/stage_data  <= source_word\[0\];/stage_data  <= source_word[1];/#short"
  "retry-order#compressor_engine.sv#s/retry_valid \&\& (retry_loaded || !first_valid);/retry_valid \&\& !first_valid;/#retry-wait"
  "retry-flush#compressor_engine.sv#s/    else if (fetch_flush)$/    else if (1'b0)/#retry-wait"
  "bypass#engine_matcher.sv#s/hash_valid \&\& write_valid \&\& hash_read == hash_write/1'b0/#directed"
  "limit#engine_matcher.sv#s/length_now < 9'(MATCH_MAX)/length_now < 9'(MATCH_MAX - 1)/#directed"
)

failed=0
for plant in "${plants[@]}"; do
  IFS='#' read -r name file expression case <<< "$plant"
  dir=$build/$name
  mkdir -p "$dir"
  cp rtl/core/verify_pkg.sv rtl/core/compressor_engine.sv rtl/core/engine_matcher.sv rtl/core/engine_coder.sv \
     rtl/core/adler32_reduce.sv rtl/core/adler32_byte.sv rtl/core/result_slice.sv "$dir/"
  sed -i "$expression" "$dir/$file"
  if cmp -s "rtl/core/$file" "$dir/$file"; then
    echo "plant $name: the expression did not change $file"
    failed=1
    continue
  fi
  verilator --cc --exe --build -j 2 -O2 --top-module engine_tb -GMATCH_MIN=3 \
    -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique --assert \
    --Mdir "$dir/obj" -o "$(realpath "$dir")/engine_tb" \
    -CFLAGS "-O2 -std=c++17 -DENGINE_MODEL -DMATCH_MIN=3 -I$(realpath model/include)" \
    -LDFLAGS "$(realpath "$model_lib")" \
    "$dir/verify_pkg.sv" "$dir/engine_matcher.sv" "$dir/engine_coder.sv" "$dir/adler32_reduce.sv" \
    "$dir/adler32_byte.sv" "$dir/result_slice.sv" "$dir/compressor_engine.sv" \
    rtl/cells/asic/sram_sdp.sv rtl/cells/asic/sram_tdp.sv \
    tb/unit/engine/engine_tb.sv tb/unit/engine/engine_tb.cpp > "$dir/build.log" 2>&1
  if python3 tb/unit/engine/run_engine_tb.py --bench "$dir/engine_tb" --build "$dir/run" \
       --cases "$case" --expect-failure > "$dir/run.log"; then
    echo "plant $name: caught, $(grep -m1 -E '^  ' "$dir/run.log" | cut -c1-110)"
  else
    echo "plant $name: NOT caught"
    failed=1
  fi
done
exit $failed
