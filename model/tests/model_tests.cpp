// ============================================================================
// model_tests.cpp
// Unit tests of the reference model
// ============================================================================

#include <cctype>
#include <cstdio>
#include <cstring>
#include <set>
#include <stdexcept>
#include <string>

#include "../src/bit_writer.h"
#include "core_schedule.h"
#include "verify_model.h"

using namespace verify_model;

namespace {

int failures = 0;
int checks = 0;

#define CHECK(condition)                                                         \
  do {                                                                           \
    ++checks;                                                                    \
    if (!(condition)) {                                                          \
      ++failures;                                                                \
      std::printf("FAIL %s:%d: %s\n", __FILE__, __LINE__, #condition);          \
    }                                                                            \
  } while (0)

Bytes text(const char* s) { return Bytes(s, s + std::strlen(s)); }

Bytes build(void (*body)(BitWriter&)) {
  Bytes out;
  BitWriter w(out);
  w.put(1, 1);
  w.put(1, 2);
  body(w);
  put_literal_length(w, 256);
  return out;
}

std::vector<uint8_t> repeat(uint8_t value, size_t count) { return std::vector<uint8_t>(count, value); }

// ----------------------------------------------------------------------------
// CRC-32
// ----------------------------------------------------------------------------

void test_crc() {
  Bytes check = text("123456789");
  CHECK(crc32(check.data(), check.size()) == 0xCBF43926u);
  CHECK(crc32(nullptr, 0) == 0x00000000u);
  Bytes a = text("a");
  CHECK(crc32(a.data(), a.size()) == 0xE8B7BE43u);
  Bytes fox = text("The quick brown fox jumps over the lazy dog");
  CHECK(crc32(fox.data(), fox.size()) == 0x414FA339u);
}

// ----------------------------------------------------------------------------
// Decoder codes
// ----------------------------------------------------------------------------

void test_decoder_codes() {
  std::set<int> seen;
  for (const DecoderCase& c : decoder_cases()) {
    Decode d = decode(c.stream.data(), c.stream.size(), c.length, c.format);
    if (d.code != c.code) std::printf("  case %s: code %02x, expected %02x\n", c.name, d.code, c.code);
    CHECK(d.code == c.code);
    seen.insert(c.code);
  }
  for (int code = 0; code <= kCodeAdler; ++code) {
    if (!seen.count(code)) std::printf("  no case for code %02x\n", code);
    CHECK(seen.count(code) == 1);
  }
}

// ----------------------------------------------------------------------------
// Groups by stream word
// ----------------------------------------------------------------------------

// Loop cycles of the groups, in order
std::vector<unsigned> loop_cycles(const Decode& d) {
  std::vector<unsigned> cycles;
  for (const DecodeGroup& g : d.group_timing) cycles.push_back(g.loop_cycle);
  return cycles;
}

void test_word_symbols() {
  // Seven 8-bit literals from bit 3, then a 9-bit literal at bit 59 that
  // ends at bit 68: word 1 is entered at offset 4
  Bytes stream = build([](BitWriter& w) {
    for (char c : std::string("ABCDEFG")) put_literal_length(w, uint8_t(c));
    put_literal_length(w, 200);
    for (char c : std::string("xyz")) put_literal_length(w, uint8_t(c));
  });
  Decode d = decode(stream.data(), stream.size(), 11);
  CHECK(d.code == kCodeOk);
  CHECK(d.groups == 2);
  CHECK(d.group_timing.size() == 2);
  if (d.group_timing.size() != 2) return;
  CHECK(d.group_timing[0].entry_offset == 3);
  CHECK(d.group_timing[0].items == 8);
  CHECK(d.group_timing[1].entry_offset == 4);
  CHECK(d.group_timing[1].items == 4);
  CHECK((loop_cycles(d) == std::vector<unsigned>{12, 13}));

  // Group 1 is usable from cycle 22, so cycle 21 stops at group 0's 8 bytes
  CHECK((d.bytes_per_cycle == std::vector<uint8_t>{8, 3}));
  CHECK(d.group_timing[0].last_copy_cycle == 21);
  CHECK(d.end_cycle == 22);
  CHECK(d.out_last_cycle == 26);
  CHECK(d.verdict_cycle == 28);
  CHECK(d.occupancy == 24);
}

void test_pair_across_words() {
  // abcdefg ends at bit 59, and the pair (3, 4) runs from bit 59 to bit 70,
  // so it belongs to word 0 and word 1 is entered at offset 7
  Bytes stream = build([](BitWriter& w) {
    for (char c : std::string("abcdefg")) put_literal_length(w, uint8_t(c));
    put_match(w, 3, 4);
    put_literal_length(w, 'h');
  });
  Decode d = decode(stream.data(), stream.size(), 11);
  CHECK(d.code == kCodeOk);
  CHECK(d.output == text("abcdefgdefh"));
  CHECK(d.group_timing.size() == 2);
  if (d.group_timing.size() != 2) return;
  CHECK(d.group_timing[0].items == 8);
  CHECK(d.group_timing[0].pairs == 1);
  CHECK(d.group_timing[1].entry_offset == 7);
  CHECK(d.group_timing[1].items == 2);

  // The match is left partly copied at 8 bytes and its rest opens cycle 22
  CHECK((d.bytes_per_cycle == std::vector<uint8_t>{8, 3}));
  CHECK(d.end_cycle == 22);
}

void test_eight_literals() {
  // 64 literals of 8 bits from bit 3: 8 groups of 8, then the end code
  // alone in word 8, which is usable a cycle after the last bytes
  Bytes stream = build([](BitWriter& w) {
    for (int i = 0; i < 64; ++i) put_literal_length(w, i);
  });
  Decode d = decode(stream.data(), stream.size(), 64);
  CHECK(d.code == kCodeOk);
  CHECK(d.groups == 9);
  CHECK(d.decode_cycles == 8);
  CHECK(d.bytes_per_cycle == std::vector<uint8_t>(8, 8));
  CHECK(d.end_cycle == 29);
  CHECK(d.occupancy == 31);
}

// ----------------------------------------------------------------------------
// Copy stage
// ----------------------------------------------------------------------------

void test_two_matches() {
  // abcd, two matches of 3: the second match is cut at 8 bytes
  Bytes stream = build([](BitWriter& w) {
    for (char c : std::string("abcd")) put_literal_length(w, uint8_t(c));
    put_match(w, 3, 4);
    put_match(w, 3, 4);
  });
  Decode d = decode(stream.data(), stream.size(), 10);
  CHECK(d.code == kCodeOk);
  CHECK(d.output == text("abcdabcdab"));
  CHECK(d.groups == 1);
  CHECK((d.bytes_per_cycle == std::vector<uint8_t>{8, 2}));

  // Three matches in one group: the third waits for the next cycle
  stream = build([](BitWriter& w) {
    put_literal_length(w, 'a');
    put_match(w, 3, 1);
    put_match(w, 3, 1);
    put_match(w, 3, 1);
  });
  d = decode(stream.data(), stream.size(), 10);
  CHECK(d.code == kCodeOk);
  CHECK(d.groups == 1);
  CHECK((d.bytes_per_cycle == std::vector<uint8_t>{7, 3}));
  CHECK(d.end_cycle == 22);
}

void test_long_match() {
  // a, then a 258-byte match at distance 1: 1 + 7, 31 times 8, then 3
  Bytes stream = build([](BitWriter& w) {
    put_literal_length(w, 'a');
    put_match(w, 258, 1);
  });
  Decode d = decode(stream.data(), stream.size(), 259);
  std::vector<uint8_t> expected(32, 8);
  expected.push_back(3);
  CHECK(d.code == kCodeOk);
  CHECK(d.output == repeat('a', 259));
  CHECK(d.decode_cycles == 33);
  CHECK(d.bytes_per_cycle == expected);
  CHECK(d.end_cycle == 53);

  // The engine emits the same 258-byte match
  Bytes source = repeat('a', 300);
  Stream s = compress(source.data(), source.size(), 3);
  CHECK(s.literals == 1);
  CHECK(s.matches == 2);
  d = decode(s.bytes.data(), s.bytes.size(), source.size());
  CHECK(d.code == kCodeOk && d.output == source);
}

void test_nine_bit_literals() {
  // Nine-bit literals from bit 3 start 7 to a word, so 16 make groups of 7, 7 and 2
  Bytes stream = build([](BitWriter& w) {
    for (int i = 0; i < 16; ++i) put_literal_length(w, 200 + i);
  });
  Decode d = decode(stream.data(), stream.size(), 16);
  CHECK(d.code == kCodeOk);
  CHECK(d.groups == 3);
  CHECK((d.bytes_per_cycle == std::vector<uint8_t>{7, 7, 2}));
  CHECK((loop_cycles(d) == std::vector<unsigned>{12, 13, 14}));
}

void test_end_item() {
  // a and a match of 7 fill 8 bytes, and the end item goes with them
  Bytes stream = build([](BitWriter& w) {
    put_literal_length(w, 'a');
    put_match(w, 7, 1);
  });
  Decode d = decode(stream.data(), stream.size(), 8);
  CHECK(d.code == kCodeOk);
  CHECK((d.bytes_per_cycle == std::vector<uint8_t>{8}));
  CHECK(d.end_cycle == 21);
  CHECK(d.out_last_cycle == unsigned(kDecoderLatency));
  CHECK(d.verdict_cycle == unsigned(kLac));
  CHECK(d.occupancy == 23);

  // Two 8-bit and five 9-bit literals end at bit 64, so the end code opens
  // word 1. Its group is usable in cycle 22, a cycle after the last bytes,
  // and out_last comes alone after the last out_valid.
  stream = build([](BitWriter& w) {
    put_literal_length(w, 'a');
    put_literal_length(w, 'b');
    for (int i = 0; i < 5; ++i) put_literal_length(w, 200 + i);
  });
  d = decode(stream.data(), stream.size(), 7);
  CHECK(d.code == kCodeOk);
  CHECK(d.groups == 2);
  CHECK(d.group_timing.size() == 2 && d.group_timing[1].entry_offset == 0 && d.group_timing[1].items == 1);
  CHECK((d.bytes_per_cycle == std::vector<uint8_t>{7}));
  CHECK(d.decode_cycles == 1);
  CHECK(d.end_cycle == 22);
  CHECK(d.out_last_cycle == 26);
  CHECK(d.verdict_cycle == 28);
  CHECK(d.occupancy == 24);

  // The same with a 258-byte match ahead: the end group has long been usable
  // and its item goes with the last bytes of word 0
  stream = build([](BitWriter& w) {
    put_literal_length(w, 'a');
    put_match(w, 258, 1);
    for (char c : std::string("bcdef")) put_literal_length(w, uint8_t(c));
  });
  d = decode(stream.data(), stream.size(), 264);
  CHECK(d.code == kCodeOk);
  CHECK(d.groups == 2);
  CHECK(d.bytes_per_cycle == std::vector<uint8_t>(33, 8));
  CHECK(d.end_cycle == 53);
  CHECK(d.out_last_cycle == unsigned(kDecoderLatency) + 32);

  // Word 0 ends with a 25-bit pair that enters word 1 at offset 24, word 1
  // holds five literals and the end code opens word 2. The cycle that ends
  // word 0 takes word 1 whole, but word 2 is the third group, so the end
  // item waits for the next cycle.
  stream = build([](BitWriter& w) {
    put_literal_length(w, 'a');
    put_match(w, 257, 1);
    put_literal_length(w, 'b');
    put_literal_length(w, 'c');
    put_literal_length(w, 200);
    put_literal_length(w, 201);
    put_match(w, 131, 257);
    for (char c : std::string("vwxyz")) put_literal_length(w, uint8_t(c));
  });
  d = decode(stream.data(), stream.size(), 398);
  std::vector<uint8_t> expected(49, 8);
  expected.push_back(6);
  CHECK(d.code == kCodeOk);
  CHECK(d.groups == 3);
  CHECK(d.group_timing.size() == 3 && d.group_timing[1].entry_offset == 24 && d.group_timing[1].items == 5);
  CHECK(d.bytes_per_cycle == expected);
  CHECK(d.end_cycle == 71);
  CHECK(d.out_last_cycle == 75);
}

void test_credit_stall() {
  // a, then 100 matches of 35 at distance 1 (15 bits each): 24 words, and
  // 8 bytes in every copy cycle, so the loop runs out of credit after 16
  // words. Word 0 holds a and 4 pairs, 141 bytes, whose last byte is copied
  // in cycle 21 + 17.
  Bytes stream = build([](BitWriter& w) {
    put_literal_length(w, 'a');
    for (int i = 0; i < 100; ++i) put_match(w, 35, 1);
  });
  Decode d = decode(stream.data(), stream.size(), 3501);
  std::vector<uint8_t> expected(437, 8);
  expected.push_back(5);
  CHECK(d.code == kCodeOk);
  CHECK(d.output == repeat('a', 3501));
  CHECK(d.groups == 24);
  CHECK(d.bytes_per_cycle == expected);
  CHECK(d.end_cycle == 21 + 437);
  if (d.group_timing.size() != 24) return;
  CHECK(d.group_timing[0].items == 5);
  CHECK(d.group_timing[0].last_copy_cycle == 38);
  for (unsigned g = 0; g < 16; ++g) CHECK(d.group_timing[g].loop_cycle == 12 + g);
  CHECK(d.group_timing[16].loop_cycle == 39);

  // Every later word waits for a group to leave the copy stage
  for (unsigned g = 16; g < 24; ++g)
    CHECK(d.group_timing[g].loop_cycle == d.group_timing[g - 16].last_copy_cycle + 1);
  unsigned held = 0;
  for (unsigned g = 16; g < 24; ++g)
    held += d.group_timing[g].loop_cycle - d.group_timing[g - 1].loop_cycle - 1;
  CHECK(d.credit_stall_cycles == held);
  CHECK(held >= 11);
}

void test_failing_end_item() {
  // The end item follows the items ahead of the failing symbol, in its word
  Bytes stream = build([](BitWriter& w) {
    for (int i = 0; i < 9; ++i) put_literal_length(w, 'a' + i);
    put_match(w, 3, 20);
  });
  Decode d = decode(stream.data(), stream.size(), 12);
  CHECK(d.code == kCodeDistanceTooFar);
  CHECK(d.output == text("abcdefghi"));
  CHECK(d.groups == 2);
  CHECK(d.group_timing.size() == 2 && d.group_timing[1].items == 2);
  CHECK((d.bytes_per_cycle == std::vector<uint8_t>{8, 1}));
  CHECK(d.end_cycle == 22);

  // A header failure has no output and ends in the group of word 0
  for (const DecoderCase& c : decoder_cases())
    if (std::string(c.name) == "btype_dynamic") {
      d = decode(c.stream.data(), c.stream.size(), c.length);
      CHECK(d.decode_cycles == 0 && d.bytes_per_cycle.empty());
      CHECK(d.end_cycle == unsigned(kF));
      CHECK(d.verdict_cycle == unsigned(kLac));
    }
}

// ----------------------------------------------------------------------------
// Engine
// ----------------------------------------------------------------------------

void test_round_trip() {
  const CorpusClass classes[] = {CorpusClass::Text, CorpusClass::Repetitive};
  for (CorpusClass cls : classes)
    for (int i = 0; i < 8; ++i)
      for (int min_match = 3; min_match <= 4; ++min_match) {
        Bytes b = corpus_block(cls, 77, uint64_t(i));
        Stream s = compress(b.data(), b.size(), min_match);
        CHECK(!s.expanded);
        Decode d = decode(s.bytes.data(), s.bytes.size(), b.size());
        CHECK(d.code == kCodeOk);
        CHECK(d.output == b);
        CHECK(d.decode_cycles >= 512);
      }
}

void test_expansion() {
  Bytes b = corpus_block(CorpusClass::Random, 5, 0);
  Stream s = compress(b.data(), b.size(), 3);
  CHECK(s.expanded);
  CHECK(s.bytes.size() == b.size());
  CHECK(s.crc32 == crc32(b.data(), b.size()));

  Bytes stored = stored_block(b.data(), b.size());
  CHECK(stored.size() == 4101);
  CHECK(stored[0] == 0x01 && stored[1] == 0x00 && stored[2] == 0x10);
  CHECK(stored[3] == 0xFF && stored[4] == 0xEF);
  CHECK(Bytes(stored.begin() + 5, stored.end()) == b);

  Outcome outcome;
  outcome.type = 2;
  outcome.flags = 0x02;
  outcome.engine = 3;
  outcome.entry = 9;
  Bytes rec = record(0x12345678u, b.data(), b.size(), s, Decode(), outcome);
  CHECK(rec.size() == 4136);
  CHECK(rec[0] == 0x02 && rec[1] == 0x00 && rec[2] == 0x02 && rec[3] == 0x93);
  CHECK(rec[4] == 0x05 && rec[5] == 0x10 && rec[6] == 0x00 && rec[7] == 0x10);
  CHECK(rec[8] == 0x78 && rec[11] == 0x12);
  CHECK(rec[12] == uint8_t(s.crc32) && rec[15] == uint8_t(s.crc32 >> 24));
  CHECK(Bytes(rec.begin() + 32, rec.begin() + 32 + 4101) == stored);

  // A one-byte job always expands
  Bytes one = text("x");
  CHECK(compress(one.data(), 1, 3).expanded);
}

void test_deflate_record() {
  Bytes b = corpus_block(CorpusClass::Text, 9, 1);
  Stream s = compress(b.data(), b.size(), 3);
  Decode d = decode(s.bytes.data(), s.bytes.size(), b.size());
  Outcome outcome;
  outcome.engine = 5;
  outcome.entry = 15;
  Bytes rec = record(7, b.data(), b.size(), s, d, outcome);
  CHECK(rec.size() == 32 + (s.bytes.size() + 7) / 8 * 8);
  CHECK(rec[0] == 0x01 && rec[3] == 0xF5);
  CHECK((rec[4] | rec[5] << 8) == int(s.bytes.size()));
  CHECK((rec[18] | rec[19] << 8) >> 0 == int(d.decode_cycles));
  CHECK(Bytes(rec.begin() + 32, rec.begin() + 32 + long(s.bytes.size())) == s.bytes);
}

void test_short_after_long() {
  Bytes long_job = corpus_block(CorpusClass::Text, 21, 0);
  Bytes short_job = corpus_block(CorpusClass::Text, 21, 1, 100);
  Bytes repeat_job = corpus_block(CorpusClass::Repetitive, 21, 2, 700);
  Stream alone = compress(short_job.data(), short_job.size(), 3);
  Stream alone_repeat = compress(repeat_job.data(), repeat_job.size(), 3);

  // Same engine, table left from the long job
  Engine engine;
  engine.compress(long_job.data(), long_job.size(), 3);
  Stream after = engine.compress(short_job.data(), short_job.size(), 3);
  CHECK(after.bytes == alone.bytes);
  Stream after_short = engine.compress(repeat_job.data(), repeat_job.size(), 3);
  CHECK(after_short.bytes == alone_repeat.bytes);

  // Another engine with unknown power-up contents, as for a retry
  Engine other(0xC0FFEE);
  Stream retry = other.compress(short_job.data(), short_job.size(), 3);
  CHECK(retry.bytes == alone.bytes);
  CHECK(retry.crc32 == alone.crc32);
}

// ----------------------------------------------------------------------------
// Core schedule
// ----------------------------------------------------------------------------

double window_rate(const ScheduleResult& r) {
  return double(r.window_bytes) / double(r.window_end - r.window_start);
}

void test_core_schedule() {
  // Decoder at 7.2 B/cycle keeps pace: six engines at one byte a cycle
  ScheduleJob fast;
  fast.length = 4096;
  fast.stream_bytes = 2800;
  fast.decode_cycles = 546;
  fast.end_cycle = kF + 545;
  ScheduleResult r = run_schedule(std::vector<ScheduleJob>(96, fast));
  CHECK(r.window_stalls == 0);
  CHECK(r.window_bytes == 6 * (r.window_end - r.window_start));
  CHECK(r.entries_max <= 16);

  // Decoder at 5 B/cycle: compressed FIFO halves fill and engines stall
  ScheduleJob slow = fast;
  slow.end_cycle = 4096 / 5 - 2;
  r = run_schedule(std::vector<ScheduleJob>(600, slow));
  std::printf("  slow decoder: %.3f B/cycle, %llu stall cycles\n", window_rate(r),
              (unsigned long long)r.window_stalls);
  CHECK(r.window_stall_half > 0);
  CHECK(window_rate(r) > 4.9 && window_rate(r) < 5.1);

  // Stored records only: the result port carries 4136 bytes per job
  ScheduleJob stored;
  stored.length = 4096;
  stored.stream_bytes = 4096;
  stored.expanded = true;
  r = run_schedule(std::vector<ScheduleJob>(96, stored));
  CHECK(r.window_stalls == 0);
  CHECK(r.decoder_busy == 0);
  double load = 8.0 * double(r.result_words) / double(r.window_end - r.window_start);
  CHECK(load > 5.9 && load < 6.1);

  // 64-byte jobs of one group and one copy cycle (end cycle F): the decoder
  // holds each for F + 2 cycles, and with a backlog the next start_valid
  // comes exactly then
  ScheduleJob small = fast;
  small.length = 64;
  small.stream_bytes = 60;
  small.decode_cycles = 8;
  small.end_cycle = kF + 7;
  r = run_schedule(std::vector<ScheduleJob>(3000, small));
  std::printf("  64-byte jobs: %.3f B/cycle\n", window_rate(r));
  CHECK(window_rate(r) > 2.1 && window_rate(r) <= 64.0 / double(kF + 9) + 0.01);
  unsigned spaced = 0, closer = 0;
  for (size_t i = 1000; i < 2000; ++i) {
    uint64_t gap = r.start_cycles[i] - r.start_cycles[i - 1];
    if (gap == small.end_cycle + 2u) ++spaced;
    if (gap < small.end_cycle + 2u) ++closer;
  }
  CHECK(spaced == 1000 && closer == 0);
  for (size_t i = 0; i < 3000; ++i)
    CHECK(r.verdict_cycles[i] == r.start_cycles[i] + small.end_cycle + (kDecoderLatency - kF) + kCompareLatency);

  // A decoded job with no end cycle is refused
  bool refused = false;
  try {
    run_schedule(std::vector<ScheduleJob>(8, ScheduleJob{4096, 2800, false, 546, 0}));
  } catch (const std::invalid_argument&) {
    refused = true;
  }
  CHECK(refused);
}

// ----------------------------------------------------------------------------
// Corpus
// ----------------------------------------------------------------------------

void test_corpus() {
  CHECK(corpus_block(CorpusClass::Text, 3, 4) == corpus_block(CorpusClass::Text, 3, 4));
  CHECK(corpus_block(CorpusClass::Text, 3, 4) != corpus_block(CorpusClass::Text, 3, 5));
  CHECK(corpus_block(CorpusClass::Random, 3, 4).size() == 4096);

  // Prose: capitals, commas, periods, digits, line breaks and paragraphs
  std::set<std::string> words;
  bool capital = false, comma = false, period = false, digit = false, paragraph = false;
  for (int i = 0; i < 64; ++i) {
    Bytes b = corpus_block(CorpusClass::Text, 11, uint64_t(i));
    std::string s(b.begin(), b.end());
    capital |= s.find_first_of("ABCDEFGHIJKLMNOPQRSTUVWXYZ") != std::string::npos;
    comma |= s.find(", ") != std::string::npos;
    period |= s.find(". ") != std::string::npos || s.find(".\n") != std::string::npos;
    digit |= s.find_first_of("0123456789") != std::string::npos;
    paragraph |= s.find(".\n\n") != std::string::npos;
    std::string word;
    for (char c : s) {
      if (std::isalpha(uint8_t(c))) word += char(std::tolower(uint8_t(c)));
      else if (!word.empty()) {
        words.insert(word);
        word.clear();
      }
    }
  }
  CHECK(capital && comma && period && digit && paragraph);
  std::printf("  text corpus: %zu word types in 64 blocks\n", words.size());
  CHECK(words.size() >= 2000);
}

}  // namespace

int main() {
  test_crc();
  test_decoder_codes();
  test_word_symbols();
  test_pair_across_words();
  test_eight_literals();
  test_two_matches();
  test_long_match();
  test_nine_bit_literals();
  test_end_item();
  test_credit_stall();
  test_failing_end_item();
  test_round_trip();
  test_expansion();
  test_deflate_record();
  test_short_after_long();
  test_core_schedule();
  test_corpus();
  std::printf("model_tests: %d checks, %d failed\n", checks, failures);
  return failures ? 1 : 0;
}
