# Host program processes, trace read and capacity

talavera-host was changed to start every command from the board's own link
state, to leave an idle core with free job buffers before a run restart, and
to read a run's trace only after the trace writer's age limit. Figures marked
"before" are from the program at b40a96c, built from an export of that
commit, and "after" from this branch, both against the chip bench of this
branch (RTL without RUN_RESTART, SYS_RUN, BUILD_ID and TRACE_READ, so every
run reports them absent). The chip bench is deterministic, so each figure
below repeated exactly on a second run.

## A process after one stopped in a core reset

The chip bench now serves several processes in turn (+host_connections) and
can write SYS_CONTROL.CORE_RESET from the host's address itself. In the
sequence run of host-program-sim that write lands at 150 us, while the first
process sends 32 jobs, so its jobs in the core are lost and two more wait in
the job buffers. The first process fails in both programs, as it must. The
second, started on the same bench, failed before:

    CHECK FAILED: read of CORE_ID: DOMAIN_RESET, 00000000
    RECORD CHECK FAILED: job 0000010c, stream offset 00000be8: record for a job that the run never sent
    RECORD CHECK FAILED: job 0000010d, stream offset 00000de0: record for a job that the run never sent

It failed on CORE_ID and so sent no job, but it had already written
RUN_RESTART, which on this RTL cleared CORE_RESET, and read RING_WRITE, and
the records of the two buffered jobs then arrived above it.

The program now reports the core in reset, clears CORE_RESET, waits until
CORE_STATUS shows an idle core and JOB_SEQUENCE a credit limit two ahead,
and acknowledges those records without a check before it starts:

    CORE_ID answers DOMAIN_RESET, the core is held in reset
    run: CORE_RESET was left set by an earlier process, cleared
    run: 12 jobs from sequence 15, stream from 00000da8 (0 older bytes held)
    run: ended at last accepted 26 and stream offset 00002798; 848 stream bytes of earlier runs acknowledged without a check

The third process then starts at sequence 27 and offset 00002798 and passes.

| Process                      | Before (b40a96c)                                      | After                                    |
|------------------------------|-------------------------------------------------------|------------------------------------------|
| stopped, 32 jobs             | RUN FAILED, 24 jobs without a record                  | RUN FAILED, 25 jobs without a record     |
| resumed, 12 jobs             | RUN FAILED, no job sent, 2 records of jobs not sent   | RUN PASSED, 12 records                   |
| next, 12 jobs with the trace | RUN PASSED from sequence 15                           | RUN PASSED from sequence 27, trace read 101.3 us after the run |

## Trace read after the age limit

The faults run of host-program-sim (40 jobs, seven faults and a core reset)
read TRACE_WRITE right after the board counters. The trace then held 74
records (31 grants, 39 completions, 4 retries) and missed the grant and
completion of job 00000127, the last one, which were still in the trace
FIFO. Read 101.3 us after the last record and core register access it holds
76 (32, 40 and 4). Two checks now follow the read: TRACE_WRITE read again
must not have moved, and every stream record of the run must have a
completion record in the trace. A copy of the program with the wait set to
0 fails the first:

    trace: TRACE_WRITE 00000128, 296 words, read 1.3 us after the last record and core register access
    CHECK FAILED: TRACE_WRITE moved from 00000128 to 00000130 while the trace was read, so the file ends before the last records

and, with that check also taken out by hand, the second:

    trace: no completion record for job 00000127
    CHECK FAILED: 1 stream records without a completion record in the trace

The early run of host-program-sim keeps the first of these plants on an
8-job run. On the recorder RTL, REGISTER records of the counter reads join
the FIFO, and that run has not been made here.

## With the recorder RTL

The figures above are from the RTL before the boundary recorder, which had
no RUN_RESTART. After main's merge of the recorder RTL (run restart, SYS_RUN
and BUILD_ID, TRACE_READ still absent), the runs of host-program-sim give
the following. In the sequence run the second process starts at sequence
10 and acknowledges 728 bytes of the first's records without a check, and
the trace of each of the three processes replays in agreement:

    REPLAY AGREES: window of 4758 cycles, 2 grants, 5 completions, 0 retries, 5 record ends, 5 records, 0 log records after the window
    REPLAY AGREES: window of 7805 cycles, 8 grants, 12 completions, 0 retries, 12 record ends, 12 records, 0 log records after the window
    REPLAY AGREES: window of 7923 cycles, 9 grants, 12 completions, 0 retries, 12 record ends, 12 records, 0 log records after the window

The second window holds only its own twelve JOB records, because the two
buffered jobs of the first process were done before the restart. The early
run still fails on the planted read (TRACE_WRITE moved from 0000007c to
00000090). The loss run's link loss at 260 us found no result bytes in
flight on this RTL (0 repeated result bytes with the program at main and
with this one). Main moved it to 330 us, where this program also sees the
board send result bytes again (2 job chunks and 880 result bytes sent
again).

The trace of the faults run first replayed with a difference at the
completion of the COMPARE_PARITY job, with the program at main as with this
one:

    REPLAY DIFFERS at cycle 7024: completion code, board 20, replay 00

Trace capture then recorded the host's word address in byte 8 of a
REGISTER record (09 for FAULT_ARM), where section 16 gives the core's byte
address (24), so replay wrote no fault. Main's RTL now records the byte
address, and the faults run replays in agreement, so host-program-sim
requires it:

    REPLAY AGREES: window of 53329 cycles, 32 grants, 40 completions, 4 retries, 42 record ends, 40 records, 0 log records after the window

## Capacity

At line rate 4 KB jobs arrive at 28,989 a second, 34.5 us each. One thread
modeled a 4 KB text job in about 218 us (compress 108, decode 111) and made
the corpus block in 106 us more, and the record check took 31.5 us a 4 KB
text record, mostly zlib's inflate. The program did all of it on one thread,
so it could not keep line rate on any class. Jobs are now modeled ahead by
job threads, which also inflate the model's stream and stored block of each
job, so that the check of a record that equals the model's takes 7.3 us.
make host-program-capacity makes, sends and checks 4,000 jobs with no board.
These figures are from this shared machine, 15 cores at a load of 13 to 17
from other work, and vary by some 20% between runs.

| 4 KB raw jobs | One thread, jobs/s | 14 job threads, jobs/s | 14 job threads and inflate ahead, jobs/s | Main thread alone, jobs/s (before, after) | Line, jobs/s |
|---------------|--------------------|------------------------|------------------------------------------|-------------------------------------------|--------------|
| text          | 3,048              | 11,165                 | 13,271                                   | 23,369, 63,828                            | 28,989       |
| repetitive    | 6,619              | 19,965                 | 24,527                                   | 50,207, 92,495                            | 28,989       |
| random        | 8,524              | 29,872                 | 33,543                                   | 77,029, 89,476                            | 28,989       |
| mix           | 4,658              | 17,901                 | 21,567                                   | 37,529, 81,810                            | 28,989       |

The main thread, which runs the link and the checks, now keeps line rate
alone on every class, raw and zlib (53,971 jobs/s at the least, random zlib
jobs). Only random raw jobs passed the capacity check here. The other
classes are held by the job threads on a machine whose cores are mostly
busy: a text job costs about 350 us of one core, so line rate needs about
ten free cores. The capacity check planted with a model stream cut by one
byte before its inflate failed every stream record (zlib inflate ended with
status -5). No run on a board or with a raw socket at line rate was made.
