# SDRAM pin timing in the chip testbench

The SDRAM budget of the specification (interface timing budgets) gives
clk_sdram a window of 3.5 to 5.7 ns after clk_sys, while the chip testbench
captured reads for any read return delay from 1.0 to 6.1 ns (runs/top-tests)
and did not check the command, address, DQM and write data pins at the
device at all. The two disagreed because the testbench had no FPGA output
delay, no spread of it and no input register aperture. The SDRAM model now
carries the figures of the budget's table of figures (tCO 2.0 to 3.4 ns,
t_board 0.5 ns, s 0.6 ns, tSU_in and tH_in 0.5 and 1.0 ns, tIS and tIH 1.5 and
0.8 ns, all assumed), checks tIS and tIH at the device clock edge, and narrows
its valid read window by the capture aperture.

    make sdram-pins      # CI: fast corner passes, clk_sdram at 2.0 and 6.75 ns fail
    make sdram-sweep     # outside CI: 198 smoke runs, 3 min 7 s with 4 at a time

Both ran from a clean export of 0483818 (make BUILD=... sdram-sweep
sdram-pins), the Verilator build included. The sweep runs the smoke test
(6 jobs) at each point with a 300 us limit, and a point passes when the test
passes.

## Sweep

The first sweep removes every board figure (+sdram_ideal) and moves the
whole read round trip r, as the testbench had it before. The other two keep
the figures at the slow corner (clock pin 3.9 ns, r = 4.4 ns) and at the
fast corner (2.5 ns, r = 3.0 ns) and move clk_sdram, through a shift of the
model's clock pin that stands for a PLL phase change.

| Sweep                  | Swept | Passes           | Calculation    | First failures outside                        |
|------------------------|-------|------------------|----------------|-----------------------------------------------|
| no board, no aperture  | r     | 1.1 to 6.1 ns    | 1.0 to 6.1 ns  | records lost at 1.0 and 6.2 ns                |
| slow corner            | φ     | 2.2 to 5.7 ns    | 2.1 to 5.7 ns  | setup at 2.0 ns, records lost at 2.1 and 5.8 ns, hold at 6.7 ns |
| fast corner            | φ     | 3.6 to 6.6 ns    | 3.5 to 6.6 ns  | records lost at 3.5 ns, hold at 6.7 ns        |

    slow       2000  fail 8 0
    slow       2100  fail 0 0
    slow       2200  pass 0 0
    slow       5700  pass 0 0
    slow       5800  fail 0 0
    fast       6700  fail 8 0
    [153200] SDRAM CHECK FAILED: command/address/DQM hold: changed 700 ps after the clock edge, tIH is 800

The columns of the sweep lines are the point in ps, the result, the printed
pin violations (at most 4 per check) and the record failures. A read outside
its window corrupts the stream, so the failing points lose all 6 records
rather than fail one. The command checks pass at 2.1 and 6.6 ns, where the
margin is exactly zero, while a read at zero margin fails because the sample
and the change of data fall in one time step. With that, every window agrees
with the calculation to the 0.1 ns step, and both corners together pass from
3.6 to 5.7 ns against the budget's 3.5 to 5.7 ns. The PLL setting of 4.5 ns
sits 0.9 ns above the lower end and 1.2 ns below the upper end.

## Plants

make sdram-pins runs the smoke test with clk_sdram at 2.0 ns and at 6.75 ns
and needs each of the four input checks to fail:

    [157900] SDRAM CHECK FAILED: command/address/DQM setup: settled 1400 ps before the clock edge, tIS is 1500
    [104149900] SDRAM CHECK FAILED: write data setup: settled 1400 ps before the clock edge, tIS is 1500
    [154650] SDRAM CHECK FAILED: command/address/DQM hold: changed 650 ps after the clock edge, tIH is 800
    [104154650] SDRAM CHECK FAILED: write data hold: changed 650 ps after the clock edge, tIH is 800

## Chip tests

At 0483818 the eight system-sim tests report 0 SDRAM violations with the
board figures at the slow corner, which is the default. smoke, rx_reset,
link_loss and line_rate pass. short, core_reset, full_reset and lost_result
fail with the same record failures before and after the model change (byte
18 of a record differs from the model's by one, for example job 0000010c: 06
against 05), so they do not come from the SDRAM pins.

## Not checked

The model drives no tHZ or tLZ, so the bus turnaround margins of the budget
are not checked in simulation. Every pin other than the clock moves by the
same delay in the testbench, and s is applied as an uncertainty window on the
device checks rather than as a skew between pins. All figures are assumed,
and nothing was measured on a board. The netlist smoke test was not rerun
with the new model.
