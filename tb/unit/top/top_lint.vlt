// ============================================================================
// top_lint.vlt
// Lint waivers for the top-level units
// ============================================================================
`verilator_config

// The queue-overflow, flag and compare assertions sample the asynchronous reset on
// the clock
lint_off -rule SYNCASYNCNET -file "*/sdram_controller_port.sv"
lint_off -rule SYNCASYNCNET -file "*/sdram_controller.sv"
lint_off -rule SYNCASYNCNET -file "*/trace_fifo.sv"

// Counters cleared both by the unit's reset and by a window start use the
// reset as a synchronous clear, so the clear costs no logic
lint_off -rule SYNCASYNCNET -file "*/trace_capture.sv"
lint_off -rule SYNCASYNCNET -file "*/trace_writer.sv"
