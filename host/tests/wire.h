// ============================================================================
// wire.h
// Frame bytes of table 10.1 built and read by hand
// ============================================================================
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace wire {

using Bytes = std::vector<uint8_t>;
using Address = std::array<uint8_t, 6>;

// ----------------------------------------------------------------------------
// Values of tables 10.1 and 10.2
// ----------------------------------------------------------------------------
constexpr uint16_t kEtherType = 0x88B5;
constexpr size_t kHeaderBytes = 30;
constexpr size_t kMinimumBytes = 60;

constexpr uint8_t kJobChunk = 0x01;
constexpr uint8_t kRegRead = 0x02;
constexpr uint8_t kRegWrite = 0x03;
constexpr uint8_t kAck = 0x04;
constexpr uint8_t kTraceRead = 0x05;
constexpr uint8_t kResultData = 0x81;
constexpr uint8_t kRegResponse = 0x82;
constexpr uint8_t kStatus = 0x83;
constexpr uint8_t kTraceData = 0x84;

constexpr uint8_t kGap = 0x01;
constexpr uint8_t kZlib = 0x02;
constexpr uint8_t kLinkEvent = 0x01;

// Types whose bytes 10, 11 count payload bytes
inline bool CarriesPayload(uint8_t type) { return type == kJobChunk || type == kResultData || type == kTraceData; }

// ----------------------------------------------------------------------------
// Frame from the destination address to the padding
// ----------------------------------------------------------------------------
struct Fields {
  Address destination{};
  Address source{};
  uint16_t ether_type = kEtherType;
  uint8_t type = 0;
  uint8_t flags = 0;
  uint16_t bytes2 = 0;
  uint32_t bytes4 = 0;
  uint16_t bytes8 = 0;
  uint16_t bytes10 = 0;
  uint32_t bytes12 = 0;
  Bytes payload;
  size_t size = 0;  // frame bytes as read

  // JOB_CHUNK length and index, TRACE_READ and TRACE_DATA first word
  unsigned job_bytes() const { return bytes8 & 0x1FFF; }
  unsigned chunk() const { return bytes8 >> 13; }
  uint32_t first_word() const { return bytes12 & 0x7FFFFF; }
};

// Bytes in the order of Interfaces table 3.2, big-endian, padded with the
// given byte up to padded_to
Bytes Build(const Fields& fields, size_t padded_to = kMinimumBytes, uint8_t padding = 0);

// Fields of a frame of at least 30 bytes; the payload is taken as bytes 10,
// 11 give it for the types that carry one
bool Parse(const Bytes& bytes, Fields* fields);

}  // namespace wire
