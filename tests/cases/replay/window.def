# ============================================================================
# window.def
# Traffic plan of the replay self-test window
# ============================================================================

# Steps run in order, and a wait step holds the plan until its condition
# holds. Jobs, register accesses and the res_ready pattern then go on in the
# background. Register addresses are word addresses in the core page.
#
#   chip_reset CYCLES                 core held by the chip reset
#   ready high | low | toggle PERCENT | stretches LOW HIGH
#   gap PERCENT                       chance of an idle cycle before a header
#   jobs COUNT SET FORMAT MIN MAX     corpus set, raw, zlib or mixed, lengths
#   read ADDRESS, poll ADDRESS COUNT, write ADDRESS VALUE
#   fault NAME [VALUE]                FAULT_STREAM or FAULT_ENGINE first
#   wait records N | taken N | cycles N | idle
#   restart CYCLES                    run restart, released CYCLES into the window
#   core_reset ROUND_TRIPS [after_record CYCLES]
#   resend                            jobs cut off by the last core reset
#   end CYCLES

seed        11
chip_reset  20

# Run before the window, so that memories and flops without a reset hold
# its data when the window starts
ready       toggle 25
gap         10
jobs        10 mix mixed 64 4096
fault       MISMATCH
wait        records 10
wait        idle

# Window
restart     14
ready       high
gap         5
jobs        12 text mixed 1 4096
poll        CORE_STATUS 3
write       JOB_QUERY 0x4a16cc89
read        JOB_STATUS
wait        taken 6
ready       low
wait        cycles 1500
ready       toggle 40
jobs        10 repetitive zlib 200 4096
fault       STREAM_FLIP 0x00030011
read        0x040
wait        records 8
ready       stretches 300 700
fault       ADLER 4
jobs        8 mix zlib 1000 4096
wait        records 14
ready       high
fault       MISMATCH
jobs        6 random mixed 8 3000
jobs        8 text mixed 1 24
read        FAULT_ARM

# Core reset alone in the middle of traffic, 6 cycles after a record end so
# that the record is flushed before it reaches the log
wait        taken 40
core_reset  2 after_record 6
read        CORE_ID
resend
jobs        10 mix mixed 1 4096
ready       toggle 15
poll        JOBS_IN 2
wait        idle
read        RECORDS_OUT
wait        idle
end         200
