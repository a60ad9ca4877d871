// ============================================================================
// top_lint.vlt
// Lint waivers for the top-level units
// ============================================================================
`verilator_config

// The queue-overflow assertion samples the asynchronous reset on the clock
lint_off -rule SYNCASYNCNET -file "*/sdram_controller_port.sv"
