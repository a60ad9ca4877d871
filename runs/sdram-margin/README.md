# SDRAM controller command path, clk_sys margin

Release 2.0 met clk_sys on every seed, but with 2.3% to spare on seed 4
(127.94 MHz), and 5, 6, 5 and 9 of the ten worst clk_sys endpoints of seeds
1 to 4 started in the SDRAM controller's sequencer (`runs/full-3ce5d11`,
table 1). The controller now decides its column command from registered
slot flags, and it compares rows on a carry chain. The command cycles at the
pins, the client port and the link are unchanged. On the full run of commit
f3cffb9 no path into the command pin registers is among the ten worst
clk_sys paths of any seed, and clk_sys reaches 150.81, 153.30, 153.33 and
149.63 MHz on seeds 1 to 4.

## Cause

The controller issued a column command from one cone of logic: the state,
the write flag, the read to write counter and the chosen client's
write_valid, muxed by the 2-bit client number. In the RTL the issue then
enabled about 70 flops: the command, bank and address pin registers, the
data register, the column and word counters, the write recovery and read to
write counters and the state. Whole-chip synthesis mapped this cone up to
ten cells deep, against five in the controller synthesized alone. ABC maps
the flattened chip in one pass beside the core's 20 ns paths, which is the
likely reason, but that was not checked.

Seed 4 of release 2.0 was placed and routed again from the same netlist
(synthesis key 9e6b3fe20316) in a build folder of its own. It gave the
release's clock figures to the last digit, and its clk_sys list reads:

    seed 4: $glbnet$clk_sys, 10 of 12680 endpoints, worst 7.816 ns, nextpnr 7.816 ns
      rank   path  logic  route   skew  cells  start -> end
         1   7.82   2.19   5.62   0.00     10  rtl/top/sdram_controller.sv:194 (118,44) -> rtl/top/sdram_controller.sv:194 (123,45)
         2   6.86   2.01   4.85   0.00      9  rtl/top/sdram_controller.sv:194 (118,44) -> rtl/top/sdram_controller.sv:194 (123,44)
         5   6.41   1.29   5.12   0.00      5  rtl/top/hif_frame_tx.sv:311 (11,29) -> rtl/top/hif_frame_tx.sv:311 (14,43)
         9   6.33   1.83   4.50   0.00      8  rtl/top/sdram_controller.sv:194 (118,44) -> rtl/top/sdram_controller.sv:194 (123,44)

Nine of the ten start at one sequencer flop at (118,44) and pass eight to
ten cells into sequencer flops and the pin_ras_n register.

## Fix

The sequencer is now one register block per group (row flags, column slots,
state, counters, command fields, bank timers, pin registers), so that a
worst path list names the group by its source line.

* read_slot and write_slot are registered a cycle ahead. They equal the
  column state of a read, and of a write with the read to write spacing
  met. A column command is read_slot, or write_slot with the chosen
  client's write_valid selected by a registered one-hot client.
* The command fields are loaded from the chosen client in every idle cycle
  and held from the take, so the take is in no field register's enable.
* Each command pin is one OR of sequencer events, which are exclusive. Bank
  and column are loaded into the address pins in every cycle of the column
  phase, so that only the command pins and the DQ enable wait for the issue.
* The data register takes the chosen client's word in every write slot. Its
  value matters only with a WRITE, because DQ is released in every other
  cycle.
* The zero flags of the wait counter and of the refresh count, and the
  precharge and refresh-close conditions, are registered with their
  counters.
* The row comparison is ~(open row ^ row) + 1, whose carry out of bit 13 is
  set exactly when the rows are equal.

The last item came from the first full run of the other changes (commit
ba1716f, place and route key 8630c10c870a). Its command pin registers left
the ten worst paths, but the comparison's LUT tree led the clk_sys list of
seeds 1 and 4:

    seed 1:  1   6.52   1.65   4.87  7  rtl/top/sdram_controller.sv:370 (105,30) -> rtl/top/sdram_controller.sv:175 (109,24)
    seed 4:  1   7.29   1.83   5.46  8  rtl/top/sdram_controller.sv:370 (108,36) -> rtl/top/sdram_controller.sv:175 (117,39)

On the carry chain the same endpoints rank 281st, 268th, 216th and 226th
on seeds 1 to 4 (5.30 to 5.49 ns).

The controller checks each registered flag against the state it stands for
in every cycle of every bench that compiles it without SYNTHESIS, and stops
on a difference. top-sdram-flags-plant, in CI, opens a write slot a cycle
early and sees that check stop the unit bench:

    FATAL: build/top/flags-plant/sdram_controller.sv:552: sdram_controller: column slots differ from the state

## Pins

In a command's column phase the bank and address pins now also carry its
bank and next column in NOP cycles (a write word that comes late, or the
wait for the read to write spacing), which the device ignores. Nothing else
moves. make top-sdram-lockstep runs the controller of release 2.0 (72b8460,
read with git show) beside the new one in the SDRAM unit bench, on the same
client inputs and read data. Every port output and pin register must agree
in every cycle, bank and address only with a command and the data register
only while DQ is driven:

    lockstep: 193626 cycles compared with the reference controller, 0 differences
    lockstep: not compared, bank and address differ in 31569 NOP cycles, the data register in 0 cycles with DQ released

top-sdram-lockstep-plant gives the new controller a refresh interval of 959
cycles, which the device model accepts, and the comparison fails at the
first early refresh:

    lockstep: command is 00000002, the reference controller gives 00000007, cycle 3841

The unit bench gives the figures of table 11.8 unchanged (DQ idle 46.5,
46.5, 54.5, 70.5 and 158.5 ns after a WRITE and 5.1 ns after a READ) and
462.5 MB/s saturated. The chip bench's sdram_turnaround test sees a ring
READ 4 clocks after a ring WRITE with 45.9 ns of idle DQ, as before.

## Controller alone

make top-sdram-ooc was run on seeds 1 to 4 (its default is 1 and 2) on
d0a4ce9 before the change and on f3cffb9 after it. The following table
gives the results.

| Commit  | LUT4 | CCU2C | FF  | TRELLIS_COMB | Seed 1     | Seed 2     | Seed 3     | Seed 4     |
|---------|------|-------|-----|--------------|------------|------------|------------|------------|
| d0a4ce9 | 401  | 23    | 264 | 465          | 200.56 MHz | 212.45 MHz | 195.01 MHz | 214.36 MHz |
| f3cffb9 | 391  | 30    | 275 | 473          | 211.95 MHz | 208.38 MHz | 208.38 MHz | 215.98 MHz |

Every seed is a third above clk_sys (167 MHz). Before, the worst path ran
from a state flop through five LUTs into the clock enable of pin_ba. After,
it runs from the bank register through the row select into the carry chain:

    Info: 1.29 ns logic, 3.83 ns routing     (d0a4ce9, seed 3, 195.01 MHz)
    Info: 1.86 ns logic, 2.94 ns routing     (f3cffb9, seed 2, 208.38 MHz)

Seed 2 is 4 MHz slower than before. The unit alone did not show the
whole-chip depth of the old cone, so the full runs decide.

## Full run

make full-run was run on f3cffb9 in a worktree and build folder of its own,
with the four seeds side by side and other work on the machine (load 10 to
20). It took 3 h 16 min, most of it seed 2's router. Its synthesis is the
netlist of make full-synth on the same sources an hour earlier (key
92e7792cb447), copied into the run's folder. The check reads:

    Clock figures per seed (achieved / constraint, MHz)
    seed    exit              core               ref                rx               sys  hold  result
    1          0     61.73/50.00      320.20/25.00      198.41/125.00     150.81/125.00      0  PASS
    2          0     61.21/50.00      333.67/25.00      209.38/125.00     153.30/125.00      0  PASS
    3          0     59.66/50.00      326.80/25.00      182.32/125.00     153.33/125.00      0  PASS
    4          0     64.23/50.00      311.04/25.00      223.71/125.00     149.63/125.00      0  PASS

    committed seed 1: PASS; other seeds passing: 2 3 4
    worst path lists: agree with nextpnr

Every crossing stayed within its 8 ns bound (worst 4.13 ns, sys to core,
seed 2). The SDRAM region held all but 17 to 42 of its cells, at most 5
tiles out. The 450 SDRAM link connections are flop to flop, worst 4.62 ns
of 8 ns (seed 2). The bitstream of seed 1 packed. The committed seed uses
75,453 logic cells (90.2%), 38 more than release 2.0 and 1,495 under the
ceiling of 76,948.

The following table compares clk_sys and clk_core with release 2.0 and with
the first run of the change.

| Seed | clk_sys 72b8460 | clk_sys ba1716f | clk_sys f3cffb9 | clk_core 72b8460 | clk_core ba1716f | clk_core f3cffb9 |
|------|-----------------|-----------------|-----------------|------------------|------------------|------------------|
| 1    | 140.53 MHz      | 153.26 MHz      | 150.81 MHz      | 57.76 MHz        | 56.28 MHz        | 61.73 MHz        |
| 2    | 139.94 MHz      | 131.06 MHz      | 153.30 MHz      | 60.26 MHz        | 57.35 MHz        | 61.21 MHz        |
| 3    | 137.12 MHz      | 140.47 MHz      | 153.33 MHz      | 63.12 MHz        | 55.17 MHz        | 59.66 MHz        |
| 4    | 127.94 MHz      | 137.17 MHz      | 149.63 MHz      | 63.72 MHz        | 56.84 MHz        | 64.23 MHz        |

The core logic did not change. clk_core still ends in result assembly's
staging read enables, the tracker or an engine's coder, and it moves with
the placement of the whole chip (55.17 to 64.23 MHz over these runs).

## Ten worst clk_sys paths

The table gives where the ten worst clk_sys endpoints of each seed start,
by source line, with their count. The release 2.0 column is table 1 of
`runs/full-3ce5d11`, whose netlist and figures release 2.0 repeats. A start
without a source line is a block RAM, with 4.26 to 4.44 ns clock to output
and at most one cell before the end (the trace FIFO's into its output slots,
trace_fifo.sv:101, or the host's into hif_frame_tx.sv:311), or a host flop.

| Seed | 72b8460 (release 2.0) | f3cffb9 |
|------|-----------------------|---------|
| 1    | sdram_controller.sv:194, 5; sdram_client_port.sv:66, 5 | trace FIFO block RAM, 4; trace_writer.sv:52, 3; host flop, 2; sdram_controller.sv:375, 1 |
| 2    | sdram_controller.sv:194, 6; hif_ring_writer.sv:70, 3; trace_fifo.sv:108, 1 | hif_ring_writer.sv:133, 4; trace_fifo.sv:108, 2; trace FIFO block RAM, 2; hif_sync.sv:17, 1; host block RAM, 1 |
| 3    | sdram_controller.sv:194, 5; a host flop ending in hif_ring_writer.sv:133, 5 | trace_writer.sv:52, 3; trace FIFO block RAM, 3; hif_frame_tx.sv:197, 1; trace_fifo.sv:108, 1; hif_sync.sv:17, 1; host block RAM, 1 |
| 4    | sdram_controller.sv:194, 9; hif_frame_tx.sv:311, 1 | host flop into hif_ring_writer.sv:133, 4; trace FIFO block RAM, 4; hif_sync.sv:17, 1; trace_fifo.sv:108, 1 |

The worst and the tenth path of each seed after the change:

    seed 1:  1   6.63   4.26   2.37   0  - (105,22) -> rtl/top/trace_fifo.sv:101 (83,42)
            10   6.15   1.29   4.85   5  rtl/top/trace_writer.sv:52 (124,13) -> rtl/top/trace_writer.sv:52 (96,31)
    seed 2:  1   6.52   1.55   4.97   5  rtl/top/trace_fifo.sv:108 (94,25) -> - (64,46)
            10   6.09   4.26   1.83   0  - (91,22) -> rtl/top/trace_fifo.sv:101 (106,38)
    seed 3:  1   6.52   1.47   5.05   6  rtl/top/trace_writer.sv:52 (123,31) -> rtl/top/trace_writer.sv:52 (72,31)
            10   6.33   4.26   2.07   0  - (82,22) -> rtl/top/trace_fifo.sv:101 (85,41)
    seed 4:  1   6.68   1.65   5.03   7  - (30,32) -> rtl/top/hif_ring_writer.sv:133 (29,37)
            10   6.25   4.26   1.99   0  - (111,46) -> rtl/top/trace_fifo.sv:101 (86,44)

The single controller path among them is rank 6 of seed 1, 6.24 ns in six
cells, from the command fields (the one-hot client, line 375) through
write_ready into the word queue counters of the controller end of link 0,
15 rows away. It is the write handshake of table 11.2, not the command
path. The next controller endpoints of each seed were found by listing the
400 worst clk_sys endpoints with flow/worst_paths.py, as the table gives.

| Seed | First controller endpoint     | First command pin register | Row comparison |
|------|-------------------------------|----------------------------|----------------|
| 1    | rank 6, 6.24 ns               | rank 250, 5.34 ns          | rank 281, 5.30 ns |
| 2    | rank 42, 5.87 ns              | rank 66, 5.78 ns           | rank 268, 5.38 ns |
| 3    | rank 89, 5.73 ns              | rank 262, 5.37 ns          | rank 216, 5.43 ns |
| 4    | rank 147, 5.62 ns             | below rank 400 (5.21 ns)   | rank 226, 5.49 ns |

## Placement

The picture (placement.png) is the committed seed of the run, with the
colours of the hand-off's figure: decoder red, engines orange, staging dark
blue, compressed FIFOs light blue, tracker and the other core units purple,
host green, SDRAM yellow, trace grey.

## Checks run

Each of the following passed on f3cffb9: top-lint, top-sdram-sim,
top-sdram-plant, top-sdram-turnaround-plant (3 of 3), top-sdram-flags-plant,
top-sdram-pack (57 IOLOGIC) and top-sdram-pack-plant, top-sdram-lockstep and
top-sdram-lockstep-plant, top-trace-sim and top-trace-plant, top-chip-sim
and top-chip-plant, top-clocks-pnr and top-clocks-plant, top-xprop (0
unknown in 8,520 clk_sys cycles), top-xprop-plant, top-xprop-unreset,
system-sim (13 of 13), system-plant, system-zlib (3 of 3),
system-core-reset-plant (6 of 6), system-turnaround-plant,
system-spacing-plant, docs-check, ci-synth, ci-pins (78 ports) and ci-pack
(76,112 logic cells with the CI script).

## Not run or not checked

make test as a whole was not run, nor make full, coverage-all, the netlist
smoke test or the Murphi models. The lockstep comparison covers the unit
bench's traffic only, and it stays outside CI because it reads the history.
The first run's check was made with flow/full_check.py and the make
target's options, after its make full-check had been stopped: it had
computed the content keys again from a later edit of the RTL in the same
worktree and begun to synthesize that instead. That run's bitstream was not
packed. The controller end's write handshake (rank 6 on seed 1) was not
changed, and the trace FIFO, trace writer and host paths that now lead the
clk_sys lists are outside this work.
