// ============================================================================
// trace_record.h
// Trace records of the window and their fields
// ============================================================================
#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace replay {

constexpr size_t kRecordBytes = 16;
constexpr unsigned kSpanCycles = 32;

enum Event : uint8_t {
  kEventGrant = 0x01,
  kEventCompletion = 0x02,
  kEventRetry = 0x03,
  kEventDropped = 0x0F,
  kEventWindowStart = 0x10,
  kEventJob = 0x11,
  kEventRegister = 0x12,
  kEventResultPort = 0x13,
  kEventCoreReset = 0x14,
};

const char* event_name(uint8_t event);
bool known_event(uint8_t event);

// Little-endian, cycle in bytes 0 to 5 and the event in byte 6
struct Record {
  std::array<uint8_t, kRecordBytes> bytes{};

  uint64_t cycle() const;
  uint8_t event() const { return bytes[6]; }
  uint8_t byte(size_t index) const { return bytes[index]; }
  uint16_t half(size_t index) const;
  uint32_t word(size_t index) const;

  void set_cycle(uint64_t cycle);
  void set_half(size_t index, uint16_t value);
  void set_word(size_t index, uint32_t value);
};

Record make_record(uint64_t cycle, uint8_t event);

// Whole trace file, from word 0 of the region
bool read_trace(const std::string& path, std::vector<Record>& records, std::string& error);
bool write_trace(const std::string& path, const std::vector<Record>& records, std::string& error);

// Bytes of a record that its format leaves at zero, or -1 when all are
int reserved_byte_set(const Record& record);

}  // namespace replay
