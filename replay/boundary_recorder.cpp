// ============================================================================
// boundary_recorder.cpp
// Recorder of the core boundary for generated windows
// ============================================================================
#include "boundary_recorder.h"

namespace replay {

void BoundaryRecorder::restart(unsigned run, uint32_t build_id_low) {
  records_.clear();
  starting_ = true;
  run_ = run;
  build_id_low_ = build_id_low;
}

void BoundaryRecorder::observe(const BoundarySample& s) {
  if (starting_) {
    starting_ = false;
    open_ = true;
    cycle_ = 0;
    span_open_ = false;
    ready_reference_ = s.res_ready;
    Record start = make_record(0, kEventWindowStart);
    start.bytes[7] = uint8_t(run_);
    start.bytes[8] = uint8_t((s.core_in_reset ? 1 : 0) | (s.res_ready ? 2 : 0));
    start.set_word(12, build_id_low_);
    records_.push_back(start);
  } else if (open_) {
    cycle_++;
  }
  if (!open_) {
    previous_ = s;
    return;
  }

  // Core reset, after cycle 0 whose level the window start carries
  if (cycle_ > 0 && s.core_in_reset != previous_.core_in_reset) {
    Record r = make_record(cycle_, kEventCoreReset);
    r.bytes[7] = s.core_in_reset ? 1 : 0;
    records_.push_back(r);
  }

  // Rises of the job port and the register request
  if (s.job_valid && !previous_.job_valid) {
    Record r = make_record(cycle_, kEventJob);
    r.set_word(8, uint32_t(s.job_data >> 16));
    r.set_half(12, uint16_t((s.job_data & 0x1FFF) | (((s.job_data >> 48) & 1) << 15)));
    records_.push_back(r);
  }
  if (s.csr_request && !previous_.csr_request) {
    Record r = make_record(cycle_, kEventRegister);
    r.bytes[7] = s.csr_write ? 1 : 0;
    r.bytes[8] = s.csr_address;
    r.set_word(12, s.csr_write_data);
    records_.push_back(r);
  }

  span(s);

  // Taps, in the formats of table 9.3
  if (s.grant.valid) {
    Record r = make_record(cycle_, kEventGrant);
    r.bytes[7] = uint8_t((s.grant.entry & 15) | ((s.grant.engine & 7) << 4));
    r.set_word(8, s.grant.job_id);
    r.set_half(14, uint16_t(s.grant.sequence));
    records_.push_back(r);
  }
  if (s.completion.valid) {
    Record r = make_record(cycle_, kEventCompletion);
    r.bytes[7] = uint8_t((s.completion.entry & 15) | ((s.completion.engine & 7) << 4));
    r.set_word(8, s.completion.job_id);
    r.bytes[12] = uint8_t(s.completion.code);
    r.bytes[13] = uint8_t((s.completion.stored ? 0x10 : 0) | (s.completion.expanded ? 0x20 : 0));
    records_.push_back(r);
  }
  if (s.retry.valid) {
    Record r = make_record(cycle_, kEventRetry);
    r.bytes[7] = uint8_t((s.retry.entry & 15) | ((s.retry.engine & 7) << 4));
    r.set_word(8, s.retry.job_id);
    r.bytes[12] = uint8_t(s.retry.code);
    r.bytes[13] = uint8_t(s.retry.target & 15);
    records_.push_back(r);
  }

  previous_ = s;
}

// A span opens on a res_ready value other than the one the last span closed
// with, or on a record end, and its record is sent in its 32nd cycle
void BoundaryRecorder::span(const BoundarySample& s) {
  if (!span_open_ && (s.res_ready != ready_reference_ || s.record_end)) {
    span_open_ = true;
    span_start_ = cycle_;
    span_ready_ = 0;
    span_ends_ = 0;
  }
  if (!span_open_) return;
  unsigned bit = unsigned(cycle_ - span_start_);
  if (s.res_ready) span_ready_ |= 1u << bit;
  if (s.record_end) span_ends_ |= 1u << bit;
  if (bit == kSpanCycles - 1) {
    Record r = make_record(span_start_, kEventResultPort);
    r.set_word(8, span_ready_);
    r.set_word(12, span_ends_);
    records_.push_back(r);
    span_open_ = false;
    ready_reference_ = s.res_ready;
  }
}

}  // namespace replay
