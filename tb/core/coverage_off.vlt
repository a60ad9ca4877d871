// ============================================================================
// coverage_off.vlt
// Line coverage limited to the RTL
// ============================================================================

`verilator_config

// Instrumenting the benches themselves changes the order in which Verilator
// runs their processes, and tb_control then fails on compare parity plans
coverage_off -file "tb/*"
