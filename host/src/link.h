// ============================================================================
// link.h
// Host side of the link protocol
// ============================================================================
#pragma once

#include <cstddef>
#include <cstdint>
#include <deque>
#include <vector>

#include "frame.h"

namespace talavera_host {

// ----------------------------------------------------------------------------
// Time
// ----------------------------------------------------------------------------
using Time = uint64_t;  // picoseconds
constexpr Time kPicosecondsPerNanosecond = 1000;
constexpr Time kPicosecondsPerMicrosecond = 1000 * kPicosecondsPerNanosecond;
constexpr Time kPicosecondsPerMillisecond = 1000 * kPicosecondsPerMicrosecond;
constexpr Time kNever = UINT64_MAX;

// ----------------------------------------------------------------------------
// Settings, jobs and responses
// ----------------------------------------------------------------------------
struct LinkConfig {
  MacAddress host_address{};
  MacAddress board_address = kBoardResetAddress;
  Time job_timeout = kPicosecondsPerMillisecond;
  Time register_timeout = kPicosecondsPerMillisecond;
  uint16_t first_register_sequence = 1;
  unsigned jobs_ahead = 2;  // job buffers of the board
  Time ack_delay = 0;       // an ACK waits this long for a job chunk to carry the offset
};

struct Job {
  uint32_t identifier = 0;
  bool zlib = false;
  std::vector<uint8_t> bytes;
};

enum class RequestKind { kNone, kRegisterRead, kRegisterWrite, kTraceRead };

struct Response {
  RequestKind kind = RequestKind::kNone;
  uint16_t sequence = 0;
  uint16_t address = 0;  // register address
  RegisterStatus status = RegisterStatus::kOk;
  uint32_t data = 0;  // read data, or the value before a write
  uint32_t first_word = 0;
  unsigned words = 0;
  std::vector<uint8_t> trace_bytes;  // trace words as they lie in the SDRAM
  unsigned attempts = 0;             // frames sent for the request
  Time sent = 0;                     // first request frame
  Time received = 0;
};

struct LinkCounters {
  uint64_t frames_sent = 0;
  uint64_t frames_received = 0;
  uint64_t job_chunks_sent = 0;
  uint64_t job_chunks_resent = 0;
  uint64_t job_payload_bytes_sent = 0;
  uint64_t jobs_accepted = 0;
  uint64_t job_timeouts = 0;
  uint64_t link_events = 0;
  uint64_t stale_numbers = 0;  // last accepted or credit limit behind the host's
  uint64_t result_frames = 0;
  uint64_t result_bytes = 0;  // new stream bytes taken
  uint64_t result_bytes_repeated = 0;
  uint64_t result_gaps = 0;  // frames starting above the expected offset
  uint64_t acks_sent = 0;
  uint64_t gaps_sent = 0;
  uint64_t requests = 0;
  uint64_t request_resends = 0;
  uint64_t stale_responses = 0;
};

// ----------------------------------------------------------------------------
// Link state machine
// ----------------------------------------------------------------------------
// Holds the host link state of table 17.3 for one board. It is driven only by
// Receive() and by the times passed in. The caller sends every frame that
// NextFrame() gives and then waits for a board frame no longer than
// NextDeadline(). Addresses of received frames are not checked here, because
// the transport filters them.
class LinkHost {
 public:
  explicit LinkHost(const LinkConfig& config);

  // Start from the board's numbers and stream offset, dropping every job
  void Restart(uint16_t last_accepted, uint16_t credit_limit, uint32_t expected_offset);

  // Queue a job; returns its sequence number
  uint16_t SubmitJob(Job job);

  // Whether the first unsent job, or else a job submitted now, is inside the
  // credit window
  bool CanSendJob() const;

  // Jobs queued but never sent
  size_t jobs_waiting() const;

  // Jobs submitted and not yet accepted
  size_t jobs_unaccepted() const;

  // Take one frame from the board
  void Receive(const Frame& frame, Time now);

  // Next frame to send at time now, with addresses, offset and GAP filled
  bool NextFrame(Time now, Frame* frame);

  // Earliest time at which a timer fires, or kNever
  Time NextDeadline() const;

  // Start a register read; false while a request is outstanding
  bool RequestRegisterRead(uint16_t address, Time now);

  // Start a register write; false while a request is outstanding
  bool RequestRegisterWrite(uint16_t address, uint32_t data, Time now);

  // Start a trace read of 1 to 256 words; false while a request is outstanding
  bool RequestTraceRead(uint32_t first_word, unsigned words, Time now);

  // Whether a request waits for its response
  bool RequestOutstanding() const { return request_.kind != RequestKind::kNone; }

  // Frames sent so far for the outstanding request
  unsigned RequestAttempts() const { return request_.attempts; }

  // Time at which the outstanding request is sent again
  Time RequestDeadline() const { return request_send_ ? 0 : request_.deadline; }

  // Give up the outstanding request
  void CancelRequest();

  // Completed response, once
  bool TakeResponse(Response* response);

  // Append stream bytes taken in order since the last call
  void TakeStream(std::vector<uint8_t>* bytes);

  // Table 17.3 state
  uint16_t next_sequence() const { return next_sequence_; }
  uint16_t last_accepted() const { return last_accepted_; }
  uint16_t credit_limit() const { return credit_limit_; }
  uint32_t expected_offset() const { return expected_offset_; }
  bool gap_pending() const { return gap_pending_; }
  uint16_t register_sequence() const { return request_sequence_; }

  const LinkCounters& counters() const { return counters_; }

 private:
  struct Outstanding {
    RequestKind kind = RequestKind::kNone;
    uint16_t address = 0;
    uint32_t data = 0;
    uint32_t first_word = 0;
    unsigned words = 0;
    unsigned attempts = 0;
    Time sent = 0;
    Time deadline = kNever;
  };

  struct HeldJob {
    uint16_t sequence = 0;
    Job job;
    unsigned chunks_sent = 0;  // highest chunk sent, plus one
  };

  void TakeNumbers(const Frame& frame, bool with_last_accepted, Time now);
  void TakeResult(const Frame& frame, Time now);
  void TakeResponseFrame(const Frame& frame, Time now);
  void ResendJobs();
  bool StartRequest(const Outstanding& request, Time now);
  bool InWindow(uint16_t sequence) const;
  bool AnyJobSent() const;
  void Finish(Frame* frame);

  LinkConfig config_;
  LinkCounters counters_;

  // Jobs, oldest first, from the number after the last accepted
  std::deque<HeldJob> jobs_;
  uint16_t next_sequence_ = 1;
  uint16_t last_accepted_ = 0;
  uint16_t credit_limit_ = 0;
  size_t send_job_ = 0;  // index in jobs_ of the job being sent
  unsigned send_chunk_ = 0;
  Time job_deadline_ = kNever;

  // Results
  uint32_t expected_offset_ = 0;
  bool gap_pending_ = false;
  bool gap_sent_ = false;  // no further GAP until the offset moves
  bool ack_due_ = false;
  Time ack_deadline_ = kNever;
  std::vector<uint8_t> stream_;

  // Requests
  uint16_t request_sequence_ = 0;
  Outstanding request_;
  bool request_send_ = false;
  bool response_ready_ = false;
  Response response_;
};

}  // namespace talavera_host
