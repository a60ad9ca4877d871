// ============================================================================
// frame_test.cpp
// Frame codec against tables 10.1 and 10.2
// ============================================================================

#include <algorithm>
#include <cstdint>
#include <stdexcept>
#include <string>
#include <utility>
#include <vector>

#include "frame.h"
#include "unit.h"
#include "wire.h"

using namespace talavera_host;

namespace {

using Bytes = std::vector<uint8_t>;

constexpr MacAddress kDestination = {0x10, 0x11, 0x12, 0x13, 0x14, 0x15};
constexpr MacAddress kSource = {0x20, 0x21, 0x22, 0x23, 0x24, 0x25};

// Frame bytes built by hand from Interfaces table 3.2 and table 10.1
using Header = wire::Fields;

Bytes Wire(Header header, const Bytes& payload, size_t padded_to = kMinimumFrameBytes, uint8_t padding = 0) {
  header.destination = kDestination;
  header.source = kSource;
  header.payload = payload;
  return wire::Build(header, padded_to, padding);
}

Bytes Pattern(size_t size, uint8_t seed) {
  Bytes bytes(size);
  for (size_t index = 0; index < size; ++index) bytes[index] = static_cast<uint8_t>(seed + 7 * index + (index >> 8));
  return bytes;
}

// Compares byte by byte, so a failure names the byte position
void ExpectBytes(const Bytes& actual, const Bytes& expected, const char* what) {
  unit::Check(actual.size() == expected.size(), what, __FILE__, __LINE__,
              "size " + unit::Describe(actual.size()) + " against " + unit::Describe(expected.size()));
  unsigned reported = 0;
  bool equal = actual.size() == expected.size();
  for (size_t index = 0; index < actual.size() && index < expected.size(); ++index) {
    if (actual[index] == expected[index]) continue;
    equal = false;
    if (++reported > 4) continue;
    unit::Check(false, what, __FILE__, __LINE__,
                "byte " + std::to_string(index) + " is " + unit::Describe(actual[index]) + ", expected " +
                    unit::Describe(expected[index]));
  }
  unit::Check(equal, what, __FILE__, __LINE__);
}

Frame Fields(FrameType type, uint8_t flags, uint16_t sequence, uint32_t offset, uint16_t field8,
             uint16_t field10, uint32_t field12, Bytes payload = Bytes()) {
  Frame frame;
  frame.destination = kDestination;
  frame.source = kSource;
  frame.type = type;
  frame.flags = flags;
  frame.sequence = sequence;
  frame.offset = offset;
  frame.field8 = field8;
  frame.field10 = field10;
  frame.field12 = field12;
  frame.payload = std::move(payload);
  return frame;
}

Header HeaderOf(const Frame& frame) {
  Header header;
  header.type = static_cast<uint8_t>(frame.type);
  header.flags = frame.flags;
  header.bytes2 = frame.sequence;
  header.bytes4 = frame.offset;
  header.bytes8 = frame.field8;
  header.bytes10 = wire::CarriesPayload(header.type) ? static_cast<uint16_t>(frame.payload.size()) : frame.field10;
  header.bytes12 = frame.field12;
  return header;
}

// One frame of every type with a distinct value in every header byte
std::vector<Frame> EveryType() {
  return {
      Fields(FrameType::kJobChunk, kFlagGap | kFlagZlib, 0x1234, 0x56789ABC, (1 << 13) | 2000, 0, 0x2468ACE0,
             Pattern(976, 1)),
      Fields(FrameType::kRegRead, kFlagGap, 0xBEEF, 0x01020304, 0xA55A, 0x0009, 0x0BADF00D),
      Fields(FrameType::kRegWrite, 0, 0x0102, 0xF1E2D3C4, 0x5AA5, 0x1009, 0xCAFEF00D),
      Fields(FrameType::kAck, kFlagGap, 0x8001, 0x80000004, 0x3344, 0x5566, 0x778899AA),
      Fields(FrameType::kTraceRead, 0, 0x7FFF, 0x00000100, 256, 0x1357, 0x007FFFFF),
      Fields(FrameType::kResultData, kFlagLinkEvent, 0xFFFE, 0xFFFFFFFC, 0x0001, 0, 0x0000000B,
             Pattern(kResultDataBytesMax, 2)),
      Fields(FrameType::kRegResponse, 0x08 | kFlagLinkEvent, 0x4321, 0x0000A000, 0xFFFF, 0x0FFF, 0x89ABCDEF),
      Fields(FrameType::kStatus, kFlagLinkEvent, 0x0011, 0x00222200, 0x0013, 0x2468, 0x0000000F),
      Fields(FrameType::kTraceData, 0, 0x9876, 0x12345678, 0x0002, 0, 0x00654321, Pattern(1024, 3)),
  };
}

}  // namespace

// ----------------------------------------------------------------------------
// Header fields at their byte positions
// ----------------------------------------------------------------------------
TEST(frame_fields_encoded) {
  for (const Frame& frame : EveryType()) {
    const Bytes expected = Wire(HeaderOf(frame), frame.payload);
    ExpectBytes(EncodeFrame(frame), expected, FrameTypeName(frame.type));
  }
}

TEST(frame_field_positions) {
  Frame frame = Fields(FrameType::kRegWrite, 0x02, 0xA1B2, 0xC3D4E5F6, 0x0718, 0x293A, 0x4B5C6D7E);
  const Bytes bytes = EncodeFrame(frame);
  EXPECT_EQ(bytes.size(), 60u);
  for (size_t index = 0; index < 6; ++index) {
    EXPECT_EQ(bytes[index], kDestination[index]);
    EXPECT_EQ(bytes[6 + index], kSource[index]);
  }
  const uint8_t header[] = {0x88, 0xB5, 0x03, 0x02, 0xA1, 0xB2, 0xC3, 0xD4,
                            0xE5, 0xF6, 0x07, 0x18, 0x29, 0x3A, 0x4B, 0x5C, 0x6D, 0x7E};
  for (size_t index = 0; index < sizeof header; ++index) EXPECT_EQ(bytes[12 + index], header[index]);
}

TEST(frame_fields_decoded) {
  for (const Frame& sent : EveryType()) {
    Frame frame;
    const Bytes bytes = Wire(HeaderOf(sent), sent.payload);
    EXPECT_EQ(DecodeFrame(bytes.data(), bytes.size(), &frame), FrameError::kNone);
    EXPECT(frame.destination == kDestination);
    EXPECT(frame.source == kSource);
    EXPECT_EQ(frame.type, sent.type);
    EXPECT_EQ(frame.flags, sent.flags);
    EXPECT_EQ(frame.sequence, sent.sequence);
    EXPECT_EQ(frame.offset, sent.offset);
    EXPECT_EQ(frame.field8, sent.field8);
    if (!wire::CarriesPayload(static_cast<uint8_t>(sent.type))) EXPECT_EQ(frame.field10, sent.field10);
    EXPECT_EQ(frame.field12, sent.field12);
    EXPECT_EQ(frame.payload.size(), sent.payload.size());
    EXPECT(frame.payload == sent.payload);
  }
}

TEST(frame_board_fields) {
  Frame frame;
  Header header;
  header.type = 0x82;
  header.bytes2 = 0x0042;
  header.bytes8 = 0x1235;
  header.bytes10 = 0x1003;
  for (unsigned status = 0; status < 4; ++status) {
    header.flags = static_cast<uint8_t>(status << 2);
    const Bytes bytes = Wire(header, Bytes());
    EXPECT_EQ(DecodeFrame(bytes.data(), bytes.size(), &frame), FrameError::kNone);
    EXPECT_EQ(static_cast<unsigned>(frame.register_status()), status);
    EXPECT(!frame.link_event());
    EXPECT_EQ(frame.register_address(), 0x1003);
    EXPECT_EQ(frame.credit_limit(), 0x1235);
  }
  EXPECT_EQ(RegisterStatus::kOk, static_cast<RegisterStatus>(0));
  EXPECT_EQ(RegisterStatus::kDomainReset, static_cast<RegisterStatus>(1));
  EXPECT_EQ(RegisterStatus::kBadAddress, static_cast<RegisterStatus>(2));

  header.type = 0x83;
  header.flags = 0x01;
  header.bytes2 = 0x7001;
  header.bytes8 = 0x7003;
  Bytes bytes = Wire(header, Bytes());
  EXPECT_EQ(DecodeFrame(bytes.data(), bytes.size(), &frame), FrameError::kNone);
  EXPECT(frame.link_event());
  EXPECT_EQ(frame.last_accepted(), 0x7001);
  EXPECT_EQ(frame.credit_limit(), 0x7003);

  // Bits 31:23 of the first word are not part of it
  header.type = 0x84;
  header.flags = 0;
  header.bytes10 = 8;
  header.bytes12 = 0xFF812345;
  bytes = Wire(header, Pattern(8, 4));
  EXPECT_EQ(DecodeFrame(bytes.data(), bytes.size(), &frame), FrameError::kNone);
  EXPECT_EQ(frame.trace_first_word(), 0x012345u);
  EXPECT_EQ(frame.payload.size(), 8u);
}

// ----------------------------------------------------------------------------
// Types of table 10.2
// ----------------------------------------------------------------------------
TEST(frame_types) {
  struct Row {
    FrameType type;
    uint8_t value;
    const char* name;
    bool board;
    bool payload;
  };
  const Row rows[] = {
      {FrameType::kJobChunk, 0x01, "JOB_CHUNK", false, true},
      {FrameType::kRegRead, 0x02, "REG_READ", false, false},
      {FrameType::kRegWrite, 0x03, "REG_WRITE", false, false},
      {FrameType::kAck, 0x04, "ACK", false, false},
      {FrameType::kTraceRead, 0x05, "TRACE_READ", false, false},
      {FrameType::kResultData, 0x81, "RESULT_DATA", true, true},
      {FrameType::kRegResponse, 0x82, "REG_RESPONSE", true, false},
      {FrameType::kStatus, 0x83, "STATUS", true, false},
      {FrameType::kTraceData, 0x84, "TRACE_DATA", true, true},
  };
  for (const Row& row : rows) {
    EXPECT_EQ(static_cast<uint8_t>(row.type), row.value);
    EXPECT_EQ(std::string(FrameTypeName(row.type)), std::string(row.name));
    EXPECT_EQ(IsBoardType(row.type), row.board);
    EXPECT_EQ(HasPayload(row.type), row.payload);
  }
  EXPECT_EQ(kFlagGap, 0x01);
  EXPECT_EQ(kFlagZlib, 0x02);
  EXPECT_EQ(kFlagLinkEvent, 0x01);
  EXPECT_EQ(kEtherType, 0x88B5);
}

TEST(frame_unknown_type) {
  const uint8_t known[] = {0x01, 0x02, 0x03, 0x04, 0x05, 0x81, 0x82, 0x83, 0x84};
  for (unsigned value = 0; value < 256; ++value) {
    bool listed = false;
    for (uint8_t type : known) listed = listed || type == value;
    Header header;
    header.type = static_cast<uint8_t>(value);
    header.bytes8 = 4;
    header.bytes10 = 4;
    const Bytes bytes = Wire(header, Pattern(4, 5));
    Frame frame;
    const FrameError error = DecodeFrame(bytes.data(), bytes.size(), &frame);
    unit::Check(error == (listed ? FrameError::kNone : FrameError::kUnknownType), "type byte", __FILE__, __LINE__,
                unit::Describe(value) + " gives " + FrameErrorName(error));
  }
}

// ----------------------------------------------------------------------------
// Padding to the Ethernet minimum
// ----------------------------------------------------------------------------
TEST(frame_padding) {
  for (const FrameType type : {FrameType::kRegRead, FrameType::kRegWrite, FrameType::kAck,
                               FrameType::kTraceRead, FrameType::kRegResponse, FrameType::kStatus}) {
    const Bytes bytes = EncodeFrame(Fields(type, 0, 1, 2, 3, 4, 5));
    EXPECT_EQ(bytes.size(), 60u);
    for (size_t index = kFrameHeaderBytes; index < bytes.size(); ++index) EXPECT_EQ(bytes[index], 0);
  }

  // 30 payload bytes fill the minimum exactly, and 31 pass it
  for (const size_t size : {1u, 4u, 29u, 30u, 31u, 100u}) {
    Frame frame = Fields(FrameType::kJobChunk, 0, 1, 0, static_cast<uint16_t>(size), 0, 0x100, Pattern(size, 0xF0));
    const Bytes bytes = EncodeFrame(frame);
    EXPECT_EQ(bytes.size(), size <= 30 ? 60u : 30u + size);
    for (size_t index = 0; index < size; ++index) EXPECT_EQ(bytes[30 + index], frame.payload[index]);
    for (size_t index = 30 + size; index < bytes.size(); ++index) EXPECT_EQ(bytes[index], 0);
  }

  // Padding after the payload is ignored, whatever it holds
  Header header;
  header.type = 0x81;
  header.bytes10 = 4;
  const Bytes padded = Wire(header, Pattern(4, 6), 60, 0xEE);
  Frame frame;
  EXPECT_EQ(DecodeFrame(padded.data(), padded.size(), &frame), FrameError::kNone);
  EXPECT(frame.payload == Pattern(4, 6));
  header.type = 0x83;
  header.bytes10 = 0;
  const Bytes status = Wire(header, Bytes(), 60, 0xEE);
  EXPECT_EQ(DecodeFrame(status.data(), status.size(), &frame), FrameError::kNone);
  EXPECT(frame.payload.empty());
}

// ----------------------------------------------------------------------------
// Decoder errors
// ----------------------------------------------------------------------------
TEST(frame_short_header) {
  Header header;
  header.type = 0x83;
  const Bytes bytes = Wire(header, Bytes(), 0);
  EXPECT_EQ(bytes.size(), kFrameHeaderBytes);
  for (const size_t size : {0u, 1u, 13u, 14u, 15u, 29u}) {
    Frame frame;
    EXPECT_EQ(DecodeFrame(bytes.data(), size, &frame), FrameError::kShortHeader);
  }
  Frame frame;
  EXPECT_EQ(DecodeFrame(bytes.data(), bytes.size(), &frame), FrameError::kNone);
}

TEST(frame_other_ethertype) {
  for (const uint16_t ether_type : {0x0800, 0x0806, 0x86DD, 0x88B4, 0x88B6, 0xB588, 0x8100, 0x0000}) {
    Header header;
    header.ether_type = ether_type;
    header.type = 0x83;
    const Bytes bytes = Wire(header, Bytes());
    Frame frame;
    EXPECT_EQ(DecodeFrame(bytes.data(), bytes.size(), &frame), FrameError::kWrongEtherType);
  }
}

TEST(frame_short_payload) {
  for (const uint8_t type : {0x01, 0x81, 0x84}) {
    Header header;
    header.type = type;
    header.bytes8 = 100;
    header.bytes10 = 100;
    const Bytes bytes = Wire(header, Pattern(100, 7), 0);
    Frame frame;
    EXPECT_EQ(DecodeFrame(bytes.data(), bytes.size() - 1, &frame), FrameError::kShortPayload);
    EXPECT_EQ(DecodeFrame(bytes.data(), kFrameHeaderBytes, &frame), FrameError::kShortPayload);
    EXPECT_EQ(DecodeFrame(bytes.data(), bytes.size(), &frame), FrameError::kNone);
    EXPECT_EQ(frame.payload.size(), 100u);
  }
}

TEST(frame_bad_length) {
  struct Range {
    uint8_t type;
    unsigned low;
    unsigned high;
  };
  const Range ranges[] = {{0x01, 1, 1024}, {0x81, 1, 1484}, {0x84, 4, 1024}};
  for (const Range& range : ranges) {
    for (const unsigned size : {range.low - 1, range.low, range.high, range.high + 1}) {
      Header header;
      header.type = range.type;
      header.bytes8 = static_cast<uint16_t>(size & 0x1FFF);
      header.bytes10 = static_cast<uint16_t>(size);
      const Bytes bytes = Wire(header, Pattern(size, 8));
      Frame frame;
      const FrameError error = DecodeFrame(bytes.data(), bytes.size(), &frame);
      const bool inside = size >= range.low && size <= range.high;
      unit::Check(error == (inside ? FrameError::kNone : FrameError::kBadLength), "payload length", __FILE__,
                  __LINE__, "type " + unit::Describe(range.type) + " of " + std::to_string(size) + " bytes gives " +
                                FrameErrorName(error));
    }
  }

  // TRACE_READ word count
  for (const unsigned words : {0u, 1u, 256u, 257u}) {
    Header header;
    header.type = 0x05;
    header.bytes8 = static_cast<uint16_t>(words);
    const Bytes bytes = Wire(header, Bytes());
    Frame frame;
    const FrameError error = DecodeFrame(bytes.data(), bytes.size(), &frame);
    const bool inside = words >= 1 && words <= kTraceReadWordsMax;
    unit::Check(error == (inside ? FrameError::kNone : FrameError::kBadLength), "TRACE_READ words", __FILE__,
                __LINE__, std::to_string(words) + " words give " + FrameErrorName(error));
  }
}

TEST(frame_encoder_range) {
  struct Case {
    FrameType type;
    size_t size;
    bool good;
  };
  const Case cases[] = {
      {FrameType::kJobChunk, 0, false},     {FrameType::kJobChunk, 1, true},
      {FrameType::kJobChunk, 1024, true},   {FrameType::kJobChunk, 1025, false},
      {FrameType::kResultData, 0, false},   {FrameType::kResultData, 1484, true},
      {FrameType::kResultData, 1485, false}, {FrameType::kTraceData, 3, false},
      {FrameType::kTraceData, 4, true},     {FrameType::kTraceData, 1024, true},
      {FrameType::kTraceData, 1025, false}, {FrameType::kAck, 1, false},
      {FrameType::kRegRead, 4, false},
  };
  for (const Case& test : cases) {
    bool threw = false;
    try {
      EncodeFrame(Fields(test.type, 0, 1, 0, static_cast<uint16_t>(test.size & 0x1FFF), 0, 0, Pattern(test.size, 9)));
    } catch (const std::invalid_argument&) {
      threw = true;
    }
    unit::Check(threw != test.good, "encoder range", __FILE__, __LINE__,
                std::string(FrameTypeName(test.type)) + " of " + std::to_string(test.size) + " bytes " +
                    (threw ? "threw" : "was encoded"));
  }
}

// ----------------------------------------------------------------------------
// Host frames
// ----------------------------------------------------------------------------
TEST(frame_job_chunk_maker) {
  for (const size_t size : {1u, 1023u, 1024u, 1025u, 2048u, 3000u, 4095u, 4096u}) {
    const Bytes job = Pattern(size, static_cast<uint8_t>(size));
    const unsigned chunks = static_cast<unsigned>((size + 1023) / 1024);
    EXPECT_EQ(JobChunks(size), chunks);
    for (const bool zlib : {false, true}) {
      for (unsigned chunk = 0; chunk < chunks; ++chunk) {
        const Frame frame = MakeJobChunk(0xFFF0, 0xA0B0C0D0, zlib, job, chunk);
        const size_t first = 1024 * chunk;
        const size_t length = std::min<size_t>(1024, size - first);
        EXPECT_EQ(frame.type, FrameType::kJobChunk);
        EXPECT_EQ(frame.flags & ~wire::kGap, zlib ? wire::kZlib : 0);
        EXPECT_EQ(frame.sequence, 0xFFF0);
        EXPECT_EQ(frame.chunk_job_bytes(), size);
        EXPECT_EQ(frame.chunk_index(), chunk);
        EXPECT_EQ(frame.field12, 0xA0B0C0D0u);
        EXPECT(frame.payload == Bytes(job.begin() + first, job.begin() + first + length));

        // Bytes 8, 9 as they go on the line
        const Bytes bytes = EncodeFrame(frame);
        EXPECT_EQ((bytes[22] << 8 | bytes[23]), static_cast<int>(chunk << 13 | size));
        EXPECT_EQ((bytes[24] << 8 | bytes[25]), static_cast<int>(length));
        EXPECT_EQ(bytes[15] & wire::kZlib, zlib ? wire::kZlib : 0);
      }
    }
  }
}

TEST(frame_request_makers) {
  Frame frame = MakeRegRead(0x0102, 0x1009);
  Bytes bytes = EncodeFrame(frame);
  EXPECT_EQ(bytes.size(), 60u);
  EXPECT_EQ(bytes[14], 0x02);
  EXPECT_EQ(bytes[16], 0x01);
  EXPECT_EQ(bytes[17], 0x02);
  EXPECT_EQ(bytes[24], 0x10);
  EXPECT_EQ(bytes[25], 0x09);

  frame = MakeRegWrite(0xFEDC, 0x0004, 0x56000001);
  bytes = EncodeFrame(frame);
  EXPECT_EQ(bytes[14], 0x03);
  EXPECT_EQ(bytes[16], 0xFE);
  EXPECT_EQ(bytes[17], 0xDC);
  EXPECT_EQ(bytes[24], 0x00);
  EXPECT_EQ(bytes[25], 0x04);
  EXPECT_EQ(bytes[26], 0x56);
  EXPECT_EQ(bytes[27], 0x00);
  EXPECT_EQ(bytes[28], 0x00);
  EXPECT_EQ(bytes[29], 0x01);

  frame = MakeTraceRead(0x0033, 0x7FFF00, 256);
  bytes = EncodeFrame(frame);
  EXPECT_EQ(bytes.size(), 60u);
  EXPECT_EQ(bytes[14], 0x05);
  EXPECT_EQ(bytes[16], 0x00);
  EXPECT_EQ(bytes[17], 0x33);
  EXPECT_EQ(bytes[22], 0x01);
  EXPECT_EQ(bytes[23], 0x00);
  EXPECT_EQ(bytes[26], 0x00);
  EXPECT_EQ(bytes[27], 0x7F);
  EXPECT_EQ(bytes[28], 0xFF);
  EXPECT_EQ(bytes[29], 0x00);

  frame = MakeTraceRead(0x0034, 0x000010, 1);
  EXPECT_EQ(frame.trace_words(), 1u);
  EXPECT_EQ(frame.trace_first_word(), 0x10u);

  frame = MakeAck();
  bytes = EncodeFrame(frame);
  EXPECT_EQ(bytes.size(), 60u);
  EXPECT_EQ(bytes[14], 0x04);
  EXPECT(frame.payload.empty());
}

// ----------------------------------------------------------------------------
// Sequence numbers modulo 2^16
// ----------------------------------------------------------------------------
TEST(frame_sequence_compare) {
  EXPECT(SequenceAhead(1, 0));
  EXPECT(!SequenceAhead(0, 0));
  EXPECT(!SequenceAhead(0, 1));
  EXPECT(SequenceAhead(0x7FFF, 0));
  EXPECT(!SequenceAhead(0x8000, 0));
  EXPECT(SequenceAhead(0x0000, 0xFFFF));
  EXPECT(SequenceAhead(0x0001, 0xFFFE));
  EXPECT(!SequenceAhead(0xFFFF, 0x0000));
  EXPECT(SequenceAhead(0x7FFE, 0xFFFF));
  EXPECT(!SequenceAhead(0x7FFF, 0xFFFF));

  EXPECT(SequenceAtOrBelow(5, 5));
  EXPECT(SequenceAtOrBelow(4, 5));
  EXPECT(!SequenceAtOrBelow(6, 5));
  EXPECT(SequenceAtOrBelow(0xFFFF, 0x0001));
  EXPECT(!SequenceAtOrBelow(0x0002, 0xFFFF));
  EXPECT(!SequenceAtOrBelow(0x0002, 0x0001));
}
