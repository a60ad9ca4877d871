// ============================================================================
// top_lint.vlt
// Lint waivers for the top-level units
// ============================================================================
`verilator_config

// The queue-overflow and flag assertions sample the asynchronous reset on
// the clock
lint_off -rule SYNCASYNCNET -file "*/sdram_controller_port.sv"
lint_off -rule SYNCASYNCNET -file "*/sdram_controller.sv"
