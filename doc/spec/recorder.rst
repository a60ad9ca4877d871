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
   writes no further record until every holding place is empty and the trace
   FIFO has been read empty, then clears its cycle count, its drop count and
   its count of records in the window, and writes the window start record in
   cycle 0.
4. The trace writer finds the window start record at the head of the FIFO,
   sets its write pointer to the first word of the region, clears
   TRACE_WRITE.REGION_FULL and writes the record there. It then tells the
   sys registers, which drop the core reset request unless
   SYS_CONTROL.CORE_RESET is set.
5. The core reset is released at a clk_core edge, and trace capture writes
   a core reset record with the release. RUN_RESTART reads 0, and SYS_RUN
   holds the run number of the new window.

The trace writer flushes the FIFO at once while a restart waits for it, so
the sequence takes a few microseconds and not the writer's 4096-cycle age
limit. Because the core is held in reset from step 2 to step 5, the job
port, the register bridge and res_ready stay low, and no event can meet the
window start. Jobs accepted by the host interface but not yet taken by the
core stay in its job buffers and enter the core after the restart, so the
host program restarts a run only when the link has no job outstanding.

The trace never wraps. The writer stops at the end of the region, and trace
capture counts the records of the window so that the last record it sends
fits in the region's last place. A window ends at the first event record
that trace capture drops, because its holding place is full or because the
region has room only for the final records-dropped record. The
records-dropped record carries the cycle of the first event it counts, so
every event of an earlier cycle is in the trace. Trace capture goes on
recording after a drop until the region is full, for debugging, but replay
stops at the end of the window.

Events
------

Trace capture records the events of table 16.1. Each kind has its own
holding place, so events of different kinds in one cycle never meet. The
falls of job_valid and of csr_request are not recorded, because the job port
holds job_valid until the job's last word is taken and the register bridge
lowers csr_request by a fixed rule (Interfaces, section 2). The job words are
not recorded either, since the host program logs every job and replay takes
it from the log by its identifier. The register record is taken at the
bridge, ahead of the top level's range gate, so it holds the word address of
every access to the core page, also of those that the top level answers
itself.

.. table:: Table 16.1 Recorded events

   ============  ========================================================  ==============================
   Event         Recorded in                                               Record
   ============  ========================================================  ==============================
   window start  cycle 0 of a window                                       10 WINDOW_START
   core reset    each change of the sampled core reset flop                14 CORE_RESET
   job           each cycle in which job_valid rises                       11 JOB
   register      each cycle in which the register bridge raises            12 REGISTER
                 csr_request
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
                       8-9    word address in the core page (the bridge's csr_address,
                              bits 11:0)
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
and retry records keep the formats of table 9.3.

Core reset
----------

The core reset alone is asserted and released on clk_core edges. The core
reset request, from SYS_CONTROL.CORE_RESET or a run restart, is a sys flop.
It passes a two-flop synchronizer on clk_core into one flop, the core hold
flop, which also takes the chip reset asynchronously. The core hold flop is
the source of the core's reset bridge and is the flop that trace capture
samples for its core reset records, so the cycle of each record is the cycle
in which the core's rst_core_n changes. rst_core_n is low from the cycle of
an assertion record, driven from the flop through the bridge's asynchronous
clear, and high from the cycle of a release record. Every unit of the core
then follows by its fan-out stage (section 3). The chip reset stays
asynchronous, and the core hold flop is held in reset by it, so a window
that starts at the chip reset starts with the core in reset.

No core output may depend on the content of a memory written before the
core's reset. Replay starts every window from memories whose content is
unknown, so any such dependence shows as a difference.

BUILD_ID
--------

BUILD_ID identifies the RTL of an image. It is the first 16 hexadecimal
digits of the SHA-1 of the chip's RTL sources, concatenated in the order in
which the flow reads them, which are the inputs of the synthesis content key
without the synthesis script. The flow sets it as the BUILD_ID parameter of
verify_top, so the sources themselves never hold it. BUILD_ID_LOW and
BUILD_ID_HIGH (Interfaces, table 3.3) give bits 31:0 and 63:32, and the
window start record carries bits 31:0. A build that does not set the
parameter reads 0.
