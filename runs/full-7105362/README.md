# Full-size run, commit 7105362

First full-size run of the rebuilt decoder (groups by stream word, an exit
table ahead of a one-select symbol loop, a copy loop on the head item) with
the host interface and the SDRAM controller held in their regions by the
pre-place script. The run is `make full-run` from a clean worktree of
7105362: stock synthesis (`flow/synth.tcl`, `synth_ecp5 -nowidelut`, 6
minutes), nextpnr-ecp5 0.11 with the static placer on seeds 1 to 4 side by
side, no allow-fail option, then `full-check` and `full-pack`. Every seed
finished; the whole run took 70 minutes.

## Figures

| Seed | clk_core (50) | clk_sys (125) | rgmii_rxc (125) | Hold violations | Result |
|---|---|---|---|---|---|
| 1 (committed) | 47.51 MHz | 128.77 MHz | 161.76 MHz | 0 | fail |
| 2 | 48.08 MHz | 131.54 MHz | 198.14 MHz | 0 | fail |
| 3 | 49.85 MHz | 132.93 MHz | 164.50 MHz | 0 | fail |
| 4 | 46.38 MHz | 108.90 MHz | 163.37 MHz | 0 | fail |

Against run 97a2b5b the core clock rose from 18.87 to 47.51 MHz on the
committed seed, and clk_sys from 113.68 to 128.77 MHz. No seed meets every
clock. Every crossing stayed within its 8 ns bound (worst 3.43 ns, sys to
rx, seed 3), and the bitstream of seed 1 packed.

Synthesis gave 63,301 LUT4, 4,577 CCU2C, 30,845 flip-flops, 327
TRELLIS_DPR16X4 and 136 DP16KD. Utilization of seed 1:

    TRELLIS_COMB       78734 of   83640   (94%)
    TRELLIS_FF         30725 of   83640
    TRELLIS_RAMW         327 of   10455
    DP16KD               136 of     208
    IOLOGIC               68 of     224

The picture (placement.png) colours the units: decoder red, engines orange,
tracker purple, host green, staging blue, SDRAM yellow, trace grey.

## Core clock

The decoder is no longer the worst path. On all four seeds the core clock
ends in result assembly, from an unregistered output of a compressed FIFO
block RAM through the masked CRC-32 of up to eight bytes to the CRC state
and the staged word:

    Info:   clk-to-q  4.10  4.10 Source core.cfq[2].fifo.ram...tile.ram.DOA1
    Info:    routing  1.14  5.24 Net core.fifo_read_data[129] (19,22) -> (21,23)
    ...
    Info: 7.34 ns logic, 13.71 ns routing
    ERROR: Max frequency for clock '$glbnet$clk_core': 47.51 MHz (FAIL at 50.00 MHz)

The path is 20.1 to 21.6 ns on the four seeds, 4.1 ns of it the block RAM's
clock-to-out. Commit 1054239 registers the returned words before the CRC-32
and the packing, and the next run carries it. Because nextpnr reports one
path per clock, the paths behind this one are not known from this run; seed
3's figure of 49.85 MHz bounds them from below on that seed.

## clk_sys

Seeds 1 to 3 meet 125 MHz. Seed 4 misses on a trace path, from an
unregistered output of the trace FIFO's block RAM at (31,70) across the die
to the trace write port's link register at (91,48):

    clk-to-q 4.26  trace_buffer.memory.0.3          (31,70)
    routing  1.58                                   -> (31,48)
    routing  2.86  trace_write_port.write_data ...  (31,48) -> (91,48)
    ERROR: Max frequency for clock '$glbnet$clk_sys': 108.90 MHz (FAIL at 125.00 MHz)

The trace FIFO's read data must be registered by the block RAM before it
crosses to the SDRAM side, as the ring paths already are.

The full check lists 448 host-to-SDRAM connections in 28 nets per seed. On
each seed one or two nets exceed 8 ns in its own estimate (route plus 4.55
ns assumed for clock-to-out and setup; seed 1: `sdram_link[0].word` 8.19 ns,
`link_read_data` 8.17 ns), while nextpnr's routed timing of the same seeds
passes 125 MHz, so the estimate's fixed allowance is larger than the cells'
real delays. Both nets are single-stage links across about 57 tile columns.

## Not checked by this run

The paths behind the worst one on each clock, and the host regions' effect
on clk_core (the host region takes the left edge beside the tracker).
