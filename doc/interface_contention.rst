Where two requests can meet on one address or resource, the design decides
the outcome by a fixed rule, or the order is left free and either outcome is
correct. Table 4.1 gives these meetings, with the test that exercises
each. A make target is named with the test it runs, and "no test" means that
no test aims at the meeting or counts it. Where the specification gives no
rule, the outcome is taken from the RTL, and the row says so.

.. list-table:: Table 4.1 Contention and ordering
   :header-rows: 1
   :widths: 16 24 42 18

   * - Where
     - Requests
     - Outcome
     - Test
   * - Staging port A, one group
     - Held words of several engines for slots of the group
     - One word a cycle, round robin from the engine after the last one
       granted. A held word waits at most 3 cycles for its grant and is
       taken from the engine within 5 cycles, and the RTL asserts both.
     - staging-tb, engine waits checked below 8 cycles
   * - Staging port B, one group
     - Reader 0 (compare) and reader 1 in one cycle
     - Reader 0 reads. The reader 1 request is not accepted and stays
       presented.
     - staging-tb, which fails unless reader 1 has been refused by reader 0
   * - Staging slot
     - A read of a word that is held in the crossbar or not yet staged
     - Reader 0 waits, and reader 1 is not accepted, while any word of the
       slot is held, up to the end of its bank write cycle. A word that the
       engine has not yet presented is never read, because the grant, the
       retry feed and the stored block all follow the done event, which
       follows the last stage word.
     - staging-tb, one slot in three read from the cycle of its last word
   * - Staging reader 1
     - Retry feed and stored block
     - With no read in flight the retry feed is served first. Otherwise the
       side that issued the reads in flight keeps reader 1 until their words
       have returned. The order is free.
     - formal-read-share, a proof of the rule for read_share by k-induction
   * - Compressed FIFO port A
     - Engine stream word and result read in one cycle
     - The stream word is written, and the result read is not accepted and
       stays presented. The two never address one half, because the write
       half is never full and a record is read from a full half.
     - staging-fifo-tb
   * - Compressed FIFO halves
     - An engine starting a stream, and the decoder or a result read on the
       other half
     - A half belongs to one job from the engine's stream_start to its
       release by the tracker. An engine starts a job only while
       stream_half_free shows a half that belongs to no job, and the job
       takes that half, so an engine never writes a half that the decoder or
       a result read is using.
     - staging-fifo-tb, fifo-half-free planted
   * - Tracker allocation
     - Several engines requesting an entry in one cycle
     - The lowest-numbered engine gets the lowest free entry. The others are
       granted in later cycles and count the wait as engine stall.
     - no test
   * - Tracker done bus
     - Done events of several engines in one cycle
     - Each is held in its engine's register and passed to the entries one
       a cycle, oldest first, events of one cycle by engine number from
       engine 0. This is the done order that the arbiter follows.
     - core-control, grants checked against an oldest-first reference
   * - Tracker entry
     - Retry feed parity error and the retry's done event in one cycle
     - The parity error counts, and the job ends with an error record
       (code 20).
     - no test
   * - Tracker entry
     - Verdict and done event
     - They never meet on one entry, because a verdict finds an entry in
       DECODE and a done event an entry in RUN, which the RTL asserts.
     - none needed
   * - Tracker record queue
     - Verdict and an outcome fixed at a done event in one cycle
     - The verdict's record is queued first and the other in a later
       cycle.
     - no test
   * - Result port
     - Records of several jobs with their outcomes fixed
     - They leave one at a time and whole, in the order in which the
       tracker queued their outcomes. An aborted stored record is followed
       at once by the same job's error record, before any other record.
     - system-sim line_rate, records in completion order
   * - Tracker entry
     - Last word of a record and a new allocation
     - The entry is FREE from the third cycle after the one in which the
       record's last word is taken, once record_done has passed through
       the registers between result assembly and the tracker, and can be
       allocated from then.
     - verification-core, entry ownership check; core-control, record gap
   * - Tracker status query
     - JOB_QUERY lookup and an entry update in one cycle
     - The answer is registered from the entry before the update, so
       JOB_STATUS can be one csr_clk cycle old.
     - no test
   * - Arbiter
     - Several finished streams waiting for the decoder
     - The oldest by done order is granted, only with decoder_ready high
       and never in a cycle with start_valid high.
     - core-control, and the grant check of verification-core
   * - Decoder and tracker
     - A grant and the previous job's out_last or verdict in one cycle
     - The previous job ends first and the granted job follows it, in
       staging when the grant reaches it in the cycle of out_last, and in
       the tracker when it sees the grant in the cycle of the verdict.
     - verification-core, decoder checker, meetings not counted
   * - Dispatcher
     - A retry and a job from the job port, both wanting an engine half
     - The retry goes first, to the lowest engine other than the one that
       failed whose retry_ready is high. The job waits until every word of
       the retry has been fed, and goes only to an engine that holds no first attempt
       waiting for an entry.
     - verification-core retry_load, meetings not counted
   * - Core job port after reset
     - A header offered in reset or in the first two cycles after it
     - job_ready stays low in all of them. The header can be taken from the
       third cycle after the reset.
     - verification-core core_reset
   * - Ring write pointer
     - Record commit, abort and core reset
     - The committed pointer (RING_WRITE) moves a cycle after a record's
       last word. An abort or a core reset returns the write pointer to it,
       which takes precedence over the advance of a word in the same cycle,
       and the rest of the command is written as zero words beyond it.
     - host-sim abort, host-sim core_reset
   * - Ring space
     - Ring writer and the oldest unacknowledged byte
     - A write command is sized so that the write pointer stays within
       RING_BYTES of the oldest unacknowledged byte, rounded down to a word.
     - system-ring ring_full
   * - Ring reader
     - Reads and the ring writer
     - The reader reads only below the committed pointer, so it never reads
       an uncommitted or aborted byte. The SDRAM controller completes
       commands in the order taken.
     - host-sim abort
   * - Acknowledgement and replay
     - An acknowledgement being taken and a restart
     - An acknowledgement is checked and applied in the three cycles after
       its frame, and a restart waits for it, for the frame on the line to
       end and for the ring reader to be idle. The restart then sets the next
       byte to send to the oldest unacknowledged byte rounded down to a
       multiple of 4. An acknowledgement outside the oldest unacknowledged
       byte to the furthest byte sent is ignored, and one past the next byte
       to send starts a restart from itself.
     - host-sim replay_gap, host-sim replay_timeout, system-sim lost_result,
       system-sim ack_after_restart
   * - Frames to the host
     - Register or trace response, result data and status due together
     - One frame is chosen only while no frame is on the line and no restart
       is pending, in the order REG_RESPONSE, TRACE_DATA, RESULT_DATA,
       STATUS, so a response waits for at most one RESULT_DATA frame. Only
       one response is held at a time, so REG_RESPONSE and TRACE_DATA never
       meet.
     - host-sim trace_repeat, results and trace reads sent together
   * - Credits
     - A credit step and an acceptance, buffer release, record commit or
       core reset
     - No credit is given in the four cycles after any of these events, so
       every credit decision sees settled figures.
     - system-ring ring_full, reservation checked at every credit step
   * - Core registers in reset
     - A core access while the core is in reset, or pending when it enters
       reset
     - The access answers DOMAIN_RESET without reaching the core. So does
       an access that arrives before the sys side sees the core ready.
     - host-sim core_reset, system-sim core_reset
   * - FAULT_ARM
     - A register write and a fault applied in the same csr_clk cycle
     - The applied fault's bit clears and the written bits are set, so a bit
       written in that cycle stays armed for the next operation of its kind.
       A write with bit 31 set clears every bit. Taken from the RTL of the
       register file.
     - no test
   * - Core counters and status
     - A read at the csr_clk edge that counts an event
     - The read returns the value before the edge. The events of the two
       core cycles of a csr_clk cycle are summed, so none is lost. Taken from
       the RTL of the register file.
     - no test
   * - SYS_STATUS.RX_CLOCK_LOST
     - A write of 1 to clear it and a new loss of RXC in one sys cycle
     - The clear wins and the bit stays clear. RX_CLOCK_LOSSES still counts
       the loss. Taken from the RTL of the sys registers.
     - no test
   * - TRACE_ADDRESS
     - A register write and the advance after a TRACE_DATA read
     - They never meet, because the sys registers execute one request at a
       time. TRACE_READ does not change TRACE_ADDRESS.
     - host-sim trace_read
   * - Trace buffer
     - A TRACE_READ that arrives while the TRACE_DATA frame of the stored
       response is on the line
     - The request is executed, and its first SDRAM command waits until the
       frame has ended, so the frame keeps the words it started with.
     - host-sim trace_repeat
   * - Core registers after reset
     - A core access in the first cycles after the core reset ends
     - The sys side sees the core ready two sys cycles after the reset
       source clears. A request toggled then waits at the core side of the
       handshake until its reset ends, and the access is served.
     - host-sim core_reset, system-sim core_reset
   * - Registers in an rx reset
     - A request frame cut by the rx reset
     - A request frame that the sys side has not parsed whole is dropped
       with the partial frame, and the host's repeat is executed after the
       reset.
     - system-sim rx_reset
   * - Register sequence
     - A request with the sequence number of the last one executed
     - It is not executed again, and the stored response is sent again. A
       request that arrives while another executes or its response is unsent
       is dropped. REG_READ, REG_WRITE and TRACE_READ share the sequence and
       the stored response.
     - host-sim basic, host-sim trace_repeat, host-sim trace_busy,
       system-sim repeat_write, system-sim repeat_restart
   * - Job sequence
     - A chunk of a job at or up to 2^15 behind the last accepted number
     - It is discarded and counted in DUPLICATE_CHUNKS, a STATUS frame
       falls due and the partial job is kept.
     - host-sim duplicate, host-sim restart, system-sim short
   * - SDRAM controller
     - Commands of several clients in one cycle, and a refresh falling due
     - Fixed priority, ring writer, ring reader, trace writer, trace reader.
       One command is executed at a time, in the order taken. A due refresh
       goes before any command not yet taken.
     - top-sdram-sim
   * - SDRAM word
     - A read of a word that a write command of another client is writing
     - A read issued after the write's last word has been taken at its
       client end returns the written data. For the ring reader this holds
       for every byte below RING_WRITE, and for the trace reader for every
       word below TRACE_WRITE. A trace read at or above TRACE_WRITE returns
       the old or the new content, and the order is free.
     - top-sdram-sim, reads checked against the written words, meetings
       not counted
   * - Trace FIFO
     - Events of several kinds in one cycle, or an event whose kind's
       holding place is still full
     - Each kind holds one record, and completions a queue of 16. Held
       records enter the FIFO one a cycle, in the order of section 16 of
       the specification. An event that finds its place full is dropped and
       counted, unless that record enters the FIFO in the same cycle, in
       which case the event takes its place. Events of one cycle are kept
       together or dropped together.
     - top-trace-sim, every kind at its shortest spacing with no drop, and
       drops counted against the records-dropped records
   * - SYS_CONTROL
     - A write of RUN_RESTART while a run restart is in progress
     - The write is ignored, SYS_RUN does not count, and the restart in
       progress ends as it would have. CORE_RESET takes the written bit.
     - no test
   * - SYS_CONTROL
     - RUN_RESTART and CORE_RESET both set, in one write or apart
     - The restart runs with the core in reset and ends once the window
       start record is written. The core stays in reset until CORE_RESET is
       cleared, and its release is recorded in the new window.
     - no test
   * - Trace region
     - The last place of the region and an event, and the end of the region
       and a record still in the FIFO
     - The last place goes to a records-dropped record. Records that reach
       the writer after the region's last word are discarded, and a window
       start record is written at word 0.
     - top-trace-sim, region filled
