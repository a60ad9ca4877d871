# ============================================================================
# synth.tcl
# Yosys synthesis of the whole design for the ECP5
# ============================================================================

yosys -import

set sources $::env(FULL_SOURCES)
set top     $::env(FULL_TOP)
set output  $::env(FULL_OUT)

# BUILD_ID, the RTL key of the sources, as 16 hexadecimal digits
set build_id $::env(FULL_BUILD_ID)

# Primitive ports: the yosys black boxes, and the project's DP16KD model
# read as a black box because yosys ships DP16KD only as a simulation model
set primitives [list [exec yosys-config --datdir]/ecp5/cells_bb.v tb/models/dp16kd.sv]

yosys read_slang -D SYNTHESIS --unroll-limit 100000 {*}$primitives {*}$sources \
  --top $top --blackboxed-module DP16KD -G BUILD_ID=64'h$build_id
synth_ecp5 -nowidelut -top $top -json $output
tee -o [file dirname $output]/stat.txt stat
