// ============================================================================
// core_lint.vlt
// Lint waivers for the whole-core check
// ============================================================================
`verilator_config

// The package also serves engines, trace capture and testbenches
lint_off -rule UNUSEDPARAM -file "*/verify_pkg.sv"

// The decoder takes fields wider than it uses and chains array elements in
// one always_comb, with the same waivers as its own lint
lint_off -rule UNUSEDSIGNAL -file "*/decoder*.sv"
lint_off -rule UNUSEDPARAM -file "*/decoder*.sv"
lint_off -rule ALWCOMBORDER -file "*/decoder*.sv"
