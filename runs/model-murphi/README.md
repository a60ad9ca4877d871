# Murphi models of the link protocol and the tracker

Two models are checked with rumur before and beside the RTL: the host link
protocol (formal/link.m) and the tracker pipeline cycle by cycle
(formal/tracker.m). `make model` builds each checker with rumur, compiles it
with `cc -O2 -mcx16 ... -lpthread`, runs it on two threads under a 300-second
limit, and then builds six planted variants that must each stop on their
expected error. It is not part of CI. Idle fields (empty channel slots,
unused frame fields, free entries, freed ring words and the ghost stream
below the host's offset) are undefined, so that states differing only in
dead values are one state.

## Result

Run at commit 3d66df4 with rumur v2025.02.02 on two threads, in the working
tree with formal/ and mk/formal.mk as committed. The whole `make model` took
4 min 35 s of wall time for its eight checkers. The counts of the planted
variants change a little from run to run, because two threads reach the error
along different paths.

| Checker | Planted fault | States | Rules fired | Time | Outcome |
|---|---|---|---|---|---|
| link | none | 4,595,196 | 33,562,025 | 74 s | no error, liveness proved |
| tracker | none | 7,410,519 | 23,388,959 | 138 s | no error, cover hit 34,304 times |
| link_credit | credit without ring reservation | 746,746 | 3,909,719 | 3 s | ring overflow over unacknowledged units |
| link_replay | no restart on GAP or timeout | 997,164 | 6,164,890 | 21 s | liveness "every result reaches the host" violated |
| tracker_order | loaded job started before a retry | 647,632 | 1,839,229 | 11 s | deadlock |
| tracker_fifo | FIFO half freed at the done event | 1,710 | 3,781 | 0 s | invariant "a FIFO half belongs to one entry" failed |
| tracker_pending | engine refuses a load while a job waits to start | 290,523 | 738,828 | 4 s | deadlock |
| tracker_write_half | stream_half_free from the write half alone | 318,721 | 817,232 | 5 s | FIFO half owned twice |
| tracker_ahead (outside `make model`) | dispatcher loads a job ahead of a pending retry | 13,142,682 | 38,403,685 | 236 s | no error, not caught (below) |

The tracker_ahead row is from `make formal-tracker-ahead` at the same
commit, run on its own after `make model`. Before the half rule, at ca3b84a,
the clean tracker took 4,906,739 states and 126 s. The one-cycle tail after
the last byte adds the states in which two streams of one engine are open.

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
order. A job compresses in 3 cycles and its done event follows one cycle
after its last byte. It is granted one cycle and gets its verdict the next,
and its record leaves in one cycle. Six jobs arrive, at most one a cycle,
each with a fate chosen at arrival: pass, expanded, failed once then passed,
or failed twice (stored fallback). Six is the least number at which every
entry can hold a failed job while every engine holds a first attempt.

The model follows the specification's rules: one entry granted a cycle, the
lowest free entry to the lowest engine that requests in its last byte cycle
or while idle (an idle engine starts in the cycle of its grant), a loaded
retry started before the engine's first attempt, one load a cycle with the
oldest retry ahead of the job port, load_ready and retry_ready as the
engine's port table gives them, a first attempt only into an engine with
none waiting, done events of one cycle queued by engine number, verdicts
queued ahead of done-time outcomes, and either order on staging reader 1.
Every decision is taken from the state at the start of the cycle.

A job owns a compressed FIFO half from the cycle it takes byte 0, the lowest
half that belongs to no job, and an engine starts only while such a half
exists. The half is released at the done event of an expanded attempt, at a
failing verdict, or when a Deflate record leaves the result port, and is free
in the next cycle. Because the done event comes a cycle after the last byte,
the next job starts while the stream before is still open, and its own
stream goes to the other half. The model has no other bypass or stall on the
halves. The earlier model held the verify_core gate instead (a start only
while neither half held a finished stream).

Checked: an entry, slot, input half and FIFO half owned by one job at a
time, no release of a half that belongs to no job, every record built from
its own job's stream or slot and sent once, grants oldest first and retries
oldest failure first, done events matching exactly one entry on engine and
FIFO half, and no state that no cycle changes. A finished run starts again,
so the finished state is not taken for a deadlock. The release check was
seen to fail once, on a copy that releases the half twice at a failing
verdict ("release of a FIFO half that belongs to no job", 1 s). The start
rule is checked by tracker_write_half.

Left out: parity and CRC-32 error records and the rejected retries that
release their half at the done event, the done bus delay and its one event a
cycle, a pipeline longer than one cycle between the last byte and the done
event, the tracker's registered half_release (a half is free one cycle after
the release in the model and two in the RTL), the 3-cycle verdict
resolution, the registered grant, the staging crossbar and spare register,
records and loads lasting more than one cycle, result port stalls, and
livelock (see below).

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
6. FIFO half freed at done (tracker_fifo). Two entries name the same FIFO
   half after 7 cycles. The core testbench reported the same fault in the
   RTL before the half rule (lengths, short_after_long and result_stall).
7. stream_half_free from the write half (tracker_write_half), the FIFO
   reading that the half rule replaced. In cycle 17 engine 0 is in the tail
   of a retry in half 1 while half 0 holds another job's stream in the
   decoder. The flag sees half 1 still being written and reports a free
   half, and the next first attempt, granted in that cycle, starts into
   half 0.

## Dispatcher ahead of a retry

FAULT_DISPATCHER_AHEAD_OF_RETRY makes the dispatcher load a job from the job
port whenever an engine can take one, so a pending retry gets reader 1 only
in a cycle without such a load. `make formal-tracker-ahead` runs it outside
`make model` and expects a deadlock. On the model of 3d66df4 it explored
13,142,682 states in 236 s, hit the cover 261,632 times and found no error,
so the target fails and the fault stays listed.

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

The tracker at 16 entries and 6 engines was not run. A link variant with two
frames in flight per direction, a rule that swaps them, and 2 jobs explored
55 million states in 400 s without an error and was stopped unfinished, so
reordering remains unchecked. The first tracker
version held its order flags after a grant, which made the planted variant
report a false ordering error. The flags are now cleared at the grant and at
the retry load.
