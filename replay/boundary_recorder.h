// ============================================================================
// boundary_recorder.h
// Recorder of the core boundary for generated windows
// ============================================================================
#pragma once

#include <cstdint>
#include <vector>

#include "core_harness.h"
#include "trace_record.h"

namespace replay {

// What the chip's recorder sees in one core cycle
struct BoundarySample {
  bool core_in_reset = true;
  bool job_valid = false;
  uint64_t job_data = 0;
  bool csr_request = false;
  bool csr_write = false;
  uint8_t csr_address = 0;
  uint32_t csr_write_data = 0;
  bool res_ready = false;
  bool record_end = false;
  GrantTap grant;
  CompletionTap completion;
  RetryTap retry;
};

// Records of one window in the order trace capture writes them, so a result
// port span comes in its last cycle
class BoundaryRecorder {
 public:
  // The next observed cycle is cycle 0 of a new window
  void restart(unsigned run, uint32_t build_id_low);
  void observe(const BoundarySample& sample);

  bool open() const { return open_; }
  uint64_t cycle() const { return cycle_; }
  const std::vector<Record>& records() const { return records_; }

 private:
  void span(const BoundarySample& sample);

  std::vector<Record> records_;
  bool open_ = false;
  bool starting_ = false;
  unsigned run_ = 0;
  uint32_t build_id_low_ = 0;
  uint64_t cycle_ = 0;

  BoundarySample previous_;

  bool span_open_ = false;
  uint64_t span_start_ = 0;
  uint32_t span_ready_ = 0;
  uint32_t span_ends_ = 0;
  bool ready_reference_ = false;
};

}  // namespace replay
