# SDRAM read-after-write turnaround

The chip bench's SDRAM model has checked the DQ turnaround since 201ae5f
(runs/link-fixes), but its least gap from the FPGA's release to the
device's drive, 45.9 ns, was never tied to a spacing of commands, and it was
read as a read-after-write case that no test reached. The controller cannot
put a READ closer than 4 clocks after a WRITE: the read command is taken in
the idle cycle after the last WRITE, and a row hit gives its first column
cycle 3 cycles later (table 11.3 of the specification). At 4 clocks the bus
is idle for (4 + 1)T + 4.6 ns = 44.6 ns by calculation, and the bench's slow
corner gives 45.9 ns, so the figure was the shortest case all along. The
unit bench ran on a simpler device model with no tLZ or tHZ, whose only bus
check compared the bus with its own word, and the four-state chip bench used
a reduced device with no timing checks at all.

The chip bench's model now runs in Icarus as well as Verilator. Words are
held in an open-addressed table, read data in an 8-entry ring by clock, and
the pin windows of both kinds in one queue, because Icarus takes neither
associative arrays nor queues as arguments. The model also keeps the
spacing in clocks between column commands of the two kinds and the latest
DQ gap each way. The unit bench (tb_sdram) and the four-state bench
(tb_xprop) run this model, and tb_xprop's own device is gone. The
older unit model stays in tb/unit/top for the trace bench alone.

The unit bench opens with six directed cases. Each presents a read command
together with a write, so the controller takes the read in the first idle
cycle after the write, and checks the spacing against the controller's
command cycles and the least spacing of the I/O budget. The refresh case
starts the write 8 cycles before the refresh falls due. The chip bench's
new test sdram_turnaround sends stored records with short jobs between them
and must see a ring READ 4 clocks after a ring WRITE.

## Results

Commit f15c4ce, `make top-sdram-sim`:

    turnaround READ after WRITE, same bank and row        4 clocks, 4 expected, 1 allowed; DQ idle 46.5 ns
    turnaround READ after WRITE, other bank, row open     4 clocks, 4 expected, 1 allowed; DQ idle 46.5 ns
    turnaround READ after WRITE, other bank, closed       5 clocks, 5 expected, 1 allowed; DQ idle 54.5 ns
    turnaround READ after WRITE, same bank, other row     7 clocks, 7 expected, 1 allowed; DQ idle 70.5 ns
    turnaround READ after WRITE, refresh between         18 clocks, 18 expected, 1 allowed; DQ idle 158.5 ns
    turnaround WRITE after READ, same bank and row        5 clocks, 5 expected, 5 allowed; DQ idle 5.1 ns
    saturated: 57602 words in 498160000, 462.5 MB/s
    PASS sdram

`make system-sim`, test sdram_turnaround (slow corner):

    ring READ after a ring WRITE at 4 clocks at least (12 at 4), after a trace WRITE at 44 (0 at 4); DQ idle 45.9 ns at least before read data
    sdram: DQ turnaround, FPGA drives 4500 ps at least after the device releases, device 45900 ps after the FPGA, 0 conflicts
    sdram: WRITE 5 clocks at least after a READ, READ 4 clocks at least after a WRITE

`make top-xprop`:

    tb_xprop: 3 records in 4 result frames, 120 SDRAM writes and 128 reads, 1 MDIO reads
    tb_xprop: 106462 samples in 8521 clk_sys cycles after reset, 0 unknown
    sdram: DQ turnaround, FPGA drives 924500 ps at least after the device releases, device 93900 ps after the FPGA, 0 conflicts

The table compares the state of main at 9fd63d7 with f15c4ce. The
calculated idle times are those of table 11.8 of the specification. The run
times were taken side by side on one loaded machine, 9fd63d7 from a clean
export, and are only good for comparison.

| Check                                  | 9fd63d7                              | f15c4ce                                         |
|----------------------------------------|--------------------------------------|-------------------------------------------------|
| Unit bench device model                | own model, no tLZ or tHZ             | chip bench's model, board 0.5 ns each way       |
| READ after WRITE, row open             | not aimed at, not measured           | 4 clocks, 46.5 ns (calculated 44.6)             |
| READ after WRITE, bank closed          | not aimed at                         | 5 clocks, 54.5 ns (52.6)                        |
| READ after WRITE, other row            | not aimed at                         | 7 clocks, 70.5 ns (68.6)                        |
| READ after WRITE, refresh between      | not aimed at                         | 18 clocks, 158.5 ns (156.6)                     |
| WRITE after READ, unit bench           | not aimed at                         | 5 clocks, 5.1 ns (4.2)                          |
| Chip bench, ring READ after ring WRITE | 45.9 ns least, spacing not known     | 4 clocks asserted, 12 times, 45.9 ns            |
| Chip bench, ring READ after trace WRITE| not measured                         | 44 clocks least, not at 4                       |
| Four-state bench SDRAM                 | reduced device, no timing checks     | chip bench's model, 0 failures, 0 conflicts     |
| top-sdram-sim run time                 | 81 s                                 | 95 s                                            |
| top-xprop run time                     | 38 s                                 | 41 s                                            |

## Planted faults

`make top-sdram-turnaround-plant` (CI) runs the six cases alone on three
controller copies:

    write-after-read  (READ_TO_WRITE 4):      [16807000] SDRAM CHECK FAILED: DQ driven by the FPGA and the device at once, clock 2100
    read-after-write  (DQ never released):    [11478000] SDRAM CHECK FAILED: DQ driven by the FPGA and the device at once, clock 1434
    idle-after-write  (no take after a write): CHECK FAILED tb 11732000: READ after WRITE, same bank and row: 5 clocks, the controller's shortest is 4

No copy of the controller can bring a READ close enough to a WRITE for a
conflict, because even a READ in the next clock leaves 20.6 ns. The
read-after-write plant therefore keeps the FPGA's drive on from the first
write, which the first READ meets. `make system-spacing-plant` (outside CI)
builds the chip bench on the idle-after-write controller:

    [717375000] TEST CHECK FAILED: ring READ at 5 clocks at least after a ring WRITE, the shortest is 4

top-sdram-plant still catches its tRAS fault on the new model, with the
grep changed to the model's message. In tb_xprop the new check of the DQ
release register was seen to fail once by hand
(`vvp -n build/xprop/top.vvp +plant_unknown=sdram_dq_release@500`):

    xcheck: FAIL cycle 500: sdram_dq_release is x (planted)

`make -k -j3 test` passed all 83 targets on f15c4ce in 36 min 41 s on a
machine shared with other jobs, so the time says little about CI. The nine
system-sim tests took 52 s of simulation, two at a time, sdram_turnaround
9 s of it. top-sdram-turnaround-plant runs three short simulations.

## Not checked

The CI test does not require a ring READ 4 clocks after a trace WRITE. The
ring reader fetches each record as soon as its last word is written, and
the trace writer has the lower priority, so a trace WRITE is mostly
followed by a ring WRITE. A ring READ lands right after a trace WRITE only
when the reader asks for more words while a trace WRITE is on the bus.
Trial runs of the test with other traffic, on a copy of f15c4ce with the job
counts and the seed taken from plusargs, gave these spacings:

| Traffic (stored records, short jobs after each) | Seed    | ring READs after a trace WRITE | at 4 clocks | Run time |
|-------------------------------------------------|---------|--------------------------------|-------------|----------|
| 10, 4 (committed)                               | default | 1                              | 0 (44)      | 9 s      |
| 10, 24 (build before f15c4ce, same test)        | default | 1                              | 0 (127)     | 22 s     |
| 24, 0                                           | default | 9                              | 0 (18)      | not timed |
| 20, 8                                           | default | 17                             | 1           | not timed |
| 30, 8                                           | default | 27                             | 2           | 29 s     |
| 30, 8                                           | 1, 2, 3 | 27, 26, 28                     | 1, 2, 2     | 30-36 s  |
| 40, 8                                           | default | 37                             | 0           | 48 s     |
| 40, 8                                           | 3       | 38                             | 2           | 44 s     |
| 60, 8                                           | default | 57                             | 3           | 71 s     |

About one in twenty of these READs comes at 4 clocks, and a change of
traffic or seed moves which ones, so a required hit would fail on changes
that have nothing to do with the turnaround. At the controller a
trace-to-ring change is a READ to another bank or another row, which the
unit bench covers. The chip bench's least figures are per test, so only the
shortest case of each direction shows in them.

system-long (parity_abort, trace and line_rate_long, 118.69 and 119.56
MB/s as before) and system-turnaround-plant (caught at clock 13140, as in
runs/link-fixes) pass on ff4e2a1, which has the model of f15c4ce. The
netlist smoke test (system-netlist) was not rerun on the changed model. The
unit bench's pin cells have one tCO of 3.0 ns and no spread, so its idle
times sit above the calculated worst case, and neither
bench has a fast device clock path with a slow FPGA enable, which is the
corner the calculation takes. Every figure of the model is still an assumed
one.

## Ring READ after a trace WRITE in the unit bench

Since 17f5a36 the unit bench runs a seventh directed case, a ring READ
after a trace WRITE, with the clients driven directly. The ring reader
(client 1) outranks the trace writer (client 2), so a READ presented with
the WRITE would be taken first. The bench presents the READ once the
controller has taken the trace WRITE, so that it waits behind the write's
eight words and is taken in the first idle cycle after them. The WRITE goes
to row 4138 of bank 2, in the trace region, and the READ to the open row 40
of bank 0, in the ring. The case must give 4 clocks exactly, and the DQ
conflict check of the device model runs on it as on every other case.
`make top-sdram-sim` at 17f5a36:

    turnaround WRITE after READ, same bank and row        5 clocks, 5 expected, 5 allowed; DQ idle 5.1 ns
    turnaround ring READ after trace WRITE, row open      4 clocks, 4 expected, 1 allowed; DQ idle 46.5 ns
    DQ idle at least 46.5 ns before a READ's data and 5.1 ns before a WRITE's, 0 conflicts
    saturated: 57602 words in 498680000, 462.0 MB/s
    PASS sdram

The idle time equals that of the ring case, because the spacing and the
pins are the same. The random traffic after the directed cases shifts with
the extra case, which moved the saturated figure from 462.5 to 462.0 MB/s.
The idle-after-write controller of top-sdram-turnaround-plant now must
fail the new case as well, and does:

    CHECK FAILED tb 17460000: ring READ after trace WRITE, row open: 5 clocks, the controller's shortest is 4

The case adds about 1.6 us of simulation, and the full top-sdram-sim and
top-sdram-turnaround-plant took 43 s together on a loaded machine. The chip
bench still reaches the case only by chance and does not require it.
