The host program, talavera-host, runs the board over the link. It keeps the
link rules of section 10 on the host side, sends jobs at line rate, checks
every record against the bit-exact model and every zlib record with zlib's
own inflater, arms faults, reads the trace back and starts replay. It is
written in C++17, because one process must build, send and acknowledge about
82,000 frames a second each way on a gigabit NIC, and because the bit-exact
model is a C++ library that it links. The user guide (Talavera Verify
Subsystem: Host Program User Guide) gives its command line.

Transports
----------

A transport moves Ethernet frames from the destination address to the end
of the payload, without preamble or FCS, and tells the time. Table 17.1
gives the two.

.. table:: Table 17.1 Transports

   ==========  =============================================  ====================================
   Transport   Frames                                         Time
   ==========  =============================================  ====================================
   raw         a raw packet socket on one network interface,  the host's monotonic clock
               EtherType 0x88B5 only, the NIC adds the FCS
   sim         a stream socket to the chip testbench, which   the testbench's simulated time, so
               adds and checks the FCS at its PHY model       a run in simulation is repeatable
   ==========  =============================================  ====================================

The sim transport runs the testbench in lock step with the program. The
testbench simulates only while the program waits for a frame, and stops as
soon as a whole frame has arrived from the board or the program's deadline
has passed. Every message on the socket is a 4-byte little-endian length,
counting the bytes after it, then a kind byte and the fields of table 17.2.
Times are picoseconds of simulated time, 64 bits, little-endian.

.. table:: Table 17.2 Simulation transport messages

   ====  =========  =========  ==================================================================
   Kind  Name       Direction  Fields and meaning
   ====  =========  =========  ==================================================================
   01    SEND       to bench   frame bytes; the PHY model sends the frame with preamble and FCS
                               behind any frame already on the line
   02    RUN        to bench   deadline; simulate until a frame arrives or the deadline passes,
                               a deadline of all ones until a frame arrives
   03    QUIT       to bench   none; the testbench ends and prints its verdict
   81    HELLO      to host    time, then text naming the testbench; sent once on connection
   82    FRAME      to host    time, then frame bytes; ends a RUN
   83    TIME       to host    time; the deadline has passed, ends a RUN
   ====  =========  =========  ==================================================================

A frame from the board with a bad FCS is dropped by the testbench and
counted, as a NIC would drop it. The testbench listens on the socket path
given by its +host_socket argument and serves one connection.

Link state machine
------------------

The program keeps one link state machine per board, driven by received
frames and by the transport's time, and table 17.3 gives what it holds. It
sends a job only when the job's sequence number is at or below the credit
limit, in sequence order and never more than two jobs ahead of the last
accepted number, which is the board's own bound. It takes the board's last
accepted number and credit limit only when they are ahead of its own (within
2^15), as section 10 requires. The last accepted number is taken from
RESULT_DATA and STATUS frames only, because REG_RESPONSE and TRACE_DATA carry
the register sequence in those bytes.

.. table:: Table 17.3 Host link state

   ====================  =======================================================================
   State                 Use
   ====================  =======================================================================
   next sequence         number of the next job to send, from 1 after a run restart of the link
   last accepted         the board's last accepted number, as last taken
   credit limit          the board's credit limit, as last taken
   expected offset       the next result stream byte the host needs; every byte below it is held
   gap pending           an offset other than the expected one was seen; the next frame sets GAP
   register sequence     number of the outstanding register or trace request
   ====================  =======================================================================

The program resends jobs from the number after the last accepted one when no
job has been accepted for the job timeout (1 ms on a board, set by an option
of the user guide), and at once when a frame with LINK_EVENT
arrives. It answers every RESULT_DATA frame, a repeated one too, with a frame
that carries its expected offset, and sets GAP in its next frame when a
RESULT_DATA frame starts above the expected offset. The answer may wait up
to the ACK delay (40 us by default) for a job chunk to carry the offset,
which keeps ACK frames off a line that is busy with jobs: at 4096-byte jobs
an ACK for every RESULT_DATA frame held the job rate at 114.4 MB/s in the
chip testbench, and the delay gives 118.0 MB/s. GAP is not set again
until the expected offset moves, because every frame already on the line
behind the missing one would otherwise restart the sender once more. A lost
GAP is covered by the board's replay timeout. A register or trace
request is sent again with the same sequence number when no response has
arrived within the register timeout, so a lost request or response is
executed once. The resend of a job is logged once, with the job.

The result stream is cut into records by the header of section 9: a record
is 32 bytes plus its payload bytes (word 0 bits 47:32) rounded up to a
multiple of 8. Every record is checked when it is complete. A job leaves
the run when its record has been checked.

Record checks
-------------

Each record is compared byte for byte with the record that the bit-exact
model gives for the job, as the chip testbench compares it, and the payload
of every zlib record (types 04 and 05) is inflated with zlib's inflate and
compared with the job's bytes. A job whose record the model cannot fix in
advance, because a fault was armed for it, is checked against the outcomes
that table 2.3 of Interfaces allows for that fault, and the record of every
other job must equal the model's. A record with an identifier that no job of
the run has, or a second record for one job, fails the run.

Log
---

The log is a text file of one item a line, each line led by a keyword, with
fields separated by single spaces. Numbers in hexadecimal are written in
lower case with the stated number of digits, and decimal numbers without
leading zeros. A run of bytes is one field of two hexadecimal digits a byte,
byte 0 first. Table 17.4 gives the lines. The log line comes first, and the
board and run lines each appear once. A job is logged once, when it is first
sent, and a record once, when it is first complete, so a job or a stream byte
that the link sends again never appears twice.

.. table:: Table 17.4 Log lines

   ========  ============================================================================
   Keyword   Fields
   ========  ============================================================================
   log       format version, 1
   board     SYS_ID and CORE_ID (8 digits each) and BUILD_ID (16 digits) as read at the
             start, or "none" for BUILD_ID on an image without the BUILD_ID registers
   run       run number in decimal (SYS_RUN after the run restart), or "none" for a run
             without a restart
   job       identifier (8 digits), raw or zlib, length n in decimal (1 to 4096), the n
             job bytes
   fault     fault name of Interfaces table 2.3, the FAULT_ARM, FAULT_STREAM and
             FAULT_ENGINE values written (8 digits each), and the number of jobs sent
             before it was armed, in decimal
   reset     number of jobs sent before a core reset alone, and its length in register
             round trips, in decimal
   record    result stream offset (8 digits), the record bytes
   trace     name of the trace file read after the run, and its first and end words in
             decimal
   end       jobs, records, records failed, in decimal
   ========  ============================================================================

For example, a one-byte raw job and the start of a log read as follows.

.. code-block:: text

   log 1
   board 54560100 54560001 7fd239d619e0221b
   run 3
   job 4a16cc89 raw 1 61

The trace file holds the trace words as read, from word 0 of the region to
TRACE_WRITE, as raw bytes, so record r of the window lies at byte 16r.

Trace read
----------

The program reads the trace with TRACE_READ frames of 256 words each, one
round trip at a time, and, with an option, word by word through the register
window. A full region is 2^23 words, so a burst read takes 32,768 round
trips and the register window 8,388,608.

A run's trace is read no sooner than 100 us after the run's last record has
arrived. The trace writer holds records in the trace FIFO for up to its age
limit of 4096 core cycles (81.92 us) before it writes them, and TRACE_WRITE
read before then leaves out the run's last events, which replay then
reports as differences (section 18).
