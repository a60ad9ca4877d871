Replay runs a window of a board's trace again on verify_core alone in
Verilator and compares what the core does with what the board recorded. It
takes the trace file and the host program's log of the run, rebuilds every
core input from the window start, and reports the first cycle in which the
core differs from the board.

The replay program, talavera-replay, is built from verify_core on the FPGA
cell library with the project's DP16KD model, as the chip maps it. The build
carries the BUILD_ID of the chip sources it was made from (section 16), and
replay refuses a trace whose window start record, or a log whose board line,
carries another. The host program's replay command runs it with the log and
the trace file as its two arguments.

Core boundary
-------------

Cycle c of the window is the core cycle in which the recorder's cycle count
is c, so the window start record is in cycle 0. A cycle begins with a
clk_core edge and ends with the next, at which the core samples its inputs.
Replay sets the inputs of cycle c after the edge that begins it and reads
the outputs of cycle c before the edge that ends it. The core reset is
asserted at time 0 and held for four clk_core edges before cycle 0. In
simulation a unit whose reset stage starts low from its random value sees no
falling reset edge, and its flops are cleared only at a clock edge.

Replay drives every input of verify_core in every cycle of the window from
the records of section 16, as table 18.1 gives it.

.. table:: Table 18.1 Rebuilt core inputs

   ===================  ====================================================================
   Input                Rebuilt from
   ===================  ====================================================================
   rst_core_n           low in cycle 0, low from each CORE_RESET assertion record and high
                        from each release record
   job_valid, job_data  from each JOB record: the header word (length in bits 12:0,
                        identifier in 47:16, ZLIB in 48, other bits zero) from the record's
                        cycle, then the job's words from the log, byte 0 in bits 7:0 and
                        the bytes after the job's end zero; each word is held until
                        job_ready takes it, and job_valid falls after the last word is
                        taken or at a core reset assertion record; job_data is zero while
                        job_valid is low
   csr_request and its  from each REGISTER record of a word address below 64: csr_request
   fields               high in the record's cycle and the next, one csr_clk cycle, unless
                        a core reset is asserted in the next; csr_address is four times the
                        word address; csr_write, csr_address and csr_write_data hold from
                        the record's cycle until the next REGISTER record
   res_ready            from each RESULT_PORT record for its 32 cycles, and held at the
                        value of the span's last cycle until the next span; from the
                        window start record until the first span
   ===================  ====================================================================

The rebuild rests on these properties of the chip, which the recorder's
records do not show:

* The host interface's job buffer and the register bridge are reset with
  the core, so a job on the port and a register request end at a core reset
  assertion.
* The top level passes a register request to the core only for word
  addresses 0 to 63 of the core page, as byte address 4n, and answers the
  others itself (Interfaces, section 1).
* The core ignores job_data while job_valid is low and the bytes after a
  job's end, and it ignores csr_write, csr_address and csr_write_data while
  csr_request is low. The board may drive other values there.
* A window starts with the core in reset. The number of cycles for which
  the core has been in reset before cycle 0 does not change any output.

Flops without a reset start from random values (Verilator --x-initial
unique, with random reset values from the replay seed). The DP16KD model
loads its INITVAL contents, all zero, at time 0, and with the option
--memories random every block RAM starts from random bits of the seed
instead. Neither holds the content that the board's memories had, and the
core does not depend on it (section 16).

Comparison
----------

Replay compares the following in every cycle of the window, and the first
difference ends the replay with its cycle, the field and the two values:

* The core's grant, completion and retry taps with the records of the
  trace, field by field and cycle by cycle.
* The cycles of every record end it takes (res_valid, res_ready and
  res_last) with the record end bits of the RESULT_PORT records. A cycle
  outside every span has no record end on the board.
* Every whole record it sends with the records of the log, in the order the
  log holds them.
* csr_phase in the cycle before each REGISTER record, which must be high
  because the bridge raises csr_request only after a csr_clk edge.
* The job port at each JOB record, where the job before must have been
  taken in full.

A record that the core sends in full less than 16 core cycles before a core
reset assertion may be missing from the log, because the reset flushes it
from the result FIFO before it reaches the ring. Aborted records never reach
the ring and are compared by their record end alone. A design assertion in
the core is reported as a difference in its cycle.

The window ends at the lowest cycle of the RECORDS_DROPPED records, where
there is one, and otherwise 64 cycles after the highest cycle of the
records, which covers the last RESULT_PORT span. Events of the core at or
after the end are not compared. A window that no drop ends must account for
every record of the log. The trace must therefore be read after every record
of the run has been written (section 17), or the events of a record still
held in the trace FIFO show as differences.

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
   retries, e record ends, n records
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
   trace  the window start record carries another BUILD_ID
   trace  the window start record shows the core out of reset
   trace  a JOB record names a job that the log does not hold, or gives another
          length or format than the log
   trace  two records of one kind share a cycle
   trace  a span opens inside the span before it
   trace  a CORE_RESET record does not change the reset level
   log    a line does not parse (table 17.4)
   log    it does not begin with the log line, or lacks the board or run line
   log    the board line carries another BUILD_ID, or none
   log    the run line names another run than the window start record
   log    a job is logged twice
   log    a record's length differs from its header's, or its offset does not
          follow the record before it
   =====  =======================================================================
