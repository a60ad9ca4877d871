// ============================================================================
// host_log.cpp
// Host program log, read and written
// ============================================================================
#include "host_log.h"

#include <cctype>
#include <cstdarg>
#include <cstdio>
#include <fstream>
#include <sstream>

namespace replay {

namespace {

std::vector<std::string> split(const std::string& line) {
  std::vector<std::string> fields;
  size_t start = 0;
  while (true) {
    size_t space = line.find(' ', start);
    fields.push_back(line.substr(start, space == std::string::npos ? std::string::npos : space - start));
    if (space == std::string::npos) break;
    start = space + 1;
  }
  return fields;
}

bool lower_hex(const std::string& text) {
  if (text.empty()) return false;
  for (char c : text)
    if (!((c >= '0' && c <= '9') || (c >= 'a' && c <= 'f'))) return false;
  return true;
}

bool hex_field(const std::string& text, size_t digits, uint64_t& value) {
  if (text.size() != digits || !lower_hex(text)) return false;
  value = std::stoull(text, nullptr, 16);
  return true;
}

bool decimal_field(const std::string& text, uint64_t& value) {
  if (text.empty() || text.size() > 19) return false;
  for (char c : text)
    if (!isdigit(static_cast<unsigned char>(c))) return false;
  if (text.size() > 1 && text[0] == '0') return false;
  value = std::stoull(text);
  return true;
}

bool byte_field(const std::string& text, std::vector<uint8_t>& bytes) {
  if (text.size() % 2 != 0 || !lower_hex(text)) return false;
  bytes.clear();
  for (size_t i = 0; i < text.size(); i += 2) bytes.push_back(uint8_t(std::stoul(text.substr(i, 2), nullptr, 16)));
  return true;
}

const char* const kFaultNames[] = {"COMPARE_PARITY", "RETRY_PARITY", "STORED_PARITY", "EVEN_CORRUPTION",
                                   "STREAM_FLIP",    "MISMATCH",     "ADLER"};

bool fault_name(const std::string& name) {
  for (const char* known : kFaultNames)
    if (name == known) return true;
  return false;
}

}  // namespace

size_t record_length_from_header(const std::vector<uint8_t>& record) {
  if (record.size() < 8) return 0;
  size_t payload = size_t(record[4]) | (size_t(record[5]) << 8);
  return 32 + (payload + 7) / 8 * 8;
}

bool read_log(const std::string& path, HostLog& log, std::string& error) {
  std::ifstream in(path);
  if (!in) {
    error = "cannot read the log file " + path;
    return false;
  }
  log = HostLog();
  bool seen_version = false, seen_board = false, seen_run = false;
  bool have_offset = false;
  uint64_t next_offset = 0;
  std::string line;
  size_t number = 0;
  auto fail = [&](const std::string& what) {
    error = "log line " + std::to_string(number) + ": " + what;
    return false;
  };
  while (std::getline(in, line)) {
    number++;
    std::vector<std::string> fields = split(line);
    const std::string& keyword = fields[0];
    uint64_t first = 0, second = 0, third = 0, fourth = 0;
    if (!seen_version && keyword != "log") return fail("the log does not begin with a log line");
    if (keyword == "log") {
      if (seen_version || fields.size() != 2 || !decimal_field(fields[1], first))
        return fail("does not parse as a log line");
      if (first != kLogVersion) return fail("format version " + fields[1] + ", replay reads version 1");
      seen_version = true;
    } else if (keyword == "board") {
      if (seen_board || fields.size() != 4 || !hex_field(fields[1], 8, first) || !hex_field(fields[2], 8, second) ||
          !(fields[3] == "none" || hex_field(fields[3], 16, third)))
        return fail("does not parse as a board line");
      log.sys_id = uint32_t(first);
      log.core_id = uint32_t(second);
      log.build_id = third;
      log.build_known = fields[3] != "none";
      seen_board = true;
    } else if (keyword == "run") {
      if (seen_run || fields.size() != 2) return fail("does not parse as a run line");
      if (fields[1] == "none") {
        log.run_restarted = false;
      } else {
        if (!decimal_field(fields[1], first) || first > 255) return fail("does not parse as a run line");
        log.run_restarted = true;
        log.run = unsigned(first);
      }
      seen_run = true;
    } else if (keyword == "job") {
      LogJob job;
      if (fields.size() != 5 || !hex_field(fields[1], 8, first) || (fields[2] != "raw" && fields[2] != "zlib") ||
          !decimal_field(fields[3], second) || !byte_field(fields[4], job.bytes))
        return fail("does not parse as a job line");
      if (second < 1 || second > 4096) return fail("job length " + fields[3] + " is outside 1 to 4096");
      if (job.bytes.size() != second)
        return fail("job of length " + fields[3] + " carries " + std::to_string(job.bytes.size()) + " bytes");
      job.id = uint32_t(first);
      job.zlib = fields[2] == "zlib";
      job.line = number;
      if (log.jobs.count(job.id)) return fail("job " + fields[1] + " is logged twice");
      log.jobs[job.id] = std::move(job);
    } else if (keyword == "fault") {
      if (fields.size() != 6 || !fault_name(fields[1]) || !hex_field(fields[2], 8, first) ||
          !hex_field(fields[3], 8, second) || !hex_field(fields[4], 8, third) || !decimal_field(fields[5], fourth))
        return fail("does not parse as a fault line");
    } else if (keyword == "reset") {
      if (fields.size() != 3 || !decimal_field(fields[1], first) || !decimal_field(fields[2], second))
        return fail("does not parse as a reset line");
    } else if (keyword == "record") {
      LogRecord record;
      if (fields.size() != 3 || !hex_field(fields[1], 8, first) || !byte_field(fields[2], record.bytes))
        return fail("does not parse as a record line");
      if (record.bytes.size() < 32 || record.bytes.size() != record_length_from_header(record.bytes))
        return fail("record of " + std::to_string(record.bytes.size()) + " bytes, its header gives " +
                    std::to_string(record_length_from_header(record.bytes)));
      if (have_offset && first != (next_offset & 0xFFFFFFFFu))
        return fail("record at offset " + fields[1] + " does not follow the record before it");
      record.offset = uint32_t(first);
      record.line = number;
      have_offset = true;
      next_offset = first + record.bytes.size();
      log.records.push_back(std::move(record));
    } else if (keyword == "trace") {
      if (fields.size() != 4 || fields[1].empty() || !decimal_field(fields[2], first) ||
          !decimal_field(fields[3], second))
        return fail("does not parse as a trace line");
    } else if (keyword == "end") {
      if (log.ended || fields.size() != 4 || !decimal_field(fields[1], first) || !decimal_field(fields[2], second) ||
          !decimal_field(fields[3], third))
        return fail("does not parse as an end line");
      log.ended = true;
      log.end_jobs = first;
      log.end_records = second;
      log.end_failed = third;
    } else {
      return fail("unknown keyword '" + keyword + "'");
    }
  }
  if (!seen_version) {
    error = "log file " + path + " is empty";
    return false;
  }
  if (!seen_board) {
    error = "the log has no board line";
    return false;
  }
  if (!seen_run) {
    error = "the log has no run line";
    return false;
  }
  return true;
}

// ----------------------------------------------------------------------------
// Writer
// ----------------------------------------------------------------------------

namespace {

std::string hex_bytes(const std::vector<uint8_t>& bytes) {
  static const char digits[] = "0123456789abcdef";
  std::string text;
  text.reserve(bytes.size() * 2);
  for (uint8_t b : bytes) {
    text.push_back(digits[b >> 4]);
    text.push_back(digits[b & 15]);
  }
  return text;
}

}  // namespace

LogWriter::LogWriter() { line("log %u", kLogVersion); }

void LogWriter::line(const char* format, ...) {
  va_list args;
  va_start(args, format);
  int length = vsnprintf(nullptr, 0, format, args);
  va_end(args);
  std::string text(size_t(length) + 1, '\0');
  va_start(args, format);
  vsnprintf(&text[0], text.size(), format, args);
  va_end(args);
  text.resize(size_t(length));
  text_ += text;
  text_ += '\n';
}

void LogWriter::board(uint32_t sys_id, uint32_t core_id, uint64_t build_id) {
  line("board %08x %08x %016llx", sys_id, core_id, (unsigned long long)build_id);
}

void LogWriter::run(unsigned number) { line("run %u", number); }

void LogWriter::run_without_restart() { line("run none"); }

void LogWriter::job(uint32_t id, bool zlib, const std::vector<uint8_t>& bytes) {
  line("job %08x %s %zu %s", id, zlib ? "zlib" : "raw", bytes.size(), hex_bytes(bytes).c_str());
}

void LogWriter::fault(const std::string& name, uint32_t arm, uint32_t stream, uint32_t engine,
                      uint64_t jobs_sent) {
  line("fault %s %08x %08x %08x %llu", name.c_str(), arm, stream, engine, (unsigned long long)jobs_sent);
}

void LogWriter::reset(uint64_t jobs_sent, unsigned round_trips) {
  line("reset %llu %u", (unsigned long long)jobs_sent, round_trips);
}

void LogWriter::record(uint32_t offset, const std::vector<uint8_t>& bytes) {
  line("record %08x %s", offset, hex_bytes(bytes).c_str());
}

void LogWriter::trace(const std::string& name, uint32_t first_word, uint32_t end_word) {
  line("trace %s %u %u", name.c_str(), first_word, end_word);
}

void LogWriter::end(uint64_t jobs, uint64_t records, uint64_t failed) {
  line("end %llu %llu %llu", (unsigned long long)jobs, (unsigned long long)records,
       (unsigned long long)failed);
}

bool LogWriter::save(const std::string& path) const {
  FILE* file = fopen(path.c_str(), "w");
  if (!file) return false;
  fwrite(text_.data(), 1, text_.size(), file);
  return fclose(file) == 0;
}

}  // namespace replay
