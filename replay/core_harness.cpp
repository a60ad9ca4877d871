// ============================================================================
// core_harness.cpp
// verify_core on the FPGA cells, cycle by cycle
// ============================================================================
#include "core_harness.h"

#include <cstring>
#include <random>

#include "Vverify_core.h"
#include "verilated.h"
#include "verilated_syms.h"

namespace replay {

CoreHarness::CoreHarness(uint32_t seed, MemoryStart memories) {
  context_ = std::make_unique<VerilatedContext>();
  context_->randReset(2);
  context_->randSeed(int(seed & 0x7FFFFFFF) | 1);
  // Design assertions are counted, and the run goes on to its verdict
  context_->fatalOnError(false);
  context_->errorLimit(1 << 30);
  core_ = std::make_unique<Vverify_core>(context_.get(), "verify_core");

  // Time 0 runs the initial blocks
  core_->clk_core = 0;
  core_->rst_core_n = 1;
  core_->job_valid = 0;
  core_->res_ready = 0;
  core_->csr_request = 0;
  core_->eval();
  if (memories == MemoryStart::Random) fill_memories(seed);

  // A unit's reset stage that starts low from its random value gives that
  // unit no falling edge, so its flops are only cleared at a clock edge.
  // The core is therefore held in reset for a few edges before cycle 0, as
  // it is on the board for longer.
  context_->timeInc(1);
  core_->rst_core_n = 0;
  core_->eval();
  for (int edge = 0; edge < kResetEdges; edge++) {
    context_->timeInc(1);
    core_->clk_core = 1;
    core_->eval();
    context_->timeInc(1);
    core_->clk_core = 0;
    core_->eval();
  }
}

CoreHarness::~CoreHarness() {
  if (core_) core_->final();
}

// Every DP16KD block keeps its contents in the public array "memory"
void CoreHarness::fill_memories(uint32_t seed) {
  std::mt19937 random(seed ^ 0x6D656D6Fu);
  const VerilatedScopeNameMap* scopes = context_->scopeNameMap();
  if (!scopes) return;
  for (const auto& named : *scopes) {
    const VerilatedScope* scope = named.second;
    VerilatedVar* memory = scope->varFind("memory");
    if (!memory || memory->vltype() != VLVT_UINT8 || memory->udims() != 1) continue;
    auto* bits = static_cast<uint8_t*>(memory->datap());
    int count = memory->unpackedRanges()[0].elements();
    for (int i = 0; i < count; i++) bits[i] = uint8_t(random() & 1);
    memories_filled_++;
  }
}

CoreOutputs CoreHarness::begin_cycle(const CoreInputs& in) {
  context_->timeInc(1);
  core_->clk_core = 0;
  core_->rst_core_n = in.rst_core_n;
  core_->job_valid = in.job_valid;
  core_->job_data = in.job_data;
  core_->res_ready = in.res_ready;
  core_->csr_request = in.csr_request;
  core_->csr_write = in.csr_write;
  core_->csr_address = in.csr_address;
  core_->csr_write_data = in.csr_write_data;
  core_->eval();

  CoreOutputs out;
  out.job_ready = core_->job_ready;
  out.res_valid = core_->res_valid;
  out.res_last = core_->res_last;
  out.res_abort = core_->res_abort;
  out.res_data = core_->res_data;
  out.csr_phase = core_->csr_phase;
  out.csr_ack = core_->csr_ack;
  out.csr_error = core_->csr_error;
  out.csr_read_data = core_->csr_read_data;
  out.grant.valid = core_->trace_grant_valid;
  out.grant.entry = core_->trace_grant_entry;
  out.grant.engine = core_->trace_grant_engine;
  out.grant.job_id = core_->trace_grant_job_id;
  out.grant.sequence = core_->trace_grant_sequence;
  out.completion.valid = core_->trace_complete_valid;
  out.completion.entry = core_->trace_complete_entry;
  out.completion.engine = core_->trace_complete_engine;
  out.completion.job_id = core_->trace_complete_job_id;
  out.completion.code = core_->trace_complete_code;
  out.completion.stored = core_->trace_complete_stored;
  out.completion.expanded = core_->trace_complete_expanded;
  out.retry.valid = core_->trace_retry_valid;
  out.retry.entry = core_->trace_retry_entry;
  out.retry.engine = core_->trace_retry_engine;
  out.retry.job_id = core_->trace_retry_job_id;
  out.retry.code = core_->trace_retry_code;
  out.retry.target = core_->trace_retry_target;
  out.entries_used = core_->entries_used;
  out.core_busy = core_->core_busy;
  return out;
}

void CoreHarness::end_cycle() {
  context_->timeInc(1);
  core_->clk_core = 1;
  core_->eval();
  cycles_++;
}

int CoreHarness::design_errors() const { return context_->errorCount(); }

}  // namespace replay
