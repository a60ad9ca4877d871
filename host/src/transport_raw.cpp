// ============================================================================
// transport_raw.cpp
// Raw packet socket on one network interface
// ============================================================================

#include <arpa/inet.h>
#include <linux/if_packet.h>
#include <net/if.h>
#include <netinet/if_ether.h>
#include <poll.h>
#include <signal.h>
#include <sys/ioctl.h>
#include <sys/socket.h>
#include <time.h>
#include <unistd.h>

#include <algorithm>
#include <cerrno>
#include <cstring>

#include "transport.h"

namespace talavera_host {

namespace {

Time MonotonicNow() {
  timespec now{};
  clock_gettime(CLOCK_MONOTONIC, &now);
  return Time(now.tv_sec) * 1000 * kPicosecondsPerMillisecond + Time(now.tv_nsec) * kPicosecondsPerNanosecond;
}

class RawTransport : public Transport {
 public:
  RawTransport(const std::string& interface, bool promiscuous) : interface_(interface) {
    socket_ = socket(AF_PACKET, SOCK_RAW, htons(kEtherType));
    if (socket_ < 0)
      throw TransportError("raw: packet socket: " + std::string(strerror(errno)) +
                           " (needs CAP_NET_RAW)");

    ifreq request{};
    if (interface.size() >= sizeof(request.ifr_name))
      throw TransportError("raw: interface name " + interface + " is too long");
    std::strncpy(request.ifr_name, interface.c_str(), sizeof(request.ifr_name) - 1);
    if (ioctl(socket_, SIOCGIFINDEX, &request) < 0)
      throw TransportError("raw: interface " + interface + ": " + strerror(errno));
    index_ = request.ifr_ifindex;
    if (ioctl(socket_, SIOCGIFHWADDR, &request) < 0)
      throw TransportError("raw: address of " + interface + ": " + strerror(errno));
    std::memcpy(address_.data(), request.ifr_hwaddr.sa_data, kMacBytes);

    sockaddr_ll bound{};
    bound.sll_family = AF_PACKET;
    bound.sll_protocol = htons(kEtherType);
    bound.sll_ifindex = index_;
    if (bind(socket_, reinterpret_cast<sockaddr*>(&bound), sizeof(bound)) < 0)
      throw TransportError("raw: bind to " + interface + ": " + strerror(errno));

    if (promiscuous) {
      packet_mreq membership{};
      membership.mr_ifindex = index_;
      membership.mr_type = PACKET_MR_PROMISC;
      if (setsockopt(socket_, SOL_PACKET, PACKET_ADD_MEMBERSHIP, &membership, sizeof(membership)) < 0)
        throw TransportError("raw: promiscuous mode on " + interface + ": " + strerror(errno));
    }

    // Own frames are not looped back where the kernel allows it; the
    // packet type is checked on every frame as well
    int one = 1;
    setsockopt(socket_, SOL_PACKET, PACKET_IGNORE_OUTGOING, &one, sizeof(one));
  }

  ~RawTransport() override {
    if (socket_ >= 0) close(socket_);
  }

  void Send(const std::vector<uint8_t>& frame) override {
    for (;;) {
      ssize_t sent = send(socket_, frame.data(), frame.size(), 0);
      if (sent == ssize_t(frame.size())) return;
      if (sent < 0 && (errno == EINTR || errno == ENOBUFS || errno == EAGAIN)) {
        pollfd wait{socket_, POLLOUT, 0};
        poll(&wait, 1, 1);
        continue;
      }
      throw TransportError("raw: send on " + interface_ + ": " + strerror(errno));
    }
  }

  // A deadline already passed still takes a frame that is waiting
  bool Receive(Time deadline, std::vector<uint8_t>* frame) override {
    uint8_t buffer[2048];
    for (;;) {
      const Time now = MonotonicNow();
      const Time wait = deadline > now ? std::min<Time>(deadline - now, 1000 * kPicosecondsPerMillisecond) : 0;
      const timespec timeout{time_t(wait / (1000 * kPicosecondsPerMillisecond)),
                             long(wait % (1000 * kPicosecondsPerMillisecond) / kPicosecondsPerNanosecond)};
      pollfd ready{socket_, POLLIN, 0};
      const int events = ppoll(&ready, 1, &timeout, nullptr);
      if (events < 0 && errno != EINTR) throw TransportError("raw: poll: " + std::string(strerror(errno)));
      if (events > 0) {
        sockaddr_ll from{};
        socklen_t from_size = sizeof(from);
        ssize_t got =
            recvfrom(socket_, buffer, sizeof(buffer), 0, reinterpret_cast<sockaddr*>(&from), &from_size);
        if (got < 0 && errno != EINTR) throw TransportError("raw: receive on " + interface_ + ": " + strerror(errno));
        if (got > 0 && from.sll_pkttype != PACKET_OUTGOING) {
          frame->assign(buffer, buffer + got);
          return true;
        }
        continue;
      }
      if (MonotonicNow() >= deadline) return false;
    }
  }

  Time Now() override { return MonotonicNow(); }

  MacAddress HostAddress() const override { return address_; }

  std::string Description() const override {
    char text[64];
    snprintf(text, sizeof(text), "%02x:%02x:%02x:%02x:%02x:%02x", address_[0], address_[1],
             address_[2], address_[3], address_[4], address_[5]);
    return "raw " + interface_ + " (" + text + ")";
  }

 private:
  std::string interface_;
  int socket_ = -1;
  int index_ = 0;
  MacAddress address_{};
};

}  // namespace

std::unique_ptr<Transport> OpenRawTransport(const std::string& interface, bool promiscuous) {
  return std::make_unique<RawTransport>(interface, promiscuous);
}

}  // namespace talavera_host
