// ============================================================================
// model_tests.cpp
// Unit tests of the reference model
// ============================================================================

#include <algorithm>
#include <cctype>
#include <cstdio>
#include <cstring>
#include <set>
#include <stdexcept>
#include <string>
#include <vector>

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
  std::vector<DecoderCase> cases = decoder_cases();
  for (const DecoderCase& c : cases) CHECK(c.format == Format::Raw);
  for (const DecoderCase& c : zlib_decoder_cases()) {
    CHECK(c.format == Format::Zlib);
    cases.push_back(c);
  }
  for (const DecoderCase& c : cases) {
    Decode d = decode(c.stream.data(), c.stream.size(), c.length, c.format);
    if (d.code != c.code) std::printf("  case %s: code %02x, expected %02x\n", c.name, d.code, c.code);
    CHECK(d.code == c.code);
    seen.insert(c.code);

    // The pair cut in its distance code is not copied
    if (std::string(c.name) == "distance_code_cut") CHECK((d.output == Bytes{200, 201}));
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

  // Registered record_done: the entry is free one cycle after the last word,
  // and a waiting record starts one cycle after that
  const unsigned stored_words = (32 + 4096 + 5 + 7) / 8;
  std::vector<size_t> order(96);
  for (size_t i = 0; i < order.size(); ++i) order[i] = i;
  std::sort(order.begin(), order.end(),
            [&](size_t a, size_t b) { return r.record_cycles[a] < r.record_cycles[b]; });
  unsigned back_to_back = 0, overlapped = 0;
  for (size_t k = 0; k < order.size(); ++k) {
    size_t job = order[k];
    CHECK(r.release_cycles[job] == r.record_cycles[job] + stored_words);
    if (k == 0) continue;
    uint64_t previous = r.release_cycles[order[k - 1]];
    if (r.record_cycles[job] == previous + 1) ++back_to_back;
    if (r.record_cycles[job] <= previous) ++overlapped;
  }
  CHECK(back_to_back > 0 && overlapped == 0);

  // A lone stored record is offered from a register, two cycles after its
  // done event
  r = run_schedule(std::vector<ScheduleJob>(1, stored));
  CHECK(r.record_cycles[0] == r.done_cycles[0] + 2);
  CHECK(r.release_cycles[0] == r.record_cycles[0] + stored_words);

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

// ----------------------------------------------------------------------------
// zlib framing
// ----------------------------------------------------------------------------

uint32_t big_endian(const uint8_t* b) {
  return uint32_t(b[0]) << 24 | uint32_t(b[1]) << 16 | uint32_t(b[2]) << 8 | b[3];
}

Bytes zlib_of(const Bytes& deflate, const Bytes& output) {
  Bytes out = {0x78, 0x01};
  out.insert(out.end(), deflate.begin(), deflate.end());
  uint32_t sum = adler32(output.data(), output.size());
  for (int shift = 24; shift >= 0; shift -= 8) out.push_back(uint8_t(sum >> shift));
  return out;
}

void test_adler() {
  Bytes wiki = text("Wikipedia");
  CHECK(adler32(wiki.data(), wiki.size()) == 0x11E60398u);
  CHECK(adler32(nullptr, 0) == 1u);
  Bytes abc = text("abc");
  CHECK(adler32(abc.data(), abc.size()) == 0x024D0127u);

  // Both units against the reference at every length up to 80 and on the
  // largest sums, where B reaches 2,139,621,376 before its reduction
  Bytes b = corpus_block(CorpusClass::Random, 31, 0);
  for (size_t n = 0; n <= 80; ++n) {
    uint32_t expected = adler32(b.data(), n);
    CHECK(adler32_byte_unit(b.data(), n) == expected);
    CHECK(adler32_word_unit(b.data(), n) == expected);
  }
  for (size_t n : {4089u, 4093u, 4095u, 4096u}) {
    Bytes ones = repeat(0xFF, n);
    CHECK(adler32_byte_unit(ones.data(), n) == adler32(ones.data(), n));
    CHECK(adler32_word_unit(ones.data(), n) == adler32(ones.data(), n));
    CHECK(adler32_word_unit(b.data(), n) == adler32(b.data(), n));
  }
  Bytes ones = repeat(0xFF, 4096);
  CHECK(adler32(ones.data(), ones.size()) == 0x8161F0E2u);

  // A job longer than 4096 bytes is refused, since B could pass 2^31
  bool refused = false;
  try {
    Bytes longer = repeat(0xFF, 4097);
    adler32_word_unit(longer.data(), longer.size());
  } catch (const std::invalid_argument&) {
    refused = true;
  }
  CHECK(refused);
}

void test_zlib_stream() {
  for (int i = 0; i < 4; ++i) {
    Bytes b = corpus_block(i % 2 ? CorpusClass::Repetitive : CorpusClass::Text, 41, uint64_t(i), 1000 + 777 * i);
    Stream raw = compress(b.data(), b.size(), 3);
    Stream z = compress(b.data(), b.size(), 3, Format::Zlib);
    CHECK(!z.expanded && z.format == Format::Zlib);
    CHECK(z.bytes.size() == raw.bytes.size() + 6 && z.done_bytes == z.bytes.size());
    CHECK(z.bytes[0] == 0x78 && z.bytes[1] == 0x01);
    CHECK(Bytes(z.bytes.begin() + 2, z.bytes.end() - 4) == raw.bytes);
    CHECK(z.adler32 == adler32(b.data(), b.size()));
    CHECK(big_endian(&z.bytes[z.bytes.size() - 4]) == z.adler32);
    CHECK(z.crc32 == raw.crc32);

    Decode d = decode(z.bytes.data(), z.bytes.size(), b.size(), Format::Zlib);
    CHECK(d.code == kCodeOk && d.output == b);
    CHECK(d.trailer == z.adler32 && d.adler32 == z.adler32);
    CHECK(!d.group_timing.empty() && d.group_timing[0].entry_offset == unsigned(kFirstSymbolZlib));
    CHECK(d.verdict_cycle == d.out_last_cycle + 11);
    CHECK(d.verdict_cycle == d.out_last_cycle + kCompareLatency + kZlibCheckLatency);
    CHECK(d.out_last_cycle == d.end_cycle + 4 && d.occupancy == d.end_cycle + 2);

    // The raw decoder rejects the zlib stream at its header, and the zlib
    // decoder a raw stream
    CHECK(decode(z.bytes.data(), z.bytes.size(), b.size()).code != kCodeOk);
    CHECK(decode(raw.bytes.data(), raw.bytes.size(), b.size(), Format::Zlib).code != kCodeOk);
  }
}

void test_zlib_groups() {
  // Eight literals from bit 19: six start in word 0 and two in word 1 with
  // the end code, where the raw stream holds all eight in word 0
  Bytes deflate = build([](BitWriter& w) {
    for (char c : std::string("ABCDEFGH")) put_literal_length(w, uint8_t(c));
  });
  Decode raw = decode(deflate.data(), deflate.size(), 8);
  CHECK(raw.code == kCodeOk);
  CHECK((raw.bytes_per_cycle == std::vector<uint8_t>{8}));
  CHECK(raw.end_cycle == 22 && raw.verdict_cycle == 28);

  Bytes z = zlib_of(deflate, text("ABCDEFGH"));
  Decode d = decode(z.data(), z.size(), 8, Format::Zlib);
  CHECK(d.code == kCodeOk);
  CHECK(d.groups == 2);
  CHECK(d.group_timing.size() == 2);
  if (d.group_timing.size() != 2) return;
  CHECK(d.group_timing[0].entry_offset == 19 && d.group_timing[0].items == 6);
  CHECK(d.group_timing[1].entry_offset == 3 && d.group_timing[1].items == 3);
  CHECK((loop_cycles(d) == std::vector<unsigned>{12, 13}));
  CHECK((d.bytes_per_cycle == std::vector<uint8_t>{6, 2}));
  CHECK(d.decode_cycles == 2);
  CHECK(d.end_cycle == 22);
  CHECK(d.out_last_cycle == 26);
  CHECK(d.verdict_cycle == 37);
  CHECK(d.occupancy == 24);

  // A header failure ends in word 0's group, and its verdict too comes 11
  // cycles after out_last
  z[1] = 0x9C;
  d = decode(z.data(), z.size(), 8, Format::Zlib);
  CHECK(d.code == kCodeZlibHeader);
  CHECK(d.decode_cycles == 0 && d.output.empty());
  CHECK(d.end_cycle == unsigned(kF));
  CHECK(d.verdict_cycle == unsigned(kDecoderLatency + 11));

  // An Adler-32 failure keeps the whole schedule of the accepted stream
  z = zlib_of(deflate, text("ABCDEFGX"));
  d = decode(z.data(), z.size(), 8, Format::Zlib);
  CHECK(d.code == kCodeAdler && d.output == text("ABCDEFGH"));
  CHECK((d.bytes_per_cycle == std::vector<uint8_t>{6, 2}));
  CHECK(d.verdict_cycle == 37);
}

// Shortest text job of the seed whose zlib stream is exactly n + extra bytes
bool boundary_job(long extra, Bytes* job) {
  for (uint64_t index = 0; index < 64; ++index)
    for (size_t n = 8; n <= 400; ++n) {
      Bytes b = corpus_block(CorpusClass::Text, 43, index, n);
      if (long(compress_whole(b.data(), n, 3, Format::Zlib).bytes.size()) == long(n) + extra) {
        *job = b;
        return true;
      }
    }
  return false;
}

void test_zlib_expanded() {
  // Stream of exactly n bytes is kept, one byte longer is stored
  Bytes exact, longer;
  CHECK(boundary_job(0, &exact));
  CHECK(boundary_job(1, &longer));
  Stream kept = compress(exact.data(), exact.size(), 3, Format::Zlib);
  CHECK(!kept.expanded && kept.bytes.size() == exact.size());
  CHECK(!compress(exact.data(), exact.size(), 3).expanded);
  Stream cut = compress(longer.data(), longer.size(), 3, Format::Zlib);
  Stream whole = compress_whole(longer.data(), longer.size(), 3, Format::Zlib);
  CHECK(cut.expanded && cut.bytes.size() == longer.size());
  CHECK(cut.done_bytes == longer.size() + 1);
  CHECK(Bytes(whole.bytes.begin(), whole.bytes.begin() + long(longer.size())) == cut.bytes);

  // The raw stream of the same job fits, the six framing bytes expand it
  CHECK(!compress(longer.data(), longer.size(), 3).expanded);

  // One-byte jobs: 9 bytes of zlib stream, a stored record of 12
  for (int value : {0x00, 0x61, 0xFF}) {
    Bytes one = {uint8_t(value)};
    Stream s = compress(one.data(), 1, 3, Format::Zlib);
    CHECK(s.expanded && s.done_bytes == 9 && s.bytes.size() == 1);
    Bytes stored = zlib_stored_block(one.data(), 1);
    Bytes expected = {0x78, 0x01, 0x01, 0x01, 0x00, 0xFE, 0xFF, uint8_t(value)};
    uint32_t sum = adler32(one.data(), 1);
    for (int shift = 24; shift >= 0; shift -= 8) expected.push_back(uint8_t(sum >> shift));
    CHECK(stored == expected);
  }
}

void test_zlib_records() {
  // Stored record of a 4096-byte random job: 4107 bytes padded to 4112
  Bytes b = corpus_block(CorpusClass::Random, 5, 0);
  Stream s = compress(b.data(), b.size(), 3, Format::Zlib);
  CHECK(s.expanded);
  Outcome outcome;
  outcome.type = stored_record_type(Format::Zlib);
  outcome.flags = 0x02;
  outcome.engine = 3;
  outcome.entry = 9;
  Bytes rec = record(0x12345678u, b.data(), b.size(), s, Decode(), outcome);
  CHECK(rec.size() == 4144);
  if (rec.size() != 4144) return;
  CHECK(rec[0] == 0x05 && rec[2] == 0x02 && rec[3] == 0x93);
  CHECK((rec[4] | rec[5] << 8) == 4107);
  CHECK(rec[12] == uint8_t(s.crc32) && rec[15] == uint8_t(s.crc32 >> 24));
  CHECK(Bytes(rec.begin() + 16, rec.end() - 4112) == Bytes(16, 0));
  Bytes stored = stored_block(b.data(), b.size());
  CHECK(rec[32] == 0x78 && rec[33] == 0x01);
  CHECK(Bytes(rec.begin() + 34, rec.begin() + 34 + 4101) == stored);
  CHECK(big_endian(&rec[32 + 4103]) == adler32(b.data(), b.size()));
  CHECK(Bytes(rec.begin() + 32 + 4107, rec.end()) == Bytes(5, 0));

  // Stream record: the zlib stream whole, with the decode cycles
  b = corpus_block(CorpusClass::Text, 9, 1);
  s = compress(b.data(), b.size(), 3, Format::Zlib);
  Decode d = decode(s.bytes.data(), s.bytes.size(), b.size(), Format::Zlib);
  outcome = Outcome();
  outcome.type = stream_record_type(Format::Zlib);
  rec = record(7, b.data(), b.size(), s, d, outcome);
  CHECK(rec[0] == 0x04);
  CHECK((rec[4] | rec[5] << 8) == int(s.bytes.size()));
  CHECK((rec[18] | rec[19] << 8) == int(d.decode_cycles));
  CHECK(Bytes(rec.begin() + 32, rec.begin() + 32 + long(s.bytes.size())) == s.bytes);
  CHECK(rec.size() == 32 + (s.bytes.size() + 7) / 8 * 8);

  // The trailer starts at every byte offset of a word, in the stream (s mod
  // 8 of the zlib specification's trailer words) and in the stored record
  std::set<size_t> stream_offsets, stored_offsets;
  for (size_t n = 1; n <= 200; ++n) {
    Bytes job = corpus_block(n % 3 ? CorpusClass::Repetitive : CorpusClass::Text, 47, n, 100 + 7 * n);
    Stream z = compress(job.data(), job.size(), 3, Format::Zlib);
    if (!z.expanded) {
      size_t at = z.bytes.size() - 4;
      stream_offsets.insert(at % 8);
      CHECK(big_endian(&z.bytes[at]) == adler32(job.data(), job.size()));
    }
    Bytes zs = zlib_stored_block(job.data(), job.size());
    stored_offsets.insert((zs.size() - 4) % 8);
    CHECK(zs.size() == job.size() + 11);
    CHECK(big_endian(&zs[zs.size() - 4]) == adler32(job.data(), job.size()));
  }
  CHECK(stream_offsets.size() == 8);
  CHECK(stored_offsets.size() == 8);
}

// Record of a job as the tracker resolves it, built by hand
Bytes hand_record(uint32_t id, const Bytes& b, const Stream& stream, const Decode& decode, uint8_t type,
                  uint8_t flags, uint8_t engine, uint8_t first, uint8_t second) {
  Outcome o;
  o.type = type;
  o.flags = flags;
  o.engine = engine;
  o.first_code = first;
  o.second_code = second;
  return record(id, b.data(), b.size(), stream, decode, o);
}

void test_retry_and_fallback() {
  Bytes b = corpus_block(CorpusClass::Text, 53, 2, 2000);
  uint32_t adler = adler32(b.data(), b.size());

  // Passes on the first attempt
  JobRun run = run_job(11, b.data(), b.size(), Format::Zlib, 3, 2, 4);
  Stream z = compress(b.data(), b.size(), 3, Format::Zlib);
  Decode d = decode(z.bytes.data(), z.bytes.size(), b.size(), Format::Zlib);
  CHECK(!run.retried && run.outcome.type == kRecordZlib);
  CHECK(run.record == hand_record(11, b, z, d, 4, 0, 2, 0, 0));

  // A wrong sum in engine 2's slice fails on Adler-32, and the retry on
  // engine 4 returns its own stream with the trailer that was checked
  AttemptFault slice;
  slice.trailer_xor = 0x00010000;
  run = run_job(12, b.data(), b.size(), Format::Zlib, 3, 2, 4, slice);
  CHECK(run.retried && run.first_decode.code == kCodeAdler);
  CHECK(run.outcome.first_code == kCodeAdler && run.outcome.second_code == 0);
  CHECK(run.record == hand_record(12, b, z, d, 4, 0x01, 4, kCodeAdler, 0));
  CHECK(big_endian(&run.record[32 + z.bytes.size() - 4]) == adler);
  CHECK(big_endian(&run.record[32 + z.bytes.size() - 4]) == run.retry_decode.trailer);

  // The same with a retry that fails on a mismatch: the stored record's
  // trailer is computed over the payload, not taken from either attempt
  AttemptFault compare;
  compare.mismatch = true;
  run = run_job(13, b.data(), b.size(), Format::Zlib, 3, 2, 4, slice, compare);
  CHECK(run.outcome.type == kRecordZlibStored && run.outcome.flags == 0x05);
  CHECK(run.outcome.first_code == kCodeAdler && run.outcome.second_code == kCodeMismatch);
  CHECK(run.record == hand_record(13, b, z, Decode(), 5, 0x05, 2, kCodeAdler, kCodeMismatch));
  CHECK(big_endian(&run.record[32 + b.size() + 7]) == adler);
  CHECK(run.first.adler32 != adler);

  // Both attempts with a wrong sum end stored with the right trailer
  run = run_job(14, b.data(), b.size(), Format::Zlib, 3, 2, 4, slice, slice);
  CHECK(run.outcome.second_code == kCodeAdler);
  CHECK(big_endian(&run.record[32 + b.size() + 7]) == adler);

  // A compare difference with a good trailer fails with MISMATCH
  run = run_job(15, b.data(), b.size(), Format::Zlib, 3, 1, 0, compare);
  CHECK(run.outcome.first_code == kCodeMismatch && run.outcome.type == kRecordZlib);
  CHECK(run.outcome.engine == 0);

  // Raw jobs resolve as in release 1
  Stream raw = compress(b.data(), b.size(), 3);
  Decode raw_decode = decode(raw.bytes.data(), raw.bytes.size(), b.size());
  run = run_job(16, b.data(), b.size(), Format::Raw, 3, 5, 1, compare);
  CHECK(run.record == hand_record(16, b, raw, raw_decode, 1, 0x01, 1, kCodeMismatch, 0));
  run = run_job(17, b.data(), b.size(), Format::Raw, 3, 5, 1, compare, compare);
  CHECK(run.record == hand_record(17, b, raw, Decode(), 2, 0x05, 5, kCodeMismatch, kCodeMismatch));
  Bytes r = corpus_block(CorpusClass::Random, 53, 3, 300);
  run = run_job(18, r.data(), r.size(), Format::Zlib, 3, 0, 1);
  CHECK(run.outcome.type == kRecordZlibStored && run.outcome.flags == 0x02 && !run.retried);
  CHECK(run.record.size() == 32 + (300 + 11 + 7) / 8 * 8);
}

// Packer bits at a job's end: the last item and the bits of its word before it
void test_end_words() {
  Bytes one = text("A");
  Stream raw = compress_whole(one.data(), one.size(), 3, Format::Raw);
  Stream z = compress_whole(one.data(), one.size(), 3, Format::Zlib);
  CHECK(raw.end_bits == 3 + 8 + 7 && end_words(raw) == 1);
  CHECK(z.end_bits == 16 + 3 + 8 + 7 && end_words(z) == 2);
  Bytes two = text("AB");
  raw = compress_whole(two.data(), two.size(), 3, Format::Raw);
  z = compress_whole(two.data(), two.size(), 3, Format::Zlib);
  CHECK(raw.end_bits == 11 + 8 + 7 && end_words(raw) == 1);
  CHECK(z.end_bits == 27 + 8 + 7 && end_words(z) == 2);
  z.expanded = true;
  CHECK(end_words(z) == 0);

  // 62 literal bits and then a 28-bit match: 97 bits, three words with the trailer
  Bytes b;
  for (int i = 0; i < 2400; ++i) b.push_back(uint8_t((i * 37 + i / 144) % 144));
  size_t prefix = b.size();
  Bytes head(b.begin(), b.begin() + 140);
  b.insert(b.end(), head.begin(), head.end());
  Stream s = compress_whole(b.data(), b.size(), 3, Format::Zlib);
  CHECK(s.matches >= 1);
  unsigned held = s.end_bits;
  for (size_t k = 0; k < prefix && held != 97; ++k) {
    b[k * 7 % prefix] = uint8_t(144 + k % 100);
    std::copy(b.begin(), b.begin() + 140, b.begin() + long(prefix));
    s = compress_whole(b.data(), b.size(), 3, Format::Zlib);
    held = s.end_bits;
  }
  CHECK(held == 97 && end_words(s) == 3);
}

// A stream bit of a zlib job inverted before the decoder: a flip that leaves
// a valid Deflate stream with other output fails the Adler-32 check as well,
// and is reported as MISMATCH; a flip in the trailer alone stays ADLER; a
// Deflate error keeps its own code
void test_failing_code() {
  Bytes b = corpus_block(CorpusClass::Text, 53, 4, 1500);
  Stream z = compress(b.data(), b.size(), 3, Format::Zlib);
  Decode good = decode(z.bytes.data(), z.bytes.size(), b.size(), Format::Zlib);
  CHECK(failing_code(good, b.data(), b.size()) == kCodeOk);
  CHECK(failing_code(good, b.data(), b.size(), true) == kCodeMismatch);

  int body_flip = -1, deflate_flip = -1;
  size_t body_bits = 8 * (z.bytes.size() - size_t(kZlibTrailerBytes));
  for (size_t bit = 8 * size_t(kZlibHeaderBytes) + 64; bit < body_bits && (body_flip < 0 || deflate_flip < 0); ++bit) {
    Bytes flipped = z.bytes;
    flipped[bit / 8] ^= uint8_t(1u << (bit % 8));
    Decode d = decode(flipped.data(), flipped.size(), b.size(), Format::Zlib);
    if (d.code == kCodeAdler && d.output != b && body_flip < 0) body_flip = int(bit);
    if (d.code != kCodeOk && d.code != kCodeAdler && deflate_flip < 0) deflate_flip = int(bit);
  }
  CHECK(body_flip >= 0 && deflate_flip >= 0);

  AttemptFault flip;
  flip.flip_bit = body_flip;
  JobRun run = run_job(21, b.data(), b.size(), Format::Zlib, 3, 1, 2, flip);
  CHECK(run.first_decode.code == kCodeAdler && run.first_decode.output != b);
  CHECK(run.outcome.first_code == kCodeMismatch && run.outcome.type == kRecordZlib);
  CHECK(run.record == hand_record(21, b, z, good, 4, 0x01, 2, kCodeMismatch, 0));

  // The same flip on the retry too: a zlib stored record with two MISMATCH codes
  run = run_job(22, b.data(), b.size(), Format::Zlib, 3, 1, 2, flip, flip);
  CHECK(run.record == hand_record(22, b, z, Decode(), 5, 0x05, 1, kCodeMismatch, kCodeMismatch));

  AttemptFault trailer;
  trailer.flip_bit = int(8 * z.bytes.size() - 3);
  run = run_job(23, b.data(), b.size(), Format::Zlib, 3, 1, 2, trailer);
  CHECK(run.first_decode.output == b && run.outcome.first_code == kCodeAdler);

  AttemptFault deflate;
  deflate.flip_bit = deflate_flip;
  run = run_job(24, b.data(), b.size(), Format::Zlib, 3, 1, 2, deflate);
  CHECK(run.outcome.first_code == run.first_decode.code && run.first_decode.code != kCodeAdler);
  CHECK(run.outcome.first_code != kCodeMismatch && run.outcome.first_code != kCodeOk);

  // A wrong slice sum with a forced compare difference on the same attempt
  AttemptFault both;
  both.trailer_xor = 0x00000100;
  both.mismatch = true;
  run = run_job(25, b.data(), b.size(), Format::Zlib, 3, 1, 2, both);
  CHECK(run.first_decode.code == kCodeAdler && run.outcome.first_code == kCodeMismatch);

  // A raw job with the same flip keeps the decoder's code or MISMATCH
  Stream raw = compress(b.data(), b.size(), 3);
  AttemptFault raw_flip;
  raw_flip.flip_bit = body_flip - 8 * kZlibHeaderBytes;
  run = run_job(26, b.data(), b.size(), Format::Raw, 3, 1, 2, raw_flip);
  Bytes flipped = raw.bytes;
  flipped[size_t(raw_flip.flip_bit / 8)] ^= uint8_t(1u << (raw_flip.flip_bit % 8));
  Decode raw_decode = decode(flipped.data(), flipped.size(), b.size());
  CHECK(run.outcome.first_code == (raw_decode.code != kCodeOk ? raw_decode.code : uint8_t(kCodeMismatch)));
}

void test_zlib_schedule() {
  // zlib verdicts come 9 cycles after the raw ones, with the same starts
  ScheduleJob fast;
  fast.length = 4096;
  fast.stream_bytes = 2806;
  fast.decode_cycles = 546;
  fast.end_cycle = kF + 545;
  ScheduleJob zlib = fast;
  zlib.zlib = true;
  ScheduleResult raw_run = run_schedule(std::vector<ScheduleJob>(96, fast));
  ScheduleResult zlib_run = run_schedule(std::vector<ScheduleJob>(96, zlib));
  CHECK(zlib_run.window_stalls == 0);
  CHECK(zlib_run.start_cycles == raw_run.start_cycles);
  for (size_t i = 0; i < 96; ++i)
    CHECK(zlib_run.verdict_cycles[i] == zlib_run.start_cycles[i] + zlib.end_cycle + 4 + 11);

  // Stored records of n + 11 bytes, each final word held for the trailer
  ScheduleJob stored;
  stored.length = 4096;
  stored.stream_bytes = 4096;
  stored.expanded = true;
  ScheduleJob zlib_stored = stored;
  zlib_stored.zlib = true;
  ScheduleResult raw_stored = run_schedule(std::vector<ScheduleJob>(96, stored));
  ScheduleResult z_stored = run_schedule(std::vector<ScheduleJob>(96, zlib_stored));
  CHECK(z_stored.window_stalls == 0);
  CHECK(raw_stored.result_words_all == 96 * 517 && z_stored.result_words_all == 96 * 518);
  CHECK(raw_stored.result_blocked == 0);
  uint64_t window = z_stored.window_end - z_stored.window_start;
  double load = 8.0 * double(z_stored.result_words) / double(window);
  CHECK(load > 6.0 && load < 6.15);
  CHECK(z_stored.result_blocked >= 8 * (z_stored.result_words / 518) &&
        z_stored.result_blocked <= 8 * (z_stored.result_words / 518 + 1));

  // A lone zlib stored record is offered as a raw one, and its entry is
  // free one cycle after the final word that waited for the trailer
  z_stored = run_schedule(std::vector<ScheduleJob>(1, zlib_stored));
  CHECK(z_stored.record_cycles[0] == z_stored.done_cycles[0] + 2);
  CHECK(z_stored.release_cycles[0] == z_stored.record_cycles[0] + 518 + 8);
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
  test_adler();
  test_zlib_stream();
  test_zlib_groups();
  test_zlib_expanded();
  test_zlib_records();
  test_retry_and_fallback();
  test_failing_code();
  test_end_words();
  test_zlib_schedule();
  std::printf("model_tests: %d checks, %d failed\n", checks, failures);
  return failures ? 1 : 0;
}
