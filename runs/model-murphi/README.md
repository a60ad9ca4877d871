# Murphi models of the link protocol and the tracker

Two models are checked with rumur before and beside the RTL: the host link
protocol (formal/link.m) and the tracker pipeline cycle by cycle
(formal/tracker.m). `make model` builds each checker with rumur, compiles it
with `cc -O2 -mcx16 ... -lpthread`, runs it on two threads under a 300-second
limit, and then builds five planted variants that must each stop on their
expected error. It is not part of CI. Idle fields (empty channel slots,
unused frame fields, free entries, freed ring words and the ghost stream
below the host's offset) are undefined, so that states differing only in
dead values are one state.

## Result

Run at commit ca3b84a with rumur v2025.02.02 on two threads. The whole
`make model` took 4 min 57 s of wall time for its seven checkers. The counts
of the planted variants change a little from run to run, because two threads
reach the error along different paths.

| Checker | Planted fault | States | Rules fired | Time | Outcome |
|---|---|---|---|---|---|
| link | none | 4,595,196 | 33,562,025 | 86 s | no error, liveness proved |
| tracker | none | 4,906,739 | 15,291,943 | 126 s | no error, cover hit 25,600 times |
| link_credit | credit without ring reservation | 730,806 | 3,795,924 | 4 s | ring overflow over unacknowledged units |
| link_replay | no restart on GAP or timeout | 997,164 | 6,164,890 | 28 s | liveness "every result reaches the host" violated |
| tracker_order | loaded job started before a retry | 496,982 | 1,365,989 | 12 s | deadlock |
| tracker_fifo | FIFO half freed at the done event | 425 | 851 | 0 s | invariant "a FIFO half belongs to one entry" failed |
| tracker_pending | engine refuses a load while a job waits to start | 610,846 | 1,692,869 | 14 s | deadlock |
| tracker_ahead (outside `make model`) | dispatcher loads a job ahead of a pending retry | 8,802,321 | 25,495,739 | 186 s | no error, not caught (below) |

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

Three engines with two input halves and two compressed FIFO halves each,
three entries with their slots, the dispatcher, the retry queue, the
arbiter's done-order queue, the decoder and the result port in verdict
order. A job compresses in 3 cycles, is granted one cycle and gets its
verdict the next, and its record leaves in one cycle. Six jobs arrive, at
most one a cycle, each with a fate chosen at arrival: pass, expanded, failed
once then passed, or failed twice (stored fallback). Six is the least number
at which every entry can hold a failed job while every engine holds a first
attempt.

The model follows the specification's rules: one entry granted a cycle, the
lowest free entry to the lowest engine that requests in its last byte cycle
or while idle (an idle engine starts in the cycle of its grant), a loaded retry started before the engine's
first attempt, one load a cycle with the oldest retry ahead of the job port,
a first attempt only into an engine with none waiting, done events of one
cycle queued by engine number, verdicts queued ahead of done-time outcomes,
either order on staging reader 1, and stream_half_free high only while
neither FIFO half holds a finished stream (the stream of the job that ended
in the cycle before counts as still being written). Every decision is taken
from the state at the start of the cycle.

Checked: an entry, slot, input half and FIFO half owned by one job at a
time, every record built from its own job's stream or slot and sent once,
grants oldest first and retries oldest failure first, done events matching
exactly one entry, and no state that no cycle changes. A finished run starts
again, so the finished state is not taken for a deadlock.

Left out: parity and CRC-32 error records, the done bus delay and its one
event a cycle, the 3-cycle verdict resolution, the registered grant, the
staging crossbar and spare register, records and loads lasting more than one
cycle, result port stalls, and livelock (see below).

## Cuts

| Model | First size | Result | Cut to | Result |
|---|---|---|---|---|
| link | 2 frames in flight per direction, 1 job buffer, records written a unit a step | over 88 million states after 600 s, stopped | 1 frame per direction, 2 job buffers, whole records | 4.6 million states, 86 s |
| tracker | liveness property (every job leaves), grant only to an engine that can start | 4.76 million states, 579 s | deadlock as a state no cycle changes | 4.9 million states, 126 s |

With one frame per direction, no frame waits behind another on the line, and
a repeated frame directly follows its original. The tracker no longer
checks for a livelock, a cycle of states in which no record leaves.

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
   Six jobs arrive in 9 cycles: failed twice, failed once, failed once,
   failed twice, pass, pass. By cycle 20 the three entries hold failed first
   attempts in the retry queue, every engine holds a first attempt waiting
   for an entry, and no engine raises load_ready, so no cycle changes the
   state.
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
5. Loaded job before retry (tracker_order). Deadlock after 14 cycles with a
   retry loaded behind a first attempt that can never get an entry.
6. FIFO half freed at done (tracker_fifo). Two entries name the same FIFO
   half after 6 cycles. The core testbench reports the same fault in the
   RTL today (lengths, short_after_long and result_stall).

## Dispatcher ahead of a retry

The tracker model now carries a sixth planted fault,
FAULT_DISPATCHER_AHEAD_OF_RETRY: the dispatcher loads a job from the job
port whenever an engine can take it, and a pending retry gets reader 1 only
in a cycle without such a load. `make formal-tracker-ahead` runs it outside
`make model` and fails, because the checker finds no error at the model's
size. Attempts to enlarge the model were made with the plant in a copy of
formal/tracker.m, rumur v2025.02.02, C with -O2 -mcx16, idle fields
undefined, under the five-minute limit.

| Engines, entries, jobs | Fates | Threads | Planted | States | Time | Outcome |
|---|---|---|---|---|---|---|
| 3, 3, 6 | all four | 2 | yes | 8,802,321 | 205 s | no error, fault not caught |
| 3, 3, 9 | all four | 2 | yes | over 10.7 million | 300 s | stopped unfinished, 3.4 million states queued |
| 3, 3, 9 | pass, failed once | 3 | yes | 21,263,948 | 374 s | no error, fault not caught, over the limit |
| 3, 3, 9 | pass, failed once | 3 | no | 10,705,327 | 223 s | no error |

With every fate, nine jobs do not finish in five minutes. Without the
expanded and stored-fallback fates the clean model finishes in 223 s, but
the planted variant still finds no deadlock, and takes 374 s. The fault is
therefore not caught at any size that fits the limit, and stays listed. The
core scenario that would show it with the plant in a copy of the RTL
(verification-core-deadlock) does not reach its own precondition yet, so
that route is closed as well. `make formal-tracker-ahead` on the committed
model gave the first row's count again (8,802,321 states, 186 s, no error),
and `make formal-tracker` still passes with the new fault switched off
(4,906,739 states, 111 s, cover hit 25,600 times).

## Not run

The tracker at 16 entries and 6 engines was not run. A link variant with two
frames in flight per direction, a rule that swaps them, and 2 jobs explored
55 million states in 400 s without an error and was stopped unfinished, so
reordering remains unchecked. The first tracker
version held its order flags after a grant, which made the planted variant
report a false ordering error. The flags are now cleared at the grant and at
the retry load.
