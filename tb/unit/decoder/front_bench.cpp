// ============================================================================
// front_bench.cpp
// Decoder front end against a reference of its groups
// ============================================================================

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <random>
#include <string>
#include <vector>

#include "Vdecoder_front.h"
#include "Vdecoder_front___024root.h"
#include "verilated.h"

namespace {

constexpr int kLoopStart = 12;
constexpr int kLoopToEmit = 8;
constexpr int kCredit = 16;

enum Kind { kLiteral = 0, kMatch = 1, kEnd = 2 };

struct Item {
  int kind = kLiteral;
  unsigned value = 0;      // literal byte or match length
  unsigned distance = 0;
  unsigned end = 0;        // output position after the item
  unsigned matches = 0;    // running match count after the item, modulo 8
};

struct Group {
  std::vector<Item> items;
  unsigned code = 0;       // of the end item, when the group holds it
  bool has_end = false;
};

// ----------------------------------------------------------------------------
// Streams
// ----------------------------------------------------------------------------

const int kLengthBase[29] = {3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27,
                             31, 35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258};
const int kLengthExtra[29] = {0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2,
                              2, 3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 0};
const int kDistanceBase[30] = {1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129,
                               193, 257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097,
                               6145, 8193, 12289, 16385, 24577};
const int kDistanceExtra[30] = {0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6,
                                6, 7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13};

struct Writer {
  std::vector<uint8_t> bytes;
  size_t bit = 0;
  void put(unsigned value, int bits) {
    for (int i = 0; i < bits; i++, bit++) {
      if (bit / 8 >= bytes.size()) bytes.push_back(0);
      if ((value >> i) & 1) bytes[bit / 8] |= uint8_t(1 << (bit % 8));
    }
  }
  void code(unsigned value, int bits) {
    for (int i = bits - 1; i >= 0; i--) put((value >> i) & 1, 1);
  }
  void symbol(int s) {
    if (s < 144) code(0x30 + s, 8);
    else if (s < 256) code(0x190 + s - 144, 9);
    else if (s < 280) code(s - 256, 7);
    else code(0xC0 + s - 280, 8);
  }
};

struct Job {
  std::vector<uint8_t> stream;
  unsigned length = 0;
};

Job make_job(std::mt19937& rng) {
  auto pick = [&](unsigned lo, unsigned hi) { return lo + unsigned(rng() % (hi - lo + 1)); };
  Writer w;
  unsigned style = pick(0, 9);
  w.put(1, 1);
  w.put(1, 2);
  unsigned target = style < 3 ? pick(1, 64) : style < 7 ? pick(1, 1024) : pick(1, 4096);
  unsigned out = 0;
  unsigned long_bias = pick(0, 3);
  while (out < target) {
    unsigned left = target - out;
    bool match = out > 0 && left >= 3 && pick(0, 9) < (style % 2 ? 7u : 3u);
    if (!match) {
      w.symbol(int(pick(0, 255)));
      out++;
      continue;
    }
    unsigned length = long_bias == 0 ? pick(3, 258) : pick(3, 12 + 40 * long_bias);
    length = std::min(length, left);
    unsigned distance = pick(0, 3) == 0 ? pick(1, std::min(out, 8u)) : pick(1, std::min(out, 4095u));
    int lc = 28;
    while (kLengthBase[lc] > int(length) || (lc == 28 && length != 258)) lc--;
    w.symbol(257 + lc);
    w.put(length - kLengthBase[lc], kLengthExtra[lc]);
    int dc = 29;
    while (kDistanceBase[dc] > int(distance)) dc--;
    w.code(dc, 5);
    w.put(distance - kDistanceBase[dc], kDistanceExtra[dc]);
    out += length;
  }
  w.symbol(256);
  Job job;
  job.stream = w.bytes;
  job.length = target;

  // Damage
  unsigned damage = pick(0, 19);
  size_t bits = job.stream.size() * 8;
  switch (damage) {
    case 0: job.stream[pick(0, unsigned(bits - 1)) / 8] ^= uint8_t(1 << pick(0, 7)); break;
    case 1: job.stream.resize(pick(0, unsigned(job.stream.size() - 1))); break;
    case 2: job.stream.push_back(uint8_t(pick(0, 1) ? 0 : pick(1, 255))); break;
    case 3: job.length += pick(1, 3); break;
    case 4: job.length = job.length > 1 ? job.length - pick(1, std::min(job.length - 1, 3u)) : 1; break;
    case 5: job.stream[0] = uint8_t((job.stream[0] & ~7u) | pick(0, 7)); break;
    case 6: {
      // Bad length or distance code written over a symbol position
      size_t at = pick(3, unsigned(bits - 1));
      Writer patch;
      if (pick(0, 1)) patch.code(0xC6 + pick(0, 1), 8);
      else { patch.code(1, 7); patch.code(30 + pick(0, 1), 5); }
      for (size_t i = 0; i < patch.bit && at + i < bits; i++) {
        uint8_t mask = uint8_t(1 << ((at + i) % 8));
        job.stream[(at + i) / 8] = uint8_t((job.stream[(at + i) / 8] & ~mask) |
                                           (((patch.bytes[i / 8] >> (i % 8)) & 1) ? mask : 0));
      }
      break;
    }
    case 7:
      if (job.stream.back() != 0 && pick(0, 1)) job.stream.back() |= 0x80;
      else job.stream.insert(job.stream.end(), 8, 0);
      break;
    case 8: if (pick(0, 3) == 0) job.stream.clear(); break;
    default: break;
  }
  if (job.stream.size() > 4096) job.stream.resize(4096);
  return job;
}

// ----------------------------------------------------------------------------
// Reference from the specification's decoder section
// ----------------------------------------------------------------------------

struct Reference {
  std::vector<Group> groups;      // groups that reach the queue
  std::vector<bool> stop_word;    // symbol loop stops after this word
  unsigned code = 0;
};

struct Bits {
  const std::vector<uint8_t>& s;
  size_t total;
  unsigned bit(size_t b) const { return b < total ? (s[b / 8] >> (b % 8)) & 1 : 0; }
  unsigned get(size_t b, int n) const {
    unsigned v = 0;
    for (int i = 0; i < n; i++) v |= bit(b + i) << i;
    return v;
  }
  unsigned code(size_t b, int n) const {
    unsigned v = 0;
    for (int i = 0; i < n; i++) v = (v << 1) | bit(b + i);
    return v;
  }
};

// One symbol at stream bit b: its length and, for a stop, its code
struct Symbol {
  int kind = kLiteral;       // kEnd for an end-of-block code
  unsigned length = 0;
  unsigned value = 0;
  unsigned distance = 0;
  unsigned bits = 0;
  unsigned fail = 0;         // 0A, 05, 06 or 0B (trailing, decided after 09)
  bool stop = false;
};

Symbol decode_symbol(const Bits& in, size_t b) {
  Symbol s;
  unsigned head = in.code(b, 5);
  int code_bits = head <= 5 ? 7 : head <= 24 ? 8 : 9;
  unsigned c = in.code(b, code_bits);
  int sym = code_bits == 7 ? 256 + int(c) : code_bits == 9 ? 144 + int(c) - 0x190
            : c >= 0xC0 ? 280 + int(c) - 0xC0 : int(c) - 0x30;
  s.bits = unsigned(code_bits);
  if (sym < 256) {
    s.kind = kLiteral;
    s.value = unsigned(sym);
  } else if (sym == 256) {
    s.kind = kEnd;
    s.stop = true;
  } else if (sym >= 286) {
    s.stop = true;
    s.fail = 0x05;
  } else {
    int lc = sym - 257;
    s.kind = kMatch;
    s.value = unsigned(kLengthBase[lc]) + in.get(b + s.bits, kLengthExtra[lc]);
    s.bits += unsigned(kLengthExtra[lc]);
    unsigned dc = in.code(b + s.bits, 5);
    s.bits += 5;
    if (dc >= 30) {
      s.stop = true;
      s.fail = 0x06;
    } else {
      s.distance = unsigned(kDistanceBase[dc]) + in.get(b + s.bits, kDistanceExtra[dc]);
      s.bits += unsigned(kDistanceExtra[dc]);
    }
  }
  if (b + s.bits > in.total) {
    s.stop = true;
    s.fail = 0x0A;
  } else if (s.kind == kEnd) {
    size_t padded = (b + 6) / 8 + 1;
    bool bad = padded != in.total / 8;
    for (size_t p = b + 7; p < padded * 8; p++) bad |= in.bit(p) != 0;
    if (bad) s.fail = 0x0B;
  }
  return s;
}

Reference reference(const Job& job) {
  Reference r;
  Bits in{job.stream, job.stream.size() * 8};
  unsigned header = 0;
  if (job.stream.empty()) header = 0x0A;
  else {
    unsigned type = (job.stream[0] >> 1) & 3;
    header = type == 0 ? 0x01 : type == 2 ? 0x02 : type == 3 ? 0x03 : (job.stream[0] & 1) ? 0 : 0x04;
  }
  if (header) {
    Group g;
    Item e;
    e.kind = kEnd;
    g.items.push_back(e);
    g.code = header;
    g.has_end = true;
    r.groups.push_back(g);
    r.stop_word.push_back(true);
    r.code = header;
    return r;
  }

  // Words as the symbol loop sees them, with the checks of formation
  size_t b = 3;
  unsigned out = 0;
  unsigned matches = 0;
  bool ended = false;
  for (size_t word = 0;; word++) {
    Group g;
    bool stop = false;
    while (b < 64 * (word + 1) && !stop) {
      Symbol s = decode_symbol(in, b);
      stop = s.stop;
      if (!ended) {
        Item item;
        unsigned code = 0;
        bool end = true;
        if (s.fail == 0x0A || s.fail == 0x05 || s.fail == 0x06) code = s.fail;
        else if (s.kind == kEnd) code = out < job.length ? 0x09 : s.fail;
        else if (s.kind == kMatch && s.distance > out) code = 0x07;
        else if (out + (s.kind == kMatch ? s.value : 1) > job.length) code = 0x08;
        else end = false;
        if (end) {
          item.kind = kEnd;
          item.end = out;
          item.matches = matches % 8;
          g.items.push_back(item);
          g.code = code;
          g.has_end = true;
          r.code = code;
          ended = true;
        } else {
          item.kind = s.kind;
          item.value = s.value;
          item.distance = s.distance;
          out += s.kind == kMatch ? s.value : 1;
          matches += s.kind == kMatch;
          item.end = out;
          item.matches = matches % 8;
          g.items.push_back(item);
        }
      }
      b += s.bits;
    }
    r.stop_word.push_back(stop);
    if (!g.items.empty()) r.groups.push_back(g);
    if (stop) break;
    if (!ended && g.items.empty()) {
      std::printf("FAIL reference: word %zu holds no symbol\n", word);
      std::exit(1);
    }
  }
  return r;
}

// ----------------------------------------------------------------------------
// Copy stage stand-in: items of the two oldest usable groups, 8 bytes and 2
// matches a cycle, end item with the item before it
// ----------------------------------------------------------------------------

struct Copy {
  std::deque<std::pair<Group, uint64_t>> queue;   // group and first usable cycle
  size_t next = 0;
  unsigned left = 0;
  bool ended = false;

  unsigned cycle(uint64_t t) {
    unsigned released = 0;
    unsigned bytes = 0;
    int used = 0;
    for (size_t index = 0; index < 2 && index < queue.size(); index++) {
      if (queue[index].second > t) break;
      const Group& group = queue[index].first;
      bool stop = false;
      while (next < group.items.size() && !stop) {
        const Item& item = group.items[next];
        if (item.kind == kEnd) { next++; ended = true; }
        else if (bytes == 8) stop = true;
        else if (item.kind == kLiteral) { bytes++; next++; }
        else if (used == 2) stop = true;
        else {
          if (left == 0) left = item.value;
          unsigned take = std::min(left, 8u - bytes);
          bytes += take;
          left -= take;
          used++;
          if (left == 0) next++;
          else stop = true;
        }
      }
      if (next < group.items.size()) break;
      next = 0;
      released++;
    }
    for (unsigned i = 0; i < released; i++) queue.pop_front();
    return released;
  }
};

// Symbol loop cycles expected from the groups and the stop words
std::vector<uint64_t> expected_loop(const Reference& r) {
  Copy copy;
  std::vector<uint64_t> loop;
  std::vector<uint64_t> drops;   // last counted cycle of dropped groups
  uint64_t counted = 0;
  uint64_t failed_from = UINT64_MAX;
  size_t words = 0;
  bool stopped = false;
  for (uint64_t t = kLoopStart; !copy.ended; t++) {
    if (t > 200000) { std::printf("FAIL reference: copy stand-in does not end\n"); std::exit(1); }
    for (size_t k = 0; k < loop.size() && k < r.groups.size(); k++)
      if (loop[k] + kLoopToEmit == t - 1) copy.queue.push_back({r.groups[k], t});
    size_t drop_done = 0;
    for (uint64_t d : drops) drop_done += d < t;
    uint64_t start_count = counted - drop_done;
    unsigned released = copy.cycle(t);
    if (!stopped && t < failed_from && start_count < uint64_t(kCredit) && words < r.stop_word.size()) {
      loop.push_back(t);
      counted++;
      if (words >= r.groups.size()) drops.push_back(t + kLoopToEmit);
      if (words + 1 == r.groups.size() && r.groups.back().has_end)
        failed_from = t + kLoopToEmit + 1;
      stopped = r.stop_word[words];
      words++;
    }
    counted -= released;
  }
  return loop;
}

// ----------------------------------------------------------------------------
// Bench
// ----------------------------------------------------------------------------

unsigned field(const uint32_t* words, int lo, int width) {
  unsigned v = 0;
  for (int i = 0; i < width; i++) v |= ((words[(lo + i) / 32] >> ((lo + i) % 32)) & 1u) << i;
  return v;
}

int failures = 0;

void fail(unsigned job, const char* what, long expected, long got) {
  if (failures++ < 20)
    std::printf("FAIL job %u: %s expected %ld got %ld\n", job, what, expected, got);
}

}  // namespace

int main(int argc, char** argv) {
  unsigned seed = 1;
  unsigned jobs = 200;
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--seed" && i + 1 < argc) seed = unsigned(std::atoi(argv[++i]));
    else if (arg == "--jobs" && i + 1 < argc) jobs = unsigned(std::atoi(argv[++i]));
  }
  Verilated::commandArgs(argc, argv);
  std::mt19937 rng(seed);
  Vdecoder_front top;
  uint64_t t = 0;
  auto tick = [&]() {
    top.clk = 0;
    top.eval();
    top.clk = 1;
    top.eval();
    t++;
  };

  top.rst_n = 0;
  top.start_valid = 0;
  top.start_zlib = 0;
  top.group_release = 0;
  top.clk = 0;
  top.eval();
  top.rst_n = 1;
  tick();
  tick();

  unsigned groups_checked = 0;
  unsigned items_checked = 0;
  unsigned credit_stalls = 0;
  unsigned codes[16] = {};
  for (unsigned j = 0; j < jobs; j++) {
    Job job = make_job(rng);
    Reference ref = reference(job);
    std::vector<uint64_t> loop = expected_loop(ref);
    for (size_t k = 1; k < loop.size(); k++) credit_stalls += unsigned(loop[k] - loop[k - 1] - 1);
    codes[ref.code & 15]++;

    unsigned stream_words = unsigned((job.stream.size() + 7) / 8);
    std::deque<std::pair<uint64_t, unsigned>> reads;   // arrival cycle, index
    unsigned next_read = 0;
    Copy copy;
    size_t emitted = 0;
    std::vector<uint64_t> taken;
    uint64_t start = t;
    bool done = false;

    while (!done) {
      uint64_t c = t - start;
      if (c > 200000) { fail(j, "job end cycle", 0, long(c)); break; }
      top.start_valid = c == 0;
      top.start_length = job.length;
      top.start_stream_bytes = unsigned(job.stream.size());
      uint64_t data = 0;
      if (!reads.empty() && reads.front().first == c) {
        unsigned index = reads.front().second;
        for (int i = 0; i < 8; i++) {
          size_t at = size_t(index) * 8 + size_t(i);
          data |= uint64_t(at < job.stream.size() ? job.stream[at] : 0xA5) << (8 * i);
        }
        reads.pop_front();
      }
      top.read_data = data;
      top.group_release = 0;
      top.clk = 0;
      top.eval();

      unsigned released = c > 0 ? copy.cycle(c) : 0;
      top.group_release = released;
      top.eval();

      // Symbol loop cycles, dropped groups included
      if (top.rootp->decoder_front__DOT__symbols__DOT__take) {
        size_t k = taken.size();
        if (k >= loop.size() || loop[k] != c)
          fail(j, "loop cycle of a word", k < loop.size() ? long(loop[k]) : -1, long(c));
        taken.push_back(c);
      }

      if (top.read_enable) {
        if (top.read_index != next_read) fail(j, "read index", next_read, top.read_index);
        if (top.read_index >= stream_words) fail(j, "read past the stream", stream_words, top.read_index);
        next_read = top.read_index + 1;
        reads.push_back({c + 2, top.read_index});
      }

      if (top.group_valid) {
        if (emitted >= ref.groups.size()) {
          fail(j, "extra group at cycle", 0, long(c));
        } else {
          const Group& g = ref.groups[emitted];
          if (emitted >= loop.size() || loop[emitted] + kLoopToEmit != c)
            fail(j, "group emit cycle", emitted < loop.size() ? long(loop[emitted] + kLoopToEmit) : -1, long(c));
          Group got;
          unsigned count = top.group_count;
          if (count != g.items.size()) fail(j, "group item count", long(g.items.size()), count);
          for (unsigned i = 0; i < count && i < 8; i++) {
            Item it;
            it.kind = int((top.item_kind >> (2 * i)) & 3);
            it.value = field(top.item_value.data(), 9 * int(i), 9);
            it.distance = field(top.item_distance.data(), 12 * int(i), 12);
            it.end = field(top.item_end.data(), 13 * int(i), 13);
            it.matches = (top.item_matches >> (3 * i)) & 7;
            got.items.push_back(it);
            if (i < g.items.size()) {
              const Item& e = g.items[i];
              items_checked++;
              if (it.kind != e.kind) fail(j, "item kind", e.kind, it.kind);
              if (e.kind != kEnd && it.value != e.value) fail(j, "item value", e.value, it.value);
              if (e.kind == kMatch && it.distance != e.distance) fail(j, "item distance", e.distance, it.distance);
              if (it.end != e.end) fail(j, "item end", e.end, it.end);
              if (it.matches != e.matches) fail(j, "item matches", e.matches, it.matches);
            }
          }
          if (g.has_end && top.group_code != g.code) fail(j, "group code", g.code, top.group_code);
          got.has_end = g.has_end;
          copy.queue.push_back({got, c + 1});
          groups_checked++;
        }
        emitted++;
      }
      top.clk = 1;
      top.eval();
      t++;
      if (copy.ended) done = true;
    }
    if (emitted != ref.groups.size()) fail(j, "groups", long(ref.groups.size()), long(emitted));
    if (taken.size() != loop.size()) fail(j, "words taken", long(loop.size()), long(taken.size()));

    // Idle gap as an arbiter would leave after ready
    unsigned gap = 1 + unsigned(rng() % 3);
    top.start_valid = 0;
    for (unsigned i = 0; i < gap; i++) {
      top.group_release = 0;
      tick();
    }
    if (failures > 20) break;
  }

  std::printf("front_bench: %u jobs, %u groups, %u items, %u credit stall cycles\n", jobs,
              groups_checked, items_checked, credit_stalls);
  std::printf("front_bench: codes");
  for (int i = 0; i < 12; i++) std::printf(" %02X:%u", i, codes[i]);
  std::printf("\n");
  if (failures) {
    std::printf("FAIL front_bench: %d failures\n", failures);
    return 1;
  }
  std::printf("PASS front_bench\n");
  return 0;
}
