// ============================================================================
// transport_sim.cpp
// Lock-step stream socket to the chip testbench
// ============================================================================

#include <sys/socket.h>
#include <sys/un.h>
#include <unistd.h>

#include <cerrno>
#include <chrono>
#include <cstring>
#include <thread>

#include "transport.h"

namespace talavera_host {

namespace {

// Message kinds
constexpr uint8_t kSend = 0x01;
constexpr uint8_t kRun = 0x02;
constexpr uint8_t kQuit = 0x03;
constexpr uint8_t kHello = 0x81;
constexpr uint8_t kFrame = 0x82;
constexpr uint8_t kTime = 0x83;

constexpr uint32_t kMessageBytesMax = 1 << 16;

uint64_t Little64(const uint8_t* data) {
  uint64_t value = 0;
  for (int i = 7; i >= 0; --i) value = value << 8 | data[i];
  return value;
}

class SimTransport : public Transport {
 public:
  SimTransport(int socket, std::string path) : socket_(socket), path_(std::move(path)) {
    std::vector<uint8_t> body;
    if (ReadMessage(&body) != kHello || body.size() < 8)
      throw TransportError("sim: " + path_ + " did not start with HELLO");
    now_ = Little64(body.data());
    bench_.assign(body.begin() + 8, body.end());
  }

  ~SimTransport() override {
    if (socket_ >= 0) close(socket_);
  }

  void Send(const std::vector<uint8_t>& frame) override { WriteMessage(kSend, frame); }

  bool Receive(Time deadline, std::vector<uint8_t>* frame) override {
    std::vector<uint8_t> field(8);
    for (int i = 0; i < 8; ++i) field[size_t(i)] = uint8_t(deadline >> (8 * i));
    WriteMessage(kRun, field);
    std::vector<uint8_t> body;
    const uint8_t kind = ReadMessage(&body);
    if (body.size() < 8) throw TransportError("sim: message without a time");
    now_ = Little64(body.data());
    if (kind == kTime) return false;
    if (kind != kFrame) throw TransportError("sim: unexpected message kind " + std::to_string(kind));
    frame->assign(body.begin() + 8, body.end());
    return true;
  }

  Time Now() override { return now_; }

  MacAddress HostAddress() const override { return {0x02, 0x00, 0x00, 0x00, 0x00, 0x0A}; }

  std::string Description() const override { return "sim " + path_ + " (" + bench_ + ")"; }

  void Close() override {
    if (socket_ < 0) return;
    WriteMessage(kQuit, {});
    close(socket_);
    socket_ = -1;
  }

 private:
  void WriteAll(const uint8_t* data, size_t size) {
    while (size > 0) {
      ssize_t written = write(socket_, data, size);
      if (written < 0 && errno == EINTR) continue;
      if (written <= 0) throw TransportError("sim: write to " + path_ + ": " + strerror(errno));
      data += written;
      size -= size_t(written);
    }
  }

  void ReadAll(uint8_t* data, size_t size) {
    while (size > 0) {
      ssize_t got = read(socket_, data, size);
      if (got < 0 && errno == EINTR) continue;
      if (got == 0) throw TransportError("sim: the testbench closed " + path_);
      if (got < 0) throw TransportError("sim: read from " + path_ + ": " + strerror(errno));
      data += got;
      size -= size_t(got);
    }
  }

  void WriteMessage(uint8_t kind, const std::vector<uint8_t>& fields) {
    std::vector<uint8_t> message;
    const uint32_t length = uint32_t(fields.size() + 1);
    for (int i = 0; i < 4; ++i) message.push_back(uint8_t(length >> (8 * i)));
    message.push_back(kind);
    message.insert(message.end(), fields.begin(), fields.end());
    WriteAll(message.data(), message.size());
  }

  uint8_t ReadMessage(std::vector<uint8_t>* fields) {
    uint8_t prefix[4];
    ReadAll(prefix, 4);
    const uint32_t length = uint32_t(prefix[0]) | uint32_t(prefix[1]) << 8 |
                            uint32_t(prefix[2]) << 16 | uint32_t(prefix[3]) << 24;
    if (length == 0 || length > kMessageBytesMax)
      throw TransportError("sim: message length " + std::to_string(length));
    uint8_t kind;
    ReadAll(&kind, 1);
    fields->resize(length - 1);
    if (length > 1) ReadAll(fields->data(), length - 1);
    return kind;
  }

  int socket_;
  std::string path_;
  std::string bench_;
  Time now_ = 0;
};

}  // namespace

std::unique_ptr<Transport> OpenSimTransport(const std::string& path, double connect_seconds) {
  sockaddr_un address{};
  address.sun_family = AF_UNIX;
  if (path.size() >= sizeof(address.sun_path))
    throw TransportError("sim: socket path " + path + " is too long");
  std::strncpy(address.sun_path, path.c_str(), sizeof(address.sun_path) - 1);

  // The testbench may still be starting
  const auto give_up = std::chrono::steady_clock::now() + std::chrono::duration<double>(connect_seconds);
  for (;;) {
    int fd = socket(AF_UNIX, SOCK_STREAM, 0);
    if (fd < 0) throw TransportError(std::string("sim: socket: ") + strerror(errno));
    if (connect(fd, reinterpret_cast<sockaddr*>(&address), sizeof(address)) == 0)
      return std::make_unique<SimTransport>(fd, path);
    const int error = errno;
    close(fd);
    if (std::chrono::steady_clock::now() > give_up)
      throw TransportError("sim: cannot connect to " + path + ": " + strerror(error));
    std::this_thread::sleep_for(std::chrono::milliseconds(50));
  }
}

}  // namespace talavera_host
