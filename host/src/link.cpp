// ============================================================================
// link.cpp
// Host side of the link protocol
// ============================================================================

#include "link.h"

#include <algorithm>

namespace talavera_host {

LinkHost::LinkHost(const LinkConfig& config) : config_(config) {
  request_sequence_ = uint16_t(config.first_register_sequence - 1);
}

void LinkHost::Restart(uint16_t last_accepted, uint16_t credit_limit, uint32_t expected_offset) {
  jobs_.clear();
  last_accepted_ = last_accepted;
  credit_limit_ = credit_limit;
  next_sequence_ = uint16_t(last_accepted + 1);
  send_job_ = 0;
  send_chunk_ = 0;
  job_deadline_ = kNever;
  expected_offset_ = expected_offset;
  gap_pending_ = false;
  gap_sent_ = false;
  ack_due_ = false;
  ack_deadline_ = kNever;
  stream_.clear();
}

// ----------------------------------------------------------------------------
// Jobs
// ----------------------------------------------------------------------------

uint16_t LinkHost::SubmitJob(Job job) {
  HeldJob held;
  held.sequence = next_sequence_;
  held.job = std::move(job);
  jobs_.push_back(std::move(held));
  next_sequence_ = uint16_t(next_sequence_ + 1);
  return jobs_.back().sequence;
}

bool LinkHost::InWindow(uint16_t sequence) const {
  const uint16_t ahead = uint16_t(sequence - last_accepted_);
  return ahead != 0 && ahead <= config_.jobs_ahead && SequenceAtOrBelow(sequence, credit_limit_);
}

bool LinkHost::CanSendJob() const {
  for (const HeldJob& held : jobs_)
    if (held.chunks_sent == 0) return InWindow(held.sequence);
  return InWindow(next_sequence_);
}

size_t LinkHost::jobs_waiting() const {
  size_t count = 0;
  for (const HeldJob& held : jobs_)
    if (held.chunks_sent == 0) count++;
  return count;
}

size_t LinkHost::jobs_unaccepted() const { return jobs_.size(); }

bool LinkHost::AnyJobSent() const {
  return !jobs_.empty() && jobs_.front().chunks_sent != 0;
}

// Every job from the one after the last accepted goes again from chunk 0
void LinkHost::ResendJobs() {
  if (!AnyJobSent()) return;
  send_job_ = 0;
  send_chunk_ = 0;
}

// ----------------------------------------------------------------------------
// Board frames
// ----------------------------------------------------------------------------

void LinkHost::Receive(const Frame& frame, Time now) {
  counters_.frames_received++;
  switch (frame.type) {
    case FrameType::kResultData:
      TakeNumbers(frame, true, now);
      TakeResult(frame, now);
      break;
    case FrameType::kStatus:
      TakeNumbers(frame, true, now);
      break;
    case FrameType::kRegResponse:
    case FrameType::kTraceData:
      TakeNumbers(frame, false, now);
      TakeResponseFrame(frame, now);
      break;
    default:
      return;
  }
  if (frame.link_event()) {
    counters_.link_events++;
    ResendJobs();
  }
}

// Numbers are taken only when ahead of the host's own, because a late
// frame can carry older ones
void LinkHost::TakeNumbers(const Frame& frame, bool with_last_accepted, Time now) {
  if (with_last_accepted) {
    if (SequenceAhead(frame.last_accepted(), last_accepted_)) {
      const uint16_t moved = uint16_t(frame.last_accepted() - last_accepted_);
      const size_t done = std::min<size_t>(moved, jobs_.size());
      jobs_.erase(jobs_.begin(), jobs_.begin() + long(done));
      if (send_job_ < done) {
        send_job_ = 0;
        send_chunk_ = 0;
      } else {
        send_job_ -= done;
      }
      counters_.jobs_accepted += moved;
      last_accepted_ = frame.last_accepted();
      job_deadline_ = AnyJobSent() ? now + config_.job_timeout : kNever;
    } else if (frame.last_accepted() != last_accepted_) {
      counters_.stale_numbers++;
    }
  }
  if (SequenceAhead(frame.credit_limit(), credit_limit_))
    credit_limit_ = frame.credit_limit();
  else if (frame.credit_limit() != credit_limit_)
    counters_.stale_numbers++;
}

void LinkHost::TakeResult(const Frame& frame, Time now) {
  counters_.result_frames++;
  if (!ack_due_) ack_deadline_ = now + config_.ack_delay;
  ack_due_ = true;
  const uint32_t count = uint32_t(frame.payload.size());
  const uint32_t behind = expected_offset_ - frame.offset;
  if (frame.offset != expected_offset_ && behind >= 0x80000000u) {
    counters_.result_gaps++;
    if (!gap_sent_) gap_pending_ = true;
    return;
  }
  if (behind >= count) {
    counters_.result_bytes_repeated += count;
    return;
  }
  counters_.result_bytes_repeated += behind;
  counters_.result_bytes += count - behind;
  stream_.insert(stream_.end(), frame.payload.begin() + long(behind), frame.payload.end());
  expected_offset_ += count - behind;
  gap_sent_ = false;
}

void LinkHost::TakeStream(std::vector<uint8_t>* bytes) {
  bytes->insert(bytes->end(), stream_.begin(), stream_.end());
  stream_.clear();
}

// ----------------------------------------------------------------------------
// Requests
// ----------------------------------------------------------------------------

bool LinkHost::StartRequest(const Outstanding& request, Time now) {
  if (RequestOutstanding()) return false;
  request_sequence_ = uint16_t(request_sequence_ + 1);
  request_ = request;
  request_.attempts = 0;
  request_.sent = now;
  request_.deadline = kNever;
  request_send_ = true;
  counters_.requests++;
  return true;
}

bool LinkHost::RequestRegisterRead(uint16_t address, Time now) {
  Outstanding request;
  request.kind = RequestKind::kRegisterRead;
  request.address = address;
  return StartRequest(request, now);
}

bool LinkHost::RequestRegisterWrite(uint16_t address, uint32_t data, Time now) {
  Outstanding request;
  request.kind = RequestKind::kRegisterWrite;
  request.address = address;
  request.data = data;
  return StartRequest(request, now);
}

bool LinkHost::RequestTraceRead(uint32_t first_word, unsigned words, Time now) {
  if (words == 0 || words > kTraceReadWordsMax) return false;
  Outstanding request;
  request.kind = RequestKind::kTraceRead;
  request.first_word = first_word & kTraceWordMask;
  request.words = words;
  return StartRequest(request, now);
}

void LinkHost::CancelRequest() {
  request_ = Outstanding();
  request_send_ = false;
}

void LinkHost::TakeResponseFrame(const Frame& frame, Time now) {
  const bool register_request =
      request_.kind == RequestKind::kRegisterRead || request_.kind == RequestKind::kRegisterWrite;
  bool match = frame.sequence == request_sequence_;
  if (frame.type == FrameType::kRegResponse)
    match = match && register_request && frame.register_address() == request_.address;
  else
    match = match && request_.kind == RequestKind::kTraceRead &&
            frame.trace_first_word() == request_.first_word;
  if (!match) {
    counters_.stale_responses++;

    // A stored response of an earlier process's request with this number:
    // the board would answer every resend with it, so move to the next number
    if (frame.sequence == request_sequence_ && request_.kind != RequestKind::kNone) {
      request_sequence_ = uint16_t(request_sequence_ + 1);
      request_send_ = true;
    }
    return;
  }
  response_ = Response();
  response_.kind = request_.kind;
  response_.sequence = frame.sequence;
  response_.attempts = request_.attempts;
  response_.sent = request_.sent;
  response_.received = now;
  if (frame.type == FrameType::kRegResponse) {
    response_.address = frame.register_address();
    response_.status = frame.register_status();
    response_.data = frame.field12;
  } else {
    response_.first_word = frame.trace_first_word();
    response_.words = request_.words;
    response_.trace_bytes = frame.payload;
  }
  response_ready_ = true;
  CancelRequest();
}

bool LinkHost::TakeResponse(Response* response) {
  if (!response_ready_) return false;
  *response = std::move(response_);
  response_ready_ = false;
  return true;
}

// ----------------------------------------------------------------------------
// Frames to the board
// ----------------------------------------------------------------------------

Time LinkHost::NextDeadline() const {
  Time deadline = job_deadline_;
  if (RequestOutstanding() && !request_send_) deadline = std::min(deadline, request_.deadline);
  if (ack_due_ && !gap_pending_) deadline = std::min(deadline, ack_deadline_);
  return deadline;
}

void LinkHost::Finish(Frame* frame) {
  frame->destination = config_.board_address;
  frame->source = config_.host_address;
  frame->offset = expected_offset_;
  if (gap_pending_) {
    frame->flags |= kFlagGap;
    gap_pending_ = false;
    gap_sent_ = true;
    counters_.gaps_sent++;
  }
  ack_due_ = false;
  ack_deadline_ = kNever;
  counters_.frames_sent++;
}

bool LinkHost::NextFrame(Time now, Frame* frame) {
  // Timers
  if (RequestOutstanding() && !request_send_ && now >= request_.deadline) {
    request_send_ = true;
    counters_.request_resends++;
  }
  if (job_deadline_ != kNever && now >= job_deadline_) {
    counters_.job_timeouts++;
    ResendJobs();
    job_deadline_ = now + config_.job_timeout;
  }

  // Register or trace request, the same sequence number on a resend
  if (request_send_) {
    if (request_.kind == RequestKind::kRegisterRead)
      *frame = MakeRegRead(request_sequence_, request_.address);
    else if (request_.kind == RequestKind::kRegisterWrite)
      *frame = MakeRegWrite(request_sequence_, request_.address, request_.data);
    else
      *frame = MakeTraceRead(request_sequence_, request_.first_word, request_.words);
    request_send_ = false;
    request_.attempts++;
    request_.deadline = now + config_.register_timeout;
    Finish(frame);
    return true;
  }

  // Job chunks in sequence order
  if (send_job_ < jobs_.size() && InWindow(jobs_[send_job_].sequence)) {
    HeldJob& held = jobs_[send_job_];
    *frame = MakeJobChunk(held.sequence, held.job.identifier, held.job.zlib, held.job.bytes, send_chunk_);
    counters_.job_chunks_sent++;
    counters_.job_payload_bytes_sent += frame->payload.size();
    if (send_chunk_ < held.chunks_sent)
      counters_.job_chunks_resent++;
    else
      held.chunks_sent = send_chunk_ + 1;
    if (job_deadline_ == kNever) job_deadline_ = now + config_.job_timeout;
    if (++send_chunk_ == JobChunks(held.job.bytes.size())) {
      send_job_++;
      send_chunk_ = 0;
    }
    Finish(frame);
    return true;
  }

  // Acknowledgement of every RESULT_DATA frame
  if (gap_pending_ || (ack_due_ && now >= ack_deadline_)) {
    *frame = MakeAck();
    counters_.acks_sent++;
    Finish(frame);
    return true;
  }
  return false;
}

}  // namespace talavera_host
