// ============================================================================
// transport.h
// Frame transports of the host program
// ============================================================================
#pragma once

#include <cstdint>
#include <memory>
#include <stdexcept>
#include <string>
#include <vector>

#include "frame.h"
#include "link.h"

namespace talavera_host {

class TransportError : public std::runtime_error {
 public:
  using std::runtime_error::runtime_error;
};

// Frames from the destination address to the end of the payload, without
// preamble or FCS
class Transport {
 public:
  virtual ~Transport() = default;

  // Queue one frame for the line
  virtual void Send(const std::vector<uint8_t>& frame) = 0;

  // Next frame from the board, or false once the deadline has passed
  virtual bool Receive(Time deadline, std::vector<uint8_t>* frame) = 0;

  // Transport's own time
  virtual Time Now() = 0;

  // Host address for the source field
  virtual MacAddress HostAddress() const = 0;

  // One line for the log and the status command
  virtual std::string Description() const = 0;

  // Ends the other side where it has one
  virtual void Close() {}
};

// Raw packet socket on a network interface, promiscuous where it stands in
// for the board
std::unique_ptr<Transport> OpenRawTransport(const std::string& interface, bool promiscuous = false);

// Stream socket to the chip testbench; waits up to connect_seconds for it
std::unique_ptr<Transport> OpenSimTransport(const std::string& path, double connect_seconds);

}  // namespace talavera_host
