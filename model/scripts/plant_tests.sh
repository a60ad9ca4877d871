#!/usr/bin/env bash
# ============================================================================
# plant_tests.sh
# Planted library faults must fail the unit tests
# ============================================================================
set -euo pipefail

build=$1
shift
flags=("$@")

# file|sed expression
plants=(
  'compress.cpp|s/return c ^ 0xFFFFFFFFu;/return c;/'
  'compress.cpp|s/if (candidate < p) {/if (candidate <= p + 1) {/'
  'decode.cpp|s/items.push_back({Kind::Literal, 1, start});/items.push_back({Kind::Literal, 1, r.position() - 1});/'
  'decode.cpp|s/items.push_back({Kind::Match, uint16_t(length), start});/items.push_back({Kind::Match, uint16_t(length), r.position() - 1});/'
  'decode.cpp|s/counted < size_t(kGroupCredit)/counted <= size_t(kGroupCredit)/'
  'decode.cpp|s/loop_cycle + kLoopToCopy > cycle/loop_cycle + kLoopToCopy > cycle + 1/'
  'decode.cpp|s/g < head + 2 \&\& g < taken/g < head + 3 \&\& g < taken/'
  'decode.cpp|s/if (item.kind == Kind::End) {/if (item.kind == Kind::End \&\& bytes < 8) {/'
  'decode.cpp|s/} else if (matches == 2) {/} else if (matches == 3) {/'
  'decode.cpp|s/d.occupancy = d.end_cycle + 2;/d.occupancy = d.end_cycle + 1;/'
  'core_schedule.cpp|s/decoder_ready = start + sj.end_cycle + 1;/decoder_ready = start + sj.end_cycle;/'
  'core_schedule.cpp|s/uint64_t start = t + 1;/uint64_t start = t;/'
  'core_schedule.cpp|s/(sj.zlib ? kZlibVerdictLatency : kCompareLatency);/(sj.zlib ? kZlibVerdictLatency : 0);/'
  'core_schedule.cpp|s/t + 1 + config.record_offer/t + 1/'
  'core_schedule.cpp|s/release_cycle = t + config.record_done;/release_cycle = t;/'
  'decode.cpp|s/if (distance > out.size()) return kCodeDistanceTooFar;/if (distance >= out.size()) return kCodeDistanceTooFar;/'
  'decode.cpp|s/if (r.remaining() < 5) return kCodeTruncated;/if (r.remaining() < 4) return kCodeTruncated;/'

  # zlib framing
  'adler32.cpp|s/weighted += (8 - i) \* value;/weighted += (7 - i) * value;/'
  'adler32.cpp|s/return (high << 4) - high + (x \& 0xFFFF);/return (high << 4) + (x \& 0xFFFF);/'
  'adler32.cpp|s/((padding \& 4) ? 4 \* a : 0)/((padding \& 4) ? 3 * a : 0)/'
  'compress.cpp|s/for (int shift = 24; shift >= 0; shift -= 8) s.bytes.push_back/for (int shift = 0; shift <= 24; shift += 8) s.bytes.push_back/'
  'compress.cpp|s/  if (s.bytes.size() > n) {/  if (s.bytes.size() > n + (format == Format::Zlib ? 6 : 0)) {/'
  'decode.cpp|s/if (header % 31 != 0) return/if (header % 31 != 0 \&\& !(stream[1] \& 0x20)) return/'
  'decode.cpp|s/if (stream\[0\] != kZlibCmf || stream\[1\] != kZlibFlg)/if (stream[0] != kZlibCmf)/'
  'decode.cpp|s/r.skip(8 \* kZlibHeaderBytes);/r.skip(8 * kZlibHeaderBytes - 8);/'
  'decode.cpp|s/if (stream_bytes < padded + trailer) return/if (stream_bytes < padded + trailer \&\& out.size() >= n) return/'
  'decode.cpp|s/if (stream_bytes != padded + trailer) return/if (stream_bytes > padded + trailer + 1) return/'
  'decode.cpp|s/bool accepted = d.code == kCodeOk;/bool accepted = d.code == kCodeOk || d.code == kCodeOutputShort;/'
  'decode.cpp|s/d.verdict_cycle = d.out_last_cycle + verdict_latency(d.format);/d.verdict_cycle = d.out_last_cycle + kCompareLatency;/'
  'record.cpp|s/payload = zlib_stored_block(source, length);/payload = stored_block(source, length);/'
  'record.cpp|s/run.record = record(job_id, source, length, run.retry, run.retry_decode, o);/run.record = record(job_id, source, length, run.first, run.retry_decode, o);/'
  'core_schedule.cpp|s/(job.zlib ? unsigned(kZlibStoredExtra) : 5u)/5u/'
  'core_schedule.cpp|s/head.zlib \&\& head.expanded ? unsigned(kAdlerWordLatency) : 0/head.zlib \&\& head.expanded ? 0 : 0/'
  'core_schedule.cpp|s/(sj.zlib ? kZlibVerdictLatency : kCompareLatency)/kCompareLatency/'
  'record.cpp|s/if (decode.code != kCodeOk \&\& decode.code != kCodeAdler) return decode.code;/if (decode.code != kCodeOk) return decode.code;/'
  'record.cpp|s/bytes\[size_t(fault.flip_bit \/ 8)\] ^= /bytes[0] ^= /'
  'compress.cpp|s/item_start % 64 + /item_start % 32 + /'
)

# Objects of the unchanged sources and of the tests are built once
objects=$build/plant-objects
rm -rf "$objects"
mkdir -p "$objects"
g++ "${flags[@]}" -c model/tests/model_tests.cpp -o "$objects/model_tests.o"
for source in model/src/*.cpp; do
  g++ "${flags[@]}" -c "$source" -o "$objects/$(basename "$source" .cpp).o"
done

for plant in "${plants[@]}"; do
  file=${plant%%|*}
  edit=${plant#*|}
  dir=$build/plant
  rm -rf "$dir"
  mkdir -p "$dir/src"
  cp model/src/* "$dir/src/"
  sed -i "$edit" "$dir/src/$file"
  if cmp -s "model/src/$file" "$dir/src/$file"; then
    echo "plant $file '$edit': edit did not apply"
    exit 1
  fi

  others=()
  for object in "$objects"/*.o; do
    name=$(basename "$object" .o)
    [ "$name" = "${file%.cpp}" ] || others+=("$object")
  done
  g++ "${flags[@]}" -I"$dir/src" -c "$dir/src/$file" -o "$dir/planted.o"
  g++ "${others[@]}" "$dir/planted.o" -o "$dir/model_tests"
  if "$dir/model_tests" > "$dir/log.txt"; then
    echo "plant $file '$edit': not caught"
    exit 1
  fi
  echo "plant $file '$edit': caught, $(grep -c '^FAIL' "$dir/log.txt") checks failed"
done
echo "plant_tests: ${#plants[@]} planted faults, each caught"
