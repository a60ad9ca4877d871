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

Core boundary
-------------

Replay drives every input of verify_core in every cycle of the window from
the records of section 16, as table 18.1 gives it. Cycle c of the window is
the core cycle that ends with the c-th clk_core edge after the window start
record, and the inputs of cycle c are set after the edge that begins it.

.. table:: Table 18.1 Rebuilt core inputs

   ===================  ====================================================================
   Input                Rebuilt from
   ===================  ====================================================================
   rst_core_n           low from the window start record in cycle 0 and from each CORE_RESET
                        assertion record, high from each release record
   job_valid, job_data  from each JOB record: the header word (length in bits 12:0,
                        identifier in 47:16, ZLIB in 48) from the record's cycle, then the
                        job's words from the log, byte 0 in bits 7:0 and the bytes after
                        the job's end zero; each word is held until job_ready takes it, and
                        job_valid falls after the last word is taken or in the cycle of a
                        CORE_RESET assertion record, which ends the job in transfer; the host
                        interface offers such a job again in full, with a JOB record of its
                        own
   csr_request and its  from each REGISTER record: csr_request high in the record's cycle and
   fields               the next, one csr_clk cycle, as the register bridge drives it, and low
                        from a CORE_RESET assertion record; csr_write, csr_address (the
                        record's byte address) and csr_write_data from the record's cycle
                        until the next REGISTER record
   res_ready            from each RESULT_PORT record for its 32 cycles, and held at the
                        value of the span's last cycle until the next span; low from cycle
                        0 to the first span
   ===================  ====================================================================

Memories are not loaded and flops are not set, so their content at the
start of the window is whatever the simulator gives. The core does not
depend on it (section 16). rst_core_n is held high for one cycle before
cycle 0, so that the register file sees a falling edge of its reset
(section 16, Memories after a reset).

Comparison
----------

Replay compares, in every cycle of the window, the core's grant, completion
and retry taps with the records of the trace, field by field and cycle by
cycle, the cycles of every record end it takes (res_valid, res_ready and
res_last) with the record end bits of the RESULT_PORT records, and every
whole record it sends with the records of the log in the order the log holds
them. The first difference ends the replay with its cycle, the field and the
two values. Aborted records never reach the ring and are compared by their
record end alone.

A core reset flushes the result FIFO and a record partly written into the
ring, so any number of the last whole records that the core sent before the
reset can be missing from the log. A record can wait in the result FIFO for
tens of core cycles behind the SDRAM commands of other clients, so no cycle
bound applies. The ring is written in order, so no earlier record is ever
missing. At each CORE_RESET assertion record, replay therefore drops the
records sent before the reset that the log does not hold, provided they are
the last ones sent before it, and goes on with the log's next record, which
must be one that the core sends after the reset. A record missing from the
log anywhere else is a difference.

The window ends at the cycle that the first RECORDS_DROPPED record carries,
the lowest cycle of the records it counts, where there is one, and
otherwise 64 cycles after the last record of the trace, which covers the
last RESULT_PORT span. Events of the core at or after the end are not
compared. Records of the log that the core has not sent by the end are
counted in the verdict, so a window that ends before the run is seen.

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

A trace that does not begin with a window start record, a window start
record that shows the core out of reset, a record of an unknown event, a JOB
record whose identifier is not in the log, a log line that does not parse
and a window with no record at all are refused, never passed.

Replay in simulation
--------------------

In CI the chip testbench plays the board. The host program runs traffic
through the simulation transport with a link loss, which the testbench
makes at a time given by its arguments (Talavera Verify Subsystem: Host
Program User Guide, table 2.2), a fault armed in mid-run and a core reset
alone, reads the trace back and replays it. The replay must agree, with no log record after the window. A
copy of the run in which the chip testbench forces res_ready low for one
cycle while res_valid is high, below the recorder's tap, must give REPLAY
DIFFERS at the end of that record.
