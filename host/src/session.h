// ============================================================================
// session.h
// One board over one transport
// ============================================================================
#pragma once

#include <cstdint>
#include <functional>
#include <memory>
#include <string>
#include <vector>

#include "link.h"
#include "transport.h"

namespace talavera_host {

using Bytes = std::vector<uint8_t>;

// ----------------------------------------------------------------------------
// Registers
// ----------------------------------------------------------------------------
namespace reg {
constexpr uint16_t kSysId = 0x0000;
constexpr uint16_t kSysControl = 0x0001;
constexpr uint16_t kSysStatus = 0x0002;
constexpr uint16_t kSysMacHigh = 0x0003;
constexpr uint16_t kSysMacLow = 0x0004;
constexpr uint16_t kReplayTimeout = 0x0005;
constexpr uint16_t kRingWrite = 0x0006;
constexpr uint16_t kRingAck = 0x0007;
constexpr uint16_t kRingSend = 0x0008;
constexpr uint16_t kJobSequence = 0x0009;
constexpr uint16_t kDroppedFrames = 0x000A;
constexpr uint16_t kDuplicateChunks = 0x000B;
constexpr uint16_t kDroppedChunks = 0x000C;
constexpr uint16_t kTraceAddress = 0x000D;
constexpr uint16_t kTraceData = 0x000E;
constexpr uint16_t kTraceWrite = 0x000F;
constexpr uint16_t kRxClockLosses = 0x0010;
constexpr uint16_t kBuildIdLow = 0x0011;
constexpr uint16_t kBuildIdHigh = 0x0012;
constexpr uint16_t kSysRun = 0x0013;

constexpr uint16_t kCore = 0x1000;
constexpr uint16_t kCoreId = kCore + 0x00 / 4;
constexpr uint16_t kCoreStatus = kCore + 0x04 / 4;
constexpr uint16_t kJobsIn = kCore + 0x08 / 4;
constexpr uint16_t kRecordsOut = kCore + 0x0C / 4;
constexpr uint16_t kRetries = kCore + 0x10 / 4;
constexpr uint16_t kStored = kCore + 0x14 / 4;
constexpr uint16_t kErrors = kCore + 0x18 / 4;
constexpr uint16_t kEngineStalls = kCore + 0x1C / 4;
constexpr uint16_t kDecoderBusy = kCore + 0x20 / 4;
constexpr uint16_t kFaultArm = kCore + 0x24 / 4;
constexpr uint16_t kFaultStream = kCore + 0x28 / 4;
constexpr uint16_t kJobQuery = kCore + 0x2C / 4;
constexpr uint16_t kJobStatus = kCore + 0x30 / 4;
constexpr uint16_t kFaultEngine = kCore + 0x34 / 4;

constexpr uint32_t kSysIdValue = 0x54560100;
constexpr uint32_t kCoreIdValue = 0x54560001;
constexpr uint32_t kCoreReset = 1u << 0;
constexpr uint32_t kRunRestart = 1u << 1;
constexpr uint32_t kCoreBusy = 1u << 8;
constexpr uint32_t kRegionFull = 1u << 31;
constexpr uint32_t kFaultDisarm = 1u << 31;
}  // namespace reg

// Outcome of a register access
struct Access {
  bool answered = false;
  RegisterStatus status = RegisterStatus::kOk;
  uint32_t data = 0;
  unsigned attempts = 0;

  bool ok() const { return answered && status == RegisterStatus::kOk; }
  std::string Describe() const;
};

struct SessionCounters {
  uint64_t decode_errors = 0;
  uint64_t foreign_frames = 0;
  uint64_t link_events = 0;
  uint32_t last_sys_status = 0;
};

// ----------------------------------------------------------------------------
// Session
// ----------------------------------------------------------------------------
class Session {
 public:
  Session(std::unique_ptr<Transport> transport, const LinkConfig& config, unsigned attempts, bool verbose);

  LinkHost& link() { return link_; }
  Transport& transport() { return *transport_; }
  const SessionCounters& counters() const { return counters_; }
  Time Now() { return transport_->Now(); }
  const LinkConfig& config() const { return config_; }

  // Stream bytes in order, with the offset of the first
  std::function<void(uint32_t, const Bytes&)> stream_sink;

  // Called after every frame taken by the link
  std::function<void()> after_frame;

  // Send every frame due, then take at most one frame by the deadline
  void Step(Time until);

  // Step until done() holds; false once the transport time passes limit
  bool RunUntil(const std::function<bool()>& done, Time limit);

  // Keep the link going until the transport time reaches until
  void WaitUntil(Time until);

  // Time of the last answer to a core register access, 0 before the first
  Time last_core_access() const { return last_core_access_; }

  // Register accesses, each sent again after the register timeout
  Access Read(uint16_t address);
  Access Write(uint16_t address, uint32_t value);

  // One TRACE_READ round trip
  Access ReadTrace(uint32_t first_word, unsigned words, Bytes* bytes);

  // Read that must answer OK; throws otherwise
  uint32_t MustRead(uint16_t address, const char* name);
  void MustWrite(uint16_t address, uint32_t value, const char* name);

  void Close() { transport_->Close(); }

 private:
  Access Complete(Response* response);
  void Handle(const std::vector<uint8_t>& bytes);

  std::unique_ptr<Transport> transport_;
  LinkConfig config_;
  LinkHost link_;
  unsigned attempts_;
  bool verbose_;
  SessionCounters counters_;
  Bytes stream_;
  Time last_core_access_ = 0;
};

// Register name for messages
std::string RegisterName(uint16_t address);

}  // namespace talavera_host
