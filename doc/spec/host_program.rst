The host program, talavera-host, runs the board over the link. It keeps the
link rules of section 10 on the host side, sends jobs at line rate, checks
every record against the bit-exact model and every zlib record with zlib's
own inflater, arms faults, reads the trace back and starts replay. It is
written in C++17, because at line rate with 4 KB jobs one process must build
and send 115,955 job frames a second (1078 byte times each) and take and
acknowledge 81,274 result frames (1538 byte times each) on a gigabit NIC,
and because the bit-exact model is a C++ library that it links. The user guide (Talavera Verify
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
   03    QUIT       to bench   none; ends the connection, and the last connection ends the
                               testbench, which prints its verdict
   81    HELLO      to host    time, then text naming the testbench; sent once on connection
   82    FRAME      to host    time, then frame bytes; ends a RUN
   83    TIME       to host    time; the deadline has passed, ends a RUN
   ====  =========  =========  ==================================================================

A frame from the board with a bad FCS is dropped by the testbench and
counted, as a NIC would drop it. The testbench listens on the socket path
given by its +host_socket argument and serves one connection, or the number
that its +host_connections argument gives, one after the other. Simulated
time stands still between two connections.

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
   next sequence         number of the next job to send, from the last accepted number plus one
                         as read at the start (Runs)
   last accepted         the board's last accepted number, as last taken
   credit limit          the board's credit limit, as last taken
   expected offset       the next result stream byte the host needs; every byte below it is held;
                         RING_ACK as read at the start
   gap pending           an offset other than the expected one was seen; the next frame sets GAP
   register sequence     number of the outstanding register or trace request, counted up from
                         the first request of the process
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

Runs
----

Each command of the program runs as a process of its own, while the board
keeps its sequence numbers, ring offsets and stored register response until
the chip reset. A process therefore takes its state from the board before
it sends anything else. Its first request is a REG_READ of SYS_ID. A
response is taken only when its sequence number and its address, or for
TRACE_DATA its first word, are those of the request, and any other is the
stored response of an earlier process's request with the same number, in
which case the request is sent again with the next number. Because the first request reads a constant,
that case is harmless. The process then reads JOB_SEQUENCE and RING_ACK and
takes the last accepted number, the credit limit and the expected offset
from them as read, without the rule that a number must be ahead of its own.
Stream bytes from RING_ACK on are received and acknowledged as usual.

A logged run starts in the following order:

1. The program clears SYS_CONTROL.CORE_RESET if an earlier process left it
   set. It then waits until the core is idle (CORE_STATUS bit 8 clear) and
   the credit limit is two ahead of the last accepted number, so that no job
   of an earlier process is in the core or waits in a job buffer.
2. It writes RUN_RESTART and reads SYS_CONTROL until RUN_RESTART reads 0.
3. It reads SYS_RUN, JOB_SEQUENCE, RING_ACK and RING_WRITE, takes its link
   state from them again and logs the run line. An expected offset already
   past that RING_ACK is kept, because the bytes below it were acknowledged
   while the program waited, the board has freed them and it would never
   send them again. Stream bytes below that RING_WRITE belong to earlier
   runs and are acknowledged but not checked. The restart's core reset
   flushed the result FIFO, so no record of an earlier run can reach the
   ring after it.
4. It sends the run's jobs.

A fault or a core reset alone in a run is made on an idle core, after the
record of every job sent so far has been checked, and the next job that
suits a fault is sent alone (Talavera Verify Subsystem: Host Program User
Guide, section 4). The record that a fault changes is then known, and a core
reset alone loses no job. A job without a record when the run ends fails the
run. A run ends when every job has a record, the core is idle and the
expected offset has reached RING_WRITE. The program then waits 100 us after
the run's last record and its last core register access before it reads the
trace (Trace read).

Record checks
-------------

Each record is compared byte for byte with the record that the bit-exact
model gives for the job, as the chip testbench compares it, and the payload
of every zlib record (types 04 and 05) is inflated with zlib's inflate and
compared with the job's bytes. The record of a job sent alone after a fault
was armed is checked against the outcome that table 2.3 of Interfaces gives
for the fault, and FAULT_ARM must then read 0. The record of every other job
must equal the model's. A fault armed while jobs are in the core, as the
fault command can do during another process's run, hits the next operation
of its kind, which can belong to any of them, so that run fails on the
record that the fault changed. A record with an identifier that no job of
the run has, or a second record for one job, fails the run.

Log
---

The log is a text file of one item a line, each line led by a keyword, with
fields separated by single spaces and bytes written as lower-case
hexadecimal. A run of bytes is one field of two digits a byte, byte 0 first,
and SYS_ID, CORE_ID and the FAULT_ARM, FAULT_STREAM and FAULT_ENGINE values
have 8 digits and BUILD_ID 16. Lengths, counts, the run number and the trace
words are decimal, without leading zeros. The log line comes first, and the
board and run lines each appear once. Table 17.4 gives the lines. A job is
logged once, when it is first sent, and a record once, when it is first
complete, so a job or a stream byte that the link sends again never appears
twice.

.. table:: Table 17.4 Log lines

   ========  ============================================================================
   Keyword   Fields
   ========  ============================================================================
   log       format version (1)
   board     SYS_ID, CORE_ID and BUILD_ID as read at the start, in hexadecimal,
             BUILD_ID as "none" for an image without the BUILD_ID registers
   run       run number (SYS_RUN after the run restart), or "none" for a run without
             a restart, which replay refuses
   job       identifier (8 digits), raw or zlib, length n, the n job bytes
   fault     fault name, FAULT_ARM value, FAULT_STREAM value, FAULT_ENGINE value, and
             the number of jobs sent before it was armed
   reset     number of jobs sent before a core reset alone, and its length in register
             round trips
   record    result stream offset (8 hexadecimal digits), the record bytes
   trace     name of the trace file read after the run, and its first and end words
   end       jobs, records, records failed, in decimal
   ========  ============================================================================

The trace file holds the trace words as read, from word 0 of the region to
TRACE_WRITE, as raw bytes, so record r of the window lies at byte 16r.

Trace read
----------

The trace writer holds fewer than 16 records for up to 4096 clk_sys cycles
(32.8 us, section 11), and the last result port span of a run is sent 31
core cycles after it opens, so the end of a window can still be in the trace
FIFO when the run's last record arrives. The program therefore reads
TRACE_WRITE no earlier than 100 us after the run's last record and its last
core register access. TRACE_WRITE is a sys register, so the read adds no
record to the trace. The program then reads the trace with TRACE_READ frames
of 256 words each, one round trip at a time, and, with an option, word by
word through the register window. A full region is 2^23 words, so a burst
read takes 32,768 round trips and the register window 8,388,608.
