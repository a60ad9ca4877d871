// ============================================================================
// replay.vlt
// Replay build settings
// ============================================================================
`verilator_config

// SRAM and block RAM contents reachable from C++, for random start contents
public_flat_rw -module "*" -var "memory"
