# ============================================================================
# chip_reset.def
# Replay self-test window opened by the chip reset
# ============================================================================

# Steps as in window.def. No run restart, so the window starts at the chip
# reset and the log names no run.

seed        23
chip_reset  40
ready       toggle 10
gap         20
jobs        6 mix mixed 1 4096
poll        CORE_STATUS 2
jobs        4 random zlib 3000 4096
wait        taken 8
fault       STORED_PARITY
ready       stretches 50 50
wait        idle
read        STORED
end         100
