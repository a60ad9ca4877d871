// ============================================================================
// link_test.cpp
// Host link state machine against sections 10 and 17
// ============================================================================

#include <algorithm>
#include <cstdint>
#include <string>
#include <utility>
#include <vector>

#include "frame.h"
#include "link.h"
#include "unit.h"
#include "wire.h"

using namespace talavera_host;

namespace {

using Bytes = std::vector<uint8_t>;

constexpr Time kMicrosecond = kPicosecondsPerMicrosecond;
constexpr Time kMillisecond = kPicosecondsPerMillisecond;
constexpr Time kNanosecond = kPicosecondsPerNanosecond;
constexpr MacAddress kHostAddress = {0x02, 0x00, 0x00, 0x00, 0x00, 0x99};

// The tests keep their own modulo compare, apart from the program's, so
// that a fault in the program's compare cannot hide in the check
bool Ahead(uint16_t candidate, uint16_t own) {
  const unsigned distance = (candidate + 0x10000u - own) & 0xFFFF;
  return distance >= 1 && distance <= 0x7FFF;
}

unsigned Distance(uint16_t candidate, uint16_t own) { return (candidate + 0x10000u - own) & 0xFFFF; }

Bytes Pattern(size_t size, uint8_t seed) {
  Bytes bytes(size);
  for (size_t index = 0; index < size; ++index) bytes[index] = static_cast<uint8_t>(seed * 31 + 5 * index + (index >> 9));
  return bytes;
}

Job MakeJob(uint32_t identifier, size_t size, bool zlib = false) {
  Job job;
  job.identifier = identifier;
  job.zlib = zlib;
  job.bytes = Pattern(size, static_cast<uint8_t>(identifier));
  return job;
}

LinkConfig Config() {
  LinkConfig config;
  config.host_address = kHostAddress;
  config.job_timeout = kMillisecond;
  config.register_timeout = kMillisecond;
  config.first_register_sequence = 0x0010;
  config.jobs_ahead = 2;
  config.ack_delay = 0;
  return config;
}

struct Chunk {
  uint16_t sequence;
  unsigned index;
  bool operator==(const Chunk& other) const { return sequence == other.sequence && index == other.index; }
};

std::string Describe(const std::vector<Chunk>& chunks) {
  std::string text = "[";
  for (const Chunk& chunk : chunks) text += " " + unit::Describe(chunk.sequence) + "/" + std::to_string(chunk.index);
  return text + " ]";
}

// ----------------------------------------------------------------------------
// A board as far as its frames to the host go
// ----------------------------------------------------------------------------
// Board frames are built as bytes and go through the decoder, and host
// frames are read back from their encoded bytes, so every check is made on
// the bytes of table 10.1.
class Bench {
 public:
  explicit Bench(const LinkConfig& config = Config()) : link(config), config_(config) {}

  void Restart(uint16_t last_accepted, uint16_t credit_limit, uint32_t offset) {
    link.Restart(last_accepted, credit_limit, offset);
    board_last = last_accepted;
    board_credit = credit_limit;
  }

  // STATUS with the numbers given, which may be older than the board's
  void Status(uint16_t last_accepted, uint16_t credit_limit, Time now, uint8_t flags = 0) {
    wire::Fields fields = BoardFrame(wire::kStatus, flags);
    fields.bytes2 = last_accepted;
    fields.bytes8 = credit_limit;
    fields.bytes4 = link.expected_offset();
    if (Ahead(last_accepted, board_last)) board_last = last_accepted;
    if (Ahead(credit_limit, board_credit)) board_credit = credit_limit;
    Deliver(fields, now);
  }

  void Result(uint32_t offset, const Bytes& bytes, Time now, uint8_t flags = 0) {
    wire::Fields fields = BoardFrame(wire::kResultData, flags);
    fields.bytes2 = board_last;
    fields.bytes8 = board_credit;
    fields.bytes4 = offset;
    fields.bytes10 = static_cast<uint16_t>(bytes.size());
    fields.payload = bytes;
    Deliver(fields, now);
  }

  void RegisterResponse(uint16_t sequence, uint16_t address, uint32_t data, unsigned status, Time now,
                        uint8_t flags = 0) {
    wire::Fields fields = BoardFrame(wire::kRegResponse, static_cast<uint8_t>(flags | status << 2));
    fields.bytes2 = sequence;
    fields.bytes8 = board_credit;
    fields.bytes10 = address;
    fields.bytes12 = data;
    fields.bytes4 = link.expected_offset();
    Deliver(fields, now);
  }

  void TraceData(uint16_t sequence, uint32_t first_word, const Bytes& bytes, Time now) {
    wire::Fields fields = BoardFrame(wire::kTraceData, 0);
    fields.bytes2 = sequence;
    fields.bytes8 = board_credit;
    fields.bytes10 = static_cast<uint16_t>(bytes.size());
    fields.bytes12 = first_word;
    fields.payload = bytes;
    fields.bytes4 = link.expected_offset();
    Deliver(fields, now);
  }

  // Every frame due at now, each checked against the rules that hold for
  // any host frame
  std::vector<wire::Fields> Drain(Time now) {
    std::vector<wire::Fields> frames;
    Frame frame;
    while (frames.size() < kDrainLimit && link.NextFrame(now, &frame)) {
      wire::Fields fields;
      const Bytes bytes = EncodeFrame(frame);
      if (!EXPECT(wire::Parse(bytes, &fields))) continue;
      EXPECT(fields.destination == config_.board_address);
      EXPECT(fields.source == config_.host_address);
      EXPECT_EQ(fields.ether_type, wire::kEtherType);
      EXPECT(fields.type >= wire::kJobChunk && fields.type <= wire::kTraceRead);
      EXPECT(fields.size >= wire::kMinimumBytes);
      EXPECT_EQ(fields.bytes4, link.expected_offset());
      if (fields.type == wire::kJobChunk) CheckChunk(fields);
      frames.push_back(fields);
    }
    unit::Check(frames.size() < kDrainLimit, "frames due at one time", __FILE__, __LINE__,
                "NextFrame gave more than " + std::to_string(kDrainLimit));
    return frames;
  }

  LinkHost link;

  // Highest numbers the board has given
  uint16_t board_last = 0;
  uint16_t board_credit = 0;

 private:
  static constexpr size_t kDrainLimit = 64;

  wire::Fields BoardFrame(uint8_t type, uint8_t flags) const {
    wire::Fields fields;
    fields.destination = config_.host_address;
    fields.source = config_.board_address;
    fields.type = type;
    fields.flags = flags;
    return fields;
  }

  void Deliver(const wire::Fields& fields, Time now) {
    const Bytes bytes = wire::Build(fields);
    Frame frame;
    const FrameError error = DecodeFrame(bytes.data(), bytes.size(), &frame);
    if (unit::Check(error == FrameError::kNone, "board frame decoded", __FILE__, __LINE__, FrameErrorName(error)))
      link.Receive(frame, now);
  }

  // No job at or below the last accepted, above the credit limit or more
  // than the board's buffers ahead
  void CheckChunk(const wire::Fields& fields) {
    const uint16_t sequence = fields.bytes2;
    unit::Check(Ahead(sequence, board_last), "job after the last accepted", __FILE__, __LINE__,
                "job " + unit::Describe(sequence) + ", last accepted " + unit::Describe(board_last));
    unit::Check(!Ahead(sequence, board_credit), "job at or below the credit limit", __FILE__, __LINE__,
                "job " + unit::Describe(sequence) + ", credit limit " + unit::Describe(board_credit));
    unit::Check(Distance(sequence, board_last) <= config_.jobs_ahead, "job within the board's buffers", __FILE__,
                __LINE__, "job " + unit::Describe(sequence) + ", last accepted " + unit::Describe(board_last));
  }

  LinkConfig config_;
};

std::vector<Chunk> Chunks(const std::vector<wire::Fields>& frames) {
  std::vector<Chunk> chunks;
  for (const wire::Fields& frame : frames) {
    if (frame.type == wire::kJobChunk) chunks.push_back({frame.bytes2, frame.chunk()});
  }
  return chunks;
}

void ExpectChunks(const std::vector<wire::Fields>& frames, const std::vector<Chunk>& expected, const char* what) {
  const std::vector<Chunk> chunks = Chunks(frames);
  unit::Check(chunks == expected, what, __FILE__, __LINE__, Describe(chunks) + " against " + Describe(expected));
}

unsigned Count(const std::vector<wire::Fields>& frames, uint8_t type) {
  return static_cast<unsigned>(std::count_if(frames.begin(), frames.end(), [type](const wire::Fields& frame) {
    return frame.type == type;
  }));
}

unsigned GapFrames(const std::vector<wire::Fields>& frames) {
  return static_cast<unsigned>(std::count_if(frames.begin(), frames.end(), [](const wire::Fields& frame) {
    return (frame.flags & wire::kGap) != 0;
  }));
}

Bytes Stream(LinkHost& link) {
  Bytes bytes;
  link.TakeStream(&bytes);
  return bytes;
}

}  // namespace

// ----------------------------------------------------------------------------
// Start state
// ----------------------------------------------------------------------------
TEST(link_reset_state) {
  Bench bench;
  LinkHost& link = bench.link;
  EXPECT_EQ(link.next_sequence(), 1);
  EXPECT_EQ(link.last_accepted(), 0);
  EXPECT_EQ(link.credit_limit(), 0);
  EXPECT_EQ(link.expected_offset(), 0u);
  EXPECT(!link.gap_pending());
  EXPECT(!link.RequestOutstanding());
  EXPECT(bench.Drain(0).empty());

  // A board after reset gives no credit
  EXPECT_EQ(link.SubmitJob(MakeJob(0x100, 64)), 1);
  EXPECT(!link.CanSendJob());
  EXPECT(Chunks(bench.Drain(0)).empty());

  bench.Restart(0x1233, 0x1235, 0x400);
  EXPECT_EQ(link.next_sequence(), 0x1234);
  EXPECT_EQ(link.last_accepted(), 0x1233);
  EXPECT_EQ(link.credit_limit(), 0x1235);
  EXPECT_EQ(link.expected_offset(), 0x400u);
  EXPECT_EQ(link.jobs_waiting(), 0u);
  EXPECT_EQ(link.jobs_unaccepted(), 0u);
  EXPECT(link.CanSendJob());
  EXPECT_EQ(link.SubmitJob(MakeJob(0x101, 64)), 0x1234);
  const std::vector<wire::Fields> frames = bench.Drain(kMicrosecond);
  ExpectChunks(frames, {{0x1234, 0}}, "first job after the restart");
  if (!frames.empty()) EXPECT_EQ(frames[0].bytes4, 0x400u);

  // A restart takes the numbers as read, also when they are behind
  bench.Status(0x1234, 0x1236, 2 * kMicrosecond);
  bench.Restart(0x0005, 0x0007, 0x10);
  EXPECT_EQ(link.next_sequence(), 0x0006);
  EXPECT_EQ(link.last_accepted(), 0x0005);
  EXPECT_EQ(link.credit_limit(), 0x0007);
  EXPECT_EQ(link.expected_offset(), 0x10u);
  EXPECT_EQ(link.jobs_unaccepted(), 0u);
}

// ----------------------------------------------------------------------------
// Credit window
// ----------------------------------------------------------------------------
TEST(link_credit_limit) {
  Bench bench;
  LinkHost& link = bench.link;
  bench.Restart(0, 0, 0);
  for (uint32_t identifier = 0x100; identifier < 0x103; ++identifier) link.SubmitJob(MakeJob(identifier, 200));
  EXPECT_EQ(link.jobs_waiting(), 3u);
  ExpectChunks(bench.Drain(0), {}, "no credit");

  bench.Status(0, 1, 10 * kMicrosecond);
  EXPECT_EQ(link.credit_limit(), 1);
  ExpectChunks(bench.Drain(10 * kMicrosecond), {{1, 0}}, "credit limit 1");
  EXPECT(!link.CanSendJob());
  EXPECT_EQ(link.jobs_waiting(), 2u);

  bench.Status(0, 2, 20 * kMicrosecond);
  ExpectChunks(bench.Drain(20 * kMicrosecond), {{2, 0}}, "credit limit 2");
  EXPECT(!link.CanSendJob());

  bench.Status(1, 3, 30 * kMicrosecond);
  ExpectChunks(bench.Drain(30 * kMicrosecond), {{3, 0}}, "credit limit 3");
  EXPECT_EQ(link.jobs_waiting(), 0u);
  EXPECT_EQ(link.jobs_unaccepted(), 2u);

  bench.Status(3, 5, 40 * kMicrosecond);
  EXPECT_EQ(link.jobs_unaccepted(), 0u);
  EXPECT(link.CanSendJob());
}

TEST(link_jobs_ahead) {
  Bench bench;
  LinkHost& link = bench.link;
  bench.Restart(0, 0, 0);
  for (uint32_t identifier = 0x200; identifier < 0x204; ++identifier) link.SubmitJob(MakeJob(identifier, 1100));

  // A credit beyond the two job buffers does not let a third job out
  bench.Status(0, 6, 0);
  ExpectChunks(bench.Drain(0), {{1, 0}, {1, 1}, {2, 0}, {2, 1}}, "two jobs ahead of last accepted 0");
  bench.Status(1, 6, kMicrosecond);
  ExpectChunks(bench.Drain(kMicrosecond), {{3, 0}, {3, 1}}, "two jobs ahead of last accepted 1");
  bench.Status(3, 6, 2 * kMicrosecond);
  ExpectChunks(bench.Drain(2 * kMicrosecond), {{4, 0}, {4, 1}}, "two jobs ahead of last accepted 3");
}

// ----------------------------------------------------------------------------
// Board numbers taken only when ahead within 2^15
// ----------------------------------------------------------------------------
TEST(link_stale_numbers) {
  Bench bench;
  LinkHost& link = bench.link;
  bench.Restart(100, 102, 0);
  for (uint32_t identifier = 0x300; identifier < 0x304; ++identifier) link.SubmitJob(MakeJob(identifier, 16));
  ExpectChunks(bench.Drain(0), {{101, 0}, {102, 0}}, "jobs inside the credit");

  // Behind by 1, 2 and 2^15 - 1, and 2^15 away, which is not ahead
  Time now = kMicrosecond;
  for (const unsigned behind : {1u, 2u, 0x7FFFu, 0x8000u}) {
    const uint16_t last = static_cast<uint16_t>(100 - behind);
    const uint16_t credit = static_cast<uint16_t>(102 - behind);
    bench.Status(last, credit, now);
    unit::Check(link.last_accepted() == 100 && link.credit_limit() == 102, "stale numbers ignored", __FILE__,
                __LINE__, "behind by " + std::to_string(behind) + " gives " + unit::Describe(link.last_accepted()) +
                              ", " + unit::Describe(link.credit_limit()));
    ExpectChunks(bench.Drain(now), {}, "no job after stale numbers");
    now += kMicrosecond;
  }

  bench.Status(101, 103, now);
  EXPECT_EQ(link.last_accepted(), 101);
  EXPECT_EQ(link.credit_limit(), 103);
  EXPECT_EQ(link.jobs_unaccepted(), 3u);
  ExpectChunks(bench.Drain(now), {{103, 0}}, "job 103 on credit 103");

  // A late copy of an earlier STATUS
  now += kMicrosecond;
  bench.Status(100, 102, now);
  EXPECT_EQ(link.last_accepted(), 101);
  EXPECT_EQ(link.credit_limit(), 103);
  EXPECT_EQ(link.jobs_unaccepted(), 3u);
  ExpectChunks(bench.Drain(now), {}, "no job after a late STATUS");

  // Each number is taken on its own
  now += kMicrosecond;
  bench.Status(100, 104, now);
  EXPECT_EQ(link.last_accepted(), 101);
  EXPECT_EQ(link.credit_limit(), 104);
  bench.Status(102, 103, now);
  EXPECT_EQ(link.last_accepted(), 102);
  EXPECT_EQ(link.credit_limit(), 104);
  ExpectChunks(bench.Drain(now), {{104, 0}}, "job 104 on credit 104");

  // RESULT_DATA carries the numbers too
  bench.board_last = 100;
  bench.board_credit = 101;
  bench.Result(0, Pattern(8, 1), now);
  EXPECT_EQ(link.last_accepted(), 102);
  EXPECT_EQ(link.credit_limit(), 104);
  bench.board_last = 103;
  bench.board_credit = 105;
  bench.Result(8, Pattern(8, 2), now);
  EXPECT_EQ(link.last_accepted(), 103);
  EXPECT_EQ(link.credit_limit(), 105);
}

TEST(link_sequence_wrap) {
  Bench bench;
  LinkHost& link = bench.link;
  bench.Restart(0xFFFD, 0xFFFD, 0);
  EXPECT_EQ(link.SubmitJob(MakeJob(0x400, 40)), 0xFFFE);
  EXPECT_EQ(link.SubmitJob(MakeJob(0x401, 40)), 0xFFFF);
  EXPECT_EQ(link.SubmitJob(MakeJob(0x402, 40)), 0x0000);
  EXPECT_EQ(link.SubmitJob(MakeJob(0x403, 40)), 0x0001);

  bench.Status(0xFFFD, 0xFFFF, 0);
  ExpectChunks(bench.Drain(0), {{0xFFFE, 0}, {0xFFFF, 0}}, "jobs up to 0xFFFF");

  // Both numbers pass 2^16
  bench.Status(0xFFFF, 0x0001, kMicrosecond);
  EXPECT_EQ(link.last_accepted(), 0xFFFF);
  EXPECT_EQ(link.credit_limit(), 0x0001);
  EXPECT_EQ(link.jobs_unaccepted(), 2u);
  ExpectChunks(bench.Drain(kMicrosecond), {{0x0000, 0}, {0x0001, 0}}, "jobs 0 and 1 after the wrap");

  bench.Status(0xFFFE, 0xFFFF, 2 * kMicrosecond);
  EXPECT_EQ(link.last_accepted(), 0xFFFF);
  EXPECT_EQ(link.credit_limit(), 0x0001);

  bench.Status(0x0001, 0x0003, 3 * kMicrosecond);
  EXPECT_EQ(link.last_accepted(), 0x0001);
  EXPECT_EQ(link.credit_limit(), 0x0003);
  EXPECT_EQ(link.jobs_unaccepted(), 0u);
  EXPECT_EQ(link.SubmitJob(MakeJob(0x404, 40)), 0x0002);
  ExpectChunks(bench.Drain(3 * kMicrosecond), {{0x0002, 0}}, "job 2");
}

// ----------------------------------------------------------------------------
// Resend from the last accepted number plus one
// ----------------------------------------------------------------------------
TEST(link_resend_timeout) {
  Bench bench;
  LinkHost& link = bench.link;
  bench.Restart(0, 2, 0);
  link.SubmitJob(MakeJob(0x500, 1500));
  link.SubmitJob(MakeJob(0x501, 100));
  link.SubmitJob(MakeJob(0x502, 100));

  const Time start = 10 * kMicrosecond;
  ExpectChunks(bench.Drain(start), {{1, 0}, {1, 1}, {2, 0}}, "first sends");
  unit::Check(link.NextDeadline() <= start + kMillisecond, "deadline by the job timeout", __FILE__, __LINE__,
              unit::Describe(link.NextDeadline()));
  ExpectChunks(bench.Drain(start + kMillisecond / 2), {}, "half the job timeout");
  ExpectChunks(bench.Drain(start + kMillisecond + kNanosecond), {{1, 0}, {1, 1}, {2, 0}}, "after the job timeout");

  // Job 1 accepted, so the next resend starts at job 2
  const Time accepted = start + kMillisecond + 200 * kMicrosecond;
  bench.Status(1, 2, accepted);
  ExpectChunks(bench.Drain(accepted), {}, "acceptance without new credit");
  ExpectChunks(bench.Drain(accepted + kMillisecond / 2), {}, "half the job timeout after the acceptance");
  ExpectChunks(bench.Drain(accepted + kMillisecond + kNanosecond), {{2, 0}}, "after the job timeout from job 2");

  // Every job accepted, so no timer runs
  bench.Status(2, 2, accepted + 2 * kMillisecond);
  ExpectChunks(bench.Drain(accepted + 10 * kMillisecond), {}, "every sent job accepted");
  EXPECT_EQ(link.jobs_unaccepted(), 1u);
  EXPECT_EQ(link.jobs_waiting(), 1u);
}

TEST(link_resend_link_event) {
  Bench bench;
  LinkHost& link = bench.link;
  bench.Restart(0, 2, 0);
  link.SubmitJob(MakeJob(0x600, 1500));
  link.SubmitJob(MakeJob(0x601, 2500));
  ExpectChunks(bench.Drain(0), {{1, 0}, {1, 1}, {2, 0}, {2, 1}, {2, 2}}, "first sends");

  bench.Status(0, 2, 100 * kMicrosecond);
  ExpectChunks(bench.Drain(100 * kMicrosecond), {}, "STATUS without LINK_EVENT");

  // Well inside the job timeout
  bench.Status(1, 2, 200 * kMicrosecond, wire::kLinkEvent);
  ExpectChunks(bench.Drain(200 * kMicrosecond), {{2, 0}, {2, 1}, {2, 2}}, "resend at LINK_EVENT");

  bench.Status(1, 3, 300 * kMicrosecond, wire::kLinkEvent);
  ExpectChunks(bench.Drain(300 * kMicrosecond), {{2, 0}, {2, 1}, {2, 2}}, "resend at a second LINK_EVENT");

  // The flag in a RESULT_DATA or a REG_RESPONSE frame
  bench.Result(0, Pattern(16, 20), 320 * kMicrosecond, wire::kLinkEvent);
  ExpectChunks(bench.Drain(320 * kMicrosecond), {{2, 0}, {2, 1}, {2, 2}}, "resend at LINK_EVENT in RESULT_DATA");
  EXPECT(link.RequestRegisterRead(0x0000, 340 * kMicrosecond));
  const std::vector<wire::Fields> request = bench.Drain(340 * kMicrosecond);
  EXPECT_EQ(Count(request, wire::kRegRead), 1u);
  if (!request.empty()) {
    bench.RegisterResponse(request[0].bytes2, 0x0000, 0x54560100, 0, 360 * kMicrosecond, wire::kLinkEvent);
    ExpectChunks(bench.Drain(360 * kMicrosecond), {{2, 0}, {2, 1}, {2, 2}}, "resend at LINK_EVENT in REG_RESPONSE");
  }

  bench.Status(2, 4, 400 * kMicrosecond, wire::kLinkEvent);
  ExpectChunks(bench.Drain(400 * kMicrosecond), {}, "LINK_EVENT with every job accepted");
  EXPECT_EQ(link.jobs_unaccepted(), 0u);
}

// ----------------------------------------------------------------------------
// Acknowledgement and GAP
// ----------------------------------------------------------------------------
TEST(link_ack_every_result) {
  Bench bench;
  LinkHost& link = bench.link;
  bench.Restart(0, 0, 0);
  const Bytes first = Pattern(64, 1);
  const Bytes second = Pattern(32, 2);

  Time now = kMicrosecond;
  bench.Result(0, first, now);
  EXPECT_EQ(link.expected_offset(), 64u);
  std::vector<wire::Fields> frames = bench.Drain(now);
  EXPECT(Count(frames, wire::kAck) >= 1);
  EXPECT_EQ(GapFrames(frames), 0u);
  EXPECT(Stream(link) == first);

  // Repeats, each answered
  for (unsigned repeat = 0; repeat < 3; ++repeat) {
    now += kMicrosecond;
    bench.Result(0, first, now);
    frames = bench.Drain(now);
    unit::Check(Count(frames, wire::kAck) >= 1, "repeat answered", __FILE__, __LINE__,
                "repeat " + std::to_string(repeat) + " got " + std::to_string(frames.size()) + " frames");
    EXPECT_EQ(GapFrames(frames), 0u);
    EXPECT_EQ(link.expected_offset(), 64u);
    EXPECT(Stream(link).empty());
  }

  now += kMicrosecond;
  bench.Result(64, second, now);
  frames = bench.Drain(now);
  EXPECT(Count(frames, wire::kAck) >= 1);
  EXPECT_EQ(link.expected_offset(), 96u);
  EXPECT(Stream(link) == second);

  now += kMicrosecond;
  bench.Result(64, second, now);
  frames = bench.Drain(now);
  EXPECT(Count(frames, wire::kAck) >= 1);
  EXPECT_EQ(link.expected_offset(), 96u);

  // A job chunk due at the same time may carry the offset instead
  link.SubmitJob(MakeJob(0x700, 100));
  bench.board_credit = 1;
  now += kMicrosecond;
  bench.Result(96, Pattern(16, 3), now);
  frames = bench.Drain(now);
  ExpectChunks(frames, {{1, 0}}, "job on the credit of a RESULT_DATA frame");
  EXPECT(!frames.empty());
  EXPECT_EQ(link.expected_offset(), 112u);
}

TEST(link_ack_delay) {
  LinkConfig config = Config();
  config.ack_delay = 40 * kMicrosecond;
  Bench bench(config);
  LinkHost& link = bench.link;
  bench.Restart(0, 0, 0);

  const Time now = 5 * kMicrosecond;
  bench.Result(0, Pattern(64, 4), now);
  std::vector<wire::Fields> frames = bench.Drain(now);
  unit::Check(link.NextDeadline() <= now + config.ack_delay || !frames.empty(), "deadline by the ACK delay",
              __FILE__, __LINE__, unit::Describe(link.NextDeadline()));
  const std::vector<wire::Fields> later = bench.Drain(now + config.ack_delay);
  frames.insert(frames.end(), later.begin(), later.end());
  EXPECT(Count(frames, wire::kAck) >= 1);
  for (const wire::Fields& frame : frames) EXPECT_EQ(frame.bytes4, 64u);

  // A job chunk inside the delay carries the offset
  link.SubmitJob(MakeJob(0x710, 100));
  bench.Status(0, 1, now + 50 * kMicrosecond);
  bench.Result(64, Pattern(32, 5), now + 60 * kMicrosecond);
  frames = bench.Drain(now + 70 * kMicrosecond);
  ExpectChunks(frames, {{1, 0}}, "job inside the ACK delay");
  if (!frames.empty()) EXPECT_EQ(frames[0].bytes4, 96u);
}

TEST(link_gap) {
  Bench bench;
  LinkHost& link = bench.link;
  bench.Restart(0, 0, 0);
  bench.Result(0, Pattern(64, 5), 0);
  bench.Drain(0);
  Stream(link);

  // Above the expected offset: nothing taken, GAP in the next frame only
  bench.Result(128, Pattern(32, 6), kMicrosecond);
  EXPECT_EQ(link.expected_offset(), 64u);
  EXPECT(link.gap_pending());
  std::vector<wire::Fields> frames = bench.Drain(kMicrosecond);
  EXPECT(!frames.empty());
  if (!frames.empty()) EXPECT((frames[0].flags & wire::kGap) != 0);
  EXPECT_EQ(GapFrames(frames), 1u);
  EXPECT(!link.gap_pending());
  EXPECT(Stream(link).empty());

  // Frames behind the missing one, with the offset unmoved
  bench.Result(160, Pattern(32, 7), 2 * kMicrosecond);
  frames = bench.Drain(2 * kMicrosecond);
  EXPECT(Count(frames, wire::kAck) >= 1);
  EXPECT_EQ(GapFrames(frames), 0u);
  EXPECT_EQ(link.expected_offset(), 64u);

  // The resend from the expected offset
  const Bytes resent = Pattern(64, 8);
  bench.Result(64, resent, 3 * kMicrosecond);
  frames = bench.Drain(3 * kMicrosecond);
  EXPECT_EQ(link.expected_offset(), 128u);
  EXPECT_EQ(GapFrames(frames), 0u);
  EXPECT(Stream(link) == resent);

  // A new gap once the offset has moved
  bench.Result(192, Pattern(32, 9), 4 * kMicrosecond);
  frames = bench.Drain(4 * kMicrosecond);
  EXPECT_EQ(GapFrames(frames), 1u);
  EXPECT_EQ(link.expected_offset(), 128u);
  EXPECT(Stream(link).empty());
}

TEST(link_result_below_expected) {
  Bench bench;
  LinkHost& link = bench.link;
  bench.Restart(0, 0, 0x1000);
  const Bytes first = Pattern(64, 10);
  bench.Result(0x1000, first, 0);
  bench.Drain(0);
  EXPECT(Stream(link) == first);

  // Every byte below the expected offset
  bench.Result(0x0FC0, Pattern(64, 11), kMicrosecond);
  std::vector<wire::Fields> frames = bench.Drain(kMicrosecond);
  EXPECT_EQ(link.expected_offset(), 0x1040u);
  EXPECT(Stream(link).empty());
  EXPECT_EQ(GapFrames(frames), 0u);
  EXPECT(Count(frames, wire::kAck) >= 1);

  // Half below: only the upper half is new
  const Bytes overlap = Pattern(64, 12);
  bench.Result(0x1020, overlap, 2 * kMicrosecond);
  frames = bench.Drain(2 * kMicrosecond);
  EXPECT_EQ(link.expected_offset(), 0x1060u);
  EXPECT(Stream(link) == Bytes(overlap.begin() + 32, overlap.end()));
  EXPECT_EQ(GapFrames(frames), 0u);
}

TEST(link_offset_wrap) {
  Bench bench;
  LinkHost& link = bench.link;
  bench.Restart(0, 0, 0xFFFFFFE0);
  const Bytes across = Pattern(64, 13);
  bench.Result(0xFFFFFFE0, across, 0);
  EXPECT_EQ(link.expected_offset(), 0x20u);
  std::vector<wire::Fields> frames = bench.Drain(0);
  EXPECT(Count(frames, wire::kAck) >= 1);
  EXPECT(Stream(link) == across);

  bench.Result(0xFFFFFFF0, Pattern(16, 14), kMicrosecond);
  frames = bench.Drain(kMicrosecond);
  EXPECT_EQ(link.expected_offset(), 0x20u);
  EXPECT_EQ(GapFrames(frames), 0u);
  EXPECT(Stream(link).empty());

  bench.Result(0x40, Pattern(16, 15), 2 * kMicrosecond);
  frames = bench.Drain(2 * kMicrosecond);
  EXPECT_EQ(GapFrames(frames), 1u);
  EXPECT_EQ(link.expected_offset(), 0x20u);
}

// ----------------------------------------------------------------------------
// Register and trace requests
// ----------------------------------------------------------------------------
TEST(link_register_resend) {
  Bench bench;
  LinkHost& link = bench.link;
  bench.Restart(0, 0, 0);
  const Time start = 5 * kMicrosecond;
  EXPECT(link.RequestRegisterRead(0x0009, start));
  EXPECT(link.RequestOutstanding());
  EXPECT(!link.RequestRegisterRead(0x0000, start));
  EXPECT(!link.RequestRegisterWrite(0x0001, 1, start));
  EXPECT(!link.RequestTraceRead(0, 1, start));

  std::vector<wire::Fields> frames = bench.Drain(start);
  EXPECT_EQ(Count(frames, wire::kRegRead), 1u);
  EXPECT_EQ(frames.size(), 1u);
  if (frames.empty()) return;
  const uint16_t sequence = frames[0].bytes2;
  EXPECT_EQ(sequence, 0x0010);
  EXPECT_EQ(sequence, link.register_sequence());
  EXPECT_EQ(frames[0].bytes10, 0x0009);
  EXPECT(link.RequestDeadline() <= start + kMillisecond);
  EXPECT(link.NextDeadline() <= link.RequestDeadline());

  // Each attempt waits the register timeout
  EXPECT_EQ(Count(bench.Drain(start + kMillisecond / 2), wire::kRegRead), 0u);
  frames = bench.Drain(start + kMillisecond + kNanosecond);
  EXPECT_EQ(Count(frames, wire::kRegRead), 1u);
  if (!frames.empty()) {
    EXPECT_EQ(frames[0].bytes2, sequence);
    EXPECT_EQ(frames[0].bytes10, 0x0009);
  }
  EXPECT_EQ(link.RequestAttempts(), 2u);
  EXPECT_EQ(Count(bench.Drain(start + 3 * kMillisecond / 2), wire::kRegRead), 0u);
  frames = bench.Drain(start + 2 * kMillisecond + 2 * kNanosecond);
  EXPECT_EQ(Count(frames, wire::kRegRead), 1u);
  if (!frames.empty()) EXPECT_EQ(frames[0].bytes2, sequence);
  EXPECT_EQ(link.RequestAttempts(), 3u);

  // Answer to another request number
  Response response;
  const Time answered = start + 2 * kMillisecond + 20 * kMicrosecond;
  bench.RegisterResponse(static_cast<uint16_t>(sequence - 1), 0x0009, 0xDEAD0000, 0, answered);
  EXPECT(link.RequestOutstanding());
  EXPECT(!link.TakeResponse(&response));

  bench.RegisterResponse(sequence, 0x0009, 0x00020001, 0, answered);
  EXPECT(!link.RequestOutstanding());
  EXPECT(link.TakeResponse(&response));
  EXPECT_EQ(response.kind, RequestKind::kRegisterRead);
  EXPECT_EQ(response.sequence, sequence);
  EXPECT_EQ(response.address, 0x0009);
  EXPECT_EQ(response.status, RegisterStatus::kOk);
  EXPECT_EQ(response.data, 0x00020001u);
  EXPECT_EQ(response.attempts, 3u);
  EXPECT(!link.TakeResponse(&response));

  // The first attempt's answer, late
  bench.RegisterResponse(sequence, 0x0009, 0x00020001, 0, answered + kMicrosecond);
  EXPECT(!link.TakeResponse(&response));
  EXPECT_EQ(Count(bench.Drain(answered + 3 * kMillisecond), wire::kRegRead), 0u);

  // The next request has its own number
  EXPECT(link.RequestRegisterWrite(0x0004, 0x56000001, answered + 3 * kMillisecond));
  frames = bench.Drain(answered + 3 * kMillisecond);
  EXPECT_EQ(Count(frames, wire::kRegWrite), 1u);
  if (frames.empty()) return;
  const uint16_t next = frames[0].bytes2;
  EXPECT_EQ(next, static_cast<uint16_t>(sequence + 1));
  EXPECT_EQ(frames[0].bytes10, 0x0004);
  EXPECT_EQ(frames[0].bytes12, 0x56000001u);
  bench.RegisterResponse(sequence, 0x0009, 0, 0, answered + 4 * kMillisecond);
  EXPECT(link.RequestOutstanding());
  bench.RegisterResponse(next, 0x0004, 0x56000001, 2, answered + 4 * kMillisecond);
  EXPECT(link.TakeResponse(&response));
  EXPECT_EQ(response.kind, RequestKind::kRegisterWrite);
  EXPECT_EQ(response.status, RegisterStatus::kBadAddress);
  EXPECT_EQ(response.attempts, 1u);
}

TEST(link_register_numbers_not_jobs) {
  LinkConfig config = Config();
  config.first_register_sequence = 2;
  Bench bench(config);
  LinkHost& link = bench.link;
  bench.Restart(0, 2, 0);
  link.SubmitJob(MakeJob(0x800, 100));
  link.SubmitJob(MakeJob(0x801, 100));
  bench.Drain(0);

  // Bytes 2, 3 of REG_RESPONSE and TRACE_DATA hold the register sequence
  EXPECT(link.RequestRegisterRead(0x0000, kMicrosecond));
  std::vector<wire::Fields> frames = bench.Drain(kMicrosecond);
  EXPECT(!frames.empty());
  if (frames.empty()) return;
  bench.RegisterResponse(frames[0].bytes2, 0x0000, 0x54560100, 0, 2 * kMicrosecond);
  EXPECT_EQ(link.last_accepted(), 0);
  EXPECT_EQ(link.jobs_unaccepted(), 2u);

  EXPECT(link.RequestTraceRead(0, 1, 3 * kMicrosecond));
  frames = bench.Drain(3 * kMicrosecond);
  EXPECT(!frames.empty());
  if (frames.empty()) return;
  bench.TraceData(frames[0].bytes2, 0, Pattern(4, 16), 4 * kMicrosecond);
  EXPECT_EQ(link.last_accepted(), 0);
  EXPECT_EQ(link.jobs_unaccepted(), 2u);
}

TEST(link_trace_read) {
  Bench bench;
  LinkHost& link = bench.link;
  bench.Restart(0, 0, 0);
  EXPECT(link.RequestTraceRead(0x123456, 256, 0));
  std::vector<wire::Fields> frames = bench.Drain(0);
  EXPECT_EQ(Count(frames, wire::kTraceRead), 1u);
  if (frames.empty()) return;
  const uint16_t sequence = frames[0].bytes2;
  EXPECT_EQ(frames[0].bytes8, 256u);
  EXPECT_EQ(frames[0].first_word(), 0x123456u);

  frames = bench.Drain(kMillisecond + kNanosecond);
  EXPECT_EQ(Count(frames, wire::kTraceRead), 1u);
  if (!frames.empty()) {
    EXPECT_EQ(frames[0].bytes2, sequence);
    EXPECT_EQ(frames[0].bytes8, 256u);
    EXPECT_EQ(frames[0].first_word(), 0x123456u);
  }

  Response response;
  const Bytes words = Pattern(1024, 17);
  bench.TraceData(static_cast<uint16_t>(sequence - 1), 0x123456, Pattern(1024, 18), kMillisecond + kMicrosecond);
  EXPECT(link.RequestOutstanding());
  EXPECT(!link.TakeResponse(&response));
  bench.TraceData(sequence, 0x123456, words, kMillisecond + 2 * kMicrosecond);
  EXPECT(link.TakeResponse(&response));
  EXPECT_EQ(response.kind, RequestKind::kTraceRead);
  EXPECT_EQ(response.sequence, sequence);
  EXPECT_EQ(response.first_word, 0x123456u);
  EXPECT_EQ(response.words, 256u);
  EXPECT(response.trace_bytes == words);
  EXPECT_EQ(response.attempts, 2u);
  EXPECT(!link.RequestOutstanding());
}

// ----------------------------------------------------------------------------
// Jobs in chunks
// ----------------------------------------------------------------------------
TEST(link_job_chunks) {
  uint32_t identifier = 0x900;
  for (const size_t size : {1u, 1023u, 1024u, 1025u, 2048u, 2049u, 3072u, 4095u, 4096u}) {
    for (const bool zlib : {false, true}) {
      Bench bench;
      LinkHost& link = bench.link;
      bench.Restart(0x2000, 0x2001, 0);
      const Job job = MakeJob(++identifier, size, zlib);
      link.SubmitJob(job);
      const std::vector<wire::Fields> frames = bench.Drain(0);
      const unsigned chunks = static_cast<unsigned>((size + 1023) / 1024);
      unit::Check(Count(frames, wire::kJobChunk) == chunks, "chunk count", __FILE__, __LINE__,
                  std::to_string(size) + " bytes gave " + std::to_string(Count(frames, wire::kJobChunk)));
      Bytes joined;
      unsigned index = 0;
      for (const wire::Fields& frame : frames) {
        if (frame.type != wire::kJobChunk) continue;
        EXPECT_EQ(frame.bytes2, 0x2001);
        EXPECT_EQ(frame.chunk(), index);
        EXPECT_EQ(frame.job_bytes(), size);
        EXPECT_EQ(frame.bytes12, identifier);
        EXPECT_EQ((frame.flags & wire::kZlib) != 0, zlib);
        EXPECT_EQ(frame.payload.size(), std::min<size_t>(1024, size - 1024 * index));
        joined.insert(joined.end(), frame.payload.begin(), frame.payload.end());
        ++index;
      }
      EXPECT(joined == job.bytes);
    }
  }
}

// ----------------------------------------------------------------------------
// Timers at the deadlines they give
// ----------------------------------------------------------------------------
TEST(link_deadlines) {
  Bench idle;
  EXPECT_EQ(idle.link.NextDeadline(), kNever);

  // Job timeout from the send
  Bench jobs;
  jobs.Restart(0, 2, 0);
  jobs.link.SubmitJob(MakeJob(0xA00, 300));
  const Time sent = 7 * kMicrosecond;
  ExpectChunks(jobs.Drain(sent), {{1, 0}}, "first send");
  const Time resend = sent + kMillisecond;
  EXPECT_EQ(jobs.link.NextDeadline(), resend);
  ExpectChunks(jobs.Drain(resend - 1), {}, "a picosecond before the job timeout");
  ExpectChunks(jobs.Drain(resend), {{1, 0}}, "at the job timeout");
  jobs.Status(1, 3, resend + kMicrosecond);
  jobs.Drain(resend + kMicrosecond);
  EXPECT_EQ(jobs.link.NextDeadline(), kNever);

  // Register timeout from each attempt
  Bench registers;
  registers.Restart(0, 0, 0);
  const Time asked = 9 * kMicrosecond;
  EXPECT(registers.link.RequestRegisterRead(0x0002, asked));
  EXPECT_EQ(Count(registers.Drain(asked), wire::kRegRead), 1u);
  const Time again = asked + kMillisecond;
  EXPECT_EQ(registers.link.RequestDeadline(), again);
  EXPECT_EQ(registers.link.NextDeadline(), again);
  EXPECT_EQ(Count(registers.Drain(again - 1), wire::kRegRead), 0u);
  EXPECT_EQ(Count(registers.Drain(again), wire::kRegRead), 1u);
  EXPECT_EQ(registers.link.RequestDeadline(), again + kMillisecond);

  // ACK delay
  LinkConfig config = Config();
  config.ack_delay = 40 * kMicrosecond;
  Bench results(config);
  results.Restart(0, 0, 0);
  const Time arrived = 11 * kMicrosecond;
  results.Result(0, Pattern(32, 21), arrived);
  std::vector<wire::Fields> frames = results.Drain(arrived);
  if (frames.empty()) {
    const Time due = results.link.NextDeadline();
    EXPECT(due > arrived && due <= arrived + config.ack_delay);
    EXPECT(results.Drain(due - 1).empty());
    frames = results.Drain(due);
  }
  EXPECT_EQ(Count(frames, wire::kAck), 1u);
  EXPECT_EQ(results.link.NextDeadline(), kNever);
}

// ----------------------------------------------------------------------------
// Counters of the program's link line
// ----------------------------------------------------------------------------
TEST(link_counters) {
  Bench bench;
  LinkHost& link = bench.link;
  bench.Restart(0, 2, 0);
  link.SubmitJob(MakeJob(0xB00, 1500));
  link.SubmitJob(MakeJob(0xB01, 100));
  std::vector<wire::Fields> sent = bench.Drain(0);

  // Jobs resent after a timeout and at LINK_EVENT
  std::vector<wire::Fields> frames = bench.Drain(kMillisecond + kNanosecond);
  sent.insert(sent.end(), frames.begin(), frames.end());
  EXPECT_EQ(link.counters().job_timeouts, 1u);
  EXPECT_EQ(link.counters().job_chunks_resent, 3u);
  Time now = kMillisecond + 10 * kMicrosecond;
  bench.Status(1, 3, now, wire::kLinkEvent);
  frames = bench.Drain(now);
  sent.insert(sent.end(), frames.begin(), frames.end());
  EXPECT_EQ(link.counters().link_events, 1u);
  EXPECT_EQ(link.counters().job_chunks_resent, 4u);
  EXPECT_EQ(link.counters().jobs_accepted, 1u);
  bench.Status(0, 1, now);
  EXPECT(link.counters().stale_numbers >= 1);

  // Result bytes new, repeated and above the expected offset
  const std::vector<std::pair<uint32_t, size_t>> results = {{0, 64}, {0, 64}, {128, 32}, {160, 32}, {32, 64}};
  for (const auto& [offset, size] : results) {
    now += kMicrosecond;
    bench.Result(offset, Pattern(size, 22), now);
    frames = bench.Drain(now);
    sent.insert(sent.end(), frames.begin(), frames.end());
  }
  EXPECT_EQ(link.counters().result_bytes, 96u);
  EXPECT_EQ(link.counters().result_bytes_repeated, 96u);
  EXPECT_EQ(link.counters().result_gaps, 2u);
  EXPECT_EQ(link.counters().gaps_sent, 1u);
  EXPECT_EQ(link.counters().gaps_sent, GapFrames(sent));

  // A request sent twice, with a stale answer before its own
  now += kMicrosecond;
  EXPECT(link.RequestRegisterRead(0x0006, now));
  frames = bench.Drain(now);
  sent.insert(sent.end(), frames.begin(), frames.end());
  now += kMillisecond + kNanosecond;
  frames = bench.Drain(now);
  sent.insert(sent.end(), frames.begin(), frames.end());
  const uint16_t sequence = link.register_sequence();
  bench.RegisterResponse(static_cast<uint16_t>(sequence - 1), 0x0006, 0, 0, now);
  bench.RegisterResponse(sequence, 0x0006, 0x60, 0, now);
  EXPECT_EQ(link.counters().requests, 1u);
  EXPECT_EQ(link.counters().request_resends, 1u);
  EXPECT_EQ(link.counters().stale_responses, 1u);

  EXPECT_EQ(link.counters().acks_sent, Count(sent, wire::kAck));
  EXPECT_EQ(link.counters().frames_sent, sent.size());
}
