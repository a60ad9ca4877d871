// ============================================================================
// replay.vlt
// Replay build settings
// ============================================================================
`verilator_config

// Block RAM contents reachable from C++, for random start contents
public_flat_rw -module "DP16KD" -var "memory"
