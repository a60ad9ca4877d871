# Chip testbench on verify_top

The chip testbench (tb/top, section 6 of the test plan) was brought up on
verify_top once the chip top level was in the repository. On the first run
two tests failed on one fault: the chip top mapped the link's core register
addresses differently from the link specification, so no core fault could be
armed from the host. The chip top was changed in 1dfc565, and every RTL test
passes since. The SDRAM read capture works in the bench only with a read
return delay between 1.0 and 6.1 ns, which the interface timing budget must
confirm. The smoke test on the synthesized netlist is described at the end.

    make system-checkers system-sim system-plant     # CI
    make system-long system-ring system-netlist      # outside CI
    make system-netlist-plant                        # outside CI

The CI targets took 1 min 52 s together from a clean export of 9d402fb with
the target fix of 1f90a9b, both Verilator builds and the model library
included. The six system-sim tests take 15 s of that, two at a time.

## Result

Table 1 gives the result of every test on the first run (9d402fb) and on the
last run (8eca34d, with the RTL of the shared tree after 1dfc565).

| Test         | Target          | 9d402fb                                     | after 1dfc565                 |
|--------------|-----------------|---------------------------------------------|-------------------------------|
| checkers     | system-checkers | pass, 4 PHY, 4 SDRAM and 2 record faults caught | pass                      |
| smoke        | system-sim      | pass, 6 records, 1,205 SDRAM commands       | pass                          |
| short        | system-sim      | pass, 33 records, bad-FCS job resent once   | pass                          |
| core_reset   | system-sim      | pass, first core read 8 ns after the release answered | pass                |
| rx_reset     | system-sim      | pass, reads from 96 ns lost, first after the release (8,831 ns) answered | pass |
| full_reset   | system-sim      | pass, first read after the release (9,228 ns) answered | pass               |
| lost_result  | system-sim      | pass, one GAP restart, last frame resent after the timeout | pass           |
| planted      | system-plant    | pass, changed byte 40 of the third record reported | pass                   |
| parity_abort | system-long     | fail, FAULT_ARM write answered BAD_ADDRESS  | pass, abort after the header  |
| trace        | system-long     | fail, FAULT_ARM write answered BAD_ADDRESS  | pass, two grants, one retry   |
| ring_full    | system-ring     | pass, 10 records, 400 us without link       | not run                       |
| netlist      | system-netlist  | fail, no host frame answered (below)        | pass on 8743cab with 0120ab6 (below) |

## Link loss, line rate and resets in mid-traffic

Three tests were added in 454fd0b and run on the RTL of 8743cab. link_loss
cuts the last 1024-byte chunk of job 3 on the line (RXC held for 100 ns, too
short for an rx reset) while the PHY link bit falls, keeps the link down for
120 us and holds the host until the board's LINK_EVENT. The host's resend
timeout is set past the end of the test, so the job can only come back
through the resend from the last accepted number that the LINK_EVENT starts.
line_rate sends 24 random 4096-byte jobs back to back, every one returned as
a 4,136-byte stored record, and line_rate_long sends 300. Both check every
record once, bit for bit and in the order of the core's completion events,
and measure the job rate from the chunk ends on the line and the result
backlog when each record leaves the core.

The specification's budgets give no bound on how long the credit may run
dry. The tests take one from the job direction's budget: the line carries
118.74 MB/s of job data against the 118 MB/s required, so at most 0.62% of
the line time may pass with a job ready, nothing queued and no credit. The
result direction must not fall behind, which the tests check as a backlog
in the last quarter of the records no more than one record above the first
quarter.

    [1056425000] line rate: 20 jobs after 4 in 690.4 us, jobs 118.66 MB/s, results 116.34 MB/s
    [1056425000] line rate: credit dry 0.50 us in 1 periods, longest 0.50 us; result backlog 7848 bytes in the first quarter, 9171 in the last, at most 12436; record to host at most 98.1 us
    [10584425000] line rate: 296 jobs after 4 in 10215.4 us, jobs 118.69 MB/s, results 119.57 MB/s
    [10584425000] line rate: credit dry 5.41 us in 11 periods, longest 0.64 us; result backlog 9554 bytes in the first quarter, 9660 in the last, at most 13764; record to host at most 113.6 us

The long run carries 118.69 MB/s of jobs and 119.57 MB/s of results (the
budget's 119.90 less the edges of the window), loses 0.05% of the line to
credit waits and keeps a stationary backlog of about 2.3 records. The short
run's result rate is not asserted, because records arrive up to 60 us
apart from their even spacing and the window is only 690 us.

core_reset now asserts the reset only once records are on their way to the
host and jobs are in the core, and checks the job held in the job buffer
through the reset. That job is offered 6 core cycles after the reset ends,
once the job handshake has started again, and its first word is taken then.
No host access can reach the core in its first cycle after a reset, because
the register bridge and the job handshake both restart first, so the first
cycle itself is covered by the core test core_reset. rx_reset and
full_reset already reset in mid-traffic with register reads back to back
across the release, and were rerun unchanged.

The results and planted faults follow, each fault in a copy of the RTL of
8743cab built beside the bench with the committed tests.

| Test           | Target      | 8743cab                                             | Planted fault                                                       | With it |
|----------------|-------------|-----------------------------------------------------|---------------------------------------------------------------------|---------|
| link_loss      | system-sim  | pass, cut with job 2 accepted, 1 resend after link-up, no duplicate, 1 dropped frame | LINK_EVENT not set at link-up (hif_frame_tx) | fail, no LINK_EVENT, job 3 without a record |
| line_rate      | system-sim  | pass, 118.66 MB/s, credit wait 0.50 us              | credit only with both job buffers free (hif_frame_rx)               | fail, 75.22 MB/s, 434.29 us of credit wait against 6.79 us |
| line_rate_long | system-long | pass, 118.69 and 119.57 MB/s, 154 s                 | RESULT_PAYLOAD 1024, 118.74 MB/s of result capacity (hif_pkg)       | fail, backlog grew from 9,889 to 19,099 bytes |
| core_reset     | system-sim  | pass, held job taken 6 cycles after the reset       | none, the added checks were not seen to fail on a planted fault     |         |

The eight system-sim tests took 35 s of simulation together, about 20 s two
at a time, against 15 s for the six before. On the tree of cf1f9e2,
link_loss and line_rate pass (118.66 MB/s, 0.49 us of credit wait), but
short, core_reset, full_reset and lost_result fail on byte 18 of Deflate
records: the decode cycles of the model's new decoder schedule are one less
than those of the RTL decoder, which has not yet been changed to it.

## Core register address on the link

The parity_abort and trace tests write FAULT_ARM at link address 0x1009.
The link specification places the core registers at 0x1000 plus their word
address, and FAULT_ARM is at byte address 0x24 of the core, word 9. The chip
top passes link address bits 7:0 to the core as its byte address, so the
core sees byte address 0x09 and refuses it.

    [109975000] HOST CHECK FAILED: write of 1009 answered status 2
    RECORD CHECK FAILED: job 00000101: record bytes differ from the model's count (4136)
    [287575000] TEST CHECK FAILED: 0 aborted records on the result port
    [266175000] TEST CHECK FAILED: 1 grants of the retried job
    [266175000] TEST CHECK FAILED: 0 retry events

With the address changed to 0x1024 in a local copy of the bench, both tests
passed, so the fault handling behind the address was not suspected. The copy
was not committed, and the tests kept the specification's address. CORE_ID at
0x1000 reads correctly under both rules, which is why the other tests did not
see the difference. Commit 1dfc565 changed the chip top so that link word n
reaches core byte address 4n, and both tests pass with the specification's
address: the stored record is aborted after its header and part of its
payload, its error record carries code 20, and the trace shows two grants and
one retry of the retried job, on another engine.

## SDRAM read capture in the bench

The SDRAM model drives read data from tAC (5.4 ns) after the edge before the
sampling edge to tOH (2.5 ns) after it, and an inverted word outside that
window. clk_sdram is 4.5 ns late on clk_sys and the controller captures on
the clk_sys edge, 3.5 ns after the device edge in a simulation without pin
delays. In the first run the model added no delay, and the last word of every
read command came back as the released bus, so the records were corrupted.
The bench now adds a read return delay, an assumed figure for the clock path
to the device and the data path back. Table 2 gives the smoke test with it.

| Read return delay | smoke                                 |
|-------------------|---------------------------------------|
| 0 ns              | fail, stream corrupted, 6 records lost |
| 1.0 ns            | fail, stream corrupted, 6 records lost |
| 2.0 ns (bench)    | pass                                  |
| 5.5 ns            | pass                                  |

With a delay d, the word for device edge k is valid at the FPGA pins from
d - 2.6 ns to d + 2.5 ns around that edge, and the controller samples 3.5 ns
after it. The sample is inside the window for d between 1.0 and 6.1 ns,
before the FPGA input setup and hold are taken off. The interface timing
budget must show that the board's delay falls in that range.

## Netlist smoke test

The first netlist was synthesized with tb/top/netlist.tcl from the working
tree at 9d402fb (synth_ecp5 -nowidelut, the bench's parameters): 61,618
LUT4, 24,744 TRELLIS_FF, 4,881 CCU2C, 136 DP16KD, 17 TRELLIS_DPR16X4 and one
$_TBUF_ for MDIO, which synthesis leaves without an I/O buffer. The yosys
TRELLIS_IO model tests T against z, which Verilator rejects for a top-level
pin, so the bench replaces it (tb/top/trellis_io.sv). The smoke test failed:

    [11534000] host: frame 83 flags 01 accepted 0 offset 0 credit 2 count 0 word 00000008
    [37584000] phy: MDIO read of 1, link 1
    [39470000] host: frame 83 flags 01 accepted 0 offset 0 credit 2 count 0 word 00000009
    [60000000] BENCH CHECK FAILED: time limit of 60 us

The transmit path, the MDIO read and the rx clock monitor worked (STATUS
frames with a good FCS, LINK_EVENT for RXC and for the link), but the
register read sent at 11.5 us was never answered, where the RTL answers it
at 12.9 us.

### Cause

The yosys ECP5 simulation library declares DP16KD as an empty black box.
The netlist bench took it from that library, so all 136 block RAMs of the
netlist had undriven outputs, which stay constant in Verilator. The receive
FIFO, the job buffer, the result FIFO, the transmit prefetch and every core
memory read back zero. The transmit path still sent STATUS frames, because
they are built from registers, but no host frame left the receive FIFO.

The project's DP16KD model could not stand in, because it did not take the
parameters that the netlist sets. Yosys memory mapping adds CLKAMUX,
CLKBMUX and INITVAL_00 to INITVAL_3F to the 16 block RAMs that it infers in
the host interface and the trace FIFO, and 13 of them use the
READBEFOREWRITE write mode, which the model refused.

### Fix

Commit 0120ab6 changes the bench and the model, not the RTL:

| File                      | Change                                                                   |
|---------------------------|--------------------------------------------------------------------------|
| tb/top/netlist_cells.py   | leaves the yosys DP16KD out of the cell copy, and stops the build if any other black box is left in it |
| mk/system.mk              | compiles tb/models/dp16kd.sv into the netlist bench, adds system-netlist-plant |
| tb/models/dp16kd.sv       | takes CLKAMUX and CLKBMUX (with clock inversion), WID, INIT_DATA and INITVAL_xx (loaded at 9 bits and up), and models WRITETHROUGH and READBEFOREWRITE |

Every other cell of the netlist was compared with its model. LUT4, CCU2C,
TRELLIS_FF (start value from REGSET, as on the device after configuration)
and TRELLIS_DPR16X4 come from the yosys library and are behavioural, and
$_TBUF_ comes from the yosys gate library. The yosys library has no model of
EHXPLLL, IDDRX1F and ODDRX1F, so the netlist uses the bench's stand-ins, as
the RTL does. The users of the DP16KD model passed with the changed model on
a clean export of 8743cab (verification-cells, decoder-sim,
staging-cells-map, staging-cells-sim, staging-tb-fpga).

### Result

The netlist was synthesized from a clean export of 8743cab with the fix
applied: 62,385 LUT4, 25,364 TRELLIS_FF, 4,866 CCU2C, 136 DP16KD, no
TRELLIS_DPR16X4 and the one $_TBUF_. Synthesis took 64 minutes, most of it
in ABC9 on a loaded machine, and the Verilator bench build about 14 minutes
on two threads. The smoke test then runs at about 9 us of simulated time a
second. Table 3 compares the same netlist with the two DP16KD models and
with the RTL.

| Run (8743cab)                          | First register read answered | smoke                                       |
|----------------------------------------|------------------------------|---------------------------------------------|
| RTL, system-sim                        | 12,878 ns                    | pass, 6 records, 1,205 SDRAM commands, end at 134,887 ns |
| Netlist, yosys DP16KD (black box)      | never                        | fail, time limit of 60 us                   |
| Netlist, project's DP16KD              | 12,878 ns                    | pass, 6 records, 1,205 SDRAM commands, end at 134,887 ns |
| Netlist, project's DP16KD, one record byte changed (system-netlist-plant) | 12,878 ns | fail, byte 40 of the third record reported |

    [134887000] records 6 checked, 0 failed; frames to host 22 (result 2, status 16), bad 0; gaps 0, resends 0
    [134887000] SDRAM commands 1205, reads 580, writes 600, refreshes 12, violations 0; RXC stops 0, ppm -80.1
    PASS smoke

The RTL and the netlist print the same summary lines. A netlist of the same
tree made with the reduced-effort script (flow/synth_quick.tcl, 8 minutes)
gave the same result, with 63,746 LUT4. The first netlist, of 9d402fb, was
rerun with the project's model once. It answered the register reads at
12.9 us, but 3 of its 6 records had the length of stored blocks where the
current model expects Deflate streams. That netlist is older than the model library it ran
against, so the difference was not pursued.

The netlist bench covers the smoke test only, outside CI. TRELLIS_DPR16X4
is not in the current netlist, and DP16KD initial contents are all zero, so
the model's INITVAL loading and clock inversion were not exercised.

## Four-state run of the chip top

Target top-xprop runs verify_top in Icarus with tb/top/tb_xprop.sv (test
plan, section 6.5). Icarus 13 first stopped on four constructs of the chip
top: an inside expression and two '{default: '0} resets in the host
interface, and enum selects of the two RGMII state machines that it would
not assign without a cast. Commit 8421741 rewrote them with the same logic,
and the Verilator lint of the four files gives the same warnings as before.
The PHY model's send_frame takes a queue argument, on which Icarus crashes
at start-up, so the bench puts its frames on the PHY's queue itself.

On a clean export of 0a97986 the three targets take 15 s together with
three make jobs, the Icarus build included:

    tb_xprop: 3 records in 4 result frames, 120 SDRAM writes and 128 reads, 1 MDIO reads
    tb_xprop: 106330 samples in 8520 clk_sys cycles after reset, 0 unknown
    tb_xprop: PASS
    top-xprop-plant: caught, xcheck: FAIL cycle 500: sdram_command is 011x (planted)
    top-xprop-unreset: caught, xcheck: FAIL cycle 0: mdio is x

With the reset of mdio_enable removed, the MDIO pin is unknown in 4,000
cycles, from the release until the first poll. The run checks the pins
only, and its SDRAM device checks no timing.

## Not checked

Setup and hold of the SDRAM command, address and write data pins at the
device are not checked, because the bench has no output delays. The SDRAM
figures of the model are assumed for a generic device, since the
specification does not yet give them. The PLL stand-in models only phase
differences between its outputs, not lock time or jitter. No test holds the
sys reset alone, which the specification does not allow.
