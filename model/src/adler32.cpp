// ============================================================================
// adler32.cpp
// Adler-32 reference, byte unit and word unit
// ============================================================================

#include <stdexcept>

#include "verify_model.h"

namespace verify_model {

namespace {

constexpr uint32_t kBase = 65521;
constexpr uint64_t kSumALimit = 1ull << 21;
constexpr uint64_t kSumBLimit = 1ull << 31;

// 65536 = 15 (mod 65521), and 15 h is taken as 16 h - h
uint64_t fold(uint64_t x) {
  uint64_t high = x >> 16;
  return (high << 4) - high + (x & 0xFFFF);
}

uint32_t subtract_once(uint64_t x) {
  if (x >= 2 * uint64_t(kBase)) throw std::logic_error("Adler-32 reduction: value above 2 x 65521 after its folds");
  return uint32_t(x >= kBase ? x - kBase : x);
}

void check_width(uint64_t a, uint64_t b) {
  if (a >= kSumALimit || b >= kSumBLimit) throw std::logic_error("Adler-32 unit: sum wider than its register");
}

// Reduction stages: A folds once, B twice, each then loses 65521 at most once
uint32_t reduce(uint64_t a, uint64_t b) {
  uint32_t a_mod = subtract_once(fold(a));
  uint32_t b_mod = subtract_once(fold(fold(b)));
  return b_mod << 16 | a_mod;
}

}  // namespace

uint32_t adler32(const uint8_t* data, size_t length) {
  uint32_t a = 1, b = 0;
  for (size_t i = 0; i < length; ++i) {
    a = (a + data[i]) % kBase;
    b = (b + a) % kBase;
  }
  return b << 16 | a;
}

uint32_t adler32_byte_unit(const uint8_t* data, size_t length) {
  if (length > size_t(kJobBytesMax)) throw std::invalid_argument("Adler-32 byte unit: job longer than 4096 bytes");
  uint64_t a = 1, b = 0;
  for (size_t i = 0; i < length; ++i) {
    a += data[i];
    b += a;
    check_width(a, b);
  }
  return reduce(a, b);
}

// Aligned words with fixed weights. The last partial word is taken whole
// with zeros in its disabled bytes, and each zero byte added A to B, so z x A
// is removed again before the reduction.
uint32_t adler32_word_unit(const uint8_t* data, size_t length) {
  if (length > size_t(kJobBytesMax)) throw std::invalid_argument("Adler-32 word unit: job longer than 4096 bytes");
  uint64_t a = 1, b = 0;
  for (size_t word = 0; word * 8 < length; ++word) {
    uint64_t sum = 0, weighted = 0;
    for (size_t i = 0; i < 8; ++i) {
      size_t k = word * 8 + i;
      uint64_t value = k < length ? data[k] : 0;
      sum += value;
      weighted += (8 - i) * value;
    }
    b += 8 * a + weighted;
    a += sum;
    check_width(a, b);
  }

  uint64_t padding = length % 8 ? 8 - length % 8 : 0;
  uint64_t removed = ((padding & 1) ? a : 0) + ((padding & 2) ? 2 * a : 0) + ((padding & 4) ? 4 * a : 0);
  b -= removed;
  return reduce(a, b);
}

}  // namespace verify_model
