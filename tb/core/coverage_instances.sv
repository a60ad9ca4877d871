// ============================================================================
// coverage_instances.sv
// Per-instance coverage write bound into --binary benches
// ============================================================================

// Bound into the top module named by COVERAGE_TOP in coverage builds only,
// so the bench sources and their CI builds stay as they are
module coverage_instances;

  import "DPI-C" function void coverage_per_instance();

  initial coverage_per_instance();

endmodule

bind `COVERAGE_TOP coverage_instances coverage_instances ();
