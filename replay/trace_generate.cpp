// ============================================================================
// trace_generate.cpp
// Board stand-in writing a trace window and host log
// ============================================================================
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <map>
#include <random>
#include <set>
#include <sstream>
#include <string>
#include <vector>

#include "boundary_recorder.h"
#include "core_harness.h"
#include "host_log.h"
#include "trace_record.h"
#include "verify_model.h"

#ifndef REPLAY_BUILD_ID
#error "REPLAY_BUILD_ID must be set to the RTL key of the build"
#endif

using namespace replay;
using verify_model::Bytes;

namespace {

constexpr uint32_t kSysId = 0x54560100u;
constexpr uint32_t kCoreId = 0x54560001u;
constexpr uint64_t kBuildId = REPLAY_BUILD_ID;

// A register round trip of the host link, in core cycles, for the length of
// a core reset alone (about 5 us at 50 MHz)
constexpr uint64_t kRoundTripCycles = 250;
// Core cycles from the core reset of a run restart to the window start,
// while trace capture waits for its FIFO to drain
constexpr uint64_t kRestartDrain = 9;
// A record that left less than this many cycles before a core reset
// assertion is flushed from the result FIFO and never reaches the log
constexpr uint64_t kFlushCycles = 16;
constexpr uint64_t kCycleLimit = 3000000;

const struct { const char* name; uint16_t address; } kRegisters[] = {
    {"CORE_ID", 0x000},     {"CORE_STATUS", 0x001},   {"JOBS_IN", 0x002},      {"RECORDS_OUT", 0x003},
    {"RETRIES", 0x004},     {"STORED", 0x005},        {"ERRORS", 0x006},       {"ENGINE_STALLS", 0x007},
    {"DECODER_BUSY", 0x008}, {"FAULT_ARM", 0x009},    {"FAULT_STREAM", 0x00A}, {"JOB_QUERY", 0x00B},
    {"JOB_STATUS", 0x00C},  {"FAULT_ENGINE", 0x00D},
};

const char* const kFaults[] = {"COMPARE_PARITY", "RETRY_PARITY", "STORED_PARITY", "EVEN_CORRUPTION",
                               "STREAM_FLIP",    "MISMATCH",     "ADLER"};

[[noreturn]] void die(const std::string& text) {
  fprintf(stderr, "replay-generate: %s\n", text.c_str());
  exit(2);
}

uint64_t number(const std::string& text, const std::string& where) {
  char* end = nullptr;
  uint64_t value = strtoull(text.c_str(), &end, 0);
  if (text.empty() || *end) die(where + ": '" + text + "' is not a number");
  return value;
}

// ----------------------------------------------------------------------------
// Plan
// ----------------------------------------------------------------------------

struct Step {
  std::string verb;
  std::vector<std::string> args;
  size_t line = 0;
  std::string where() const { return "plan line " + std::to_string(line) + " (" + verb + ")"; }
};

std::vector<Step> read_plan(const std::string& path) {
  std::ifstream in(path);
  if (!in) die("cannot read the plan " + path);
  std::vector<Step> steps;
  std::string line;
  size_t count = 0;
  while (std::getline(in, line)) {
    count++;
    size_t hash = line.find('#');
    if (hash != std::string::npos) line.resize(hash);
    std::istringstream words(line);
    Step step;
    step.line = count;
    if (!(words >> step.verb)) continue;
    std::string word;
    while (words >> word) step.args.push_back(word);
    steps.push_back(step);
  }
  return steps;
}

uint16_t register_address(const std::string& text, const std::string& where) {
  for (auto& r : kRegisters)
    if (text == r.name) return r.address;
  uint64_t value = number(text, where);
  if (value > 0xFFF) die(where + ": word address " + text + " is outside the core page");
  return uint16_t(value);
}

struct CorpusSeeds {
  std::map<std::string, uint64_t> seed;
};

CorpusSeeds read_corpus(const std::string& path) {
  std::ifstream in(path);
  if (!in) die("cannot read the corpus definition " + path);
  CorpusSeeds seeds;
  std::string line;
  while (std::getline(in, line)) {
    std::istringstream words(line);
    std::string keyword, set, seed;
    if (words >> keyword >> set >> seed && keyword == "set") seeds.seed[set] = number(seed, path);
  }
  return seeds;
}

// ----------------------------------------------------------------------------
// Board side of the core ports
// ----------------------------------------------------------------------------

struct Job {
  uint32_t id = 0;
  bool zlib = false;
  Bytes bytes;
};

// Job buffer of the host interface, with at least one idle cycle between
// jobs. Outside a job and after a job's last byte the board's port carries
// bytes left over from earlier jobs, so random bytes stand for them here.
class JobSender {
 public:
  explicit JobSender(std::mt19937_64& random) : random_(random) {}

  void queue(const Job& job) { queue_.push_back(job); }
  void gap(unsigned percent) { gap_percent_ = percent; }
  bool idle() const { return queue_.empty() && state_ == State::Idle; }
  uint64_t headers_taken() const { return headers_taken_; }
  std::set<uint32_t> queued() const {
    std::set<uint32_t> ids;
    for (const Job& job : queue_) ids.insert(job.id);
    if (state_ != State::Idle) ids.insert(current_.id);
    return ids;
  }

  void drive(CoreInputs& inputs, bool in_reset) {
    inputs.job_valid = !in_reset && state_ != State::Idle;
    inputs.job_data = random_();
    if (!inputs.job_valid) return;
    if (state_ == State::Header) {
      inputs.job_data = uint64_t(current_.bytes.size()) | (uint64_t(current_.id) << 16) |
                    (uint64_t(current_.zlib) << 48);
      return;
    }
    uint64_t word = inputs.job_data;
    for (size_t b = 0; b < 8; b++) {
      size_t position = word_ * 8 + b;
      if (position < current_.bytes.size()) {
        word &= ~(0xFFull << (8 * b));
        word |= uint64_t(current_.bytes[position]) << (8 * b);
      }
    }
    inputs.job_data = word;
  }

  // At the edge that ends the cycle
  void edge(bool in_reset, bool job_ready) {
    if (in_reset) {
      if (state_ == State::Header) queue_.push_front(current_);
      state_ = State::Idle;
      return;
    }
    switch (state_) {
      case State::Idle:
        if (!queue_.empty() && random_() % 100 >= gap_percent_) {
          current_ = queue_.front();
          queue_.pop_front();
          state_ = State::Header;
        }
        break;
      case State::Header:
        if (job_ready) {
          state_ = State::Data;
          word_ = 0;
          headers_taken_++;
        }
        break;
      case State::Data:
        if (job_ready && ++word_ == (current_.bytes.size() + 7) / 8) state_ = State::Idle;
        break;
    }
  }

 private:
  enum class State { Idle, Header, Data };
  std::mt19937_64& random_;
  std::deque<Job> queue_;
  State state_ = State::Idle;
  Job current_;
  size_t word_ = 0;
  unsigned gap_percent_ = 0;
  uint64_t headers_taken_ = 0;
};

// Core side of the register bridge. Its flops move only at the end of core
// cycles with csr_phase high. The top level passes a request to the core
// only for word addresses below 64, as byte address 4n.
class Bridge {
 public:
  struct Access {
    bool write = false;
    uint16_t address = 0;
    uint32_t data = 0;
  };

  explicit Bridge(std::mt19937_64& random) : random_(random) {}

  void queue(const Access& access) { queue_.push_back(access); }
  bool idle() const { return queue_.empty() && state_ == State::Idle; }
  uint64_t accesses() const { return accesses_; }
  uint64_t errors() const { return errors_; }

  void drive(CoreInputs& inputs, BoundarySample& sample, bool in_reset) {
    bool request = !in_reset && request_;
    inputs.csr_request = request && access_.address < 64;
    inputs.csr_write = access_.write;
    inputs.csr_address = uint8_t((access_.address & 0x3F) << 2);
    inputs.csr_write_data = access_.data;
    sample.csr_request = inputs.csr_request;
    sample.csr_write = inputs.csr_write;
    sample.csr_address = inputs.csr_address;
    sample.csr_write_data = inputs.csr_write_data;
    // The core reads these only with csr_request, so other cycles carry
    // random values to show it
    if (!inputs.csr_request) {
      uint64_t junk = random_();
      inputs.csr_write = junk & 1;
      inputs.csr_address = uint8_t(junk >> 8);
      inputs.csr_write_data = uint32_t(junk >> 32);
    }
  }

  void edge(bool in_reset, const CoreOutputs& out) {
    if (in_reset) {
      state_ = State::Idle;
      request_ = false;
      return;
    }
    if (!out.csr_phase) return;
    switch (state_) {
      case State::Idle:
        if (!queue_.empty()) {
          access_ = queue_.front();
          queue_.pop_front();
          request_ = true;
          state_ = State::Issued;
        }
        break;
      case State::Issued:
        request_ = false;
        state_ = State::Response;
        break;
      case State::Response:
        accesses_++;
        errors_ += access_.address < 64 ? out.csr_error : 1;
        state_ = State::Idle;
        break;
    }
  }

 private:
  enum class State { Idle, Issued, Response };
  std::mt19937_64& random_;
  std::deque<Access> queue_;
  State state_ = State::Idle;
  Access access_;
  bool request_ = false;
  uint64_t accesses_ = 0;
  uint64_t errors_ = 0;
};

// Drain side of the result FIFO
class ReadyPattern {
 public:
  explicit ReadyPattern(std::mt19937_64& random) : random_(random) {}

  void set(const Step& step) {
    if (step.args.empty()) die(step.where() + ": needs a mode");
    mode_ = step.args[0];
    if (mode_ == "high" || mode_ == "low") {
      if (step.args.size() != 1) die(step.where() + ": takes no value");
    } else if (mode_ == "toggle") {
      if (step.args.size() != 2) die(step.where() + ": toggle PERCENT");
      percent_ = unsigned(number(step.args[1], step.where()));
    } else if (mode_ == "stretches") {
      if (step.args.size() != 3) die(step.where() + ": stretches LOW HIGH");
      low_ = number(step.args[1], step.where());
      high_ = number(step.args[2], step.where());
      phase_ = 0;
    } else {
      die(step.where() + ": unknown mode " + mode_);
    }
  }

  bool next(bool in_reset) {
    bool ready = true;
    if (mode_ == "low") ready = false;
    else if (mode_ == "toggle") ready = random_() % 100 >= percent_;
    else if (mode_ == "stretches") {
      ready = phase_ >= low_;
      if (++phase_ == low_ + high_) phase_ = 0;
    }
    return ready && !in_reset;
  }

 private:
  std::mt19937_64& random_;
  std::string mode_ = "high";
  unsigned percent_ = 0;
  uint64_t low_ = 0, high_ = 0, phase_ = 0;
};

// ----------------------------------------------------------------------------
// Records on their way to the ring and the log
// ----------------------------------------------------------------------------

uint32_t record_job(const Bytes& record) {
  return uint32_t(record[8]) | uint32_t(record[9]) << 8 | uint32_t(record[10]) << 16 | uint32_t(record[11]) << 24;
}

struct SentRecord {
  uint64_t end_cycle = 0;
  Bytes bytes;
};

// Every whole record is held for the flush time before it counts as written
// to the ring, so that a core reset can still flush it
class Ring {
 public:
  void word(uint64_t cycle, uint64_t data, bool last, bool abort) {
    for (int b = 0; b < 8; b++) current_.push_back(uint8_t(data >> (8 * b)));
    if (!last) return;
    if (!abort) pending_.push_back({cycle, current_});
    else aborted_++;
    current_.clear();
  }

  void core_reset(uint64_t cycle) {
    current_.clear();
    for (const SentRecord& r : pending_)
      if (cycle - r.end_cycle < kFlushCycles) flushed_.push_back(r);
    pending_.clear();
  }

  void advance(uint64_t cycle, std::vector<SentRecord>& written) {
    while (!pending_.empty() && cycle - pending_.front().end_cycle >= kFlushCycles) {
      written.push_back(pending_.front());
      pending_.pop_front();
    }
  }

  const std::vector<SentRecord>& flushed() const { return flushed_; }
  uint64_t aborted() const { return aborted_; }

 private:
  Bytes current_;
  std::deque<SentRecord> pending_;
  std::vector<SentRecord> flushed_;
  uint64_t aborted_ = 0;
};

// A stream must inflate to its job and a stored payload must be the job's
// stored block, both with the job's CRC-32. Error records pass only in a run
// with faults armed.
bool record_good(const Bytes& record, const std::map<uint32_t, Job>& jobs, bool faults, std::string& why) {
  uint8_t type = record[0];
  size_t payload = size_t(record[4]) | (size_t(record[5]) << 8);
  size_t length = size_t(record[6]) | (size_t(record[7]) << 8);
  uint32_t id = uint32_t(record[8]) | uint32_t(record[9]) << 8 | uint32_t(record[10]) << 16 |
                uint32_t(record[11]) << 24;
  uint32_t crc = uint32_t(record[12]) | uint32_t(record[13]) << 8 | uint32_t(record[14]) << 16 |
                 uint32_t(record[15]) << 24;
  auto it = jobs.find(id);
  char text[160];
  if (it == jobs.end()) {
    snprintf(text, sizeof text, "record of job %08x, which the run did not send", id);
    why = text;
    return false;
  }
  const Job& job = it->second;
  if (length != job.bytes.size()) {
    snprintf(text, sizeof text, "job %08x: record length %zu, job %zu", id, length, job.bytes.size());
    why = text;
    return false;
  }
  if (type == verify_model::kRecordError) {
    why = "error record without a fault";
    return faults;
  }
  if (crc != verify_model::crc32(job.bytes.data(), job.bytes.size())) {
    snprintf(text, sizeof text, "job %08x: CRC-32 %08x differs from the model's", id, crc);
    why = text;
    return false;
  }
  const uint8_t* body = record.data() + 32;
  bool zlib_type = type == verify_model::kRecordZlib || type == verify_model::kRecordZlibStored;
  if (zlib_type != job.zlib) {
    snprintf(text, sizeof text, "job %08x: record type %02x for a %s job", id, type, job.zlib ? "zlib" : "raw");
    why = text;
    return false;
  }
  if (type == verify_model::kRecordDeflate || type == verify_model::kRecordZlib) {
    verify_model::Decode d = verify_model::decode(body, payload, length,
                                                  job.zlib ? verify_model::Format::Zlib : verify_model::Format::Raw);
    if (d.code != 0 || d.output != job.bytes) {
      snprintf(text, sizeof text, "job %08x: stream does not inflate to the job (code %02x)", id, d.code);
      why = text;
      return false;
    }
    return true;
  }
  Bytes stored = job.zlib ? verify_model::zlib_stored_block(job.bytes.data(), job.bytes.size())
                          : verify_model::stored_block(job.bytes.data(), job.bytes.size());
  if (stored.size() != payload || !std::equal(stored.begin(), stored.end(), body)) {
    snprintf(text, sizeof text, "job %08x: stored payload differs from the model's", id);
    why = text;
    return false;
  }
  return true;
}

struct Options {
  std::string plan;
  std::string corpus = "tests/cases/corpus.def";
  std::string trace;
  std::string log;
  uint32_t seed = 0;
  long plant_record = -1;
};

}  // namespace

int main(int argc, char** argv) {
  Options options;
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) die(a + " needs a value");
      return argv[++i];
    };
    if (a == "--plan") options.plan = value();
    else if (a == "--corpus") options.corpus = value();
    else if (a == "--trace") options.trace = value();
    else if (a == "--log") options.log = value();
    else if (a == "--seed") options.seed = uint32_t(number(value(), a));
    else if (a == "--plant-record") options.plant_record = long(number(value(), a));
    else if (a == "--help") {
      printf("usage: replay-generate --plan FILE --trace FILE --log FILE [--corpus FILE] [--seed N]\n"
             "                       [--plant-record N]\n");
      return 0;
    } else die("unknown option " + a);
  }
  if (options.plan.empty() || options.trace.empty() || options.log.empty())
    die("--plan, --trace and --log are required");

  std::vector<Step> plan = read_plan(options.plan);
  CorpusSeeds corpus = read_corpus(options.corpus);
  uint64_t plan_seed = options.seed;
  for (const Step& step : plan)
    if (step.verb == "seed" && !options.seed) plan_seed = number(step.args.at(0), step.where());
  if (!plan_seed) plan_seed = 1;
  std::mt19937_64 random(plan_seed * 0x9E3779B97F4A7C15ull + 1);

  CoreHarness core(uint32_t(plan_seed), MemoryStart::Model);
  JobSender sender(random);
  Bridge bridge(random);
  ReadyPattern ready(random);
  BoundaryRecorder recorder;
  Ring ring;
  LogWriter log;
  unsigned run = 0;
  bool restarted = false;

  // Run state, from the window start
  std::map<uint32_t, Job> run_jobs;
  std::vector<SentRecord> logged;
  uint64_t record_offset = 0, jobs_sent = 0, records_whole = 0, aborted_before = 0, flushed_before = 0;
  uint64_t accesses_before = 0, errors_before = 0, resets_alone = 0;
  uint64_t resent = 0;
  bool faults_armed = false;
  uint32_t job_serial = 0;
  uint64_t set_index[4] = {};

  auto start_run = [&]() {
    log = LogWriter();
    log.board(kSysId, kCoreId, kBuildId);
    if (restarted) log.run(run);
    else log.run_without_restart();
    run_jobs.clear();
    logged.clear();
    record_offset = 0;
    jobs_sent = 0;
    records_whole = 0;
    aborted_before = ring.aborted();
    flushed_before = ring.flushed().size();
    accesses_before = bridge.accesses();
    errors_before = bridge.errors();
    resets_alone = 0;
    faults_armed = false;
  };

  // The chip reset opens the first window, with the core in reset
  recorder.restart(0, uint32_t(kBuildId));
  start_run();

  auto send_jobs = [&](const Step& step) {
    if (step.args.size() != 5) die(step.where() + ": jobs COUNT SET FORMAT MIN MAX");
    uint64_t count = number(step.args[0], step.where());
    const std::string& set = step.args[1];
    const std::string& format = step.args[2];
    uint64_t least = number(step.args[3], step.where()), most = number(step.args[4], step.where());
    if (!corpus.seed.count(set)) die(step.where() + ": no corpus set " + set);
    if (format != "raw" && format != "zlib" && format != "mixed") die(step.where() + ": format raw, zlib or mixed");
    if (least < 1 || most > 4096 || least > most) die(step.where() + ": lengths within 1 to 4096");
    int slot = set == "text" ? 0 : set == "repetitive" ? 1 : set == "random" ? 2 : 3;
    for (uint64_t j = 0; j < count; j++) {
      Job job;
      size_t length = size_t(least + random() % (most - least + 1));
      uint64_t index = set_index[slot]++;
      verify_model::CorpusClass cls = slot == 0   ? verify_model::CorpusClass::Text
                                      : slot == 1 ? verify_model::CorpusClass::Repetitive
                                                  : verify_model::CorpusClass::Random;
      job.bytes = slot == 3 ? verify_model::corpus_mix_block(corpus.seed[set], index, &cls, length)
                            : verify_model::corpus_block(cls, corpus.seed[set], index, length);
      job.zlib = format == "zlib" || (format == "mixed" && (random() & 1));
      job.id = 0x4A000000u ^ (uint32_t(run) << 20) ^ (++job_serial * 0x9E3Bu);
      run_jobs[job.id] = job;
      log.job(job.id, job.zlib, job.bytes);
      sender.queue(job);
      jobs_sent++;
    }
  };

  auto write_register = [&](uint16_t address, uint32_t data) { bridge.queue({true, address, data}); };

  // Core hold flop, asserted in cycles with in_reset
  bool in_reset = true, was_in_reset = true;
  uint64_t release_at = 0;          // planned release, 0 for none
  bool restart_pending = false;
  uint64_t window_at = 0, release_after = 0;
  bool core_reset_pending = false, wait_for_record = false;
  uint64_t assert_at = 0, reset_delay = 0, reset_length = 0;

  size_t step_index = 0;
  uint64_t step_began = 0;
  bool step_started = false;
  bool stop = false;
  uint64_t cycle = 0;
  CoreOutputs last_outputs;

  while (!stop) {
    if (cycle > kCycleLimit)
      die("no end after " + std::to_string(kCycleLimit) + " cycles, at plan step " + std::to_string(step_index + 1));

    // Plan steps that act now, up to the first that waits
    while (step_index < plan.size()) {
      const Step& step = plan[step_index];
      bool first = !step_started;
      if (first) {
        step_started = true;
        step_began = cycle;
      }
      bool done = true;
      if (step.verb == "seed") {
      } else if (step.verb == "chip_reset") {
        done = cycle >= number(step.args.at(0), step.where());
        if (done) in_reset = false;
      } else if (step.verb == "ready") {
        ready.set(step);
      } else if (step.verb == "gap") {
        sender.gap(unsigned(number(step.args.at(0), step.where())));
      } else if (step.verb == "jobs") {
        send_jobs(step);
      } else if (step.verb == "read" || step.verb == "poll") {
        uint16_t address = register_address(step.args.at(0), step.where());
        uint64_t count = step.verb == "poll" ? number(step.args.at(1), step.where()) : 1;
        for (uint64_t k = 0; k < count; k++) bridge.queue({false, address, 0});
      } else if (step.verb == "write") {
        if (step.args.size() != 2) die(step.where() + ": write ADDRESS VALUE");
        write_register(register_address(step.args[0], step.where()), uint32_t(number(step.args[1], step.where())));
      } else if (step.verb == "fault") {
        if (step.args.empty() || step.args.size() > 2) die(step.where() + ": fault NAME [VALUE]");
        int bit = -1;
        for (int k = 0; k < 7; k++)
          if (step.args[0] == kFaults[k]) bit = k;
        if (bit < 0) die(step.where() + ": unknown fault " + step.args[0]);
        uint32_t extra = step.args.size() == 2 ? uint32_t(number(step.args[1], step.where())) : 0;
        uint32_t stream = 0, engine = 0;
        if (step.args[0] == "STREAM_FLIP") write_register(0x00A, stream = extra);
        if (step.args[0] == "ADLER") write_register(0x00D, engine = extra);
        write_register(0x009, 1u << bit);
        log.fault(step.args[0], 1u << bit, stream, engine, jobs_sent);
        faults_armed = true;
      } else if (step.verb == "wait") {
        const std::string what = step.args.at(0);
        if (what == "records") done = records_whole >= number(step.args.at(1), step.where());
        else if (what == "taken") done = sender.headers_taken() >= number(step.args.at(1), step.where());
        else if (what == "cycles") done = cycle - step_began >= number(step.args.at(1), step.where());
        else if (what == "idle")
          done = !in_reset && sender.idle() && bridge.idle() && last_outputs.entries_used == 0 &&
                 !last_outputs.core_busy && !last_outputs.res_valid;
        else die(step.where() + ": wait records N, taken N, cycles N or idle");
      } else if (step.verb == "restart") {
        if (first) {
          restart_pending = true;
          in_reset = true;
          window_at = cycle + kRestartDrain;
          release_after = number(step.args.at(0), step.where());
        }
        done = !restart_pending && !in_reset;
      } else if (step.verb == "core_reset") {
        if (first) {
          if (step.args.size() != 1 && !(step.args.size() == 3 && step.args[1] == "after_record"))
            die(step.where() + ": core_reset ROUND_TRIPS [after_record CYCLES]");
          uint64_t trips = number(step.args[0], step.where());
          reset_length = trips * kRoundTripCycles;
          wait_for_record = step.args.size() == 3;
          reset_delay = wait_for_record ? number(step.args[2], step.where()) : 0;
          assert_at = cycle;
          core_reset_pending = true;
          log.reset(jobs_sent, unsigned(trips));
        }
        done = !core_reset_pending && !in_reset;
      } else if (step.verb == "resend") {
        // Every job of the run without a record in the log, as the host
        // sees it after a core reset, unless it still waits to be sent
        std::set<uint32_t> answered, waiting = sender.queued();
        for (const SentRecord& record : logged) answered.insert(record_job(record.bytes));
        for (auto& entry : run_jobs)
          if (!answered.count(entry.first) && !waiting.count(entry.first)) {
            sender.queue(entry.second);
            resent++;
          }
      } else if (step.verb == "end") {
        done = cycle - step_began >= number(step.args.at(0), step.where());
        if (done) stop = true;
      } else {
        die(step.where() + ": unknown step");
      }
      if (!done) break;
      step_index++;
      step_started = false;
    }
    if (step_index >= plan.size()) stop = true;
    if (stop) break;

    // Resets for this cycle
    if (core_reset_pending && !wait_for_record && cycle >= assert_at && !in_reset) {
      core_reset_pending = false;
      in_reset = true;
      release_at = cycle + reset_length;
      resets_alone++;
    }
    if (restart_pending && cycle == window_at) {
      restart_pending = false;
      restarted = true;
      run++;
      recorder.restart(run, uint32_t(kBuildId));
      start_run();
      release_at = cycle + release_after;
    }
    if (in_reset && release_at && cycle >= release_at) {
      in_reset = false;
      release_at = 0;
    }
    if (in_reset && !was_in_reset) {
      ring.core_reset(cycle);
    }

    // Inputs of this cycle
    CoreInputs inputs;
    BoundarySample sample;
    inputs.rst_core_n = !in_reset;
    sender.drive(inputs, in_reset);
    bridge.drive(inputs, sample, in_reset);
    inputs.res_ready = ready.next(in_reset);
    CoreOutputs outputs = core.begin_cycle(inputs);

    // What the recorder sees, all from the core's ports and taps
    sample.core_in_reset = in_reset;
    sample.job_valid = inputs.job_valid;
    sample.job_data = inputs.job_data;
    sample.res_ready = inputs.res_ready;
    sample.record_end = outputs.res_valid && inputs.res_ready && outputs.res_last;
    sample.grant = outputs.grant;
    sample.completion = outputs.completion;
    sample.retry = outputs.retry;
    recorder.observe(sample);

    if (outputs.res_valid && inputs.res_ready) {
      ring.word(cycle, outputs.res_data, outputs.res_last, outputs.res_abort);
      if (outputs.res_last) {
        records_whole += !outputs.res_abort;
        if (core_reset_pending && wait_for_record && cycle >= assert_at) {
          wait_for_record = false;
          assert_at = cycle + reset_delay;
        }
      }
    }

    // Edge that ends the cycle
    sender.edge(in_reset, outputs.job_ready && inputs.job_valid);
    bridge.edge(in_reset, outputs);
    core.end_cycle();
    last_outputs = outputs;
    was_in_reset = in_reset;
    cycle++;

    std::vector<SentRecord> written;
    ring.advance(cycle, written);
    for (SentRecord& record : written) {
      log.record(uint32_t(record_offset), record.bytes);
      record_offset += record.bytes.size();
      logged.push_back(std::move(record));
    }
  }

  // Records still on their way to the ring
  std::vector<SentRecord> written;
  ring.advance(cycle + kFlushCycles, written);
  for (SentRecord& record : written) {
    log.record(uint32_t(record_offset), record.bytes);
    record_offset += record.bytes.size();
    logged.push_back(std::move(record));
  }

  // Planted: one payload bit of a logged record, which the model check must find
  if (options.plant_record >= 0) {
    if (size_t(options.plant_record) >= logged.size() || logged[size_t(options.plant_record)].bytes.size() <= 40)
      die("no record " + std::to_string(options.plant_record) + " with a payload to plant in");
    logged[size_t(options.plant_record)].bytes[40] ^= 0x01;
  }

  // Every logged record against the model, as the host program checks it
  uint64_t failed = 0;
  for (const SentRecord& record : logged) {
    std::string why;
    if (!record_good(record.bytes, run_jobs, faults_armed, why)) {
      failed++;
      fprintf(stderr, "replay-generate: record ending in core cycle %" PRIu64 " fails: %s\n", record.end_cycle,
              why.c_str());
    }
  }

  const std::vector<Record>& records = recorder.records();
  size_t slash = options.trace.find_last_of('/');
  std::string base = slash == std::string::npos ? options.trace : options.trace.substr(slash + 1);
  log.trace(base, 0, uint32_t(records.size() * (kRecordBytes / 4)));
  log.end(run_jobs.size(), logged.size(), failed);

  std::string error;
  if (!write_trace(options.trace, records, error)) die(error);
  if (!log.save(options.log)) die("cannot write the log " + options.log);

  // Summary
  std::map<uint8_t, uint64_t> kinds;
  for (const Record& record : records) kinds[record.event()]++;
  printf("replay-generate: window of run %u, %" PRIu64 " cycles, %zu records:", run, recorder.cycle() + 1,
         records.size());
  for (auto& kind : kinds) printf(" %s %" PRIu64, event_name(kind.first), kind.second);
  printf("\n");
  printf("replay-generate: %zu jobs logged, %zu records logged (%zu flushed by a core reset, %" PRIu64
         " aborted), %" PRIu64 " core resets alone, %" PRIu64 " register accesses (%" PRIu64
         " answered with csr_error), %" PRIu64 " jobs sent again after a core reset\n",
         run_jobs.size(), logged.size(), size_t(ring.flushed().size() - flushed_before),
         ring.aborted() - aborted_before,
         resets_alone, bridge.accesses() - accesses_before, bridge.errors() - errors_before, resent);
  printf("replay-generate: %" PRIu64 " cycles simulated, %" PRIu64 " design assertion errors, %" PRIu64
         " records failed the model\n",
         cycle, uint64_t(core.design_errors()), failed);
  return failed || core.design_errors() ? 1 : 0;
}
