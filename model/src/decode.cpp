// ============================================================================
// decode.cpp
// Decoder checks, group formation and copy schedule
// ============================================================================

#include <algorithm>
#include <stdexcept>

#include "verify_model.h"

#include "deflate_tables.h"

namespace verify_model {

namespace {

enum class Kind : uint8_t { Literal, Match, End };

struct Item {
  Kind kind;
  uint16_t length;  // output bytes, 1 for a literal, 0 for the end
  size_t start;     // stream bit of the symbol
};

class BitReader {
 public:
  BitReader(const uint8_t* data, size_t bytes) : data_(data), total_(bytes * 8) {}

  size_t position() const { return position_; }
  size_t remaining() const { return position_ < total_ ? total_ - position_ : 0; }
  void skip(size_t bits) { position_ += bits; }

  // Bits past the end read as zeros, as the fetch appends zero words
  uint32_t get(int bits) {
    uint32_t value = 0;
    for (int i = 0; i < bits; ++i, ++position_) value |= bit(position_) << i;
    return value;
  }

  // Huffman code bits, most significant first
  uint32_t get_code(int bits) {
    uint32_t value = 0;
    for (int i = 0; i < bits; ++i) value = (value << 1) | get(1);
    return value;
  }

  uint32_t peek_code(int bits) const {
    uint32_t value = 0;
    for (int i = 0; i < bits; ++i) value = (value << 1) | bit(position_ + size_t(i));
    return value;
  }

 private:
  uint32_t bit(size_t p) const { return p < total_ ? (data_[p >> 3] >> (p & 7)) & 1 : 0; }

  const uint8_t* data_;
  size_t total_;
  size_t position_ = 0;
};

// Literal/length code length from the first five code bits
int code_bits(uint32_t first_five) {
  if (first_five <= 5) return 7;
  if (first_five <= 24) return 8;
  return 9;
}

int symbol_of(uint32_t code, int bits) {
  if (bits == 7) return 256 + int(code);
  if (bits == 9) return 144 + int(code) - 0x190;
  if (code >= 0xC0) return 280 + int(code) - 0xC0;
  return int(code) - 0x30;
}

// ----------------------------------------------------------------------------
// Stream checks and items
// ----------------------------------------------------------------------------

// last_start is left at the start bit of the symbol that ends the job, the
// end-of-block code or the failing symbol, and at 0 for a header failure.
// trailer_at is the zlib trailer's first byte once the stream is accepted.
uint8_t parse(const uint8_t* stream, size_t stream_bytes, size_t n, Format format, Bytes& out,
              std::vector<Item>& items, size_t& last_start, size_t& trailer_at) {
  last_start = 0;
  trailer_at = 0;
  BitReader r(stream, stream_bytes);

  // zlib header: FCHECK, then FDICT, then anything but 78 01
  if (format == Format::Zlib) {
    if (stream_bytes < size_t(kZlibHeaderBytes)) return kCodeTruncated;
    unsigned header = unsigned(stream[0]) << 8 | stream[1];
    if (header % 31 != 0) return kCodeZlibCheck;
    if (stream[1] & 0x20) return kCodeZlibDictionary;
    if (stream[0] != kZlibCmf || stream[1] != kZlibFlg) return kCodeZlibHeader;
    r.skip(8 * kZlibHeaderBytes);
  }

  // Block header
  if (r.remaining() < 3) return kCodeTruncated;
  uint32_t final_block = r.get(1);
  uint32_t type = r.get(2);
  if (type == 0) return kCodeBtypeStored;
  if (type == 2) return kCodeBtypeDynamic;
  if (type == 3) return kCodeBtypeReserved;
  if (!final_block) return kCodeNotFinal;

  // Symbols
  for (;;) {
    size_t start = r.position();
    last_start = start;
    if (r.remaining() < 7) return kCodeTruncated;
    int bits = code_bits(r.peek_code(5));
    if (r.remaining() < size_t(bits)) return kCodeTruncated;
    int symbol = symbol_of(r.get_code(bits), bits);

    if (symbol < 256) {
      if (out.size() >= n) return kCodeOutputLong;
      out.push_back(uint8_t(symbol));
      items.push_back({Kind::Literal, 1, start});
      continue;
    }

    if (symbol == 256) {
      items.push_back({Kind::End, 0, start});
      size_t padded = (r.position() + 7) / 8;
      size_t trailer = format == Format::Zlib ? size_t(kZlibTrailerBytes) : 0;
      if (stream_bytes < padded + trailer) return kCodeTruncated;
      if (out.size() < n) return kCodeOutputShort;
      while (r.position() < padded * 8)
        if (r.get(1)) return kCodeTrailingData;
      if (stream_bytes != padded + trailer) return kCodeTrailingData;
      trailer_at = padded;
      return kCodeOk;
    }

    // Length symbols 286 and 287 have no defined fields after the code.
    if (symbol >= 286) return kCodeBadLengthCode;

    int lcode = symbol - 257;
    if (r.remaining() < size_t(kLengthExtra[lcode])) return kCodeTruncated;
    int length = kLengthBase[lcode] + int(r.get(kLengthExtra[lcode]));
    if (r.remaining() < 5) return kCodeTruncated;
    int dcode = int(r.get_code(5));

    // Distance codes 30 and 31 are taken with no extra bits.
    int dextra = dcode < 30 ? kDistanceExtra[dcode] : 0;
    if (r.remaining() < size_t(dextra)) return kCodeTruncated;
    uint32_t dvalue = r.get(dextra);
    if (dcode >= 30) return kCodeBadDistanceCode;
    size_t distance = size_t(kDistanceBase[dcode]) + dvalue;
    if (distance > out.size()) return kCodeDistanceTooFar;
    if (out.size() + size_t(length) > n) return kCodeOutputLong;

    for (int k = 0; k < length; ++k) out.push_back(out[out.size() - distance]);
    items.push_back({Kind::Match, uint16_t(length), start});
  }
}

// ----------------------------------------------------------------------------
// Groups, credit and copy stage
// ----------------------------------------------------------------------------

struct Group {
  size_t first;      // first item
  size_t end;        // one past the last item
};

// Groups are the items that start in one stream word, so the end item is in
// the word of the end-of-block code or of the failing symbol.
std::vector<Group> word_groups(const std::vector<Item>& items) {
  size_t words = items.back().start / 64 + 1;
  std::vector<Group> groups(words, Group{0, 0});
  size_t i = 0;
  for (size_t k = 0; k < words; ++k) {
    groups[k].first = i;
    while (i < items.size() && items[i].start / 64 == k) ++i;
    groups[k].end = i;
    if (groups[k].end == groups[k].first)
      throw std::logic_error("decoder model: stream word with no symbol before the job's end");
  }
  return groups;
}

// Failing jobs follow the same rules up to the end item, which is taken after
// the items ahead of the failing symbol. Groups that the symbol loop takes
// after a failure found in formation are dropped and never reach the copy
// stage, so they do not change the end cycle and are not modelled. Nor is the
// timing of a header failure, whose end item is placed in the group of word 0.
// Only jobs that decode without error are cycle-checked against the RTL.
void schedule(const std::vector<Item>& items, Decode& d) {
  std::vector<Group> groups = word_groups(items);
  d.groups = unsigned(groups.size());
  d.group_timing.assign(groups.size(), DecodeGroup());
  for (size_t k = 0; k < groups.size(); ++k) {
    DecodeGroup& timing = d.group_timing[k];
    timing.entry_offset = unsigned(items[groups[k].first].start % 64);
    timing.items = unsigned(groups[k].end - groups[k].first);
    for (size_t i = groups[k].first; i < groups[k].end; ++i)
      if (items[i].kind == Kind::Match) ++timing.pairs;
  }

  size_t taken = 0;      // words taken by the symbol loop
  size_t released = 0;   // groups whose last item has been copied
  size_t next = 0;       // next item to copy
  unsigned left = 0;     // bytes left of a partly copied match
  bool ended = false;
  std::vector<uint8_t> per_cycle;
  size_t last_output = 0;

  for (unsigned cycle = kLoopStart; !ended; ++cycle) {
    if (cycle > kLoopStart + 64u * (items.size() + groups.size() + 16))
      throw std::logic_error("decoder model: copy stage makes no progress");
    size_t counted = taken - released;

    // Copy stage on the two oldest groups usable at the start of the cycle
    unsigned bytes = 0;
    int matches = 0;
    size_t head = released;
    for (size_t g = head; g < head + 2 && g < taken; ++g) {
      if (d.group_timing[g].loop_cycle + kLoopToCopy > cycle) break;
      bool stop = false;
      while (next < groups[g].end && !stop) {
        const Item& item = items[next];
        if (item.kind == Kind::End) {
          ++next;
          ended = true;
          d.end_cycle = cycle;
        } else if (bytes == 8) {
          stop = true;
        } else if (item.kind == Kind::Literal) {
          ++bytes;
          ++next;
        } else if (matches == 2) {
          stop = true;
        } else {
          if (left == 0) left = item.length;
          unsigned take = std::min(left, 8u - bytes);
          bytes += take;
          left -= take;
          ++matches;
          if (left == 0) ++next;
          else stop = true;
        }
      }
      if (next < groups[g].end) break;
      d.group_timing[g].last_copy_cycle = cycle;
      ++released;
    }

    if (bytes) {
      per_cycle.push_back(uint8_t(bytes));
      last_output = per_cycle.size();
    } else if (!per_cycle.empty()) {
      per_cycle.push_back(0);
    }

    // Symbol loop, held while GROUP_CREDIT groups are counted
    if (taken < groups.size()) {
      if (counted < size_t(kGroupCredit)) d.group_timing[taken++].loop_cycle = cycle;
      else ++d.credit_stall_cycles;
    }
  }

  per_cycle.resize(last_output);
  d.bytes_per_cycle = per_cycle;
  d.decode_cycles = unsigned(per_cycle.size());
  d.out_last_cycle = d.end_cycle + kCopyToOutput;
  d.verdict_cycle = d.out_last_cycle + verdict_latency(d.format);
  d.occupancy = d.end_cycle + 2;
}

}  // namespace

Decode decode(const uint8_t* stream, size_t stream_bytes, size_t job_length, Format format) {
  Decode d;
  d.format = format;
  std::vector<Item> items;
  size_t last_start = 0;
  size_t trailer_at = 0;
  d.code = parse(stream, stream_bytes, job_length, format, d.output, items, last_start, trailer_at);
  bool accepted = d.code == kCodeOk;

  // Adler-32 of the output against the trailer, after every other check
  if (format == Format::Zlib && accepted) {
    for (int k = 0; k < kZlibTrailerBytes; ++k) d.trailer = d.trailer << 8 | stream[trailer_at + k];
    d.adler32 = adler32_word_unit(d.output.data(), d.output.size());
    if (d.adler32 != d.trailer) d.code = kCodeAdler;
  }

  // The failing symbol is not copied, and the end item takes its place
  if (!items.empty() && items.back().kind == Kind::End) items.pop_back();
  for (const Item& item : items) {
    ++d.symbols;
    if (item.kind == Kind::Match) ++d.pairs;
  }
  if (accepted) ++d.symbols;
  items.push_back({Kind::End, 0, last_start});
  schedule(items, d);
  return d;
}

}  // namespace verify_model
