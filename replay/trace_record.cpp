// ============================================================================
// trace_record.cpp
// Trace records of the window and their fields
// ============================================================================
#include "trace_record.h"

#include <cstdio>

namespace replay {

const char* event_name(uint8_t event) {
  switch (event) {
    case kEventGrant: return "GRANT";
    case kEventCompletion: return "COMPLETION";
    case kEventRetry: return "RETRY";
    case kEventDropped: return "RECORDS_DROPPED";
    case kEventWindowStart: return "WINDOW_START";
    case kEventJob: return "JOB";
    case kEventRegister: return "REGISTER";
    case kEventResultPort: return "RESULT_PORT";
    case kEventCoreReset: return "CORE_RESET";
    default: return "unknown";
  }
}

bool known_event(uint8_t event) { return std::string(event_name(event)) != "unknown"; }

uint64_t Record::cycle() const {
  uint64_t value = 0;
  for (int i = 5; i >= 0; i--) value = (value << 8) | bytes[i];
  return value;
}

uint16_t Record::half(size_t index) const {
  return uint16_t(bytes[index] | (bytes[index + 1] << 8));
}

uint32_t Record::word(size_t index) const {
  uint32_t value = 0;
  for (int i = 3; i >= 0; i--) value = (value << 8) | bytes[index + i];
  return value;
}

void Record::set_cycle(uint64_t cycle) {
  for (int i = 0; i < 6; i++) bytes[i] = uint8_t(cycle >> (8 * i));
}

void Record::set_half(size_t index, uint16_t value) {
  bytes[index] = uint8_t(value);
  bytes[index + 1] = uint8_t(value >> 8);
}

void Record::set_word(size_t index, uint32_t value) {
  for (int i = 0; i < 4; i++) bytes[index + i] = uint8_t(value >> (8 * i));
}

Record make_record(uint64_t cycle, uint8_t event) {
  Record record;
  record.set_cycle(cycle);
  record.bytes[6] = event;
  return record;
}

bool read_trace(const std::string& path, std::vector<Record>& records, std::string& error) {
  FILE* file = fopen(path.c_str(), "rb");
  if (!file) {
    error = "cannot read the trace file " + path;
    return false;
  }
  std::vector<uint8_t> content;
  uint8_t buffer[65536];
  size_t count;
  while ((count = fread(buffer, 1, sizeof buffer, file)) > 0) content.insert(content.end(), buffer, buffer + count);
  bool failed = ferror(file);
  fclose(file);
  if (failed) {
    error = "read error on the trace file " + path;
    return false;
  }
  if (content.size() % kRecordBytes != 0) {
    error = "trace of " + std::to_string(content.size()) + " bytes is not a whole number of " +
            std::to_string(kRecordBytes) + "-byte records";
    return false;
  }
  records.clear();
  for (size_t offset = 0; offset < content.size(); offset += kRecordBytes) {
    Record record;
    for (size_t i = 0; i < kRecordBytes; i++) record.bytes[i] = content[offset + i];
    records.push_back(record);
  }
  return true;
}

bool write_trace(const std::string& path, const std::vector<Record>& records, std::string& error) {
  FILE* file = fopen(path.c_str(), "wb");
  if (!file) {
    error = "cannot write the trace file " + path;
    return false;
  }
  for (const Record& record : records) fwrite(record.bytes.data(), 1, kRecordBytes, file);
  if (fclose(file) != 0) {
    error = "write error on the trace file " + path;
    return false;
  }
  return true;
}

// Table 16.2 for the recorder's records, table 9.3 for the others
int reserved_byte_set(const Record& record) {
  uint16_t used = 0x007F;  // cycle and event
  switch (record.event()) {
    case kEventWindowStart: used |= 0xF180; break;
    case kEventJob: used |= 0x3F00; break;
    case kEventRegister: used |= 0xF180; break;
    case kEventResultPort: used |= 0xFF00; break;
    case kEventCoreReset: used |= 0x0080; break;
    case kEventDropped: used |= 0xE000; break;
    case kEventGrant: used |= 0xCF80; break;
    case kEventCompletion: used |= 0x3F80; break;
    case kEventRetry: used |= 0x3F80; break;
    default: return -1;
  }
  for (int i = 0; i < int(kRecordBytes); i++)
    if (!(used & (1u << i)) && record.bytes[i] != 0) return i;
  if (record.event() == kEventWindowStart && (record.bytes[8] & 0xFC)) return 8;
  if (record.event() == kEventJob && (record.bytes[13] & 0x60)) return 13;
  if (record.event() == kEventRegister && (record.bytes[7] & 0xFE)) return 7;
  if (record.event() == kEventCoreReset && (record.bytes[7] & 0xFE)) return 7;
  if (record.event() == kEventDropped && (record.bytes[13] & 0xFE)) return 13;
  return -1;
}

}  // namespace replay
