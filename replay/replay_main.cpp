// ============================================================================
// replay_main.cpp
// Board trace window replayed on verify_core alone
// ============================================================================
#include <algorithm>
#include <cinttypes>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <map>
#include <string>
#include <vector>

#include "core_harness.h"
#include "host_log.h"
#include "trace_record.h"

#ifndef REPLAY_BUILD_ID
#error "REPLAY_BUILD_ID must be set to the RTL key of the build"
#endif
#ifndef REPLAY_CELLS
#error "REPLAY_CELLS must name the cell library of the build"
#endif

using namespace replay;

namespace {

constexpr uint64_t kBuildId = REPLAY_BUILD_ID;
constexpr uint64_t kWindowTail = 64;

std::string text(const char* format, ...) __attribute__((format(printf, 1, 2)));
std::string text(const char* format, ...) {
  char buffer[400];
  va_list args;
  va_start(args, format);
  vsnprintf(buffer, sizeof buffer, format, args);
  va_end(args);
  return buffer;
}

[[noreturn]] void refuse(const std::string& reason) {
  printf("REPLAY REFUSED: %s\n", reason.c_str());
  fflush(stdout);
  exit(2);
}

[[noreturn]] void differs(uint64_t cycle, const std::string& field, const std::string& board,
                          const std::string& replay) {
  printf("REPLAY DIFFERS at cycle %" PRIu64 ": %s, board %s, replay %s\n", cycle, field.c_str(), board.c_str(),
         replay.c_str());
  fflush(stdout);
  exit(1);
}

std::string record_name(size_t index, const Record& r) {
  return text("record %zu (%s of cycle %" PRIu64 ")", index, event_name(r.event()), r.cycle());
}

// ----------------------------------------------------------------------------
// Window schedule from the trace
// ----------------------------------------------------------------------------

struct JobRise {
  uint32_t id = 0;
  unsigned length = 0;
  bool zlib = false;
};

struct RegisterRise {
  bool write = false;
  uint8_t address = 0;
  uint32_t data = 0;
};

struct Span {
  uint32_t ready = 0;
  uint32_t ends = 0;
};

struct Window {
  unsigned run = 0;
  bool start_in_reset = true;
  bool start_ready = false;
  uint64_t end = 0;
  bool dropped = false;
  uint64_t last_record_cycle = 0;
  std::map<uint64_t, bool> resets;          // true for an assertion
  std::map<uint64_t, JobRise> jobs;
  std::map<uint64_t, RegisterRise> registers;
  std::map<uint64_t, Span> spans;
  std::map<uint64_t, Record> grants, completions, retries;
};

Window build_window(const std::vector<Record>& records, const HostLog& log) {
  Window window;
  if (records.empty()) refuse("the trace holds no record");
  const Record& start = records[0];
  if (start.event() != kEventWindowStart)
    refuse("the trace does not begin with a window start record (record 0 is " +
           std::string(event_name(start.event())) + text(", event %02x)", start.event()));
  if (start.cycle() != 0) refuse(text("the window start record has cycle %" PRIu64 ", not 0", start.cycle()));

  // Every record must parse before anything is rebuilt
  for (size_t i = 0; i < records.size(); i++) {
    const Record& record = records[i];
    if (!known_event(record.event())) refuse(text("record %zu has the unknown event %02x", i, record.event()));
    int reserved = reserved_byte_set(record);
    if (reserved >= 0) refuse(record_name(i, record) + text(" has byte %d set outside its fields", reserved));
    if (i > 0 && record.event() == kEventWindowStart) refuse(record_name(i, record) + " starts a second window");
  }

  // Identity of the RTL and of the run
  uint32_t trace_build = start.word(12);
  if (trace_build == 0)
    refuse("the window start record carries BUILD_ID 0, an image built without its RTL key");
  if (trace_build != uint32_t(kBuildId))
    refuse(text("the window start record carries BUILD_ID bits 31:0 %08x, and this replay is built from RTL "
                "%016" PRIx64,
                trace_build, kBuildId));
  if (!log.build_known)
    refuse(text("the log's board line carries no BUILD_ID, and this replay is built from RTL %016" PRIx64,
                kBuildId));
  if (log.build_id != kBuildId)
    refuse(text("the log's board line carries BUILD_ID %016" PRIx64 ", and this replay is built from RTL %016" PRIx64,
                log.build_id, kBuildId));
  window.run = start.byte(7);
  if (!log.run_restarted) refuse("the log's run line is none, a run without a run restart");
  if (log.run != window.run)
    refuse(text("the log is of run %u and the trace window of run %u", log.run, window.run));
  window.start_in_reset = start.byte(8) & 1;
  window.start_ready = start.byte(8) & 2;
  if (!window.start_in_reset) refuse("the window starts with the core out of reset, so its state is not known");
  if (window.start_ready) refuse("the window start record shows res_ready high while the core is in reset");

  // Window end, the first cycle that the trace may not hold in full
  for (const Record& record : records) {
    if (record.event() == kEventDropped && (!window.dropped || record.cycle() < window.end)) {
      window.dropped = true;
      window.end = record.cycle();
    }
    window.last_record_cycle = std::max(window.last_record_cycle, record.cycle());
  }
  if (!window.dropped) window.end = window.last_record_cycle + kWindowTail;

  // Events of the window
  for (size_t i = 1; i < records.size(); i++) {
    const Record& record = records[i];
    uint64_t c = record.cycle();
    if (c >= window.end) continue;
    auto once = [&](auto& map, const auto& value) {
      if (!map.emplace(c, value).second) refuse(record_name(i, record) + " is the second of its kind in its cycle");
    };
    switch (record.event()) {
      case kEventCoreReset:
        once(window.resets, bool(record.byte(7) & 1));
        break;
      case kEventJob: {
        JobRise job;
        job.id = record.word(8);
        job.length = record.half(12) & 0x1FFF;
        job.zlib = record.half(12) & 0x8000;
        auto it = log.jobs.find(job.id);
        if (it == log.jobs.end())
          refuse(record_name(i, record) + text(" carries job %08x, which the log does not hold", job.id));
        if (it->second.bytes.size() != job.length || it->second.zlib != job.zlib)
          refuse(record_name(i, record) + text(" gives job %08x as %s of %u bytes, and the log as %s of %zu", job.id,
                                          job.zlib ? "zlib" : "raw", job.length, it->second.zlib ? "zlib" : "raw",
                                          it->second.bytes.size()));
        once(window.jobs, job);
        break;
      }
      case kEventRegister: {
        RegisterRise access;
        access.write = record.byte(7) & 1;
        access.address = record.byte(8);
        access.data = record.word(12);
        once(window.registers, access);
        break;
      }
      case kEventResultPort:
        once(window.spans, Span{record.word(8), record.word(12)});
        break;
      case kEventGrant: once(window.grants, record); break;
      case kEventCompletion: once(window.completions, record); break;
      case kEventRetry: once(window.retries, record); break;
      default: break;
    }
  }

  // Spans cover 32 cycles each and never overlap, and resets alternate
  uint64_t span_free = 0;
  for (auto& span : window.spans) {
    if (span.first < span_free)
      refuse(text("the result port span of cycle %" PRIu64 " opens inside the span before it", span.first));
    span_free = span.first + kSpanCycles;
  }
  bool reset_level = true;
  for (auto& reset : window.resets) {
    if (reset.second == reset_level)
      refuse(text("the core reset record of cycle %" PRIu64 " %s the core reset, which is already %s", reset.first,
                  reset.second ? "asserts" : "releases", reset.second ? "asserted" : "released"));
    reset_level = reset.second;
  }
  return window;
}

// ----------------------------------------------------------------------------
// Comparison of the taps
// ----------------------------------------------------------------------------

void compare_field(uint64_t cycle, const char* kind, const char* field, unsigned board, unsigned replay,
                   const char* format = "%u") {
  if (board == replay) return;
  differs(cycle, std::string(kind) + " " + field, text(format, board), text(format, replay));
}

void compare_grant(uint64_t c, const Record* board, const GrantTap& tap) {
  if (!board && !tap.valid) return;
  if (!board) differs(c, "grant", "none", text("job %08x on engine %u", tap.job_id, tap.engine));
  if (!tap.valid) differs(c, "grant", text("job %08x on engine %u", board->word(8), board->byte(7) >> 4), "none");
  compare_field(c, "grant", "job", board->word(8), tap.job_id, "%08x");
  compare_field(c, "grant", "entry", board->byte(7) & 15, tap.entry);
  compare_field(c, "grant", "engine", board->byte(7) >> 4, tap.engine);
  compare_field(c, "grant", "sequence", board->half(14), tap.sequence);
}

void compare_completion(uint64_t c, const Record* board, const CompletionTap& tap) {
  if (!board && !tap.valid) return;
  if (!board) differs(c, "completion", "none", text("job %08x code %02x", tap.job_id, tap.code));
  if (!tap.valid) differs(c, "completion", text("job %08x code %02x", board->word(8), board->byte(12)), "none");
  compare_field(c, "completion", "job", board->word(8), tap.job_id, "%08x");
  compare_field(c, "completion", "entry", board->byte(7) & 15, tap.entry);
  compare_field(c, "completion", "engine", board->byte(7) >> 4, tap.engine);
  compare_field(c, "completion", "code", board->byte(12), tap.code, "%02x");
  compare_field(c, "completion", "stored", (board->byte(13) >> 4) & 1, tap.stored);
  compare_field(c, "completion", "expanded", (board->byte(13) >> 5) & 1, tap.expanded);
}

void compare_retry(uint64_t c, const Record* board, const RetryTap& tap) {
  if (!board && !tap.valid) return;
  if (!board) differs(c, "retry", "none", text("job %08x from engine %u", tap.job_id, tap.engine));
  if (!tap.valid) differs(c, "retry", text("job %08x from engine %u", board->word(8), board->byte(7) >> 4), "none");
  compare_field(c, "retry", "job", board->word(8), tap.job_id, "%08x");
  compare_field(c, "retry", "entry", board->byte(7) & 15, tap.entry);
  compare_field(c, "retry", "engine", board->byte(7) >> 4, tap.engine);
  compare_field(c, "retry", "code", board->byte(12), tap.code, "%02x");
  compare_field(c, "retry", "target engine", board->byte(13) & 15, tap.target);
}

template <typename Map>
const Record* at(const Map& map, uint64_t cycle) {
  auto it = map.find(cycle);
  return it == map.end() ? nullptr : &it->second;
}

// ----------------------------------------------------------------------------
// Whole records against the log
// ----------------------------------------------------------------------------

uint32_t record_job(const std::vector<uint8_t>& record) {
  if (record.size() < 12) return 0;
  return uint32_t(record[8]) | uint32_t(record[9]) << 8 | uint32_t(record[10]) << 16 | uint32_t(record[11]) << 24;
}

// The log holds the core's records in order, less a suffix of those sent
// before each core reset. After the first record of an interval between
// resets that the log does not hold next, every later record of the
// interval is held back too, and a reset drops what is held.
class LogMatcher {
 public:
  explicit LogMatcher(const HostLog& log) : log_(log) {}

  void record(uint64_t cycle, const std::vector<uint8_t>& bytes) {
    sent_++;
    bool next_matches = next_ < log_.records.size() && log_.records[next_].bytes == bytes;
    if (next_matches && held_.empty()) {
      next_++;
      dropped_.clear();
      return;
    }
    // A later record of the log with an earlier one missing
    if (next_matches) report(held_.front());
    held_.push_back(describe(cycle, bytes));
  }

  void core_reset() {
    for (const Held& held : held_) dropped_[held.job] = held;
    flushed_ += held_.size();
    held_.clear();
  }

  // At the window end, a record that no reset dropped is missing from the
  // log, and so is a dropped record whose job the log still holds next
  void finish() {
    if (next_ < log_.records.size()) {
      auto it = dropped_.find(record_job(log_.records[next_].bytes));
      if (it != dropped_.end()) report(it->second);
    }
    if (!held_.empty()) report(held_.front());
  }

  size_t matched() const { return next_; }
  size_t after_window() const { return log_.records.size() - next_; }
  uint64_t sent() const { return sent_; }
  uint64_t flushed() const { return flushed_; }

 private:
  struct Held {
    uint64_t cycle = 0;
    uint32_t job = 0;
    std::string field, board, replay;
  };

  // The difference as it stands when the record is held back
  Held describe(uint64_t cycle, const std::vector<uint8_t>& bytes) const {
    Held held;
    held.cycle = cycle;
    held.job = record_job(bytes);
    if (next_ >= log_.records.size()) {
      held.field = text("record %zu", next_);
      held.board = "none in the log";
      held.replay = text("record of job %08x", held.job);
      return held;
    }
    const std::vector<uint8_t>& board = log_.records[next_].bytes;
    size_t k = 0;
    while (k < board.size() && k < bytes.size() && board[k] == bytes[k]) k++;
    held.field = text("record %zu (log line %zu, job %08x) byte %zu", next_, log_.records[next_].line, held.job, k);
    held.board = k < board.size() ? text("%02x", board[k]) : "past its end";
    held.replay = k < bytes.size() ? text("%02x", bytes[k]) : "past its end";
    return held;
  }

  [[noreturn]] void report(const Held& held) const { differs(held.cycle, held.field, held.board, held.replay); }

  const HostLog& log_;
  size_t next_ = 0;
  std::vector<Held> held_;
  std::map<uint32_t, Held> dropped_;
  uint64_t sent_ = 0;
  uint64_t flushed_ = 0;
};

struct Options {
  std::string trace;
  std::string log;
  uint32_t seed = 1;
  MemoryStart memories = MemoryStart::Model;
  bool verbose = false;
};

void usage() {
  printf(
      "usage: talavera-replay --trace FILE --log FILE [--seed N] [--memories model|random] [--verbose]\n"
      "       talavera-replay [options] LOG TRACE\n"
      "Replays a trace window on verify_core and compares it with the board's trace and log.\n"
      "  --seed N            start values of flops without a reset (default 1)\n"
      "  --memories MODE     memory contents at time 0: model (as the cell library's models\n"
      "                      start them) or random (from the seed); default model\n"
      "  --verbose           print every event of the window\n"
      "Exit status 0 agrees, 1 differs, 2 refused.\n");
}

}  // namespace

int main(int argc, char** argv) {
  Options options;
  std::vector<std::string> positional;
  for (int i = 1; i < argc; i++) {
    std::string a = argv[i];
    auto value = [&]() -> std::string {
      if (i + 1 >= argc) refuse("option " + a + " needs a value");
      return argv[++i];
    };
    if (a == "--trace") options.trace = value();
    else if (a == "--log") options.log = value();
    else if (a == "--seed") options.seed = uint32_t(strtoul(value().c_str(), nullptr, 0));
    else if (a == "--memories") {
      std::string mode = value();
      if (mode == "model") options.memories = MemoryStart::Model;
      else if (mode == "random") options.memories = MemoryStart::Random;
      else refuse("--memories takes model or random, not " + mode);
    } else if (a == "--verbose") options.verbose = true;
    else if (a == "--help") {
      usage();
      return 0;
    } else if (a.rfind("-", 0) == 0) refuse("unknown option " + a);
    else positional.push_back(a);
  }
  // talavera-host replay runs the program as PROGRAM LOG TRACE
  if (positional.size() == 2 && options.trace.empty() && options.log.empty()) {
    options.log = positional[0];
    options.trace = positional[1];
  } else if (!positional.empty()) {
    refuse("give a LOG and a TRACE, or --log and --trace");
  }
  if (options.trace.empty() || options.log.empty()) refuse("both a trace and a log are needed");

  std::string error;
  HostLog log;
  if (!read_log(options.log, log, error)) refuse(error);
  std::vector<Record> records;
  if (!read_trace(options.trace, records, error)) refuse(error);
  Window window = build_window(records, log);

  printf("replay: RTL %016" PRIx64 ", run %u, %zu trace records, %zu jobs and %zu records in the log\n", kBuildId,
         window.run, records.size(), log.jobs.size(), log.records.size());
  printf("replay: window of %" PRIu64 " cycles, %s\n", window.end,
         window.dropped ? "ended by a records-dropped record" : "64 cycles past its last record");
  printf("replay: core on the %s cell library, seed %u, flops without reset random, memories %s\n",
         REPLAY_CELLS, options.seed,
         options.memories == MemoryStart::Random ? "random" : "as the cell models start them");
  fflush(stdout);

  CoreHarness core(options.seed, options.memories);
  if (options.memories == MemoryStart::Random) {
    if (core.memories_filled() == 0)
      refuse("no memory contents were found to fill (the build has no public memory)");
    printf("replay: %zu memory arrays filled with random bits\n", core.memories_filled());
  }

  // Board side of the ports
  bool core_reset = true;
  const LogJob* offered = nullptr;
  uint32_t offered_id = 0;
  bool header = false;
  size_t word = 0;
  unsigned request_cycles = 0;
  RegisterRise access;
  bool ready = window.start_ready;
  uint64_t span_start = 0;
  const Span* span = nullptr;

  // Counts and the log comparison
  uint64_t grants = 0, completions = 0, retries = 0, record_ends = 0, aborted = 0;
  LogMatcher matcher(log);
  std::vector<uint8_t> current;
  bool phase_before = false;
  int errors_before = core.design_errors();

  for (uint64_t c = 0; c < window.end; c++) {
    // Core reset, followed by the job buffer and the bridge
    auto reset = window.resets.find(c);
    if (reset != window.resets.end()) {
      core_reset = reset->second;
      if (core_reset) {
        offered = nullptr;
        request_cycles = 0;
        matcher.core_reset();
      }
    }

    // Job port
    auto rise = window.jobs.find(c);
    if (rise != window.jobs.end()) {
      if (offered)
        differs(c, "job port", text("job %08x rises", rise->second.id),
                header ? text("job %08x still offered, its header not taken", offered_id)
                       : text("job %08x still offered, %zu of its words not taken", offered_id,
                              (offered->bytes.size() + 7) / 8 - word));
      offered = &log.jobs.at(rise->second.id);
      offered_id = rise->second.id;
      header = true;
      word = 0;
      if (options.verbose) printf("%" PRIu64 ": job %08x\n", c, offered_id);
    }
    CoreInputs inputs;
    inputs.rst_core_n = !core_reset;
    inputs.job_valid = offered != nullptr;
    if (offered && header) {
      inputs.job_data =
          uint64_t(offered->bytes.size()) | (uint64_t(offered_id) << 16) | (uint64_t(offered->zlib) << 48);
    } else if (offered) {
      for (size_t b = 0; b < 8 && word * 8 + b < offered->bytes.size(); b++)
        inputs.job_data |= uint64_t(offered->bytes[word * 8 + b]) << (8 * b);
    }

    // Register port, one csr_clk cycle of request per record
    auto request = window.registers.find(c);
    if (request != window.registers.end()) {
      access = request->second;
      request_cycles = core_reset ? 0 : 2;
      if (options.verbose)
        printf("%" PRIu64 ": register %s %02x %08x\n", c, access.write ? "write" : "read", access.address,
               access.data);
    }
    inputs.csr_request = request_cycles > 0;
    inputs.csr_write = access.write;
    inputs.csr_address = access.address;
    inputs.csr_write_data = access.data;

    // res_ready from the spans, held between them
    auto opened = window.spans.find(c);
    if (opened != window.spans.end()) {
      span = &opened->second;
      span_start = c;
    }
    bool in_span = span && c < span_start + kSpanCycles;
    if (in_span) ready = (span->ready >> (c - span_start)) & 1;
    inputs.res_ready = ready;
    bool board_end = in_span && ((span->ends >> (c - span_start)) & 1);

    CoreOutputs outputs = core.begin_cycle(inputs);

    // The bridge raises csr_request only after a csr_clk edge
    if (request != window.registers.end() && !phase_before)
      differs(c, "csr_phase in the cycle before a REGISTER record", "1", "0");

    // Taps
    compare_grant(c, at(window.grants, c), outputs.grant);
    compare_completion(c, at(window.completions, c), outputs.completion);
    compare_retry(c, at(window.retries, c), outputs.retry);
    grants += outputs.grant.valid;
    completions += outputs.completion.valid;
    retries += outputs.retry.valid;
    if (options.verbose && outputs.grant.valid)
      printf("%" PRIu64 ": grant %08x engine %u\n", c, outputs.grant.job_id, outputs.grant.engine);
    if (options.verbose && outputs.completion.valid)
      printf("%" PRIu64 ": completion %08x code %02x\n", c, outputs.completion.job_id, outputs.completion.code);
    if (options.verbose && outputs.retry.valid) printf("%" PRIu64 ": retry %08x\n", c, outputs.retry.job_id);

    // Record ends against the spans
    bool replay_end = outputs.res_valid && inputs.res_ready && outputs.res_last;
    if (replay_end != board_end) differs(c, "record end", board_end ? "1" : "0", replay_end ? "1" : "0");
    record_ends += replay_end;

    // Whole records against the log
    if (outputs.res_valid && inputs.res_ready) {
      for (int b = 0; b < 8; b++) current.push_back(uint8_t(outputs.res_data >> (8 * b)));
      if (outputs.res_last) {
        if (outputs.res_abort) {
          aborted++;
        } else {
          matcher.record(c, current);
          uint32_t id = record_job(current);
          if (options.verbose) printf("%" PRIu64 ": record of job %08x, %zu bytes\n", c, id, current.size());
        }
        current.clear();
      }
    }
    if (core_reset) current.clear();

    // Edge that ends the cycle
    if (offered && outputs.job_ready) {
      if (header) {
        header = false;
        word = 0;
      } else if (++word == (offered->bytes.size() + 7) / 8) {
        offered = nullptr;
      }
    }
    if (request_cycles) request_cycles--;
    phase_before = outputs.csr_phase;
    core.end_cycle();
    if (core.design_errors() != errors_before)
      differs(c, "design assertion", "none",
              text("%d assertion errors, printed above", core.design_errors() - errors_before));
  }

  matcher.finish();
  printf("replay: %" PRIu64 " whole records sent, %zu of them in the log, %" PRIu64
         " left out of the log by a core reset, %" PRIu64 " aborted\n",
         matcher.sent(), matcher.matched(), matcher.flushed(), aborted);
  printf("REPLAY AGREES: window of %" PRIu64 " cycles, %" PRIu64 " grants, %" PRIu64 " completions, %" PRIu64
         " retries, %" PRIu64 " record ends, %zu records, %zu log records after the window\n",
         window.end, grants, completions, retries, record_ends, matcher.matched(), matcher.after_window());
  return 0;
}
