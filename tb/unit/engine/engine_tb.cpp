// ============================================================================
// engine_tb.cpp
// Engine unit testbench driver and port checks
// ============================================================================

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <algorithm>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vengine_tb.h"
#include "verilated.h"

#ifdef ENGINE_MODEL
#include "verify_model.h"
#endif

#ifndef MATCH_MIN
#define MATCH_MIN 3
#endif

namespace {

struct Job {
  bool retry = false;
  int entry = 0;
  uint32_t id = 0;
  int hold = 0;
  int gate = 0;
  bool zlib = false;
  std::vector<uint8_t> data;

  long last_word = -1;
  long first_take = -1;
  long last_take = -1;
  long done = -1;
  int granted_entry = -1;
  std::vector<int> staged;
};

struct Options {
  std::string jobs;
  std::string results;
  uint64_t seed = 1;
  double word_rate = 1.0;
  double stage_rate = 1.0;
  int stage_wait = 5;
  double half_free_rate = 1.0;
  int grant_delay = 0;
  bool back_to_back = false;
  bool spare_rule = false;
  bool gate_follow = false;
  long max_cycles = 5000000;
};

int errors = 0;

void fail(const char* format, long cycle, const std::string& detail) {
  if (errors < 20) {
    std::fprintf(stderr, "engine_tb: cycle %ld: ", cycle);
    std::fprintf(stderr, format, detail.c_str());
    std::fprintf(stderr, "\n");
  }
  ++errors;
}

std::vector<Job> read_jobs(const std::string& path) {
  std::vector<Job> jobs;
  std::ifstream in(path);
  if (!in) {
    std::fprintf(stderr, "engine_tb: cannot read %s\n", path.c_str());
    std::exit(2);
  }
  std::string line;
  while (std::getline(in, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    Job job;
    int retry;
    std::string hex;
    int zlib = 0;
    fields >> retry >> job.entry >> job.id >> job.hold >> job.gate >> hex >> zlib;
    job.retry = retry != 0;
    job.zlib = zlib != 0;
    for (size_t i = 0; i + 1 < hex.size(); i += 2)
      job.data.push_back(uint8_t(std::stoi(hex.substr(i, 2), nullptr, 16)));
    if (job.data.empty() || job.data.size() > 4096) {
      std::fprintf(stderr, "engine_tb: bad job length %zu\n", job.data.size());
      std::exit(2);
    }
    jobs.push_back(job);
  }
  return jobs;
}

uint64_t job_word(const Job& job, size_t index) {
  uint64_t word = 0;
  for (int k = 0; k < 8; ++k) {
    size_t at = index * 8 + k;
    if (at < job.data.size()) word |= uint64_t(job.data[at]) << (8 * k);
  }
  return word;
}

// The retry a gated first attempt waits for is the next retry in the list
long gate_retry(const std::vector<Job>& jobs, size_t index) {
  for (size_t k = index + 1; k < jobs.size(); ++k)
    if (jobs[k].retry) return long(k);
  return -1;
}

bool gate_open(const std::vector<Job>& jobs, size_t index, long cycle) {
  const Job& job = jobs[index];
  if (job.gate == 0) return true;
  long retry = gate_retry(jobs, index);
  if (retry < 0) return true;
  const Job& after = jobs[size_t(retry)];
  if (job.gate == 1) return after.last_word >= 0 && after.last_word < cycle;
  if (job.gate == 2) return after.first_take >= 0;
  return after.done >= 0;
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  for (int i = 1; i + 1 < argc; i += 2) {
    std::string key = argv[i];
    std::string value = argv[i + 1];
    if (key == "--jobs") options.jobs = value;
    else if (key == "--results") options.results = value;
    else if (key == "--seed") options.seed = std::stoull(value);
    else if (key == "--word-rate") options.word_rate = std::stod(value);
    else if (key == "--stage-rate") options.stage_rate = std::stod(value);
    else if (key == "--stage-wait") options.stage_wait = std::stoi(value);
    else if (key == "--half-free-rate") options.half_free_rate = std::stod(value);
    else if (key == "--grant-delay") options.grant_delay = std::stoi(value);
    else if (key == "--back-to-back") options.back_to_back = value == "1";
    else if (key == "--spare-rule") options.spare_rule = value == "1";
    else if (key == "--gate-follow") options.gate_follow = value == "1";
    else if (key == "--max-cycles") options.max_cycles = std::stol(value);
    else {
      std::fprintf(stderr, "engine_tb: unknown option %s\n", key.c_str());
      return 2;
    }
  }

  std::vector<Job> jobs = read_jobs(options.jobs);
  std::mt19937_64 rng(options.seed);
  std::uniform_real_distribution<double> uniform(0.0, 1.0);

  auto context = std::make_unique<VerilatedContext>();
  context->randReset(2);
  context->randSeed(int(options.seed));
  auto dut = std::make_unique<Vengine_tb>(context.get());

  std::FILE* results = std::fopen(options.results.c_str(), "w");
  if (!results) {
    std::fprintf(stderr, "engine_tb: cannot write %s\n", options.results.c_str());
    return 2;
  }

  // Reset
  dut->clk = 0;
  dut->rst_n = 0;
  dut->eval();
  for (int i = 0; i < 4; ++i) {
    dut->clk = 1;
    dut->eval();
    dut->clk = 0;
    dut->eval();
  }
  dut->rst_n = 1;
  dut->eval();

  // Feeder state
  size_t next_load = 0;
  size_t words_sent = 0;
  bool sending = false;
  long hold_until = 0;
  std::vector<size_t> waiting;
  std::vector<size_t> started;
  size_t next_done = 0;
  long overtakes = 0;
  int grant_wait = 0;
  int stage_waited = 0;
  int next_entry = 0;
  std::map<int, size_t> entry_job;
  std::vector<uint8_t> stream;
  bool stall_seen = false;
  long min_load_gap = -1;
  long stall_cycles = 0;
  long spare_cycles = 0;
  long last_stream = -1;
  size_t next_end = 0;
  long end_counts[4] = {0, 0, 0, 0};

  long cycle = 0;
  for (; cycle < options.max_cycles && next_done < jobs.size(); ++cycle) {
    // Inputs for this cycle, from the registered state after the last edge
    dut->load_valid = 0;
    dut->load_word_valid = 0;
    if (sending) {
      if (uniform(rng) < options.word_rate) {
        const Job& job = jobs[next_load - 1];
        uint64_t word = job_word(job, words_sent);
        dut->load_word_valid = 1;
        dut->load_word = word;
        ++words_sent;
        if (words_sent * 8 >= job.data.size()) {
          sending = false;
          jobs[next_load - 1].last_word = cycle;
        }
      }
    } else if (next_load < jobs.size() && cycle >= hold_until &&
               (jobs[next_load].retry ? dut->retry_ready : dut->load_ready)) {
      const Job& job = jobs[next_load];
      waiting.push_back(next_load);
      dut->load_valid = 1;
      dut->load_length = uint32_t(job.data.size());
      dut->load_zlib = job.zlib;
      dut->load_job_id = job.id;
      dut->load_retry = job.retry;
      dut->load_entry = job.entry;
      sending = true;
      words_sent = 0;
      ++next_load;
      if (next_load < jobs.size()) hold_until = cycle + jobs[next_load].hold;
    }

    // Unstarted jobs: at most one first attempt and one retry, and a loaded
    // retry starts first
    long first = -1;
    long retry = -1;
    for (size_t index : waiting) (jobs[index].retry ? retry : first) = long(index);
    if (waiting.size() > 2 || (waiting.size() == 2 && (first < 0 || retry < 0)))
      fail("%s", cycle, "more unstarted jobs than the engine may hold");
    auto loaded = [&](long index) {
      return index >= 0 && jobs[size_t(index)].last_word >= 0 && jobs[size_t(index)].last_word < cycle;
    };
    long next = retry >= 0 && (loaded(retry) || first < 0) ? retry : first;

    dut->start_grant = 0;
    if (dut->start_request) {
      if (first < 0 || !loaded(first) || jobs[size_t(first)].granted_entry >= 0) {
        fail("%s", cycle, "start_request with no loaded first attempt waiting for an entry");
      } else if (gate_open(jobs, size_t(first), cycle)) {
        if (grant_wait >= options.grant_delay) {
          dut->start_grant = 1;
          dut->start_entry = next_entry;
          jobs[size_t(first)].granted_entry = next_entry;
          entry_job[next_entry] = size_t(first);
          next_entry = (next_entry + 1) % 16;
          grant_wait = 0;
        } else {
          ++grant_wait;
        }
      }
    }

    dut->stream_half_free = uniform(rng) < options.half_free_rate;

    bool stage_take = false;
    if (dut->stage_valid) {
      stage_take = uniform(rng) < options.stage_rate || stage_waited + 1 >= options.stage_wait;
      stage_waited = stage_take ? 0 : stage_waited + 1;
    }
    dut->stage_ready = stage_take;
    dut->eval();

    // Observations in this cycle
    bool expect_stalled = loaded(next) && !dut->probe_take_valid;
    if (bool(dut->stalled) != expect_stalled)
      fail("%s", cycle, std::string("stalled is ") + (dut->stalled ? "high" : "low"));
    stall_cycles += dut->stalled;

    // The FIFO is told of every start, in the cycle byte 0 is taken
    bool take_first = dut->probe_take_valid && dut->probe_take_index == 0;
    if (bool(dut->stream_start) != take_first)
      fail("%s", cycle, std::string("stream_start is ") + (dut->stream_start ? "high" : "low"));
    if (dut->stream_start && !dut->stream_half_free)
      fail("%s", cycle, "job started while stream_half_free is low");

    // With grants at once and a free FIFO half, a loaded job that waits
    // with the staging spare full must follow a job of fewer than 8 bytes
    if (options.spare_rule && dut->stalled && dut->probe_stage_spare && !started.empty() && next >= 0 &&
        cycle >= jobs[size_t(next)].last_word + 4 && jobs[started.back()].data.size() >= 8)
      fail("%s", cycle, "start held by the staging spare after a job of 8 bytes or more");
    spare_cycles += dut->probe_stage_spare;

    if (dut->probe_take_valid) {
      if (dut->probe_take_index == 0) {
        if (next < 0) {
          fail("%s", cycle, "byte 0 taken with no job waiting");
        } else {
          Job& job = jobs[size_t(next)];
          job.first_take = cycle;
          long gap = cycle - job.last_word;
          if (job.last_word < 0 || gap < 4)
            fail("%s", cycle, "byte 0 taken " + std::to_string(gap) + " cycles after the last data word");
          if (min_load_gap < 0 || gap < min_load_gap) min_load_gap = gap;
          if (!job.retry && job.granted_entry < 0)
            fail("%s", cycle, "first attempt started without an entry");
          if (job.retry && first >= 0 && first < next) ++overtakes;
          started.push_back(size_t(next));
          waiting.erase(std::find(waiting.begin(), waiting.end(), size_t(next)));
        }
      }
      if (dut->probe_take_last && !started.empty()) jobs[started.back()].last_take = cycle;
    }
    if (options.back_to_back && !started.empty() && started.size() < jobs.size() && dut->stalled) {
      if (!stall_seen) fail("%s", cycle, "stalled between back-to-back jobs");
      stall_seen = true;
    }

    if (dut->stage_valid && stage_take) {
      auto found = entry_job.find(dut->stage_entry);
      if (found == entry_job.end()) {
        fail("%s", cycle, "staging word for an entry never granted");
      } else {
        Job& job = jobs[found->second];
        size_t index = dut->stage_index;
        uint64_t expect = job_word(job, index);
        uint64_t mask = ~uint64_t(0);
        size_t valid_bytes = job.data.size() - std::min(job.data.size(), index * 8);
        if (valid_bytes < 8) mask = (uint64_t(1) << (8 * valid_bytes)) - 1;
        if (index * 8 >= job.data.size() || ((dut->stage_data ^ expect) & mask) != 0)
          fail("%s", cycle, "staging word " + std::to_string(index) + " wrong");
        job.staged.push_back(int(index));
      }
    }

    // Words the packer pushes at each job end, which follow the job order
    if (dut->probe_pack_end) {
      if (next_end >= started.size()) {
        fail("%s", cycle, "packer job end for a job that has not started");
      } else {
        size_t index = started[next_end++];
        int words = int(dut->probe_end_words);
        ++end_counts[words];
        std::fprintf(results, "end %zu %d\n", index, words);
#ifdef ENGINE_MODEL
        const Job& job = jobs[index];
        verify_model::Stream model = verify_model::compress(
            job.data.data(), job.data.size(), MATCH_MIN, job.zlib ? verify_model::Format::Zlib : verify_model::Format::Raw);
        if (words != verify_model::end_words(model))
          fail("%s", cycle, "job " + std::to_string(index) + " ends in " + std::to_string(words) +
                                " words, verify_model::end_words gives " + std::to_string(verify_model::end_words(model)));
#endif
      }
    }

    if (dut->stream_valid) {
      uint64_t word = dut->stream_data;
      for (int k = 0; k < 8; ++k) stream.push_back(uint8_t(word >> (8 * k)));
    }

    if (dut->done_valid && dut->stream_valid)
      fail("%s", cycle, "stream word in the cycle of done_valid");
    if (dut->done_valid && !dut->done_expanded && last_stream != cycle - 1)
      fail("%s", cycle, "done_valid not in the cycle after the last stream word");
    if (dut->stream_valid) last_stream = cycle;

    if (dut->done_valid) {
      if (next_done >= started.size()) {
        fail("%s", cycle, "done for a job that has not started");
        break;
      }
      size_t index = started[next_done];
      Job& job = jobs[index];
      job.done = cycle;
      int expect_entry = job.retry ? job.entry : job.granted_entry;
      if (bool(dut->done_retry) != job.retry || int(dut->done_entry) != expect_entry)
        fail("%s", cycle, "done retry or entry wrong for job " + std::to_string(index));
      std::fprintf(results, "done %zu %d %d %u %d %08x %ld %ld ", index, int(dut->done_retry),
                   int(dut->done_entry), unsigned(dut->done_bytes), int(dut->done_expanded),
                   unsigned(dut->done_crc), job.first_take, job.last_take);
      for (uint8_t byte : stream) std::fprintf(results, "%02x", byte);
      std::fprintf(results, "\n");

#ifdef ENGINE_MODEL
      // zlib streams are checked by the case script against Python's zlib
      if (!job.zlib) {
      verify_model::Stream model =
          verify_model::compress(job.data.data(), job.data.size(), MATCH_MIN);
      bool same = model.crc32 == dut->done_crc && model.expanded == bool(dut->done_expanded);
      if (!model.expanded) {
        same = same && model.bytes.size() == dut->done_bytes && stream.size() >= model.bytes.size() &&
               std::equal(model.bytes.begin(), model.bytes.end(), stream.begin());
      } else {
        size_t common = std::min(stream.size(), model.bytes.size());
        same = same && std::equal(stream.begin(), stream.begin() + common, model.bytes.begin());
      }
      if (!same) fail("%s", cycle, "differs from verify_model::compress, job " + std::to_string(index));
      }
#endif
      stream.clear();
      ++next_done;
    }

    dut->clk = 1;
    dut->eval();
    dut->clk = 0;
    dut->eval();
  }

  if (next_done < jobs.size())
    fail("%s", cycle, "time-out with " + std::to_string(jobs.size() - next_done) + " jobs not done");

  // Every word of every first attempt staged once
  for (size_t k = 0; k < jobs.size(); ++k) {
    const Job& job = jobs[k];
    std::vector<int> expect;
    if (!job.retry)
      for (size_t w = 0; w * 8 < job.data.size(); ++w) expect.push_back(int(w));
    if (job.staged != expect) fail("%s", cycle, "staging words of job " + std::to_string(k));
  }

  // No lost cycle between jobs
  if (options.back_to_back)
    for (size_t k = 1; k < started.size(); ++k)
      if (jobs[started[k]].first_take != jobs[started[k - 1]].last_take + 1)
        fail("%s", cycle, "job " + std::to_string(started[k]) + " byte 0 taken at " +
                              std::to_string(jobs[started[k]].first_take) + ", last byte before at " +
                              std::to_string(jobs[started[k - 1]].last_take));

  // A gated first attempt starts after its retry, and right after the
  // retry's last byte when its entry came before that byte
  for (size_t k = 0; k < jobs.size(); ++k) {
    long retry = gate_retry(jobs, k);
    if (jobs[k].retry || jobs[k].gate == 0 || retry < 0) continue;
    const Job& after = jobs[size_t(retry)];
    std::string name = "gated job " + std::to_string(k);
    if (after.first_take < 0 || jobs[k].first_take <= after.first_take)
      fail("%s", cycle, name + " did not start after its retry");
    else if (options.gate_follow && jobs[k].gate < 3 && jobs[k].first_take != after.last_take + 1)
      fail("%s", cycle, name + " byte 0 taken at " + std::to_string(jobs[k].first_take) +
                            ", retry's last byte at " + std::to_string(after.last_take));
  }

  if (next_end != started.size())
    fail("%s", cycle, std::to_string(started.size() - next_end) + " started jobs without a packer end");
  std::fprintf(results, "ends %ld %ld %ld %ld\n", end_counts[0], end_counts[1], end_counts[2], end_counts[3]);
  std::fprintf(results, "cycles %ld errors %d load_to_start %ld stalls %ld spare %ld overtakes %ld\n", cycle,
               errors, min_load_gap, stall_cycles, spare_cycles, overtakes);
  std::fclose(results);
  dut->final();
#if VM_COVERAGE
  // Each instance's points are written apart, so a port connection is judged
  // on its own instance and not on a sum over all instances of the module
  context->coveragep()->forcePerInstance(true);
  context->coveragep()->write((options.results + ".dat").c_str());
#endif
  if (errors) std::fprintf(stderr, "engine_tb: %d errors\n", errors);
  return errors ? 1 : 0;
}
