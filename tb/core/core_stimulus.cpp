// ============================================================================
// core_stimulus.cpp
// Job sets for the core testbench
// ============================================================================
#include "core_stimulus.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <random>

namespace core_tb {

using verify_model::CorpusClass;
using verify_model::corpus_block;

namespace {

const CorpusClass kClasses[] = {CorpusClass::Text, CorpusClass::Repetitive, CorpusClass::Random};

uint32_t job_id(uint64_t seed, size_t index) {
  return uint32_t((index + 1) * 0x9E3779B1u) ^ uint32_t(seed * 0x85EBCA77u);
}

// Format of each job added: raw, zlib, or drawn from the job identifier
std::string g_formats = "raw";

Format drawn_format(uint32_t id) {
  if (g_formats == "zlib") return Format::Zlib;
  if (g_formats == "mix") return ((id * 0x2545F491u) >> 29) & 1 ? Format::Zlib : Format::Raw;
  return Format::Raw;
}

void add(Scenario& s, uint64_t seed, Bytes source, bool ends_long_match = false) {
  uint32_t id = job_id(seed, s.jobs.size());
  Job job = make_job(id, std::move(source), drawn_format(id));
  job.ends_long_match = ends_long_match;
  s.jobs.push_back(std::move(job));
}

void add_format(Scenario& s, uint64_t seed, Bytes source, Format format) {
  s.jobs.push_back(make_job(job_id(seed, s.jobs.size()), std::move(source), format));
}

Bytes block(CorpusClass cls, uint64_t seed, uint64_t index, size_t length) {
  return corpus_block(cls, seed, index, length);
}

}  // namespace

CorpusSet corpus_set(const std::string& name, const std::string& path) {
  FILE* f = fopen(path.c_str(), "r");
  if (!f) {
    fprintf(stderr, "cannot read %s\n", path.c_str());
    exit(2);
  }
  char line[512];
  while (fgets(line, sizeof line, f)) {
    char keyword[16], set[32];
    unsigned long long seed;
    unsigned blocks, length;
    if (sscanf(line, "%15s %31s %llx %u %u", keyword, set, &seed, &blocks, &length) == 5 &&
        std::string(keyword) == "set" && name == set) {
      fclose(f);
      CorpusSet c;
      c.seed = seed;
      c.blocks = blocks;
      c.length = length;
      c.cls = name == "text" ? CorpusClass::Text
              : name == "repetitive" ? CorpusClass::Repetitive
                                     : CorpusClass::Random;
      return c;
    }
  }
  fclose(f);
  fprintf(stderr, "no set %s in %s\n", name.c_str(), path.c_str());
  exit(2);
}

// A prefix without the fill byte, then 259 fill bytes: byte 0 of the run is a
// literal and the next 258 are one match that ends the job, whatever the head
// table holds.
Bytes run_ending_block(uint64_t seed, size_t prefix, uint8_t fill) {
  Bytes b = corpus_block(CorpusClass::Text, seed, 7, prefix);
  for (auto& c : b)
    if (c == fill) c = uint8_t(fill ^ 0x55);
  b.insert(b.end(), 259, fill);
  return b;
}

std::vector<std::string> ci_scenarios() {
  return {"lengths",   "classes",      "long_open", "long_end",  "short_after_long",
          "full_rate", "result_stall", "faults",    "retry_load", "core_reset",
          "retry_deadlock", "done_burst"};
}

// Model decode of the stream an attempt hands the decoder: the bit at
// FAULT_STREAM's position inverted by a stream flip, and bit 0 of the trailer
// by the ADLER fault
static verify_model::Decode attempt_decode(const Job& job, bool flip, uint32_t position, bool slice) {
  Bytes stream = job.stream.bytes;
  size_t byte = (position & 0x1FF) * 8 + ((position >> 16) & 0x3F) / 8;
  if (flip && byte < stream.size()) stream[byte] ^= uint8_t(1u << (((position >> 16) & 0x3F) % 8));
  if (slice && job.format == Format::Zlib) stream.back() ^= 0x01;
  return verify_model::decode(stream.data(), stream.size(), job.source.size(), job.format);
}

// First failure code of an attempt whose stream has one bit flipped on its way
// to the decoder, by the model's rule
uint8_t flipped_stream_code(const Job& job, uint32_t word, uint32_t bit) {
  if (word * 8 + bit / 8 >= job.stream.bytes.size()) return 0;
  verify_model::Decode d = attempt_decode(job, true, word | (bit << 16), false);
  return verify_model::failing_code(d, job.source.data(), job.source.size());
}

// FAULT_STREAM position of the first body bit from word from_word on whose
// flip leaves a stream without a Deflate error that decodes to other bytes,
// so that the decoder reports ADLER for a zlib job
static uint32_t other_output_flip(const Job& job, uint32_t from_word) {
  size_t body_bits = 8 * (job.stream.bytes.size() - size_t(verify_model::kZlibTrailerBytes));
  for (size_t bit = size_t(from_word) * 64; bit < body_bits; bit++) {
    uint32_t position = uint32_t(bit / 64) | uint32_t(bit % 64) << 16;
    verify_model::Decode d = attempt_decode(job, true, position, false);
    if (d.code == verify_model::kCodeAdler && d.output != job.source) return position;
  }
  fprintf(stderr, "no stream flip of job %08x gives other output with ADLER\n", job.id);
  exit(2);
}

namespace {

// Outcome of a job in a fault episode. Where no staging fault is armed, the
// decoder's code and verdict cycle of each attempt and the tracker's code
// are checked as well.
void expect_outcome(Job& job, uint32_t arm, uint32_t stream, uint32_t rearm, uint8_t type,
                    uint8_t code, uint8_t flags, uint8_t first, uint8_t second) {
  if (type == verify_model::kRecordDeflate) type = verify_model::stream_record_type(job.format);
  if (type == verify_model::kRecordStored) type = verify_model::stored_record_type(job.format);
  job.outcome.type = type;
  job.outcome.code = code;
  job.outcome.flags = flags;
  job.outcome.first_code = first;
  job.outcome.second_code = second;
  const uint32_t staging = kFaultCompareParity | kFaultRetryParity | kFaultStoredParity | kFaultEvenCorruption;
  if (job.stream.expanded || ((arm | rearm) & staging)) return;
  job.check_attempts = true;
  job.attempt_decode[0] = attempt_decode(job, arm & kFaultStreamFlip, stream, arm & kFaultAdlerSlice);
  job.attempt_decode[1] = attempt_decode(job, rearm & kFaultStreamFlip, stream, false);
  job.attempt_code[0] = first;
  job.attempt_code[1] = second;
}

void episode(Scenario& s, const std::string& name, uint32_t arm, uint32_t stream,
             uint32_t rearm, uint8_t type, uint8_t code, uint8_t flags, uint8_t first,
             uint8_t second, bool abort_allowed) {
  Job& job = s.jobs.back();
  expect_outcome(job, arm, stream, rearm, type, code, flags, first, second);
  job.abort_allowed = abort_allowed;
  Episode e;
  e.name = name;
  e.jobs.push_back(s.jobs.size() - 1);
  e.arm = arm;
  e.stream = stream;
  e.rearm = rearm;
  s.episodes.push_back(e);
}

void plain_episode(Scenario& s, const std::string& name) {
  Episode e;
  e.name = name;
  e.jobs.push_back(s.jobs.size() - 1);
  s.episodes.push_back(e);
}

// Blocks of a corpus file's set, in the order the model's rate table uses
void corpus_jobs(Scenario& s, uint64_t seed, const std::string& set, const std::string& path,
                 unsigned scale) {
  CorpusSet corpus = corpus_set(set, path);
  unsigned count = std::min<unsigned>(scale > 1 ? scale : corpus.blocks, corpus.blocks);
  for (unsigned i = 0; i < count; i++) {
    Bytes b;
    if (set == "mix") {
      CorpusClass cls;
      b = verify_model::corpus_mix_block(corpus.seed, i, &cls, corpus.length);
    } else {
      b = block(corpus.cls, corpus.seed, i, corpus.length);
    }
    add(s, seed, std::move(b));
  }
  s.warmup_jobs = 12;
  s.rates = true;
}

}  // namespace

// Source of exactly length bytes whose whole zlib stream is stream_bytes long:
// random 8-bit literals, with a run at the front and some 9-bit literals to
// set the length
static Bytes zlib_stream_of(uint64_t seed, size_t length, size_t stream_bytes) {
  std::mt19937_64 random(seed);
  Bytes base(length);
  for (auto& b : base) b = uint8_t(random() % 144);
  for (size_t run = 0; run < length / 2; run++)
    for (size_t nine = 0; nine < 24; nine++) {
      Bytes b = base;
      std::fill(b.begin(), b.begin() + run, uint8_t('#'));
      for (size_t k = 0; k < nine; k++) b[run + 1 + k * 5] = uint8_t(0xC0 + k);
      verify_model::Stream whole = verify_model::compress_whole(b.data(), b.size(), kMinMatch,
                                                                Format::Zlib);
      if (whole.done_bytes == stream_bytes) return b;
    }
  fprintf(stderr, "no %zu-byte source gives a zlib stream of %zu bytes\n", length, stream_bytes);
  exit(2);
}

// A zlib job whose last symbol is a match of 131 to 257 bytes at a distance
// above 2048, 28 bits with its extra bits, starting at bit 62 or 63 of a
// stream word. The packer then holds 97 or 98 bits with the end-of-block
// code, and with the trailer the job ends in three words. Literals below 144
// are 8 bits long, and each one from 144 up moves the match start by a bit.
static Bytes three_word_end(uint64_t seed) {
  std::mt19937_64 random(seed);
  for (int tries = 0; tries < 200; tries++) {
    size_t prefix = 2100 + random() % 1700;
    size_t length = 131 + random() % (std::min<size_t>(257, 4096 - prefix) - 130);
    Bytes b(prefix);
    for (auto& c : b) c = uint8_t(random() % 144);
    for (int nine = 0; nine < 64; nine++) {
      Bytes job(prefix + length);
      std::copy(b.begin(), b.end(), job.begin());
      std::copy(b.begin(), b.begin() + long(length), job.begin() + long(prefix));
      verify_model::Stream z = verify_model::compress(job.data(), job.size(), kMinMatch, Format::Zlib);
      if (verify_model::end_words(z) == 3) return job;
      b[random() % prefix] = uint8_t(144 + random() % 112);
    }
  }
  fprintf(stderr, "no zlib job found whose end takes three words\n");
  exit(2);
}

Scenario build_scenario(const std::string& name, uint64_t seed, unsigned scale,
                        const std::string& formats) {
  if (formats != "raw" && formats != "zlib" && formats != "mix") {
    fprintf(stderr, "formats are raw, zlib or mix, not %s\n", formats.c_str());
    exit(2);
  }
  g_formats = formats;
  Scenario s;
  s.name = name;
  std::mt19937_64 random(seed ^ 0xC0DEC0DEull);
  if (scale == 0) scale = 1;

  if (name == "lengths") {
    // Every length to 16, the word and match edges, then random lengths
    std::vector<size_t> lengths;
    for (size_t n = 1; n <= 16; n++) lengths.push_back(n);
    for (size_t n : {17, 31, 32, 33, 63, 64, 65, 127, 128, 129, 255, 256, 257, 258, 259, 260,
                     511, 512, 513, 1000, 1023, 1024, 1025, 2047, 2048, 2049, 3000, 4088,
                     4095, 4096})
      lengths.push_back(n);
    for (unsigned i = 0; i < 20 * scale; i++) lengths.push_back(1 + random() % 4096);
    for (size_t i = 0; i < lengths.size(); i++)
      add(s, seed, block(kClasses[i % 3], seed, i, lengths[i]));
    s.result_stall = 0.25;
    s.job_gap = 0.1;
  } else if (name == "classes") {
    for (unsigned i = 0; i < 4 * scale; i++)
      for (auto cls : kClasses) add(s, seed, block(cls, seed, 100 + i, 4096));
  } else if (name == "long_open") {
    // Runs and short periods at job start give a 258-byte match at position 1 to 3
    add(s, seed, Bytes(4096, 'a'));
    add(s, seed, Bytes(259, 0x00));
    add(s, seed, Bytes(260, 0xFF));
    for (unsigned period : {1u, 2u, 3u, 7u}) {
      Bytes b = block(CorpusClass::Text, seed, 200 + period, 4096);
      for (size_t k = period; k < 600; k++) b[k] = b[k % period];
      add(s, seed, b);
    }
    for (unsigned i = 0; i < 6 * scale; i++) {
      Bytes b = block(kClasses[i % 3], seed, 300 + i, 1 + random() % 4096);
      size_t run = std::min<size_t>(b.size(), 300);
      std::fill(b.begin(), b.begin() + run, uint8_t(i));
      add(s, seed, b);
    }
  } else if (name == "long_end") {
    // Equal lengths finish together, so grants follow one another closely
    for (unsigned i = 0; i < 12 * scale; i++)
      add(s, seed, run_ending_block(seed + i, 257 + (i % 6), uint8_t('#' + i % 5)), true);
    s.cover = "grant_after_long_match";
  } else if (name == "short_after_long") {
    for (unsigned round = 0; round < 2 * scale; round++) {
      for (unsigned e = 0; e < 6; e++)
        add(s, seed, block(kClasses[e % 3], seed, 400 + round * 12 + e, 4096));
      for (unsigned e = 0; e < 6; e++)
        add(s, seed, block(kClasses[(e + 1) % 3], seed, 406 + round * 12 + e, 1 + e * 7));
    }
    s.cover = "short_after_long";
  } else if (name == "full_rate") {
    for (unsigned i = 0; i < 24 * scale; i++)
      add(s, seed, block(kClasses[i % 3], seed, 500 + i, 4096));
    s.warmup_jobs = 6;
    s.rates = true;
  } else if (name == "result_stall") {
    for (unsigned i = 0; i < 30 * scale; i++)
      add(s, seed, block(kClasses[(i / 2) % 3], seed, 600 + i, 1 + random() % 4096));
    s.result_stall = 0.6;
  } else if (name == "faults") {
    // One job per episode, so the armed fault can only hit that job
    const uint32_t flip_word = 2, flip_bit = 13, second_word = 1, second_bit = 3;
    const uint8_t stored = 2, error = 3, deflate = 1;
    const uint8_t retried = 1, expanded = 2, fallback = 4;
    Bytes text = block(CorpusClass::Text, seed, 700, 4096);
    auto text_job = [&](size_t length) {
      add(s, seed, Bytes(text.begin(), text.begin() + length));
      return &s.jobs.back();
    };

    text_job(900);
    plain_episode(s, "clean");
    text_job(2000);
    episode(s, "mismatch", kFaultMismatch, 0, 0, deflate, 0, retried, 0x10, 0, false);
    Job* j = text_job(4096);
    uint8_t flip = flipped_stream_code(*j, flip_word, flip_bit);
    episode(s, "stream flip", kFaultStreamFlip, flip_word | (flip_bit << 16), 0, deflate, 0,
            retried, flip, 0, false);
    j = text_job(3000);
    uint8_t second = flipped_stream_code(*j, second_word, second_bit);
    episode(s, "mismatch then stream flip", kFaultMismatch, second_word | (second_bit << 16),
            kFaultStreamFlip, stored, 0, retried | fallback, 0x10, second, false);
    text_job(1500);
    episode(s, "compare parity", kFaultCompareParity, 0, 0, error, 0x20, 0, 0, 0, false);
    text_job(2500);
    episode(s, "mismatch and retry parity", kFaultMismatch | kFaultRetryParity, 0, 0, error,
            0x20, retried, 0x10, 0, false);
    text_job(2200);
    episode(s, "mismatch and even corruption", kFaultMismatch | kFaultEvenCorruption, 0, 0,
            error, 0x21, retried, 0x10, 0, false);
    add(s, seed, block(CorpusClass::Random, seed, 701, 4096));
    episode(s, "stored parity", kFaultStoredParity, 0, 0, error, 0x20, expanded, 0, 0, true);
    add(s, seed, block(CorpusClass::Random, seed, 702, 4096));
    episode(s, "stored even corruption", kFaultEvenCorruption, 0, 0, error, 0x21, expanded, 0,
            0, true);
    add(s, seed, block(CorpusClass::Random, seed, 703, 3000));
    plain_episode(s, "clean stored");
    text_job(4096);
    plain_episode(s, "clean after faults");
    if (flip == 0 || second == 0) {
      fprintf(stderr, "faults: a planted stream flip does not fail the stream\n");
      exit(2);
    }
  } else if (name == "retry_load") {
    // Mismatches armed one after another while every engine is busy
    for (unsigned i = 0; i < 36 * scale; i++)
      add(s, seed, block(kClasses[i % 2], seed, 800 + i, 4096));
    s.random_mismatches = 12 * scale;
  } else if (name == "retry_deadlock") {
    // Five long first attempts fail on engines 1 to 5 and their retries take
    // engines 0 to 4 in turn. One short job is sent after each retry starts,
    // so each of those engines holds a first attempt behind its retry. Engine 5
    // then turns short jobs over alone, and their retries, which cannot go back
    // to it, wait until every entry holds a failed job. The random blocks
    // expand and keep the long jobs off engine 0 and off each other's engine.
    auto text = [&](unsigned i) { add(s, seed, block(CorpusClass::Text, seed, 1000 + i, 4096)); };
    auto random_block = [&](unsigned i, size_t length) {
      add(s, seed, block(CorpusClass::Random, seed, 1100 + i, length));
    };
    random_block(0, 3072);
    text(0);
    random_block(1, 64);
    random_block(2, 64);
    for (unsigned pair = 0; pair < 2; pair++) {
      text(1 + 2 * pair);
      text(2 + 2 * pair);
      random_block(3 + 2 * pair, 64);
      random_block(4 + 2 * pair, 64);
    }
    s.release_job = s.jobs.size();
    s.release_retries = 5;
    for (unsigned i = 0; i < 28 * scale; i++)
      add(s, seed, block(CorpusClass::Repetitive, seed, 1200 + i, 64 + 64 * (i % 2)));
    s.held_mismatches = 16;
    s.cover = "retry_deadlock";
  } else if (name == "done_burst") {
    // Loaded in the order long 0, long 1, short 0, long 2, short 1 and so on.
    // Each long job goes to the next engine, because the engine loaded just
    // before has not started yet, and each short job goes behind the long job
    // on the engine before. A long job is shorter than the one before by the
    // cycles its load ends later, less the stagger, so the six last bytes
    // fall in one cycle (stagger 0) or a cycle apart (stagger 1).
    // The long jobs' data does not follow the run's seed, because the last
    // byte to done delay depends on it, and with this data all six done
    // events of the first round fall in one cycle too.
    // Under mixed formats each round's long jobs share one format, because a
    // zlib job's done event comes later than a raw job's of the same length
    // and a drawn mix would spread the six done events over several cycles.
    const uint64_t data_seed = 5;
    auto burst = [&](const std::string& round, unsigned index, unsigned stagger, Format mixed) {
      const Format format = g_formats == "mix" ? mixed : drawn_format(0);
      size_t lengths[6];
      lengths[5] = 1000;
      for (int k = 4; k >= 0; k--)
        lengths[k] = lengths[k + 1] + (k == 0 ? 2 : 5) + (lengths[k + 1] + 7) / 8 - stagger;
      Bytes tail = block(CorpusClass::Text, data_seed, index + 99, 64);
      Episode e;
      e.name = round;
      auto long_job = [&](unsigned k) {
        Bytes b = block(CorpusClass::Text, data_seed, index + k, lengths[k]);
        std::copy(tail.begin(), tail.end(), b.end() - 64);
        add_format(s, seed, b, format);
        e.jobs.push_back(s.jobs.size() - 1);
      };
      auto short_job = [&](unsigned k) {
        add(s, seed, block(kClasses[k % 3], seed, index + 10 + k, 1));
        e.jobs.push_back(s.jobs.size() - 1);
      };
      long_job(0);
      for (unsigned k = 1; k < 6; k++) {
        long_job(k);
        short_job(k - 1);
      }
      short_job(5);
      s.episodes.push_back(e);
    };
    burst("last bytes in one cycle", 1300, 0, Format::Raw);
    burst("last bytes a cycle apart", 1400, 1, Format::Zlib);
    s.cover = "done_burst";
  } else if (name == "core_reset") {
    // Jobs in flight when the core is reset are lost, and the second episode
    // starts in the first cycle after the reset
    Episode before, after;
    before.name = "before reset";
    after.name = "after reset";
    for (unsigned i = 0; i < 24; i++) {
      add(s, seed, block(kClasses[i % 3], seed, 900 + i, 256 + random() % 3841));
      before.jobs.push_back(s.jobs.size() - 1);
    }
    for (unsigned i = 0; i < 12; i++) {
      add(s, seed, block(kClasses[i % 3], seed, 950 + i, 1 + random() % 4096));
      after.jobs.push_back(s.jobs.size() - 1);
    }
    s.episodes = {before, after};
    s.result_stall = 0.3;
    s.reset_at = 6000;
    s.reset_cycles = 8;
  } else if (name == "zlib_edges") {
    // One-byte jobs, streams of exactly n and n + 1 bytes, stored records
    // with n mod 8 from 0 to 7, and text jobs with the trailer at every byte
    // offset of a word, back to back with short jobs of both formats
    add_format(s, seed, Bytes(1, 'Z'), Format::Zlib);
    add_format(s, seed, Bytes(1, 'R'), Format::Raw);
    add_format(s, seed, zlib_stream_of(seed, 4096, 4096), Format::Zlib);
    add_format(s, seed, zlib_stream_of(seed + 1, 4096, 4097), Format::Zlib);
    add_format(s, seed, zlib_stream_of(seed + 2, 300, 300), Format::Zlib);
    add_format(s, seed, zlib_stream_of(seed + 3, 300, 301), Format::Zlib);
    for (size_t k = 0; k < 8; k++)
      add_format(s, seed, block(CorpusClass::Random, seed, 1300 + k, 4096 - k), Format::Zlib);
    bool offsets[8] = {};
    for (unsigned i = 0, found = 0; found < 8 && i < 4000; i++) {
      size_t length = 200 + random() % 3897;
      Bytes b = block(CorpusClass::Text, seed, 1400 + i, length);
      verify_model::Stream z = verify_model::compress(b.data(), b.size(), kMinMatch, Format::Zlib);
      size_t offset = (z.bytes.size() - 4) % 8;
      if (z.expanded || offsets[offset]) continue;
      offsets[offset] = true;
      found++;
      add_format(s, seed, std::move(b), Format::Zlib);
      for (unsigned e = 0; e < 2; e++)
        add_format(s, seed, block(CorpusClass::Text, seed, 1500 + i * 2 + e, 1 + random() % 8),
                   e ? Format::Zlib : Format::Raw);
    }
    for (bool hit : offsets)
      if (!hit) {
        fprintf(stderr, "zlib_edges: no text job puts the trailer at every byte offset\n");
        exit(2);
      }
    // Job ends of three words, one with a one-byte zlib job right behind it
    add_format(s, seed, three_word_end(seed), Format::Zlib);
    add_format(s, seed, Bytes(1, 'E'), Format::Zlib);
    add_format(s, seed, three_word_end(seed + 1), Format::Zlib);
    s.result_stall = 0.2;
    s.cover = "three_word_end";
  } else if (name == "zlib_faults") {
    // Adler-32 differences on zlib jobs: a trailer bit flipped on its way to
    // the decoder, and a wrong sum from an engine slice, each failing the
    // first attempt and then the retry as well
    const uint8_t stored = 2, deflate = 1, retried = 1, fallback = 4, adler = 0x0F;
    Bytes text = block(CorpusClass::Text, seed, 1600, 4096);
    auto zlib_job = [&](size_t length) {
      add_format(s, seed, Bytes(text.begin(), text.begin() + length), Format::Zlib);
      return &s.jobs.back();
    };
    zlib_job(1200);
    plain_episode(s, "clean zlib");
    Job* j = zlib_job(3001);
    uint32_t last_word = uint32_t((j->stream.bytes.size() - 1) / 8);
    uint32_t trailer_bit = uint32_t(((j->stream.bytes.size() - 1) % 8) * 8 + 2);
    if (flipped_stream_code(*j, last_word, trailer_bit) != adler) {
      fprintf(stderr, "zlib_faults: the trailer flip does not give ADLER\n");
      exit(2);
    }
    episode(s, "trailer flip", kFaultStreamFlip, last_word | (trailer_bit << 16), 0, deflate, 0,
            retried, adler, 0, false);
    j = zlib_job(2500);
    last_word = uint32_t((j->stream.bytes.size() - 1) / 8);
    trailer_bit = uint32_t(((j->stream.bytes.size() - 1) % 8) * 8 + 5);
    episode(s, "trailer flip twice", kFaultStreamFlip, last_word | (trailer_bit << 16),
            kFaultStreamFlip, stored, 0, retried | fallback, adler, adler, false);
    // A lone job on an idle core starts on engine 0, and its retry runs on
    // another engine, so the slice fault is aimed at engine 0. The flip of
    // the retry is armed once the retry has been loaded, after the first
    // attempt's grant.
    zlib_job(4096);
    episode(s, "slice sum", kFaultAdlerSlice, 0, 0, deflate, 0, retried, adler, 0, false);
    s.episodes.back().fault_engine = 0;
    s.episodes.back().fault_job = s.jobs.size() - 1;
    j = zlib_job(3500);
    last_word = uint32_t((j->stream.bytes.size() - 1) / 8);
    trailer_bit = uint32_t(((j->stream.bytes.size() - 1) % 8) * 8);
    episode(s, "slice sum, then the retry flipped", kFaultAdlerSlice, last_word | (trailer_bit << 16),
            kFaultStreamFlip, stored, 0, retried | fallback, adler, adler, false);
    s.episodes.back().fault_engine = 0;
    s.episodes.back().fault_job = s.jobs.size() - 1;
    s.episodes.back().rearm_on_retry = true;

    // A flip in the Deflate body that the decoder accepts with other output,
    // so its Adler-32 differs too: MISMATCH, not ADLER. Then the same on a
    // retry after a forced mismatch, and ADLER with a forced mismatch on one
    // attempt.
    const uint8_t mismatch = 0x10;
    j = zlib_job(2800);
    uint32_t other = other_output_flip(*j, 1);
    episode(s, "stream flip, other output", kFaultStreamFlip, other, 0, deflate, 0, retried, mismatch, 0,
            false);
    j = zlib_job(2000);
    other = other_output_flip(*j, 3);
    episode(s, "mismatch then stream flip, other output", kFaultMismatch, other, kFaultStreamFlip, stored, 0,
            retried | fallback, mismatch, mismatch, false);
    zlib_job(1800);
    episode(s, "slice sum and mismatch", kFaultAdlerSlice | kFaultMismatch, 0, 0, deflate, 0, retried,
            mismatch, 0, false);
    s.episodes.back().fault_engine = 0;
    s.episodes.back().fault_job = s.jobs.size() - 1;
    zlib_job(4096);
    plain_episode(s, "clean after faults");
  } else if (name == "zlib_engines") {
    // The ADLER fault on each engine in turn. Each engine below the target
    // holds a 4 KB raw job and a short raw job behind it, which cannot start
    // before the first ends. The dispatcher passes over such an engine, so
    // the zlib job is the target engine's next first attempt, and its retry
    // runs on another engine and passes. The short job waits until the long
    // one has started, because the dispatcher passes over an engine whose
    // job has not started yet. The order of the engines takes every bit of
    // FAULT_ENGINE both ways.
    const uint8_t deflate = 1, retried = 1, adler = 0x0F;
    Bytes text = block(CorpusClass::Text, seed, 1700, 4096);
    for (int target : {5, 2, 4, 1, 3, 0}) {
      Episode e;
      e.name = "slice sum on engine " + std::to_string(target);
      for (int busy = 0; busy < target; busy++) {
        add_format(s, seed, block(kClasses[busy % 3], seed, 1710 + target * 10 + busy, 4096), Format::Raw);
        e.jobs.push_back(s.jobs.size() - 1);
        add_format(s, seed, block(CorpusClass::Text, seed, 1780 + target * 10 + busy, 64), Format::Raw);
        s.jobs.back().hold = 16;
        e.jobs.push_back(s.jobs.size() - 1);
      }
      add_format(s, seed, Bytes(text.begin(), text.begin() + 1500 + 300 * target), Format::Zlib);
      expect_outcome(s.jobs.back(), kFaultAdlerSlice, 0, 0, deflate, 0, retried, adler, 0);
      e.jobs.push_back(s.jobs.size() - 1);
      e.arm = kFaultAdlerSlice;
      e.fault_engine = target;
      e.fault_job = s.jobs.size() - 1;
      s.episodes.push_back(e);
    }
    add_format(s, seed, Bytes(text.begin(), text.begin() + 3000), Format::Zlib);
    plain_episode(s, "clean after faults");
  } else if (name.rfind("short_zlib_", 0) == 0) {
    g_formats = "zlib";
    corpus_jobs(s, seed, name.substr(11), "tests/cases/short_zlib_jobs.def", scale);
  } else if (name.rfind("rate_", 0) == 0) {
    corpus_jobs(s, seed, name.substr(5), "tests/cases/corpus.def", scale);
  } else if (name == "short_text" || name == "short_repetitive" || name == "short_mix") {
    corpus_jobs(s, seed, name.substr(6), "tests/cases/short_jobs.def", scale);
  } else {
    fprintf(stderr, "unknown scenario %s\n", name.c_str());
    exit(2);
  }
  return s;
}

}  // namespace core_tb
