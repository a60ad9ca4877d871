// ============================================================================
// session_test.cpp
// Register and trace requests of a process against a stored response
// ============================================================================

#include <deque>
#include <map>
#include <memory>
#include <stdexcept>
#include <string>
#include <vector>

#include "link.h"
#include "session.h"
#include "transport.h"
#include "unit.h"
#include "wire.h"

using namespace talavera_host;

namespace {

constexpr Time kMicrosecond = kPicosecondsPerMicrosecond;
constexpr MacAddress kHostAddress = {0x02, 0x00, 0x00, 0x00, 0x00, 0x77};

// ----------------------------------------------------------------------------
// Board registers and trace behind a transport
// ----------------------------------------------------------------------------
// Like the board, it keeps the response of the last request it executed and
// sends it again for a request with the same number.
class Board : public Transport {
 public:
  explicit Board(const LinkConfig& config) : config_(config) {}

  void Send(const std::vector<uint8_t>& bytes) override {
    wire::Fields request;
    if (!wire::Parse(bytes, &request)) throw std::runtime_error("host frame does not parse");
    received.push_back(request);
    if (request.type != wire::kRegRead && request.type != wire::kRegWrite && request.type != wire::kTraceRead) return;
    if (stored_valid && request.bytes2 == stored.bytes2) {
      pending.push_back(wire::Build(stored));
      return;
    }

    wire::Fields response = Frame(request.type == wire::kTraceRead ? wire::kTraceData : wire::kRegResponse);
    response.bytes2 = request.bytes2;
    if (request.type == wire::kTraceRead) {
      response.bytes12 = request.first_word();
      response.payload = TraceWords(request.first_word(), request.bytes8);
      response.bytes10 = static_cast<uint16_t>(response.payload.size());
    } else {
      response.bytes10 = request.bytes10;
      response.bytes12 = registers[request.bytes10];
      if (request.type == wire::kRegWrite) registers[request.bytes10] = request.bytes12;
    }
    stored = response;
    stored_valid = true;
    pending.push_back(wire::Build(response));
  }

  bool Receive(Time deadline, std::vector<uint8_t>* bytes) override {
    if (!pending.empty()) {
      now += 2 * kMicrosecond;
      *bytes = pending.front();
      pending.pop_front();
      return true;
    }
    if (deadline == kNever) throw std::runtime_error("wait without a deadline and no frame due");
    if (deadline > now) now = deadline;
    return false;
  }

  Time Now() override { return now; }
  MacAddress HostAddress() const override { return config_.host_address; }
  std::string Description() const override { return "unit test board"; }

  static std::vector<uint8_t> TraceWords(uint32_t first_word, unsigned words) {
    std::vector<uint8_t> bytes;
    for (unsigned word = 0; word < words; ++word) {
      const uint32_t value = 0xC0DE0000u + ((first_word + word) & 0x7FFFFF);
      for (unsigned shift = 0; shift < 32; shift += 8) bytes.push_back(static_cast<uint8_t>(value >> shift));
    }
    return bytes;
  }

  wire::Fields Frame(uint8_t type) const {
    wire::Fields fields;
    fields.destination = config_.host_address;
    fields.source = config_.board_address;
    fields.type = type;
    return fields;
  }

  std::vector<wire::Fields> received;
  std::deque<std::vector<uint8_t>> pending;
  std::map<uint16_t, uint32_t> registers = {{0x0000, 0x54560100}, {0x0005, 125000}};
  wire::Fields stored;
  bool stored_valid = false;
  Time now = 3 * kMicrosecond;

 private:
  LinkConfig config_;
};

LinkConfig Config() {
  LinkConfig config;
  config.host_address = kHostAddress;
  config.register_timeout = 50 * kMicrosecond;
  config.first_register_sequence = 0x0010;
  return config;
}

std::vector<uint16_t> Numbers(const std::vector<wire::Fields>& frames, uint8_t type) {
  std::vector<uint16_t> numbers;
  for (const wire::Fields& frame : frames) {
    if (frame.type == type) numbers.push_back(frame.bytes2);
  }
  return numbers;
}

std::string Describe(const std::vector<uint16_t>& numbers) {
  std::string text = "[";
  for (const uint16_t number : numbers) text += " " + unit::Describe(number);
  return text + " ]";
}

void ExpectNumbers(const std::vector<uint16_t>& numbers, const std::vector<uint16_t>& expected, const char* what) {
  unit::Check(numbers == expected, what, __FILE__, __LINE__, Describe(numbers) + " against " + Describe(expected));
}

}  // namespace

// ----------------------------------------------------------------------------
// Register sequence counted up from the first request
// ----------------------------------------------------------------------------
TEST(session_register_numbers) {
  auto owned = std::make_unique<Board>(Config());
  Board& board = *owned;
  Session session(std::move(owned), Config(), 4, false);
  EXPECT_EQ(session.Read(0x0000).data, 0x54560100u);
  EXPECT(session.Write(0x0005, 1000).ok());
  EXPECT_EQ(session.Read(0x0005).data, 1000u);
  std::vector<uint16_t> numbers;
  for (const wire::Fields& frame : board.received) numbers.push_back(frame.bytes2);
  ExpectNumbers(numbers, {0x0010, 0x0011, 0x0012}, "request numbers");
}

// ----------------------------------------------------------------------------
// A stored response of an earlier process with the same number
// ----------------------------------------------------------------------------
TEST(session_stored_register_response) {
  auto owned = std::make_unique<Board>(Config());
  Board& board = *owned;
  board.stored = board.Frame(wire::kRegResponse);
  board.stored.bytes2 = 0x0010;
  board.stored.bytes10 = 0x0009;
  board.stored.bytes12 = 0x00050003;
  board.stored_valid = true;

  Session session(std::move(owned), Config(), 4, false);
  const Access access = session.Read(0x0000);
  unit::Check(access.ok(), "SYS_ID read", __FILE__, __LINE__, access.Describe());
  EXPECT_EQ(access.data, 0x54560100u);
  ExpectNumbers(Numbers(board.received, wire::kRegRead), {0x0010, 0x0011}, "sent again with the next number");
  for (const wire::Fields& frame : board.received) EXPECT_EQ(frame.bytes10, 0x0000);
}

TEST(session_stored_trace_response) {
  auto owned = std::make_unique<Board>(Config());
  Board& board = *owned;
  board.stored = board.Frame(wire::kTraceData);
  board.stored.bytes2 = 0x0010;
  board.stored.bytes12 = 0x000400;
  board.stored.payload = Board::TraceWords(0x000400, 4);
  board.stored.bytes10 = 16;
  board.stored_valid = true;

  Session session(std::move(owned), Config(), 4, false);
  std::vector<uint8_t> bytes;
  const Access access = session.ReadTrace(0x000100, 4, &bytes);
  unit::Check(access.ok(), "trace read", __FILE__, __LINE__, access.Describe());
  EXPECT(bytes == Board::TraceWords(0x000100, 4));
  ExpectNumbers(Numbers(board.received, wire::kTraceRead), {0x0010, 0x0011}, "sent again with the next number");
  for (const wire::Fields& frame : board.received) EXPECT_EQ(frame.first_word(), 0x000100u);
}
