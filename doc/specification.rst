=========================================
Talavera Verify Subsystem: Specification
=========================================

.. sectnum::

Design
======

The talavera verify subsystem compresses 4 KB jobs into raw Deflate
(RFC 1951) streams with fixed Huffman codes and proves each stream before it
leaves the chip. Six compressor engines each take one byte a cycle. A shared
decoder inflates every finished stream at up to 8 bytes a cycle and compares
the output with the source bytes held in staging SRAM. A stream that fails is
compressed again on another engine, and a job that fails twice, or whose
stream is longer than its source, is returned as a stored block. Jobs complete
out of order. A job can also ask for zlib framing (RFC 1950), in which case
its stream carries a zlib header and an Adler-32 trailer (section 15).

The prototype runs on an LFE5U-85F-8BG381. The core is ASIC-style RTL on one
50 MHz clock. A gigabit RGMII link carries jobs, results and register access
in the packet format of section 10, and a 32-bit SDR SDRAM holds the result
ring and the trace. Table 1.1 lists the units with their instances in the
chip top level (verify_top) and in the core (verify_core).

.. table:: Table 1.1 Units

   ====================  =================================  =========================  ============
   Unit                  Instance                           Clock                      Section
   ====================  =================================  =========================  ============
   Compressor engines    core.eng[0..5].engine              clk_core                   5
   Decoder               core.dec                           clk_core                   6
   Staging               core.stg                           clk_core                   7
   Compressed FIFOs      core.cfq[0..5].fifo                clk_core                   7
   Tracker and arbiter   core.trk                           clk_core                   8
   Dispatcher            core.dsp, core.rd1                 clk_core                   8
   Result assembly       core.res                           clk_core                   8, 9
   Fault aiming          core.flt                           clk_core                   8
   Register file         core.csr                           csr_clk                    Interfaces 2
   Host interface        host                               clk_rx, clk_sys, clk_core  10
   SDRAM controller      sdram, sdram_io                    clk_sys                    11
   SDRAM links           sdram_link[0..3], read_pipe        clk_sys                    11
   Trace capture         trace, trace_buffer, trace_drain   clk_core, clk_sys          9, 11
   PLL and reset logic   clock_generator, reset_generator   clk_ref                    2, 3
   ====================  =================================  =========================  ============

Clocks
======

One EHXPLLL runs its VCO at 500 MHz from the 25 MHz board oscillator. Table
2.1 lists the clocks.

.. table:: Table 2.1 Clocks

   ============  =========================  ======================  ==========================================
   Clock         Frequency                  Source                  Use
   ============  =========================  ======================  ==========================================
   clk_ref       25 MHz                     oscillator, GPLL input  PLL reference, chip reset counter
   clk_sys       125 MHz                    CLKOP, divide 4         MAC transmit, job protocol, registers, SDRAM
   clk_sdram     125 MHz, shifted           CLKOS, divide 4         SDRAM CLK pin through ODDRX1F
   clk_core      50 MHz                     CLKOS2, divide 10       core, trace write side
   clk_tx90      125 MHz, 90 degrees        CLKOS3, divide 4        RGMII TXC through ODDRX1F
   clk_rx        125 MHz +/- 100 ppm        PHY RXC, PCLK pin       RGMII receive
   csr_clk       25 MHz                     core clock divider      register file
   ============  =========================  ======================  ==========================================

The PLL is set with CLKI_DIV 1 and CLKFB_DIV 5, with feedback from CLKOP.
Phases are set in VCO periods (CPHASE, 2 ns) and eighths of one (FPHASE,
0.25 ns), and table 2.2 gives them with the delay of each output after
clk_sys. The delays of clk_sdram and clk_tx90 are derived in section 12.

.. table:: Table 2.2 PLL outputs

   ======  =========  ===  ======  ======  ================
   Output  Clock      DIV  CPHASE  FPHASE  After clk_sys
   ======  =========  ===  ======  ======  ================
   CLKOP   clk_sys    4    2       0       0
   CLKOS   clk_sdram  4    4       2       4.5 ns
   CLKOS2  clk_core   10   2       0       0
   CLKOS3  clk_tx90   4    3       0       2 ns (90 degrees)
   ======  =========  ===  ======  ======  ================

The register file runs on csr_clk, a divide-by-two of clk_core made by an
integrated clock gate with an alternating enable. The core exports the
divider phase (csr_phase), which is high in the core cycles that end with a
csr_clk edge. On the FPGA the gate becomes a clock enable and csr_clk is
clk_core.

Resets
======

The chip reset is asserted while the board button is pressed or the PLL is
unlocked, and is released 2^16 clk_ref cycles (2.6 ms) after both have
cleared. It resets every domain. There are three reset domains: core
(clk_core, including csr_clk), sys (clk_sys) and rx (clk_rx). Each domain
reset is asserted asynchronously and released through a two-flop
synchronizer on its own clock, except that the core reset alone is also
asserted at a clk_core edge (Core reset alone, below). The trace capture, the write side of the trace
FIFO and the core activity LED run on clk_core under a reset of their own
(rst_trace_n) that only the chip reset asserts, so a core reset leaves them
running.

A synchronizer's output does not reach the flops of a unit directly. It
passes through one registered fan-out stage per unit, which is asserted
together with the synchronizer and released one cycle after it. The stage is
placed beside its unit, so the only reset route that can cross the die is one
net from the synchronizer to the stage, with a whole cycle of its clock.
Every unit behind one synchronizer has exactly one stage, so all of them
leave reset in the same cycle. Table 3.1 lists the stages.

.. table:: Table 3.1 Reset fan-out stages

   ============================  ========  ====================================================  =======
   Synchronizer                  Clock     Units, one stage each                                 Release
   ============================  ========  ====================================================  =======
   reset_generator.sys_bridge    clk_sys   host interface, SDRAM controller with its links,       3
                                           trace drain (FIFO read side, writer, client port),
                                           LEDs
   reset_generator.trace_bridge  clk_core  trace capture with the FIFO write side, activity LED  3
   reset_generator.core_hold_n   clk_core  core engines 0 to 5, compressed FIFOs 0 to 5,         4
                                           decoder, staging, dispatcher, tracker, reader 1
                                           share, result assembly, fault aiming, register file
   reset_generator.rx_bridge     clk_rx    none, rst_rx_n is a source of the host's rx bridges   2
   host rx_domain_reset          clk_rx    receive MAC, receive FIFO write side                  3
   host rx_fifo_reset            clk_sys   receive FIFO read side                                3
   host core_handshake_reset     clk_core  job port, result FIFO write side, register bridge     3
   host sys_handshake_reset      clk_sys   result FIFO read side                                 3
   ============================  ========  ====================================================  =======

The Release column gives the cycles of its clock from the clearing of the
synchronizer's source to the release of the units. The core's synchronizer
is the core reset request's two flops and the core hold flop, whose output
is rst_core_n (Core reset alone, below). After the chip reset the hold flop
also waits a cycle for the fan-out stage of trace capture, so the core's
units leave reset 5 cycles after chip_n. The host's sources are
combinations of the host's own sys stage, rst_rx_n, rst_core_n and the
receive clock monitor. The handshakes take rst_core_n and not the core
reset request, so job_valid, csr_request and res_ready go low in the cycle
in which the core enters reset. The host sides of the core ports
therefore leave reset three core cycles after rst_core_n rises, two cycles
after the core's units, and the host side of the receive FIFO three rx
cycles after rst_rx_n. The resulting order of release is as follows:

1. Within one domain, the SDRAM controller, its links, the ring clients of
   the host interface and the trace writer with its client port leave reset
   in the same sys cycle, so no client meets a controller end in reset.
2. The core's units leave reset two core cycles before the host's side of
   the job port, the result port and the register bridge. job_valid, the
   register request and res_ready stay low until that side is released.
3. The host's sys logic sees the core and rx domains ready through two-flop
   synchronizers, one cycle before the read sides of the result and receive
   FIFOs leave reset. A FIFO in reset presents nothing, so a read in that
   cycle finds it empty.
4. The two sides of the trace FIFO leave reset on their own clocks. Both were
   emptied when the chip reset was asserted, and neither is reset alone.

Inside the core, rst_core_n drives only the twenty stages of
core.reset_fan_out. Every core unit is placed freely, with no region that
holds two of them together, so each instance of table 1.1 has a stage of its
own and none is shared, the six engines and the six compressed FIFOs
included. The trace taps are flops of the tracker and take its stage. Every
core unit is held in reset while rst_core_n is low and in the first cycle
after it rises, and in no other cycle, which verify_core asserts in every
cycle from the reset input of each unit. A job header can be taken from the
third cycle after rst_core_n rises (Talavera Verify Subsystem: Interfaces,
table 4.1), one cycle later than with rst_core_n driving the units directly.
The chip's order is unchanged, because the host side of every core port
waits for rst_core_n through a synchronizer and a stage of its own.

The following rules hold for every reset:

* A port never accepts a transfer while the logic behind it is in reset.
* A dual-clock FIFO is emptied on both sides when either side is reset, and
  neither side leaves reset before the other has been flushed.
* Both ends of every toggle handshake are reset when either domain is reset,
  and are released only when both are clear. A register access that is
  pending when either side resets ends with status DOMAIN_RESET.
* A result record reaches the ring whole or not at all.

Core reset alone
----------------

The core is reset alone by SYS_CONTROL.CORE_RESET and by a run restart
(SYS_CONTROL.RUN_RESTART). Either one sets the core reset request, a flop of
the sys registers outside the core, so the core cannot end its own reset.
The request passes a two-flop synchronizer on clk_core into the core hold
flop, which drives rst_core_n. The chip reset clears all three flops
asynchronously. rst_core_n therefore falls and rises only at clk_core edges,
and every unit of the core sees the reset begin in the same core cycle. The
hold flop is a clk_core flop already, so no bridge follows it. A bridge would
release the units two cycles after the CORE_RESET record that trace capture
takes from the same flop (section 16). Table 3.2 gives the cycles, counted in
clk_core edges after the request flop changes.

.. table:: Table 3.2 Core reset alone

   ===============================  ========  ========
   Step                             Assert    Release
   ===============================  ========  ========
   first synchronizer flop          1 or 2    1 or 2
   core hold flop, rst_core_n       3 or 4    3 or 4
   fan-out stages, core units       3 or 4    4 or 5
   ===============================  ========  ========

The first flop can miss the edge at which the request arrives and take it at
the next, which gives the two values. The request is held for at least a
register round trip, so it is never missed. After the release, a job header
can be taken from the third cycle after rst_core_n rises, as after any core
reset.

While the core reset request is set, the core is held in reset and
SYS_STATUS.CORE_IN_RESET is set. The job port and the register bridge refuse
transfers, register accesses to the core range complete with status
DOMAIN_RESET, and the result FIFO is flushed on both sides. A record that was
partly written into the ring is discarded, because the ring write pointer
moves only on a whole record. Jobs held in the core are lost, and their ring
reservations are released. Jobs accepted by the host interface but not yet
passed to the core stay in its job buffer and enter the core after the
reset, and a job whose transfer was cut is sent again in full.

The sys and rx domains are not reset. The transmit side keeps sending the
committed ring, the link keeps taking frames, and credits resume once the
reservations have been released. Trace capture, its FIFO and its cycle count
are not reset by CORE_RESET, so the trace keeps every record already captured
and its CORE_RESET records give the cycles in which rst_core_n fell and rose.

A run restart holds the core in reset in the same way and starts a new trace
window. The write of RUN_RESTART increments SYS_RUN, sets the core reset
request and toggles the run restart request to trace capture. SYS_RUN
changes at least one clk_sys cycle before the toggle and holds until the
restart has ended, so trace capture can take the run number when it writes
the window start record. Trace capture takes the toggle once it sees the core
in reset, writes the window start record when its holding places and the
trace FIFO are empty, and restarts its cycle count, drop count and record
count. The trace writer writes that record at the start of the trace region
and tells the sys registers, which then drop the core reset request unless
CORE_RESET is set. The window start record is the only answer to the toggle,
and it crosses in the trace FIFO. Section 16 gives the sequence. RUN_RESTART
reads 1 from the write until the trace writer has written the window start
record, and a write of RUN_RESTART while it reads 1 is ignored.

Rx reset alone
--------------

The receive clock monitor resets the rx domain alone when RXC has stopped
for 32 sys cycles, and releases it once RXC has run again for 1,024 sys
cycles (RX_LOST_CYCLES and RX_RELEASE_CYCLES of the host interface). The
partial frame and any partial job are dropped, the receive FIFO is flushed on
both sides, SYS_STATUS.RX_CLOCK_LOST is set and RX_CLOCK_LOSSES counts the
loss. The core, the transmit path and the SDRAM are not affected, so results
keep reaching the ring and leaving on the transmit side. When the rx domain
leaves reset, the sender restarts from the oldest unacknowledged byte and
sets LINK_EVENT in its next frame (section 10).

Sys reset
---------

The sys domain is reset only by the chip reset, together with the other
domains. Its reset also enters the reset sources of the rx domain and of the
handshakes (table 4.1).

Clock crossings
===============

Data cross between clocks in one of three ways: a dual-clock FIFO with Gray
pointers, a toggle handshake for single words, or a two-flop synchronizer for
a level held for many cycles. The job buffer is read across clocks only while
the handshake holds it, and every reset source is asserted asynchronously and
released through synchronizers. Table 4.1 lists every crossing.

nextpnr does not honour set_false_path, so the bounds of table 4.1 are checked
from the routed timing report instead. flow/full_check.py (make full-check)
takes the worst routed path between each pair of clock domains and fails when
it exceeds the bound of that pair in constraints/crossings.txt, or when the
pair is not listed there. The list is included below as it stands, and
docs-check fails when a bounded row of table 4.1 and the list disagree.

.. include:: spec/crossings.rst

.. include:: ../constraints/crossings.txt
   :literal:

Compressor engine
=================

.. include:: spec/engine.rst

Decoder
=======

.. include:: spec/decoder.rst

Staging
=======

.. include:: spec/staging.rst

Tracker and arbiter
===================

.. include:: spec/tracker.rst

Result and trace records
========================

.. include:: spec/records.rst

Host link protocol
==================

.. include:: spec/link.rst

SDRAM
=====

.. include:: spec/sdram.rst

Interface timing budgets
========================

.. include:: spec/io_budgets.rst

Targets
=======

.. include:: spec/targets.rst

Budgets
=======

.. include:: spec/budgets.rst

zlib framing
============

.. include:: spec/zlib.rst

Boundary recorder and trace window
==================================

.. include:: spec/recorder.rst

Host program
============

.. include:: spec/host_program.rst

Replay
======

.. include:: spec/replay.rst
