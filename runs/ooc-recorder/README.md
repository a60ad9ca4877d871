# Trace capture and trace writer, out-of-context timing

Trace capture with the boundary recorder (`trace_capture`, clk_core) and the
trace writer that stops at the end of the region (`trace_writer`, clk_sys)
were each synthesized with `synth_ecp5 -nowidelut` and placed and routed
with `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context
--placer static`, seeds 1 and 2 side by side (`make top-trace-ooc`), at
67 MHz for the capture and 167 MHz for the writer, a third faster than
their clocks. The trace FIFO holds the only crossing and was not timed
alone; its block RAM and Gray pointers are as in release 2.0.

## Result

Both units met their frequencies on both seeds at the first run.

    Info: 3.75 ns logic, 8.30 ns routing
    Info: Max frequency for clock 'clk_core': 82.94 MHz (PASS at 67.00 MHz)    (capture, seed 1)
    Info: 3.75 ns logic, 7.91 ns routing
    Info: Max frequency for clock 'clk_core': 85.76 MHz (PASS at 67.00 MHz)    (capture, seed 2)
    Info: 1.12 ns logic, 2.90 ns routing
    Info: Max frequency for clock 'clk_sys': 249.25 MHz (PASS at 167.00 MHz)   (writer, seed 1)
    Info: 1.12 ns logic, 3.10 ns routing
    Info: Max frequency for clock 'clk_sys': 237.02 MHz (PASS at 167.00 MHz)   (writer, seed 2)

The capture's worst path on seed 1 starts at a holding place's register
and runs through the completion queue's fit test, with its distributed RAM
read, the drop decision and the carry chain of the free-place count. The writer's worst path runs from
the registered restart flag through the batch choice to a clock enable.

| Unit          | TRELLIS_COMB | TRELLIS_FF | RAMW | Release 2.0 COMB | Seed 1 Fmax | Seed 2 Fmax |
|---------------|--------------|------------|------|------------------|-------------|-------------|
| trace_capture | 776          | 529        | 15   | 373              | 82.94 MHz   | 85.76 MHz   |
| trace_writer  | 302          | 118        | 0    | 262              | 249.25 MHz  | 237.02 MHz  |

The release 2.0 figures are those of the same synthesis and packing of the
units as they were at e313e6d, and were not placed. The capture's 15
TRELLIS_RAMW and 90 of its TRELLIS_COMB are the completion queue. Two
earlier forms of the capture were packed and not placed: one with a 48-bit
cycle in every holding place packed 1,164 TRELLIS_COMB, and one without the
synchronous clear of its cycle and free-place counts 853.

## Not checked

Only two seeds were run, and the units were timed without the chip's
placement regions. The whole chip with these units has not been placed and
routed; `make ci-pack` of the CI synthesis reports 76,368 TRELLIS_COMB
against 75,967 at e313e6d.

## Records-dropped wait

Trace capture now holds a records-dropped record while the result port span
that was open at its first drop is still open (specification, section 16).
Both units were timed again with `make top-trace-ooc` on main at 9f4e816,
which carries the REGISTER record's byte address, and on the same RTL with
the wait (11d678b), seeds 1 and 2 each, on a machine shared with other runs.

    Info: Max frequency for clock 'clk_core': 80.40 MHz (PASS at 67.00 MHz)    (capture at 9f4e816, seed 1)
    Info: Max frequency for clock 'clk_core': 84.39 MHz (PASS at 67.00 MHz)    (capture at 9f4e816, seed 2)
    Info: Max frequency for clock 'clk_core': 75.41 MHz (PASS at 67.00 MHz)    (capture with the wait, seed 1)
    Info: Max frequency for clock 'clk_core': 82.84 MHz (PASS at 67.00 MHz)    (capture with the wait, seed 2)

The worst path on seed 1 is of the same class as before, from a holding
place's register through the fit test and the drop decision into the carry
chain of the free-place count. The wait adds two terms to the record choice
and does not lie on it. The writer is unchanged and gave the same figures.

| Unit          | RTL           | TRELLIS_COMB | TRELLIS_FF | Seed 1 Fmax | Seed 2 Fmax |
|---------------|---------------|--------------|------------|-------------|-------------|
| trace_capture | 9f4e816       | 770          | 525        | 80.40 MHz   | 84.39 MHz   |
| trace_capture | with the wait | 796          | 525        | 75.41 MHz   | 82.84 MHz   |
| trace_writer  | both          | 302          | 118        | 249.25 MHz  | 237.02 MHz  |

The whole design in `make ci-pack` packs 76,410 TRELLIS_COMB with the wait
against 76,376 at 9f4e816, both 91% of the device and below the 76,948 of
the 92% rule. The chip was not placed and routed with the wait.
