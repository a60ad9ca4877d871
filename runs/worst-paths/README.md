# Ten worst paths per clock

nextpnr-ecp5 0.11.1 prints and reports one critical path per clock, so the
full run now lists the ten worst setup endpoints of every clock as well. The
place and route step writes nextpnr's own SDF (`--sdf routed.sdf`) beside its
report. The SDF holds, in picoseconds, every cell arc, clock-to-output time,
setup check and routed connection delay that nextpnr's timing analyser uses.
`flow/worst_paths.py` walks the routed netlist in topological order from
every clocked output, keeps the latest arrival per launching clock edge, and
adds the setup time and the clock routing difference (nextpnr's clk-skew step,
zero on the global network). An endpoint is a cell input pin with a setup
check. Each clock's endpoints are ranked by the delay of their worst path,
doubled for a path between opposite edges as nextpnr's fmax does, and the ten
worst are listed with their logic, routing and skew delay, the number of
cells passed through, the largest net, the placed tiles and the source lines
of the start and end cells.

`full_check.py --worst 10` (the `full-check` target) adds the lists to its
output and to `summary.txt` for every seed. The lists are checked against
nextpnr's report on every clock of every seed, in two ways:

1. The worst path of each clock must match 1000 / fmax and the summed steps
   of nextpnr's critical path for that clock within 0.05 ns.
2. Every clocked arrival time at every endpoint must match an arrival time of
   that endpoint in the report's detailed net timings within 2 ps. nextpnr
   also times paths from input pins, which the walk leaves out, so at most
   one of its arrival times per endpoint may be left over.

A disagreement prints `DISAGREES` and makes full_check exit 1 on any seed. A
missing SDF, placed netlist or detailed net timings section, an SDF line the
reader does not know, a combinational loop or a clock pin with no routed
connection stops the check with exit 2. A clock with fewer than ten endpoints
lists all of them and says how many it has.

## Options considered

The following table gives the three ways that were tried and why the SDF was
chosen.

| Option | Finding |
|---|---|
| Python `--post-route` hook | The 0.11.1 context exposes `timing_result`, `getNetinfoRouteDelay` and `getPipDelay`, but no cell delay, so logic levels cannot be timed from Python |
| Second nextpnr run on the routed JSON | Loading `placed.json` packs and places the design again. With `--no-pack --no-place --no-route` no timing analysis runs and the report holds no path |
| Own pass over the report | The detailed net timings hold arrival times at endpoints, not route delays, and there are no cell delays in the report. They serve as the check of the SDF walk instead |

Writing the SDF happens after routing and does not change the routed result.
The host logic out of context (`hif_logic`, 167 MHz, seed 1) was placed and
routed with and without `--sdf`:

| Run | clk_sys | clk_rx | clk_core | placed.json SHA-1 |
|---|---|---|---|---|
| without --sdf | 173.37 MHz | 222.47 MHz | 206.02 MHz | 694b56b04188f666b310609652d75dcd9e0805e6 |
| with --sdf | 173.37 MHz | 222.47 MHz | 206.02 MHz | 694b56b04188f666b310609652d75dcd9e0805e6 |

## Designs checked

Every clock of every design and seed below matched nextpnr's worst path to
the picosecond, and every clocked arrival time at an endpoint matched the
detailed net timings. The two-clock design has its clk_core on general
routing, so its worst clk_core path carries a 0.41 ns clock skew step on
seed 1, which the walk reproduces.

| Design | Seeds | Clocks | Endpoint arrival times compared | Largest difference from nextpnr |
|---|---|---|---|---|
| Two-clock flow test design with its LPF (`make worst-paths-plant`) | 1, 2 | 2 | 12 per seed | 0.000 ns |
| hif_logic out of context, 167 MHz | 1, 2 | 3 | 6,552 per seed | 0.000 ns |
| clocks_pnr_top (PLL, global buffers, 57 IOLOGIC) with the top LPF | 1 | 4 | 734 | 0.000 ns |
| hif_fifo at 16 by 16 bits (4 TRELLIS_DPR16X4) out of context, 167 MHz | 1 | 1 | 133 | 0.000 ns |
| verify_top, `full-pnr` seed 1 | 1 | 4 | 73,068 | 0.000 ns |

## Whole device

The whole device was placed and routed on seed 1 in a build folder of its
own by `make full-synth` and `make full-pnr FULL_SEEDS=1` at commit c7dc0f2,
which is main at 9fd63d7 with the SDF option in the recipe. Stock synthesis
gave the netlist of run d28cb2c (60,163 LUT4, 30,785 flip-flops), and place
and route took 95 minutes on a loaded machine. Run d28cb2c routed the same
netlist on seed 1 without the SDF option, and the clock figures are the same
to the last digit. full_check with `--worst 10` then took 44 s and 1.3 GB for
the seed:

    seed    exit              core               ref                rx               sys  hold  result
    1          0     54.22/50.00      311.43/25.00      241.43/125.00     133.92/125.00      0  PASS
    seed 1: $glbnet$clk_core, 10 of 60098 endpoints, worst 18.445 ns, nextpnr 18.445 ns
    seed 1: $glbnet$clk_ref$TRELLIS_IO_IN, 10 of 34 endpoints, worst 3.211 ns, nextpnr 3.211 ns
    seed 1: $glbnet$clk_sys, 10 of 12419 endpoints, worst 7.467 ns, nextpnr 7.467 ns
    seed 1: $glbnet$rgmii_rxc$TRELLIS_IO_IN, 10 of 291 endpoints, worst 4.142 ns, nextpnr 4.142 ns
    seed 1: 73068 endpoint arrival times compared with nextpnr's, 0 disagreements
    worst path lists: agree with nextpnr

The following table compares what the run record held for seed 1 before
with what the check lists now.

| Clock | Before: paths per clock | Now: endpoints listed | Worst path | Tenth path |
|---|---|---|---|---|
| clk_core | 1 | 10 of 60,098 | 18.44 ns | 17.42 ns |
| clk_sys | 1 | 10 of 12,419 | 7.47 ns | 6.86 ns |
| rgmii_rxc | 1 | 10 of 291 | 4.14 ns | 3.72 ns |
| clk_ref | 1 | 10 of 34 | 3.21 ns | 2.02 ns |

On clk_core the ten fall into three classes. Three are the tracker's retry
queue, whose flops were placed 16 tiles apart around core.retry_accept. Six
run from result assembly's push_last at (20,40) into the clock enables of
staging block RAMs up to (116,46) across the die. One is engine 1's coder.
On clk_sys, seven are the SDRAM controller's client select into the command
address registers and three are the fan-out of the sys reset bridge into
reset inputs, the worst of them led_sync at the far corner. rgmii_rxc and
clk_ref stay inside the receiver and the reset counter. The start and end
are given by their source line and placed tile, because the cell names that
synthesis derives do not show the logic. Every path has zero skew, since all
four clocks are on the global network, and the cells count includes each
carry chain stage.

The ten worst of the 60,098 clk_core endpoints are these:

| Rank | Path | Logic | Route | Cells | Start (source, tile) | End (source, tile, pin) | Largest net |
|---|---|---|---|---|---|---|---|
| 1 | 18.44 | 3.09 | 15.35 | 15 | rtl/core/tracker.sv:565 (10,18) | rtl/core/tracker.sv:565 (20,30) DI | core.retry_accept (2.32) |
| 2 | 18.41 | 3.09 | 15.31 | 15 | rtl/core/tracker.sv:565 (10,18) | rtl/core/tracker.sv:565 (21,30) DI | core.retry_accept (2.32) |
| 3 | 17.86 | 3.84 | 14.01 | 22 | rtl/core/result_assembly.sv:328 (20,40) | rtl/cells/fpga/ebr_tile.sv:44 (116,46) CEB | core.stg.groups[3].read_enable (2.57) |
| 4 | 17.85 | 3.84 | 14.01 | 22 | rtl/core/result_assembly.sv:328 (20,40) | rtl/cells/fpga/ebr_tile.sv:44 (114,46) CEB | core.stg.groups[3].read_enable (2.56) |
| 5 | 17.78 | 3.84 | 13.94 | 22 | rtl/core/result_assembly.sv:328 (20,40) | rtl/cells/fpga/ebr_tile.sv:44 (109,46) CEB | core.stg.groups[2].read_enable (2.45) |
| 6 | 17.73 | 3.09 | 14.63 | 15 | rtl/core/tracker.sv:565 (10,18) | rtl/core/tracker.sv:565 (10,18) DI | core.retry_accept (2.32) |
| 7 | 17.55 | 3.84 | 13.71 | 22 | rtl/core/result_assembly.sv:328 (20,40) | rtl/cells/fpga/ebr_tile.sv:44 (4,46) CEB | core.stg.groups[3].read_enable (2.26) |
| 8 | 17.50 | 3.84 | 13.66 | 22 | rtl/core/result_assembly.sv:328 (20,40) | rtl/cells/fpga/ebr_tile.sv:44 (105,46) CEB | core.res.push_data_LUT4_Z_12_D_LUT4_Z_1_D[0] (2.02) |
| 9 | 17.48 | 3.84 | 13.63 | 22 | rtl/core/result_assembly.sv:328 (20,40) | rtl/cells/fpga/ebr_tile.sv:44 (111,46) CEB | core.stg.groups[2].read_enable (2.15) |
| 10 | 17.42 | 4.10 | 13.32 | 18 | rtl/core/engine_coder.sv:203 (36,13) | rtl/core/engine_coder.sv:331 (15,9) DI | core.eng[1].engine.pack_expanded (2.37) |

The ten worst of the 12,419 clk_sys endpoints are these:

| Rank | Path | Logic | Route | Cells | Start (source, tile) | End (source, tile, pin) | Largest net |
|---|---|---|---|---|---|---|---|
| 1 | 7.47 | 0.86 | 6.61 | 1 | rtl/top/resets.sv:69 (22,54) | rtl/top/verify_top.sv:489 (113,13) LSR | reset_generator.sys_bridge.meta_TRELLIS_FF_DI_Q_LUT4_D_Z (4.64) |
| 2 | 7.20 | 1.29 | 5.90 | 5 | rtl/top/sdram_controller.sv:194 (107,54) | rtl/top/sdram_controller.sv:194 (108,54) CE | sdram.client[0] (1.41) |
| 3 | 7.20 | 1.47 | 5.72 | 6 | rtl/top/sdram_controller.sv:194 (107,54) | - (105,48) DI | sdram.client[0] (1.41) |
| 4 | 7.03 | 1.29 | 5.73 | 5 | rtl/top/sdram_controller.sv:194 (107,54) | rtl/top/sdram_controller.sv:194 (107,50) CE | sdram.client[0] (1.41) |
| 5 | 6.98 | 1.29 | 5.69 | 5 | rtl/top/sdram_controller.sv:194 (107,54) | rtl/top/sdram_controller.sv:194 (110,51) CE | sdram.client[0] (1.41) |
| 6 | 6.98 | 1.29 | 5.69 | 5 | rtl/top/sdram_controller.sv:194 (107,54) | rtl/top/sdram_controller.sv:194 (110,51) CE | sdram.client[0] (1.41) |
| 7 | 6.97 | 1.29 | 5.67 | 5 | rtl/top/sdram_controller.sv:194 (107,54) | rtl/top/sdram_controller.sv:194 (107,53) CE | sdram.client[0] (1.41) |
| 8 | 6.95 | 0.86 | 6.09 | 1 | rtl/top/resets.sv:69 (22,54) | rtl/top/sdram_controller.sv:370 (105,26) LSR | reset_generator.sys_bridge.meta_TRELLIS_FF_DI_Q_LUT4_D_Z (4.13) |
| 9 | 6.95 | 0.86 | 6.09 | 1 | rtl/top/resets.sv:69 (22,54) | rtl/top/sdram_controller.sv:370 (105,26) LSR | reset_generator.sys_bridge.meta_TRELLIS_FF_DI_Q_LUT4_D_Z (4.13) |
| 10 | 6.86 | 1.29 | 5.57 | 5 | rtl/top/sdram_controller.sv:194 (107,54) | rtl/top/sdram_controller.sv:194 (107,48) CE | sdram.client[0] (1.41) |

The ten worst of the 291 rgmii_rxc endpoints are these:

| Rank | Path | Logic | Route | Cells | Start (source, tile) | End (source, tile, pin) | Largest net |
|---|---|---|---|---|---|---|---|
| 1 | 4.14 | 1.48 | 2.67 | 6 | rtl/top/hif_async_fifo.sv:53 (6,68) | rtl/top/rgmii_rx.sv:51 (5,68) DI | host.logic_block.receiver.state_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_D[2] (0.85) |
| 2 | 4.13 | 1.30 | 2.83 | 5 | rtl/top/hif_async_fifo.sv:53 (6,68) | rtl/top/rgmii_rx.sv:51 (3,67) CE | host.logic_block.receiver.state_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_D[2] (0.85) |
| 3 | 4.07 | 1.12 | 2.95 | 4 | rtl/top/rgmii_rx.sv:51 (7,65) | rtl/top/rgmii_rx.sv:51 (4,65) DI | host.logic_block.receiver.control_fall_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_A_B_LUT4_B_Z_LUT4_Z_13_C_LUT4_D_Z_LUT4_Z_C[3] (1.01) |
| 4 | 3.95 | 1.30 | 2.66 | 5 | rtl/top/hif_async_fifo.sv:53 (6,68) | rtl/top/rgmii_rx.sv:51 (2,67) DI | host.logic_block.receiver.state_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_D[2] (0.85) |
| 5 | 3.90 | 1.30 | 2.60 | 5 | rtl/top/hif_async_fifo.sv:53 (6,68) | rtl/top/rgmii_rx.sv:51 (5,65) DI | host.logic_block.receiver.state_LUT4_C_Z_TRELLIS_FF_CE_Q_LUT4_Z_D_LUT4_Z_D_LUT4_Z_1_D[2] (0.85) |
| 6 | 3.81 | 1.12 | 2.69 | 4 | rtl/top/rgmii_rx.sv:33 (5,64) | rtl/top/rgmii_rx.sv:51 (7,66) DI | host.logic_block.receiver.control_fall_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_A_B_LUT4_B_Z_LUT4_Z_13_C_LUT4_D_Z_LUT4_Z_A[1] (0.91) |
| 7 | 3.80 | 1.12 | 2.69 | 4 | rtl/top/rgmii_rx.sv:33 (5,64) | rtl/top/rgmii_rx.sv:51 (5,67) DI | host.logic_block.receiver.control_fall_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_A_B_LUT4_B_Z_LUT4_Z_13_C_LUT4_D_Z_LUT4_Z_A[1] (0.91) |
| 8 | 3.79 | 1.12 | 2.67 | 4 | rtl/top/rgmii_rx.sv:33 (5,64) | rtl/top/rgmii_rx.sv:51 (5,65) DI | host.logic_block.receiver.control_fall_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_A_B_LUT4_B_Z_LUT4_Z_13_C_LUT4_D_Z_LUT4_Z_A[1] (0.91) |
| 9 | 3.74 | 1.12 | 2.62 | 4 | rtl/top/rgmii_rx.sv:51 (6,65) | rtl/top/rgmii_rx.sv:51 (7,65) DI | host.logic_block.receiver.control_fall_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_A_B_LUT4_B_Z_LUT4_Z_13_B_LUT4_C_Z[3] (0.72) |
| 10 | 3.72 | 1.12 | 2.60 | 4 | rtl/top/rgmii_rx.sv:33 (5,63) | rtl/top/rgmii_rx.sv:51 (7,66) DI | host.logic_block.receiver.control_fall_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_A_B_LUT4_B_Z_LUT4_Z_13_C_LUT4_D_Z_LUT4_Z_D[1] (0.79) |

The ten worst of the 34 clk_ref endpoints are these:

| Rank | Path | Logic | Route | Cells | Start (source, tile) | End (source, tile, pin) | Largest net |
|---|---|---|---|---|---|---|---|
| 1 | 3.21 | 1.65 | 1.56 | 18 | rtl/top/resets.sv:35 (30,6) | rtl/top/resets.sv:35 (28,7) DI | reset_generator.hold_TRELLIS_FF_Q_DI_LUT4_Z_D[1] (0.78) |
| 2 | 2.73 | 0.40 | 2.33 | 0 | rtl/top/resets.sv:35 (28,7) | rtl/top/resets.sv:35 (28,51) M | reset_generator.hold[16] (2.33) |
| 3 | 2.22 | 1.44 | 0.78 | 16 | rtl/top/resets.sv:35 (30,6) | rtl/top/resets.sv:35 (32,5) DI | reset_generator.hold_TRELLIS_FF_Q_DI_LUT4_Z_D_CCU2C_S0_CIN_CCU2C_COUT_S1_LUT4_Z_D (0.66) |
| 4 | 2.19 | 1.41 | 0.78 | 15 | rtl/top/resets.sv:35 (30,6) | rtl/top/resets.sv:35 (32,5) DI | reset_generator.hold_TRELLIS_FF_Q_DI_LUT4_Z_D_CCU2C_S0_CIN_CCU2C_COUT_S1_LUT4_Z_D (0.66) |
| 5 | 2.16 | 1.38 | 0.78 | 14 | rtl/top/resets.sv:35 (30,6) | rtl/top/resets.sv:35 (31,5) DI | reset_generator.hold_TRELLIS_FF_Q_DI_LUT4_Z_D_CCU2C_S0_CIN_CCU2C_COUT_S1_LUT4_Z_D (0.66) |
| 6 | 2.14 | 1.36 | 0.78 | 13 | rtl/top/resets.sv:35 (30,6) | rtl/top/resets.sv:35 (31,5) DI | reset_generator.hold_TRELLIS_FF_Q_DI_LUT4_Z_D_CCU2C_S0_CIN_CCU2C_COUT_S1_LUT4_Z_D (0.66) |
| 7 | 2.08 | 1.30 | 0.78 | 11 | rtl/top/resets.sv:35 (30,6) | rtl/top/resets.sv:35 (31,5) DI | reset_generator.hold_TRELLIS_FF_Q_DI_LUT4_Z_D_CCU2C_S0_CIN_CCU2C_COUT_S1_LUT4_Z_D (0.66) |
| 8 | 2.05 | 1.27 | 0.78 | 10 | rtl/top/resets.sv:35 (30,6) | rtl/top/resets.sv:35 (31,5) DI | reset_generator.hold_TRELLIS_FF_Q_DI_LUT4_Z_D_CCU2C_S0_CIN_CCU2C_COUT_S1_LUT4_Z_D (0.66) |
| 9 | 2.03 | 1.25 | 0.78 | 9 | rtl/top/resets.sv:35 (30,6) | rtl/top/resets.sv:35 (31,5) DI | reset_generator.hold_TRELLIS_FF_Q_DI_LUT4_Z_D_CCU2C_S0_CIN_CCU2C_COUT_S1_LUT4_Z_D (0.66) |
| 10 | 2.02 | 1.32 | 0.70 | 12 | rtl/top/resets.sv:35 (30,6) | rtl/top/resets.sv:35 (31,5) DI | reset_generator.hold_TRELLIS_FF_Q_DI_LUT4_Z_D_CCU2C_S0_CIN_CCU2C_COUT_S1_LUT4_Z_D (0.66) |

## Planted faults

`make worst-paths-plant` runs in CI in about 7 s. It places and routes the
two-clock design on seeds 1 and 2, requires full_check to pass with the
lists, and then plants four faults in copies of seed 1, each of which must
fail with its own message. `make full-check-plant` plants the same four in
copies of the whole device's seed 1 after its four floorplan faults. The
following table gives the results of both.

| Fault | Message | Two-clock design | Whole device, seed 1 |
|---|---|---|---|
| Last route of nextpnr's critical path 1 ns longer in the SDF | `DISAGREES ... nextpnr's fmax gives` | caught (clk_sys, 1.780 against 0.780 ns) | caught (clk_ref, 4.211 against 3.211 ns) |
| SDF removed | `routed.sdf missing` | caught | caught |
| Conditional IOPATH line added to the SDF | `unparsed line` | caught | caught (line 841,256) |
| Detailed net timings removed from the report | `no detailed_net_timings section` | caught | caught |

## Not checked

Only seed 1 of the whole device was routed. Seed 3 was started beside it and
stopped before routing finished, to keep to the machine's share. Hold paths
are not listed, nor paths between clocks, whose worst path per clock pair is
already bounded by the crossing check. Paths from input pins and to output
pins are not walked. An endpoint is a cell pin, so the bits of one bus can
fill the list (six of the ten clk_core endpoints are clock enables of block
RAMs driven by one register). The method depends on the SDF that nextpnr
0.11.1 writes and on its timing model, including the clk-skew step, and any
change of either shows as a disagreement rather than a wrong list.

The SDRAM link check in full_check reads the detailed net timings as routed
delays, but they hold arrival times at the sink, so each link figure already
contains the driving flop's clock-to-output time (0.40 ns), and the check
adds it again. The link figures are therefore high by that amount, which
errs on the safe side. The check was left as it is.
