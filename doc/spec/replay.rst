Replay runs a window of a board's trace again on verify_core alone in
Verilator and compares what the core does with what the board recorded. It
takes the trace file and the host program's log of the run. It builds
verify_core with the ASIC cell library, the core's own simulation, so that
the comparison checks the board's core against that simulation and not
against the FPGA library that the board shares. It refuses a trace whose
window start record carries a BUILD_ID of 0 or another BUILD_ID than the RTL
it was built from, a log whose board line does, and a log whose run line
differs from the run number of the window start record. The BUILD_ID of the
RTL is computed from the flow's list of sources (section 16), not from the
replay's own build, which reads the ASIC library in place of the FPGA one.
The replay program, talavera-replay, takes the log and the trace file as its
two arguments, as the host program's replay command gives them.

Core boundary
-------------

Cycle c of the window is the core cycle in which the recorder's cycle count
is c, so the window start record is in cycle 0. A cycle begins with a
clk_core edge and ends with the next, at which the core samples its inputs.
Replay sets the inputs of cycle c after the edge that begins it and reads
the outputs of cycle c before the edge that ends it. It drives every input
of verify_core in every cycle of the window from the records of section 16,
as table 18.1 gives it.

.. table:: Table 18.1 Rebuilt core inputs

   ===================  ====================================================================
   Input                Rebuilt from
   ===================  ====================================================================
   rst_core_n           low from the window start record in cycle 0 and from each CORE_RESET
                        assertion record, high from each release record
   job_valid, job_data  from each JOB record: the header word (length in bits 12:0,
                        identifier in 47:16, ZLIB in 48, other bits zero) from the record's
                        cycle, then the job's words from the log, byte 0 in bits 7:0 and
                        the bytes after the job's end zero; each word is held until
                        job_ready takes it, and job_valid falls after the last word is
                        taken or in the cycle of a CORE_RESET assertion record, which ends
                        the job in transfer; the host interface offers such a job again in
                        full, with a JOB record of its own; job_data is zero while
                        job_valid is low
   csr_request and its  from each REGISTER record: csr_request high in the record's cycle and
   fields               the next, one csr_clk cycle, as the register bridge drives it, and low
                        from a CORE_RESET assertion record; csr_write, csr_address (the
                        record's byte address) and csr_write_data from the record's cycle
                        until the next REGISTER record
   res_ready            from each RESULT_PORT record for its 32 cycles, and held at the
                        value of the span's last cycle until the next span; low from cycle
                        0 to the first span
   ===================  ====================================================================

The core ignores job_data while job_valid is low and the bytes after a
job's end, and it ignores csr_write, csr_address and csr_write_data while
csr_request is low, so the board may drive other values there. The number
of cycles for which the core has been in reset before cycle 0 does not
change any output.

Memories are not loaded and flops are not set, so their content at the
start of the window is whatever the simulator gives. The core does not
depend on it (section 16). Replay builds the core with Verilator's
--x-initial unique and gives every flop and memory without a reset a random
start value from its seed. With the option --memories random it also fills
every SRAM macro with random words from the seed. rst_core_n is held high
for one clk_core edge, so that the register file sees a falling edge of its
reset (section 16, Memories after a reset), and then low for four edges
before cycle 0.

Comparison
----------

Replay compares, in every cycle of the window, the core's grant, completion
and retry taps with the records of the trace, field by field and cycle by
cycle, the cycles of every record end it takes (res_valid, res_ready and
res_last) with the record end bits of the RESULT_PORT records, and every
whole record it sends with the records of the log in the order the log holds
them. A cycle outside every span has no record end on the board. The first
difference ends the replay with its cycle, the field and the two values.
Aborted records never reach the ring and are compared by their record end
alone.

Two more checks tie the trace to the core's own timing. csr_phase must be
high in the cycle before each REGISTER record, because the bridge raises
csr_request only after a csr_clk edge. At each JOB record the job before
must have been taken in full, because job_valid falls only after its last
word.

A core reset flushes the result FIFO and a record partly written into the
ring, so any number of the last whole records that the core sent before the
reset can be missing from the log. A record can wait in the result FIFO for
tens of core cycles behind the SDRAM commands of other clients, so no cycle
bound applies. The ring is written in order, so no earlier record is ever
missing. At each CORE_RESET assertion record, replay therefore drops the
records sent before the reset that the log does not hold, provided they are
the last ones sent before it, and goes on with the log's next record, which
must be one that the core sends after the reset. A record missing from the
log anywhere else is a difference. Because the log holds one record a job,
a log record whose job had a record dropped at a reset, and which the core
does not send again, is reported as a difference at the dropped record.

The window ends at the cycle that the first RECORDS_DROPPED record carries,
the lowest cycle of the records it counts, where there is one, and
otherwise 64 cycles after the highest cycle of the records of the trace,
which covers the last RESULT_PORT span. Events of the core at or after the
end are not compared. Records of the log that the core has not sent by the
end are counted in the verdict, so a window that ends before the run is
seen.

The trace holds no register response, job_ready, entries_used or core_busy,
so replay does not compare them. A lost REGISTER record of a read, and a JOB
record of a job that a core reset flushes before the job starts, change
nothing that is compared and are not seen.

Verdicts
--------

Table 18.2 gives the verdicts. Each is printed on a line of its own and sets
the exit status.

.. table:: Table 18.2 Replay verdicts

   ===============================================================  ======
   Line                                                             Status
   ===============================================================  ======
   REPLAY AGREES: window of c cycles, g grants, k completions, r    0
   retries, e record ends, n records, m log records after the
   window
   REPLAY DIFFERS at cycle c: field, board x, replay y              1
   REPLAY REFUSED: reason                                           2
   ===============================================================  ======

Replay refuses the inputs of table 18.3 before it runs a cycle, and never
passes them.

.. table:: Table 18.3 Refused inputs

   =====  =======================================================================
   Input  Refused when
   =====  =======================================================================
   trace  it is not a whole number of 16-byte records, or it holds none
   trace  it does not begin with a window start record of cycle 0
   trace  a record has an unknown event or a byte set outside its fields
   trace  a record starts a second window
   trace  the window start record carries a BUILD_ID of 0 or another BUILD_ID
   trace  the window start record shows the core out of reset or res_ready high
   trace  a JOB record names a job that the log does not hold, or gives another
          length or format than the log
   trace  two records of one kind share a cycle
   trace  a span opens inside the span before it
   trace  a CORE_RESET record does not change the reset level
   log    a line does not parse (table 17.4)
   log    it does not begin with the log line, or lacks the board or run line
   log    the board line carries another BUILD_ID, or none
   log    the run line is "none" or names another run than the window start
          record
   log    a job is logged twice
   log    a record's length differs from its header's, or its offset does not
          follow the record before it
   =====  =======================================================================

Replay in simulation
--------------------

In CI the chip testbench plays the board. The host program runs traffic
through the simulation transport with a link loss, which the testbench
makes at a time given by its arguments (Talavera Verify Subsystem: Host
Program User Guide, table 2.2), a fault armed in mid-run and a core reset
alone, reads the trace back and replays it. The replay must agree, with no
log record after the window. A copy of the run in which the chip testbench
forces res_ready low for one cycle while res_valid is high, below the
recorder's tap, must give REPLAY DIFFERS at the end of that record. The host
interface takes the word that the core holds, so the log has that record
with one word twice and the host program fails the run, and replay reports
the record's first differing byte in the cycle of its end.

Until that run exists, replay is checked on windows that a board stand-in
writes from the same core built on the FPGA cell library, with models of
the host interface's job buffer, the register bridge, the result FIFO's
drain and the core hold flop, and a recorder that takes every record from
the core's ports and taps as section 16 gives them.
