Replay runs a window of a board's trace again on verify_core alone in
Verilator and compares what the core does with what the board recorded. It
takes the trace file and the host program's log of the run, and it refuses a
trace whose window start record carries another BUILD_ID than the RTL it was
built from, and a log whose board line does.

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
   rst_core_n           low from each CORE_RESET assertion record, high from each release
                        record, and from the window start record in cycle 0
   job_valid, job_data  from each JOB record: the header word (length in bits 12:0,
                        identifier in 47:16, ZLIB in 48) from the record's cycle, then the
                        job's words from the log, byte 0 in bits 7:0 and the bytes after
                        the job's end zero; each word is held until job_ready takes it, and
                        job_valid falls after the last word is taken
   csr_request and its  from each REGISTER record: csr_request high in the record's cycle and
   fields               the next, one csr_clk cycle, as the register bridge drives it, and
                        csr_write, csr_address and csr_write_data from the record's cycle
                        until the next REGISTER record
   res_ready            from each RESULT_PORT record for its 32 cycles, and held at the
                        value of the span's last cycle until the next span; low from cycle
                        0 when the window start record says so
   ===================  ====================================================================

Memories are not loaded, so their content at the start of the window is
whatever the simulator gives. The core does not depend on it (section 16).

Comparison
----------

Replay compares, in every cycle of the window, the core's grant, completion
and retry taps with the records of the trace, field by field and cycle by
cycle, the cycles of every record end it takes (res_valid, res_ready and
res_last) with the record end bits of the RESULT_PORT records, and every
whole record it sends with the records of the log in the order the log holds
them. The first difference ends the replay with its cycle, the field and the
two values. A record that the core sends in full less than 16 core cycles
before a core reset assertion may be missing from the log, because the
reset flushes it from the result FIFO before it reaches the ring. Aborted
records never reach the ring and are compared by their record end alone.

The window ends at the cycle of the first RECORDS_DROPPED record, where
there is one, and otherwise 64 cycles after the last record of the trace,
which covers the last RESULT_PORT span. Events of the core at or after the
end are not compared.

Table 18.2 gives the verdicts. Each is printed on a line of its own and sets
the exit status.

.. table:: Table 18.2 Replay verdicts

   ===============================================================  ======
   Line                                                             Status
   ===============================================================  ======
   REPLAY AGREES: window of c cycles, g grants, k completions, r    0
   retries, e record ends, n records
   REPLAY DIFFERS at cycle c: field, board x, replay y              1
   REPLAY REFUSED: reason                                           2
   ===============================================================  ======

A trace that does not begin with a window start record, a record of an
unknown event, a JOB record whose identifier is not in the log, a log line
that does not parse and a window with no record at all are refused, never
passed.
