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
core stay in its job buffers and enter the core after the restart, so the
host program restarts a run only when the link has no job outstanding.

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
cycle is in the trace. Trace capture goes on recording after a drop while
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
                       8-9    csr_address (bits 11:0)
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
those with link word addresses 0x1000 to 0x103F, and csr_address holds the
word address n of the register file, which verify_core receives as byte
address 4n. TRACE_WRITE bits 22:0 read 0 once REGION_FULL is set, when every
word of the region has been written.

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

A records-dropped record waits at most 10 cycles. Over a run of 16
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
its first cycle). It also takes no event while the trace FIFO has 32 places
free or fewer (23 held, 7 of one cycle and 2 for the late pointer), so a
held record never meets a full FIFO. Events dropped for either reason count
as dropped for a full place.

The FIFO holds 1024 records. At most one result port record falls in 32
cycles, 25.0 MB/s, and the other records come with jobs. With the core at
300 MB/s on 4 KB jobs, 73,242 jobs a second give a job, a grant and a
completion record each, 3.5 MB/s. With the link at 118 MB/s they give
1.4 MB/s. Both stay within the trace writer's 50 MB/s share of the SDRAM
budget (section 14). The shortest jobs over the link, one byte in a frame of
84 byte times, give 1.49 million jobs a second with a job and a completion
record each, 47.6 MB/s, and with their result port records up to 72.6 MB/s.
That is above the 50 MB/s share, and fits the SDRAM because the ring then
carries 40-byte records, 59.5 MB/s each way.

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
window start record carries bits 31:0. A build that does not set the
parameter reads 0.
