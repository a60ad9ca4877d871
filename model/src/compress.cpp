// ============================================================================
// compress.cpp
// Engine matcher, fixed Huffman coder and CRC-32
// ============================================================================

#include "verify_model.h"

#include "bit_writer.h"

namespace verify_model {

// ----------------------------------------------------------------------------
// CRC-32
// ----------------------------------------------------------------------------

namespace {

struct CrcTable {
  uint32_t value[256];
  CrcTable() {
    for (uint32_t i = 0; i < 256; ++i) {
      uint32_t c = i;
      for (int k = 0; k < 8; ++k) c = (c & 1) ? 0xEDB88320u ^ (c >> 1) : c >> 1;
      value[i] = c;
    }
  }
};

const CrcTable crc_table;

}  // namespace

uint32_t crc32(const uint8_t* data, size_t length) {
  uint32_t c = 0xFFFFFFFFu;
  for (size_t i = 0; i < length; ++i) c = crc_table.value[(c ^ data[i]) & 0xFF] ^ (c >> 8);
  return c ^ 0xFFFFFFFFu;
}

namespace {

uint32_t hash3(const uint8_t* b) {
  uint32_t x = uint32_t(b[0]) | (uint32_t(b[1]) << 8) | (uint32_t(b[2]) << 16);
  return (x ^ (x >> 11) ^ (x >> 22)) & 0x7FF;
}

}  // namespace

// ----------------------------------------------------------------------------
// Engine
// ----------------------------------------------------------------------------

Engine::Engine(uint64_t fill_seed) {
  // Power-up contents are unknown, so a seeded fill stands for them.
  uint64_t s = fill_seed;
  for (int i = 0; i < kHashEntries; ++i) {
    s = s * 6364136223846793005ull + 1442695040888963407ull;
    head_[i] = fill_seed ? uint16_t((s >> 33) & 0xFFF) : 0;
  }
}

Stream Engine::compress_whole(const uint8_t* b, size_t n, int min_match, Format format) {
  Stream s;
  s.format = format;
  s.crc32 = crc32(b, n);
  Bytes deflate;
  BitWriter w(deflate);

  // Header
  w.put(1, 1);
  w.put(1, 2);

  // Greedy match with one candidate. The packer's first item carries the
  // headers, so the last item starts at bit 0 when it is also the first.
  size_t p = 0;
  size_t last_start = 0;
  while (p < n) {
    last_start = p ? w.bits() : 0;
    int length = 0;
    size_t candidate = 0;
    if (p + 3 <= n) {
      uint32_t h = hash3(b + p);
      candidate = head_[h];
      head_[h] = uint16_t(p);
      if (candidate < p) {
        size_t limit = n - p < size_t(kMatchMax) ? n - p : size_t(kMatchMax);
        while (size_t(length) < limit && b[candidate + length] == b[p + length]) ++length;
      }
    }

    if (length >= min_match) {
      put_match(w, length, int(p - candidate));
      ++s.matches;
      for (size_t q = p + 1; q < p + size_t(length); ++q)
        if (q + 3 <= n) head_[hash3(b + q)] = uint16_t(q);
      p += size_t(length);
    } else {
      put_literal_length(w, b[p]);
      ++s.literals;
      ++p;
    }
  }

  // End of block, padding is implicit in the writer
  put_literal_length(w, 256);
  size_t framing = format == Format::Zlib ? 8 * size_t(kZlibHeaderBytes) : 0;
  size_t item_start = last_start ? last_start + framing : 0;
  s.end_bits = unsigned(item_start % 64 + (w.bits() + framing - item_start));

  // zlib header and trailer around the unchanged Deflate stream
  if (format == Format::Zlib) {
    s.adler32 = adler32_byte_unit(b, n);
    s.bytes = {kZlibCmf, kZlibFlg};
    s.bytes.insert(s.bytes.end(), deflate.begin(), deflate.end());
    for (int shift = 24; shift >= 0; shift -= 8) s.bytes.push_back(uint8_t(s.adler32 >> shift));
  } else {
    s.bytes = std::move(deflate);
  }
  s.done_bytes = s.bytes.size();
  return s;
}

// The engine stops writing when the stream, zlib framing included, would
// pass the job length.
Stream Engine::compress(const uint8_t* b, size_t n, int min_match, Format format) {
  Stream s = compress_whole(b, n, min_match, format);
  if (s.bytes.size() > n) {
    s.expanded = true;
    s.bytes.resize(n);
  }
  return s;
}

int end_words(const Stream& stream) {
  if (stream.expanded) return 0;
  if (stream.format == Format::Zlib) return 1 + (stream.end_bits > 32) + (stream.end_bits > 96);
  return (stream.end_bits != 0) + (stream.end_bits > 64);
}

Stream compress(const uint8_t* source, size_t length, int min_match, Format format) {
  Engine engine;
  return engine.compress(source, length, min_match, format);
}

Stream compress_whole(const uint8_t* source, size_t length, int min_match, Format format) {
  Engine engine;
  return engine.compress_whole(source, length, min_match, format);
}

}  // namespace verify_model
