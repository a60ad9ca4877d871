# Receiver preamble, prefetch flags and SDRAM bus turnaround

Three changes on top of commit ce1ec3f: the RGMII receiver takes a frame
that starts with its SFD (3a5249e), the transmitter's prefetch FIFO keeps
its occupancy flags off the pop's long path (4b4f4ac, comment in f2d6cd1),
and the chip bench's SDRAM model drives the bus turnaround and checks it
(201ae5f, alignment in c265265). Figures marked
"before" are from ce1ec3f, built from a clean export in a separate build
folder, and figures marked "after" are from the commits named.

## Receiver preamble

rgmii_rx left IDLE only on a 0x55 byte, so a frame whose first byte was the
SFD (0xD5) stayed in IDLE and was lost without a marker. IDLE and PREAMBLE
now share one decision: 0xD5 starts the frame, 0x55 moves to PREAMBLE, and
any other byte moves PREAMBLE to DISCARD and leaves IDLE in IDLE, as before.

The host bench test `preamble` sends a 1500 to 2900-byte job and a register
write after 0, 1 and 7 preamble bytes, each with the next sequence number so
that a lost job does not drop the next, then a register write behind
0x55 0x55 0x12 0xD5, which must be neither executed nor counted. On the
receiver of ce1ec3f it fails on the zero-byte case only:

    [194612000] CHECK FAILED: core received 0 jobs, expected 1
    [354988000] CHECK FAILED: no response for register 1005
    [354988000] CHECK FAILED: register write after 0 preamble bytes
    FAIL preamble (3 checks failed)

host-plant now plants the old rule (SFD taken only in PREAMBLE) and sees the
same failure. The broken-preamble check was seen to fail once, by hand, with
PREAMBLE's move to DISCARD removed:

    [129956000] CHECK FAILED: register written by a frame with a broken preamble

## Prefetch FIFO flags

On seed 2 of run bca1f23, clk_sys failed at 124.18 MHz on a path that starts
at a flop of the prefetch FIFO, passes the fetch gate and a 1.39 ns route
across the host region, and returns through six LUTs to the FIFO's has_data
flop:

    Info:    routing  1.39  3.16 Net host.logic_block.frame_tx.prefetch.fetch (27,37) -> (25,25)
    Info:      setup  0.00  8.05 Source host.logic_block.frame_tx.prefetch.fetch_LUT4_Z_D_TRELLIS_FF_Q.DI
    Info: 1.84 ns logic, 6.22 ns routing

has_data was the test stored_next != 0, where stored_next is the count
chosen by the fetch from the count and its two neighbours, so the fetch
drove a 10-bit multiplexer and a zero test. has_data and a new one-word flag
are now taken from each other and from a compare of the held count with 2,
which does not depend on the fetch. Both flags equal the old definitions in
every cycle, and a simulation assertion in hif_fifo checks this against the
count (seen to fail once with the compare planted as `stored == 3`: host-sim
basic stops on "occupancy flags differ from the stored count 2").

net_depth.py beside this file counts the LUT levels behind a net in the
synthesized hif_logic (`make host-ooc` synthesis):

| Net                        | Deepest path after it, ce1ec3f | 4b4f4ac |
|----------------------------|--------------------------------|---------|
| frame_tx.prefetch.fetch    | 5 LUT levels, into has_data    | 2 LUT levels; has_data no longer uses the net |

hif_logic timed alone at 167 MHz, seeds 1 and 2 side by side (`make
host-ooc`, nextpnr-ecp5 --placer static --out-of-context):

| Run                      | Seed | clk_sys    | clk_rx     | clk_core   |
|--------------------------|------|------------|------------|------------|
| before, ce1ec3f          | 1    | 166.42 MHz (fail) | 235.79 MHz | 209.12 MHz |
| before, ce1ec3f          | 2    | 179.44 MHz | 212.72 MHz | 198.29 MHz |
| receiver change only     | 2    | 170.65 MHz | 210.79 MHz | 213.13 MHz |
| after, 4b4f4ac           | 1    | 173.37 MHz | 222.47 MHz | 206.02 MHz |
| after, 4b4f4ac           | 2    | 169.52 MHz | 238.72 MHz | 178.57 MHz |

The prefetch path is not the worst clk_sys path of any of these runs, so
they do not measure it. The worst paths are the receive synchronizer through
frame_rx's frame_good logic (before, seed 1, 6.01 ns), choose into the
register status (before, seed 2, 5.57 ns), read_done into the register
status (after, seed 1, 5.77 ns) and trace_wrapped into the ring read port's
command count (after, seed 2, 5.90 ns). Routing is three quarters of each,
and seed 2 moved by 10 MHz with changes that touch neither path. The
committed seed of ce1ec3f misses 167 MHz, where the record of 5f53e0a
(runs/ooc-host) gave 167.76 MHz.

The transmitter is cycle-identical, and the chip bench gives the same line
rates before and after:

| Test (system-sim, system-long) | ce1ec3f                      | 4b4f4ac and bench of this record |
|--------------------------------|------------------------------|----------------------------------|
| line_rate, 24 jobs             | 118.66 MB/s jobs, 115.69 results | 118.66, 115.69 MB/s          |
| line_rate_long, 300 jobs       | 118.69 MB/s jobs, 119.56 results | 118.69, 119.56 MB/s          |

## SDRAM bus turnaround

The model released DQ at tOH after the edge of a read's last word and drove
from the edge before its first, with no tHZ or tLZ, and nothing compared
its drive with the FPGA's. It now drives an unknown word from tLZ (1.0 ns,
assumed) after the edge before the first word and from tOH after the edge of
the last word, and releases the bus at tHZ (5.4 ns, assumed). The FPGA's DQ
output enable is read from the release registers of the pin cells and moved
to the pins by the output delay less the return trace, widened by the pin
spread. Any clock in which both drive fails the run. The model reports the
smallest gap seen each way:

    sdram: DQ turnaround, FPGA drives 4500 ps at least after the device releases, device 45900 ps after the FPGA, 0 conflicts

| Gap (slow corner unless noted)       | Model of ce1ec3f         | Model of this record | Calculated (specification) |
|--------------------------------------|--------------------------|----------------------|----------------------------|
| device release to FPGA drive         | 7.4 ns, calculated, not checked | 4.5 ns, both corners, smoke to line_rate_long | 4.2 ns |
| FPGA release to device drive         | not checked              | 45.9 ns in every test | 20.6 ns at a read right after a write |

The check is seen to fail in two places. In system-checkers a scripted WRITE
four clocks after a READ is caught and one five clocks after is clean (6.6
ns gap, the script drives data half a clock ahead of the edge):

    [111376000] SDRAM CHECK FAILED: DQ driven by the FPGA and the device at once, clock 13922
    CAUGHT SDRAM WRITE four clocks after READ (bus turnaround): 1 failures raised

`make system-turnaround-plant` (outside CI) builds the chip bench with the
controller's READ_TO_WRITE cut from 5 to 4, and the smoke test fails:

    [105266800] SDRAM CHECK FAILED: DQ driven by the FPGA and the device at once, clock 13140
    [105272400] SDRAM CHECK FAILED: write data setup: settled 500 ps before the clock edge, tIS is 1500

The model of ce1ec3f fails the same plant, but only on the write data setup
check, because it passes its own release of the bus through the input
checks as a change of the data pins. The read after a write was never
closer than 45.9 ns in these tests, so the calculated 20.6 ns case is not
reached in simulation.

## Runs

These targets pass on commits c265265 and f2d6cd1, which differ in one
comment: host-lint, host-sim (15 of 15), host-plant (4 of 4), top-lint,
top-chip-sim, top-chip-plant, top-xprop and its two plants, system-checkers,
system-sim (8 of 8), system-plant, sdram-pins and docs-check. system-long (3
of 3) passed on c265265, and system-turnaround-plant and sdram-sweep on
201ae5f, which differs from c265265 in whitespace. host-ooc was run on seeds
1 and 2 as in the table above. sdram-sweep gives the windows of table 12.3
of the specification unchanged:

    window ideal  1100 to 6100 ps
    window slow   2200 to 5700 ps
    window fast   3600 to 6600 ps

## Not checked

No full-size place and route was run on these changes, so the clk_sys path
of bca1f23 seed 2 is shown only by its logic depth. The netlist bench reads
the FPGA's DQ enable from pin 0's release register by its netlist name, and
that build (system-netlist, about 25 minutes) was not run. Verilator has two
states, so the model's unknown word reads as zero there, and the four-state
bench (top-xprop) uses its own reduced SDRAM model without tHZ and tLZ.
