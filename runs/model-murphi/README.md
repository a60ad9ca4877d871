# Murphi models of the link protocol and the tracker

Four models are checked with rumur before and beside the RTL: the host link
protocol with one frame in flight each way (formal/link.m), its job and
result directions with two frames in flight each way and reordering
(formal/link_jobs.m, formal/link_results.m), and the tracker pipeline cycle
by cycle (formal/tracker.m). `make model` builds each checker with rumur,
compiles it with `cc -O2 -mcx16 ... -lpthread`, runs it on two threads (the
clean tracker on four) under a 300-second limit, and then builds thirteen
planted variants that must each stop on their expected error (the tracker's
on one thread). It is not part of CI. Idle fields (empty
channel slots, unused frame fields, free entries, freed ring words and the
ghost stream below the host's offset) are undefined, so that states
differing only in dead values are one state.

## Reordering

The link model held one frame in flight per direction, so no frame could
overtake another or be lost behind a later one, and its order checks could
not fail on a fault that needs either. A first try at two frames in flight
in the same model ran past 88 million states (see Cuts), so the two
directions are now checked apart, each with two frames in flight each way.
A frame in flight is delivered in any order or lost, and the frames in
flight are kept sorted, so that the order in which they were sent makes no
new state. Each model takes the other direction as free as it can be:
link_jobs lets a credit wait for ring room for any time, and link_results
lets a credited job enter the core at any time. The in-order model stays,
because it is the one in which credits wait for the acknowledgements that
free ring room.

Neither new model found a fault in the board's rules of the specification
and the RTL (hif_frame_rx, hif_frame_tx, hif_ring_writer). Three ordering
faults of the board were planted and each is caught. The stale
acknowledgement is the one that only reordering shows, because the host's
offsets never fall. A fourth plant is a host that acknowledges only the
frames that move its offset. It fails the liveness property, because a lost
last ACK is never repeated, and the chip bench's host model had that rule
(counterexample 11).

| Checker | Planted fault | States | Rules fired | Time | Outcome |
|---|---|---|---|---|---|
| link | none | 4,595,196 | 33,562,025 | 114 s | no error, liveness proved |
| link_jobs | none | 1,010,940 | 8,990,960 | 16 s | no error, liveness proved |
| link_results | none | 3,687,178 | 28,858,063 | 83 s | no error, liveness proved |
| link_credit | credit without ring reservation | 677,543 | 3,471,832 | 4 s | ring overflow over unacknowledged units |
| link_replay | no restart on GAP or timeout | 997,164 | 6,164,890 | 36 s | liveness "every result reaches the host" violated |
| link_skipped | job numbered two ahead taken as the next | 9,115 | 48,451 | 0 s | job accepted out of order or twice |
| link_stale_ack | acknowledgement below the acknowledged offset taken | 2,251 | 5,201 | 0 s | invariant "every unacknowledged unit is held in the ring" failed |
| link_resume | restart one unit past the oldest unacknowledged one | 1,865,417 | 14,737,839 | 41 s | liveness "every record reaches the host once and in ring order" violated |
| link_ack | host acknowledges only frames that move its offset | 2,301,395 | 17,549,658 | 48 s | the same liveness property violated |

The rows are of one `make formal-link formal-link-planted` at commit 0bcaf11
(6 min 22 s of wall time), with the machine shared by other jobs (load
average 12 to 18 on 15 cores). An earlier run of the same targets at 329e6f7,
under a load of 21 to 25, took 188 s for the in-order link and 90 s for
link_results, so a loaded run of the in-order link can come near the
300-second limit. At 3d66df4 on a quieter machine it took 74 s with the same
state count. The tracker rows below were not run again here.

| Link order property | Before (one frame each way, in order) | After (two frames each way, any order) |
|---|---|---|
| frame overtakes another | never | jobs and results, each direction |
| frame lost behind a later one | never | jobs and results |
| stale acknowledgement at the board | never | reached; taking it is caught |
| stale accepted number at the host | never | reached; ignored within half the range |
| chunk of job s+1 before job s is whole | never | reached; drops job s, both resent |
| planted faults of the new models caught | none planted | 4 of 4 |

## Chip tests of the link counterexamples

Each counterexample of the new models has its test in the chip bench, in
system-sim, and `make system-order-plant` (outside CI) runs each on its
fault. The three board faults are planted in copies of hif_frame_rx and
hif_frame_tx by sed, as in the models, and the host fault by
+plant_host_ack. At commit 4410501 the twelve tests of system-sim passed, and
every plant was caught:

    PASS job_overtake (3 s)
    PASS result_overtake (4 s)
    PASS stale_ack (7 s)
    PASS lost_ack (24 s)
    12 passed, 0 failed
    plant link-skipped: caught, TEST CHECK FAILED: last accepted job 2 after job 2 overtook job 1, expected 1
    plant link-stale-ack: caught, TEST CHECK FAILED: RING_ACK after a stale acknowledgement is 00000f58, expected 00001af0
    plant link-resume: caught, HOST CHECK FAILED: 4 jobs without a record after 4000 us
    plant link-host-ack: caught, TEST CHECK FAILED: 16 RESULT_DATA frames sent again in the last 0.5 ms

The stale_ack test sends an ACK of 3,928 after the host holds 6,896 bytes
and reads RING_ACK with the same stale offset in the request, so that no
newer acknowledgement reaches the board first. With every ACK lost,
lost_ack saw the board send its last bytes again in 15 RESULT_DATA frames
before the ACKs passed, and none after. The plant build takes about three
minutes a copy, so the target took 12 min 17 s. After main was merged in
(6c67636, with sdram_turnaround added to system-sim and the host RTL of the
link unchanged), system-sim passed 13 of 13 and `make system-order-plant`
caught all four again, with the same messages, in 11 min 44 s.

## Result

The rows below are of rumur v2025.02.02 and one `make -j6 model` at commit
347b4b0, which holds the tracker model of 22b8a01 (Record length below).
All seventeen checkers passed or stopped on their planted fault in 4 min
17 s of wall time, with the machine shared by other jobs (load average 13
to 18 on 15 cores). The clean tracker ran on four threads and the other
checkers as before, the planted tracker variants on one. The clean link
models give the state counts of the earlier runs. The counts of the planted
variants on two threads change a little from run to run, because the
threads reach the error along different paths.

Earlier runs: the link rows at 3d66df4 on two threads (the whole `make
model` then took 4 min 35 s for its eight checkers), and the tracker rows of
`make -j3 model` at 44fbb0a, after the record offer was registered in the
model (Record offer below), which passed its seventeen checkers in 2 min 31
s under a load average of 10 to 14, the tracker taking 108 s. The tracker
model had been rebuilt with the RTL's event gaps and error records and cut
to 2 entries and 5 jobs at ccaf0a4, where `make model` took 6 min 50 s for
its eleven checkers on a loaded machine (load average about 11), the
unchanged link model 115 s against 74 s at 3d66df4 and the tracker 130 s,
and the same tracker model took 117 s to 170 s in other runs as the load
moved between 11 and 15. The reordering models are in the table above. On
the branch that added them (4410501, before the tracker model was rebuilt)
the whole `make model` passed in 12 min 24 s for fourteen checkers on the
shared machine, its longest the old tracker (258 s), the in-order link (114
s) and link_results (70 s).

| Checker | Planted fault | States | Rules fired | Time | Outcome |
|---|---|---|---|---|---|
| link | none | 4,595,196 | 33,562,025 | 170 s | no error, liveness proved |
| link_jobs | none | 1,010,940 | 8,990,960 | 19 s | no error, liveness proved |
| link_results | none | 3,687,178 | 28,858,063 | 58 s | no error, liveness proved |
| tracker | none | 4,424,194 | 12,838,761 | 194 s | no error, cover hit 4,071 times |
| link_credit | credit without ring reservation | 568,196 | 2,895,684 | 3 s | ring overflow over unacknowledged units |
| link_replay | no restart on GAP or timeout | 997,164 | 6,164,890 | 61 s | liveness "every result reaches the host" violated |
| link_skipped | job numbered two ahead taken as the next | 9,729 | 54,367 | 0 s | job accepted out of order or twice |
| link_stale_ack | acknowledgement below the acknowledged offset taken | 2,355 | 6,636 | 0 s | invariant "every unacknowledged unit is held in the ring" failed |
| link_resume | restart one unit past the oldest unacknowledged one | 1,865,417 | 14,737,839 | 56 s | liveness "every record reaches the host once and in ring order" violated |
| link_ack | host acknowledges only frames that move its offset | 2,301,395 | 17,549,658 | 65 s | the same liveness property violated |
| tracker_ahead | dispatcher loads a job ahead of a pending retry | 2,561 | 5,360 | 0 s | a retry held back while an engine can take it |
| tracker_order | loaded job started before a retry | 96,174 | 259,933 | 14 s | deadlock |
| tracker_fifo | FIFO half freed at the done event | 143 | 211 | 0 s | invariant "a FIFO half belongs to one entry" failed |
| tracker_pending | engine refuses a load while a job waits to start | 33,819 | 82,762 | 5 s | deadlock |
| tracker_write_half | stream_half_free from the write half alone | 116,409 | 299,571 | 18 s | FIFO half owned twice |
| tracker_parity | compare parity error of a first attempt queued for a retry | 295 | 507 | 0 s | a job with an error outcome is queued for a retry |
| tracker_record | entry and half freed when the record starts | 5,149 | 12,575 | 0 s | record read from a FIFO half or slot after its release |

Before the rebuild, at 3d66df4, the tracker model ran 3 entries and 6 jobs
with the done event one cycle after the last byte (7,410,519 states, 138 s),
and its dispatcher-ahead plant was a listed miss outside `make model`. At
b631a22, with job loads of one cycle, the tracker took 1,259,586 states in
94 to 114 s, from ccaf0a4 to 82395e6, with a record started one cycle
after its push, 1,703,538 states, and from 44fbb0a to 22b8a01, with the
registered record offer and a record of one cycle or more, 2,102,150 states.

The tracker's cover property (every entry held by a retried job while every
engine holds a loaded first attempt) shows that the state the retry rules
exist for is reached and left.

## Record offer

Since the record handshake between the tracker and result assembly was
registered, the RTL takes a record two cycles after its push, while the
tracker model still started it one cycle after. The table below follows the
RTL from a push in cycle c and from a record_done in cycle d.

| Cycle | RTL | Model before | Model after |
|---|---|---|---|
| c | record_push writes the record queue (tracker.sv 648 to 667) | push | push |
| c + 1 | offer_load sets record_valid and copies the head entry's fields into the record registers (tracker.sv 678 to 721) | record starts | offer loaded |
| c + 2 | result assembly, idle with record_done low, takes the offer (result_assembly.sv 420 to 444) | record may end | record starts |
| d | record_done, registered 2 cycles after the last word (result_assembly.sv 511 to 515, 522); the entry is written FREE, release_record is decided and the offer moves to the second queued record (tracker.sv 678 to 679, 841, 862) | record end | record end |
| d + 1 | entry allocatable, half_release pulse (tracker.sv 875 to 879), next queued record taken | the same | the same |
| d + 2 | stream_half_free, so a job can start into the half (compressed_fifo.sv 62, 87) | the same | the same |

A record is therefore taken in cycle max(c + 2, d + 1), where d is the
record_done of the record before it. A copy of the control testbench with a
probe on these signals, built once outside the repository at 82395e6, found
every one of the 2,420 records of the four core-control runs taken in that
cycle, the 127 records pushed while the queue was empty and result assembly
idle taken 2 cycles after the push, and every entry FREE and every one of 1,726 Deflate half_release
pulses in the cycle after record_done.

The model now holds the offer as a register (offered, offer). It is loaded
in the cycle after the push from the queue as it stood at the start of that
cycle, kept while the record is sent and, in the cycle of the record end,
moved to the second queued record or cleared. Result assembly takes it in a
cycle in which it is idle. A done event, a verdict, a grant, a load end or a
job arrival, with the releases and allocations that follow them, can now
fall between the push and the record's start. A new check requires the
offered record to be the head of the record queue when it is taken.

No error was found. The record's end was open in the model before, and only
the planted fault acts at the record's start, so the extra cycle mainly
removes one order that the RTL cannot give (a record ending 2 cycles after
its push) and moves that plant's release by a cycle. The table below
compares the tracker checkers before and after, each run by `make
formal-tracker` and `make formal-tracker-planted` on the same machine.

| Checker | States before (82395e6) | After (44fbb0a) | Rules before | After | Time before | After |
|---|---|---|---|---|---|---|
| tracker | 1,703,538 | 2,102,150 | 6,488,370 | 7,470,002 | 85 s | 104 s |
| tracker_ahead | 2,545 | 2,561 | 5,391 | 5,360 | 0 s | 1 s |
| tracker_order | 104,120 | 100,382 | 320,526 | 296,610 | 9 s | 8 s |
| tracker_fifo | 143 | 143 | 211 | 211 | 0 s | 0 s |
| tracker_pending | 29,200 | 28,784 | 82,216 | 81,365 | 1 s | 2 s |
| tracker_write_half | 5,642 | 9,934 | 16,170 | 31,071 | 0 s | 1 s |
| tracker_parity | 295 | 295 | 507 | 507 | 0 s | 0 s |
| tracker_record | 2,477 | 5,151 | 5,143 | 12,577 | 0 s | 1 s |

The clean runs had a load average of about 1 to 7 before and 7 after, and
the cover count stayed at 4,071. Every planted fault is caught with its own
error. The traces of tracker_write_half and tracker_record are one cycle
longer (Counterexamples 7 and 9), and the other five are the same cycle for
cycle. The new check was seen to fail on two copies of 44fbb0a run outside
`make model` on one thread. An offer that is loaded again from the head in
the cycle of record_done stopped on "offered record is not the queue head"
with a second record queued (11,857 states) and with the queue otherwise
empty (8,854 states).

The record's end was still taken as 1 cycle or more after its start, so the
model allowed more orders there than the RTL. It follows the RTL since
22b8a01 (Record length).

## Record length

A record ended in the cycle after its start in the model, where the RTL
needs several more. The RTL figure was measured on a copy of the control
testbench with a probe on result assembly, built outside the repository at
d0a4ce9. The probe counted the cycles from the take (IDLE with record_valid
high and record_done low) to record_done over the four core-control runs
and one more with res_ready always high and jobs of at most 8 bytes. In a
trace of the last run, an error record taken in cycle 68 left its last word
(res_last) in cycle 73, and record_done was high in cycle 75.

| Run | Records | Error record, least | Deflate record, least | Stored record, least |
|---|---|---|---|---|
| +jobs=1500 +seed=1 +max_length=600 | 1,500 | 7 | 11 | 13 |
| +jobs=400 +seed=2 +max_length=64 +fail_from=0 +fail_count=400 | 400 | none | 11 | 12 |
| +jobs=120 +seed=3 +max_length=4096 | 120 | 7 | 20 | 47 |
| +jobs=400 +seed=4 +ready_pct=20 | 400 | 9 | 14 | 23 |
| +jobs=400 +seed=5 +ready_pct=100 +max_length=8 | 400 | 7 | 11 | 12 |

A record therefore ends 7 cycles after its take at the earliest. The
shortest is an error record, whose four header words leave in the 2nd to
5th cycles after the take and whose record_done follows the last word by
two cycles. Table 8.5 of the specification gave 6 for this gap and now
gives 7.

The model keeps the cycles since the record's start in sent_age, from 1 to
RECORD_CYCLES (7), and takes the record end only at 7. The age is
undefined while no record is out. With the record out for 6 cycles or
more, outcomes, grants, loads and releases of other entries fall inside a
record, and the clean tracker grew from 2,102,150 to 4,424,194 states
(12,838,761 rules). On two threads it took 215 s under a load average of
about 4, too close to the limit, so the clean tracker runs on four threads
(110 s at a load of about 10, 194 s inside `make -j6 model` at 13 to 18).
The cover count stayed at 4,071.

The check that a record reads its own stream or slot was made at the
record's end only. With 7 cycles before the end, tracker_record (entry and
half freed at the record's start) stopped first on "queue overflow" in
92,061 states: the freed entry took a new job whose outcome was pushed
while the old record still stood at the head of the record queue. The RTL
reads the stream or slot through the whole record, so the check is now
made in every cycle that the record is out, and the plant stops on its own
error in the first cycle after the start (5,149 states). No checker found
an error in the design as specified. The table compares each tracker
checker of d0a4ce9, run on the same machine (the clean one alone on two
threads in 112 s, the plants by `make -j4 formal-tracker-planted`), with
347b4b0 (the rows of Result).

| Checker | States before | After | Rules before | After | Cycles of the trace before | After |
|---|---|---|---|---|---|---|
| tracker | 2,102,150 | 4,424,194 | 7,470,002 | 12,838,761 | | |
| tracker_ahead | 2,561 | 2,561 | 5,360 | 5,360 | 11 | 11 |
| tracker_order | 100,382 | 96,174 | 296,610 | 259,933 | 17 | 17 |
| tracker_fifo | 143 | 143 | 211 | 211 | 8 | 8 |
| tracker_pending | 28,784 | 33,819 | 81,365 | 82,762 | 14 | 14 |
| tracker_write_half | 9,934 | 116,409 | 31,071 | 299,571 | 13 | 19 |
| tracker_parity | 295 | 295 | 507 | 507 | 9 | 9 |
| tracker_record | 5,151 | 5,149 | 12,577 | 12,575 | 12 | 12 |

The traces of tracker_ahead, tracker_order, tracker_fifo, tracker_pending,
tracker_parity and tracker_record are the same cycle for cycle, except that
tracker_record now stops in cycle 12 with its record still out, where its
record ended in cycle 12 before. The trace of tracker_write_half is six
cycles longer, because the record that releases the half now ends 7 cycles
after its start (Counterexample 7).

## Link model

The host sends 3 jobs of 2 chunks. Sequence numbers run modulo 8 from a last
accepted number of 6, so the jobs are numbered 7, 0 and 1 and the duplicate
window wraps. The board has 2 job buffers and a ring of 4 units, which holds
two maximum-size records of 2 units. A record is 1 unit (Deflate or error
record) or 2 units (stored), or is voided by res_abort and followed by its
error record. RESULT_DATA frames carry 1 or 2 units, packed across records.
The link can lose any frame, repeat the frame at the head of a direction,
and go down once, which loses the frames in flight and the partial job. The
replay timeout, the status timer and the host's job timeout are events that
may fire at any time while they are allowed (the replay timeout only while
sent bytes are unacknowledged).

This model's link keeps frame order. Reordering is checked by the two
models below.

A frame that the receiving state cannot expect stops the check: an
acknowledgement of a unit never sent, a unit not yet committed, or an
accepted number or credit limit that the board never had. Checked besides:
every job accepted once and in order (the job identifier must be
the last accepted plus one), credits never past the free buffers, every
stream unit reaching the host equal to the committed stream, each record
once, no ring write over an unacknowledged unit, acknowledgements only of
units sent, no stuck state other than the finished one, and from every
reachable state a path on which every result reaches the host and is
acknowledged. That last property is the fairness assumption: a link that
eventually delivers a frame that is sent again and again.

Left out: register frames, 32-bit offset wrap, the 64-cycle idle rule and the
1484-byte frame size (the sender may send any frame size that is waiting),
rounding of the restart offset to 4 bytes, LINK_EVENT, and more than one
frame in flight per direction (see below).

## Link models with reordering

link_jobs sends 4 jobs of 3 chunks, numbered 7, 0, 1 and 2, against 2 job
buffers. Each chunk is received by the rules of the chunk table. A chunk 0
of the next expected job may arrive with a bad FCS, which drops the partial
job as the RTL's first_chunk_lost does. The link can go down once, losing
the frames in flight and the partial job, and the host then sends again from
the job after the last accepted one. Every board frame carries the last
accepted number and the credit limit, and the host ignores numbers more than
half the range behind its own. Checked: every job accepted once and in
order, reaching the core in that order, the credit limit never past the free
buffers, no number at the host that the board never had, and from every
state a path on which every job reaches the core and the host sees it
accepted.

link_results writes 3 records of 1 or 2 units, in any completion order,
into a ring of 4 units, with the credit limit held by ring room as in the
in-order model. The board sends RESULT_DATA frames of 1 or 2 units from its
send pointer, and the host answers each frame with an ACK that carries its
expected offset and GAP when a frame started beyond that offset. The board
takes an acknowledgement above its acknowledged offset and at most its next
unit to send, and restarts from the oldest unacknowledged unit on GAP and on
the replay timeout. Checked: every unit reaching the host in ring order with
the data written, each record once, no write over an unacknowledged unit,
every unacknowledged unit still in the ring, no acknowledgement of a unit
never sent, and from every state a path on which every record reaches the
host and is acknowledged.

A timer rule or a frame in flight leaves some rule enabled in nearly every
state of both models, so deadlock is checked by the liveness property as
well as by the stuck check.
link_results leaves out aborted records, the job buffers and the link loss
(see Cuts), all three still in the in-order model. A link loss there is
only the loss of every frame in flight and a restart, which single losses
and the replay timeout already give.

## Tracker model

Three engines with two input halves and two compressed FIFO halves each, two
entries with their slots, the dispatcher, the retry queue, the arbiter's
done-order queue, the decoder's two outstanding grants, the queue of
outcomes fixed at a done event, the record queue and the result port. Five
jobs arrive, and a job compresses in 3 cycles. The gaps between the events
that write and read the tables follow table 8.5 of the specification, which
gives the RTL figure of each and the model's range. The figures were taken
from the RTL and from `core_bench --verbose` on lengths, faults, long_end,
result_stall and retry_load at seed 1 (9fd63d7), for example:

    lengths: 20: engine 0 starts job 1bdcb3c6 in entry 0   (1 byte)
    lengths: 36: engine 0 done                               (done_valid 16 after the last byte)
    faults: 1047: engine 0 done
    faults: 1051: decoder grant, length 900, stream 712 bytes
    faults: 1194: decoder verdict 00, 117 cycles             (start_valid + 26 + 117)
    faults: 27051: decoder verdict 00, 197 cycles            (compare parity armed)
    faults: 27060: record end, abort 0                       (error record)

Over the five traces, done_valid came 14 to 17 cycles after the last byte
and verdict_valid 26 cycles plus the decode cycles after start_valid (27 for
the one failing code).

A done event reaches the entries 1 to 4 cycles after the last byte, one a
cycle, so the next job on the engine may start and finish first and two
streams of one engine can be open at once. A released FIFO half takes a job
two cycles after the release, and an outcome fixed at a done event is pushed
two cycles after it, behind a verdict of the same cycle. A record is
offered from a register loaded in the cycle after its push and is taken in
the next cycle while the result port is idle, or in the cycle after the
record before it ends. A verdict and a load into an engine (a job from the
job port or a retry from reader 1) end in any cycle after they start, a
record in any cycle from the 7th after its start, and the dispatcher loads
nothing else while a load runs. Each cycle takes up to two events from
outside the tracker: a done event with its outcome, and one of a job
arrival, a grant, a verdict, a load end and a record end. The outcomes are
chosen where the RTL decides them: expanded at the first done event, a
CRC-32 difference at a retry's done event, pass, fail or a compare parity
error at a verdict, a parity error at the end of a retry feed, and a failed
stored-block check at the end of a stored record. A parity error or a CRC-32
difference makes the job's only record an error record.

Checked: an entry, slot, input half and FIFO half owned by one job at a
time, no release of a half that belongs to no job and no start into a half
that was not free at the start of the cycle, every record read from its own
job's stream or slot, still owned in every cycle that the record is out,
taken from the head of the record queue, sent once and of the kind the job's
outcomes give, no retry for a job with an error outcome, grants oldest first
and retries oldest failure first, done events and verdicts matching exactly
one entry, every entry and half free once all records have left, a waiting
retry loaded in the first cycle in which no load runs and an engine other
than the failed one has retry_ready, and no state that no cycle changes. Two
checks were also seen to fail on copies of ccaf0a4 outside `make model`, on
one thread: a retry's done event that ignores the poisoned flag stopped on
"record kind differs from the job's outcome" (126,912
states, 13 s), and a failing first verdict that keeps its half stopped on
"FIFO half still held after every record has left" with 2 jobs (3,365
states). With 5 jobs the same copy deadlocked first (1,298,048 states,
158 s).

Left out: a third entry and a sixth job, two outside events in one cycle
other than a done event beside one other event, the dispatcher's settle
cycle, a retry that expands, the staging crossbar and spare register, the
register file's fault controls, and livelock (a retry can wait without bound
while verdicts, loads and records are open-ended).

## Cuts

| Model | First size | Result | Cut to | Result |
|---|---|---|---|---|
| link | 2 frames in flight per direction, 1 job buffer, records written a unit a step | over 88 million states after 600 s, stopped | 1 frame per direction, 2 job buffers, whole records | 4.6 million states, 86 s |
| link_results | aborted records, 2 job buffers, one link loss | 14,039,756 states, 295 s, no error (2 threads, loaded machine) | none of the three | 3.7 million states, 83 to 90 s |
| link_jobs | 3 jobs of 3 chunks, 3 frames in flight each way | 6,533,428 states, 157 s, no error | 4 jobs of 3 chunks, 2 frames each way | 1.0 million states, 15 to 31 s |
| tracker | liveness property (every job leaves), grant only to an engine that can start | 4.76 million states, 579 s | deadlock as a state no cycle changes | 4.9 million states, 126 s |
| tracker with the RTL's gaps | 3 engines, 3 entries, 6 jobs, jobs of 2 cycles, one outside event a cycle | over 13 million states after 600 s, stopped | 2 entries, 5 jobs, jobs of 3 cycles, a done event beside one other event, loads of one or more cycles | 1.70 million states, 130 s |

With one frame per direction, no frame waits behind another on the line, and
a repeated frame directly follows its original. The two reordering models
take that case instead. Without aborted records, link_results no longer
checks that a voided record's units are written over by its error record
while frames are reordered, and link_jobs with three frames in flight ran
once by hand, too close to the limit on a loaded machine to stay in `make
model`. The tracker no longer checks for a livelock, a cycle of states in
which no record leaves.

These size runs used working copies of formal/tracker.m made before commit
b631a22, with the sizes and event rules as stated. The first form of the
gaps took every outside event in every cycle (1,440 rule instances a state)
and explored about 7,000 states a second. One outside event a cycle brought
that to about 26,000. At 3 entries and 6 jobs it still explored 13.1 million
states in 600 s on two threads with 3.3 million queued, and with a budget of
one error outcome a run it was still unfinished after 420 s with 10.4
million states. On one thread and 2-cycle jobs, 2 entries and 5 jobs took
642,000 states, 2 entries and 6 jobs 2.27 million in 179 s, and 2 engines
with 3 entries and 5 jobs over 4 million unfinished. The model keeps 5 jobs,
the fewest at 2 entries that reach the cover state, and uses the margin for
a done event beside another event, for 3-cycle jobs and, from ccaf0a4, for
job loads of one or more cycles (1,259,586 states before, 1,703,538 after).
A first run of tracker_write_half found no error in 695,228 states, because
its start check read the FIFO half after the cycle's own update, which
already showed a half released in the cycle before as free. The check now
reads the half as it was at the start of the cycle, and the plant is caught
with 2-cycle jobs (3,209 states) as with 3-cycle jobs.

## Counterexamples

Each case below is a test to write. Rule names are those of the models.

1. STATUS lost after link-up (link, first run, before the status rule).
   credit limit advances, board sends status, link lost, link returns, host
   sends ack, frame to board lost: no rule is enabled, the host holds no
   credit and the board has nothing to send. The specification makes a
   STATUS frame due at link-up and after the replay timeout with no frame
   sent. Covered by host-sim status_lost, which loses every STATUS frame
   around link-up and requires the next within the replay timeout.
2. Engine refusing a retry (tracker_pending, the engine RTL's load_ready).
   The trace of the 2-entry model at 347b4b0 runs 14 cycles. Five jobs
   arrive in cycles 1, 2, 4, 6 and 8. Jobs 1 and 2 start on engines 0 and 1
   in entries 0 and 1 (cycles 4 and 6), reach the done bus in cycles 9 and
   11, are granted in cycles 10 and 12 and fail their verdicts in cycles 11
   and 13, so both entries hold failed first attempts in the retry queue.
   Jobs 3, 4 and 5 are loaded into engines 0, 1 and 2 (in cycles 7, 9 and
   14) and wait for an entry. With the fault, an engine that holds a first
   attempt not yet started refuses the retry. Job 1 may not go back to
   engine 0, where it failed, engines 1 and 2 refuse it, and no cycle
   changes the state. At d0a4ce9, before the record length, the trace is the
   same cycle for cycle. Covered by verification-core retry_deadlock, which
   builds the state in the RTL, and by verification-deadlock-plant, whose
   core copy with the old retry_ready rule of the engine (and the dispatcher
   ahead of a retry) stops there (runs/core-tests). The engine RTL had this
   fault and now takes a retry beside a loaded first attempt.
3. Lost result frame without replay (link_replay). The link goes down and
   returns, then a 1-unit frame is lost. The host sets GAP on the next
   frame, the board ignores it, and the lost units are never sent again.
   Covered by host-sim replay_gap and system-long lost_result.
4. Credit without ring space (link_credit). Three credits with the ring
   holding two maximum records, three stored records written while one unit
   is acknowledged: the third overwrites unacknowledged units. Covered by
   host-sim credit.
5. Loaded job before retry (tracker_order). Deadlock after 17 cycles with a
   retry loaded behind a first attempt that can never get an entry.
6. FIFO half freed at done (tracker_fifo). Job 1's done event in cycle 7
   frees its half, and job 2 starts into it in cycle 8, so two entries name
   the same half. The core testbench reported the same fault in the RTL
   before the half rule (lengths, short_after_long and result_stall).
7. stream_half_free from the write half (tracker_write_half), the FIFO
   reading that the half rule replaced. Job 1's record starts in cycle 11,
   leaves engine 0 in cycle 18, 7 cycles later, and releases half 0. Job 2
   has started into half 1 in cycle 15. In cycle 19 job 2's stream in half 1
   still waits for its done event, and job 3, granted job 1's entry in that
   cycle, starts. The flag sees half 1 being written and reports half 0
   free, one cycle before the release reaches the FIFO. The RTL's half_owned
   flag holds the half until the registered release, which the core
   scenarios cover.
8. Compare parity error queued for a retry (tracker_parity). Job 1's verdict
   in cycle 9 carries a compare parity error and the entry goes to the
   retry queue. The RTL gives the error record with no retry, which the
   faults scenario checks (compare parity episode, code 20, flags 0).
9. Entry and half freed at the record's start (tracker_record). Job 1's
   verdict passes in cycle 9, and its Deflate record is offered in cycle 10
   and starts in cycle 11, where the fault frees its entry and releases its
   half. In cycle 12, the first cycle that the record is out, it reads a
   half that is no longer its own. Before the record length the record ended
   in cycle 12 and the same check stopped it at its end. The RTL frees both
   at record_done, and the core testbench found the same fault in the RTL
   before (an entry reused before its record had left the result port,
   runs/core-tests).
10. Dispatcher ahead of a retry (tracker_ahead). Job 1 fails its verdict in
    cycle 9 and a load ends in cycle 10. In cycle 11 no load runs and an
    engine other than engine 0 can take the retry, but the dispatcher loads
    job 3. See below.

11. Job numbered two ahead taken (link_skipped, 18 steps at 0bcaf11). The
    host holds a credit of 1 and its three chunks of job 1 are lost. With a
    credit of 2 it sends job 2, whose chunks the board takes after a last
    accepted number of 6, so job 1 never reaches the core. The run at 329e6f7
    reached the same error with job 1's last chunk still in flight and
    overtaken by job 2's chunks. Test: chip job_overtake, which sends job 2's
    chunks ahead of job 1's and must see job 2 dropped.
12. Stale acknowledgement taken (link_stale_ack, 14 steps). A 2-unit record
    goes out a unit a frame, and the host answers each with an ACK, of 1 and
    then of 2. The ACK of 2 overtakes the ACK of 1 and frees both units, and
    the board then takes the late ACK of 1, so its acknowledged offset claims
    a ring unit it no longer holds. Test: chip stale_ack, which sends an
    earlier offset again and must see RING_ACK stay.
13. Restart past the oldest unacknowledged unit (link_resume, 28 steps). A
    unit is lost, and every restart begins one unit past the acknowledged
    offset, so the lost unit is never sent again. At 329e6f7 the first trace
    began with one unit overtaking the one before it. Test: chip
    result_overtake, which hands three RESULT_DATA frames on late and must
    receive every record.
14. Host answering only new bytes (link_ack, 27 steps). The host's last ACK
    is lost. The board sends the unacknowledged units again after each replay
    timeout, and the host, which already holds them, never answers, so the
    ring is never freed. The chip bench's host sent an ACK only while its
    offset was ahead of the last one it had sent, so it had this fault. It
    now answers every RESULT_DATA frame, and the specification states the
    rule. Test: chip lost_ack, which loses every ACK until the records are
    home and then requires the repeats to stop, and fails with the old rule
    (+plant_host_ack).
15. Older numbers on a late frame (chip result_overtake, first run). The
    host model checked that the last accepted number and the credit limit
    never move back, frame by frame, and failed on the late frame ("credit
    limit moved back from 8 to 7"). link_jobs' host ignores numbers behind
    its own, and the specification now states that rule for the host. The
    bench host follows it for frames it hands on late and keeps the check
    for every other frame.

The clean tracker model gave no counterexample, so no new core scenario was
written for it. Cases 8 and 9 are faults that the core scenarios named above
already catch in the RTL. Case 10 is not checked on the RTL (below).

## Dispatcher ahead of a retry

FAULT_DISPATCHER_AHEAD_OF_RETRY makes the dispatcher load a job from the job
port whenever an engine can take one, so a pending retry gets the dispatcher
only in a cycle without such a load. It only delays the retry and cannot
deadlock the model, as the runs below showed. It is now caught by the rule
that a waiting retry is loaded in the first cycle in which no load runs and
an engine other than the failed one has retry_ready, which the specification
states and the RTL's dispatcher meets, since take_retry is combinational in
its IDLE state. It bounds the wait of a retry that an engine can take by the
load in progress, so it is a bounded-wait property, though not a bound in
cycles, since loads are open-ended. It is cheap (2,545 states, under 1 s),
and `make formal-tracker-ahead` now runs inside `make model`.

The core testbench does not check the rule, so verification-deadlock-ahead,
which runs the RTL with the same change, still passes (runs/core-tests).
A bench check would need the dispatcher's state, the retry queue head and
the engines' retry_ready as probes.

The paragraphs below are the earlier search for a deadlock, on the model of
3d66df4.

The deadlock it was meant to reach needs every entry held by a failed job
and every engine holding a first attempt. That takes at least as many jobs
as entries and engines together, and at least two engines, because a retry
may not return to the engine where it failed. The smallest such model is 2
engines, 1 entry and 3 jobs. Table 1 gives the runs at that size and above.
Each used a copy of formal/tracker.m at 3d66df4 with only the sizes changed,
rumur v2025.02.02, C with -O2 -mcx16, idle fields undefined, the
five-minute limit and one thread, except the last row.

| Engines, entries, jobs | Planted | States | Time | Cover hits | Outcome |
|---|---|---|---|---|---|
| 2, 1, 2 | no | 670 | 0 s | none | cover not hit, as expected below 3 jobs |
| 2, 1, 3 | no | 5,746 | 0 s | 1,152 | no error |
| 2, 1, 3 | yes | 5,746 | 0 s | 1,152 | no error, the plant changes no state |
| 2, 2, 4 | no | 83,757 | 2 s | 3,264 | no error |
| 2, 2, 4 | yes | 99,728 | 2 s | 6,080 | no error |
| 3, 2, 5 | no | 636,833 | 20 s | 19,200 | no error |
| 3, 2, 5 | yes | 894,718 | 28 s | 60,416 | no error |
| 2, 3, 5 | no | 936,808 | 26 s | 6,912 | no error |
| 2, 3, 5 | yes | 1,282,162 | 36 s | 20,352 | no error |
| 3, 3, 6, two threads | yes | 13,142,682 | 252 s | 261,632 | no error |

Every planted run reaches the state and leaves it. From 2 entries up, the
plant adds states, so it acts, but it cannot deadlock the model. It keeps
reader 1 from a retry only in a cycle in which the dispatcher loads a job,
so every cycle in which it acts changes the state. The loaded engine then
holds an unstarted first attempt and drops load_ready, so once every engine
holds one (the state above) the plant has nothing left to load and the retry
takes a free half by the specified rule. The arrivals of a run are finite,
so the same happens when the job port runs dry. The fault therefore only
delays a retry while jobs keep arriving. That is a question of fairness,
which a search for states that no cycle changes cannot show, and the
livelock property was cut (see Cuts). No cut of entries, jobs, fates or
symmetry can make it a deadlock, so none was tried beyond table 1. A check
of the rule would need a bound on a retry's wait, which the specification
does not give.

The core bench reaches the same conclusion on the RTL. A core copy with only
the dispatcher change passes retry_deadlock (verification-deadlock-ahead),
and the copy deadlocks only when the engine also refuses a retry beside a
waiting first attempt (runs/core-tests, dd180fe).

Before the half rule, at ca3b84a, the same plant was run at 3 engines and
3 entries with 6 jobs (8,802,321 states, 186 s) and 9 jobs (21,263,948
states in 374 s with the pass and failed-once fates only, and unfinished
after 300 s with every fate), all without an error.

## Not run

The tracker at 16 entries and 6 engines, or at 3 entries with the RTL's gaps,
was not run to the end. A link variant with two
frames in flight per direction, a rule that swaps them, and 2 jobs explored
55 million states in 400 s without an error and was stopped unfinished.
Reordering is checked one direction at a time instead (Reordering above), and
no model with both directions and two frames in flight each way has
finished. The first tracker
version held its order flags after a grant, which made the planted variant
report a false ordering error. The flags are now cleared at the grant and at
the retry load.
