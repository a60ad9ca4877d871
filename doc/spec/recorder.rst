The core is synchronous and deterministic from its reset, so its outputs in
every cycle follow from the bytes of the jobs it takes and from the cycles in
which the chip drives its other inputs. The boundary recorder writes those
cycles into the trace beside the grant, completion and retry records of
section 9, so that a run on the board can be rebuilt at the core boundary and
run again on verify_core alone (section 18). The recorder is part of trace
capture, in the chip top level and outside verify_core, and never holds the
core.

Window
------

A window is the stretch of trace from a window start record to the end of
the trace or to the first record that the trace could not keep. Within a
window every boundary event and every grant, completion and retry is in the
trace, and the timestamp counts core cycles from the window start record,
which has cycle 0.

A window starts at the release of the chip reset and at every run restart.
A run restart is requested by writing 1 to SYS_CONTROL.RUN_RESTART. It holds
the core in reset, waits until every record of the old window has been
written to the SDRAM, starts the new window at the start of the trace region,
and then releases the core. The sequence is as follows:

1. The sys registers raise the core reset request, as SYS_CONTROL.CORE_RESET
   does, and toggle the trace restart request. RUN_RESTART reads 1 from the
   write on.
2. The core reset is asserted at a clk_core edge (Core reset, below), and
   trace capture writes its core reset record into the old window.
3. Trace capture takes the restart request once the core is in reset. It
   opens no further result port span, writes out what its holding places
   hold, and once they are empty and the write side of the trace FIFO sees
   it read empty, clears its cycle count, its drop count and its count of
   places in the window. The next cycle is cycle 0, in which it takes the
   window start record.
4. The trace writer finds the window start record at the head of the FIFO,
   sets its write pointer to the first word of the region, clears
   TRACE_WRITE.REGION_FULL and writes the record there. It then tells the
   sys registers, which drop the core reset request unless
   SYS_CONTROL.CORE_RESET is set.
5. The core reset is released at a clk_core edge, and trace capture writes
   a core reset record with the release. RUN_RESTART reads 0, and SYS_RUN
   holds the run number of the new window.

The trace writer flushes the FIFO at once while a restart waits for it, one
record to a command, so the sequence takes a few microseconds and not the
writer's 4096-cycle age limit, and the window start record always heads a
command of its own. A write of RUN_RESTART while a restart is in progress is
ignored, and SYS_RUN counts the restarts from 1, modulo 256. Because the
core is held in reset from step 2 to step 5, the job port, the register
bridge and res_ready stay low, and no event can meet the window start. Jobs accepted by the host interface but not yet taken by the
core stay in its job buffers and enter the core after the restart, and
records already in the ring are sent after it. The host program therefore
restarts a run only with both job buffers free and the core idle, and it
takes no record below the ring write offset of the restart as part of the
new run (section 17, Runs).

The trace never wraps. Trace capture counts the places of the region that
its records have been given, and takes the events of a cycle only when the
region has a place for each of them and, while no records-dropped record is
held, one more for such a record. Otherwise it drops all of them, so the
region ends in the records-dropped record that tells of the drop. The
writer sets TRACE_WRITE.REGION_FULL when it writes the region's last word,
and from then on takes records from the FIFO and discards them until a
window start record comes to the head. A window ends at the first event
record that trace capture drops, for any of the reasons of the holding
places below or for want of room in the region. The records-dropped record
carries the cycle of the first event it counts, so every event of an earlier
cycle is in the trace. A result port span that is open when another event
is dropped closes as usual, and the records-dropped record is not written
before the span has closed. The span's record then comes ahead of it, or,
when the span is dropped at its end, the span gives the records-dropped
record its first cycle. Once the region is full every open span is dropped
at its end, so without this wait the last records-dropped record of a full
region could name a cycle after the first one missing. A span that is
dropped itself gives the records-dropped record its first cycle, unless an
earlier drop is already counted. Replay still reads the RESULT_PORT records
after the records-dropped record whose span begins before the end of the
window (section 18). Trace capture goes on recording after a drop while
the region has room, for debugging, but replay stops at the end of the
window.

Events
------

Trace capture records the events of table 16.1. Each kind has its own
holding place, so events of different kinds in one cycle never meet
(Holding places, below). The falls of job_valid and of csr_request are not
recorded, because the job port holds job_valid until the job's last word is
taken and the register bridge lowers csr_request by a fixed rule
(Interfaces, section 2). The job words are not recorded either, since the
host program logs every job and replay takes it from the log by its
identifier.

.. table:: Table 16.1 Recorded events

   ============  ========================================================  ==============================
   Event         Recorded in                                               Record
   ============  ========================================================  ==============================
   window start  cycle 0 of a window                                       10 WINDOW_START
   core reset    each change of the sampled core reset flop                14 CORE_RESET
   job           each cycle in which job_valid rises                       11 JOB
   register      each cycle in which csr_request rises at verify_core      12 REGISTER
   result port   a span of 32 cycles, opened by a change of res_ready or   13 RESULT_PORT
                 a record end taken (res_valid, res_ready and res_last)
   grant         trace_grant_valid (section 9)                             01 GRANT
   completion    trace_complete_valid                                      02 COMPLETION
   retry         trace_retry_valid                                         03 RETRY
   drop          an event record that could not be kept                    0F RECORDS_DROPPED
   ============  ========================================================  ==============================

A result port span opens in a cycle in which no span is open and res_ready
differs from its value in the last cycle of the previous span (from its value
at the window start for the first span), or a record end is taken. It covers
that cycle and the 31 that follow, and its record is sent in the last of
them. res_ready therefore holds between spans the value it had in the last
cycle of the span before. The span bounds the rate of result port records at
one in 32 cycles, whatever res_ready does.

Record formats
--------------

Every record is 16 bytes, little-endian, with the cycle in bytes 0 to 5 and
the event in byte 6 (table 9.3). Table 16.2 gives the fields of the new
records and the changed records-dropped record. The cycle of an event is the
value of the cycle count in the core cycle in which the recorded signal has
its new value, so a record of cycle c describes the inputs that the core
samples at the clk_core edge that ends cycle c.

.. table:: Table 16.2 Recorder records

   ==================  =====  ==================================================================
   Record              Bytes  Field
   ==================  =====  ==================================================================
   10 WINDOW_START     7      run number (SYS_RUN bits 7:0), 0 after the chip reset
                       8      bit 0 the core is in reset, bit 1 res_ready, in cycle 0
                       12-15  BUILD_ID bits 31:0
   11 JOB              8-11   job identifier (job_data bits 47:16 of the header)
                       12-13  bits 12:0 job length n, bit 15 ZLIB (job_data bit 48)
   12 REGISTER         7      bit 0 csr_write
                       8      csr_address, the core's byte address (Interfaces, table 2.1)
                       12-15  csr_write_data
   13 RESULT_PORT      8-11   bit i: res_ready in cycle c + i
                       12-15  bit i: a record end taken in cycle c + i
   14 CORE_RESET       7      bit 0: 1 the core reset was asserted, 0 it was released
   0F RECORDS_DROPPED  0-5    cycle of the first event dropped since the previous such record
                       13     bit 0 at least one of them was dropped for want of room in
                              the region
                       14-15  events dropped since the previous such record, saturating
   ==================  =====  ==================================================================

Fields not named in table 16.2 or table 9.3 are zero. The grant, completion
and retry records keep the formats of table 9.3. A REGISTER record is made
only for the requests that the chip top level passes to the register file,
those with link word addresses 0x1000 to 0x103F. Word n of the register
file reaches verify_core as byte address 4n, and byte 8 holds that byte
address. Once REGION_FULL is set, when every word of the region has been
written, TRACE_WRITE bits 22:0 hold 4 x TRACE_RECORDS modulo 2^23 (0 on the
board).

Holding places
--------------

Trace capture writes one record a cycle into the trace FIFO, from its
holding places by fixed priority. The window start record comes first, then
retry, job, register, core reset, grant, result port, records-dropped and
completion. Each kind has one place, and completions a queue of 16 in
distributed RAM, because the tracker posts a completion in every cycle for
as long as its done bus carries resolved jobs. An event that finds its
place full is dropped unless the place is written in the same cycle, and
the event then takes it. No kind is dropped as long as each record is
written before the next event of its kind comes. Table 16.3 gives the
shortest spacing of each kind as the RTL allows it, and the longest wait of
a record in the FIFO order, from the cycle after its event to its write,
with every kind ahead of it at its shortest spacing.

.. table:: Table 16.3 Event spacing and waits

   ===========  =======  ============================================================  ====
   Kind         Spacing  Limit in the RTL                                              Wait
   ===========  =======  ============================================================  ====
   retry        4        the dispatcher takes a retry only when idle, spends at least  1
                         2 cycles on the staging read of its first word and 1 to
                         settle
   job          6        job_valid is high for the header and at least one word, and   2
                         the next job's request crosses to clk_sys and back through
                         two synchronizers
   register     10       csr_request is high for one csr_clk cycle, its answer is      3
                         taken one csr_clk cycle later, and the next request crosses
                         to clk_sys and back
   core reset   10       the request changes only by register writes, each a frame of  4
                         at least 84 byte times, or at the end of a run restart
   grant        23       the decoder's front end holds a job from start_valid to its   6
                         end cycle, at least F = 21 cycles, and the arbiter never
                         grants in two cycles in a row
   result port  32       one span at a time                                            8
   completion   1        runs of at most 16 (below)                                    59
   ===========  =======  ============================================================  ====

A records-dropped record waits at most 10 cycles once the span that was
open at its first drop has closed, so at most 31 + 10 = 41 cycles after that
drop. Over a run of 16
completions in consecutive cycles the kinds ahead write at most 14 records,
so the queue holds at most 15, and a completion that finds 15 ahead of it is
written within 59 cycles. The tracker has 16 entries, so a longer run would
need an entry whose record has left the result port to take a new job and
complete it within the run. The chip testbench measures the spacing of
every kind and the longest completion run in every test, and fails on a
spacing below table 16.3 or a run above 16.

A place keeps only the low 8 bits of its event's cycle, and the record takes
the upper bits of the cycle count when it is written, one less when the
stamp is above the count's low byte. This holds while every record is
written within 255 cycles of its event. Trace capture therefore takes no
event once its places have been busy for 128 cycles in a row, which the
waits above never reach, so a record is written at most 128 + 23 + 31 = 182
cycles after its event (23 records can be held, and a span's record carries
its first cycle). A records-dropped record is held back by an open span for
no longer than that span's record, and its cycle is never before the span's
first cycle, so it keeps the same bound. It also takes no event while the trace FIFO has 32 places
free or fewer (23 held, 7 of one cycle and 2 for the late pointer), so a
held record never meets a full FIFO. Events dropped for either reason count
as dropped for a full place.

Core reset
----------

The core reset alone is asserted and released on clk_core edges. The core
reset request, from SYS_CONTROL.CORE_RESET or a run restart, is a sys flop.
It passes a two-flop synchronizer on clk_core into one flop, the core hold
flop, which also takes the chip reset asynchronously. The core hold flop
drives rst_core_n of verify_core with no flop between, and it is the flop
that trace capture samples for its core reset records. rst_core_n therefore
changes just after the clk_core edge that begins the cycle of the record,
and has its new value in exactly that cycle. It is low from the cycle of an
assertion record and high from the cycle of a release record. The fan-out
stages of the core take it as an asynchronous clear, so every core unit is
in reset from the cycle of the assertion record through the cycle of the
release record, and leaves reset in the cycle after it (section 3). The
host's core-side handshakes are reset from rst_core_n too, so job_valid,
csr_request and res_ready are low from the cycle of the assertion record,
and the host's sides of the core ports leave reset three cycles after the
release record. The chip testbench compares every core reset record with
the cycle in which verify_core's rst_core_n changes, in every test that
reads the trace, and checks in every cycle that the three signals are low
while rst_core_n is low.

The chip reset stays asynchronous, and the core hold flop is held in reset
by it. After the chip reset the hold flop also waits for the fan-out stage
of trace capture, so the window that starts at the chip reset has the core
in reset in cycle 0 and its release record in cycle 1 or later.

No core output may depend on the content of a memory written before the
core's reset. Replay starts every window from memories whose content is
unknown, so any such dependence shows as a difference.

BUILD_ID
--------

BUILD_ID identifies the RTL of an image. It is the first 16 hexadecimal
digits of the SHA-1 of the chip's RTL sources, concatenated in the order in
which the flow reads them, which are the inputs of the synthesis content key
without the synthesis script (RTL_KEY of the flow). The flow sets it as the
BUILD_ID parameter of verify_top in full and CI synthesis, in the chip
testbench and in the netlist testbench, so the sources themselves never hold
it. BUILD_ID_LOW and
BUILD_ID_HIGH (Interfaces, table 3.3) give bits 31:0 and 63:32, and the
window start record carries bits 31:0. The chip testbench is built with
BUILD_ID set by the same rule, so a trace from a simulation carries the key
of the RTL that it ran. A build that does not set the parameter reads 0,
and replay refuses its traces.

Record rates
------------

Trace capture sends at most one record a cycle into the trace FIFO, and the
trace writer must carry the records on to the SDRAM. The SDRAM budget of
table 11.7 gives the trace writer 50 MB/s, which is 3,125,000 records a
second, and allows 350 MB/s in all. The ring writer and the ring reader take
119.90 and 120.61 MB/s at the link rates of section 14, so 240.51 MB/s of the
total is taken before the trace.

A job of a run without faults gives one JOB record, one GRANT record when its
stream is decoded, one COMPLETION record, and the RESULT_PORT record of the
span that its record end opens. An expanded job is stored without a grant.
A retry adds a GRANT and a RETRY record. RESULT_PORT records come at most
once in 32 cycles, 1,562,500 a second (25.0 MB/s), whatever res_ready does.
They reach that bound only when res_ready keeps changing from one span to
the next, which happens when the result FIFO backs up behind the ring
writer.

REGISTER records come one per core register access. The host program keeps
one register request outstanding, and a round trip takes at least a minimum
frame each way (84 byte times, 0.672 us), so they come at most 744,048
times a second even with no host turnaround. A register frame also takes the place on the
link of a job frame that would give more records, so table 16.4 leaves them
out.

The link cases of table 16.4 take jobs at line rate. A chunk of c bytes
takes 54 + c byte times on the wire (preamble 8, Ethernet header 14, protocol
header 16, FCS 4, gap 12), and at least 84 because a frame is padded to 64
bytes (Interfaces, table 3.2). The core cases take six engines at one byte a
cycle. The decoder keeps that pace only for jobs at or above the lengths of
table 6.3, so 588 bytes is the shortest job at 300 MB/s. The normal figure
counts four records per job with res_ready steady, and the worst figure
counts three records per job with RESULT_PORT records at their bound.

.. table:: Table 16.4 Trace record rates

   =================  =========  =========  =========  ==========  =========  ==========  ===========
   Case               Job bytes  Jobs/s     Normal     Normal      Worst      Worst       Worst trace
                                            records/s  trace       records/s  trace       and ring
   =================  =========  =========  =========  ==========  =========  ==========  ===========
   core, 300 MB/s     4096       73,242     292,969    4.69 MB/s   1,782,227  28.52 MB/s  269.03 MB/s
   core, 300 MB/s     588        510,204    2,040,816  32.65 MB/s  3,093,112  49.49 MB/s  290.00 MB/s
   link, 118.74 MB/s  4096       28,989     115,955    1.86 MB/s   1,649,467  26.39 MB/s  266.90 MB/s
   link, 118.74 MB/s  186        520,833    2,083,333  33.33 MB/s  3,125,000  50.00 MB/s  290.51 MB/s
   link, 118.74 MB/s  106        781,250    3,125,000  50.00 MB/s  3,906,250  62.50 MB/s  303.01 MB/s
   link, 118.74 MB/s  1 to 30    1,488,095  5,952,381  95.24 MB/s  6,026,786  96.43 MB/s  336.94 MB/s
   =================  =========  =========  =========  ==========  =========  ==========  ===========

Every case fits the SDRAM total of 350 MB/s. In the bus time of table 11.7,
where every 64-word command counts as a row miss, the ring clients at their
full link rates leave room for about 66 MB/s of trace within 70% of the
cycles.

The core cases stay within the trace writer's share. 4 KB jobs need 28.52
MB/s at worst, and 588-byte jobs need 49.49 MB/s, which leaves 31,888 records
a second. That case passes the share when more than about 3% of its jobs are
retried. On the board the link holds jobs to 118.74 MB/s, so the core cases
bound the recorder only.

At line rate, 4 KB jobs need 26.39 MB/s at worst, and short jobs pass the
share. With RESULT_PORT records at their bound, every job length below 186
bytes does, and with res_ready steady, every length below 106 bytes. 186
bytes is therefore the shortest job length at which a window is kept at line
rate whatever res_ready does. The board credits at most two jobs ahead of the
last accepted one (section 10), so a host rarely sends jobs this short at
line rate, but the bound does not rely on it.

The trace writer is served after the ring writer and the ring reader
(section 11), and the budget promises it 50 MB/s only. Above that rate the
trace FIFO of 1024 records takes the excess. In the worst link case 6,026,786
records a second meet a drain of 3,125,000, so the FIFO fills in 353 us,
about 525 jobs, and any shorter burst is absorbed. A sustained excess fills
the FIFO, then the holding places, and the next event record is dropped. The
window then ends at the cycle of that record. The writer drains faster than
50 MB/s whenever the ring clients leave it cycles, so the drop may come later
or never, but a window is promised only within the share.

Trace capture takes at most one event of each kind in a cycle. The window
start record is alone in cycle 0, because the core is in reset then. A
CORE_RESET record shares its cycle with a RESULT_PORT record at most, because
the taps are tracker flops held in reset from the cycle in which rst_core_n
falls, and the host's core side holds job_valid and csr_request low while the
core is in reset (section 3). Six records can therefore meet in one cycle: a
GRANT, a COMPLETION, a RETRY, a JOB, a REGISTER and a RESULT_PORT record.
Only completions can follow each other in consecutive cycles, so the worst
burst is a completion in every cycle with the other kinds at their shortest
spacings of table 16.3, and the holding places of that table take it without
a drop.

Window size
-----------

The trace region holds 2^25 bytes (table 11.1), which is 2^21 = 2,097,152
records. Trace capture keeps the last place for a final RECORDS_DROPPED
record, so a window holds 2,097,151 other records. Three of them open it:
the window start record, the CORE_RESET release record and the RESULT_PORT
record of the span in which res_ready first rises. A 4 KB job of a normal
run gives four records, and an expanded job, as every random block is, gives
three. Each change of res_ready can add one RESULT_PORT
record per 32 cycles. Table 16.5 gives the jobs of one window at line rate,
28,989 jobs of 4096 bytes a second (section 14).

.. table:: Table 16.5 Jobs in one window

   ====================================  ===============  =======  =================
   Run                                   Records per job  Jobs     Time at line rate
   ====================================  ===============  =======  =================
   decoded 4 KB jobs, res_ready steady   4                524,287  18.1 s
   expanded 4 KB jobs, res_ready steady  3                699,049  24.1 s
   4 KB jobs, RESULT_PORT at its bound   56.9             36,856   1.27 s
   ====================================  ===============  =======  =================

The host program reads a full window, 2^23 words, with 32,768 TRACE_READ
round trips of 256 words or with 8,388,608 reads of TRACE_DATA through the
register window (section 17). The board side of each is the time measured
in the chip testbench between the end of the request and the start of the
answer (table 10.4), 2.554 us for a TRACE_READ of 256 words, which the
trace reader moves in four SDRAM commands of 64 words, and 0.329 us for a
register read of TRACE_DATA. A request and a REG_RESPONSE are minimum frames
of 84 byte times with their gap, and a TRACE_DATA frame of 1024 bytes takes
1078 byte times (8.624 us).

The host turnaround, from the end of a frame from the board to the start of
the next request on the wire, is assumed to be 20 us for a program on a raw
socket. It has not been measured. Table 16.6 gives the read-back time.

.. table:: Table 16.6 Read-back of a full window

   ===============  ===========  ========  ========  ========  ===============  ==========  ===========
   Path             Round trips  Request   Board     Response  Host (assumed)   Round trip  Full window
   ===============  ===========  ========  ========  ========  ===============  ==========  ===========
   TRACE_READ       32,768       0.672 us  2.554 us  8.624 us  20 us            31.9 us     1.04 s
   register window  8,388,608    0.672 us  0.329 us  0.672 us  20 us            21.7 us     182 s
   ===============  ===========  ========  ========  ========  ===============  ==========  ===========

A burst read takes 1.04 s, and 0.39 s with no host turnaround at all. The
register window takes about 3 minutes at the assumed turnaround. Its time on
the link and the board alone is 1.67 us a word, 14.0 s for the window, so it
passes a minute through the host turnaround, at any turnaround above 5.5 us.
A user-space program is assumed not to answer that fast, which is why the
link carries TRACE_READ.

Memories after a reset
----------------------

Every block RAM of the core keeps its content through a core reset, and the
flip-flop arrays without a reset do too. Table 16.7 names each of them and
the reason why no core output depends on content written before the core's
reset. The reasons were taken from the RTL of rtl/core. Every other flop of
the core either is reset or is a data register loaded together with a valid
bit that is reset.

.. list-table:: Table 16.7 Core memories after a reset
   :header-rows: 1
   :widths: 18 27 55

   * - Memory
     - Instances
     - Why no output depends on older content
   * - Engine input halves
     - eng[0..5].engine.banks[0..3].input_bank
     - A load writes words 0 to ceil(n/8) - 1 of a half before the job is
       marked loaded, from the job port or from staging for a retry. The
       source fetch reads only those words. An extension read can reach past
       them, but a match ends at the job's last byte, so only bytes of the
       job are compared.
   * - Head tables
     - eng[0..5].engine.matcher.head_table
     - Never cleared, and any content gives the same stream (section 5). A
       candidate is used only below the current position and only when its
       first MIN_MATCH bytes equal those at the current position. An entry
       written before the job that met both would have been overwritten by
       the job itself.
   * - History copies
     - eng[0..5].engine.matcher.history_even, history_odd
     - Each source word of the job is written 6 - MIN_MATCH cycles after its
       first byte is taken. A read is issued only for a candidate below the
       current position, which is then already written, and only its first
       MIN_MATCH bytes are compared.
   * - Compressed FIFOs
     - cfq[0..5].fifo.ram
     - A half belongs to one job from its start, and the stream is written
       from word 0. The decoder reads only words below the stream length
       and sets bytes past the stream's end to zero (decoder_fetch). Result
       assembly reads the same words and masks the bytes past the end.
   * - Staging banks
     - stg.groups[0..3].banks[0..7].ram
     - A first attempt writes every word of its slot, all eight lanes with
       parity, and a slot with words still in the crossbar is not read. The
       compare checks only the lanes of decoder output below n. Reader 1
       reads words 0 to ceil(n/8) - 1 for a retry or a stored block, and the
       first attempt of the same entry wrote each of them in full.
   * - Decoder history
     - dec.back.history, 16 banks
     - A match that reaches before position 0 ends the job with code 07 at
       formation, before any history read. Every read is of a position that
       the current job has written, which decoder_history asserts in
       simulation.
   * - Decoder word and exit buffers, group queue
     - dec.front.symbols.loop word_buffer and exit_buffer,
       dec.back.queue.storage
     - Read only behind counts that are reset and cleared at every
       start_valid (ready_words, held), so a slot is read after the current
       job has written it. The exit table's pipeline stages drop their valid
       bits at start_valid, and the code tables are constants.
   * - Compare buffer
     - stg.compare.buffer, 8 words
     - Filled from reader 0 before the compare uses a word, which
       staging_compare asserts in simulation.
   * - Result assembly buffer
     - res.buffer, 8 words
     - Reset to zero.
   * - Tracker entries and queues, register file, Adler-32 sums
     - trk, csr, the adler32 units
     - Reset. The Adler-32 sums also start again after each job's last
       word.

Bytes past the end of a job in its last word reach the input half and the
staging slot. The host interface writes them as zero, and no output depends
on them either way, because the engine stops at byte n, the compare and the
CRC-32 take only the job's bytes, and result assembly sets the bytes of a
stored payload past n to zero.

The data registers of the decoder's symbol, field and copy stages, of the
engine coder and of the result slices were not traced one by one to their
valid bits. The core testbench's core_reset scenario covers them by test. It
resets the core at cycle 6000 with 19 jobs in flight and checks the records,
L_AC and decode cycles of the 12 jobs that follow against the model.

Flops on csr_clk need a falling edge of their reset in RTL simulation. The
register file is reset through its fan-out stage, and csr_clk has no edge
while the core is in reset, so a simulation that starts with that stage
already low never resets the register file. On the FPGA and in silicon the
reset is a level and the register file is reset. A replay that starts with
unknown flop values must therefore hold rst_core_n high for one cycle
before it lowers it, or start from zero.
