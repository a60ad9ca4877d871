===================================================
Talavera Verify Subsystem: Host Program User Guide
===================================================

.. sectnum::

Design
======

talavera-host runs one board over the link of section 10 of the
specification. It keeps the host side of the link rules in a state machine
of its own (LinkHost), sends jobs as fast as the credits allow, cuts the
result stream into records and checks each one against the bit-exact model
and, for every stream or stored record, against zlib's inflater. It also
arms the faults of the core, resets the core, reads the trace and starts
replay. Every command prints a verdict line and exits with status 0 only
when every check passed, 1 when a check failed and 2 on a usage error.

The program is built by make host-program into build/talavera-host/talavera-host. It
is C++17, built with g++ at -O2 and linked with the model library
(libverify_model.a) and zlib (zlib1g-dev).

Transports
==========

A transport moves frames from the destination address to the end of the
payload and tells the time (table 17.1 of the specification). The program
takes exactly one of the two options of table 2.1.

.. table:: Table 2.1 Transport options

   ==================  ===========================================================================
   Option              Transport
   ==================  ===========================================================================
   --interface IF      raw packet socket on interface IF for EtherType 0x88B5, with the
                       interface's own address as the source; needs CAP_NET_RAW
   --sim PATH          stream socket to a chip testbench started with +host_socket=PATH; the
                       program waits up to --connect-wait seconds for the testbench to listen
   ==================  ===========================================================================

With the sim transport every time is simulated time, so the timeouts of a
run in simulation are given in simulated microseconds and a run is
repeatable. The chip testbench (tb_top) serves the socket in place of a
named test. It releases the chip reset 2 us into the simulation, listens,
greets the program with HELLO and then simulates only inside a RUN. Frames
from the board with a good FCS are delivered as FRAME, and frames with a bad
FCS are dropped and counted by the PHY model. Frames that the program sends
while the PHY's link is down are dropped, as on a cable. QUIT ends the
testbench with its usual PASS or FAIL line. Table 2.2 gives the testbench
arguments of the socket mode.

.. table:: Table 2.2 Testbench arguments

   ========================  ===========================================================================
   Argument                  Use
   ========================  ===========================================================================
   +host_socket=PATH         serve the program on PATH instead of running a test
   +limit_us=N               end the simulation at N us of simulated time (default 20,000)
   +link_loss_at_us=N        at N us the PHY's link bit falls and RXC stops for 100 ns, which cuts
                             the frame on the line, as in the link_loss test
   +link_loss_us=N           length of the link loss (default 100 us)
   +socket_plant_result=N    invert payload byte +socket_plant_byte (default 9) of the N-th
                             board frame of type +socket_plant_type (hexadecimal, default 81,
                             RESULT_DATA) after the FCS check, a planted fault for the
                             program's checks
   +host_connections=N       serve N program connections one after the other (default 1); QUIT
                             ends each, and the last ends the testbench
   +socket_core_reset_at_us  at N us the PHY model sends a REG_WRITE of SYS_CONTROL.CORE_RESET
   =N                        from the host's address, as another process on the host would
   ========================  ===========================================================================

Simulated time stands still between two connections, so the second program
finds the board exactly as the first left it, with any board frames still
queued for the host.

Commands
========

Table 3.1 gives the commands. Options may come before or after the command.

.. table:: Table 3.1 Commands

   =================  =========================================================================  ==========
   Command            Action                                                                     Verdict
   =================  =========================================================================  ==========
   status             reads SYS_ID, CORE_ID, BUILD_ID, SYS_STATUS (decoded), SYS_CONTROL,        STATUS
                      SYS_RUN, TRACE_WRITE, JOB_SEQUENCE and every counter
   run                sends the jobs of a run and checks every record (section 4)                RUN
   drain              takes and acknowledges every result byte the board holds, until            DRAIN
                      RING_ACK equals RING_WRITE
   fault NAME         arms one fault of table 2.3 of Interfaces; fault clear writes bit 31       FAULT
   trace FILE         reads words 0 to TRACE_WRITE of the trace region into FILE                  TRACE
   decode FILE        prints every record of a trace file (tables 9.3 and 16.2 of the            DECODE
                      specification)
   replay LOG TRACE   runs the replay program (--program PATH) on a run log and a trace file;    REPLAY
                      its verdict and exit status are passed on
   bridge             forwards frames between a testbench (--sim) and a network interface        none
                      (--interface), section 6
   capacity           makes, sends and checks the jobs of a run with no board and compares the   CAPACITY
                      time with the line's (section 8)
   =================  =========================================================================  ==========

Each command is a process of its own, while the board keeps its sequence
numbers, ring offsets and stored register response until the chip reset.
Every command that talks to the board therefore first reads SYS_ID until the
board answers (up to --wait), then reads JOB_SEQUENCE and RING_ACK and takes
its last accepted number, credit limit and expected offset from them as read,
and then reads CORE_ID and BUILD_ID (section 17 of the specification, Runs).
A response is taken only with the request's sequence number and address, so
an earlier process's stored response is passed over and the request is sent
again with the next number. CORE_ID must read 0x54560001, or DOMAIN_RESET
while an earlier process holds the core in reset, which the program reports
on a line of its own. Stream bytes that arrive are acknowledged as usual. A
register that answers BAD_ADDRESS where the specification places one, and a
TRACE_READ that no TRACE_DATA answers, are reported on an ABSENT line and
listed in the verdict. They fail the command unless --allow-absent is given,
which is meant for images built before the register or frame existed.

Table 3.2 gives the options. Times are microseconds of the transport's time.

.. table:: Table 3.2 Options

   ========================  =========  ================================================================
   Option                    Default    Meaning
   ========================  =========  ================================================================
   --board-mac MAC           02:54:56:  board address; frames from any other source are ignored
                             00:00:01
   --job-timeout US          1000       job resend timeout
   --register-timeout US     1000       register and trace request timeout
   --attempts N              8          frames sent for one request before it fails
   --ack-delay US            40         time an ACK waits for a job chunk to carry the offset
   --wait US                 20000      longest wait for the board, a credit or the records
   --allow-absent            off        report missing registers and frames without failing
   --verbose                 off        print every frame received
   --jobs FILE...            none       run: one job per file, 1 to 4096 bytes each
   --class NAME              none       run: corpus class text, repetitive, random or mix
   --count N                 24         run: corpus jobs
   --seed N                  7          run: corpus seed
   --length N or MIN-MAX     4096       run: job length, or a seeded draw in the range
   --format F                raw        run: raw, zlib, or mixed (a seeded draw per job)
   --first-id N              0x100      run: identifier of the first job, the rest follow
   --no-restart              off        run: no RUN_RESTART at the start
   --fault NAME@N            none       run: arm fault NAME after N jobs (section 4)
   --core-reset@N            none       run: core reset alone after N jobs
   --reset-rounds N          2          run: register round trips the core reset is held
   --log FILE                            run: run log, talavera-run.log by default
   --trace FILE              none       run: read the trace into FILE after the run
   --expect-link-events N    0          run: fail unless N LINK_EVENT frames arrive after the first job
   --threads N               cores - 1  run, capacity: threads that model the jobs ahead of the link
   --register-window         off        trace: read through TRACE_ADDRESS and TRACE_DATA
   --cross-check             off        trace, run --trace: read the words again through the register window and
                                        compare them with the TRACE_READ bursts
   --decode                  off        trace: print the records after reading them
   --program PATH            replay     replay: the replay program
   ========================  =========  ================================================================

Runs
====

A run makes its jobs from files or from the corpus of the model
(corpus_block for one class, corpus_mix_block for the mix, indexed by the job
identifier) and models every job as the chip testbench does, with a minimum
match length of 3. Job threads (--threads) make and model the jobs ahead of
the link and hand them out in the order of the run, at most eight a thread
ahead, so the log and every record are the same whatever the number of
threads. The run then starts in the following order:

1. It reads SYS_CONTROL. It waits for a run restart of an earlier process to
   end, and clears CORE_RESET if an earlier process left it set.
2. It waits until the core is idle (CORE_STATUS bit 8 clear) and the credit
   limit of JOB_SEQUENCE is two ahead of the last accepted number, so that
   no job of an earlier process is in the core or in a job buffer. Result
   bytes that arrive meanwhile are acknowledged without a check.
3. It writes SYS_CONTROL.RUN_RESTART, waits until the bit reads 0 and reads
   SYS_RUN (unless --no-restart is given).
4. It reads JOB_SEQUENCE, RING_ACK and RING_WRITE and takes its link state
   from them again. An expected offset that is already past that RING_ACK is
   kept, because the board has freed the bytes below it and would never send
   them again.
5. It sends the jobs in order. Result bytes below the RING_WRITE of step 4
   belong to earlier runs and are acknowledged without a check.

Every record is checked when it is complete, against the model's record for
its job with the engine and tracker entry taken from the record, and every
stream or stored record is inflated by zlib (window bits 15 for types 04 and
05, raw Deflate for 01 and 02) and compared with the job. A record is
inflated only once it equals the model's record byte for byte, so its
payload is the model's stream or stored block. The job threads inflate both
of these when they make the job, and the check takes their verdict, which
keeps zlib off the thread that runs the link. A record for an identifier
that the run never sent, a second record for a job, a job without a record
at the end and a stream that ends inside a record fail the run.

A fault is armed with the core idle. The program waits for the record of
every job sent so far and for the idle core of step 2, writes FAULT_STREAM,
FAULT_ENGINE and FAULT_ARM, then sends the next job that suits the fault
alone (moving it forward in the run where needed) and waits for its record,
which must be the record of table 4.1. FAULT_ARM must then read 0. Where a
fault needs a retry to act on, the program arms MISMATCH with it, and the log
line gives the value written.

.. table:: Table 4.1 Fault runs

   ================  ======  =================  ===============================================
   Fault             Armed   Job                Record checked
   ================  ======  =================  ===============================================
   COMPARE_PARITY    0x01    decoded            error, code 20
   RETRY_PARITY      0x22    decoded            error, code 20, retried, first code 10
   STORED_PARITY     0x04    expanded           error, code 20, expanded
   EVEN_CORRUPTION   0x08    any                decoded: error, code 21, retried, first code 10;
                                                expanded: error, code 21, expanded
   STREAM_FLIP       0x10    decoded            stream of the retry, retried, first code as the
                                                model decodes the flipped stream
   MISMATCH          0x20    decoded            stream of the retry, retried, first code 10
   ADLER             0x40    zlib, decoded      zlib stream of the retry, retried, first code 0F
   ================  ======  =================  ===============================================

STREAM_FLIP flips the first bit from word 2, bit 13 onward whose flip makes
the model's decoder fail or differ from the job. ADLER aims at engine 0,
because a lone job on an idle core starts there.

A core reset alone also waits for every record and the idle core first, so
that no job is lost. It sets SYS_CONTROL.CORE_RESET, reads CORE_ID
--reset-rounds times, each of which must answer DOMAIN_RESET, clears the bit
and reads CORE_ID until it answers OK. The log gives the reset's length as
--reset-rounds + 1 round trips, from the write that sets the bit to the write
that clears it.

A run ends when every job has its record, the core is idle and the expected
offset has reached RING_WRITE, read until it no longer moves. The run line
"run: ended at" gives the last accepted number and the stream offset at the
end, and the number of stream bytes of earlier runs that were acknowledged
without a check.

The rates in the verdict line are taken from the first job sent to the last
job accepted, and from the end of the first record to the end of the last,
so that the filling of the pipeline is not counted. Each is given in MB/s
and in frames a second (JOB_CHUNK frames sent, RESULT_DATA frames received),
to compare with the 115,955 job frames and 81,274 result frames a second of
4 KB jobs at line rate (section 17 of the specification).

With --trace, the run reads TRACE_WRITE no earlier than 100 us after the
run's last record and its last core register access, because the trace
writer holds records for up to its age limit, and the trace line gives the
time waited. Nothing reaches the core while the trace is read, so
TRACE_WRITE is read again afterwards and must not have moved. Every stream
record of the run (types 01 and 04) must then have a completion record with
its job identifier in the trace, unless the trace holds a records-dropped
record or REGION_FULL is set. The trace command waits the same 100 us after
its own CORE_ID read.

Files
=====

The run log is the text file of table 17.4 of the specification. The board
line gives BUILD_ID as 16 hexadecimal digits, or none for an image without
BUILD_ID_LOW. The fault line gives the value written to FAULT_ARM, so a
RETRY_PARITY run shows 00000022. The trace file holds the trace words from
word 0 to TRACE_WRITE as raw bytes.

host/inflate_log.py inflates every record of a run log with Python's zlib
and fails on a record that does not inflate to its job's bytes, a line that
does not parse, a record for a job the log never sent, a second record for a
job, and a log with fewer zlib records than --require-zlib (default 1).

Bridge
======

The bridge command stands the chip testbench in for a board on a network
interface, so that the raw transport can be run without a board. It takes
every frame waiting on the interface (promiscuously, since the frames are
addressed to the board) to the testbench, and otherwise lets the testbench
simulate one step of --step microseconds (default 2) and puts any frame from
the board on the interface. make host-program-bridge, outside CI and as
root, makes a network namespace with one end of a veth pair for the program
and the other end for the bridge, and runs 24 mixed jobs with the timeouts
given in wall time (register timeout 2 s, job timeout 20 s).

The testbench simulates about 110 to 120 us a second, so the program sees a
board about 8,000 times slower than a real one. The 24 jobs (19,990 bytes)
passed in 2.07 to 2.35 s, about 0.011 MB/s of jobs and 0.005 MB/s of
results, with every record checked against the model and zlib.

Continuous integration
======================

make host-program-sim runs the program against the chip testbench through
the sim transport, eight testbenches side by side, as table 7.1 gives them.
All runs use a register timeout of 50 us, a job timeout of 300 us, two job
threads and the mixed corpus with lengths of 16 to 1500 bytes, raw and zlib
drawn by the seed. Until the RTL has RUN_RESTART, SYS_RUN, BUILD_ID and
TRACE_READ, the runs are given --allow-absent and show them on ABSENT lines.

.. table:: Table 7.1 Runs of host-program-sim

   ===========  ======  ===========================================================================
   Run          Jobs    Checks
   ===========  ======  ===========================================================================
   status       none    SYS_ID and CORE_ID read and checked, every counter read
   loss         48      every record against the model and zlib through a 100 us link loss at
                        330 us, at least one LINK_EVENT after the first job, job chunks sent
                        again by the program and result bytes sent again by the board
   faults       40      the seven faults of table 4.1 and a core reset, then the trace read
                        through the register window, decoded and replayed in agreement
   burst        8       the trace read in TRACE_READ bursts and compared word by word with a
                        read through the register window
   plant        8       the second RESULT_DATA frame changed after the FCS, which must fail
                        with a RECORD CHECK FAILED line
   plant-trace  8       the first TRACE_DATA frame changed after the FCS, which must fail the
                        comparison with the register window (while TRACE_READ is absent, the
                        run must report it absent as the burst run does)
   early        8       a copy of the program that reads TRACE_WRITE at once after the run, which
                        must fail with TRACE_WRITE moving or a stream record without its completion
   sequence     32, 12  three processes on one testbench (host/sim_sequence.sh): the first has
                and 12  CORE_RESET set by the testbench at 150 us and must fail on its jobs
                        without a record; the second must clear CORE_RESET, acknowledge the
                        records of the two jobs left in the job buffers and pass; the third must
                        start at the second's last accepted number plus one and stream offset,
                        pass and read its trace at least 100 us after the run; the trace of each
                        of the three must replay in agreement (talavera-replay)
   ===========  ======  ===========================================================================

The logs of the loss and faults runs are then inflated by
host/inflate_log.py, and a copy of the loss log with one nibble of a zlib
record changed must fail it.

Host capacity
=============

At line rate with 4 KB jobs the program must model and send 28,989 jobs, in
115,955 JOB_CHUNK frames, and take and check up to 81,274 RESULT_DATA frames
a second. The capacity command measures whether a host can. It makes the
jobs of a run with the job threads, encodes their chunks, packs the model's
record of every job into full RESULT_DATA frames, decodes them and checks
each record against the model and with zlib as a run does, with no board and
no link state machine. The time taken to make the board's records is left
out. The command fails when the rest takes longer than the line needs for
the busier direction, and it also gives the rate of the main thread alone,
which does the checks. make host-program-capacity runs it on 4,000 jobs of
4096 bytes of each class, raw and zlib.
