# ============================================================================
# synth_quick.tcl
# Reduced-effort whole-design synthesis for CI
# ============================================================================

# The steps of synth_ecp5 -nowidelut without the SAT-based share pass, and
# with ABC9's &mfs and closing &verify left out. On the whole core these take
# about three quarters of the run time, and the netlist grows by about 2% of
# LUTs. Full-size runs use synth.tcl, the stock flow.

yosys -import

set sources $::env(FULL_SOURCES)
set top     $::env(FULL_TOP)
set output  $::env(FULL_OUT)

# BUILD_ID, the RTL key of the sources, as 16 hexadecimal digits
set build_id $::env(FULL_BUILD_ID)

set primitives [list [exec yosys-config --datdir]/ecp5/cells_bb.v tb/models/dp16kd.sv]

yosys read_slang -D SYNTHESIS --unroll-limit 100000 {*}$primitives {*}$sources \
  --top $top --blackboxed-module DP16KD -G BUILD_ID=64'h$build_id

synth_ecp5 -nowidelut -top $top -run begin:coarse

# Coarse stage without share
yosys proc -latches warn
check
flatten
tribuf -logic
deminout
opt_expr
opt_clean
check
opt -nodffe -nosdff
fsm
opt
wreduce
peepopt
opt_clean
techmap -map +/cmp2lut.v -D LUT_WIDTH=4
opt_expr
opt_clean
alumacc
opt
memory -nomap
opt_clean

synth_ecp5 -nowidelut -top $top -run map_ram:map_luts

# LUT mapping with the short ABC9 script
check -latchonly -assert
techmap -map +/lattice/latches_map.v
abc9 -maxlut 4 -W 300 -exe flow/decoder/abc_fast.sh -script {+&scorr;&sweep;&dc2;&dch,-f,-r;&ps;&if,-W,300,-v}
clean

synth_ecp5 -nowidelut -top $top -run map_cells:
write_json $output
tee -o [file dirname $output]/stat.txt stat
