// ============================================================================
// decoder_selftest.cpp
// Decoder port checks against a model stand-in, clean and planted
// ============================================================================

#include <cstdio>
#include <cstdlib>
#include <deque>
#include <string>
#include <vector>

#include "decoder_run.h"

using namespace decoder_tb;

namespace {

enum class Plant {
  None,
  FirstOutputLate,
  OutLastEarly,
  VerdictLate,
  ReadyLate,
  ReadyGlitch,
  Byte,
  Position,
  VerdictCycles,
  Code,
  ReadPastEnd,
  SplitCycle,
  MemoryLatency,
  NextJobEarly,
  SlowShortJobs,
  LateHeaderEnd,
  CreditStall,
  ZlibVerdictEarly,
  ZlibAdlerMissed,
  ZlibHeaderLate,
  ZlibTrailerLate,
};

struct PlantCase {
  Plant plant;
  const char* name;
  const char* expect;   // text of the failure the bench must give
};

const PlantCase kPlants[] = {
    {Plant::FirstOutputLate, "first out_valid one cycle late", "first out_valid"},
    {Plant::OutLastEarly, "out_last one cycle early", "out_last"},
    {Plant::VerdictLate, "verdict one cycle late", "cycles after out_last"},
    {Plant::ReadyLate, "ready rises one cycle late", "ready rose after end cycle"},
    {Plant::ReadyGlitch, "ready high for one cycle inside the job", "ready"},
    {Plant::Byte, "one output byte flipped", "output differs"},
    {Plant::Position, "out_position off by one", "out_position"},
    {Plant::VerdictCycles, "verdict_cycles off by one", "verdict_cycles"},
    {Plant::Code, "verdict code flipped", "verdict code"},
    {Plant::ReadPastEnd, "read one word past the stream", "read of word"},
    {Plant::SplitCycle, "one byte moved to the copy cycle before", "decode cycle"},
    {Plant::MemoryLatency, "stream memory one cycle slow", "read data"},
    {Plant::NextJobEarly, "back-to-back job's first bytes one cycle early", "first out_valid"},
    {Plant::SlowShortJobs, "short jobs held 30 cycles longer", "under 6 a cycle"},
    {Plant::LateHeaderEnd, "header failures end a cycle late", "header failure ends in cycle 22"},
    {Plant::CreditStall, "one credit stall cycle missing", "held by the group credit"},
};

// Faults of zlib jobs, planted in every zlib job of their kind
const PlantCase kZlibPlants[] = {
    {Plant::ZlibVerdictEarly, "zlib verdicts at COMPARE_LATENCY after out_last", "for a zlib job"},
    {Plant::ZlibAdlerMissed, "Adler-32 difference reported as OK", "verdict code"},
    {Plant::ZlibHeaderLate, "zlib header failures end a cycle late", "header failure ends in cycle 22"},
    {Plant::ZlibTrailerLate, "accepted zlib verdicts a cycle late", "cycles after out_last, 11"},
};

// Decoder stand-in that follows the model's schedule for each granted job
struct StandIn {
  // Ports
  uint8_t clk = 0, rst_n = 0;
  uint8_t ready = 1, start_valid = 0;
  uint16_t start_length = 0, start_stream_bytes = 0;
  uint8_t start_zlib = 0;
  uint8_t read_enable = 0;
  uint16_t read_index = 0;
  uint64_t read_data = 0;
  uint8_t out_valid = 0, out_enable = 0;
  uint64_t out_data = 0;
  uint16_t out_position = 0;
  uint8_t out_last = 0, verdict_valid = 0, verdict_code = 0;
  uint16_t verdict_cycles = 0;
  uint8_t credit_held = 0;

  const std::vector<Job>* jobs = nullptr;
  Plant plant = Plant::None;
  size_t target = 0;
  std::vector<std::string> errors;

  struct Held {
    size_t job;
    uint64_t start;
    std::vector<unsigned> positions;   // output position at each decode cycle
  };
  std::deque<Held> held;
  size_t granted = 0;
  uint64_t now = 0;
  uint8_t last_clk = 0;
  struct Read {
    uint64_t cycle, word, mask;   // bytes past the stream are not compared
  };
  std::deque<Read> reads;

  const verify_model::Decode& model(const Held& h) const { return (*jobs)[h.job].model; }
  bool is_target(const Held& h) const { return h.job == target; }

  static bool can_move(const std::vector<uint8_t>& schedule, size_t k) {
    return schedule[k] && schedule[k] < 8 && schedule[k + 1] >= 2;
  }

  // Cycles added to the end of a job, and so to its out_last and verdict
  uint64_t delay(const Held& h) const {
    if (is_target(h) && plant == Plant::ReadyLate) return 1;
    if ((*jobs)[h.job].pace && plant == Plant::SlowShortJobs) return 30;
    uint8_t code = model(h).code;
    if (code >= 1 && code <= 4 && plant == Plant::LateHeaderEnd) return 1;
    if (code >= 0x0C && code <= 0x0E && plant == Plant::ZlibHeaderLate) return 1;
    return 0;
  }

  uint64_t end_cycle(const Held& h) const { return h.start + model(h).end_cycle + delay(h); }

  void eval() {
    if (!rst_n) {
      held.clear();
      reads.clear();
      granted = 0;
      now = 0;
    } else if (clk && !last_clk) {
      step();
    }
    last_clk = clk;
    outputs();
  }

  void step() {
    // Stream words must arrive STREAM_READ_LATENCY cycles after the request
    while (!reads.empty() && reads.front().cycle + kStreamReadLatency <= now) {
      const Read& read = reads.front();
      if (read.cycle + kStreamReadLatency == now && (read_data & read.mask) != read.word)
        errors.push_back("read data at cycle " + str(now) + " is not the word requested at " +
                         str(read.cycle));
      reads.pop_front();
    }
    if (read_enable && !held.empty()) {
      const Job& job = (*jobs)[held.back().job];
      Read read{now, 0, 0};
      for (unsigned b = 0; b < 8; b++) {
        size_t at = size_t(read_index) * 8 + b;
        if (at >= job.stream.size()) continue;
        read.word |= uint64_t(job.stream[at]) << (8 * b);
        read.mask |= uint64_t(0xFF) << (8 * b);
      }
      reads.push_back(read);
    }

    if (start_valid) {
      Held h;
      h.job = granted++;
      h.start = now;
      const Job& job = (*jobs)[h.job];
      if (start_length != job.length || start_stream_bytes != job.stream.size() ||
          bool(start_zlib) != is_zlib(job))
        errors.push_back("grant " + str(h.job) + " does not name job " + job.name);
      unsigned position = 0;
      for (uint8_t bytes : job.model.bytes_per_cycle) {
        h.positions.push_back(position);
        position += bytes;
      }
      held.push_back(h);
    }
    while (!held.empty() && now > held.front().start + model(held.front()).verdict_cycle + 64) held.pop_front();
    now++;
  }

  void outputs() {
    ready = 1;
    read_enable = 0;
    read_index = 0;
    out_valid = 0;
    out_enable = 0;
    out_data = 0;
    out_position = 0;
    out_last = 0;
    verdict_valid = 0;
    verdict_code = 0;
    verdict_cycles = 0;
    credit_held = 0;
    for (auto& h : held) {
      const auto& m = model(h);
      const Job& job = (*jobs)[h.job];
      bool target_job = is_target(h);

      // Front end
      if (now > h.start && now <= end_cycle(h)) {
        if (!(target_job && plant == Plant::ReadyGlitch && now == h.start + 15)) ready = 0;
        uint64_t k = now - h.start - 1;
        uint64_t words = (job.stream.size() + 7) / 8 + (target_job && plant == Plant::ReadPastEnd);
        if (k < words) {
          read_enable = 1;
          read_index = uint16_t(k);
        }
      }

      // Credit stalls from the loop's first cycle, as many as the model counts
      uint64_t stalls = m.credit_stall_cycles - (m.credit_stall_cycles && plant == Plant::CreditStall &&
                                                 job.stall);
      uint64_t loop = h.start + verify_model::kLoopStart;
      if (now > loop && now <= loop + stalls && now <= end_cycle(h)) credit_held = 1;

      // Output bytes
      int64_t shift = 0;
      if (target_job && plant == Plant::FirstOutputLate) shift = 1;
      if (h.job == target + 1 && plant == Plant::NextJobEarly) shift = -1;
      int64_t i = int64_t(now) - int64_t(h.start) - verify_model::kDecoderLatency - shift;
      std::vector<uint8_t> schedule = m.bytes_per_cycle;
      std::vector<unsigned> positions = h.positions;
      if (target_job && plant == Plant::SplitCycle)
        for (size_t k = 0; k + 1 < schedule.size(); k++)
          if (can_move(schedule, k)) {
            schedule[k] += 1;
            schedule[k + 1] -= 1;
            positions[k + 1] += 1;
            break;
          }
      if (i >= 0 && i < int64_t(schedule.size()) && schedule[size_t(i)]) {
        out_valid = 1;
        unsigned position = positions[size_t(i)];
        out_position = uint16_t(position & 0xFFF);
        if (target_job && plant == Plant::Position && i == 1) out_position = uint16_t((position + 1) & 0xFFF);
        for (unsigned b = 0; b < schedule[size_t(i)]; b++) {
          unsigned lane = (position + b) % 8;
          uint8_t byte = m.output[position + b];
          if (target_job && plant == Plant::Byte && position + b == m.output.size() / 2) byte ^= 0x20;
          out_enable |= uint8_t(1u << lane);
          out_data |= uint64_t(byte) << (8 * lane);
        }
      }

      // End of the job and verdict
      uint64_t last = h.start + m.out_last_cycle + delay(h) - (target_job && plant == Plant::OutLastEarly);
      if (now == last) out_last = 1;
      uint64_t verdict = h.start + m.verdict_cycle + delay(h) + (target_job && plant == Plant::VerdictLate);
      if (is_zlib(job) && plant == Plant::ZlibVerdictEarly)
        verdict = h.start + m.out_last_cycle + delay(h) + verify_model::kCompareLatency;
      if (is_zlib(job) && plant == Plant::ZlibTrailerLate && m.code == 0) verdict++;
      if (now == verdict) {
        verdict_valid = 1;
        verdict_code = uint8_t(m.code ^ (target_job && plant == Plant::Code ? 0x01 : 0));
        if (m.code == verify_model::kCodeAdler && plant == Plant::ZlibAdlerMissed) verdict_code = 0;
        verdict_cycles = uint16_t((m.decode_cycles + (target_job && plant == Plant::VerdictCycles)) & 0x1FFF);
      }
    }
  }

  void final() {}
};

Result run_stand_in(const std::vector<Job>& jobs, Plant plant, size_t target, const std::string& grant,
                    StandIn& dut) {
  Result r;
  Options o;
  o.grant = grant;
  o.read_latency = plant == Plant::MemoryLatency ? kStreamReadLatency + 1 : kStreamReadLatency;
  dut.jobs = &jobs;
  dut.plant = plant;
  dut.target = target;
  run(dut, jobs, o, r);
  for (auto& e : dut.errors) r.fail(0, "-", "stand-in: " + e);
  return r;
}

}  // namespace

int main(int argc, char** argv) {
  std::string cases;
  std::string formats = "raw";
  for (int i = 1; i < argc; i++) {
    std::string arg = argv[i];
    if (arg == "--cases" && i + 1 < argc) cases = argv[++i];
    else if (arg == "--formats" && i + 1 < argc) formats = argv[++i];
    else {
      std::printf("FAIL unknown option %s\n", arg.c_str());
      return 2;
    }
  }
  std::vector<Job> jobs;
  load_cases(cases, 1, jobs);
  add_engine_jobs(12, 1, jobs, formats);
  Result prepared;
  prepare(jobs, prepared);
  int errors = 0;
  if (!prepared.failures.empty()) {
    print(prepared);
    errors++;
  }

  // Target: an accepted job of several decode cycles granted at once after an
  // accepted job, with an accepted job granted at once after it
  size_t target = 0;
  for (size_t k = 1; k + 1 < jobs.size(); k++)
    if (jobs[k].model.code == 0 && jobs[k].model.decode_cycles >= 4 && jobs[k - 1].model.code == 0 &&
        jobs[k + 1].back && jobs[k + 1].model.code == 0 && jobs[k + 1].model.decode_cycles > 0) {
      target = k;
      break;
    }
  // The moved byte needs a copy cycle of fewer than 8 bytes ahead of one of at least 2
  size_t split_target = 0;
  for (size_t k = 1; k < jobs.size() && !split_target; k++)
    for (size_t i = 0; jobs[k].model.code == 0 && i + 1 < jobs[k].model.bytes_per_cycle.size(); i++)
      if (StandIn::can_move(jobs[k].model.bytes_per_cycle, i)) {
        split_target = k;
        break;
      }
  if (target == 0 || split_target == 0) {
    std::printf("selftest: FAIL no job fits as the target of the planted faults\n");
    return 1;
  }

  for (const char* grant : {"back", "random", "mixed"}) {
    StandIn dut;
    Result r = run_stand_in(jobs, Plant::None, target, grant, dut);
    if (r.failures.empty()) {
      std::printf("selftest: clean stand-in passes with %s grants, %zu jobs, %llu cycles, %llu at once, "
                  "%llu overlapped\n", grant, jobs.size(), (unsigned long long)r.cycles,
                  (unsigned long long)r.at_once, (unsigned long long)r.overlapped);
    } else {
      print(r, 10);
      std::printf("selftest: FAIL clean stand-in rejected with %s grants\n", grant);
      errors++;
    }
  }

  std::vector<PlantCase> plants(std::begin(kPlants), std::end(kPlants));
  bool zlib = false;
  for (const Job& job : jobs) zlib |= is_zlib(job);
  if (zlib) plants.insert(plants.end(), std::begin(kZlibPlants), std::end(kZlibPlants));
  for (auto& c : plants) {
    StandIn dut;
    Result r = run_stand_in(jobs, c.plant, c.plant == Plant::SplitCycle ? split_target : target,
                            "mixed", dut);
    if (r.failures.empty()) {
      std::printf("selftest: FAIL planted fault not caught: %s\n", c.name);
      errors++;
      continue;
    }
    const Failure* hit = nullptr;
    for (auto& failure : r.failures)
      if (failure.text.find(c.expect) != std::string::npos) {
        hit = &failure;
        break;
      }
    if (!hit) {
      std::printf("selftest: FAIL %s caught only by other checks: %s\n", c.name,
                  r.failures.front().text.c_str());
      errors++;
      continue;
    }
    const Failure& f = *hit;
    std::printf("selftest: caught %-48s cycle %llu job %s: %s\n", c.name, (unsigned long long)f.cycle,
                f.job.c_str(), f.text.c_str());
  }
  std::printf("selftest: planted in job %s, the moved byte in job %s\n", jobs[target].name.c_str(),
              jobs[split_target].name.c_str());
  std::printf(errors ? "selftest: FAILED\n" : "selftest: passed\n");
  return errors ? 1 : 0;
}
