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

  // One edge with rst_core_n high sets every unit's reset stage, so that
  // the reset then gives every unit a falling edge. The register file on
  // the ASIC library's gated csr_clk is reset by that edge alone. The
  // design's assertions are off until then, because the state is random.
  context_->assertOn(false);
  edge();
  context_->timeInc(1);
  core_->rst_core_n = 0;
  core_->eval();
  context_->assertOn(true);
  for (int count = 0; count < kResetEdges; count++) edge();
}

void CoreHarness::edge() {
  context_->timeInc(1);
  core_->clk_core = 1;
  core_->eval();
  context_->timeInc(1);
  core_->clk_core = 0;
  core_->eval();
}

CoreHarness::~CoreHarness() {
  if (core_) core_->final();
}

// Every SRAM macro model and DP16KD block keeps its contents in a public
// array named memory. Bits above an entry's width stay zero.
void CoreHarness::fill_memories(uint32_t seed) {
  std::mt19937 random(seed ^ 0x6D656D6Fu);
  const VerilatedScopeNameMap* scopes = context_->scopeNameMap();
  if (!scopes) return;
  for (const auto& named : *scopes) {
    VerilatedVar* memory = named.second->varFind("memory");
    if (!memory || memory->udims() != 1) continue;
    auto* bytes = static_cast<uint8_t*>(memory->datap());
    size_t entry_bytes = memory->entSize();
    size_t bits = memory->entBits();
    size_t entries = memory->unpackedRanges()[0].elements();
    for (size_t entry = 0; entry < entries; entry++)
      for (size_t b = 0; b < entry_bytes; b++) {
        size_t low = b * 8;
        uint8_t value = uint8_t(random());
        if (low >= bits) value = 0;
        else if (bits - low < 8) value &= uint8_t((1u << (bits - low)) - 1);
        bytes[entry * entry_bytes + b] = value;
      }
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
