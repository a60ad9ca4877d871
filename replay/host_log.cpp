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
    std::vector<std::string> f = split(line);
    const std::string& keyword = f[0];
    uint64_t a = 0, b = 0, c = 0, d = 0;
    if (!seen_version && keyword != "log") return fail("the log does not begin with a log line");
    if (keyword == "log") {
      if (seen_version || f.size() != 2 || !decimal_field(f[1], a)) return fail("does not parse as a log line");
      if (a != kLogVersion) return fail("format version " + f[1] + ", replay reads version 1");
      seen_version = true;
    } else if (keyword == "board") {
      if (seen_board || f.size() != 4 || !hex_field(f[1], 8, a) || !hex_field(f[2], 8, b) ||
          !hex_field(f[3], 16, c))
        return fail("does not parse as a board line");
      log.sys_id = uint32_t(a);
      log.core_id = uint32_t(b);
      log.build_id = c;
      seen_board = true;
    } else if (keyword == "run") {
      if (seen_run || f.size() != 2) return fail("does not parse as a run line");
      if (f[1] == "none") {
        log.run_restarted = false;
      } else {
        if (!decimal_field(f[1], a) || a > 255) return fail("does not parse as a run line");
        log.run_restarted = true;
        log.run = unsigned(a);
      }
      seen_run = true;
    } else if (keyword == "job") {
      LogJob job;
      if (f.size() != 5 || !hex_field(f[1], 8, a) || (f[2] != "raw" && f[2] != "zlib") ||
          !decimal_field(f[3], b) || !byte_field(f[4], job.bytes))
        return fail("does not parse as a job line");
      if (b < 1 || b > 4096) return fail("job length " + f[3] + " is outside 1 to 4096");
      if (job.bytes.size() != b)
        return fail("job of length " + f[3] + " carries " + std::to_string(job.bytes.size()) + " bytes");
      job.id = uint32_t(a);
      job.zlib = f[2] == "zlib";
      job.line = number;
      if (log.jobs.count(job.id)) return fail("job " + f[1] + " is logged twice");
      log.jobs[job.id] = std::move(job);
    } else if (keyword == "fault") {
      if (f.size() != 6 || !fault_name(f[1]) || !hex_field(f[2], 8, a) || !hex_field(f[3], 8, b) ||
          !hex_field(f[4], 8, c) || !decimal_field(f[5], d))
        return fail("does not parse as a fault line");
    } else if (keyword == "reset") {
      if (f.size() != 3 || !decimal_field(f[1], a) || !decimal_field(f[2], b))
        return fail("does not parse as a reset line");
    } else if (keyword == "record") {
      LogRecord record;
      if (f.size() != 3 || !hex_field(f[1], 8, a) || !byte_field(f[2], record.bytes))
        return fail("does not parse as a record line");
      if (record.bytes.size() < 32 || record.bytes.size() != record_length_from_header(record.bytes))
        return fail("record of " + std::to_string(record.bytes.size()) + " bytes, its header gives " +
                    std::to_string(record_length_from_header(record.bytes)));
      if (have_offset && a != (next_offset & 0xFFFFFFFFu))
        return fail("record at offset " + f[1] + " does not follow the record before it");
      record.offset = uint32_t(a);
      record.line = number;
      have_offset = true;
      next_offset = a + record.bytes.size();
      log.records.push_back(std::move(record));
    } else if (keyword == "trace") {
      if (f.size() != 4 || f[1].empty() || !hex_field(f[2], 8, a) || !hex_field(f[3], 8, b))
        return fail("does not parse as a trace line");
    } else if (keyword == "end") {
      if (log.ended || f.size() != 4 || !decimal_field(f[1], a) || !decimal_field(f[2], b) ||
          !decimal_field(f[3], c))
        return fail("does not parse as an end line");
      log.ended = true;
      log.end_jobs = a;
      log.end_records = b;
      log.end_failed = c;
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
  line("trace %s %08x %08x", name.c_str(), first_word, end_word);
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
