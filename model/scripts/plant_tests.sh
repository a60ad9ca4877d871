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
  'decode.cpp|s/if (distance > out.size()) return kCodeDistanceTooFar;/if (distance >= out.size()) return kCodeDistanceTooFar;/'
  'decode.cpp|s/if (r.remaining() < 5) return kCodeTruncated;/if (r.remaining() < 4) return kCodeTruncated;/'
)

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

  g++ "${flags[@]}" -I"$dir/src" model/tests/model_tests.cpp "$dir"/src/*.cpp -o "$dir/model_tests"
  if "$dir/model_tests" > "$dir/log.txt"; then
    echo "plant $file '$edit': not caught"
    exit 1
  fi
  echo "plant $file '$edit': caught, $(grep -c '^FAIL' "$dir/log.txt") checks failed"
done
