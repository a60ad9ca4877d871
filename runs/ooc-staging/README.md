# Staging out of context at 67 MHz

Staging (module `staging`: the writer crossbar with its six engine ports, reader 0 and the
compare, reader 1 and the 32 banks on the FPGA cell library) was synthesized with
`synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --85k --package CABGA381
--speed 8 --out-of-context --placer static --freq 67` on seeds 1, 2 and 3, two at a time.
`make staging-ooc` repeats the third run. Figures are read from the nextpnr logs.

## Runs

Run 1 is the first lint-clean RTL. Each group's round-robin grant was combinational and
drove the 6-to-1 word multiplexer directly, and the winner went through a write register
before the bank write. The slot-pending check therefore covered the holding registers and
the write registers.

Run 2 registers the grant instead. The multiplexer selects come from flops, the bank write
is made straight from the multiplexer in the cycle after the grant, and the write register
is gone. The grant register takes the write register's cycle, so the latency from a taken
word to a read that sees it does not change (at most 6 cycles). A word is now pending only
while its holding register is full, so the pending check lost the write-register term that
formed the worst path of run 1, seed 2.

Run 3 adds the reset rule of the ports: a flop that is low in reset and in the first cycle
after it gates stage_ready and read1_accept. It also tightens the crossbar's assertions,
which synthesis leaves out. The change in LUT count is within the noise of the mapper.

| Run | LUT4 | TRELLIS_FF | DP16KD | Seed 1 | Seed 2 | Seed 3 |
|-----|-----:|-----------:|-------:|-------:|-------:|-------:|
| 1   | 3171 | 1643       | 32     | 81.04 MHz | 83.74 MHz | 82.43 MHz |
| 2   | 3092 | 1323       | 32     | 88.56 MHz | 88.10 MHz | 94.83 MHz |
| 3   | 3087 | 1324       | 32     | 93.57 MHz | 92.70 MHz | 87.32 MHz |

Synthesized alone, the crossbar went from 2208 to 1894 LUT4 between the runs. A plain
one-hot 6-to-1 multiplexer of 77 bits maps onto 385 LUT4 under `-nowidelut`, so the four
per-group multiplexers account for about 1540 of them.

## Worst paths

Run 1, seed 2 (11.94 ns), from the crossbar's write-register slot to a bank address:

    Info:   clk-to-q  0.40  0.40 Source crossbar.write_slot_TRELLIS_FF_Q_8.Q
    Info:      logic  0.18  7.72 Source compare.read_enable_LUT4_Z.F
    Info:    routing  2.01 11.77 Net groups[3].read_address[8] (83,47) -> (116,46)
    Info:      setup  0.17 11.94 Source groups[3].banks[4].ram.lanes_together.array.columns[0].rows[0].tile.ram.ADB11
    Info: 2.73 ns logic, 9.21 ns routing

Run 1, seeds 1 and 3, run 2, every seed, and run 3, seeds 1 and 3, from a bank output
through the group multiplexer and the parity tree to reader 1's parity flag (run 2, seed 1,
11.29 ns):

    Info:   clk-to-q  4.26  4.26 Source groups[3].banks[1].ram.lanes_together.array.columns[0].rows[0].tile.ram.DOB5
    Info:    routing  0.97  5.24 Net group_read_data[230] (71,82) -> (69,83)
    Info:      setup  0.00 11.29 Source read1_parity_error_TRELLIS_FF_Q.DI
    Info: 5.70 ns logic, 5.59 ns routing

Run 3, seed 2 (10.79 ns), from a crossbar holding register through the slot-pending check
and reader 0's read decision to a bank address:

    Info:   clk-to-q  0.40  0.40 Source stage_ready_LUT4_Z_3_D_TRELLIS_FF_Q.Q
    Info:      logic  0.18  6.03 Source compare.read_enable_LUT4_Z.F
    Info:    routing  2.59 10.61 Net groups[2].read_address[7] (63,21) -> (102,22)
    Info:      setup  0.17 10.79 Source groups[2].banks[4].ram.lanes_together.array.columns[0].rows[0].tile.ram.ADB10
    Info: 2.19 ns logic, 8.60 ns routing

The worst of run 3 (seed 3, 11.45 ns) leaves 3.5 ns of slack at 67 MHz. The block RAM clock-to-output time
(4.26 ns) is over a third of that path, so registering the group word before the parity
tree would be the next step if the figure were needed.

## Not checked

nextpnr prints one critical path per clock, so the slack of the crossbar's word multiplexer
in runs 2 and 3 is known only to be above the figures in the table. Hold time is not reported out of context. The
assertions are left out of synthesis by defining `SYNTHESIS`. The LUT count (3092) is above
the requirements' estimate of 2,000 for staging, and the design was neither padded nor cut
to meet it.

## Rerun on release 1.1

Staging was run again at commit 9fd63d7, whose RTL is that of release 1.1
(d28cb2c), with `make staging-ooc` (stock `synth_ecp5 -nowidelut`,
nextpnr-ecp5 `--out-of-context --placer static --freq 67`, seeds 1 to 3).
The seed 1 figure is the one first given, without a record, when the common
frequency check was planted.

| Run | Commit  | LUT4  | CCU2C | FF    | EBR | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|-----|---------|-------|-------|-------|-----|--------------|--------------|--------------|
| 4   | 9fd63d7 | 3,148 | 42    | 1,366 | 32  | 91.89        | 89.98        | 92.57        |

The placed unit takes 3,278 TRELLIS_COMB cells.
