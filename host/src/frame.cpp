// ============================================================================
// frame.cpp
// Link protocol frame codec
// ============================================================================

#include "frame.h"

#include <algorithm>
#include <stdexcept>
#include <string>

namespace talavera_host {

namespace {

void PutBig16(std::vector<uint8_t>* bytes, uint16_t value) {
  bytes->push_back(uint8_t(value >> 8));
  bytes->push_back(uint8_t(value));
}

void PutBig32(std::vector<uint8_t>* bytes, uint32_t value) {
  for (int shift = 24; shift >= 0; shift -= 8) bytes->push_back(uint8_t(value >> shift));
}

uint16_t Big16(const uint8_t* data) { return uint16_t(data[0] << 8 | data[1]); }

uint32_t Big32(const uint8_t* data) {
  return uint32_t(data[0]) << 24 | uint32_t(data[1]) << 16 | uint32_t(data[2]) << 8 | data[3];
}

bool KnownType(uint8_t type) {
  return (type >= 0x01 && type <= 0x05) || (type >= 0x81 && type <= 0x84);
}

// Payload range of the types that carry one
size_t PayloadMinimum(FrameType type) {
  return type == FrameType::kTraceData ? kTraceDataBytesMin : 1;
}

size_t PayloadMaximum(FrameType type) {
  switch (type) {
    case FrameType::kJobChunk: return kJobChunkBytesMax;
    case FrameType::kResultData: return kResultDataBytesMax;
    case FrameType::kTraceData: return kTraceDataBytesMax;
    default: return 0;
  }
}

bool PayloadLengthGood(FrameType type, size_t length) {
  if (length < PayloadMinimum(type) || length > PayloadMaximum(type)) return false;
  return type != FrameType::kTraceData || length % 4 == 0;
}

}  // namespace

// ----------------------------------------------------------------------------
// Names
// ----------------------------------------------------------------------------

bool HasPayload(FrameType type) {
  return type == FrameType::kJobChunk || type == FrameType::kResultData ||
         type == FrameType::kTraceData;
}

bool IsBoardType(FrameType type) { return (uint8_t(type) & 0x80) != 0; }

const char* FrameTypeName(FrameType type) {
  switch (type) {
    case FrameType::kJobChunk: return "JOB_CHUNK";
    case FrameType::kRegRead: return "REG_READ";
    case FrameType::kRegWrite: return "REG_WRITE";
    case FrameType::kAck: return "ACK";
    case FrameType::kTraceRead: return "TRACE_READ";
    case FrameType::kResultData: return "RESULT_DATA";
    case FrameType::kRegResponse: return "REG_RESPONSE";
    case FrameType::kStatus: return "STATUS";
    case FrameType::kTraceData: return "TRACE_DATA";
  }
  return "unknown";
}

const char* FrameErrorName(FrameError error) {
  switch (error) {
    case FrameError::kNone: return "none";
    case FrameError::kShortHeader: return "short header";
    case FrameError::kWrongEtherType: return "wrong EtherType";
    case FrameError::kUnknownType: return "unknown type";
    case FrameError::kShortPayload: return "short payload";
    case FrameError::kBadLength: return "bad length";
  }
  return "unknown";
}

const char* RegisterStatusName(RegisterStatus status) {
  switch (status) {
    case RegisterStatus::kOk: return "OK";
    case RegisterStatus::kDomainReset: return "DOMAIN_RESET";
    case RegisterStatus::kBadAddress: return "BAD_ADDRESS";
    case RegisterStatus::kReserved: return "status 3";
  }
  return "unknown";
}

// ----------------------------------------------------------------------------
// Encode and decode
// ----------------------------------------------------------------------------

std::vector<uint8_t> EncodeFrame(const Frame& frame) {
  const bool payload_type = HasPayload(frame.type);
  if (!KnownType(uint8_t(frame.type)))
    throw std::invalid_argument("frame type " + std::to_string(unsigned(frame.type)) + " is not defined");
  if (payload_type && !PayloadLengthGood(frame.type, frame.payload.size()))
    throw std::invalid_argument(std::string(FrameTypeName(frame.type)) + " with " +
                                std::to_string(frame.payload.size()) + " payload bytes");
  if (!payload_type && !frame.payload.empty())
    throw std::invalid_argument(std::string(FrameTypeName(frame.type)) + " carries no payload");
  if (frame.type == FrameType::kTraceRead && (frame.field8 == 0 || frame.field8 > kTraceReadWordsMax))
    throw std::invalid_argument("TRACE_READ of " + std::to_string(frame.field8) + " words");

  std::vector<uint8_t> bytes;
  bytes.reserve(kFrameHeaderBytes + frame.payload.size() + kMinimumFrameBytes);
  bytes.insert(bytes.end(), frame.destination.begin(), frame.destination.end());
  bytes.insert(bytes.end(), frame.source.begin(), frame.source.end());
  PutBig16(&bytes, kEtherType);
  bytes.push_back(uint8_t(frame.type));
  bytes.push_back(frame.flags);
  PutBig16(&bytes, frame.sequence);
  PutBig32(&bytes, frame.offset);
  PutBig16(&bytes, frame.field8);
  PutBig16(&bytes, payload_type ? uint16_t(frame.payload.size()) : frame.field10);
  PutBig32(&bytes, frame.field12);
  bytes.insert(bytes.end(), frame.payload.begin(), frame.payload.end());
  if (bytes.size() < kMinimumFrameBytes) bytes.resize(kMinimumFrameBytes, 0);
  return bytes;
}

FrameError DecodeFrame(const uint8_t* data, size_t size, Frame* frame) {
  if (size < kFrameHeaderBytes) return FrameError::kShortHeader;
  if (Big16(data + 12) != kEtherType) return FrameError::kWrongEtherType;
  if (!KnownType(data[14])) return FrameError::kUnknownType;

  Frame decoded;
  std::copy(data, data + kMacBytes, decoded.destination.begin());
  std::copy(data + kMacBytes, data + 2 * kMacBytes, decoded.source.begin());
  const uint8_t* header = data + kEthernetHeaderBytes;
  decoded.type = FrameType(header[0]);
  decoded.flags = header[1];
  decoded.sequence = Big16(header + 2);
  decoded.offset = Big32(header + 4);
  decoded.field8 = Big16(header + 8);
  decoded.field12 = Big32(header + 12);
  const uint16_t field10 = Big16(header + 10);

  if (HasPayload(decoded.type)) {
    if (!PayloadLengthGood(decoded.type, field10)) return FrameError::kBadLength;
    if (kFrameHeaderBytes + field10 > size) return FrameError::kShortPayload;
    decoded.payload.assign(data + kFrameHeaderBytes, data + kFrameHeaderBytes + field10);
  } else {
    decoded.field10 = field10;
    if (decoded.type == FrameType::kTraceRead &&
        (decoded.field8 == 0 || decoded.field8 > kTraceReadWordsMax))
      return FrameError::kBadLength;
  }
  *frame = std::move(decoded);
  return FrameError::kNone;
}

// ----------------------------------------------------------------------------
// Host frames
// ----------------------------------------------------------------------------

Frame MakeJobChunk(uint16_t sequence, uint32_t identifier, bool zlib,
                   const std::vector<uint8_t>& job, unsigned chunk) {
  if (job.empty() || job.size() > kJobBytesMax)
    throw std::invalid_argument("job of " + std::to_string(job.size()) + " bytes");
  if (chunk >= JobChunks(job.size()))
    throw std::invalid_argument("chunk " + std::to_string(chunk) + " beyond the job");
  Frame frame;
  frame.type = FrameType::kJobChunk;
  frame.flags = zlib ? kFlagZlib : 0;
  frame.sequence = sequence;
  frame.field8 = uint16_t(chunk << 13 | job.size());
  frame.field12 = identifier;
  const size_t start = size_t(chunk) * kJobChunkBytesMax;
  const size_t end = std::min(job.size(), start + kJobChunkBytesMax);
  frame.payload.assign(job.begin() + long(start), job.begin() + long(end));
  return frame;
}

Frame MakeRegRead(uint16_t sequence, uint16_t address) {
  Frame frame;
  frame.type = FrameType::kRegRead;
  frame.sequence = sequence;
  frame.field10 = address;
  return frame;
}

Frame MakeRegWrite(uint16_t sequence, uint16_t address, uint32_t data) {
  Frame frame = MakeRegRead(sequence, address);
  frame.type = FrameType::kRegWrite;
  frame.field12 = data;
  return frame;
}

Frame MakeTraceRead(uint16_t sequence, uint32_t first_word, unsigned words) {
  if (words == 0 || words > kTraceReadWordsMax)
    throw std::invalid_argument("TRACE_READ of " + std::to_string(words) + " words");
  Frame frame;
  frame.type = FrameType::kTraceRead;
  frame.sequence = sequence;
  frame.field8 = uint16_t(words);
  frame.field12 = first_word & kTraceWordMask;
  return frame;
}

Frame MakeAck() {
  Frame frame;
  frame.type = FrameType::kAck;
  return frame;
}

}  // namespace talavera_host
