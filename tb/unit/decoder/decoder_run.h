// ============================================================================
// decoder_run.h
// Decoder port checks against the model, cycle by cycle
// ============================================================================
#pragma once

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <deque>
#include <random>
#include <string>
#include <vector>

#include "decoder_jobs.h"

namespace decoder_tb {

constexpr int kStreamReadLatency = 2;
constexpr int kCopyToOutput = verify_model::kCopyToOutput;

// zlib figures of the specification, kept apart from the model's constants
constexpr uint64_t kZlibVerdictAfterOutLast = 11;
constexpr uint64_t kZlibHeaderVerdict = 36;      // F, out_last 4 later, verdict 11 after it

inline bool is_zlib(const Job& job) { return job.format == verify_model::Format::Zlib; }

// Jobs decoded to their end-of-block code, whose schedule the model gives
inline bool decoded(const Job& job) {
  return job.model.code == 0 || (is_zlib(job) && job.model.code == verify_model::kCodeAdler);
}

inline bool header_failure(const Job& job) {
  uint8_t code = job.model.code;
  if (code >= verify_model::kCodeBtypeStored && code <= verify_model::kCodeNotFinal) return true;
  return is_zlib(job) && code >= verify_model::kCodeZlibCheck && code <= verify_model::kCodeZlibHeader;
}

struct Options {
  std::string grant = "mixed";     // back, random or mixed
  unsigned seed = 1;
  int read_latency = kStreamReadLatency;
  bool quiet = false;
};

struct Failure {
  uint64_t cycle;
  std::string job;
  std::string text;
};

struct Result {
  std::vector<Failure> failures;
  uint64_t cycles = 0;
  uint64_t accepted = 0;
  uint64_t at_once = 0;
  uint64_t decode_cycles = 0;
  uint64_t decoded_bytes = 0;
  uint64_t occupancy_cycles = 0;
  uint64_t overlapped = 0;         // grants while the previous job was still in the back end
  uint64_t stalled_jobs = 0;       // accepted jobs whose loop waited on the group credit
  uint64_t stall_cycles = 0;
  uint64_t pace_jobs = 0;          // short-job set: jobs, bytes and occupied cycles
  uint64_t pace_bytes = 0;
  uint64_t pace_cycles = 0;
  uint64_t zlib_jobs = 0;          // zlib verdicts, and by code
  uint64_t zlib_codes[256] = {};
  uint64_t format_changes = 0;     // grants at once whose format differs from the job before

  void fail(uint64_t cycle, const std::string& job, const std::string& text) {
    failures.push_back({cycle, job, text});
  }
};

// One granted job on its way through the decoder
struct Flight {
  size_t job = 0;
  uint64_t start = 0;
  bool ended = false;              // ready has risen, so the end cycle is known
  uint64_t end = 0;
  bool first_seen = false;
  uint64_t first_out = 0;
  uint64_t last_out = 0;
  unsigned position = 0;
  verify_model::Bytes output;
  std::vector<uint8_t> per_cycle;
  bool last_seen = false;
  uint64_t out_last = 0;
  bool last_with_bytes = false;
  unsigned credit_held = 0;        // cycles the symbol loop waits on the group credit
};

inline std::string str(uint64_t v) { return std::to_string(v); }

inline void prepare(std::vector<Job>& jobs, Result& r) {
  for (auto& job : jobs) {
    job.model = verify_model::decode(job.stream.data(), job.stream.size(), job.length, job.format);
    if (job.expected >= 0 && job.model.code != job.expected)
      r.fail(0, job.name, "model code " + str(job.model.code) + ", case says " + str(job.expected));
    if (job.has_output && job.model.output != job.output)
      r.fail(0, job.name, "model output differs from the case's output");
  }
}

// Top has the decoder's ports as members and eval(), as a Verilated model does
template <class Top>
void run(Top& top, const std::vector<Job>& jobs, const Options& o, Result& r) {
  top.clk = 0;
  top.rst_n = 0;
  top.start_valid = 0;
  top.start_length = 0;
  top.start_stream_bytes = 0;
  top.start_zlib = 0;
  top.read_data = 0;
  top.eval();
  top.clk = 1;
  top.eval();
  top.clk = 0;
  top.eval();
  top.rst_n = 1;

  std::mt19937 rng(o.seed);
  std::mt19937 noise(o.seed * 7 + 3);    // start_zlib outside start_valid
  std::deque<Flight> flights;
  size_t next_job = 0;
  bool granting = false;           // grant registered in the previous cycle
  bool started_last = false;       // start_valid in the previous cycle
  bool at_once = false;            // the next grant follows the first ready cycle
  unsigned wait = 0;
  bool wait_drawn = false;
  bool have_previous = false;
  size_t previous_job = 0;
  uint64_t previous_start = 0;
  std::vector<int> requested_job(size_t(o.read_latency), -1);
  std::vector<unsigned> requested_word(size_t(o.read_latency), 0);
  uint64_t idle_after = 0;
  const uint64_t limit = 20000 + 12000ull * jobs.size();
  uint64_t cycle = 0;

  for (; cycle < limit; cycle++) {
    // Stream memory: the word requested STREAM_READ_LATENCY cycles ago, and
    // random data in every other cycle
    uint64_t data = (uint64_t(rng()) << 32) | rng();
    int from = requested_job.back();
    if (from >= 0) {
      const Job& job = jobs[size_t(from)];
      data = 0;
      for (unsigned b = 0; b < 8; b++) {
        size_t at = size_t(requested_word.back()) * 8 + b;
        uint8_t byte = at < job.stream.size() ? job.stream[at] : uint8_t(rng());
        data |= uint64_t(byte) << (8 * b);
      }
    }
    top.read_data = data;
    top.start_valid = 0;
    top.start_zlib = noise() & 1;
    top.clk = 0;
    top.eval();

    // Registered grant: start_valid follows the cycle in which the arbiter saw ready
    bool start = granting;
    granting = false;
    if (start) {
      const Job& job = jobs[next_job];
      if (!top.ready) r.fail(cycle, job.name, "ready low in the cycle of start_valid");
      if (!flights.empty() && !flights.back().ended)
        r.fail(cycle, job.name, "start_valid while job " + jobs[flights.back().job].name +
                                    " occupies the front end");
      if (!flights.empty()) r.overlapped++;
      if (at_once && have_previous) {
        const Job& before = jobs[previous_job];
        r.at_once++;
        if (is_zlib(before) != is_zlib(job)) r.format_changes++;
        if (decoded(before) && cycle - previous_start != before.model.occupancy)
          r.fail(cycle, job.name, "granted at once " + str(cycle - previous_start) +
                                      " cycles after job " + before.name + ", model occupancy " +
                                      str(before.model.occupancy));
      }
      top.start_valid = 1;
      top.start_length = job.length & 0x1FFF;
      top.start_stream_bytes = unsigned(job.stream.size()) & 0x1FFF;
      top.start_zlib = is_zlib(job);
      top.eval();
      Flight f;
      f.job = next_job++;
      f.start = cycle;
      flights.push_back(f);
      have_previous = true;
      previous_job = f.job;
      previous_start = cycle;
      wait_drawn = false;
    }
    bool ready = top.ready;

    // Arbiter: sees ready, may hold the grant back, never grants twice in a row
    if (next_job < jobs.size() && ready && !start && !started_last) {
      if (!wait_drawn) {
        bool now = jobs[next_job].back || o.grant == "back" || (o.grant == "mixed" && rng() % 2 == 0);
        wait = now ? 0 : (rng() % 4 == 0 ? 8 + rng() % 40 : 1 + rng() % 5);
        at_once = now;
        wait_drawn = true;
      }
      if (wait == 0) granting = true;
      else wait--;
    }
    started_last = start;

    // Front end and ready
    Flight* front = !flights.empty() && !flights.back().ended ? &flights.back() : nullptr;
    if (top.credit_held) {
      if (front && cycle > front->start && !ready) front->credit_held++;
      else r.fail(cycle, "-", "symbol loop held by the group credit with no job in the front end");
    }
    if (front && cycle > front->start) {
      const Job& job = jobs[front->job];
      if (ready) {
        front->ended = true;
        front->end = cycle - 1;
        uint64_t end = front->end - front->start;
        if (decoded(job) && end != job.model.end_cycle)
          r.fail(cycle, job.name, "ready rose after end cycle " + str(end) + ", model " +
                                      str(job.model.end_cycle));
        if (end < uint64_t(verify_model::kF))
          r.fail(cycle, job.name, "end cycle " + str(end) + " ahead of the first copy cycle");

        // A failing header is a lone end item in the group of word 0, which
        // reaches the copy stage F cycles after start_valid
        if (header_failure(job) && end != uint64_t(verify_model::kF))
          r.fail(cycle, job.name, "header failure ends in cycle " + str(end) + ", not F (" +
                                      str(verify_model::kF) + ")");
        front = nullptr;
      } else if (cycle - front->start > 8000) {
        r.fail(cycle, job.name, "ready still low 8000 cycles after start_valid");
        break;
      }
    } else if (!front && !ready) {
      r.fail(cycle, flights.empty() ? "-" : jobs[flights.back().job].name,
             "ready low with no job in the front end");
    }

    // Stream reads belong to the job in the front end
    for (size_t k = requested_job.size() - 1; k > 0; k--) {
      requested_job[k] = requested_job[k - 1];
      requested_word[k] = requested_word[k - 1];
    }
    requested_job[0] = -1;
    if (top.read_enable) {
      if (!front || cycle == front->start) {
        r.fail(cycle, "-", "read of word " + str(top.read_index) + " with no job in the front end");
      } else {
        const Job& job = jobs[front->job];
        unsigned words = unsigned((job.stream.size() + 7) / 8);
        if (top.read_index >= words)
          r.fail(cycle, job.name, "read of word " + str(top.read_index) + " of " + str(words));
        requested_job[0] = int(front->job);
        requested_word[0] = top.read_index;
      }
    }

    // Output bytes and out_last go to the oldest job without its out_last
    if (top.out_valid || top.out_last) {
      Flight* f = nullptr;
      for (auto& candidate : flights)
        if (!candidate.last_seen) {
          f = &candidate;
          break;
        }
      if (!f) {
        r.fail(cycle, "-", std::string(top.out_valid ? "out_valid" : "out_last") + " with no job");
      } else {
        const Job& job = jobs[f->job];
        if (top.out_valid) {
          if (!f->first_seen) {
            f->first_seen = true;
            f->first_out = cycle;
            if (cycle - f->start != uint64_t(verify_model::kDecoderLatency))
              r.fail(cycle, job.name, "first out_valid " + str(cycle - f->start) +
                                          " cycles after start_valid, DECODER_LATENCY " +
                                          str(verify_model::kDecoderLatency));
          } else {
            for (uint64_t c = f->last_out + 1; c < cycle; c++) f->per_cycle.push_back(0);
          }
          f->last_out = cycle;
          int count = __builtin_popcount(top.out_enable);
          unsigned mask = 0;
          for (int i = 0; i < count; i++) mask |= 1u << ((f->position + i) % 8);
          if (top.out_position != (f->position & 0xFFF) || mask != top.out_enable || count == 0)
            r.fail(cycle, job.name, "out_position " + str(top.out_position) + " out_enable " +
                                        str(top.out_enable) + ", expected position " +
                                        str(f->position) + " with contiguous lanes");
          for (int i = 0; i < count; i++)
            f->output.push_back(uint8_t(top.out_data >> (8 * ((f->position + i) % 8))));
          f->position += unsigned(count);
          f->per_cycle.push_back(uint8_t(count));
        }
        if (top.out_last) {
          f->last_seen = true;
          f->out_last = cycle;
          f->last_with_bytes = top.out_valid;
          if (!f->ended)
            r.fail(cycle, job.name, "out_last while the job occupies the front end");
          else if (cycle != f->end + kCopyToOutput)
            r.fail(cycle, job.name, "out_last " + str(cycle - f->end) +
                                        " cycles after the end cycle, expected " + str(kCopyToOutput));
        }
      }
    }

    // Verdicts in grant order
    if (top.verdict_valid) {
      if (flights.empty()) {
        r.fail(cycle, "-", "verdict with no job");
      } else {
        Flight f = flights.front();
        flights.pop_front();
        const Job& job = jobs[f.job];
        const auto& model = job.model;
        const std::string& name = job.name;

        if (top.verdict_code != model.code)
          r.fail(cycle, name, "verdict code " + str(top.verdict_code) + ", model " + str(model.code));
        if (!f.ended) r.fail(cycle, name, "verdict while the job occupies the front end");
        if (!f.last_seen) {
          r.fail(cycle, name, "verdict with no out_last");
        } else if (is_zlib(job)) {
          if (cycle != f.out_last + kZlibVerdictAfterOutLast)
            r.fail(cycle, name, "verdict " + str(cycle - f.out_last) + " cycles after out_last, " +
                                    str(kZlibVerdictAfterOutLast) + " for a zlib job");
        } else {
          if (cycle != f.out_last + verify_model::kCompareLatency)
            r.fail(cycle, name, "verdict " + str(cycle - f.out_last) + " cycles after out_last, "
                                "COMPARE_LATENCY " + str(verify_model::kCompareLatency));
        }
        if (is_zlib(job)) {
          r.zlib_jobs++;
          r.zlib_codes[top.verdict_code & 0xFF]++;
          if (header_failure(job) && cycle - f.start != kZlibHeaderVerdict)
            r.fail(cycle, name, "header failure's verdict " + str(cycle - f.start) +
                                    " cycles after start_valid, " + str(kZlibHeaderVerdict) +
                                    " for a zlib job");
        }
        if (f.output != model.output) {
          size_t at = 0;
          while (at < f.output.size() && at < model.output.size() && f.output[at] == model.output[at])
            at++;
          r.fail(cycle, name, "output differs from the model at byte " + str(at) + " (" +
                                  str(f.output.size()) + " bytes, model " +
                                  str(model.output.size()) + ")");
        }
        unsigned cycles = f.first_seen ? unsigned(f.last_out - f.first_out + 1) : 0;
        if (top.verdict_cycles != (cycles & 0x1FFF))
          r.fail(cycle, name, "verdict_cycles " + str(top.verdict_cycles) + ", counted " + str(cycles));

        // Short jobs at the shortest keep-pace length, occupancy from ready
        if (job.pace && f.ended) {
          r.pace_jobs++;
          r.pace_bytes += f.output.size();
          r.pace_cycles += f.end + 2 - f.start;
        }

        // Schedule of a job that decodes to its end-of-block code
        if (model.code == 0) {
          r.accepted++;
          r.decode_cycles += cycles;
          r.decoded_bytes += f.output.size();
          r.occupancy_cycles += model.occupancy;
        }
        if (decoded(job)) {
          if (cycles != model.decode_cycles)
            r.fail(cycle, name, "decode cycles " + str(cycles) + ", model " + str(model.decode_cycles));
          for (size_t i = 0; i < std::min(f.per_cycle.size(), model.bytes_per_cycle.size()); i++)
            if (f.per_cycle[i] != model.bytes_per_cycle[i]) {
              r.fail(f.first_out + i, name, "decode cycle " + str(i) + " gave " +
                                                str(f.per_cycle[i]) + " bytes, model " +
                                                str(model.bytes_per_cycle[i]));
              break;
            }
          if (model.code == 0) {
            r.stalled_jobs += f.credit_held != 0;
            r.stall_cycles += f.credit_held;
          }
          if (f.credit_held != model.credit_stall_cycles)
            r.fail(cycle, name, "symbol loop held by the group credit " + str(f.credit_held) +
                                    " cycles, model " + str(model.credit_stall_cycles));
          if (f.per_cycle.size() != model.bytes_per_cycle.size())
            r.fail(cycle, name, "cycles with bytes " + str(f.per_cycle.size()) + ", model " +
                                    str(model.bytes_per_cycle.size()));
          if (f.last_seen && f.out_last - f.start != model.out_last_cycle)
            r.fail(f.out_last, name, "out_last " + str(f.out_last - f.start) +
                                         " cycles after start_valid, model " +
                                         str(model.out_last_cycle));
          if (cycle - f.start != model.verdict_cycle)
            r.fail(cycle, name, "verdict " + str(cycle - f.start) +
                                    " cycles after start_valid, model " + str(model.verdict_cycle));
          bool with_bytes = model.end_cycle + kCopyToOutput ==
                            unsigned(verify_model::kDecoderLatency) + model.decode_cycles - 1;
          if (f.last_seen && f.last_with_bytes != with_bytes)
            r.fail(f.out_last, name, std::string("out_last ") +
                                         (f.last_with_bytes ? "with" : "without") +
                                         " bytes, the model takes the end item " +
                                         (with_bytes ? "with" : "after") + " the last bytes");
        }
      }
    }

    if (!flights.empty() && cycle - flights.front().start > 9000) {
      r.fail(cycle, jobs[flights.front().job].name, "no verdict 9000 cycles after start_valid");
      break;
    }
    if (next_job == jobs.size() && flights.empty() && ++idle_after > 16) break;

    top.clk = 1;
    top.eval();
  }

  // Nothing left in flight and every job granted
  if (!flights.empty())
    r.fail(cycle, jobs[flights.front().job].name, "no verdict by the end of the run");
  if (next_job != jobs.size())
    r.fail(cycle, "-", "only " + str(next_job) + " of " + str(jobs.size()) + " jobs granted");
  r.cycles = cycle;
  if (r.pace_jobs && r.pace_bytes < 6 * r.pace_cycles)
    r.fail(cycle, "-", "short jobs at the shortest keep-pace length: " + str(r.pace_bytes) +
                           " bytes in " + str(r.pace_cycles) + " occupied cycles, under 6 a cycle");
}

inline void print(const Result& r, size_t limit = 60) {
  size_t shown = 0;
  for (auto& f : r.failures) {
    if (shown++ == limit) {
      std::printf("%zu more failures not shown\n", r.failures.size() - limit);
      break;
    }
    std::printf("FAIL cycle %llu job %s: %s\n", (unsigned long long)f.cycle, f.job.c_str(),
                f.text.c_str());
  }
}

}  // namespace decoder_tb
