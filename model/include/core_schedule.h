// ============================================================================
// core_schedule.h
// Cycle-level scheduling model of the verify core
// ============================================================================
#pragma once

#include <cstdint>
#include <vector>

namespace verify_model {

struct ScheduleJob {
  unsigned length = 0;
  unsigned stream_bytes = 0;   // bytes written to the compressed FIFO
  bool expanded = false;
  unsigned decode_cycles = 0;
  unsigned end_cycle = 0;      // decoder end cycle from start_valid, at least F when decoded
  bool zlib = false;           // zlib framing: later verdict, n + 11 bytes when stored
};

struct ScheduleConfig {
  unsigned job_port_bytes = 8;     // per cycle
  unsigned result_port_bytes = 8;  // per cycle
  unsigned engine_flush = 2;       // last byte to done event
  unsigned record_header = 32;
  unsigned record_offer = 1;       // queue push to result assembly, registered offer
  unsigned record_done = 1;        // last record word to entry and half free, registered
};

struct ScheduleResult {
  uint64_t cycles = 0;             // first job beat to last record word
  uint64_t window_start = 0;       // all engines busy
  uint64_t window_end = 0;         // last job loaded
  uint64_t window_bytes = 0;       // source bytes taken by engines in the window
  uint64_t window_stalls = 0;      // engine stall cycles in the window
  uint64_t window_stall_entry = 0;
  uint64_t window_stall_half = 0;
  uint64_t window_idle = 0;        // engine cycles with no job loaded
  uint64_t stalls = 0;             // whole run
  uint64_t source_bytes = 0;
  uint64_t decoder_busy = 0;       // window, cycles inside a job's decoder occupancy
  uint64_t result_words = 0;       // window
  uint64_t result_words_all = 0;   // whole run
  uint64_t result_blocked = 0;     // window, cycles a record word waited for its memory port
  double entries_mean = 0;         // window
  unsigned entries_max = 0;
  double halves_mean = 0;          // compressed FIFO halves held per engine, window
  unsigned halves_max = 0;
  unsigned ready_max = 0;          // streams waiting for the decoder
  uint64_t grant_wait_max = 0;     // done event to grant decision
  uint64_t latency_max = 0;        // job start to record end
  std::vector<uint64_t> start_cycles;    // decoder start_valid per job, 0 when not decoded
  std::vector<uint64_t> verdict_cycles;  // decoder verdict per job, 0 when not decoded
  std::vector<uint64_t> done_cycles;     // engine done event per job
  std::vector<uint64_t> record_cycles;   // first record word per job
  std::vector<uint64_t> release_cycles;  // entry and half free again per job
};

ScheduleResult run_schedule(const std::vector<ScheduleJob>& jobs,
                            const ScheduleConfig& config = ScheduleConfig());

}  // namespace verify_model
