// ============================================================================
// session.cpp
// One board over one transport
// ============================================================================

#include "session.h"

#include <algorithm>
#include <cstdio>

namespace talavera_host {

std::string Access::Describe() const {
  if (!answered) return "no response after " + std::to_string(attempts) + " attempts";
  char text[64];
  snprintf(text, sizeof(text), "%s, %08x", RegisterStatusName(status), data);
  return text;
}

std::string RegisterName(uint16_t address) {
  static const char* const kSys[] = {
      "SYS_ID", "SYS_CONTROL", "SYS_STATUS", "SYS_MAC_HIGH", "SYS_MAC_LOW", "SYS_REPLAY_TIMEOUT",
      "RING_WRITE", "RING_ACK", "RING_SEND", "JOB_SEQUENCE", "DROPPED_FRAMES", "DUPLICATE_CHUNKS",
      "DROPPED_CHUNKS", "TRACE_ADDRESS", "TRACE_DATA", "TRACE_WRITE", "RX_CLOCK_LOSSES",
      "BUILD_ID_LOW", "BUILD_ID_HIGH", "SYS_RUN"};
  static const char* const kCore[] = {
      "CORE_ID", "CORE_STATUS", "JOBS_IN", "RECORDS_OUT", "RETRIES", "STORED", "ERRORS",
      "ENGINE_STALLS", "DECODER_BUSY", "FAULT_ARM", "FAULT_STREAM", "JOB_QUERY", "JOB_STATUS",
      "FAULT_ENGINE"};
  char text[32];
  if (address < sizeof(kSys) / sizeof(kSys[0])) return kSys[address];
  if (address >= reg::kCore && address - reg::kCore < int(sizeof(kCore) / sizeof(kCore[0])))
    return kCore[address - reg::kCore];
  snprintf(text, sizeof(text), "register %04x", address);
  return text;
}

Session::Session(std::unique_ptr<Transport> transport, const LinkConfig& config, unsigned attempts,
                 bool verbose)
    : transport_(std::move(transport)), config_(config), link_(config), attempts_(attempts),
      verbose_(verbose) {}

// ----------------------------------------------------------------------------
// Frames
// ----------------------------------------------------------------------------

void Session::Handle(const std::vector<uint8_t>& bytes) {
  Frame frame;
  const FrameError error = DecodeFrame(bytes.data(), bytes.size(), &frame);
  if (error != FrameError::kNone) {
    counters_.decode_errors++;
    if (verbose_) printf("frame of %zu bytes dropped: %s\n", bytes.size(), FrameErrorName(error));
    return;
  }
  const bool to_host = frame.destination == config_.host_address || frame.destination == kBroadcastAddress;
  if (!to_host || frame.source != config_.board_address || !IsBoardType(frame.type)) {
    counters_.foreign_frames++;
    return;
  }
  if (frame.type == FrameType::kStatus || frame.type == FrameType::kResultData)
    counters_.last_sys_status = frame.field12;
  if (frame.link_event()) counters_.link_events++;
  if (verbose_)
    printf("[%.3f us] %s flags %02x sequence %u offset %08x %04x %04x %08x, %zu payload bytes\n",
           double(transport_->Now()) / 1e6, FrameTypeName(frame.type), frame.flags, frame.sequence,
           frame.offset, frame.field8, frame.field10, frame.field12, frame.payload.size());
  link_.Receive(frame, transport_->Now());

  stream_.clear();
  link_.TakeStream(&stream_);
  if (!stream_.empty() && stream_sink)
    stream_sink(link_.expected_offset() - uint32_t(stream_.size()), stream_);
  if (after_frame) after_frame();
}

void Session::Step(Time until) {
  Frame frame;
  while (link_.NextFrame(transport_->Now(), &frame)) transport_->Send(EncodeFrame(frame));
  std::vector<uint8_t> bytes;
  if (transport_->Receive(std::min(until, link_.NextDeadline()), &bytes)) Handle(bytes);
}

bool Session::RunUntil(const std::function<bool()>& done, Time limit) {
  while (!done()) {
    if (transport_->Now() >= limit) return false;
    Step(limit);
  }
  return true;
}

void Session::WaitUntil(Time until) {
  while (transport_->Now() < until) Step(until);
}

// ----------------------------------------------------------------------------
// Requests
// ----------------------------------------------------------------------------

// The last attempt is given its own register timeout before the request is
// given up
Access Session::Complete(Response* response) {
  Access access;
  Time give_up = kNever;
  for (;;) {
    if (link_.TakeResponse(response)) {
      access.answered = true;
      access.status = response->status;
      access.data = response->data;
      access.attempts = response->attempts;
      return access;
    }
    if (give_up == kNever && link_.RequestAttempts() >= attempts_) give_up = link_.RequestDeadline();
    if (transport_->Now() >= give_up) {
      access.attempts = link_.RequestAttempts();
      link_.CancelRequest();
      return access;
    }
    Step(give_up);
  }
}

Access Session::Read(uint16_t address) {
  Response response;
  if (!link_.RequestRegisterRead(address, transport_->Now()))
    throw TransportError("register read started while a request was outstanding");
  const Access access = Complete(&response);
  if (address >= reg::kCore && address < reg::kCore + 0x1000) last_core_access_ = transport_->Now();
  return access;
}

Access Session::Write(uint16_t address, uint32_t value) {
  Response response;
  if (!link_.RequestRegisterWrite(address, value, transport_->Now()))
    throw TransportError("register write started while a request was outstanding");
  const Access access = Complete(&response);
  if (address >= reg::kCore && address < reg::kCore + 0x1000) last_core_access_ = transport_->Now();
  return access;
}

Access Session::ReadTrace(uint32_t first_word, unsigned words, Bytes* bytes) {
  Response response;
  if (!link_.RequestTraceRead(first_word, words, transport_->Now()))
    throw TransportError("trace read started while a request was outstanding");
  Access access = Complete(&response);
  if (access.answered) *bytes = std::move(response.trace_bytes);
  return access;
}

uint32_t Session::MustRead(uint16_t address, const char* name) {
  const Access access = Read(address);
  if (!access.ok()) throw TransportError(std::string("read of ") + name + ": " + access.Describe());
  return access.data;
}

void Session::MustWrite(uint16_t address, uint32_t value, const char* name) {
  const Access access = Write(address, value);
  if (!access.ok()) throw TransportError(std::string("write of ") + name + ": " + access.Describe());
}

}  // namespace talavera_host
