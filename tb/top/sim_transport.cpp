// ============================================================================
// sim_transport.cpp
// Testbench end of the host program's simulation transport
// ============================================================================

#include <sys/socket.h>
#include <sys/un.h>
#include <unistd.h>

#include <cerrno>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <string>
#include <vector>

namespace {

// Message kinds
constexpr uint8_t kSend = 0x01;
constexpr uint8_t kRun = 0x02;
constexpr uint8_t kQuit = 0x03;
constexpr uint8_t kHello = 0x81;
constexpr uint8_t kFrame = 0x82;
constexpr uint8_t kTime = 0x83;

constexpr uint32_t kMessageBytesMax = 1 << 16;

int listener = -1;
std::string listener_path;
int connection = -1;
std::vector<uint8_t> received;
std::vector<uint8_t> outgoing;

bool write_all(const uint8_t* data, size_t size) {
  while (size > 0) {
    ssize_t written = write(connection, data, size);
    if (written < 0 && errno == EINTR) continue;
    if (written <= 0) return false;
    data += written;
    size -= size_t(written);
  }
  return true;
}

bool read_all(uint8_t* data, size_t size) {
  while (size > 0) {
    ssize_t got = read(connection, data, size);
    if (got < 0 && errno == EINTR) continue;
    if (got <= 0) return false;
    data += got;
    size -= size_t(got);
  }
  return true;
}

bool write_message(uint8_t kind, uint64_t time, const std::vector<uint8_t>& tail) {
  std::vector<uint8_t> message;
  const uint32_t length = uint32_t(1 + 8 + tail.size());
  for (int i = 0; i < 4; ++i) message.push_back(uint8_t(length >> (8 * i)));
  message.push_back(kind);
  for (int i = 0; i < 8; ++i) message.push_back(uint8_t(time >> (8 * i)));
  message.insert(message.end(), tail.begin(), tail.end());
  return write_all(message.data(), message.size());
}

}  // namespace

extern "C" {

// Listen on path; 0 on success
int host_socket_listen(const char* path) {
  sockaddr_un address{};
  address.sun_family = AF_UNIX;
  if (strlen(path) >= sizeof(address.sun_path)) {
    printf("host socket: path %s is too long\n", path);
    return -1;
  }
  strncpy(address.sun_path, path, sizeof(address.sun_path) - 1);
  unlink(path);
  listener = socket(AF_UNIX, SOCK_STREAM, 0);
  if (listener < 0 || bind(listener, reinterpret_cast<sockaddr*>(&address), sizeof(address)) < 0 ||
      listen(listener, 1) < 0) {
    printf("host socket: cannot listen on %s: %s\n", path, strerror(errno));
    return -1;
  }
  listener_path = path;
  printf("host socket: listening on %s\n", path);
  fflush(stdout);
  return 0;
}

// Take the next connection and greet it; 0 on success
int host_socket_accept(const char* bench, long long now) {
  connection = accept(listener, nullptr, nullptr);
  if (connection < 0) {
    printf("host socket: accept: %s\n", strerror(errno));
    return -1;
  }
  std::vector<uint8_t> text(bench, bench + strlen(bench));
  return write_message(kHello, uint64_t(now), text) ? 0 : -1;
}

// Stop listening once the last connection has been taken
void host_socket_unlisten() {
  if (listener >= 0) close(listener);
  listener = -1;
  if (!listener_path.empty()) unlink(listener_path.c_str());
  listener_path.clear();
}

// Next message from the program: its kind, or -1 when the connection ends.
// A RUN deadline is returned in deadline; SEND bytes are kept for reading.
int host_socket_next(long long* deadline) {
  uint8_t prefix[4];
  if (!read_all(prefix, 4)) return -1;
  const uint32_t length = uint32_t(prefix[0]) | uint32_t(prefix[1]) << 8 |
                          uint32_t(prefix[2]) << 16 | uint32_t(prefix[3]) << 24;
  if (length == 0 || length > kMessageBytesMax) {
    printf("host socket: message length %u\n", length);
    return -1;
  }
  std::vector<uint8_t> body(length);
  if (!read_all(body.data(), length)) return -1;
  const uint8_t kind = body[0];
  received.assign(body.begin() + 1, body.end());
  if (kind == kRun) {
    if (received.size() != 8) return -1;
    uint64_t value = 0;
    for (int i = 7; i >= 0; --i) value = value << 8 | received[size_t(i)];
    *deadline = (long long)value;
  } else if (kind != kSend && kind != kQuit) {
    printf("host socket: message kind %02x\n", kind);
    return -1;
  }
  return kind;
}

int host_socket_frame_bytes() { return int(received.size()); }

int host_socket_frame_byte(int index) { return received.at(size_t(index)); }

void host_socket_put_byte(int value) { outgoing.push_back(uint8_t(value)); }

// The frame put byte by byte, with the time; 0 on success
int host_socket_send_frame(long long now) {
  const bool sent = write_message(kFrame, uint64_t(now), outgoing);
  outgoing.clear();
  return sent ? 0 : -1;
}

int host_socket_send_time(long long now) { return write_message(kTime, uint64_t(now), {}) ? 0 : -1; }

void host_socket_close() {
  if (connection >= 0) close(connection);
  connection = -1;
}

}  // extern "C"
