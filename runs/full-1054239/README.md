# Full-size run, commit 1054239

Second run of the rebuilt decoder. Against run 7105362 it carries the
result-assembly register of 1054239 (returned payload words registered
before the CRC-32) and the SDRAM controller end's registered valid outputs
of 0a97986. It is `make full-run` from a clean worktree of 1054239: stock
synthesis (`flow/synth.tcl`, 6 minutes, 63,254 LUT4, 4,586 CCU2C, 30,921
flip-flops, 327 TRELLIS_DPR16X4, 136 DP16KD), nextpnr-ecp5 0.11 with the
static placer on seeds 1 to 4 side by side, no allow-fail option. The
machine also ran a second full-size run and the netlist synthesis at the
same time, so routing took 60 to 90 minutes a seed.

## Figures

| Seed | clk_core (50) | clk_sys (125) | rgmii_rxc (125) | Hold violations | Result |
|---|---|---|---|---|---|
| 1 (committed) | 64.16 MHz | 123.43 MHz | 182.15 MHz | 0 | fail (clk_sys) |
| 2 | 57.56 MHz | 133.89 MHz | 219.54 MHz | 0 | pass |
| 3 | 63.16 MHz | 139.61 MHz | 210.75 MHz | 0 | pass |
| 4 | 60.02 MHz | 132.03 MHz | 179.82 MHz | 0 | pass |

The core clock is met on every seed, 15% to 28% above 50 MHz, after the
result-assembly register. Seeds 2, 3 and 4 meet every clock, but the
committed seed 1 misses clk_sys by 1.3%, so the sign-off rule (the committed
seed and one other) is not met by this run. Every crossing stayed within its
8 ns bound (worst 3.65 ns, core to sys, seed 1), both regions held their
units (at most 56 SDRAM cells pushed out, 9 tiles at most), and every SDRAM
link connection is flop to flop, worst 5.26 ns (seed 4). Utilization of
seed 1 is 78,693 of 83,640 TRELLIS_COMB cells (94%).

The figures above are from `flow/full_check.py` of e2be2af, run on all four
seeds after the make target's own check.
The check of 1054239 itself failed seed 2 on its SDRAM link estimate (9.00
ns for `sdram_link[0].word`), because it added the largest clock-to-out of
any critical path, a block RAM's, to every link route. Commit e2be2af takes
the flip-flop figures instead, which the flop-to-flop rule makes the right
ones; nextpnr's own routed timing of seed 2 passes 125 MHz.

## Core clock

The worst core paths are now routing on the right half of the device, where
staging's block RAMs are placed among the SDRAM controller's columns:

    seed 1: result assembly (22,18) -> staging bank (114,46), 15.59 ns, 13 LUTs, 12.27 ns routing
    seed 2: staging reader 1 fault flag (12,30) -> staging bank (120,46), 17.37 ns
    seed 4: engine 1 done flag (19,61) -> tracker trace register (32,61), 16.66 ns

## clk_sys

The committed seed ends inside the SDRAM controller, from the command
register to the clock enable of the address pins, six LUTs in the
controller's region with 6.27 ns of routing:

    Info:   clk-to-q  0.40  0.40 Source sdram.pin_we_n_..._TRELLIS_FF_Q.Q
    Info: 1.84 ns logic, 6.27 ns routing
    ERROR: Max frequency for clock '$glbnet$clk_sys': 123.43 MHz (FAIL at 125.00 MHz)

The region is shared with core logic at 94% of the logic cells, which is
where the routing goes. Seed 2's worst clk_sys path is the trace FIFO's
block RAM output to the trace link (7.47 ns, met), the path that failed seed
4 of run 7105362. The next run carries the trace FIFO's registered read word
(6f55d7e) and the exit table in bands (2051f67), which takes about 3,000
LUT4 out of the decoder.

## Seed 3

While seed 3 was routing, a `make full-check-plant` started for another
check asked make for the same seed, and a second nextpnr wrote into seed 3's
folder for about a minute before it was stopped. The first process went on
to the end and wrote its report, configuration and status (0), but the
start of its log was overwritten, so the log of seed 3 is incomplete; its
figures come from the report and the lines the process printed at its end.
