// ============================================================================
// bit_writer.h
// Deflate bit packing and fixed-code symbols
// ============================================================================
#pragma once

#include "deflate_tables.h"
#include "verify_model.h"

namespace verify_model {

// ----------------------------------------------------------------------------
// Bit writer
// ----------------------------------------------------------------------------

class BitWriter {
 public:
  explicit BitWriter(Bytes& out) : out_(out) {}

  void put(uint32_t value, int bits) {
    for (int i = 0; i < bits; ++i) {
      if (fill_ == 0) out_.push_back(0);
      out_.back() |= uint8_t(((value >> i) & 1) << fill_);
      fill_ = (fill_ + 1) & 7;
    }
  }

  // The next bit starts a new byte
  void align() { fill_ = 0; }

  size_t bits() const { return out_.size() * 8 - size_t(fill_ ? 8 - fill_ : 0); }

  // Huffman codes go out most significant bit first
  void put_code(uint32_t code, int bits) {
    for (int i = bits - 1; i >= 0; --i) put((code >> i) & 1, 1);
  }

 private:
  Bytes& out_;
  int fill_ = 0;
};

inline void put_literal_length(BitWriter& w, int symbol) {
  if (symbol < 144) w.put_code(0x30 + symbol, 8);
  else if (symbol < 256) w.put_code(0x190 + symbol - 144, 9);
  else if (symbol < 280) w.put_code(symbol - 256, 7);
  else w.put_code(0xC0 + symbol - 280, 8);
}

inline void put_match(BitWriter& w, int length, int distance) {
  int code = 28;
  while (kLengthBase[code] > length) --code;
  put_literal_length(w, 257 + code);
  w.put(length - kLengthBase[code], kLengthExtra[code]);

  int dcode = 29;
  while (kDistanceBase[dcode] > distance) --dcode;
  w.put_code(dcode, 5);
  w.put(distance - kDistanceBase[dcode], kDistanceExtra[dcode]);
}

}  // namespace verify_model
