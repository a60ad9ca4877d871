# ============================================================================
# netlist.tcl
# Synthesized netlist of verify_top for the chip bench
# ============================================================================

yosys -import

set sources $::env(SYSTEM_SOURCES)
set output  $::env(SYSTEM_NETLIST)

# The bench's shortened parameters, so that the netlist boots in the same
# simulated time as the RTL
set parameters [list -G MDC_HALF=4 -G MDIO_POLL_CYCLES=4000 -G PHY_RESET_CYCLES=250 \
  -G RX_RELEASE_CYCLES=1024 -G SDRAM_INIT_CYCLES=12600 -G RESET_HOLD_BITS=4 -G RING_BYTES=65536 \
  -G BUILD_ID=64'h$::env(SYSTEM_BUILD_ID)]

set primitives [list [exec yosys-config --datdir]/ecp5/cells_bb.v tb/models/dp16kd.sv]

yosys read_slang -D SYNTHESIS --unroll-limit 100000 {*}$primitives {*}$sources \
  --top verify_top {*}$parameters --blackboxed-module DP16KD
synth_ecp5 -nowidelut -top verify_top
tee -o [file dirname $output]/stat.txt stat
write_verilog -noattr $output
