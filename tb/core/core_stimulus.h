// ============================================================================
// core_stimulus.h
// Job sets for the core testbench
// ============================================================================
#pragma once

#include <string>
#include <vector>

#include "core_checkers.h"

namespace core_tb {

// Fault controls of the register file
constexpr uint8_t kAddressFaultArm = 0x24;
constexpr uint8_t kAddressFaultStream = 0x28;
constexpr uint32_t kFaultCompareParity = 1u << 0;
constexpr uint32_t kFaultRetryParity = 1u << 1;
constexpr uint32_t kFaultStoredParity = 1u << 2;
constexpr uint32_t kFaultEvenCorruption = 1u << 3;
constexpr uint32_t kFaultStreamFlip = 1u << 4;
constexpr uint32_t kFaultMismatch = 1u << 5;
constexpr uint32_t kFaultDisarm = 1u << 31;

// Jobs sent together after the faults are armed; the next episode starts
// when all their records have left
struct Episode {
  std::string name;
  std::vector<size_t> jobs;
  uint32_t arm = 0;
  uint32_t stream = 0;            // FAULT_STREAM: word in bits 8:0, bit in 21:16
  uint32_t rearm = 0;             // armed again once the first arm has been taken
  bool rearm_on_retry = false;    // rearm once a retry has been loaded instead
  int fault_engine = -1;          // FAULT_ENGINE for the ADLER fault, -1 to leave it
  long fault_job = -1;            // job whose first attempt must run on fault_engine
};

struct Scenario {
  std::string name;
  std::vector<Job> jobs;          // in send order
  double result_stall = 0.0;      // chance that res_ready is low in a cycle
  double job_gap = 0.0;           // chance that job_valid is held low in a cycle
  std::string cover;              // cover point the scenario must hit
  bool rates = false;             // report the rate figures
  unsigned warmup_jobs = 0;       // jobs left out of the rate window
  std::vector<Episode> episodes;  // empty: all jobs at once, no faults
  unsigned random_mismatches = 0; // mismatches armed one after another under load
  unsigned held_mismatches = 0;   // MISMATCH kept armed until this many retries
  size_t release_job = 0;         // jobs from this index wait for release_retries retries
  unsigned release_retries = 0;
  uint64_t reset_at = 0;          // core reset in mid-traffic at this cycle, 0 for none
  unsigned reset_cycles = 0;
};

// Names: lengths, classes, long_open, long_end, short_after_long, full_rate,
// result_stall, faults, retry_load, core_reset, retry_deadlock, done_burst, rate_<set>
// for each set of the frozen corpus, short_<set> for each set of the short jobs,
// short_zlib_<set> for the short jobs at the zlib lengths, and zlib_edges and
// zlib_faults and zlib_engines. formats is raw, zlib or mix (drawn per job from the seed); the
// zlib scenarios set their own formats.
Scenario build_scenario(const std::string& name, uint64_t seed, unsigned scale,
                        const std::string& formats = "raw");
std::vector<std::string> ci_scenarios();

struct CorpusSet {
  uint64_t seed = 0;
  unsigned blocks = 0;
  unsigned length = 0;
  verify_model::CorpusClass cls = verify_model::CorpusClass::Text;
};
CorpusSet corpus_set(const std::string& name,
                     const std::string& path = "tests/cases/corpus.def");

uint8_t flipped_stream_code(const Job& job, uint32_t word, uint32_t bit);

// ADLER fault: bit 0 of the trailer inverted in the next zlib first attempt
// packed by engine FAULT_ENGINE
constexpr uint8_t kAddressFaultEngine = 0x34;
constexpr uint32_t kFaultAdlerSlice = 1u << 6;
Bytes run_ending_block(uint64_t seed, size_t prefix, uint8_t fill);

}  // namespace core_tb
