// ============================================================================
// main.cpp
// verify_model command-line tool
// ============================================================================

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <sstream>
#include <stdexcept>
#include <string>
#include <sys/stat.h>

#include "core_schedule.h"
#include "verify_model.h"

using namespace verify_model;

namespace {

// ----------------------------------------------------------------------------
// Options and corpus definition
// ----------------------------------------------------------------------------

struct Options {
  std::string command;
  std::string corpus = "tests/cases/corpus.def";
  std::string out;
  std::string set;
  int min_match = 3;
  long blocks = -1;
  long count = 16;
  long length = 4096;
  long corrupt = -1;
  long from = 64;
  long to = kJobBytesMax;
  long step = 1;
  double expect_rate = 0;
  uint64_t seed = 1;
  Format format = Format::Raw;
};

Options parse_options(int argc, char** argv) {
  Options o;
  if (argc < 2)
    throw std::runtime_error("usage: verify_model corpus|rates|shortest|vectors|streams|zlib|fuzz [options]");
  o.command = argv[1];
  for (int i = 2; i < argc; ++i) {
    std::string key = argv[i];
    if (i + 1 >= argc) throw std::runtime_error("missing value for " + key);
    std::string value = argv[++i];
    if (key == "--corpus") o.corpus = value;
    else if (key == "--out") o.out = value;
    else if (key == "--set") o.set = value;
    else if (key == "--min-match") o.min_match = std::stoi(value);
    else if (key == "--blocks") o.blocks = std::stol(value);
    else if (key == "--count") o.count = std::stol(value);
    else if (key == "--length") o.length = std::stol(value);
    else if (key == "--corrupt") o.corrupt = std::stol(value);
    else if (key == "--from") o.from = std::stol(value);
    else if (key == "--to") o.to = std::stol(value);
    else if (key == "--step") o.step = std::stol(value);
    else if (key == "--expect-rate") o.expect_rate = std::stod(value);
    else if (key == "--seed") o.seed = std::stoull(value, nullptr, 0);
    else if (key == "--format" && (value == "raw" || value == "zlib"))
      o.format = value == "zlib" ? Format::Zlib : Format::Raw;
    else throw std::runtime_error("unknown option " + key);
  }
  if (o.min_match < 3 || o.min_match > 258) throw std::runtime_error("--min-match out of range");
  if (o.length < 1 || o.length > kJobBytesMax) throw std::runtime_error("--length out of range");
  if (o.from < 1 || o.to > kJobBytesMax || o.from > o.to || o.step < 1)
    throw std::runtime_error("--from, --to or --step out of range");
  return o;
}

struct CorpusSet {
  std::string name;
  uint64_t seed = 0;
  long blocks = 0;
  long length = 0;
  bool has_check = false;
  uint32_t check = 0;
};

std::vector<CorpusSet> read_corpus(const std::string& path) {
  std::ifstream in(path);
  if (!in) throw std::runtime_error("cannot read " + path);
  std::vector<CorpusSet> sets;
  std::map<std::string, uint32_t> checks;
  std::string line;
  int number = 0;
  while (std::getline(in, line)) {
    ++number;
    size_t hash = line.find('#');
    if (hash != std::string::npos) line.resize(hash);
    std::istringstream fields(line);
    std::string keyword;
    if (!(fields >> keyword)) continue;
    if (keyword == "set") {
      CorpusSet s;
      std::string seed;
      if (!(fields >> s.name >> seed >> s.blocks >> s.length))
        throw std::runtime_error(path + ":" + std::to_string(number) + ": bad set line");
      s.seed = std::stoull(seed, nullptr, 0);
      if (s.name != "text" && s.name != "repetitive" && s.name != "random" && s.name != "mix")
        throw std::runtime_error(path + ":" + std::to_string(number) + ": unknown set " + s.name);
      sets.push_back(s);
    } else if (keyword == "check") {
      std::string name, value;
      if (!(fields >> name >> value))
        throw std::runtime_error(path + ":" + std::to_string(number) + ": bad check line");
      checks[name] = uint32_t(std::stoul(value, nullptr, 16));
    } else {
      throw std::runtime_error(path + ":" + std::to_string(number) + ": unknown keyword " + keyword);
    }
  }
  for (auto& s : sets)
    if (checks.count(s.name)) {
      s.has_check = true;
      s.check = checks[s.name];
    }
  if (sets.empty()) throw std::runtime_error(path + ": no sets");
  return sets;
}

Bytes set_block(const CorpusSet& s, long index, CorpusClass* cls) {
  if (s.name == "mix") return corpus_mix_block(s.seed, uint64_t(index), cls, size_t(s.length));
  CorpusClass c = s.name == "text" ? CorpusClass::Text
                  : s.name == "repetitive" ? CorpusClass::Repetitive
                                           : CorpusClass::Random;
  if (cls) *cls = c;
  return corpus_block(c, s.seed, uint64_t(index), size_t(s.length));
}

std::vector<CorpusSet> selected_sets(const Options& o) {
  std::vector<CorpusSet> sets;
  for (auto s : read_corpus(o.corpus)) {
    if (!o.set.empty() && o.set != s.name) continue;
    if (o.blocks >= 0 && o.blocks < s.blocks) s.blocks = o.blocks;
    sets.push_back(s);
  }
  if (sets.empty()) throw std::runtime_error("no corpus set selected");
  return sets;
}

// ----------------------------------------------------------------------------
// corpus: fingerprint every set and compare with its check line
// ----------------------------------------------------------------------------

int command_corpus(const Options& o) {
  int failures = 0;
  for (const auto& s : read_corpus(o.corpus)) {
    uint32_t crc = 0;
    Bytes all;
    unsigned counts[3] = {};
    for (long i = 0; i < s.blocks; ++i) {
      CorpusClass cls;
      Bytes b = set_block(s, i, &cls);
      ++counts[int(cls)];
      all.insert(all.end(), b.begin(), b.end());
    }
    crc = crc32(all.data(), all.size());
    const char* verdict = !s.has_check ? "no check" : crc == s.check ? "match" : "MISMATCH";
    if (crc != s.check || !s.has_check) ++failures;
    std::printf("%-11s blocks %4ld  text %4u  repetitive %4u  random %4u  crc %08x  %s\n",
                s.name.c_str(), s.blocks, counts[0], counts[1], counts[2], crc, verdict);
  }
  return failures ? 1 : 0;
}

// ----------------------------------------------------------------------------
// rates: compression, decoder schedule and core schedule per set
// ----------------------------------------------------------------------------

int command_rates(const Options& o) {
  bool zlib = o.format == Format::Zlib;
  std::printf("min_match %d  F %d  B %d  L_AC %d  decoder latency %d  group credit %d  clock 50 MHz%s\n\n",
              o.min_match, kF, kB, kLac, kDecoderLatency, kGroupCredit,
              zlib ? "  format zlib, verdict 11 cycles after out_last" : "");
  std::printf("%-11s %6s %7s %8s %8s %8s %8s %8s %8s %8s %8s %8s %7s %7s %7s %7s\n", "set", "blocks",
              "ratio", "expand%", "dec_rate", "dec_min", "dec_cyc", "dec_occ", "stall%", "idle%", "B/cycle",
              "MB/s", "entries", "halves", "res_B/c", "dec_use");
  int failures = 0;
  std::vector<std::pair<std::string, double>> record_share;
  std::vector<std::string> slowest;
  for (const auto& s : selected_sets(o)) {
    std::vector<ScheduleJob> jobs;
    uint64_t source = 0, output = 0, expanded = 0, record_bytes = 0;
    uint64_t decoded_bytes = 0, occupancy = 0, decode_cycles = 0;
    double worst = 1e9;
    long worst_index = -1;
    Decode worst_decode;
    for (long i = 0; i < s.blocks; ++i) {
      Bytes b = set_block(s, i, nullptr);
      Stream st = compress(b.data(), b.size(), o.min_match, o.format);
      ScheduleJob job;
      job.length = unsigned(b.size());
      job.stream_bytes = unsigned(st.bytes.size());
      job.expanded = st.expanded;
      job.zlib = zlib;
      source += b.size();
      size_t stored = b.size() + (zlib ? size_t(kZlibStoredExtra) : 5);
      record_bytes += 32 + ((st.expanded ? stored : st.bytes.size()) + 7) / 8 * 8;
      if (st.expanded) {
        ++expanded;
        output += stored;
      } else {
        Decode d = decode(st.bytes.data(), st.bytes.size(), b.size(), o.format);
        if (d.code != kCodeOk || d.output != b) {
          std::fprintf(stderr, "%s block %ld: decoder code %02x or output differs\n", s.name.c_str(), i,
                       d.code);
          ++failures;
        }
        job.decode_cycles = d.decode_cycles;
        job.end_cycle = d.end_cycle;
        output += st.bytes.size();
        decoded_bytes += b.size();
        decode_cycles += d.decode_cycles;
        occupancy += d.occupancy;
        double rate = double(b.size()) / double(d.occupancy);
        if (rate < worst) {
          worst = rate;
          worst_index = i;
          worst_decode = d;
        }
      }
      jobs.push_back(job);
    }
    if (worst_index >= 0) {
      char line[256];
      std::snprintf(line, sizeof line,
                    "%-11s block %ld  length %ld  decode cycles %u  end cycle %u  out_last %u  verdict %u  "
                    "occupancy %u  %.3f B/cycle",
                    s.name.c_str(), worst_index, s.length, worst_decode.decode_cycles, worst_decode.end_cycle,
                    worst_decode.out_last_cycle, worst_decode.verdict_cycle, worst_decode.occupancy, worst);
      slowest.push_back(line);
    }

    ScheduleResult r = run_schedule(jobs);
    double window = double(r.window_end - r.window_start);
    double rate = window > 0 ? double(r.window_bytes) / window : 0;
    if (o.expect_rate > 0) {
      bool met = window > 0 && r.window_stalls == 0 && rate >= o.expect_rate;
      met = met && (occupancy == 0 || double(decoded_bytes) / double(occupancy) >= o.expect_rate);
      if (!met) {
        std::fprintf(stderr, "%s: below %.3f B/cycle (core %.3f, decoder %.3f, %llu stall cycles)\n",
                     s.name.c_str(), o.expect_rate, rate,
                     occupancy ? double(decoded_bytes) / double(occupancy) : 0.0,
                     (unsigned long long)r.window_stalls);
        ++failures;
      }
    }
    long decoded = s.blocks - long(expanded);
    std::printf("%-11s %6ld %7.3f %8.1f %8.3f %8.3f %8.1f %8.1f %8.3f %8.3f %8.3f %8.1f %7.2f %7.2f %7.3f %7.3f\n",
                s.name.c_str(), s.blocks, double(source) / double(output),
                100.0 * double(expanded) / double(s.blocks),
                occupancy ? double(decoded_bytes) / double(occupancy) : 0.0,
                occupancy ? worst : 0.0,
                decoded ? double(decode_cycles) / double(decoded) : 0.0,
                decoded ? double(occupancy) / double(decoded) : 0.0,
                window > 0 ? 100.0 * double(r.window_stalls) / (window * kEngines) : 0.0,
                window > 0 ? 100.0 * double(r.window_idle) / (window * kEngines) : 0.0, rate, rate * 50.0,
                r.entries_mean, r.halves_mean, window > 0 ? 8.0 * double(r.result_words) / window : 0.0,
                window > 0 ? double(r.decoder_busy) / window : 0.0);
    std::printf("%-11s window %llu..%llu  total cycles %llu  stalls entry %llu half %llu  "
                "entries max %u  halves max %u  ready max %u  grant wait max %llu  "
                "record latency max %llu  result blocked %llu\n",
                "", (unsigned long long)r.window_start, (unsigned long long)r.window_end,
                (unsigned long long)r.cycles, (unsigned long long)r.window_stall_entry,
                (unsigned long long)r.window_stall_half, r.entries_max, r.halves_max, r.ready_max,
                (unsigned long long)r.grant_wait_max, (unsigned long long)r.latency_max,
                (unsigned long long)r.result_blocked);
    record_share.push_back({s.name, double(record_bytes) / double(source)});
  }

  std::printf("\nslowest decoded job per set\n");
  for (const auto& line : slowest) std::printf("%s\n", line.c_str());

  // Host link: 1024-byte job chunks and 1484-byte result payloads, each with
  // a 16-byte protocol header, 38 bytes of Ethernet overhead per frame
  const double line = 125.0;
  const double job_capacity = line * 1024.0 / (1024 + 16 + 38);
  const double result_capacity = line * 1484.0 / (1484 + 16 + 38);
  std::printf("\nlink: jobs %.2f MB/s of 125 on the wire, result stream %.2f MB/s\n", job_capacity,
              result_capacity);
  std::printf("%-11s %12s %14s %14s %9s\n", "set", "record/src", "res@118MB/s", "res@line", "res_load%");
  for (const auto& share : record_share)
    std::printf("%-11s %12.4f %14.2f %14.2f %9.1f\n", share.first.c_str(), share.second, 118.0 * share.second,
                job_capacity * share.second, 100.0 * job_capacity * share.second / result_capacity);
  return failures ? 1 : 0;
}

// ----------------------------------------------------------------------------
// shortest: job length from which every decoded job keeps pace
// ----------------------------------------------------------------------------

// Every block of a set is made again at each length n of the sweep, from the
// same seed and index, and compressed and decoded. A job keeps pace with six
// engines when its decoder occupancy is at most n / 6 cycles. The shortest
// length is the lowest n of the sweep from which every job at every longer
// swept length keeps pace.
int command_shortest(const Options& o) {
  std::printf("min_match %d  F %d  L_AC %d  lengths %ld to %ld step %ld%s\n\n", o.min_match, kF, kLac, o.from,
              o.to, o.step, o.format == Format::Zlib ? "  format zlib" : "");
  std::printf("%-11s %6s %8s %8s %8s %10s %10s\n", "set", "length", "decoded", "behind", "slowest",
              "occupancy", "limit");
  int failures = 0;
  std::vector<std::string> summary;
  for (auto s : selected_sets(o)) {
    if (s.name == "random") continue;
    long shortest = -1;
    std::string at_shortest;
    for (long n = o.to; n >= o.from; n -= o.step) {
      s.length = n;
      long decoded = 0, behind = 0, slowest = -1;
      unsigned worst = 0;
      for (long i = 0; i < s.blocks; ++i) {
        Bytes b = set_block(s, i, nullptr);
        Stream st = compress(b.data(), b.size(), o.min_match, o.format);
        if (st.expanded) continue;
        Decode d = decode(st.bytes.data(), st.bytes.size(), b.size(), o.format);
        if (d.code != kCodeOk || d.output != b) {
          std::fprintf(stderr, "%s block %ld length %ld: decoder code %02x or output differs\n", s.name.c_str(),
                       i, n, d.code);
          ++failures;
        }
        ++decoded;
        if (6 * long(d.occupancy) > n) ++behind;
        if (d.occupancy > worst) {
          worst = d.occupancy;
          slowest = i;
        }
      }
      char line[160];
      std::snprintf(line, sizeof line, "%-11s %6ld %8ld %8ld %8ld %10u %10.1f", s.name.c_str(), n, decoded, behind,
                    slowest, worst, double(n) / 6.0);
      std::printf("%s\n", line);
      if (behind) break;
      shortest = n;
      at_shortest = line;
    }
    if (shortest < 0) {
      summary.push_back(s.name + ": no swept length keeps pace");
      ++failures;
    } else {
      summary.push_back("shortest " + at_shortest);
    }
  }
  std::printf("\n");
  for (const auto& line : summary) std::printf("%s\n", line.c_str());
  return failures ? 1 : 0;
}

// ----------------------------------------------------------------------------
// streams: source and stream of every block, for the inflate check
// ----------------------------------------------------------------------------

// One line per block: set, index, length, expanded flag, CRC-32, source hex,
// stream hex. --corrupt N inverts bit 3 of stream byte 0 of the N-th
// non-expanded block listed, which changes its first symbol.
int command_streams(const Options& o) {
  FILE* out = o.out.empty() ? stdout : std::fopen(o.out.c_str(), "w");
  if (!out) throw std::runtime_error("cannot write " + o.out);
  long listed = 0;
  for (const auto& s : selected_sets(o)) {
    for (long i = 0; i < s.blocks; ++i) {
      Bytes b = set_block(s, i, nullptr);
      Stream st = compress(b.data(), b.size(), o.min_match);
      if (!st.expanded && listed++ == o.corrupt) st.bytes[0] ^= 0x08;
      std::fprintf(out, "%s %ld %zu %d %08x ", s.name.c_str(), i, b.size(), st.expanded ? 1 : 0, st.crc32);
      for (uint8_t x : b) std::fprintf(out, "%02x", x);
      std::fputc(' ', out);
      for (uint8_t x : st.bytes) std::fprintf(out, "%02x", x);
      std::fputc('\n', out);
    }
  }
  if (out != stdout) std::fclose(out);
  return 0;
}

// ----------------------------------------------------------------------------
// zlib: every zlib output of the model, for the check with Python's zlib
// ----------------------------------------------------------------------------

// One line per job: label, n, expanded flag, CRC-32, Adler-32 of the
// engine slice, source hex, whole raw stream hex, whole zlib stream hex, and
// the record of a first attempt that passes (or the zlib stored record)
// as it leaves the result port. --set takes a corpus set, or one of:
//   jobs      --count jobs of every class, lengths 1 to 4096, from --seed
//   one-byte  every byte value as a one-byte job
//   boundary  text jobs whose zlib stream is exactly n and n + 1 bytes
void put_hex(FILE* f, const Bytes& bytes) {
  std::fputc(' ', f);
  if (bytes.empty()) std::fputc('-', f);
  for (uint8_t x : bytes) std::fprintf(f, "%02x", x);
}

void list_zlib_job(FILE* out, const std::string& label, uint32_t job_id, const Bytes& b, int min_match) {
  Stream raw = compress_whole(b.data(), b.size(), min_match, Format::Raw);
  Stream whole = compress_whole(b.data(), b.size(), min_match, Format::Zlib);
  Stream st = compress(b.data(), b.size(), min_match, Format::Zlib);
  Decode d;
  Outcome outcome;
  if (st.expanded) {
    outcome.type = kRecordZlibStored;
    outcome.flags = 0x02;
  } else {
    d = decode(st.bytes.data(), st.bytes.size(), b.size(), Format::Zlib);
    if (d.code != kCodeOk || d.output != b) throw std::runtime_error("zlib stream does not decode for " + label);
    outcome.type = kRecordZlib;
  }
  std::fprintf(out, "%s %zu %d %08x %08x", label.c_str(), b.size(), st.expanded ? 1 : 0, st.crc32, st.adler32);
  put_hex(out, b);
  put_hex(out, raw.bytes);
  put_hex(out, whole.bytes);
  put_hex(out, record(job_id, b.data(), b.size(), st, d, outcome));
  std::fputc('\n', out);
}

int command_zlib(const Options& o) {
  FILE* out = o.out.empty() ? stdout : std::fopen(o.out.c_str(), "w");
  if (!out) throw std::runtime_error("cannot write " + o.out);
  uint32_t job_id = uint32_t(o.seed << 16);
  if (o.set == "jobs") {
    uint64_t state = o.seed * 0x9E3779B97F4A7C15ull + 7;
    auto next = [&state](uint32_t bound) {
      state = state * 6364136223846793005ull + 1442695040888963407ull;
      return uint32_t((state >> 33) % bound);
    };
    for (long i = 0; i < o.count; ++i) {
      CorpusClass cls = CorpusClass(next(3));
      size_t length = next(4) ? 1 + next(kJobBytesMax) : 1 + next(64);
      Bytes b = corpus_block(cls, o.seed, uint64_t(i), length);
      list_zlib_job(out, std::string("jobs/") + corpus_class_name(cls) + "/" + std::to_string(i), job_id++, b,
                    o.min_match);
    }
  } else if (o.set == "one-byte") {
    for (int value = 0; value < 256; ++value)
      list_zlib_job(out, "one-byte/" + std::to_string(value), job_id++, Bytes{uint8_t(value)}, o.min_match);
  } else if (o.set == "boundary") {
    int found[2] = {0, 0};
    for (uint64_t index = 0; index < 4096 && (found[0] < o.count || found[1] < o.count); ++index)
      for (size_t n = 8; n <= 600; ++n) {
        Bytes b = corpus_block(CorpusClass::Text, o.seed, index, n);
        long extra = long(compress_whole(b.data(), n, o.min_match, Format::Zlib).bytes.size()) - long(n);
        if ((extra == 0 || extra == 1) && found[extra] < o.count) {
          ++found[extra];
          list_zlib_job(out, std::string(extra ? "boundary/longer/" : "boundary/exact/") + std::to_string(n),
                        job_id++, b, o.min_match);
          break;
        }
      }
    if (found[0] < o.count || found[1] < o.count) throw std::runtime_error("boundary jobs not found");
  } else {
    for (const auto& s : selected_sets(o))
      for (long i = 0; i < s.blocks; ++i)
        list_zlib_job(out, s.name + "/" + std::to_string(i), job_id++, set_block(s, i, nullptr), o.min_match);
  }
  if (out != stdout) std::fclose(out);
  return 0;
}

// ----------------------------------------------------------------------------
// fuzz: damaged streams with the model decoder's verdict
// ----------------------------------------------------------------------------

// One line per case: job length, decoder code, stream hex, output hex. The
// streams are model streams of short corpus blocks with bits flipped, bytes
// cut or added, or the job length changed. zlib streams also get flips aimed
// at the header and at the trailer.
int command_fuzz(const Options& o) {
  uint64_t state = o.seed * 0x9E3779B97F4A7C15ull + 1;
  auto next = [&state](uint32_t bound) {
    state = state * 6364136223846793005ull + 1442695040888963407ull;
    return uint32_t((state >> 33) % bound);
  };
  for (long i = 0; i < o.count; ++i) {
    CorpusClass cls = next(2) ? CorpusClass::Text : CorpusClass::Repetitive;
    size_t length = 1 + next(600);
    Bytes b = corpus_block(cls, o.seed, uint64_t(i), length);
    bool zlib = o.format == Format::Zlib;
    Stream st = zlib ? compress_whole(b.data(), b.size(), o.min_match, o.format)
                     : compress(b.data(), b.size(), o.min_match);
    Bytes stream = st.bytes;
    size_t n = b.size();

    switch (next(zlib ? 7 : 5)) {
      case 0:
        stream.resize(next(uint32_t(stream.size()) + 1));
        break;
      case 1:
        stream.push_back(uint8_t(next(256)));
        break;
      case 2:
        n = next(2) ? n + 1 + next(4) : (n > 1 ? n - 1 - next(uint32_t(std::min<size_t>(n - 1, 4))) : n);
        break;
      case 5:
        if (next(2)) {
          stream[next(2)] ^= uint8_t(1u << next(8));
        } else {
          // Another header that passes FCHECK, with or without FDICT
          unsigned cmf = next(256), flags = next(8) << 5;
          stream[0] = uint8_t(cmf);
          stream[1] = uint8_t(flags | (31 - (cmf * 256 + flags) % 31) % 31);
        }
        break;
      case 6:
        stream[stream.size() - 1 - next(4)] ^= uint8_t(1u << next(8));
        break;
      default:
        for (uint32_t k = 0, flips = 1 + next(3); k < flips && !stream.empty(); ++k) {
          uint32_t bit = next(uint32_t(stream.size() * 8));
          stream[bit / 8] ^= uint8_t(1u << (bit % 8));
        }
        break;
    }

    Decode d = decode(stream.data(), stream.size(), n, o.format);
    std::printf("%zu %02x ", n, d.code);
    for (uint8_t x : stream) std::printf("%02x", x);
    std::printf(" ");
    for (uint8_t x : d.output) std::printf("%02x", x);
    std::printf("\n");
  }
  return 0;
}

// ----------------------------------------------------------------------------
// vectors: hex files for the Icarus testbenches
// ----------------------------------------------------------------------------

// Every file is read with $readmemh: one 64-bit word per line, 16 hex digits,
// byte 0 in bits 7:0. Word 0 of every file is the job count. Each job then
// follows in order.
//
//   jobs.hex      descriptor: bits 31:0 job identifier, bits 44:32 length n,
//                 bit 48 zlib, then ceil(n/8) source words, the last padded
//                 with zeros
//   streams.hex   descriptor: bits 12:0 stream bytes (bytes written when
//                 expanded), bits 28:16 n, bits 44:32 decode cycles,
//                 bits 55:48 decoder code, bit 56 expanded, bit 57 zlib
//                 second word: bits 31:0 CRC-32
//                 then ceil(stream bytes / 8) stream words
//   records.hex   record word count, then the record as it leaves the
//                 result port for a first attempt that passes (or a stored
//                 record when expanded), engine and entry fields zero
//   schedule.hex  decode cycles, then one word per decode cycle holding the
//                 copy-stage byte count of that cycle (0 to 8)
//
// The job identifier of job k is the seed's low 16 bits times 65536 plus k.
//
// --set cases writes streams.hex and schedule.hex only, for the hand-built
// decoder inputs of both formats, with the expected decoder code in each
// descriptor. Their
// decode cycles cover the symbols before the failing one.
void put_word(FILE* f, uint64_t w) { std::fprintf(f, "%016llx\n", (unsigned long long)w); }

void put_bytes(FILE* f, const Bytes& bytes) {
  for (size_t i = 0; i < bytes.size(); i += 8) {
    uint64_t w = 0;
    for (size_t k = 0; k < 8 && i + k < bytes.size(); ++k) w |= uint64_t(bytes[i + k]) << (8 * k);
    put_word(f, w);
  }
}

uint64_t stream_descriptor(size_t stream_bytes, size_t length, const Decode& d, bool expanded, Format format) {
  return uint64_t(stream_bytes) | uint64_t(length) << 16 | uint64_t(d.decode_cycles) << 32 |
         uint64_t(d.code) << 48 | uint64_t(expanded) << 56 | uint64_t(format == Format::Zlib) << 57;
}

void put_schedule(FILE* f, const Decode& d) {
  put_word(f, d.decode_cycles);
  for (uint8_t n : d.bytes_per_cycle) put_word(f, n);
}

int command_cases(const Options& o) {
  std::vector<DecoderCase> cases = decoder_cases();
  for (const DecoderCase& c : zlib_decoder_cases()) cases.push_back(c);
  std::string streams_path = o.out + "/streams.hex";
  std::string schedule_path = o.out + "/schedule.hex";
  FILE* streams = std::fopen(streams_path.c_str(), "w");
  FILE* schedule = std::fopen(schedule_path.c_str(), "w");
  if (!streams || !schedule) throw std::runtime_error("cannot write to " + o.out);
  put_word(streams, cases.size());
  put_word(schedule, cases.size());
  for (const DecoderCase& c : cases) {
    Decode d = decode(c.stream.data(), c.stream.size(), c.length, c.format);
    if (d.code != c.code) throw std::runtime_error(std::string("decoder case ") + c.name + " gives another code");
    put_word(streams, stream_descriptor(c.stream.size(), c.length, d, false, c.format));
    put_word(streams, 0);
    put_bytes(streams, c.stream);
    put_schedule(schedule, d);
  }
  std::fclose(streams);
  std::fclose(schedule);
  std::printf("vectors: %zu decoder cases written to %s\n", cases.size(), o.out.c_str());
  return 0;
}

int command_vectors(const Options& o) {
  if (o.out.empty()) throw std::runtime_error("vectors needs --out");
  if (o.set.empty()) throw std::runtime_error("vectors needs --set text|repetitive|random|mix|cases");
  ::mkdir(o.out.c_str(), 0755);
  if (o.set == "cases") return command_cases(o);
  CorpusSet s;
  s.name = o.set;
  s.seed = o.seed;
  s.blocks = o.count;
  s.length = o.length;
  if (s.name != "text" && s.name != "repetitive" && s.name != "random" && s.name != "mix")
    throw std::runtime_error("unknown set " + s.name);

  const char* names[] = {"jobs.hex", "streams.hex", "records.hex", "schedule.hex"};
  FILE* files[4];
  for (int k = 0; k < 4; ++k) {
    std::string path = o.out + "/" + names[k];
    files[k] = std::fopen(path.c_str(), "w");
    if (!files[k]) throw std::runtime_error("cannot write " + path);
    put_word(files[k], uint64_t(o.count));
  }

  for (long i = 0; i < o.count; ++i) {
    Bytes b = set_block(s, i, nullptr);
    uint32_t job_id = uint32_t((o.seed & 0xFFFF) << 16 | uint64_t(i & 0xFFFF));
    Stream st = compress(b.data(), b.size(), o.min_match, o.format);
    Decode d;
    if (!st.expanded) d = decode(st.bytes.data(), st.bytes.size(), b.size(), o.format);
    if (!st.expanded && (d.code != kCodeOk || d.output != b))
      throw std::runtime_error("model stream does not decode for block " + std::to_string(i));
    bool zlib = o.format == Format::Zlib;

    put_word(files[0], uint64_t(job_id) | uint64_t(b.size()) << 32 | uint64_t(zlib) << 48);
    put_bytes(files[0], b);

    put_word(files[1], stream_descriptor(st.bytes.size(), b.size(), d, st.expanded, o.format));
    put_word(files[1], st.crc32);
    put_bytes(files[1], st.bytes);

    Outcome outcome;
    outcome.type = stream_record_type(o.format);
    if (st.expanded) {
      outcome.type = stored_record_type(o.format);
      outcome.flags = 0x02;
    }
    Bytes rec = record(job_id, b.data(), b.size(), st, d, outcome);
    put_word(files[2], rec.size() / 8);
    put_bytes(files[2], rec);

    put_schedule(files[3], d);
  }
  for (FILE* f : files) std::fclose(f);
  std::printf("vectors: %ld %s jobs written to %s\n", o.count, s.name.c_str(), o.out.c_str());
  return 0;
}

}  // namespace

int main(int argc, char** argv) {
  try {
    Options o = parse_options(argc, argv);
    if (o.command == "corpus") return command_corpus(o);
    if (o.command == "rates") return command_rates(o);
    if (o.command == "shortest") return command_shortest(o);
    if (o.command == "streams") return command_streams(o);
    if (o.command == "zlib") return command_zlib(o);
    if (o.command == "vectors") return command_vectors(o);
    if (o.command == "fuzz") return command_fuzz(o);
    throw std::runtime_error("unknown command " + o.command);
  } catch (const std::exception& e) {
    std::fprintf(stderr, "verify_model: %s\n", e.what());
    return 2;
  }
}
