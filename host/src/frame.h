// ============================================================================
// frame.h
// Link protocol frame codec
// ============================================================================
#pragma once

#include <array>
#include <cstddef>
#include <cstdint>
#include <vector>

namespace talavera_host {

// ----------------------------------------------------------------------------
// Sizes
// ----------------------------------------------------------------------------
constexpr uint16_t kEtherType = 0x88B5;
constexpr size_t kMacBytes = 6;
constexpr size_t kEthernetHeaderBytes = 14;
constexpr size_t kProtocolHeaderBytes = 16;
constexpr size_t kFrameHeaderBytes = kEthernetHeaderBytes + kProtocolHeaderBytes;
constexpr size_t kMinimumFrameBytes = 60;  // without the FCS
constexpr size_t kJobChunkBytesMax = 1024;
constexpr size_t kResultDataBytesMax = 1484;
constexpr size_t kTraceDataBytesMin = 4;
constexpr size_t kTraceDataBytesMax = 1024;
constexpr unsigned kTraceReadWordsMax = 256;
constexpr unsigned kJobBytesMax = 4096;
constexpr uint32_t kTraceWordMask = 0x7FFFFF;

using MacAddress = std::array<uint8_t, kMacBytes>;

constexpr MacAddress kBroadcastAddress = {0xFF, 0xFF, 0xFF, 0xFF, 0xFF, 0xFF};
constexpr MacAddress kBoardResetAddress = {0x02, 0x54, 0x56, 0x00, 0x00, 0x01};

// ----------------------------------------------------------------------------
// Types and flags
// ----------------------------------------------------------------------------
enum class FrameType : uint8_t {
  kJobChunk = 0x01,
  kRegRead = 0x02,
  kRegWrite = 0x03,
  kAck = 0x04,
  kTraceRead = 0x05,
  kResultData = 0x81,
  kRegResponse = 0x82,
  kStatus = 0x83,
  kTraceData = 0x84,
};

constexpr uint8_t kFlagGap = 0x01;        // host to board
constexpr uint8_t kFlagZlib = 0x02;       // host to board, JOB_CHUNK
constexpr uint8_t kFlagLinkEvent = 0x01;  // board to host

enum class RegisterStatus : uint8_t {
  kOk = 0,
  kDomainReset = 1,
  kBadAddress = 2,
  kReserved = 3,
};

enum class FrameError {
  kNone,
  kShortHeader,     // fewer than 30 bytes from destination to end
  kWrongEtherType,  // EtherType other than 0x88B5
  kUnknownType,     // type byte not in table 10.2
  kShortPayload,    // payload bytes run past the end of the frame
  kBadLength,       // payload or word count outside the type's range
};

// ----------------------------------------------------------------------------
// Frame
// ----------------------------------------------------------------------------
// Header fields keep the byte positions of table 10.1. For JOB_CHUNK,
// RESULT_DATA and TRACE_DATA bytes 10 and 11 are the payload length and come
// from payload.size(); for the other types they are held in field10.
struct Frame {
  MacAddress destination{};
  MacAddress source{};
  FrameType type = FrameType::kAck;
  uint8_t flags = 0;
  uint16_t sequence = 0;  // bytes 2, 3
  uint32_t offset = 0;    // bytes 4 to 7
  uint16_t field8 = 0;    // bytes 8, 9
  uint16_t field10 = 0;   // bytes 10, 11 of a type without payload
  uint32_t field12 = 0;   // bytes 12 to 15
  std::vector<uint8_t> payload;

  // JOB_CHUNK length in bits 12:0 of bytes 8, 9
  unsigned chunk_job_bytes() const { return field8 & 0x1FFF; }
  // JOB_CHUNK index in bits 15:13 of bytes 8, 9
  unsigned chunk_index() const { return field8 >> 13; }
  // Board frame credit limit
  uint16_t credit_limit() const { return field8; }
  // Board frame last accepted job sequence
  uint16_t last_accepted() const { return sequence; }
  // REG_* and REG_RESPONSE register address
  uint16_t register_address() const { return field10; }
  // REG_RESPONSE status from flags bits 3:2
  RegisterStatus register_status() const {
    return static_cast<RegisterStatus>((flags >> 2) & 3);
  }
  // TRACE_READ word count
  unsigned trace_words() const { return field8; }
  // TRACE_READ and TRACE_DATA first word
  uint32_t trace_first_word() const { return field12 & kTraceWordMask; }
  // Board frame LINK_EVENT flag
  bool link_event() const { return (flags & kFlagLinkEvent) != 0; }
};

// Whether bytes 10, 11 of the type count payload bytes
bool HasPayload(FrameType type);

// Whether the type is sent by the board
bool IsBoardType(FrameType type);

// Type name as in table 10.2
const char* FrameTypeName(FrameType type);

// Decoder error name
const char* FrameErrorName(FrameError error);

// Register status name
const char* RegisterStatusName(RegisterStatus status);

// Frame bytes from destination to payload end, zero padded to 60, no FCS;
// throws std::invalid_argument on a payload outside the type's range
std::vector<uint8_t> EncodeFrame(const Frame& frame);

// Frame from destination to payload end, padding after the payload ignored
FrameError DecodeFrame(const uint8_t* data, size_t size, Frame* frame);

// ----------------------------------------------------------------------------
// Host frames
// ----------------------------------------------------------------------------
// JOB_CHUNK k of a job, bytes from 1024k
Frame MakeJobChunk(uint16_t sequence, uint32_t identifier, bool zlib,
                   const std::vector<uint8_t>& job, unsigned chunk);

// REG_READ of a word address
Frame MakeRegRead(uint16_t sequence, uint16_t address);

// REG_WRITE of a word address
Frame MakeRegWrite(uint16_t sequence, uint16_t address, uint32_t data);

// TRACE_READ of 1 to 256 words
Frame MakeTraceRead(uint16_t sequence, uint32_t first_word, unsigned words);

// ACK carrying only the acknowledgement offset and flags
Frame MakeAck();

// Chunks of a job of n bytes
inline unsigned JobChunks(size_t job_bytes) {
  return static_cast<unsigned>((job_bytes + kJobChunkBytesMax - 1) / kJobChunkBytesMax);
}

// ----------------------------------------------------------------------------
// Sequence arithmetic
// ----------------------------------------------------------------------------
// Whether a 16-bit number is ahead of another within 2^15
inline bool SequenceAhead(uint16_t candidate, uint16_t own) {
  const uint16_t distance = static_cast<uint16_t>(candidate - own);
  return distance != 0 && distance < 0x8000;
}

// Whether a 16-bit number is at or below a limit within 2^15
inline bool SequenceAtOrBelow(uint16_t number, uint16_t limit) {
  return static_cast<uint16_t>(limit - number) < 0x8000;
}

}  // namespace talavera_host
