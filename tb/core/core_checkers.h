// ============================================================================
// core_checkers.h
// Record scoreboard and decoder schedule checker
// ============================================================================
#pragma once

#include <cstdint>
#include <cstdio>
#include <deque>
#include <map>
#include <string>
#include <vector>

#include "verify_model.h"

namespace core_tb {

using verify_model::Bytes;

constexpr int kMinMatch = 3;
constexpr int kHeaderBytes = 32;

using verify_model::Format;

// Job and its model results
struct Job {
  uint32_t id = 0;
  Format format = Format::Raw;
  Bytes source;
  verify_model::Stream stream;
  verify_model::Decode decode;
  verify_model::Outcome outcome;
  bool ends_long_match = false;
  bool abort_allowed = false;
  unsigned hold = 0;              // cycles the header waits after the word before it

  // Attempts whose decoder verdict and resolved code are checked: the
  // model's decode of the stream each attempt hands the decoder, faults
  // included, and the code the tracker resolves it to
  bool check_attempts = false;
  verify_model::Decode attempt_decode[2];
  uint8_t attempt_code[2] = {0, 0};
};
Job make_job(uint32_t id, Bytes source, Format format = Format::Raw);
inline bool is_zlib(const Job& job) { return job.format == Format::Zlib; }
inline bool is_stored_type(uint8_t type) {
  return type == verify_model::kRecordStored || type == verify_model::kRecordZlibStored;
}
inline bool is_stream_type(uint8_t type) {
  return type == verify_model::kRecordDeflate || type == verify_model::kRecordZlib;
}
Bytes expected_record(const Job& job);

// Failure log shared by every checker
struct Failure {
  uint64_t cycle;
  uint32_t job_id;
  std::string text;
};
class Log {
 public:
  void fail(uint64_t cycle, uint32_t job_id, const std::string& text);
  const std::vector<Failure>& failures() const { return failures_; }
  bool clean() const { return failures_.empty(); }
  void print(const char* tag, size_t limit = 40) const;

 private:
  std::vector<Failure> failures_;
};

// Attempts seen at the engine ports
struct Placement {
  int first_engine = -1;
  int entry = -1;
  int retry_engine = -1;
  uint64_t grant_cycle = 0;
};

// Result port scoreboard
class Scoreboard {
 public:
  explicit Scoreboard(Log& log) : log_(log) {}

  void expect(const Job& job);
  void expect_retry(uint64_t cycle, uint32_t job_id, uint8_t first_code);
  bool all_done(const std::vector<uint32_t>& ids) const;
  bool done(uint32_t job_id) const {
    auto it = done_.find(job_id);
    return it != done_.end() && it->second;
  }
  void allow_abort(uint32_t job_id) { abort_allowed_[job_id] = true; }
  void plant_record(uint32_t job_id) { planted_ = job_id; planted_set_ = true; }
  // Every whole record is written with its job's format and source, for the inflater
  void dump_records(FILE* file) { dump_ = file; }
  void place_first(uint64_t cycle, uint32_t job_id, int engine, int entry);
  void place_retry(uint64_t cycle, int entry, int engine);

  void beat(uint64_t cycle, uint64_t data, bool last, bool abort);
  void finish(uint64_t cycle);
  size_t reset(uint64_t cycle);   // core reset: jobs without a whole record are lost

  size_t expected() const { return jobs_.size(); }
  size_t received() const { return received_; }
  size_t aborted() const { return aborted_; }
  size_t records_of_type(uint8_t type) const { return by_type_[type & 7]; }
  uint64_t payload_bytes() const { return payload_bytes_; }
  const std::map<uint32_t, Job>& jobs() const { return jobs_; }
  const Placement* placement(uint32_t job_id) const {
    auto it = placement_.find(job_id);
    return it == placement_.end() ? nullptr : &it->second;
  }
  int entry_owner(int entry, uint32_t* job_id) const {
    auto it = entry_owner_.find(entry);
    if (it == entry_owner_.end()) return 0;
    *job_id = it->second;
    return 1;
  }

 private:
  void check_record(uint64_t cycle, const Bytes& record, const std::vector<uint64_t>& cycles);

  Log& log_;
  std::map<uint32_t, Job> jobs_;
  std::map<uint32_t, bool> done_;
  std::map<uint32_t, bool> abort_allowed_;
  std::map<uint32_t, Placement> placement_;
  std::map<int, uint32_t> entry_owner_;
  Bytes current_;
  std::vector<uint64_t> current_cycles_;
  uint32_t planted_ = 0;
  bool planted_set_ = false;
  uint32_t void_job_ = 0;
  bool void_pending_ = false;
  size_t received_ = 0;
  size_t aborted_ = 0;
  size_t by_type_[8] = {};
  FILE* dump_ = nullptr;
  uint64_t payload_bytes_ = 0;
};

// Decoder schedule checker
struct DecoderSample {
  bool ready = false;
  bool start_valid = false;
  unsigned start_length = 0;
  unsigned start_stream_bytes = 0;
  bool out_valid = false;
  uint8_t out_enable = 0;
  uint64_t out_data = 0;
  unsigned out_position = 0;
  bool out_last = false;
  bool compare_valid = false;
  bool grant_traced = false;      // trace_grant_valid, whose job gives the format
  uint32_t grant_job_id = 0;
  bool verdict_valid = false;
  uint8_t verdict_code = 0;
  unsigned verdict_cycles = 0;
  bool resolve = false;           // the tracker resolves the oldest verdict
  uint8_t resolve_code = 0;       // its code: 00, the failing code or PARITY
};

// Tracker resolve, this many cycles after the decoder's verdict
constexpr int kVerdictWait = 3;

class DecoderChecker {
 public:
  DecoderChecker(Log& log, const Scoreboard& scoreboard) : log_(log), scoreboard_(scoreboard) {}

  void sample(uint64_t cycle, const DecoderSample& s);
  void finish(uint64_t cycle);
  void plant_latency(int cycles) { planted_latency_ = cycles; }
  void reset() {
    windows_.clear();
    compares_.clear();
    resolves_.clear();
    grants_.clear();
    started_last_ = false;
  }
  void allow_faults() { faults_allowed_ = true; }
  uint64_t faulted_decodes() const { return faulted_decodes_; }

  // Counts for the rate report and the cover points
  uint64_t decoded_jobs() const { return decoded_jobs_; }
  uint64_t decode_cycles() const { return decode_cycles_; }
  uint64_t decoded_bytes() const { return decoded_bytes_; }
  uint64_t occupied_cycles() const { return occupied_cycles_; }
  uint64_t busy_cycles() const { return busy_cycles_; }
  uint64_t grants_after_long_match() const { return grants_after_long_match_; }
  uint64_t grants_at_once() const { return grants_at_once_; }
  uint64_t zlib_verdicts() const { return zlib_verdicts_; }
  uint64_t attempts_checked() const { return attempts_checked_; }
  const std::map<uint32_t, unsigned>& decodes_per_job() const { return decodes_; }

 private:
  // One granted job, from its grant to its verdict
  struct Window {
    uint64_t serial = 0;
    uint64_t start = 0;
    uint32_t job_id = 0;          // from the grant trace
    unsigned attempt = 0;         // grants of the job before this one
    unsigned length = 0;
    unsigned stream_bytes = 0;
    bool zlib = false;            // format of the granted job, from the grant trace
    bool ended = false;           // ready has risen after the end cycle
    uint64_t end = 0;
    bool first_seen = false;
    uint64_t first_out = 0;
    uint64_t last_out = 0;
    bool first_compare_seen = false;
    bool last_seen = false;
    uint64_t out_last = 0;
    unsigned next_position = 0;
    Bytes output;
    std::vector<uint8_t> per_cycle;
  };
  void close(uint64_t cycle, const DecoderSample& s);
  void check_attempt(uint64_t cycle, const Window& w, const DecoderSample& s);
  const Job* identify(const Window& w) const;

  // A verdict on its way to the tracker's resolve
  struct Pending {
    uint64_t verdict = 0;
    uint32_t job_id = 0;
    bool code_known = false;
    uint8_t code = 0;
  };

  Log& log_;
  const Scoreboard& scoreboard_;
  int planted_latency_ = 0;
  bool faults_allowed_ = false;
  uint64_t faulted_decodes_ = 0;
  std::deque<Window> windows_;
  std::deque<std::pair<uint64_t, size_t>> compares_;   // expected compare cycle, window serial
  uint64_t serial_ = 0;                                 // windows opened so far
  bool started_last_ = false;
  uint64_t decoded_jobs_ = 0;
  uint64_t decode_cycles_ = 0;
  uint64_t decoded_bytes_ = 0;
  uint64_t occupied_cycles_ = 0;
  uint64_t busy_cycles_ = 0;
  uint64_t grants_after_long_match_ = 0;
  uint64_t grants_at_once_ = 0;
  uint64_t zlib_verdicts_ = 0;
  uint64_t attempts_checked_ = 0;
  std::map<uint32_t, unsigned> decodes_;
  std::map<uint32_t, unsigned> grants_;      // grants per job, attempts included
  std::deque<Pending> resolves_;
};

std::string field_name(size_t byte_offset);

}  // namespace core_tb
