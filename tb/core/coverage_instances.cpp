// ============================================================================
// coverage_instances.cpp
// Per-instance coverage file for --binary benches
// ============================================================================
#include "verilated.h"
#include "verilated_cov.h"

// Verilator's own write adds up the points of every instance of a module, so
// a port connection could not be judged on the instance it feeds
extern "C" void coverage_per_instance() {
  Verilated::threadContextp()->coveragep()->forcePerInstance(true);
}
