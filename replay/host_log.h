// ============================================================================
// host_log.h
// Host program log, read and written
// ============================================================================
#pragma once

#include <cstdint>
#include <map>
#include <string>
#include <vector>

namespace replay {

constexpr unsigned kLogVersion = 1;

struct LogJob {
  uint32_t id = 0;
  bool zlib = false;
  std::vector<uint8_t> bytes;
  size_t line = 0;
};

struct LogRecord {
  uint32_t offset = 0;
  std::vector<uint8_t> bytes;
  size_t line = 0;
};

struct HostLog {
  uint32_t sys_id = 0;
  uint32_t core_id = 0;
  uint64_t build_id = 0;
  bool build_known = false;       // false for a board line with BUILD_ID none
  bool run_restarted = false;
  unsigned run = 0;
  std::map<uint32_t, LogJob> jobs;
  std::vector<LogRecord> records;
  bool ended = false;
  uint64_t end_jobs = 0, end_records = 0, end_failed = 0;
};

// Every line must parse, and error names the line and its fault
bool read_log(const std::string& path, HostLog& log, std::string& error);

// Lines in the order of table 17.4, kept in memory until saved
class LogWriter {
 public:
  LogWriter();
  void board(uint32_t sys_id, uint32_t core_id, uint64_t build_id);
  void run(unsigned number);
  void run_without_restart();
  void job(uint32_t id, bool zlib, const std::vector<uint8_t>& bytes);
  void fault(const std::string& name, uint32_t arm, uint32_t stream, uint32_t engine, uint64_t jobs_sent);
  void reset(uint64_t jobs_sent, unsigned round_trips);
  void record(uint32_t offset, const std::vector<uint8_t>& bytes);
  void trace(const std::string& name, uint32_t first_word, uint32_t end_word);
  void end(uint64_t jobs, uint64_t records, uint64_t failed);
  bool save(const std::string& path) const;

 private:
  void line(const char* format, ...) __attribute__((format(printf, 2, 3)));

  std::string text_;
};

// Whole record length from its header
size_t record_length_from_header(const std::vector<uint8_t>& record);

}  // namespace replay
