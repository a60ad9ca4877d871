// ============================================================================
// core_bench.cpp
// Verilator harness for verify_core against the model
// ============================================================================
#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vcore_bench.h"
#include "core_checkers.h"
#include "core_stimulus.h"
#include "verilated.h"

using namespace core_tb;

namespace {

constexpr uint64_t kResetCycles = 16;
constexpr uint64_t kIdleLimit = 200000;
constexpr int kDesignErrorLimit = 1000;
constexpr double kCoreMhz = 50.0;

template <size_t N>
uint32_t field(const VlWide<N>& wide, unsigned lsb, unsigned width) {
  uint64_t v = 0;
  for (unsigned b = 0; b < width; b++) {
    unsigned bit = lsb + b;
    v |= uint64_t((wide[bit / 32] >> (bit % 32)) & 1u) << b;
  }
  return uint32_t(v);
}
uint32_t field(uint64_t value, unsigned lsb, unsigned width) {
  return uint32_t((value >> lsb) & ((1ull << width) - 1));
}

struct Options {
  std::string scenario = "lengths";
  uint64_t seed = 1;
  unsigned scale = 1;
  std::string plant;      // record, lac, cover, counter, reset, trace, lost, occupancy, ends
  std::string report;     // rate summary file
  bool verbose = false;   // print grants, loads, records and decoder windows
  std::string coverage;   // coverage data file, in a coverage build
  std::string formats = "raw";   // raw, zlib or mix
  std::string records;    // every whole record with its job's source, for the inflater
};

// Register port master: inputs change only in the cycle after a csr_clk edge
struct RegisterAccess {
  bool write = false;
  uint8_t address = 0;
  uint32_t data = 0;
  std::function<void(uint32_t, bool)> done;
};

class RegisterDriver {
 public:
  void push(RegisterAccess a) { queue_.push_back(std::move(a)); }
  bool idle() const { return queue_.empty() && !active_; }

  // Called after a csr_clk edge with the outputs it produced
  void after_edge(Vcore_bench* top) {
    if (active_ && !waiting_release_ && top->csr_ack) {
      if (current_.done) current_.done(top->csr_read_data, top->csr_error);
      top->csr_request = 0;
      waiting_release_ = true;
      return;
    }
    if (waiting_release_ && !top->csr_ack) {
      waiting_release_ = false;
      active_ = false;
    }
    if (!active_ && !queue_.empty()) {
      current_ = queue_.front();
      queue_.pop_front();
      active_ = true;
      top->csr_request = 1;
      top->csr_write = current_.write;
      top->csr_address = current_.address;
      top->csr_write_data = current_.data;
    }
  }

 private:
  std::deque<RegisterAccess> queue_;
  RegisterAccess current_;
  bool active_ = false;
  bool waiting_release_ = false;
};

// Per-engine accounting for the rate figures
struct EngineRate {
  struct Loaded { unsigned length; bool retry; };
  std::deque<Loaded> loaded;
  uint64_t last_done = 0;
  bool any_done = false;
  uint64_t window_bytes = 0;
  uint64_t window_first_done = 0;
  uint64_t window_last_done = 0;
  bool window_open = false;
  uint64_t stalled = 0;
  uint64_t jobs = 0;

  // Lost cycles, from the byte-take strobe. A job loaded in the last three
  // cycles may still be fetching its first word, which the contract allows.
  bool was_loaded = false;
  bool next_retry = false;
  bool next_half = false;
  uint64_t loaded_age = 0;
  uint64_t window_lost = 0;
  uint64_t lost = 0;
};

constexpr uint64_t kFetchCycles = 3;

enum class Phase { Arm, Send, Rearm, Drain, Check, Registers, Done };

// Completion tap fields from the expected outcome. A job that may end in a
// void stored record can be traced either as stored or as its error.
template <typename Fail>
void check_completion(const Job& job, const Placement& p, const Vcore_bench* top, Fail fail) {
  const verify_model::Outcome& o = job.outcome;
  bool retried = p.retry_engine >= 0;
  int engine = retried ? p.retry_engine : p.first_engine;
  bool fallback = is_stored_type(o.type) && (o.flags & 4);
  unsigned code = o.type == 3 ? o.code : fallback ? o.second_code : 0;
  bool stored = is_stored_type(o.type);
  bool expanded = (o.flags & 2) != 0;
  bool as_error = top->trace_complete_code == code && top->trace_complete_stored == stored;
  bool as_stored = job.abort_allowed && top->trace_complete_code == 0 && top->trace_complete_stored;
  if (!(as_error || as_stored) || top->trace_complete_expanded != expanded ||
      top->trace_complete_engine != engine || top->trace_complete_entry != p.entry) {
    char text[200];
    snprintf(text, sizeof text,
             "completion code %02x stored %d expanded %d engine %d entry %d, expected %02x %d %d %d %d",
             top->trace_complete_code, top->trace_complete_stored, top->trace_complete_expanded,
             top->trace_complete_engine, top->trace_complete_entry, code, stored, expanded, engine,
             p.entry);
    fail(job.id, text);
  }
}

}  // namespace

int main(int argc, char** argv) {
  Options opt;
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    auto next = [&]() -> std::string {
      if (i + 1 >= argc) { fprintf(stderr, "%s needs a value\n", a.c_str()); exit(2); }
      return argv[++i];
    };
    if (a == "--scenario") opt.scenario = next();
    else if (a == "--seed") opt.seed = strtoull(next().c_str(), nullptr, 0);
    else if (a == "--scale") opt.scale = unsigned(atoi(next().c_str()));
    else if (a == "--plant") opt.plant = next();
    else if (a == "--report") opt.report = next();
    else if (a == "--verbose") opt.verbose = true;
    else if (a == "--coverage") opt.coverage = next();
    else if (a == "--formats") opt.formats = next();
    else if (a == "--records") opt.records = next();
    else if (a.rfind("+verilator", 0) == 0) continue;
    else { fprintf(stderr, "unknown option %s\n", a.c_str()); return 2; }
  }

  Scenario scenario = build_scenario(opt.scenario, opt.seed, opt.scale, opt.formats);
  const char* tag = opt.scenario.c_str();
  if (scenario.episodes.empty()) {
    Episode all;
    all.name = "all jobs";
    for (size_t i = 0; i < scenario.jobs.size(); i++) all.jobs.push_back(i);
    scenario.episodes.push_back(all);
  }
  bool faults = scenario.random_mismatches > 0 || scenario.held_mismatches > 0;
  for (auto& e : scenario.episodes) faults |= e.arm != 0;
  size_t zlib_jobs = 0;
  for (const Job& job : scenario.jobs) zlib_jobs += is_zlib(job);
  printf("%s: %zu jobs (%zu zlib) in %zu episodes, seed %llu, result stall %.2f, job gap %.2f\n", tag,
         scenario.jobs.size(), zlib_jobs, scenario.episodes.size(), (unsigned long long)opt.seed,
         scenario.result_stall, scenario.job_gap);

  Log log;
  Scoreboard scoreboard(log);
  DecoderChecker decoder(log, scoreboard);
  if (faults) decoder.allow_faults();
  FILE* record_file = nullptr;
  if (!opt.records.empty()) {
    record_file = fopen(opt.records.c_str(), "w");
    if (!record_file) {
      perror(opt.records.c_str());
      return 2;
    }
    scoreboard.dump_records(record_file);
  }
  if (opt.plant == "record") scoreboard.plant_record(scenario.jobs[scenario.jobs.size() / 2].id);
  else if (opt.plant == "lac") decoder.plant_latency(1);
  else if (opt.plant == "cover") scenario.cover = "short_after_long";
  else if (opt.plant == "counter" || opt.plant == "reset" || opt.plant == "trace" ||
           opt.plant == "lost" || opt.plant == "occupancy" || opt.plant == "ends") {}
  else if (!opt.plant.empty()) { fprintf(stderr, "unknown plant %s\n", opt.plant.c_str()); return 2; }

  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  // Design assertions are logged with the cycle and the run goes on, so that
  // the records that follow are still checked
  context->fatalOnError(false);
  context->errorLimit(1 << 30);
  int design_errors = 0;
  auto top = std::make_unique<Vcore_bench>(context.get());
  std::mt19937_64 random(opt.seed * 7919 + 17);
  std::uniform_real_distribution<double> chance(0.0, 1.0);

  RegisterDriver registers;
  EngineRate engines[6];
  std::deque<uint64_t> words;
  std::deque<unsigned> word_holds;
  uint64_t cycle = 0;
  uint64_t last_progress = 0;
  uint64_t dones = 0;
  uint64_t window_start = 0;
  bool window_started = false;
  size_t words_left_in_job = 0;
  size_t record_words = 0;
  bool csr_edge = false;
  uint64_t short_after_long = 0;
  unsigned previous_length[6] = {0, 0, 0, 0, 0, 0};
  uint64_t retry_deadlock = 0;
  uint64_t retry_deadlock_stopped = 0;
  unsigned retry_wait_most = 0, stopped_most = 0, retried_most = 0;
  bool lost_planted = false;
  uint64_t three_word_ends = 0;

  // Done events on their way to the done bus: posting cycles per engine, the
  // last pick, and the margin from a pick to the same engine's next posting
  // (negative while two events of one engine are held)
  struct {
    std::deque<uint64_t> posted[6];
    uint64_t last_done[6] = {};
    uint64_t last_pick[6] = {};
    bool picked[6] = {};
    uint64_t end_bursts = 0, done_bursts = 0, held_twice = 0;
    uint64_t spacing_least = ~0ull, wait_most = 0;
    int64_t margin_least = INT64_MAX;
  } held;

  // Episode sequencing
  size_t episode = 0;
  Phase phase = Phase::Arm;
  bool arm_clear = false;
  unsigned mismatches_armed = 0;
  bool held_disarmed = false;
  uint64_t retries_traced = 0;
  uint64_t retries_at_arm = 0;
  uint64_t retry_starts = 0;
  bool polling = false;
  std::vector<uint32_t> episode_ids;
  struct {
    uint64_t jobs = 0, retries = 0, stalls = 0, decoder_busy = 0, half_waits = 0;
    uint64_t records = 0, stored = 0, errors = 0, aborted = 0;
  } counts;
  uint8_t record_type = 0;
  struct {
    uint64_t grants = 0;
    std::map<uint32_t, unsigned> completions;
  } traced;

  auto read_arm = [&](std::function<void(uint32_t)> then) {
    registers.push({false, kAddressFaultArm, 0, [&, then](uint32_t value, bool error) {
                      if (error) log.fail(cycle, 0, "FAULT_ARM read ended with an error");
                      then(value);
                    }});
  };
  auto write_register = [&](uint8_t address, uint32_t data) {
    registers.push({true, address, data, [&, address](uint32_t, bool error) {
                      if (error)
                        log.fail(cycle, 0, "register write to " + std::to_string(address) +
                                               " ended with an error");
                    }});
  };

  top->clk = 0;
  top->rst_n = 0;
  top->job_valid = 0;
  top->res_ready = 0;
  top->csr_request = 0;
  top->csr_write = 0;
  top->csr_address = 0;
  top->csr_write_data = 0;
  top->eval();

  while (true) {
    struct { bool seen; int engine, entry; } retry_load = {false, 0, 0};
    bool mid_reset = scenario.reset_at && cycle >= scenario.reset_at &&
                     cycle < scenario.reset_at + scenario.reset_cycles;
    bool in_reset = cycle < kResetCycles || mid_reset;
    top->rst_n = in_reset ? 0 : 1;

    // The units leave reset a cycle after rst_n, through their fan-out stages,
    // and the job port opens a cycle after the units
    uint64_t release_at = scenario.reset_at + scenario.reset_cycles;
    bool port_closed = scenario.reset_at && cycle >= release_at && cycle < release_at + 2;

    // Core reset in mid-traffic: the jobs in the core are lost, and the next
    // episode is sent once a CORE_ID read after the reset has ended
    if (scenario.reset_at && cycle == scenario.reset_at) {
      size_t lost = scoreboard.reset(cycle);
      decoder.reset();
      printf("%s: core reset at cycle %llu, %zu jobs lost\n", tag, (unsigned long long)cycle, lost);
      if (lost == 0) log.fail(cycle, 0, "core reset found no job in flight");
      words.clear();
      word_holds.clear();
      words_left_in_job = 0;
      record_words = 0;
      registers = RegisterDriver();
      top->csr_request = 0;
      counts = {};
      traced.grants = 0;
      for (auto& r : engines) r = EngineRate();
      for (int e = 0; e < 6; e++) {
        held.posted[e].clear();
        held.last_done[e] = 0;
        held.picked[e] = false;
      }
      window_started = false;
      dones = 0;
      episode = std::min(episode + 1, scenario.episodes.size() - 1);
      phase = Phase::Send;
      csr_edge = false;
      registers.push({false, 0x00, 0, [&](uint32_t value, bool error) {
                        if (error || value != 0x54560001u)
                          log.fail(cycle, 0, "CORE_ID read after the reset gave " +
                                                 std::to_string(value));
                      }});
    }

    // Episodes
    if (!in_reset && registers.idle() && phase != Phase::Done) {
      const Episode& e = scenario.episodes[std::min(episode, scenario.episodes.size() - 1)];
      const uint32_t arm = e.arm, rearm = e.rearm;
      const std::string name = e.name;
      switch (phase) {
        case Phase::Arm:
          retries_at_arm = retries_traced;
          if (e.fault_engine >= 0) write_register(kAddressFaultEngine, uint32_t(e.fault_engine));
          if (e.stream) write_register(kAddressFaultStream, e.stream);
          if (e.arm) write_register(kAddressFaultArm, e.arm);
          phase = Phase::Send;
          break;
        case Phase::Send:
          episode_ids.clear();
          for (size_t j : e.jobs) episode_ids.push_back(scenario.jobs[j].id);
          for (size_t j : e.jobs) {
            const Job& job = scenario.jobs[j];
            scoreboard.expect(job);
            words.push_back(uint64_t(job.source.size()) | (uint64_t(job.id) << 16) |
                            (uint64_t(is_zlib(job)) << 48));
            word_holds.push_back(job.hold);
            for (size_t w = 0; w < job.source.size(); w += 8) {
              uint64_t d = 0;
              for (size_t b = 0; b < 8 && w + b < job.source.size(); b++)
                d |= uint64_t(job.source[w + b]) << (8 * b);
              words.push_back(d);
              word_holds.push_back(0);
            }
          }
          phase = e.rearm ? Phase::Rearm : Phase::Drain;
          break;
        case Phase::Rearm:
          // Arm the second fault once the first has been taken, or once a
          // retry has been loaded
          if (e.rearm_on_retry) {
            if (retries_traced > retries_at_arm) {
              write_register(kAddressFaultArm, rearm);
              phase = Phase::Drain;
            }
            break;
          }
          read_arm([&, arm, rearm](uint32_t value) {
            if ((value & arm) == 0) {
              write_register(kAddressFaultArm, rearm);
              phase = Phase::Drain;
            }
          });
          break;
        case Phase::Drain:
          if (scenario.held_mismatches && !polling && retries_traced < scenario.held_mismatches) {
            // Written again as soon as the last write has ended, with no read between, so
            // that a first attempt resolving right after another finds the fault armed
            polling = true;
            registers.push({true, kAddressFaultArm, kFaultMismatch, [&](uint32_t, bool error) {
                              polling = false;
                              if (error) log.fail(cycle, 0, "FAULT_ARM write ended with an error");
                            }});
          } else if (scenario.held_mismatches && !polling && !held_disarmed) {
            held_disarmed = true;
            write_register(kAddressFaultArm, kFaultDisarm);
          }
          if (scenario.random_mismatches && !polling && mismatches_armed < scenario.random_mismatches &&
              !words.empty()) {
            polling = true;
            read_arm([&](uint32_t value) {
              polling = false;
              if ((value & kFaultMismatch) == 0) {
                write_register(kAddressFaultArm, kFaultMismatch);
                mismatches_armed++;
              }
            });
          }
          if (words.empty() && scoreboard.all_done(episode_ids)) {
            phase = Phase::Check;
            if (faults)
              read_arm([&, name](uint32_t value) {
                arm_clear = value == 0;
                if (!arm_clear) {
                  log.fail(cycle, 0, "episode '" + name + "' left faults armed: " +
                                         std::to_string(value));
                  write_register(kAddressFaultArm, kFaultDisarm);
                }
              });
          }
          break;
        case Phase::Check:
          if (e.fault_job >= 0) {
            const Job& target = scenario.jobs[size_t(e.fault_job)];
            const Placement* p = scoreboard.placement(target.id);
            if (!p || p->first_engine != e.fault_engine)
              log.fail(cycle, target.id, "episode '" + name + "': the ADLER fault is aimed at engine " +
                                             std::to_string(e.fault_engine) + ", but the job's first attempt ran on " +
                                             (p ? "engine " + std::to_string(p->first_engine) : "no engine"));
          }
          printf("%s: episode '%s' done at cycle %llu\n", tag, name.c_str(),
                 (unsigned long long)cycle);
          episode++;
          phase = episode == scenario.episodes.size() ? Phase::Registers : Phase::Arm;
          break;
        case Phase::Registers: {
          // Counters against the bench's own counts, once the core is idle
          struct Expected { uint8_t address; const char* name; uint64_t value; };
          const Expected expected[] = {
              {0x00, "CORE_ID", 0x54560001u},
              {0x08, "JOBS_IN", counts.jobs + (opt.plant == "counter")},
              {0x0C, "RECORDS_OUT", counts.records},
              {0x10, "RETRIES", counts.retries},
              {0x14, "STORED", counts.stored + counts.aborted},
              {0x18, "ERRORS", counts.errors - counts.aborted},
              {0x1C, "ENGINE_STALLS", counts.stalls},
              {0x20, "DECODER_BUSY", counts.decoder_busy},
          };
          for (const Expected& x : expected) {
            uint32_t want = uint32_t(x.value);
            std::string register_name = x.name;
            registers.push({false, x.address, 0, [&, want, register_name](uint32_t value, bool error) {
                              if (error || value != want)
                                log.fail(cycle, 0, register_name + " reads " + std::to_string(value) +
                                                       (error ? " with csr_error" : "") +
                                                       ", the bench counted " + std::to_string(want));
                            }});
          }
          phase = Phase::Done;
          break;
        }
        case Phase::Done:
          break;
      }
    }

    // Inputs for this cycle
    if (!in_reset && csr_edge) registers.after_edge(top.get());
    // Held jobs: one more for each retry started, all once release_retries have started
    bool held_back = scenario.release_retries && counts.jobs >= scenario.release_job &&
                     words_left_in_job == 0 && retry_starts < scenario.release_retries &&
                     counts.jobs - scenario.release_job >= retry_starts;
    // A header with a hold waits that many cycles after the word before it
    bool holding = !in_reset && !word_holds.empty() && word_holds.front() > 0;
    if (holding) word_holds.front()--;
    bool offer = !in_reset && !words.empty() && !held_back && !holding && chance(random) >= scenario.job_gap;
    top->job_valid = offer || mid_reset || port_closed;
    top->job_data = offer ? words.front() : mid_reset || port_closed ? 0xDEAD00010001ull : 0;
    top->res_ready = mid_reset || (!in_reset && chance(random) >= scenario.result_stall);
    top->clk = 0;
    top->eval();
    // Planted: the check is held for 200 cycles after the release, when transfers are legal
    bool reset_check = mid_reset || port_closed || (opt.plant == "reset" && scenario.reset_at &&
                                     cycle >= scenario.reset_at &&
                                     cycle < scenario.reset_at + scenario.reset_cycles + 200);
    if (reset_check && (top->job_ready || top->res_valid || top->csr_ack))
      log.fail(cycle, 0, "a port offers a transfer in reset (job_ready " +
                             std::to_string(top->job_ready) + ", res_valid " +
                             std::to_string(top->res_valid) + ", csr_ack " +
                             std::to_string(top->csr_ack) + ")");

    // Transfers and probes at this edge
    csr_edge = top->csr_phase;
    if (!in_reset) {
      if (top->job_valid && top->job_ready && !port_closed) {
        if (words_left_in_job == 0) {
          words_left_in_job = (size_t(words.front() & 0x1FFF) + 7) / 8;
          counts.jobs++;
        } else {
          words_left_in_job--;
        }
        words.pop_front();
        word_holds.pop_front();
        last_progress = cycle;
      }
      if (top->res_valid && top->res_ready) {
        if (opt.verbose && top->res_last)
          printf("%llu: record end, abort %d\n", (unsigned long long)cycle, top->res_abort);
        if (opt.verbose && record_words == 1)
          printf("%llu: record of job %08x\n", (unsigned long long)cycle,
                 uint32_t(top->res_data));
        if (record_words == 0) record_type = uint8_t(top->res_data);
        if (top->res_last) {
          counts.aborted += top->res_abort;
          counts.records += !top->res_abort;
          counts.stored += !top->res_abort && is_stored_type(record_type);
          counts.errors += !top->res_abort && record_type == 3;
        }
        record_words = top->res_last ? 0 : record_words + 1;
        scoreboard.beat(cycle, top->res_data, top->res_last, top->res_abort);
        last_progress = cycle;
      }
      if (top->trace_retry_valid) {
        retries_traced++;
        if (scenario.random_mismatches || scenario.held_mismatches)
          scoreboard.expect_retry(cycle, top->trace_retry_job_id, top->trace_retry_code);
      }

      DecoderSample s;
      s.ready = top->dec_ready;
      s.start_valid = top->dec_start_valid;
      s.start_length = top->dec_start_length;
      s.start_stream_bytes = top->dec_start_stream_bytes;
      s.out_valid = top->dec_out_valid;
      s.out_enable = top->dec_out_enable;
      s.out_data = top->dec_out_data;
      s.out_position = top->dec_out_position;
      s.out_last = top->dec_out_last;
      s.compare_valid = top->dec_compare_valid;
      s.verdict_valid = top->dec_verdict_valid;
      s.verdict_code = top->dec_verdict_code;
      s.verdict_cycles = top->dec_verdict_cycles;
      s.grant_traced = top->trace_grant_valid;
      s.grant_job_id = top->trace_grant_job_id;
      s.resolve = top->trk_resolve;
      s.resolve_code = top->trk_resolve_code;
      decoder.sample(cycle, s);
      counts.decoder_busy += !s.ready;
      if (opt.verbose && s.start_valid)
        printf("%llu: decoder grant, length %u, stream %u bytes\n", (unsigned long long)cycle,
               s.start_length, s.start_stream_bytes);
      if (opt.verbose && s.verdict_valid)
        printf("%llu: decoder verdict %02x, %u cycles\n", (unsigned long long)cycle,
               s.verdict_code, s.verdict_cycles);

      for (int e = 0; e < 6; e++) {
        EngineRate& r = engines[e];
        if ((top->eng_start_grant >> e) & 1) {
          uint32_t id = field(top->eng_start_job_id, e * 32, 32);
          int entry = int(field(uint64_t(top->eng_start_entry), e * 4, 4));
          if (opt.verbose)
            printf("%llu: engine %d starts job %08x in entry %d\n", (unsigned long long)cycle, e,
                   id, entry);
          scoreboard.place_first(cycle, id, e, entry);
        }
        bool load_retry = (top->eng_load_retry >> e) & 1;
        bool load_ready = ((load_retry ? top->eng_retry_ready : top->eng_load_ready) >> e) & 1;
        if (((top->eng_load_valid >> e) & 1) && load_ready) {
          unsigned length = field(top->eng_load_length, e * 13, 13);
          bool retry = load_retry;
          if (opt.verbose)
            printf("%llu: engine %d loads %u bytes%s\n", (unsigned long long)cycle, e, length,
                   retry ? ", retry" : "");
          if (retry) {
            int entry = int(field(uint64_t(top->eng_load_entry), e * 4, 4));
            scoreboard.place_retry(cycle, entry, e);
            counts.retries++;
            retry_load = {true, e, entry};
          }
          if (previous_length[e] >= 2048 && length <= 64) short_after_long++;
          previous_length[e] = length;
          r.loaded.push_back({length, retry});
        }
        // Engines are measured from the warm-up to their own last completion, because a
        // loaded job always follows a completion while jobs are still to come
        bool in_window = window_started;
        bool stalled = (top->eng_stalled >> e) & 1;
        counts.stalls += stalled;

        // Lost cycle: the start conditions hold for a loaded job and no byte is taken
        bool loaded = (top->eng_loaded >> e) & 1;
        bool next_retry = (top->eng_next_retry >> e) & 1;
        bool next_half = (top->eng_next_half >> e) & 1;
        if (r.was_loaded && r.next_retry && !(loaded && next_retry)) retry_starts++;
        if (!loaded || !r.was_loaded || next_retry != r.next_retry || next_half != r.next_half)
          r.loaded_age = 0;
        if (loaded) r.loaded_age++;
        r.was_loaded = loaded;
        r.next_retry = next_retry;
        r.next_half = next_half;
        bool take = (top->eng_take >> e) & 1;
        bool start_ready = (top->eng_start_ready >> e) & 1;
        if (opt.plant == "lost" && e == 0 && in_window && take && loaded && start_ready &&
            r.loaded_age > kFetchCycles && !lost_planted) {
          // Planted: byte 0 of one job is hidden from the count
          take = false;
          lost_planted = true;
        }
        bool lost = loaded && r.loaded_age > kFetchCycles && start_ready && !take;
        bool idle = !((top->eng_running >> e) & 1);
        if (idle && loaded && r.loaded_age > kFetchCycles && !((top->eng_half_free >> e) & 1))
          counts.half_waits++;
        r.lost += lost;
        if (lost && in_window) r.window_lost++;
        if (stalled && !lost && in_window) r.stalled++;
        if (lost && opt.verbose)
          printf("%llu: engine %d lost a cycle\n", (unsigned long long)cycle, e);
        if ((top->eng_done_valid >> e) & 1) {
          bool retry = (top->eng_done_retry >> e) & 1;
          if (opt.verbose)
            printf("%llu: engine %d done%s\n", (unsigned long long)cycle, e, retry ? ", retry" : "");
          unsigned length = 0;
          for (auto it = r.loaded.begin(); it != r.loaded.end(); ++it) {
            if (it->retry == retry) {
              length = it->length;
              r.loaded.erase(it);
              break;
            }
          }
          if (length == 0) log.fail(cycle, 0, "engine " + std::to_string(e) + " done with no job loaded");
          dones++;
          if (!window_started && dones >= scenario.warmup_jobs) {
            window_started = true;
            window_start = cycle;
          }
          if (in_window && r.any_done) {
            if (!r.window_open) {
              r.window_open = true;
              r.window_first_done = r.last_done;
            }
            r.window_bytes += length;
            r.window_last_done = cycle;
            r.jobs++;
          }
          r.any_done = true;
          r.last_done = cycle;
          last_progress = cycle;
        }
      }
    }

    // Job ends of three stream words, hidden from the count by the ends plant
    if (!in_reset && opt.plant != "ends")
      for (int e = 0; e < 6; e++) three_word_ends += ((top->eng_end_words >> (2 * e)) & 3) == 3;

    // Done bursts and the holding of done events
    if (!in_reset) {
      if (top->eng_take_last == 0x3F) {
        held.end_bursts++;
        if (opt.verbose) printf("%llu: all six engines take a last byte\n", (unsigned long long)cycle);
      }
      if (top->eng_done_valid == 0x3F) held.done_bursts++;
      auto margin = [&](int64_t m) {
        held.margin_least = std::min(held.margin_least, m);
        held.held_twice += m < 0;
      };
      if (top->done_bus_valid) {
        int f = top->done_bus_engine;
        if (held.posted[f].empty()) {
          log.fail(cycle, 0, "done bus names engine " + std::to_string(f) + " with no event posted");
        } else {
          uint64_t posted = held.posted[f].front();
          held.posted[f].pop_front();
          held.wait_most = std::max(held.wait_most, cycle - posted - 2);
          held.last_pick[f] = cycle - 1;
          held.picked[f] = true;
          if (!held.posted[f].empty()) margin(int64_t(held.posted[f].front()) - int64_t(cycle - 1));
        }
      }
      for (int e = 0; e < 6; e++) {
        if (!((top->eng_done_valid >> e) & 1)) continue;
        if (held.last_done[e]) held.spacing_least = std::min(held.spacing_least, cycle - held.last_done[e]);
        if (held.posted[e].empty() && held.picked[e]) margin(int64_t(cycle) - int64_t(held.last_pick[e]));
        held.last_done[e] = cycle;
        held.posted[e].push_back(cycle);
      }
      if (opt.verbose && top->eng_take_last)
        for (int e = 0; e < 6; e++)
          if ((top->eng_take_last >> e) & 1)
            printf("%llu: engine %d takes its last byte\n", (unsigned long long)cycle, e);
    }

    // Every entry waits on a retry while every engine is stopped with a first
    // attempt that waits for an entry
    if (!in_reset) {
      unsigned retried = __builtin_popcount(top->entry_retried);
      unsigned waiting = __builtin_popcount(top->entry_retry_wait);
      unsigned stopped = __builtin_popcount(top->eng_first_waiting & ~top->eng_running);
      bool blocked = top->eng_first_waiting == 0x3F;
      retry_wait_most = std::max(retry_wait_most, waiting);
      retried_most = std::max(retried_most, retried);
      if (retried == 16) stopped_most = std::max(stopped_most, stopped);
      if (retried == 16 && blocked) {
        if (retry_deadlock == 0)
          printf("%s: every entry holds a failed job and every engine a first attempt waiting for "
                 "an entry, at cycle %llu\n", tag, (unsigned long long)cycle);
        retry_deadlock++;
      }
      if (waiting == 16 && stopped == 6) retry_deadlock_stopped++;
    }

    // Trace taps against the events seen at the engine and decoder ports
    if (!in_reset) {
      auto trace_fail = [&](uint32_t id, const std::string& text) { log.fail(cycle, id, "trace: " + text); };
      if (bool(top->trace_grant_valid) != bool(top->dec_start_valid))
        trace_fail(0, "trace_grant_valid " + std::to_string(top->trace_grant_valid) +
                          " in a cycle with start_valid " + std::to_string(top->dec_start_valid));
      if (top->trace_grant_valid) {
        uint32_t id = top->trace_grant_job_id;
        uint16_t sequence = uint16_t(traced.grants + (opt.plant == "trace"));
        if (top->trace_grant_sequence != sequence)
          trace_fail(id, "grant sequence " + std::to_string(top->trace_grant_sequence) + ", expected " +
                             std::to_string(sequence));
        traced.grants++;
        const Placement* p = scoreboard.placement(id);
        if (!p) {
          trace_fail(id, "grant of a job that no engine started");
        } else {
          int engine = p->retry_engine >= 0 ? p->retry_engine : p->first_engine;
          if (top->trace_grant_engine != engine || top->trace_grant_entry != p->entry)
            trace_fail(id, "grant names engine " + std::to_string(top->trace_grant_engine) + " entry " +
                               std::to_string(top->trace_grant_entry) + ", the job runs on engine " +
                               std::to_string(engine) + " in entry " + std::to_string(p->entry));
        }
      }
      if (top->trace_retry_valid) {
        uint32_t id = top->trace_retry_job_id, owner = 0;
        const Placement* p = scoreboard.placement(id);
        if (!retry_load.seen || retry_load.engine != top->trace_retry_target ||
            retry_load.entry != top->trace_retry_entry)
          trace_fail(id, "retry traced for engine " + std::to_string(top->trace_retry_target) +
                             " without a retry load there in this cycle");
        else if (!scoreboard.entry_owner(retry_load.entry, &owner) || owner != id)
          trace_fail(id, "retry traced for a job that does not hold entry " +
                             std::to_string(retry_load.entry));
        else if (!p || p->first_engine != top->trace_retry_engine)
          trace_fail(id, "retry names failed engine " + std::to_string(top->trace_retry_engine));
        if (!scenario.random_mismatches && !scenario.held_mismatches && scoreboard.jobs().count(id) &&
            top->trace_retry_code != scoreboard.jobs().at(id).outcome.first_code)
          trace_fail(id, "retry code " + std::to_string(top->trace_retry_code) + ", expected " +
                             std::to_string(scoreboard.jobs().at(id).outcome.first_code));
      } else if (retry_load.seen) {
        trace_fail(0, "retry load on engine " + std::to_string(retry_load.engine) + " with no retry traced");
      }
      if (top->trace_complete_valid) {
        uint32_t id = top->trace_complete_job_id;
        auto job = scoreboard.jobs().find(id);
        const Placement* p = scoreboard.placement(id);
        if (traced.completions[id]++)
          trace_fail(id, "second completion");
        else if (job == scoreboard.jobs().end() || !p)
          trace_fail(id, "completion of a job that no engine started");
        else
          check_completion(job->second, *p, top.get(), trace_fail);
      }
    }

    top->clk = 1;
    top->eval();
    if (context->errorCount() != design_errors) {
      if (design_errors < 3)
        log.fail(cycle, 0, "design assertion (message above)");
      design_errors = context->errorCount();
    }
    cycle++;

    // A design that has gone wrong can assert in every cycle from then on
    if (design_errors > kDesignErrorLimit) {
      log.fail(cycle, 0, "run stopped after " + std::to_string(design_errors) + " design assertions");
      break;
    }

    if (phase == Phase::Done && registers.idle()) break;
    if (cycle - last_progress > kIdleLimit) {
      log.fail(cycle, 0, "no progress for " + std::to_string(kIdleLimit) + " cycles in episode '" +
                             scenario.episodes[std::min(episode, scenario.episodes.size() - 1)].name + "'");
      break;
    }
  }
  for (int i = 0; i < 64; i++) {
    top->res_ready = 1;
    top->clk = 0;
    top->eval();
    if (top->res_valid) scoreboard.beat(cycle, top->res_data, top->res_last, top->res_abort);
    top->clk = 1;
    top->eval();
    cycle++;
  }
  scoreboard.finish(cycle);
  decoder.finish(cycle);
  if (record_file) fclose(record_file);
  for (auto& [id, job] : scoreboard.jobs())
    if (scoreboard.done(id) && traced.completions[id] != 1)
      log.fail(cycle, id, "trace: " + std::to_string(traced.completions[id]) +
                              " completions for a job with a record");
  top->final();
#if VM_COVERAGE
  // Each instance's points are written under its own hierarchy, because the
  // default write adds up every instance of a module into one point, and a
  // port connection could then not be judged on the instance it feeds
  context->coveragep()->forcePerInstance(true);
  if (!opt.coverage.empty()) context->coveragep()->write(opt.coverage.c_str());
#endif
  if (design_errors > 3)
    log.fail(cycle, 0, std::to_string(design_errors) + " design assertions in all");

  // Cover points
  uint64_t cover_long = decoder.grants_after_long_match();
  uint64_t lost_cycles = 0;
  for (auto& r : engines) lost_cycles += r.lost;
  printf("%s: decoder grants 2 cycles after the previous job's end cycle %llu\n", tag,
         (unsigned long long)decoder.grants_at_once());
  printf("%s: cover grant right after a 258-byte match end %llu, short job after long %llu, "
         "retries traced %llu, faulted decodes %llu, retry deadlock state %llu cycles, "
         "lost cycles %llu\n",
         tag, (unsigned long long)cover_long, (unsigned long long)short_after_long,
         (unsigned long long)retries_traced, (unsigned long long)decoder.faulted_decodes(),
         (unsigned long long)retry_deadlock, (unsigned long long)lost_cycles);
  printf("%s: job ends of three words %llu, directed attempts checked %llu\n", tag,
         (unsigned long long)three_word_ends, (unsigned long long)decoder.attempts_checked());
  printf("%s: engine stall cycles %llu, %llu of them with the engine idle and a loaded job "
         "waiting for a compressed FIFO half\n", tag, (unsigned long long)counts.stalls, (unsigned long long)counts.half_waits);
  if (scenario.cover == "retry_deadlock")
    printf("%s: at most %u entries held a failed job whose retry had not finished, at most %u "
           "waited for a retry to start, at most %u engines stopped while every entry held a failed "
           "job, %llu cycles with all 16 waiting and all 6 stopped\n",
           tag, retried_most, retry_wait_most, stopped_most, (unsigned long long)retry_deadlock_stopped);
  if (scenario.cover == "done_burst")
    printf("%s: %llu cycles with six last bytes, %llu with six done events, done events of one "
           "engine at least %llu cycles apart, held at most %llu cycles, pick to the same engine's "
           "next event at least %lld cycles, %llu events posted while their engine's last was held\n",
           tag, (unsigned long long)held.end_bursts, (unsigned long long)held.done_bursts,
           (unsigned long long)held.spacing_least, (unsigned long long)held.wait_most,
           (long long)held.margin_least, (unsigned long long)held.held_twice);
  if (scenario.cover == "done_burst" && (held.end_bursts == 0 || held.done_bursts == 0 || held.held_twice == 0))
    log.fail(cycle, 0, "cover point not hit: six engines ending jobs and posting done events in one "
                       "cycle, with a done event posted while the same engine's last is held");
  for (int e = 0; e < 6; e++)
    if (!held.posted[e].empty())
      log.fail(cycle, 0, "engine " + std::to_string(e) + " done event never reached the done bus");
  if (scenario.cover == "retry_deadlock" && retry_deadlock == 0)
    log.fail(cycle, 0, "cover point not hit: every entry holding a failed job while every engine "
                       "holds a first attempt waiting for an entry");
  if (scenario.cover == "grant_after_long_match" && cover_long == 0)
    log.fail(cycle, 0, "cover point not hit: grant right after a job ending in a 258-byte match");
  if (scenario.cover == "short_after_long" && short_after_long == 0)
    log.fail(cycle, 0, "cover point not hit: short job after a long one on one engine");
  if (scenario.cover == "three_word_end" && three_word_ends == 0)
    log.fail(cycle, 0, "cover point not hit: a zlib job end of three stream words");

  // Every attempt of a directed fault job had its decoder verdict and
  // resolved code checked: two where the first attempt fails, one otherwise
  uint64_t attempts_expected = 0;
  for (const Job& job : scenario.jobs)
    if (job.check_attempts && scoreboard.jobs().count(job.id)) attempts_expected += job.outcome.first_code ? 2 : 1;
  if (decoder.attempts_checked() != attempts_expected)
    log.fail(cycle, 0, "checked " + std::to_string(decoder.attempts_checked()) + " directed attempts, expected " +
                           std::to_string(attempts_expected));
  if (scenario.random_mismatches && retries_traced < mismatches_armed)
    log.fail(cycle, 0, "armed " + std::to_string(mismatches_armed) + " mismatches, traced " +
                           std::to_string(retries_traced) + " retries");

  // Rates
  std::string summary;
  if (scenario.rates) {
    uint64_t window_end = 0;
    for (auto& r : engines) window_end = std::max(window_end, r.window_last_done);
    uint64_t window = window_end > window_start ? window_end - window_start : 0;
    char line[256];
    double aggregate = 0;
    uint64_t stalls = 0;
    uint64_t lost = 0;
    printf("%s: rate window cycles %llu to %llu\n", tag, (unsigned long long)window_start,
           (unsigned long long)window_end);
    printf("%-8s %8s %10s %12s %10s %8s\n", "engine", "jobs", "bytes", "bytes/cycle", "lost",
           "stalls");
    for (int e = 0; e < 6; e++) {
      EngineRate& r = engines[e];
      uint64_t span = r.window_last_done - r.window_first_done;
      double rate = span ? double(r.window_bytes) / double(span) : 0.0;
      aggregate += rate;
      stalls += r.stalled;
      lost += r.window_lost;
      printf("%-8d %8llu %10llu %12.4f %10llu %8llu\n", e, (unsigned long long)r.jobs,
             (unsigned long long)r.window_bytes, rate, (unsigned long long)r.window_lost,
             (unsigned long long)r.stalled);
      snprintf(line, sizeof line,
               "engine%d_jobs=%llu\nengine%d_rate=%.4f\nengine%d_lost=%llu\nengine%d_stalls=%llu\n",
               e, (unsigned long long)r.jobs, e, rate, e, (unsigned long long)r.window_lost, e,
               (unsigned long long)r.stalled);

      // Every engine takes one byte a cycle at full rate
      if (r.stalled > 0)
        log.fail(cycle, 0, "engine " + std::to_string(e) + " stalled " +
                               std::to_string(r.stalled) + " cycles in the rate window");
      if (r.window_lost > 0)
        log.fail(cycle, 0, "engine " + std::to_string(e) + " lost " +
                               std::to_string(r.window_lost) + " cycles in the rate window");
      if (r.jobs == 0) log.fail(cycle, 0, "engine " + std::to_string(e) + " finished no job in the rate window");
      summary += line;
    }
    uint64_t jobs = decoder.decoded_jobs();
    double decoder_rate =
        decoder.decode_cycles() ? double(decoder.decoded_bytes()) / decoder.decode_cycles() : 0;
    // Occupancy: start_valid to the earliest next start_valid, fill included
    double decoder_fill =
        jobs && decoder.occupied_cycles() ? double(decoder.decoded_bytes()) / double(decoder.occupied_cycles())
                                          : 0;

    // Model decoder rate over the same jobs, each occupying the model's occupancy
    uint64_t model_bytes = 0, model_occupancy = opt.plant == "occupancy";
    for (const Job& job : scenario.jobs) {
      if (job.stream.expanded) continue;
      model_bytes += job.source.size();
      model_occupancy += job.decode.occupancy;
    }
    double model_fill = model_occupancy ? double(model_bytes) / double(model_occupancy) : 0;
    printf("%s: decoder %llu bytes over %llu occupied cycles, model %llu over %llu (%.4f)\n", tag,
           (unsigned long long)decoder.decoded_bytes(), (unsigned long long)decoder.occupied_cycles(),
           (unsigned long long)model_bytes, (unsigned long long)model_occupancy, model_fill);
    if (!faults && (decoder.decoded_bytes() != model_bytes || decoder.occupied_cycles() != model_occupancy))
      log.fail(cycle, 0, "decoder rate over occupancy differs from the model's on the same jobs");
    snprintf(line, sizeof line,
             "decoder_bytes=%llu\ndecoder_occupancy=%llu\nmodel_decoder_bytes=%llu\n"
             "model_decoder_occupancy=%llu\nmodel_decoder_rate_fill=%.4f\n",
             (unsigned long long)decoder.decoded_bytes(), (unsigned long long)decoder.occupied_cycles(),
             (unsigned long long)model_bytes, (unsigned long long)model_occupancy, model_fill);
    summary += line;

    double stall_rate = window ? double(stalls) / double(6 * window) : 0.0;
    double busy = cycle ? double(decoder.busy_cycles()) / double(cycle) : 0.0;
    printf("aggregate %.4f bytes/cycle (%.1f MB/s at %.0f MHz), decoder %.4f bytes per decode "
           "cycle (%.4f per occupied cycle), decoder busy %.3f, stall rate %.5f, "
           "lost cycles %llu\n",
           aggregate, aggregate * kCoreMhz, kCoreMhz, decoder_rate, decoder_fill,
           busy, stall_rate, (unsigned long long)lost);
    snprintf(line, sizeof line,
             "window_start=%llu\nwindow_end=%llu\naggregate=%.4f\naggregate_mbps=%.1f\n"
             "decoder_rate=%.4f\ndecoder_rate_fill=%.4f\ndecoder_busy=%.4f\nstall_rate=%.5f\n"
             "lost_cycles=%llu\njobs=%zu\ncycles=%llu\n",
             (unsigned long long)window_start, (unsigned long long)window_end, aggregate,
             aggregate * kCoreMhz, decoder_rate, decoder_fill, busy, stall_rate,
             (unsigned long long)lost, scenario.jobs.size(), (unsigned long long)cycle);
    summary += line;
    if (!window_started || window == 0) log.fail(cycle, 0, "rate window is empty");
  }

  printf("%s: %zu jobs, %zu records, %zu aborted, %llu decodes, %llu cycles\n", tag,
         scenario.jobs.size(), scoreboard.received(), scoreboard.aborted(),
         (unsigned long long)decoder.decoded_jobs(), (unsigned long long)cycle);
  if (zlib_jobs)
    printf("%s: %llu zlib verdicts, %zu zlib stream records, %zu zlib stored records\n", tag,
           (unsigned long long)decoder.zlib_verdicts(), scoreboard.records_of_type(4),
           scoreboard.records_of_type(5));
  log.print(tag);
  if (!opt.report.empty()) {
    FILE* f = fopen(opt.report.c_str(), "w");
    if (!f) {
      perror(opt.report.c_str());
      return 2;
    }
    fprintf(f, "%sfailures=%zu\n", summary.c_str(), log.failures().size());
    fclose(f);
  }
  printf("%s: %s\n", tag, log.clean() ? "PASS" : "FAIL");
  return log.clean() ? 0 : 1;
}
