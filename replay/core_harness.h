// ============================================================================
// core_harness.h
// verify_core on the FPGA cells, cycle by cycle
// ============================================================================
#pragma once

#include <cstdint>
#include <memory>
#include <string>

class Vverify_core;
class VerilatedContext;

namespace replay {

struct CoreInputs {
  bool rst_core_n = false;
  bool job_valid = false;
  uint64_t job_data = 0;
  bool res_ready = false;
  bool csr_request = false;
  bool csr_write = false;
  uint8_t csr_address = 0;
  uint32_t csr_write_data = 0;
};

struct GrantTap {
  bool valid = false;
  unsigned entry = 0, engine = 0, sequence = 0;
  uint32_t job_id = 0;
};

struct CompletionTap {
  bool valid = false;
  unsigned entry = 0, engine = 0, code = 0;
  uint32_t job_id = 0;
  bool stored = false, expanded = false;
};

struct RetryTap {
  bool valid = false;
  unsigned entry = 0, engine = 0, code = 0, target = 0;
  uint32_t job_id = 0;
};

// Outputs as they stand in a cycle, after its inputs are applied
struct CoreOutputs {
  bool job_ready = false;
  bool res_valid = false, res_last = false, res_abort = false;
  uint64_t res_data = 0;
  bool csr_phase = false, csr_ack = false, csr_error = false;
  uint32_t csr_read_data = 0;
  GrantTap grant;
  CompletionTap completion;
  RetryTap retry;
  unsigned entries_used = 0;
  bool core_busy = false;
};

enum class MemoryStart { Model, Random };

// Clock edges with the core in reset before cycle 0, after one edge with
// rst_core_n high
constexpr int kResetEdges = 4;

// Flops and variables without a reset take random values from the seed
// (Verilator --x-initial unique with random reset). The DP16KD model loads
// its INITVAL contents, zero, at time 0, and MemoryStart::Random overwrites
// every memory array with random bits from the same seed.
class CoreHarness {
 public:
  CoreHarness(uint32_t seed, MemoryStart memories);
  ~CoreHarness();

  // Inputs of the cycle, set after the edge that begins it
  CoreOutputs begin_cycle(const CoreInputs& inputs);
  // The clk_core edge that ends the cycle
  void end_cycle();

  int design_errors() const;
  size_t memories_filled() const { return memories_filled_; }
  uint64_t cycles() const { return cycles_; }

 private:
  void fill_memories(uint32_t seed);
  void edge();

  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vverify_core> core_;
  size_t memories_filled_ = 0;
  uint64_t cycles_ = 0;
};

}  // namespace replay
