=====================
Core Test Plan
=====================

.. sectnum::

Testbenches
===========

The core is verified at its boundary against the bit-exact model. Three
benches share the core's RTL and differ in simulator and purpose.

The core testbench (Verilator) drives the job port with whole jobs, drains
the result port and checks every record, bit for bit, against the model's
record for the expected outcome. Records are matched by job identifier, in
any order. Every job must return exactly one record, and a record for a job
that was not sent, or a second record, fails. The engine and tracker entry
fields are taken from the engine ports (start_grant with start_job_id and
start_entry, and load_retry with load_entry), and the tracker must never
grant an entry that a job still holds. Probes on the decoder ports give the
decode schedule of every job, which is checked against the model's decoder.

The library comparison bench runs the same core twice, once on the ASIC cell
library and once on the FPGA library with the project's DP16KD simulation
model, with the same stimulus. The yosys ECP5 library holds DP16KD and
PDPW16KD only as blackboxes, so they cannot be used for simulation. Every output
of verify_core is written in every cycle and the two traces must be identical,
from the first cycle of reset. The stimulus sends jobs of 1 to 4096 bytes,
raw and zlib in turn, stalls the result port and reads the registers in a
loop. The odd jobs of the first twelve are zlib, then the even jobs of the
next twelve, so every length and class of the cycle is sent in both formats.
Each record's type must be 01 or 02 for a raw job and 04 or 05 for a zlib
job, with the job's length and, for a stored record, n + 5 or n + 11 payload
bytes, and a run must return records of types 01, 02, 04 and 05. Verilator is
used for speed. Every variable starts at zero in both builds, because flops without
a reset would otherwise differ by their random start values alone.

The same bench runs four-state in Icarus on the ASIC library and checks that
no control output of verify_core is unknown in any cycle after reset is
released, and that no word of a record on the result port is unknown. Its
four jobs give one record of each of the types 01, 02, 04 and 05, so the
Adler-32 trailers of a zlib stream and of a zlib stored record are among the
words checked. The core elaborates in Icarus since commit 7105362, which wrote the
decoder's tables as flat vectors with the same logic.

Every check is also run once against a planted fault and must report it.

Checks
======

Table 2.1 lists the checks made by the core testbench.

.. table:: Table 2.1 Core testbench checks

   ===============================  ==================================================================
   Check                            Rule
   ===============================  ==================================================================
   Record                           whole record equal to the model's, header and padded payload
   Record count                     one record per job, none for unknown identifiers, no res_abort
   Engine and entry fields          engine and entry seen at the engine ports for the job
   Entry ownership                  an entry is granted only after its previous job's record has left
   L_AC                             first compare_valid of the job L_AC cycles after start_valid, the
                                    model's figure, and one compare_valid COMPARE_LATENCY cycles after
                                    every out_valid
   Decode cycles                    first to last out_valid equals the model's decode cycles
   Copy bytes                       bytes in each decode cycle equal the model's schedule
   Output lanes                     out_position follows the output count, enables are the lanes
                                    from position modulo 8
   End cycle                        ready rises in the cycle after the model's end cycle, and
                                    out_last comes 4 cycles after the end cycle
   Verdict                          COMPARE_LATENCY cycles after out_last, or 11 for a zlib job
                                    (its format taken from the grant trace's job), and in the
                                    model's verdict cycle, code 00, verdict_cycles equal to the
                                    decode cycles
   Decoder output                   equal to the source of a job sent in the same format, for every
                                    accepted decode
   Inflated records                 every record written with --records, and every record of types
                                    04 and 05 inflates with Python's zlib to its job's source with
                                    nothing after the Adler-32; a zlib job gives type 03, 04 or 05
   Grant                            start_valid only while ready is high, never in two cycles in a
                                    row and never while a job occupies the decoder's front end
   Void records                     only a stored record may end with res_abort, only in a fault
                                    episode that allows it, and the job's error record follows at once
   Faults taken                     FAULT_ARM reads zero at the end of every fault episode
   Register counters                at the end of every run CORE_ID, JOBS_IN, RECORDS_OUT, RETRIES,
                                    STORED, ERRORS, ENGINE_STALLS and DECODER_BUSY equal the bench's
                                    own counts
   Rates                            in rate runs no engine stalls and no engine loses a cycle
   Lost cycles                      counted per engine from the byte-take strobe: a cycle in which
                                    the loaded job's start conditions hold (entry for a first
                                    attempt, free compressed FIFO half, room in staging) and no byte
                                    is taken, the three fetch cycles after its load excepted
   Retry deadlock state             in retry_deadlock, cycles in which every entry holds a job whose
                                    first attempt failed and whose retry has not finished while every
                                    engine holds a first attempt waiting for an entry; none fails
   Design assertions                every assertion of the RTL fails the run with its cycle
   Reset                            in a core reset job_ready, res_valid and csr_ack stay low while a
                                    header is offered and res_ready is high
   Trace taps                       a grant in every start_valid cycle with the grant count, job,
                                    engine and entry; a retry with every retry load, on its engine and
                                    entry, with the failed engine and the first code; one completion
                                    per job with its code, stored and expanded flags, the engine of
                                    the attempt that ended the job and the entry
   Progress                         no cycle limit of 200,000 cycles without a transfer
   ===============================  ==================================================================

Tests
=====

Table 3.1 lists the tests with their targets and their status on the last
run. The CI targets of the core testbench run in about two
minutes together, the Verilator build included.

.. table:: Table 3.1 Tests

   =========================  ===========================  ========================================================  ===========================
   Test                       Target                       Stimulus and purpose                                      Status
   =========================  ===========================  ========================================================  ===========================
   Checker self-test          verification-checkers        model stand-in through every checker, clean and with 25   passes
                                                           planted faults (record bits, CRC, decode cycles field,
                                                           engine field, retry engine field, dropped, duplicated,
                                                           unknown and void records, void record not stored or not
                                                           followed by its error record, late first output caught
                                                           as a wrong L_AC, extra or split copy cycle, wrong output
                                                           byte, late verdict, early ready, missing compare, grant
                                                           while busy, entry reuse; a zlib verdict at
                                                           COMPARE_LATENCY, a zlib record typed 01, a trailer byte
                                                           and a zlib stored record with a raw payload), each
                                                           caught by its own check
   zlib records               verification-zlib-records    the records of the clean stand-in (3 of type 04, 2 of     passes, one flipped bit
                                                           type 05) inflated by Python's zlib to their sources by    caught (incorrect data
                                                           inflate_records.py; one payload bit flipped must fail     check)
   lengths                    verification-core            lengths 1 to 16, word and match edges to 4096, 20         passes
                                                           random; three corpus classes, result stalls 25%, job
                                                           gaps 10%
   classes                    verification-core            4 blocks of each corpus class, full rate                  passes
   long_open                  verification-core            jobs that open with a 258-byte match at position 1 to 7   passes
   long_end                   verification-core            12 jobs ending in a 258-byte match, finishing together;   passes, 7 grants hit
                                                           cover: a grant 2 cycles after such a job's end cycle
   short_after_long           verification-core            4096-byte jobs then 1 to 36-byte jobs on every engine;    passes, 2 short loads
                                                           cover: a short load after a long one on one engine
   full_rate                  verification-core            24 blocks back to back, port always ready; no engine      passes
                                                           stall and no lost cycle
   result_stall               verification-core            30 jobs of random length, res_ready low 60% of cycles     passes
   faults                     verification-core            one job per episode: mismatch, stream bit flip, mismatch  passes, 2 void records
                                                           then flip (stored fallback), compare parity, mismatch
                                                           with retry parity, mismatch with even corruption,
                                                           stored-block parity and even corruption (void record
                                                           allowed), clean jobs between; every armed fault must be
                                                           taken
   retry_load                 verification-core            36 blocks at full rate with 12 mismatches armed one       passes, 12 retries
                                                           after another; retried jobs found from the retry trace
                                                           tap
   core_reset                 verification-core            24 jobs with result stalls, the core reset for 8 cycles   passes, 19 jobs lost
                                                           at cycle 6000, a header offered through the reset and
                                                           the two cycles after it, then a CORE_ID read and 12
                                                           jobs; the jobs in the core are lost and no port may take
                                                           a transfer in reset or in those two cycles
   retry_deadlock             verification-core            five 4096-byte jobs fail on engines 1 to 5 and their      passes, state held 655
                                                           retries take engines 0 to 4; one short job is sent after  cycles, 17 retries
                                                           each retry starts, then short jobs on engine 5 alone;
                                                           MISMATCH written again after every write until 16
                                                           retries; every job must end in its record with no hang;
                                                           cover: the retry deadlock state
   done_burst                 verification-core            six long jobs with one-byte jobs loaded behind, their     passes, 7 events
                                                           last bytes in one cycle, then a cycle apart; cover: six   posted while their
                                                           last bytes and six done events in one cycle, and a done   engine's last was held,
                                                           event posted while its engine's last is still held        up to 3 cycles early
   Done holding plant         verification-done-plant      done_burst on a core copy with one holding place per      passes (overrun caught
                                                           engine, which must fail on the overrun assertion          on engines 2 to 5)
   Retry deadlock plants      verification-deadlock-plant  retry_deadlock on a core copy with a job from the job     passes (deadlock
                              verification-deadlock-ahead  port ahead of a pending retry and an engine that takes    caught, 199,951 cycles
                                                           no retry beside a waiting first attempt, which must       stopped); ahead alone
                                                           stop with all 16 entries waiting and all 6 engines        passes
                                                           stopped; and with the first change alone, which must
                                                           pass
   Planted core faults        verification-core-plant      long_end with a wrong expected CRC-32, with L_AC          passes (all caught)
                                                           expected one cycle later, with a cover point it cannot
                                                           hit, with JOBS_IN expected one higher, core_reset with
                                                           the reset check held 200 cycles past the release,
                                                           long_end with the grant count expected one higher, and
                                                           full_rate with byte 0 of one job hidden from the lost-
                                                           cycle count; each must fail
   Reset release              every verification-core      verify_core asserts in every cycle that every core unit   passes
                              scenario                     is in reset exactly while rst_core_n is low and in the
                                                           first cycle after it rises
   Planted reset stage        verification-core-reset-     core_reset on a core copy whose decoder takes rst_core_n  caught, decoder out of
                              plant                        past its fan-out stage; the release assertion must fail   reset alone in the
                                                                                                                     release cycle
   More seeds                 verification-core-seeds      the CI scenarios on seeds 2 to 9, which change the        96 runs passed (8 seeds
                              (outside CI)                 corpus blocks, lengths, stalls and job identifiers        of 12 scenarios, 93a0479)
   Rates                      verification-core-full       every set of the frozen corpus, 256 blocks at full rate,  6.0000 B/cycle on every
                              (outside CI)                 and the three short-job sets of tests/cases/short_jobs    set, 0 lost cycles, 0
                                                           (512 jobs each); the decoder's bytes over occupancy must  stalls, decoder rates
                                                           equal the model's over the same jobs, and the record      equal to the model's
                                                           lists as a miss any set off 6.0000 B/cycle, with a lost   (runs/core-rates, 72b8460)
                                                           cycle or stall, or with a decoder rate off the model's
   Short jobs                 verification-core-short      the three short-job sets alone, without the record, so    6.0000 B/cycle on every
                              (outside CI)                 that they can run beside verification-core-full           set, decoder equal to the
                                                                                                                     model (93a0479)
   zlib jobs                  verification-core-zlib       the 12 CI scenarios with raw and zlib jobs mixed (ZLIB    passes, 14 of 14, 353
                                                           drawn per job), zlib_edges and zlib_faults; records of    records inflated, 132 of
                                                           types 04 and 05 against the model, the verdict 11 cycles  type 04 and 95 of type 05
                                                           after out_last on zlib jobs, and every record inflated    (runs/zlib-cells)
                                                           by inflate_records.py
   zlib_edges                 verification-core-zlib       one-byte raw and zlib jobs, 4096-byte and 300-byte jobs   passes
                                                           whose zlib stream is exactly n bytes (kept) and n + 1
                                                           (stored), random zlib jobs of 4089 to 4096 bytes (stored
                                                           records with n mod 8 from 0 to 7), text jobs with the
                                                           trailer at each byte offset of a word, each followed by
                                                           a raw and a zlib job of 1 to 8 bytes; result stalls 20%
   zlib_faults                verification-core-zlib       one zlib job per episode: a trailer bit flipped on its    passes
                                                           way to the decoder (ADLER, the retry passes, type 04
                                                           with first code 0F), the flip again on the retry (type
                                                           05, codes 0F and 0F), the ADLER fault (FAULT_ARM bit 6)
                                                           aimed at engine 0 through FAULT_ENGINE with the retry
                                                           passing, and the same with the retry flipped once it
                                                           has been loaded (type 05)
   Planted zlib record        verification-core-zlib-      zlib_edges, every job zlib, with a wrong expected CRC-32  caught
                              plant                        must fail
   zlib rates                 verification-core-full-zlib  every set of the frozen corpus framed as zlib, 256        6.0000 B/cycle on every
                              (outside CI)                 blocks at full rate, and the short-job sets at the zlib   set, 0 lost cycles,
                                                           shortest lengths of tests/cases/short_zlib_jobs (512      decoder rates equal to
                                                           jobs each); 6.0000 B/cycle, no lost cycle and the         the model's (runs/
                                                           decoder's bytes over occupancy equal to the model's       release-2.0, 72b8460)
                                                           needed, beside the raw figures of
                                                           verification-core-full
   Planted rate faults        verification-core-rates-     full_rate with the decoder occupancy one cycle off the    passes (all caught)
                              plant                        model's must fail; the record writer given a set below
                                                           6 B/cycle, a lost cycle and a decoder rate off the
                                                           model's table must list each as a miss
   Core coverage              verification-coverage        the CI scenarios in a Verilator build with line and       94.5% of 3,168 lines
                              (outside CI)                 toggle coverage, written per instance; procedural         combined (runs/core-
                                                           lines, continuous assignments and both per file in the    coverage, dc24092)
                                                           core coverage record; 90% required on the combined
                                                           figure; built and merged in mk/coverage.mk
   Library comparison         verification-cells           40 jobs, 1 to 4096 bytes, raw and zlib in turn (zlib      passes, 15,777 cycles;
                                                           jobs of one byte, of 4 KB and stored ones among them),    types 01 14, 02 6, 04 14
                                                           random result stalls, register reads, both libraries,     and 05 6 on each library
                                                           every output in every cycle; each record's type, job      (runs/zlib-cells)
                                                           length and stored payload size checked against its job
   Planted output difference  verification-cells-plant     res_valid inverted in cycle 60 of the FPGA trace; 4 jobs  passes (both caught)
                                                           sent without the ZLIB bit must fail the record check
   Unknowns after reset       verification-xprop           4 jobs on the ASIC library in Icarus, records of types    passes, 4 records, 0
                                                           01, 02, 04 and 05 checked as in verification-cells;       unknown values (runs/zlib-
                                                           job_ready, res_valid, res_last, res_abort, csr_phase and  cells)
                                                           every trace valid checked in every cycle after reset,
                                                           and res_data in every record word
   Planted unknown            verification-xprop-plant     res_valid forced unknown in cycle 40, and res_data in     passes (both caught)
                                                           the first record word from cycle 64 (the trailer word of
                                                           job 1, a zlib stored record)
   Unknown check self-test    verification-xprop-selftest  the same bench in Icarus on a small stand-in core: clean  passes
                                                           it must pass, and an unknown planted on res_valid and a
                                                           res_last flop without a reset must both be reported
   =========================  ===========================  ========================================================  ===========================

The expected record of a fault episode follows the tracker rules: a first
failure is retried on another engine, and a retried Deflate record carries
flag 0 and the first code. A second failure gives a stored block with flags 0
and 2 and both codes. A parity error gives an error record with code 20, and
a CRC-32 difference one with code 21. The engine field of stored and error
records names the first attempt, whose CRC-32 they carry. A stream bit flip
fails with the code that the model's decoder gives for the flipped stream, or
MISMATCH when it accepts other bytes.

Tests not written
=================

Table 4.1 lists the tests that are planned but not yet written.

.. table:: Table 4.1 Tests not written

   ================================  ================================================================
   Test                              Reason
   ================================  ================================================================
   Abort of a started stored block   the episodes arm faults before the job is sent and cannot aim at
                                     a given payload word, so a void record is allowed but not
                                     required (both stored-block faults gave one on the last run)
   zlib retry failing on MISMATCH    MISMATCH (FAULT_ARM bit 5) fails only a first attempt, and a
                                     zlib retry whose output differs from staging fails with ADLER
                                     unless its trailer agrees, so zlib_faults fails the retry with a
                                     trailer flip instead
   ================================  ================================================================

Failures found
==============

The first run on the whole core also found an entry reused before its record
had left the result port, and a stream written into a full compressed FIFO
half. Both were fixed in the RTL and are described in the core test run
record. The four-state run could not elaborate the first decoder in Icarus
until commit 7105362. The retry deadlock scenario failed on its cover point
until its stimulus was rebuilt as described below. No core failure remains.

Retry deadlock state
--------------------

The tracker model reaches a state in which every entry holds a job whose first
attempt failed while every engine holds a first attempt waiting for an entry.
With the old load rule the core deadlocks there. Failures spread over the load
never reach it, because an engine whose job has left the matcher takes the
oldest retry into its free half, and retries then finish as fast as first
attempts fail (at most 6 to 12 of 16 entries held failed jobs with 16 to 48
failures, result stalls of 50 to 95% and jobs of 256 to 4096 bytes).

retry_deadlock builds the state on purpose. Five 4096-byte first attempts run
on engines 1 to 5, kept apart by 64-byte random blocks that expand, and fail.
Each retry takes the lowest engine with a free half other than its own, so the
retries land on engines 0 to 4 in turn, and the bench sends one short job after
each retry starts, which that engine holds behind its retry. The remaining short
jobs then run on engine 5 alone, and each fails. Their retries cannot go back to
engine 5 and find no other free half, so after eleven of them every entry holds
a failed job and engine 5 also holds a first attempt waiting for an entry. The
state lasts 426 to 660 cycles on seeds 1 to 10, until the first long retry
finishes, and every record then arrives.

verification-deadlock-plant runs the same scenario on a copy of the core with
two of the plan's first rules put back: a job from the job port goes ahead of
a pending retry, and an engine takes no retry while a first attempt waits. The
core then stops with all 16 entries waiting and all 6 engines stopped, and the
run fails on the progress limit. With the first change alone
(verification-deadlock-ahead) the scenario passes, because a stopped engine
holds its first attempt as its only unstarted job, so the dispatcher has no
job for it and its free half goes to the retry.

The runs behind this status are described, with lines from their output, in
the core test run record, and the rate figures in the core rates record.

Chip testbench
==============

The chip testbench (tb_top, Verilator) runs verify_top on its pins. A PHY
model drives the RGMII receive pins and checks every frame on the transmit
pins, an SDRAM model answers the SDRAM pins and checks their command timing,
and a host model speaks the link protocol through the PHY model. Every result
record that reaches the host is checked, bit for bit, against the bit-exact
model's record for the job that was sent. The engine and entry fields come
from the record, are checked for range, and are checked against the trace
in the trace test.

The yosys ECP5 library has no simulation model of EHXPLLL, IDDRX1F and
ODDRX1F, so the bench uses behavioural stand-ins with the same ports. The
PLL stand-in starts every output on one reference edge and shifts each by
its CPHASE and FPHASE, so only the phase differences between outputs are
modelled. The I/O registers and the bidirectional buffer behave as the yosys
models, and DP16KD is the project's model.

Parameters
----------

The bench shortens the board's start-up times. Table 6.1 gives the values
passed to verify_top. The other parameters keep their board values.

.. table:: Table 6.1 Bench parameters of verify_top

   =================  ===========  ==========  ==========================================
   Parameter          Board        Bench       Effect
   =================  ===========  ==========  ==========================================
   RING_BYTES         2^25         65,536      8,192 in the ring test
   MDC_HALF           32           4           MDC at 15.6 MHz
   MDIO_POLL_CYCLES   125,000      4,000       link read every 32 us
   PHY_RESET_CYCLES   1,250,000    250         PHY reset of 2 us
   RESET_HOLD_BITS    16           4           chip reset held 16 reference cycles
   SDRAM_INIT_CYCLES  25,000       12,600      100.8 us before the first precharge
   BUILD_ID           RTL key      RTL key     the key of make's RTL_KEY, as in synthesis
   =================  ===========  ==========  ==========================================

Models
------

The PHY model drives RXC at 125 MHz. The frequency starts at a random offset
within +/-100 ppm and takes a random step of up to 10 ppm every 2 us, limited
to +/-100 ppm. Data change 2 ns ahead of each RXC edge (centred, as from a PHY
with its receive delay enabled), low nibble and RX_DV on the rising edge,
high nibble and RX_DV xor RX_ER on the falling edge. Frames carry seven 0x55
bytes, 0xD5 and at least 12 idle bytes between them. The model can stop RXC
at a byte boundary, leaving RX_CTL as it is in mid-frame, and restart it
after a given time at another frequency and phase, dropping the rest of the
frame. It answers MDIO reads of register 1 at PHY address 1 with the link
bit, which is low during the PHY reset, for 2 us after it, and while the test
holds the link down. Frames from the board are lost while the link is down.

The transmit checker samples TXD and TX_CTL on both TXC edges. Table 6.2
gives its checks.

.. table:: Table 6.2 PHY transmit checks

   =====================  =============================================================
   Check                  Rule
   =====================  =============================================================
   Preamble and SFD       exactly seven 0x55 bytes, then 0xD5
   FCS                    Ethernet CRC-32 over the frame, least significant byte first
   Length                 at least 64 bytes after the SFD
   Inter-frame gap        at least 12 byte times between frames
   TX_ER                  TX_CTL equal on both edges of every byte
   Setup and hold         TXD and TX_CTL stable 1.0 ns before and 0.8 ns after each TXC
                          edge (assumed PHY input figures)
   =====================  =============================================================

The SDRAM model is a 32-bit device of 4 banks, 8192 rows and 512 columns. It
decodes the mode register (burst length 1 to 8, sequential, CAS latency 3
only), stores written words with their byte masks, returns read data CAS
latency clocks later with DQM masking two clocks later, and fails on any
violation of table 6.3. The figures are the specification's assumed device
timing for a generic device that runs CAS latency 3 at 125 MHz.

.. table:: Table 6.3 SDRAM model checks

   ==========================  ===========  ==========================================
   Rule                        Figure       Check
   ==========================  ===========  ==========================================
   Clock period                7.0 ns min   every rising edge
   Power-up wait               100 us       before the first PRECHARGE ALL
   Initialization              8 refreshes  PRECHARGE ALL, then the refreshes and the mode
                                            register in either order, before any ACTIVE
   tMRD                        2 clocks     mode register to the next command
   tRCD                        15 ns        ACTIVE to READ or WRITE, same bank
   tRP                         15 ns        PRECHARGE to ACTIVE, REFRESH or mode register
   tRAS                        42 ns min,   ACTIVE to PRECHARGE, same bank
                               100 us max
   tRC                         60 ns        ACTIVE to ACTIVE, same bank
   tRRD                        14 ns        ACTIVE to ACTIVE, any bank
   tWR                         14 ns        last write data to PRECHARGE
   tRFC                        66 ns        REFRESH to any command
   Refresh interval            7.8125 us    at most 8 refreshes owed (8192 per 64 ms)
   Bank state                               READ or WRITE to an open bank only, ACTIVE to
                                            a closed bank only, REFRESH and mode register
                                            with every bank closed
   Bus turnaround              tLZ 1.0 ns,  no WRITE while read data is due, and no
                               tHZ 5.4 ns   clock in which the FPGA and the model both
                                            drive DQ
   ==========================  ===========  ==========================================

Read data leave the model tAC (5.4 ns) after the clock edge before the one
that samples them and are held for tOH (2.5 ns) after it. Between the hold
and the next tAC the model drives the inverted word, so that a capture
outside the valid window returns wrong data and fails the record check. The
valid window is narrowed by the input register aperture, and the board
delays are those given under known failures and gaps below. The bus is
unknown from tLZ after the edge before a read's first word, and from tOH
after the edge of its last word until tHZ, when the model releases it. The
FPGA's DQ output enable is taken from its pin registers and moved by tCO,
the output delay less the return trace, with the pin spread either side.

The host model sends jobs as the credits allow and resends from the number
after the last accepted one when a job has not been accepted within a
timeout. Every frame it sends carries the next result stream offset it
expects, and it sets GAP once after it sees a RESULT_DATA frame start beyond
that offset. It discards stream bytes below its offset, cuts the stream into
records and passes each whole record to the record checker. Register
accesses are repeated with the same sequence number until their response
arrives. Table 6.4 gives the checks on frames from the board.

.. table:: Table 6.4 Host model checks

   =========================  ================================================================
   Check                      Rule
   =========================  ================================================================
   Addresses                  to the host, or to the broadcast address until the board has
                              answered a host frame; from SYS_MAC; EtherType 0x88B5
   Last accepted number       never moves back
   Credit limit               never moves back, 0 to 2 ahead of the last accepted number
   Ring reservation           at every credit step, the unacknowledged bytes and the model's
                              record size of every credited job without a record fit
                              RING_BYTES (ring test)
   RESULT_DATA                1 to 1484 payload bytes, a multiple of 4, inside the frame
   Record                     whole record equal to the model's, header and padded payload;
                              deflate for a stream the model accepts, stored when it
                              expands, error or retried as the test expects
   Record count               exactly one record for every job sent, none for an unknown
                              identifier, none owed at the end, no partial record left
   Register response          same sequence number and address as the request
   =========================  ================================================================

Tests
-----

Table 6.5 lists the chip tests with their status on the last run. The eight
tests of system-sim before sdram_turnaround ran in about 20 seconds, two at
a time, after a Verilator build of about 80 seconds (runs/top-tests,
8743cab), and sdram_turnaround adds about 9 seconds of simulation
(runs/sdram-turnaround, f15c4ce). Every CI target of the table passed on
commit 3c1f39b, and again on f15c4ce. The four link tests from the link
models (job_overtake to lost_ack) were added at commit 4410501, where the
twelve tests then in system-sim passed in about 50 seconds on a shared
machine, about 20 of them in the four new tests, and all thirteen passed on
the merge 6c67636 (runs/model-murphi). The three tests of system-zlib ran in
about 13 seconds of simulation (runs/zlib-cells). repeat_write,
repeat_restart and ack_after_restart take about 1, 8 and 16 seconds with the
register and acknowledgement fixes of the host interface, and fail on the
RTL without them. The host in ack_after_restart answers every RESULT_DATA
frame with an ACK ahead of its queued chunks, because a chunk carries the
offset of the time it was queued and the four chunks of a job are queued
together. With their offsets alone the acknowledgement would move once a
job (34.5 us), and the replay timeout of 3,000 cycles would fire in steady
traffic before RXC stops. The host's frames are lost while RXC is stopped,
as they are on a cable. Frames held until RXC returns would bring the
host's offset to the board just after the rx release, before the restart,
which waits for the frame on the line, and the case would not arise.

.. table:: Table 6.5 Chip tests

   ============  ==============  ============================================================  ================
   Test          Target          Stimulus and purpose                                          Status
   ============  ==============  ============================================================  ================
   Checkers      system-         a clean frame and a corrupted FCS, a short preamble, a        passes
                 checkers        9-byte gap and a runt into the PHY checker; a clean SDRAM
                                 sequence, WRITE 5 clocks after READ (clean) and 4 (DQ
                                 driven by both), READ 1 clock after ACTIVE, PRECHARGE
                                 2 clocks after ACTIVE, REFRESH back to back and 150 us
                                 without REFRESH; the model's records, one with a changed
                                 byte and one twice, into the record checker, then two
                                 zlib records and one with a changed byte
   smoke         system-sim      6 jobs of 17 to 1500 bytes, all classes, records back         passes
   short         system-sim      24 jobs of 1 to 60 bytes and 8 up to 200, host stalls, a      passes
                                 2,500-byte job with a bad FCS in its middle chunk (resent),
                                 a job sent twice (DUPLICATE_CHUNKS 1), RXC drifting 40 ppm
                                 steps every 0.5 us
   core_reset    system-sim      CORE_RESET set with 4 KB jobs in flight, a core read in       passes
                                 reset (DOMAIN_RESET), core reads back to back from the
                                 release, then 6 jobs
   run_restart   system-sim      three runs on one power-up: 8 jobs raw and zlib, RUN_RESTART  passes, windows
                                 polled until it reads 0, SYS_RUN 1, CORE_ID, 3 jobs, then a   of 34, 15 and 7
                                 second restart (SYS_RUN 2) and a job; each window read        records
                                 through the register window must start at word 0 with its
                                 run number, the core in reset and BUILD_ID bits 31:0, hold
                                 exactly the records of the core boundary, and run 1 must
                                 open with the core reset release; the end of run 0 beyond
                                 run 1 must hold the core reset record of the restart
   rx_reset      system-sim      RXC stopped 5 us in mid-chunk and restarted at another        passes
                                 frequency and phase; reads back to back from the restart,
                                 none answered that started before the rx reset ended and
                                 the first after it answered; RX_CLOCK_LOST, RX_RUNNING,
                                 RX_CLOCK_LOSSES, LINK_EVENT; the cut job resent
   full_reset    system-sim      button in mid-traffic, reads back to back from its release,   passes
                                 as for rx_reset; 5 jobs from sequence number 1
   lost_result   system-sim      one RESULT_DATA frame dropped with frames after it (GAP),     passes
                                 then the last frame dropped with no acknowledgement
                                 (resent after SYS_REPLAY_TIMEOUT of 20,000 cycles)
   link_loss     system-sim      PHY link low and RXC held 100 ns while the last chunk of      passes; LINK_EVENT
                                 job 3 is on the line, link down 120 us; the host resends      not set at
                                 only on the LINK_EVENT after link-up; one record of the       link-up planted
                                 job, DROPPED_FRAMES 1, no duplicate, LINK high and            in hif_frame_tx
                                 RX_CLOCK_LOST low at the end                                  caught
   line_rate     system-sim      24 random 4096-byte jobs back to back, each a 4,136-byte      passes, 118.66
                                 stored record; records in completion order, jobs at 118       MB/s; credit only
                                 MB/s or more, credit wait at most 0.62% of the line time,     with both job
                                 result backlog in the last quarter at most one record         buffers free
                                 above the first                                               caught (75.22
                                                                                               MB/s)
   job_overtake  system-sim      the two chunks of job 2 sent ahead of those of job 1, as a    passes
                                 reordering link would deliver them: job 2 dropped
                                 (DROPPED_CHUNKS 2) and job 1 accepted alone, then jobs 2
                                 to 4 in order, one record each and no duplicate chunk
   result\_      system-sim      three RESULT_DATA frames each handed to the host after the    passes, 3
   overtake                      next one; the host raises GAP and ignores the older numbers   overtaken
                                 of the late frame; every record once and in ring order
   stale_ack     system-sim      with every record home, an acknowledgement offset from the    passes
                                 middle of the run sent again, in an ACK and in the RING_ACK
                                 read after it; RING_ACK must not move back; then 3 more
                                 jobs
   lost_ack      system-sim      every ACK lost until the records are home and for 0.4 ms      passes
                                 after, so the board sends its last bytes again; once ACKs
                                 pass, the host's answer to a repeat must end the repeats,
                                 none in the last 0.5 ms of 1.4 ms
   repeat_write  system-sim      a REG_WRITE of SYS_REPLAY_TIMEOUT (333,333) repeated with     passes
                                 444,444 under its register sequence number, and a write of
                                 222,222 under the number of the REG_READ of SYS_ID that
                                 followed a write of 111,111: each repeat must get the stored
                                 response (status, address and data of the request executed
                                 under the number) and must not be executed, so the reads
                                 that follow give 333,333 and 111,111 (section 10 of the
                                 specification, Host link protocol, Registers)
   repeat\_      system-sim      RUN_RESTART written, then the same request under the same     passes
   restart                       number once a record of run 1 shows that the restart has
                                 ended, with jobs of run 1 in flight: the stored response, a
                                 record for every job, SYS_RUN 1, two core reset releases,
                                 window 1 whole from word 0 with run number 1 and no other
                                 window started (section 10, Host link protocol, Registers,
                                 and section 16, Boundary recorder and trace window); then a
                                 restart under a new number must give run 2
   ack_after\_   system-sim      SYS_REPLAY_TIMEOUT 3,000 cycles, 30 random 4096-byte jobs at  passes, 30 of 30
   restart                       line rate, every RESULT_DATA frame answered at once by an     records in
                                 ACK ahead of the queued chunks; with 6 records home RXC       1,644 us
                                 stops for 300 us (12.5 timeouts), 2 us after an
                                 acknowledgement that moves the offset reaches the board with
                                 a RESULT_DATA frame under way, and the host's frames are
                                 lost until it returns; the host must then hold more than the
                                 2,968 bytes that one timeout resends beyond that
                                 acknowledgement, every record must arrive within 2,000 us of
                                 the first job (1,570 us derived) and RING_ACK reach
                                 RING_WRITE at the end (section 10, Host link protocol,
                                 Results)
   sdram\_       system-sim      10 random 4096-byte jobs, each followed by 4 jobs of 1 to     passes, 12 ring
   turnaround                    31 bytes: a ring READ 4 clocks after a ring WRITE, the        READs at 4
                                 controller's shortest, must be seen, and no clock with DQ     clocks, DQ idle
                                 driven from both ends; the least spacing of a ring READ       45.9 ns; after a
                                 after a trace WRITE is reported                               trace WRITE 44
                                                                                               clocks at least
   Planted       system-plant    smoke with one byte of the third record changed on arrival    caught, both
   record                        must fail on the record, and with the third record dropped
                                 on arrival (+plant_lost) must name its job as RECORD MISSING
   Planted       system-zlib-    zlib_smoke with one byte of the second record, a zlib stored  caught
   zlib record   plant           record, changed on arrival must fail
   Planted core  system-core-    core_reset with the reset only after every record is back, a  6 of 6 caught
   reset         reset-plant     second core reset pulse 8 cycles after bring-up, the core's
                                 job port held off through the reset and the 64 cycles after
                                 it, the host's job port stage released while the core is in
                                 reset, the decoder released with rst_core_n, a cycle before
                                 the other core units (the core's release assertion), and a
                                 grant event on the trace taps during the core reset; each
                                 must fail its own check
   Planted       system-         smoke with the controller's read-to-write gap of 5 clocks     caught
   turnaround    turnaround-     cut to 4 must fail on DQ driven by both ends
                 plant (outside
                 CI)
   Planted       system-         sdram_turnaround on a controller that waits an idle cycle     caught
   spacing       spacing-plant   after every write must fail on a ring READ at 5 clocks
                 (outside CI)
   Planted link  system-order-   job_overtake, stale_ack and result_overtake, each on a copy   4 of 4 caught
   order         plant (outside  of the host RTL with the ordering fault planted in its link   (4410501,
                 CI)             model: a job numbered two ahead taken as the next, an         6c67636)
                                 acknowledgement below RING_ACK taken, and a restart one
                                 word past the oldest unacknowledged byte; lost_ack with a
                                 host that answers only frames that move its offset
                                 (+plant_host_ack); each must fail
   parity_abort  system-long     STORED_PARITY armed, a random 4 KB job: error record with     passes
                 (outside CI)    code 20 and one aborted record with its header out, then 3
                                 jobs
   trace         system-sim      MISMATCH armed, a retried job and a zlib job: trace read      passes, 20
                                 through TRACE_ADDRESS and TRACE_DATA must hold exactly the    records
                                 records of the core boundary, two grants and one retry of
                                 that job, retry on another engine, completions on the
                                 record's engine and entry, a job record for each job and
                                 register records for CORE_ID and FAULT_ARM twice
   Planted core  system-reset-   run_restart with trace capture given the core reset           caught
   reset record  record-plant    synchronizer's output, a cycle ahead of rst_core_n, must
                 (outside CI)    fail on a core reset record the core boundary does not give
   line_rate\_   system-long     line_rate with 300 jobs                                       passes, 118.69 and
   long          (outside CI)                                                                  119.57 MB/s;
                                                                                               RESULT_PAYLOAD
                                                                                               1024 planted
                                                                                               caught (backlog
                                                                                               9,889 to 19,099)
   zlib_smoke    system-zlib     8 jobs: text of 100 bytes, repetitive of 300, random of 64    passes, types 01
                                 and 700, a repetitive one-byte job and 17 repetitive bytes    1, 02 1, 04 2,
                                 as zlib, text of 1500 bytes and one byte as raw; every        05 4
                                 record equal to the model's, and records of types 01, 02, 04
                                 and 05 required
   zlib_mix      system-zlib     36 jobs of every class, 1 to 4096 bytes, about 60% of them    passes, 36
                                 zlib (the JOB_CHUNK ZLIB flag set in every chunk); every      records
                                 record once and equal to the model's, types 04 and 05 for     (runs/zlib-
                                 the zlib jobs                                                 cells)
   zlib_line\_   system-zlib     line_rate with every job zlib: 24 random 4096-byte jobs,      passes, 118.66
   rate                          each a 4,144-byte zlib stored record, jobs at 118 MB/s or     MB/s (runs/zlib-
                                 more and the same credit and backlog rules                    cells)
   zlib_line\_   system-zlib-    zlib_line_rate with 300 jobs                                  not run
   rate_long     long (outside
                 CI)
   ring_full     system-ring     8 KB ring, ten random 4 KB jobs, link down for 400 us with    passes
                 (outside CI)    jobs in flight, reservation check at every credit step
   Netlist       system-netlist  smoke and zlib_smoke on the netlist of synth_ecp5 with the    passes, both
   smoke         (outside CI)    bench's parameters, yosys ECP5 cell models but DP16KD, the    (runs/zlib-
                                 project's DP16KD model and the stand-ins                      cells)
   Planted       system-         netlist smoke with one byte of the third record, and          caught, both
   netlist       netlist-plant   zlib_smoke with one byte of the second (a zlib stored
   record        (outside CI)    record), changed on arrival must each fail
   Netlist       system-         talavera-host status through the sim transport on the         passes, the RTL
   BUILD_ID      netlist-build-  netlist bench, whose netlist has BUILD_ID only from the       key read
                 id (outside     synthesis parameter; the BUILD_ID line must be make's
                 CI)             RTL_KEY, and the same compare against the key with bit 0
                                 inverted must fail
   SDRAM pins    sdram-pins      smoke at the fast corner must pass; clk_sdram moved to 2.0    passes, all four
                                 ns and to 6.75 ns, outside the command window of 2.1 to       checks caught
                                 6.6 ns, must fail the device's tIS and tIH checks on the
                                 command, address and DQM pins and on the write data
   SDRAM sweep   sdram-sweep     198 smoke runs: the read round trip without board figures,    windows equal to
                 (outside CI)    and the phase of clk_sdram at both corners, 0.1 ns steps;     the calculation
                                 the passing points of each sweep must form one interval       to 0.1 ns; both
                                                                                               corners pass 3.6
                                                                                               to 5.7 ns
   Unknown pins  top-xprop       four jobs on verify_top in Icarus, 600 bytes of text as a     passes, 0
                                 raw and a zlib job and one byte as a zlib and a raw job,      unknown in 8,520
                                 which must give records of types 01, 04, 05 and 02; pins of   cycles
                                 table 6.6 checked from the first clk_sys cycle after reset    (runs/zlib-
                                                                                               cells)
   Planted       top-xprop-      the SDRAM command pins forced unknown in cycle 500, and the   caught, both
   unknown pin   plant           jobs sent without the ZLIB flag, which must fail the type
                                 check
   Unreset       top-xprop-      hif_mdio copy without the reset of mdio_enable; the MDIO      caught, cycle 0
   flop          unreset         pin must be reported unknown
   ============  ==============  ============================================================  ================

The statuses of sdram-pins and sdram-sweep are those of the I/O budget run
record (runs/io-budgets, 0483818), and those of the unknown-pin targets, the
zlib tests and the netlist tests come from runs/zlib-cells, apart from the
netlist BUILD_ID and the netlist runs after the recorder, which are in
runs/recorder-checks. The netlist bench is built without the trace and
run_restart tests, because their boundary records come from the RTL's own
signals. The faults of system-core-reset-plant are
forced from the bench by +plant_core_reset, so it needs no build of its own.
Every chip bench test also checks the reset fan-out stages of the
specification's section 3 in every cycle: the units behind one synchronizer
leave reset together, the host side of each core port never leaves reset
before the core unit behind it, no job, result or trace word moves while a
side of its port is in reset, and no trace tap event is raised while the
tracker or the trace capture is in reset. The core's own release assertion
runs in the chip bench as well and checks the core units.

Every chip bench test on the RTL also builds the records that the
recorder's rules give from verify_core's ports and taps (section 16 of the
specification), with res_ready as the host drives it and the window's cycle
count taken from trace capture, and the tests that read the trace compare
the trace with them record for record. The core reset records are compared
with the cycles in which verify_core's rst_core_n changes. In every cycle
with rst_core_n low, job_valid, the core's csr_request and res_ready must be
low. At the end of each test the bench fails when an event kind came closer
than the spacing of the specification's table 16.3 or more than 16
completions came in consecutive cycles, and it prints the shortest spacing
of each kind. On the CI tests at the last run these were at least 33 cycles
for jobs, 34 for register requests, 46 for grants and 2,156 for core reset
changes, with at most one retry in a window and no two completions in
consecutive cycles, so the chip tests do not reach the spacings of table
16.3 and top-trace-sim does. bring_up reads BUILD_ID_LOW and BUILD_ID_HIGH
and compares them with the key the bench was built with (+plant_build_id
expects another).

Known failures and gaps
-----------------------

The netlist bench did not build once the recorder was merged, because the
trace tests read the boundary records that only the RTL build collects.
system-netlist failed at the bench build until those tests were left out of
the netlist build (runs/recorder-checks).

The parity_abort and trace tests arm faults at link address 0x1009, the core
register FAULT_ARM (byte address 0x24, word 9), by the link protocol's rule
that the core registers sit at word address bits 11:0. Both failed until the
chip top passed the link word address to the core as byte address four times
the word, and pass since.

The smoke test on the synthesized netlist answered no host frame while the
bench took DP16KD from the yosys library, which holds it only as an empty
black box, so every block RAM read back a constant. The bench has used the
project's model since, and the netlist answers as the RTL does
(runs/top-tests, 8743cab with 0120ab6).

The SDRAM model carries the board figures of the specification's SDRAM
budget, all of them assumed: FPGA output delay 2.5 ns at the fast corner and
3.9 ns at the slow corner (the default), 0.6 ns of spread between pins, a
0.5 ns return trace and an input register aperture of 0.5 and 1.0 ns. It
checks tIS (1.5 ns) and tIH (0.8 ns) of the command, address, DQM and write
data pins at the device clock edge, and the bus turnaround with tHZ and tLZ
(smallest gap 4.5 ns from the device's release to the FPGA's drive, 45.9 ns
the other way, runs/link-fixes, commit 201ae5f). The 45.9 ns gap is a READ 4
clocks after a WRITE, the controller's shortest spacing, which the test
sdram_turnaround requires (runs/sdram-turnaround, f15c4ce). Every pin other
than the clock moves by the same delay. The netlist smoke tests ran with
these figures (runs/zlib-cells), with the turnaround check reading the
FPGA's output enable from pin 0's release register by name, and saw no
clock with DQ driven from both ends. The SDRAM unit bench and the four-state bench run the same
model.

Unknown values on the pins
--------------------------

A second bench (tb_xprop) runs verify_top four-state in Icarus with the same
PHY model, the stand-ins and the parameters of table 6.1, except a power-up
wait of 1,000 cycles. The SDRAM model is the chip bench's, with its board
figures and a power-up wait of 7.9 us, so its command, pin and turnaround
checks also run four-state. A small host reads SYS_ID and CORE_ID and sends
four jobs, 600 bytes of text as a raw and as a zlib job (ZLIB flag set in the
JOB_CHUNK header) and one byte as a zlib and as a raw job. The run must end
with four whole records, each of the type its job must give (01, 04, 05 and
02, found by the job identifier), no unknown value and no failed model check. The simulation
takes about 13 seconds (runs/zlib-cells). Table 6.6 gives the pins that
are checked from the first clk_sys cycle after rst_sys_n is released. An x
or z on a checked pin fails. The device drives DQ unknown around its own
turnaround, so DQ is checked only while the FPGA drives it.

.. table:: Table 6.6 Pins checked for unknown values

   ==================================================  ==============================================
   Pins                                                Checked
   ==================================================  ==============================================
   led, mdc, mdio, phy_reset_n, rgmii_txc, sdram_clk,  every clk_sys cycle, at the falling edge
   sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n,
   sdram_we_n, sdram_dqm
   DQ release register of pin 0                        every clk_sys cycle, at the falling edge
   sdram_dq                                            every cycle in which that register is low
   sdram_ba, sdram_a                                   with ACTIVE, READ, WRITE, PRECHARGE and LOAD MODE
   sdram_dq bytes                                      with WRITE, where DQM is low
   rgmii_tx_ctl                                        both TXC edges
   rgmii_txd                                           both TXC edges while TX_CTL is high
   ==================================================  ==============================================

The run is target top-xprop. Target top-xprop-plant makes the SDRAM command
unknown in cycle 500 and must see it reported, then sends the zlib jobs
without their ZLIB flag and must see the record types fail, and
top-xprop-unreset builds
the chip with a copy of hif_mdio whose mdio_enable flop has no reset and must
see the MDIO pin reported unknown. As in the core-level run, the design's own
assertions are left out, because Icarus does not parse them. The internal
signals are not checked, and an unknown that never reaches a pin in this
short run is not found.

Replay of chip bench runs
-------------------------

The replay targets run the host program against the chip testbench through
the simulation transport, read each run's trace back with TRACE_READ and
replay its window on verify_core alone with talavera-replay (specification,
section 18). They share the bench build of system-sim, except the
small-region case, which has a bench of its own. replay/chip_checks.py gives
each run its verdict from the bench log, the program's output, the trace
file and the replay's verdict line, and a replay that agrees must hold every
record of the log inside its window, with none after it and no records
dropped. Table 6.7 lists the runs with the figures of the last run.

.. table:: Table 6.7 Replay runs

   ===============  =======================  ============================================================  ====================
   Run              Target                   Stimulus and check                                            Status
   ===============  =======================  ============================================================  ====================
   chip             replay-chip              48 mixed raw and zlib jobs of 16 to 1500 bytes; a link loss   agrees, 37,681
                                             of 100 us once the program has sent 30 frames, started when   cycles, 35 grants, 1
                                             a JOB_CHUNK and a RESULT_DATA frame are on the line;          retry
                                             MISMATCH armed after 32 jobs and a core reset alone after
                                             40; the program must pass and send job chunks again, and the
                                             board must send the lost result bytes again
   twice            replay-chip-twice        two processes on one power-up, 24 mixed jobs each, each with  agree, 14,679 and
                                             its run restart (run lines 1 and 2); each window replayed     11,911 cycles
                                             alone, and the first log against the second trace refused on
                                             its run number
   coincide         replay-chip-coincide     episodes of five jobs (tests/cases/replay_ci); a register     met in cycle 17,867
                                             poll, a grant, a completion, a retry and a 7-byte job placed  of the first episode
                                             in one cycle, the five records found in that cycle of the     aimed, agrees
                                             trace, none dropped; the program fails only the record of
                                             the job that the bench's fault retried
   phases           replay-chip-coincide     ten processes of two text jobs of 600 to 1200 bytes; a core   5 offered again, 5
                                             reset request on each clk_sys phase, once 4 to 36 ns and      lost, all agree
                                             once 44 to 80 ns after the take of the word four before the
                                             last of the first job; a job offered again must pass, and a
                                             job lost in the core must be the only job the program
                                             reports missing
   res_ready plant  replay-chip-plant        core res_ready low for one cycle at word 2 of the 24th        caught, record 23
                                             record, below trace capture's tap; the program must fail      differs in byte 26
                                             that record, and replay must differ at its end cycle or in    at its end cycle
                                             its bytes
   Removed records  replay-chip-plant        one record at a time out of the chip run's trace              caught, 4 of 4
                                             (tests/cases/replay_ci/removed.txt): a JOB record, a
                                             RESULT_PORT record with a record end, the REGISTER record of
                                             the MISMATCH write and the core reset's assertion
   Small region     replay-chip-plant        a bench with a region of 128 records, 48 mixed jobs of 16 to  agrees over 8,810
                                             600 bytes; REGION_FULL, 128 records read, the last a          cycles, 13 log
                                             records-dropped record for want of room with the cycle the    records after
                                             bench computes from the core's ports; replay agrees up to it
   Bad inputs       replay-chip-check-plant  each verdict of chip_checks.py on a copy of a run's outputs   caught, 5 of 5
                                             with one fault
   long (full)      replay-chip-long         300 random and 300 text jobs of 4096 bytes, raw and zlib,     runs/replay-long
                                             two processes at line rate both ways, each window replayed
                                             whole
   ===============  =======================  ============================================================  ====================

The five CI targets took 1 min 24 s together with make -j4 on a shared
machine after the system-sim bench was built, 52 s of it the build of the
small-region bench, which is compiled without C++ optimization
(runs/replay-chip, 5c88976). The long run took 3 min 29 s and is recorded
in runs/replay-long.

The link loss is placed by the traffic rather than by a time. Once the
program has sent 30 frames, the PHY model drops the link at the first moment
when it is sending a JOB_CHUNK to the board and taking a RESULT_DATA frame
from it, so both directions lose a frame of the run. The PHY model counts the
result stream bytes that the board sends a second time, lost copies
included. The program's own count of repeated result bytes stays at zero in
this run, because every job chunk carries the acknowledgement and the host
had acknowledged all it held, so it is not required.

The coincidence run holds every job and the bench's own CORE_STATUS poll in
the host interface, on the core side of their request synchronizers, and
lets each go in a chosen cycle, as a slower synchronizer would. Nothing is
held at the core boundary, so trace capture records what the core sees. The
first episode measures each job alone: the long job's decode from grant to
completion (577 cycles for 4096 bytes of text), the short job's time from
job to grant (274 cycles for 224 bytes) and a one-word stored job's time
from job to completion (29 cycles). In each later episode the bench writes
FAULT_ARM with MISMATCH from the host's address while the core is idle, lets
the long job go, and from its grant places the meeting cycle one decode
later, where its retry falls. The short job's grant, the stored job's
completion, the fifth job's rise and the poll's csr_request rise are placed
in the same cycle. The third job waits in the short job's engine, so the
stored job takes an engine of its own, since on a shared engine its
completion came 23 cycles after the short job's grant. A miss corrects the
measured figures and the next episode tries again, and the bench retries
the long job of each such episode, so the program fails that job's record
and no other. The meeting was reached in the first episode aimed at it.

The core reset of the phases run forces the sys-side core reset request,
since a register write cannot be placed on one clk_sys edge from the link,
and SYS_CONTROL itself never shows it. The edge is chosen by its phase
against clk_core, so the five cases of each round fall 0, 4, 8, 12 and
16 ns after a clk_core edge. A request in the first round reaches the core
while the job is in transfer, which ends the job at the core reset record,
and the host interface offers it again in full. A request in the second
round comes after the last word, so the job is lost in the core and the
next job follows. The trace tells the two apart in both rounds.

Not run or not covered: the coincidence is reached in one cycle of one run,
and a RESULT_PORT record, the sixth kind that can share the cycle, is not
placed there. The small region's first drop falls outside any result port
span, so a records-dropped record that takes the first cycle of an open
span is not reached on the chip. The chip runs read the trace with TRACE_READ only, and the
register window is left to host-program-sim. The planted res_ready cycle
falls in the run's last record, so the stream after it is not shifted and
the program's failure is the one record.

Decoder unit bench
==================

The decoder unit bench (decoder_bench, Verilator) drives the decoder's own
ports and checks every job against the model's decoder. A stream memory
returns the word of each read request STREAM_READ_LATENCY (2) cycles later
and random data in every other cycle, with random bytes past the stream's
last byte. The arbiter is registered: start_valid follows a cycle in which
ready was high, never comes in two cycles in a row, and the next grant is
given either as soon as ready allows, 2 cycles after the previous job's end
cycle, or after a random wait of up to 47 cycles. Jobs marked for it are
always granted at once. At most two jobs are in flight, and output bytes and
out_last belong to the oldest job whose out_last has not been seen.

Table 7.1 lists the checks, made on every job.

.. table:: Table 7.1 Decoder unit bench checks

   ===============================  ==================================================================
   Check                            Rule
   ===============================  ==================================================================
   Output                           every byte equal to the model's output up to the job's end or its
                                    failing symbol, out_position equal to the bytes before it, and
                                    out_enable the contiguous lanes from out_position modulo 8
   First bytes                      first out_valid DECODER_LATENCY cycles after start_valid
   Ready                            low from the cycle after start_valid through the end cycle, high
                                    in the cycle after it and whenever no job is in the front end
   out_last                         4 cycles after the end cycle, with the last bytes or alone after
                                    them as the model takes the end item
   Verdict                          COMPARE_LATENCY cycles after out_last, or 11 for a zlib job
                                    whatever its code, in grant order, with the model's code and
                                    verdict_cycles equal to the decode cycles counted; a zlib header
                                    failure's verdict 36 cycles after start_valid
   Schedule                         for accepted jobs and zlib jobs failing with ADLER, the end
                                    cycle, out_last and verdict cycles, decode cycles and the bytes
                                    of every decode cycle equal the model's
   Group credit                     for accepted jobs, the cycles in which the symbol loop is held by
                                    the group credit (a tap on the loop) equal the model's credit
                                    stalls
   Occupancy                        a job granted at once starts the model's occupancy after the job
                                    before it
   Stream reads                     only while a job is in its front end and only for words of its
                                    stream
   Short jobs                       the jobs at the shortest keep-pace lengths of the specification's
                                    decoder section keep 6 bytes per occupied cycle together
   ===============================  ==================================================================

The directed streams are written bit by bit by the case generator, which
asserts the bit offset of every symbol that a case is about. The case check
runs each through the model and requires the code and output it was written
for, a group-credit stall where one is intended, 24 cycles in a row of two
4-byte matches in the chained cases, a group of six pairs, out_last alone
where intended, every code of the specification's decoder section, and
accepted jobs with out_last both alone and with bytes. The port checks are
also run on a stand-in that follows the model's schedule, clean with every
grant pattern and with one planted fault at a time.

Table 7.2 lists the tests.

.. table:: Table 7.2 Decoder unit tests

   ====================  =============================================================  ===========================
   Target                Stimulus and purpose                                           Status
   ====================  =============================================================  ===========================
   decoder-lint          Verilator lint of the decoder with its own waivers; planted    clean
                         fault in lint-plant
   decoder-cases         directed streams and zlib streams through the model, and six   passes, 337 jobs, 6 and 16 faults caught
                         wrong expectations that must each be reported. Port checks
                         on the stand-in, clean with back-to-back, random and mixed
                         grants and with 16 planted faults
   decoder-sim           60 zlib streams, every code (header, length and distance       passes, 420 and 47 jobs
                         codes, distance, output length, truncation, an extra
                         byte, an extra word and each padding bit), a long pair
                         starting at every offset from 33 to 63, end-of-block at
                         every offset of a word and alone in a third group, six
                         pairs in one word, 258-byte runs, chained matches at
                         distances 1 to 24, two credit stalls, a header failure
                         and an empty stream granted at once after long jobs,
                         jobs of 1, 64 and 512 bytes, 12 jobs of each class at
                         the shortest keep-pace length, the model's own cases and
                         60 engine streams, with mixed grants, then 24 engine
                         streams granted at once
   decoder-long          the same with 400 zlib streams and 600 engine streams, each    passes, 1,293 jobs each
   (outside CI)          with back-to-back, random and mixed grants
   decoder-zlib-cases    the zlib cases through the model (every expected code from     passes, 228 jobs, 4 and 20
                         the zlib rules of the specification), four wrong               faults caught
                         expectations that must each be reported, and the port
                         checks on the stand-in with raw and zlib engine streams,
                         clean and with the 16 raw faults and 4 zlib faults (zlib
                         verdicts at COMPARE_LATENCY or a cycle late, ADLER
                         reported as OK, zlib header failures a cycle late)
   decoder-zlib-sim      the zlib cases: the good header and every other header with a  passes, 281 and 47 jobs
                         byte or bit wrong (FCHECK, FDICT, window, level, method), 0,   (runs/zlib-cells)
                         1 and 2 bytes, the trailer starting at every byte of a word
                         in short and long jobs, short and long by one byte, no
                         trailer, an extra word, each trailer byte flipped, the
                         trailer of other bytes, Deflate errors with a bad trailer,
                         zlib jobs of 8, 16, 4088 and 4096 bytes with out_last alone
                         and with the last bytes, raw and zlib jobs granted at once in
                         both orders after good, ADLER and header-failing jobs, a
                         credit stall, 12 jobs of each class at the zlib shortest
                         lengths, the model's zlib cases and 30 engine streams of both
                         formats; then 24 zlib engine streams at once
   decoder-zlib-long     the same with 400 zlib streams and 600 engine streams of       not run
   (outside CI)          both formats, each grant pattern
   decoder-plant         copies of the RTL with one fault each: a wrong exit-table      4 of 4 caught
   (outside CI)          entry for 9-bit literals, the group credit compared with
                         <=, the older bypass register read from the newest, and
                         ready raised in the end cycle
   decoder-ooc           the decoder alone at 67 MHz, seeds 1 and 2 side by side;       72.84 and 75.23 MHz
   (outside CI)          fails below 67 MHz                                             (runs/ooc-decoder, 2b55574)
   decoder-adler-ooc     the Adler-32 check alone at 67 MHz, seeds 1 and 2, with the    153.66 and 156.10 MHz
   (outside CI)          decoder's script                                               (runs/ooc-decoder, 2b55574)
   decoder-front-lint    Verilator lint of the front end alone                          clean
   decoder-front-sim     the front end against a reference of its groups, 400 jobs on   passes
                         seeds 1 and 2: read index, loop cycle of every word, emit
                         cycle, item count and kind of every group
   decoder-front-plant   copies with one fault each: the group credit compared with     4 of 4 caught
   (outside CI)          <=, a chained exit-table entry losing the stop flag of the
                         entry it takes, a distance equal to the output taken as too
                         far, and 11 words requested ahead
   decoder-back-lint     Verilator lint of the back end alone                           clean
   decoder-back-sim      the back end against a cycle reference of the copy stage,      passes
                         300 jobs on seeds 1 to 3; every output, group_release and
                         end_taken compared in every cycle
   decoder-back-plant    copies with one fault each: the byte two cycles back taken     5 of 5 caught
   (outside CI)          from three, the verdict a cycle early, a third match in a
                         cycle, a byte taken from the lane its own source names, and
                         every history bank read before it is written
   decoder-back-ooc      the back end alone at 67 MHz, seeds 1 and 2                    76.31 and 77.69 MHz
   (outside CI)                                                                         (runs/ooc-decoder)
   ====================  =============================================================  ===========================

The zlib cases are written by zlib_cases.py beside the raw case generator.
Every expected code follows the rules of the specification's zlib section
(FCHECK first, then FDICT, then any other header than 78 01, the Deflate
checks, and ADLER last), and every accepted stream is inflated by Python's
zlib module as it is written. The case check requires every zlib code, the
Deflate codes 02, 05, 07, 08, 09, 0A and 0B in zlib jobs, the trailer at each
byte offset of a word, zlib jobs of a multiple of 8 bytes with out_last alone
and with the last bytes, and raw and zlib jobs granted at once in both
orders. A zlib job that fails with ADLER has decoded to its end-of-block
code, so its schedule is compared with the model's as for an accepted job.
The zlib statuses are those of runs/zlib-tests.

The statuses are those of the decoder unit run record (commits 48af88c and
bd8965c). The
end cycle and the bytes of each cycle of a job that fails are not compared
with the model, which does not claim them. Such a job is checked for its
bytes, its code, out_last 4 cycles after its end cycle and, for a header
failure, an end cycle of F.

Unit, model and flow targets
============================

The remaining targets check one unit, the model or the implementation flow.
Table 8.1 gives each with what it checks and the planted fault that was seen
to make it fail, or none where no fault has been planted. Targets marked
full run outside CI. Every CI target passed on commit 72b8460 (clean
clone, 107 targets).

.. table:: Table 8.1 Unit, model and flow targets

   ==============================  ==========================================================  ========================
   Target                          Check                                                       Planted fault or status
   ==============================  ==========================================================  ========================
   adler32-lint                    Verilator lint of both Adler-32 units                       adler32-plant
   adler32-test                    adler32_byte and adler32_word against Python's              adler32-plant
                                   zlib.adler32, 40 jobs twice (back to back, then with
                                   gaps), 4096 bytes of 0xFF and one-byte jobs among them,
                                   result latency of every job
   adler32-plant                   four faults of tests/cases/adler32_plants.txt and a         passes, 5 of 5 caught
                                   truncated constant for adler32-lint
   adler32-ooc (full)              each unit alone at 67 MHz on seeds 1 and 2                  ooc-plant
   core-lint-units                 Verilator and Icarus lint of the tracker, dispatcher,       lint-plant
                                   result assembly, read share, fault control and register
                                   file, each alone
   core-lint                       Verilator lint of the whole core                            lint-plant
   core-control                    tracker, dispatcher and result assembly against a decoder   core-plant
                                   and engine stand-in, four runs (mixed plans, 400 first-
                                   attempt failures, 4 KB jobs, result port ready 20%);
                                   grants before the previous verdict required, and a
                                   shortest gap of exactly 4 idle cycles between a whole
                                   record and the next (3 on the RTL before the registered
                                   record handshake fails it)
   core-boundary                   every bit of the tracker's record offer and result          core-boundary-plant
                                   assembly's record_done driven straight from a flip-flop
                                   (yosys proc of each unit alone)
   core-boundary-plant             record_done formed without its register must fail           passes
                                   core-boundary
   core-result                     result assembly at every alignment, 4 KB records, parity    core-plant
                                   and CRC-32 failures in the first, a middle and the last
                                   word of stored blocks
   core-plant                      eight faults of tb/unit/core/planted.txt, each with the     passes, 8 of 8 caught
                                   message its bench must print: grant not oldest first,
                                   retry on the failed engine, abort not raised, verdict
                                   matched without its half, a second unstarted first
                                   attempt, a wrong word count, abort on parity alone, a
                                   grant queue that loses its newer grant
   core-smoke                      whole core, 12 and 60 raw jobs and 16 mixed with zlib,      core-smoke-plant
                                   then a mismatch, a flipped bit and a double failure,
                                   flags checked by check_smoke.py, and an even corruption
                                   armed while entry 0 is held, which must give the next
                                   job an error record of code 21 and leave the job after
                                   it clean; every register access held to 64 cycles for
                                   each edge of csr_ack and the FAULT_ARM poll to 2000 reads
   core-ooc-tracker (full)         tracker alone at 67 MHz on seeds 1 to 3                     ooc-plant
   core-ooc-result (full)          result assembly with adler32_word alone at 67 MHz on        ooc-plant
                                   seeds 1 to 3
   core-synth (full)               whole-core synthesis on the FPGA cell library, cell counts  synth-plant
   engine-test                     engine against the model with minimum match 3 and 4,        engine-test-plant
                                   directed, back-to-back, idle-start, short, retry-wait and
                                   random cases
   engine-test-x                   four-state engine runs in Icarus, outputs never unknown,    engine-test-plant
                                   FPGA library equal to ASIC in done cycles and streams
   engine-test-plant               head-table bypass removed, candidate check as an            passes, 3 of 3 caught
                                   expression, retry refused while a first attempt waits:
                                   each must fail
   engine-test-full (full)         the engine cases with the long random set, both minimum     none
                                   match lengths
   engine-test-plant-full (full)   seven more faults, one per bench check                      7 planted
                                   (tb/unit/engine/plant_checks.sh)
   staging-cells-map               every block RAM configuration of the FPGA library maps to   staging-cells-plant
                                   its tiles
   staging-cells-sim               FPGA library against the ASIC models, 2,000 cycles          staging-cells-plant
   staging-cells-plant             a write lane mask ignored and the tile width changed: both  passes, 2 of 2 caught
                                   must fail
   staging-lint                    Verilator lint of staging and the compressed FIFO           lint-plant
   staging-tb                      staging with reader 0 holding two jobs, reader 1, six       staging-plant
                                   writers and planted compare, retry, stored and even
                                   faults, seeds 1 to 3; every alignment, reader 1 meeting
                                   reader 0, a reset, grants in the cycle of out_last and a
                                   lone out_last required
   staging-tb-fpga                 the same on the FPGA library, same figures                  staging-plant
   staging-fifo-tb                 compressed FIFO on both libraries against an ownership      staging-plant
                                   model of its halves, stream_half_free included
   staging-plant                   eight faults of tests/cases/staging_plants.txt, among them  passes, 8 of 8 caught
                                   fifo-half-free (free flag from the write half alone)
   staging-ooc (full)              staging alone at 67 MHz                                     ooc-plant
   host-lint                       Verilator lint of the host interface                        lint-plant
   host-sim                        15 tests of the host interface: basic, bad_fcs, duplicate,  host-plant
                                   restart, credit, replay_gap, replay_timeout, abort,
                                   core_reset, rx_clock, link, line_rate, status_lost,
                                   link_led (link-up output on LED 1 follows every PHY link
                                   change within a poll and two reads, and only then) and
                                   preamble (a job and a register write after 0, 1 and 7
                                   preamble bytes, a broken preamble not taken)
   host-plant                      duplicate test, GAP ignored, link_led latched high and an   passes, 4 of 4 caught
                                   SFD taken only after a 0x55 byte, each caught by its test
   host-ooc (full)                 hif_logic alone at 167 MHz on every clock, and the pin-     ooc-plant
                                   level top
   model-lib, model-test           model library build and unit tests, among them the end      model-test-plant
                                   item in a third group, the zlib groups from bit 19, the
                                   expanded boundary, every new decoder code, and a retry
                                   after a wrong engine slice sum
   model-test-plant                34 faults in copies of the model sources, 17 of them in     passes, 34 caught
                                   the zlib framing, each must fail the unit tests
   model-corpus                    corpus fingerprints against the frozen definition           none
   model-inflate                   every stream the model does not expand inflated by zlib     model-inflate-plant
   model-inflate-plant             one corrupted stream must be reported alone                 passes
   model-zlib                      every zlib stream and zlib record of the corpus, 2,000      model-zlib-plant
                                   random jobs, the 256 one-byte jobs and jobs at the
                                   expanded boundary inflated by zlib, trailers checked with
                                   zlib.adler32, the trailer at every byte offset of a word
   model-zlib-plant                one record trailer changed, that job must be named alone    passes
   model-vectors                   testbench vectors of both formats and the decoder cases     model-vectors-plant
                                   against zlib and the record layout
   model-vectors-plant             one stream word of job 0 changed, job 0 must be named, the  passes
                                   same on a zlib trailer byte, and a zlib case relabelled
   model-fuzz                      20,000 damaged streams, the model's codes agree with zlib   model-fuzz-plant
   model-fuzz-plant                500 damaged streams with a planted disagreement, which      passes
                                   must be reported
   model-fuzz-zlib                 20,000 damaged zlib streams (header, trailer and body),     model-fuzz-zlib-plant
                                   the model's codes agree with zlib
   model-fuzz-zlib-plant           500 damaged zlib streams with an altered output and two     passes
                                   relabelled codes, each must be reported
   model-rates-short               short-job sets at the shortest keep-pace length hold 6      model-rates-short-plant
                                   B/cycle with no engine stall
   model-rates-short-plant         the same sets at 400 bytes must fall short                  passes
   model-rates-short-zlib          the short-job sets at the zlib shortest lengths, framed     model-rates-short-zlib-plant
                                   as zlib, hold 6 B/cycle with no engine stall
   model-rates-short-zlib-plant    the same sets at 400 bytes must fall short                  passes
   model-rates (full)              full rate table of the corpus                               none (runs/model-rates)
   model-rates-zlib (full)         the same for the corpus framed as zlib, 6 B/cycle needed    none (runs/model-rates)
   model-shortest (full)           shortest job length per class                               none
   model-shortest-zlib (full)      the same for zlib jobs                                      none
   model-inflate-full (full)       model-inflate with the other minimum match length           none
   top-lint                        Verilator lint of the chip top units without primitives     lint-plant
                                   and of the SDRAM link modules
   top-sdram-sim                   SDRAM controller against the chip bench's device model:     top-sdram-plant,
                                   READ after WRITE at the shortest spacing to the same row    top-sdram-turnaround-
                                   (4 clocks), an open row of another bank (4), a closed bank  plant
                                   (5), another row (7) and across a refresh (18), WRITE
                                   after READ (5), a ring READ after a trace WRITE (4), no
                                   clock with DQ driven from both ends; then random and
                                   saturated traffic of the four clients, under a 20 ms
                                   limit
   top-sdram-plant                 a precharge that ignores tRAS must be caught, and read      passes, 2 of 2 caught
                                   words that never return must end on the bench's time-out
                                   line
   top-sdram-turnaround-plant      the turnaround cases on a WRITE 4 clocks after a READ and   passes, 3 of 3 caught
                                   on DQ held by the FPGA after a write must fail on a DQ
                                   conflict, and on an idle cycle after every write on a READ
                                   5 clocks after a ring WRITE and after a trace WRITE
   top-sdram-pack                  57 SDRAM pin registers land in IOLOGIC                      top-sdram-pack-plant
   top-sdram-ooc (full)            controller logic alone at 167 MHz                           ooc-plant
   top-trace-sim                   trace capture, FIFO and writer on a region of 2,048         top-trace-plant
                                   records in five windows, every record compared with the
                                   recorder's rules applied to the bench's own signals:
                                   every kind sparse, grants and retries no closer than
                                   table 16.3 allows, with the writer refused in bursts (the
                                   FIFO's output slots full and taken from while full) and a
                                   run restart with records in the FIFO; the coincidences of
                                   design review finding 21 in one cycle and in consecutive
                                   cycles, then every kind at its shortest spacing of table
                                   16.3 with completions in runs of 16, none dropped; grants
                                   and completions in every cycle and the SDRAM held until
                                   the FIFO runs short of room, the first dropped cycle and
                                   the count checked; a region that fills while a result
                                   port span is open, ending in a records-dropped record for
                                   want of room that names the span's first cycle, with
                                   REGION_FULL set and nothing written past it; a window
                                   after it
   top-trace-plant                 eleven planted copies, each caught on its own line: retry   passes, 11 of 11
                                   drops not counted, a record fetched into full output        caught
                                   slots, one completion place, no REGION_FULL, 16 records
                                   past the region, a window start record where the pointer
                                   is, the last dropped cycle in place of the first, spans of
                                   31 cycles, core reset records a cycle late, a stamp
                                   without its borrow, a records-dropped record written
                                   while the span open at its first drop is still open
   top-trace-ooc (full)            trace capture alone at 67 MHz and the trace writer at 167   75.41, 82.84 and 249.25,
                                   MHz, seeds 1 and 2                                          237.02 MHz
                                                                                               (runs/ooc-recorder)
   top-chip-sim                    chip top out of reset in Verilator                          top-chip-plant
   top-chip-plant                  a core reset that ignores the reset request must be caught  passes
   top-clocks-pnr                  PLL, resets and SDRAM pins placed on the board pins: four   top-clocks-plant
                                   derived PLL clocks, phases in the bitstream, 57 IOLOGIC
   ci-synth, ci-pack               reduced-effort synthesis of verify_top and packing for the  synth-plant, pack-plant
                                   device
   lint-plant                      each lint target on a copy of one source with a truncated   passes, 11 of 11 caught
                                   constant, and the Icarus pass of core-lint-units and the
                                   slang pass of host-lint on an unknown module hidden from
                                   Verilator
   synth-plant                     core-synth, decoder-synth, decoder-back-synth and ci-synth  passes, 4 of 4 caught
                                   on a copy of one source with a wait inside a clocked
                                   process
   pack-plant, full-pack-plant     ci-pack on a cut netlist and on ports without pins, full-   passes, 4 of 4 caught
                                   pack on an empty configuration and on an arc from a wire
                                   that does not exist
   ooc-plant                       the frequency check that ends every out-of-context target,  passes, 3 of 3 caught
                                   on the two-clock design: routed for 1000 MHz, held to a
                                   planted 1000 MHz, and a log cut before routing ends
   core-smoke-plant                check_smoke.py on the smoke dump with a wrong expected      passes, 10 of 10 caught
                                   flag, a wrong expected error code, an error record
                                   expected of a clean job, a cleared CRC-32, a record left
                                   out, a zlib job listed as raw and a changed zlib header;
                                   the bench on a register file whose RECORDS_OUT never
                                   counts, one that never raises csr_ack and one whose
                                   armed faults never clear, each stopped on its own line
   top-sdram-pack-plant            a control pin inverted after its register, and the control  passes, 2 of 2 caught
                                   registers as fabric flops
   top-clocks-plant                the checks of top-clocks-pnr on copies of its log and       passes, 4 of 4 caught
                                   configuration: clk_core at 62.5 MHz, CLKOS one VCO period
                                   late, 56 IOLOGIC and an arc from a wire that does not
                                   exist
   ci-pins                         every port has its pin and I/O standard, banks at their     flow-selftest; mutation-
                                   voltage                                                     run row 1 (on ci-pins-
                                                                                               elaborated)
   flow-selftest                   full_check.py and pins_check.py on a two-clock design:      passes
                                   passes clean, fails on a tight and an unlisted crossing, a
                                   missing pin and a wrong voltage
   worst-paths-plant               full_check.py --worst 10 on the two-clock design passes on  passes, 4 of 4 caught
                                   seeds 1 and 2 and fails on a route 1 ns longer in the SDF,  (runs/worst-paths)
                                   no SDF, an unknown SDF line and no detailed net timings
   full-run (full)                 stock synthesis, seeds 1 to 4, then full_check.py (every    every clock met on all
                                   clock, hold, crossings, host and SDRAM regions, the routed  four seeds, 90.2% of
                                   delay of every link connection) and the bitstream           logic cells (runs/release-2.0)
   full-check-plant (full)         full_check.py on copies of the committed seed: detailed     4 of 4 caught
                                   timings removed, a link register made a LUT, a link route   (runs/full-sys-559c66f)
                                   beyond the clk_sys period, a unit out of its region
   coverage-all (full)             procedural and continuous-assignment lines over 15 benches  95.7% of 5,277 lines
                                   merged, each written per instance, 90% required on the      (runs/coverage, 11d678b)
                                   combined figure; fails on a missing run or design tree, a
                                   failed run, an assignment without toggle points, a point
                                   added up over instances of a module that a port connection
                                   feeds or a target above the figure
   coverage-record-plant           the coverage record on a small counter passes with its one  passes (6 of 6 caught)
                                   quiet assignment missed, and must fail on a target above
                                   its figure, an assignment without toggle points, a missing
                                   design tree and a missing run; one flag module under two
                                   names passes with the held port connection missed when
                                   written per instance, and must fail with the cause when
                                   its instances are added up, alone or merged with the
                                   per-instance run
   mutation-run                    each row of mutation/table.tsv applied to a copy, its       rows 1, 2, 4 to 6, 8
                                   checks run in turn until one reports the fault, each once   to 12 and 14 caught,
                                   without a fault before its first verdict (section 9);       7 and 13 equivalent
                                   faults in the SDRAM link modules go to host-sim, whose      (Table 9.2)
                                   bench compiles them, faults in the Adler-32 units, the
                                   engine slices and decoder_adler to adler32-test,
                                   decoder-zlib-sim and verification-core-zlib, and faults
                                   in the recorder and resets.sv to top-trace-sim and
                                   system-sim
   mutation-selftest               the draw's simulation-only filter on eight fixed cases,     passes; three plants
                                   elsif chains among them, and the verdict on a check's       caught
                                   output on 40 cases; mutation-selftest-plant runs copies
                                   that ignore elsif, count every failed check as caught and
                                   trust derived lines after a crash, which the cases must
                                   reject
   docs-check                      documents render without warnings, table numbers and        docs-plant
                                   references, crossing bounds and pin tables agree
   docs-plant                      a broken table, a table out of order, a crossing bound and  passes
                                   a moved pin must each fail
   model (outside CI)              Murphi models of the link (one in order, two with two       passes (runs/model-
                                   frames in flight in any order, one direction each) and      murphi)
                                   the tracker (with the RTL's event gaps, its shortest
                                   record and error records), then thirteen planted variants
                                   that must stop on their error
   formal-tracker-ahead            tracker model with the dispatcher loading ahead of a        passes (caught), run by
                                   pending retry must report a retry held back while an        make model
                                   engine can take it
   formal-read-share               read_share proved by k-induction with SymbiYosys against    passes, 3 of 3 cover
                                   the reader 1 rule of table 4.1 of Interfaces, staging       points reached
                                   taken as the specification gives it (a request accepted
                                   when its slot is free, the word back READ1_LATENCY cycles
                                   later); every cover point (each side served, the feed
                                   after the block) must be reached
   formal-read-share-plant         a copy that serves the stored block before a waiting retry  passes (caught)
                                   feed must fail the check on the side served
   ==============================  ==========================================================  ========================

The lint and synthesis plants run each target through make with one source
replaced by a planted copy, so the commands are those of the target. Every
out-of-context target places its unit on each seed and then runs
flow/ooc_check.py, which requires routing to complete, nextpnr to exit
cleanly and every clock after routing to reach the target frequency. The
front end alone was timed by hand and is recorded in the
decoder's out-of-context record; no make target repeats it.

Planted faults
==============

CI plants faults in copies of the design and fails unless the checks catch
every one (mutation-run). The faults are the rows of mutation/table.tsv.

Rows are drawn by mutate.py from a seed and are never chosen by hand. Each
file pattern of the script carries its own check. The draw takes the patterns
in turn, the constraints first, picks a file of the pattern at random and then
a line and an operator at random among the lines that an operator of the fixed
list applies to. Simulation-only code is never drawn. The table is committed
before its rows are run and only grows. A row follows its line when the line
moves or is rewritten, and it leaves the table only when its logic is deleted,
as row 3 did with the walk-era symbol stage. A row shown to be equivalent
stays in the table, is listed with its reason in mutation/equivalent.tsv and
is not run.

mutation/mutate.py judges a row by what its checks report. It applies each
row to a new copy of the checkout with an empty build folder and runs the
row's checks there in turn, each alone with make -k so that every line of its
output is its own, until one of them reports the fault. Before a check gives
its first verdict on a row, the script runs it once without a fault, in an
unmutated copy that is kept for the whole run. A check that fails there is
named as failing without the fault, and mutation-run stops before that row
is run. A check that no row reaches is not run, and the run ends by naming
it. For every row and check the script prints the verdict, the time taken
and the line that decided it.

A row is caught only when one of its checks exits with an error and its
output holds a report line of that check. A bench prints such a line only
after it has been built and has run, so a build or elaboration error, a
missing tool or a crash never counts as a report. A check that exits with an
error and no report line could not run, and the script names the cause that
it finds in the output (a crash, a missing tool or file, a build error, or
none). A check still running after 1800 s is stopped with every process it
started and counts as a time-out. A row that has a check which could not run
and none that reported the fault fails mutation-run with that cause, and is
counted as neither caught nor missed. A row whose checks all pass is missed,
which fails mutation-run too.

Three kinds of report are derived by a script from files that a bench left
behind: the engine runner's comparison of the done events with the
reference, the inflation of the core bench's records, and check_smoke.py's
check of the smoke run's records. They count only where the output shows no
crash, because a crashed bench leaves its files cut short.
verification-core prints only the FAIL lines of a scenario's log, so the
script also reads the logs that the target names, where an assertion message
would stand. The other targets print their report lines themselves.
core-control and core-smoke filter their bench's output, and the filter keeps
the control bench's ERROR lines and every Verilator %Error and %Fatal
message, because a control run stopped by an RTL assertion or after 21
errors prints no summary and the smoke bench reports with $fatal. system-sim
prints up to eight failure lines of a failed test's log, indented under the
test's FAIL line. top-sdram-sim prints the first eight CHECK FAILED lines of
its log ahead of the log's last eight lines, which hold the FAIL sdram
summary, and top-trace-sim prints its first eight CHECK FAILED and FATAL
lines ahead of the last two, which hold the FAIL trace summary. Table 9.1
gives the report lines of each check, with N for a number.

.. table:: Table 9.1 Report lines by check

   ========================  ==================================================================
   Check                     Report line
   ========================  ==================================================================
   decoder-sim,              FAIL cycle N job NAME from the decoder bench
   decoder-zlib-sim
   verification-core,        SCENARIO: FAIL cycle N job ID from the core bench's checkers, and
   verification-core-zlib    for the zlib run an inflate_records: FAIL line of a record
                             (derived)
   adler32-test              ERROR byte unit, ERROR word unit, or ERROR on the count of results
   engine-test               engine_tb: cycle N from the bench, or a failure under a case that
                             the runner marks FAIL (derived)
   staging-tb                FAIL cycle N
   host-sim                  [N] CHECK FAILED, or FAIL TEST with its count of failed checks or
                             the simulation time limit
   ci-pins-elaborated        pins_check: PORT for a port without a site or I/O standard, off
                             the package, on a site already taken, in a bank at another
                             voltage or off its clock pin, or for a constraint with no port
   core-control              ERROR N from the control bench
   core-smoke                ERROR job N or ERROR no record for jobs from check_smoke.py
                             (derived)
   system-sim                [N] SOURCE CHECK FAILED, where SOURCE is TEST, HOST, PHY, RESET,
                             TRACE, SDRAM or BENCH (the bench's time limit), RECORD CHECK FAILED or
                             RECORD MISSING for a job, or FAIL TEST with its counts of
                             failed checks and records, each indented under FAIL TEST (N s)
   top-sdram-sim             CHECK FAILED tb N from the bench, [N] SDRAM CHECK FAILED from
                             the device model, or FAIL sdram with its error counts or its
                             time-out
   top-trace-sim             CHECK FAILED tb N from the bench, CHECK FAILED sdram N from the
                             device model, FAIL trace with its error counts or its time-out,
                             or FATAL: FILE:N, as Icarus prints a $fatal check of the RTL
   every Verilator check     a Verilator assertion message (Assertion failed in), which the
                             RTL's assertions and $fatal checks print (top-sdram-sim and
                             top-trace-sim run on Icarus)
   ========================  ==================================================================

The run without a fault adds one run of each check that a row reaches,
where a run of every row's checks without its fault would double the time of
the rows. Because one report decides a row, a row stops at its first report,
so verification-core and verification-core-zlib run on a fault only where
the unit benches named before them pass, and system-sim only where
top-trace-sim passes. The option --every-check runs all of a row's checks,
and each of them once without a fault. The $fatal checks of
sdram_controller.sv stop top-sdram-sim with the same FATAL line, which is
not among its report lines, so a fault stopped there would count as a check
that could not run. No row of the table lies in that file. The results of the same targets under make test were not used
in place of the run without a fault, because mutation-run would then wait
for those targets at -j4, and they run in the checkout rather than in a copy
like the rows. A draw fails for a check that has no report lines listed in
mutate.py, and so does mutation-run. Every check that the draw's file
patterns name has report lines listed.

Every file of a pattern is compiled by at least one of the pattern's checks,
though not always by the first. top-sdram-sim compiles sdram_controller.sv
and sdram_pins.sv alone, so the SDRAM link modules (sdram_link_pipe.sv,
sdram_client_port.sv and sdram_controller_port.sv) have a pattern of their
own with host-sim, whose bench compiles all three. system-sim compiles them
too but is not named for them. A check that does not compile a file of its
pattern passes on a fault there and leaves it to the other checks: this is
so for core-control with verify_core.sv, staging-tb with compressed_fifo.sv,
adler32-test with decoder_adler.sv and result_slice.sv, and decoder-zlib-sim
with adler32_byte.sv and result_slice.sv (from make -n of each check at
commit 04a8b85). The recorder's pattern holds trace_capture.sv,
trace_fifo.sv, trace_writer.sv and resets.sv, and top-trace-sim compiles the
first three with the SDRAM controller, so a fault in resets.sv is left to
system-sim.

Row 8 is reported by the simulation-only queue check of
sdram_controller_port.sv, whose $fatal Verilator prints as an assertion
message. host-sim shows the %Fatal line of a failed test for this reason.

Table 9.2 gives every row with the result of mutation-run in the
clean-clone CI of commit 6ae71d2, beside the other targets at -j4, and each
line as the run found it. Its checks took 574 s, 178 s of them without a
fault, and the time of each row is that of its checks up to the first
report. The checks that reported each fault come from a run with
--every-check at the same commit, alone with a netlist build, which took
1,561 s, system-sim 210 s of them without a fault.

.. table:: Table 9.2 Planted-fault rows

   ====  ===============================================  ========================  =========================  ========
   Row   Fault                                            Check                     Reported by                Time (s)
   ====  ===============================================  ========================  =========================  ========
   1     constraints/top.lpf line 33, mdc moved to a      ci-pins-elaborated        ci-pins-elaborated         6
         site of another bank
   2     engine_matcher.sv line 352, invert-condition     engine-test,              both                       32
                                                          verification-core
   4     staging.sv line 180, invert-condition on the     staging-tb,               both                       21
         parity of a reader 1 lane                        verification-core
   5     decoder_offsets.sv line 108, equal-to-unequal    decoder-sim,              both                       35
         on the zero 7-bit code                           verification-core
   6     decoder_data.sv line 110, bit-zero-to-one        decoder-sim,              both                       50
         on select_end                                    verification-core
   7     sdram_controller_port.sv line 120,               host-sim                  equivalent, not run
         invert-condition
   8     sdram_controller_port.sv line 89,                host-sim                  host-sim                   53
         bit-zero-to-one on a credit during reset
   9     adler32_byte.sv line 30, plus-to-minus           adler32-test,             adler32-test,              16
                                                          decoder-zlib-sim,         verification-core-zlib
                                                          verification-core-zlib
   10    decoder_fetch.sv line 208, unequal-to-equal      decoder-sim,              decoder-zlib-sim           57
         on the 78 01 header compare                      decoder-zlib-sim,
                                                          verification-core
   11    decoder_adler.sv line 192, and-to-or on the      adler32-test,             decoder-zlib-sim,          77
         verdict strobe                                   decoder-zlib-sim,         verification-core-zlib
                                                          verification-core-zlib
   12    trace_fifo.sv line 155, unequal-to-equal on      top-trace-sim,            both                       0
         the registered fetch compare (waiting)           system-sim
   13    trace_writer.sv line 156, equal-to-unequal on    top-trace-sim,            equivalent, not run
         the discard count                                system-sim
   14    trace_capture.sv line 373, or-to-and on the      top-trace-sim,            top-trace-sim              35
         record choice's priority chain                   system-sim
   ====  ===============================================  ========================  =========================  ========

Each verdict was seen once on a bad input in a scratch copy of the
checkout, with mutate.py as at commit 8cb447b for the first two runs and at
commit 347c44b for the others. The build error came from a row added by hand
on a line added to sdram_controller_port.sv (wire equal_probe = rst_n <->
clk), which the less-to-less-equal operator turns into <=->. The crash came
from a decoder bench that raises SIGSEGV where it would print its FAIL lines.
mutate.py of main (82395e6) counted both of these rows as caught. Table 9.3
gives the runs. In CI, mutation-selftest-plant shows the verdicts failing on
the fixed cases.

.. table:: Table 9.3 Verdicts on bad inputs

   ==============================  ==============================  ===============================================
   Bad input                       Command                         Result
   ==============================  ==============================  ===============================================
   row 12, less-to-less-equal on   run --only 12                   host-sim could not run, build error (syntax
   a line with <->                                                 error, unexpected ->), run fails after 21 s;
                                                                   main's script: caught
   decoder bench that raises       run --only 10                   decoder-zlib-sim could not run, crash (make
   SIGSEGV in place of its FAIL                                    names a segmentation fault), decoder-sim and
   lines                                                           verification-core pass, run fails after
                                                                   157 s; main's script: caught
   row 8's fault written into      run --only 8                    host-sim fails without the fault on the queue
   the working copy                                                check, no row run, 23 s
   yosys outside PATH              run --only 1 with PATH          ci-pins-elaborated could not run, missing tool
                                   /usr/bin:/bin                   or file (yosys-config: command not found)
   a 5 s limit per check           run --only 8 --timeout 5        host-sim could not run, time-out, 5 s
   a draw from the tracker         draw --count 1 --seed 99        fails with no report lines listed for
   pattern                         --pool tracker                  core-control and core-smoke, table unchanged
   ==============================  ==============================  ===============================================

Rows in the decoder's zlib logic
--------------------------------

Apart from decoder_adler.sv, the decoder's zlib logic shares its files with
the Deflate logic, so a draw over whole files would seldom reach it. Rows 10
and 11 were drawn with the --lines option, which keeps the seeded choice of
file and line but makes it only among the lines given. Table 9.4 gives the
set. It holds every line of the decoder's zlib logic that an operator applies
to, at commit 6a1a270, and the BTYPE and BFINAL checks that raw and zlib jobs
share are left out. The instances and wiring in decoder.sv, decoder_front.sv
and decoder_symbols.sv hold no such line. decoder_adler.sv falls under the
zlib pattern and the other files under the decoder pattern, so a draw of two
rows takes one from each.

.. table:: Table 9.4 Lines of the decoder's zlib logic

   ==================  =====================================  ==========================================  =====
   File                Lines                                  Logic                                       Sites
   ==================  =====================================  ==========================================  =====
   decoder_adler.sv    1 to 216                               output words by bank, the word unit's       41
                                                              feed, trailer compare and verdict
   decoder_fetch.sv    133 to 211                             trailer capture, format flag, FCHECK,       34
                                                              preset dictionary, the 78 01 compare and
                                                              the zlib truncation check
   decoder_fields.sv   110, 149, 163, 166, 167, 230, 231,     format flag, stream end behind the          3
                       252, 253                               trailer, a cut trailer
   decoder_offsets.sv  168 to 174, 188 to 190                 format flag, first symbol at bit 19         7
   decoder_loop.sv     93                                     first walk entry at bit 19                  1
   ==================  =====================================  ==========================================  =====

The seed was fixed before the draw as the number of the first new row. The
draw was made with this command::

   python3 mutation/mutate.py draw --count 2 --seed 10 \
     --lines rtl/core/decoder_adler.sv:1-216 \
     --lines rtl/core/decoder_fetch.sv:133-211 \
     --lines rtl/core/decoder_fields.sv:110,149,163,166-167,230-231,252-253 \
     --lines rtl/core/decoder_offsets.sv:168-174,188-190 \
     --lines rtl/core/decoder_loop.sv:93

Row 10 turns the header compare around, so the header 78 01 fails with
ZLIB_HEADER (0E) and a header that passes FCHECK without a preset dictionary
but is not 78 01 would be accepted. decoder-zlib-sim fails on its first case.
decoder-sim and verification-core send raw jobs only and pass::

   FAIL cycle 23 job zlib_header_good: ready rose after end cycle 21, model 23
   FAIL cycle 37 job zlib_header_good: verdict code 14, model 0

Row 11 makes the verdict strobe ``last_delay[0] || !last_zlib || sum_valid``,
so verdict_valid is high in every cycle after reset or a raw job. Both
decoder-zlib-sim and verification-core-zlib fail, from the first cycles.
adler32-test passes, because its bench holds the Adler-32 units without
decoder_adler::

   FAIL cycle 1 job zlib_header_good: verdict while the job occupies the front end
   lengths: FAIL cycle 18 job 00000000: decoder verdict with no job

Neither row is equivalent. The rows run one after another with a build
folder each, so the two rows add their own time to mutation-run, 134 s of
the 574 s of Table 9.2. make test runs mutation-run beside the other
targets at -j4, so the CI time grows by that much only where mutation-run is
the last target to end.

Report lines seen on planted faults
-----------------------------------

The report lines of core-control, core-smoke, system-sim and top-sdram-sim
were each seen on a failing run of mutate.py. Rows 12 to 15 were added by
hand to mutation/table.tsv in a scratch copy of the checkout, one in a file
of each of the four patterns, and are not in the table. The copy held main
(93a0479) with mk/core.mk, mk/top.mk and mutate.py as at commit 04a8b85,
apart from two comments and the selftest cases, which were written after the
runs. Each row was run with run --only N, and rows 12 to 14 with
--every-check so that every check of the row ran.

Row 12 turns the compare of result_assembly.sv line 178 around
(equal-to-unequal), so the last word of a record counts 8 bytes where it
holds fewer and none where it is full. Row 13 adds 2 to granted_count on a
grant in tracker.sv line 492 (constant-plus-one). Row 14 moves the start
delimiter of rgmii_tx.sv line 65 to preamble count 8, which is never
reached, so every frame leaves with 55 in its place (constant-plus-one).
Row 15 lets sdram_controller.sv line 303 precharge a bank once either its
tRAS count or the write recovery count has run out (and-to-or). Table 9.5
gives each check's verdict, its time and the line that decided it. Every
row was caught by every check that ran. The runs without a fault took 34 s
(row 15), 101 s and 108 s (rows 12 and 13) and 157 s (row 14).

.. table:: Table 9.5 Hand-added rows in a scratch copy

   ====  ==================  ========  ==============================================================
   Row   Check               Time (s)  Report line
   ====  ==================  ========  ==============================================================
   12    core-control        14        ERROR 8710000: job 6 aborted
   12    core-smoke          29        ERROR job 3: stream does not inflate to the source (derived)
   12    verification-core   61        lengths: FAIL cycle 53 job 1bdcb3c6: record ended with
                                       res_abort
   13    core-control        14        [2470000] %Error: tracker.sv:540: Assertion failed in
                                       tb_control.trk: tracker: third grant before a verdict
   13    core-smoke          27        [43070000] %Error: tracker.sv:540: Assertion failed in
                                       tb_core_smoke.dut.trk: tracker: third grant before a verdict
   13    verification-core   101       lengths: FAIL cycle 282 job 00000000: design assertion
                                       (message above)
   14    host-sim            20        [1018000] CHECK FAILED: SFD
   14    system-sim          682       [3374000] PHY CHECK FAILED: start delimiter is 55
   15    top-sdram-sim       34        [403316000] SDRAM CHECK FAILED: PRECHARGE bank 3 40000 ps after
                                       ACTIVE, tRAS is 42000
   ====  ==================  ========  ==============================================================

Both lines of row 13, and the ERROR lines of a control run stopped after 21
errors, pass the filters of core-control and core-smoke only since commit
fb410c5. Before it, core-control kept only lines holding tb_control:, so a
control run on the tracker with its oldest-first grant check removed (the
first fault of core-plant) printed no line of the bench, and mutate.py's
verdict on that output is a check that could not run, with no report line.
Row 15's line comes from the CHECK FAILED lines that top-sdram-sim prints
since the same commit. Without them the report would have been the FAIL
sdram summary with its error counts. system-sim took 682 s on row 14 because
no frame reaches the host, so its tests run far longer than when they pass
(60 to 103 s for the six tests whose times were looked at, against 1 to 11
s). The RECORD CHECK FAILED line was seen, indented under FAIL smoke, in a
run of run_tests.sh on the smoke test with a record byte changed on arrival
(the input of system-plant). RECORD MISSING and the time-out of FAIL sdram
were not seen in these runs. Each is now seen in CI on a planted failing
run, checked on the bench's own line. system-plant drops the third record of
smoke on arrival in the host model (+plant_lost=2), and the run must fail
and name the record's job::

   RECORD MISSING: job 00000101 of 300 bytes

top-sdram-plant runs the turnaround cases on a controller copy whose read
words never return, with the bench's limit brought forward to 100 us
(+limit_us), and the run must end on FAIL sdram: time-out with no failed
check. A run of top-sdram-sim on the same copy with the full 20 ms limit
(3 min 47 s) hung in its first turnaround case and wrote no turnaround line.
The recipe's grep "^turnaround" exits 1 on that log (run by hand), so the
recipe as it stood would have stopped there without showing the time-out
line. That grep may now find nothing, and mutate.py's verdict on the run's
output is caught, on FAIL sdram: time-out. The smoke bench's register
accesses had no limit, so an access that never ended was a time-out of
mutate.py. Each now waits at most 64 core cycles for each edge of csr_ack (2
are needed) and the FAULT_ARM poll at most 2000 reads (181 are needed), each
ending in its own $fatal line, which core-smoke's filter keeps and mutate.py
takes as an assertion message. core-smoke-plant runs the bench on a register
file that never raises csr_ack and on one whose armed faults never clear::

   %Fatal: tb_core_smoke.sv:81: Assertion failed in tb_core_smoke.wait_ack.unnamedblk1: register access
   to 00: csr_ack not 1 after 64 cycles
   %Fatal: tb_core_smoke.sv:91: Assertion failed in tb_core_smoke.wait_fault_taken: FAULT_ARM still
   00000030 after 2000 reads

The selftest of mutate.py holds a case of each of the three lines, so 36
verdict cases in all.

With the report lines listed, a draw of one row with seed 99 from the
tracker, host interface and SDRAM controller patterns, made in the scratch
copy and discarded, gave rows in verify_core.sv line 311, hif_ring_writer.sv
line 166 and sdram_pins.sv line 54. The same draw on main (93a0479) from the
tracker pattern still fails with no report lines listed for core-control and
core-smoke, as in Table 9.3.

Hand-tried fault in verify_core.sv
----------------------------------

verify_core.sv line 629 connects the allocation strobe of the fault
controls as ``start_grant != '0``. Turned to ``start_grant == '0``
(unequal-to-equal), it passed core-smoke when tried by hand. It was then run
against every CI check that compiles verify_core.sv, found from make -n of
each CI target on an empty build folder. Five checks ran through mutate.py
with the fault as row 12 of mutation/table.tsv in a scratch copy of commit
22b8a01 (run --only 12 --every-check, 9 min 56 s, 292 s of it the checks
without the fault). The others ran by hand with make in a second scratch
copy with the fault applied. core-control is named in the row because the
tracker pattern names it, though it does not compile the file. Table 9.6
gives the verdicts. No check caught the fault.

.. table:: Table 9.6 Checks run on the hand-tried fault before its test

   ============================  ==========  ========  ==========================================
   Check                         Run by      Time (s)  Verdict
   ============================  ==========  ========  ==========================================
   core-control                  mutate.py   21        passed
   core-smoke                    mutate.py   35        passed
   verification-core             mutate.py   73        passed
   verification-core-zlib        mutate.py   11        passed
   system-sim                    mutate.py   164       passed
   core-lint                     make        3         passed
   verification-cells            make        87        passed
   verification-xprop            make        22        passed
   verification-deadlock-ahead   make        64        passed
   top-chip-sim                  make        52        passed
   top-xprop                     make        15        passed
   top-xprop-unreset             make        18        passed
   ci-synth                      make        314       passed
   ci-pins                       make        2         passed
   ci-pack                       make        10        passed
   sdram-pins                    make        132       passed, with the chip bench build
   system-zlib                   make        9         passed, on the bench that sdram-pins built
   ============================  ==========  ========  ==========================================

The CI plant targets that compile the file were not run, because each
checks its own planted fault in a copy, and no target outside CI was run.

The fault is not equivalent. fault_control then takes every cycle without
a grant as an allocation of start_entry, the lowest free entry, so an armed
EVEN_CORRUPTION is aimed in the first such cycle at the entry that is
lowest free at that time, instead of at the entry of the next allocation.
The two differ when a lower entry frees before the next job is allocated,
and when no entry is free, where start_entry reads 0. The only stimulus
that armed EVEN_CORRUPTION, the faults scenario of the core testbench, arms
it with the core idle and one job per episode, so the lowest free entry was
always the one that the next job took, and the other faults are aimed by
their own strobes.

The smoke bench now ends each run with a case that tells the two apart. A
1200-byte job is sent and holds entry 0, EVEN_CORRUPTION is armed, and once
that job's record has left and entry 0 is free, two 2000-byte jobs follow.
The first takes entry 0 and must end in an error record of code 21 with
flags 1 and first code 10, after its retry read the corrupted slot. The
second takes entry 1 and must be clean, and FAULT_ARM must read 0 after
both. The bench checks that exactly one entry is in use when the fault is
armed and none when the next job is sent, so that the case keeps its shape,
and check_smoke.py takes an expected error record as job=flags:code:error
code. The jobs are 16 and 17 of the short run, 64 and 65 of the long run
and 30 and 31 of the zlib run, where both are zlib jobs. With the fault,
the first job is clean and the second gets the error record. mutate.py run
--only 12 --every-check in a scratch copy with the new case (10 min 6 s)
gave::

   row 12: rtl/core/verify_core.sv:629 unequal-to-equal: caught (314 s)
       core-control: passed (22 s)
       core-smoke: caught (41 s): ERROR job 16: record type 01, expected an error record of code 21
       verification-core: passed (68 s)
       verification-core-zlib: passed (7 s)
       system-sim: passed (173 s)

The fault stays out of mutation/table.tsv, whose rows come from draws only.
The case adds 3 jobs to each of the three smoke runs, and core-smoke-plant
gained two checks of the expected error code on the smoke dump, a wrong
code and an error record expected of the clean job. A copy of the bench
that waited for two entries in use before the arm stopped on its own line,
run by hand::

   %Fatal: tb_core_smoke.sv:176: Assertion failed in tb_core_smoke.wait_entries.unnamedblk11: 1 entries in
   use, not 2, after 1000 cycles

Rows in the boundary recorder
-----------------------------

The recorder has a file pattern of its own, trace_capture.sv, trace_fifo.sv,
trace_writer.sv and resets.sv, with top-trace-sim and then system-sim as its
checks. top-trace-sim runs the recorder on the trace bench in Icarus in
about 20 s, where events meet at the shortest spacings of the
specification's table 16.3 and the FIFO and the region run out of room.
system-sim builds the chip bench and runs its CI tests, run_restart and
trace among them, and it is the only check that compiles resets.sv.

The rows were drawn with the --lines option over every line of the three
recorder files, which hold the recorder and its part of the run restart
(the drain before a window starts, the window start record and the writer's
flush). The run restart's register bits in hif_registers.sv stay under the
host interface pattern, and the core hold flop in resets.sv was left out of
the set. As for the zlib rows, the seed was fixed before the draw as the
number of the first new row::

   python3 mutation/mutate.py draw --count 2 --seed 12 \
     --lines rtl/top/trace_capture.sv:1-467 \
     --lines rtl/top/trace_fifo.sv:1-161 \
     --lines rtl/top/trace_writer.sv:1-165

Row 12 turns the FIFO's fetch condition around (unequal-to-equal on line
112), so the block RAM is read when the queue is empty and not when it
holds records. That compare now lies in the registered flag waiting (line
155), which is taken from the next pointer values, and the row follows it
there. The fault stops the trace bench at once on the simulation-only check
beside the flag, which compares it with the pointer compare. Row 13 makes the writer's discard state leave after one
record unless exactly one was planned (equal-to-unequal on line 156). Both
checks passed on row 13 in a run with --every-check. The discard state is
entered only when trace capture sends more records than the region holds,
and capture's own count of free places sends no more while REGION_WORDS is
4 * TRACE_RECORDS, as verify_top sets them. No run of coverage-all and no
run of the trace bench reaches the discard state (trace_writer.sv lines
121, 122 and 153 to 157). Row 13 is therefore listed as equivalent, and row
14 was drawn in its place with the seed of its own number, over the same
files with trace_capture.sv at its new length of 470 lines::

   python3 mutation/mutate.py draw --count 1 --seed 14 \
     --lines rtl/top/trace_capture.sv:1-470 \
     --lines rtl/top/trace_fifo.sv:1-161 \
     --lines rtl/top/trace_writer.sv:1-165

Row 14 turns the priority chain of the record choice into an and
(or-to-and on line 373), so that once no window start record is waiting
every held kind is chosen in the same cycle and their fields are merged
into one record. Table 9.7 gives the verdict of each check from runs of
run --only N --every-check, each in its own copy of the checkout, made
before the merge of main that follows them (row 12 at commit c3f7351, row
13 at e18ed4a and row 14 at 72b5468).

.. table:: Table 9.7 Recorder rows with every check

   ====  =============  ========  ==============================================================
   Row   Check          Time (s)  Verdict and report line
   ====  =============  ========  ==============================================================
   12    top-trace-sim  26        caught: CHECK FAILED sdram 11180000: write data not driven
   12    system-sim     871       caught: [182232400] SDRAM CHECK FAILED: refresh overdue, 9.0
                                  intervals owed
   13    top-trace-sim  14        passed
   13    system-sim     344       passed
   14    top-trace-sim  29        caught: CHECK FAILED tb 1132036000: sparse, restart with
                                  records in the FIFO: record 12@936:d91315f7000007ad33 not
                                  expected
   14    system-sim     352       passed
   ====  =============  ========  ==============================================================

system-sim passes on row 14 because the chip tests never hold two records at
once. Their events are tens of cycles apart (section 6), so the merged
record is never formed there, and only the trace bench reaches the fault.
On row 12 the chip bench failed on the SDRAM model's refresh check after a
long run, and the path from the fault to that check was not traced.

top-trace-sim reports rows 12 and 14, so system-sim reaches no row and
mutation-run does not run it. In the clean-clone CI of 6ae71d2 the checks of
mutation-run took 574 s, 0 s of them for row 12 and 35 s for row 14.
make test runs mutation-run beside the other targets at -j4, so its time
counts in full only where it is the last target to end.
