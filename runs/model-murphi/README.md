# Murphi models of the link protocol and the tracker

Two models are checked with rumur before and beside the RTL: the host link
protocol (formal/link.m) and the tracker pipeline cycle by cycle
(formal/tracker.m). `make model` builds each checker with rumur, compiles it
with `cc -O2 -mcx16 ... -lpthread`, runs it on two threads under a 300-second
limit, and then builds nine planted variants that must each stop on their
expected error (the tracker's on one thread). It is not part of CI. Idle
fields (empty channel slots, unused frame fields, free entries, freed ring
words and the ghost stream below the host's offset) are undefined, so that
states differing only in dead values are one state.

## Result

The link rows were run at commit 3d66df4 with rumur v2025.02.02 on two
threads, in the working tree with formal/ and mk/formal.mk as committed. The
counts of the link's planted variants change a little from run to run,
because two threads reach the error along different paths. The tracker rows
are from `make model` at commit ccaf0a4 with the same rumur, the clean model
on two threads and the planted ones on one. That `make model` took 6 min 50 s
of wall time for its eleven checkers on a loaded machine (load average about
11), with the unchanged link model at 115 s against 74 s at 3d66df4 and the
tracker at 130 s. The same tracker model took 117 s to 170 s on two threads
in other runs as the load average moved between 11 and 15, the last at
8c68425, where only a type name changed.

| Checker | Planted fault | States | Rules fired | Time | Outcome |
|---|---|---|---|---|---|
| link | none | 4,595,196 | 33,562,025 | 74 s | no error, liveness proved |
| tracker | none | 1,703,538 | 6,488,370 | 130 s | no error, cover hit 4,071 times |
| link_credit | credit without ring reservation | 746,746 | 3,909,719 | 3 s | ring overflow over unacknowledged units |
| link_replay | no restart on GAP or timeout | 997,164 | 6,164,890 | 21 s | liveness "every result reaches the host" violated |
| tracker_ahead | dispatcher loads a job ahead of a pending retry | 2,545 | 5,391 | 0 s | a retry held back while an engine can take it |
| tracker_order | loaded job started before a retry | 104,120 | 320,526 | 10 s | deadlock |
| tracker_fifo | FIFO half freed at the done event | 143 | 211 | 0 s | invariant "a FIFO half belongs to one entry" failed |
| tracker_pending | engine refuses a load while a job waits to start | 29,200 | 82,216 | 4 s | deadlock |
| tracker_write_half | stream_half_free from the write half alone | 5,642 | 16,170 | 1 s | FIFO half owned twice |
| tracker_parity | compare parity error of a first attempt queued for a retry | 295 | 507 | 0 s | a job with an error outcome is queued for a retry |
| tracker_record | entry and half freed when the record starts | 2,477 | 5,143 | 0 s | record read from a FIFO half or slot after its release |

Before this change, at 3d66df4, the tracker model ran 3 entries and 6 jobs
with the done event one cycle after the last byte (7,410,519 states, 138 s),
and its dispatcher-ahead plant was a listed miss outside `make model`. At
b631a22, with job loads of one cycle, the tracker took 1,259,586 states in
94 to 114 s.

The tracker's cover property (every entry held by a retried job while every
engine holds a loaded first attempt) shows that the state the retry rules
exist for is reached and left.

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

The link keeps frame order, as the point-to-point link to the host does, and
the specification now states this. Reordering was not checked.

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
two cycles after it, behind a verdict of the same cycle. A verdict, a load
into an engine (a job from the job port or a retry from reader 1) and a
record end in any cycle after they start, and the dispatcher loads nothing
else while a load runs. Each cycle takes up to two events from outside the
tracker: a done event with its outcome, and one of a job arrival, a grant, a
verdict, a load end and a record end. The outcomes are chosen where the RTL
decides them: expanded at the first done event, a CRC-32 difference at a
retry's done event, pass, fail or a compare parity error at a verdict, a
parity error at the end of a retry feed, and a failed stored-block check at
the end of a stored record. A parity error or a CRC-32 difference makes the
job's only record an error record.

Checked: an entry, slot, input half and FIFO half owned by one job at a
time, no release of a half that belongs to no job and no start into a half
that was not free at the start of the cycle, every record read from its own
job's stream or slot before their release, sent once and of the kind the
job's outcomes give, no retry for a job with an error outcome, grants oldest
first and retries oldest failure first, done events and verdicts matching
exactly one entry, every entry and half free once all records have left, a
waiting retry loaded in the first cycle in which no load runs and an engine
other than the failed one has retry_ready, and no state that no cycle
changes. Two checks were also seen to fail on copies of ccaf0a4 outside
`make model`, on one thread: a retry's done event that ignores the poisoned
flag stopped on "record kind differs from the job's outcome" (126,912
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
| tracker | liveness property (every job leaves), grant only to an engine that can start | 4.76 million states, 579 s | deadlock as a state no cycle changes | 4.9 million states, 126 s |
| tracker with the RTL's gaps | 3 engines, 3 entries, 6 jobs, jobs of 2 cycles, one outside event a cycle | over 13 million states after 600 s, stopped | 2 entries, 5 jobs, jobs of 3 cycles, a done event beside one other event, loads of one or more cycles | 1.70 million states, 130 s |

With one frame per direction, no frame waits behind another on the line, and
a repeated frame directly follows its original. The tracker no longer
checks for a livelock, a cycle of states in which no record leaves.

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
   sent. Test: drop the first STATUS frame after link-up and check that
   the host gets its credit within the replay timeout (open).
2. Engine refusing a retry (tracker_pending, the engine RTL's load_ready).
   Six jobs arrive in 9 cycles: pass, failed once three times, pass, pass.
   By cycle 15 the three entries hold failed first attempts in the retry
   queue, engines 0 and 2 hold first attempts waiting for an entry and refuse
   the retry, and the oldest failure may not go back to engine 1, where it
   failed, so no cycle changes the state.
   Test: failures on every entry while every engine holds a loaded job
   (open). The engine RTL (load_ready low while a job waits to start) has
   this fault, and the fix is the engine's.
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
   reading that the half rule replaced. Job 1's record leaves engine 0 in
   cycle 11 and releases half 0. In cycle 12 job 2's stream in half 1 still
   waits for its done event, and job 3, granted job 1's entry in that cycle,
   starts. The flag sees half 1 being written and reports half 0 free, one
   cycle before the release reaches the FIFO. The RTL's half_owned flag
   holds the half until the registered release, which the core scenarios
   cover.
8. Compare parity error queued for a retry (tracker_parity). Job 1's verdict
   in cycle 9 carries a compare parity error and the entry goes to the
   retry queue. The RTL gives the error record with no retry, which the
   faults scenario checks (compare parity episode, code 20, flags 0).
9. Entry and half freed at the record's start (tracker_record). Job 1's
   Deflate record starts in cycle 10 and ends in cycle 11, after its half
   was released. The RTL frees both at record_done, and the core testbench
   found the same fault in the RTL before (an entry reused before its record
   had left the result port, runs/core-tests).
10. Dispatcher ahead of a retry (tracker_ahead). Job 1 fails its verdict in
    cycle 9 and a load ends in cycle 10. In cycle 11 no load runs and an
    engine other than engine 0 can take the retry, but the dispatcher loads
    job 3. See below.

The clean model gave no counterexample, so no new core scenario was written.
Cases 8 and 9 are faults that the core scenarios named above already catch
in the RTL. Case 10 is not checked on the RTL (below).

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
55 million states in 400 s without an error and was stopped unfinished, so
reordering remains unchecked. The first tracker
version held its order flags after a grant, which made the planted variant
report a false ordering error. The flags are now cleared at the grant and at
the retry load.
