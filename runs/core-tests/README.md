# Core testbench on the whole core

The core testbench found two faults in its first run on the whole core, and
both were fixed in the RTL (commit 50d0f45: entries are freed only after the
record has left the port, and an engine is told a half is free only when it
may start). Later runs added the register counters, the void-record order, a
core reset in mid-traffic and the trace taps to the checks, and all pass. The
four-state check still cannot run. Table 1 gives the result of the first and
the last run, each made from a clean export of the repository.

Table 1. Results before and after the fixes

| Test                 | Target                   | ec0894f                                 | 112e9de                                |
|----------------------|--------------------------|-----------------------------------------|----------------------------------------|
| checker self-test    | verification-checkers    | pass, 17 planted faults caught          | pass, 19 planted faults caught         |
| lengths              | verification-core        | fail, entry reuse, wrong stream         | pass                                   |
| classes              | verification-core        | pass                                    | pass                                   |
| long_open            | verification-core        | pass                                    | pass                                   |
| long_end             | verification-core        | pass, 7 grants after a 258-byte match   | pass, 7 grants after a 258-byte match  |
| short_after_long     | verification-core        | fail, full-half write, hang             | pass                                   |
| full_rate            | verification-core        | pass                                    | pass                                   |
| result_stall         | verification-core        | fail, full-half write, wrong stream     | pass                                   |
| faults               | verification-core        | pass                                    | pass                                   |
| retry_load           | verification-core        | pass, 12 retries under load             | pass, 12 retries under load            |
| core_reset           | verification-core        | not written                             | pass, 19 jobs lost in the reset        |
| planted faults       | verification-core-plant  | record and L_AC caught                  | record, L_AC, cover, counter, reset and trace caught |
| comparison           | verification-cells       | pass, 16,161 cycles, 40 records         | pass, 19,118 cycles, 40 records        |
| planted flip         | verification-cells-plant | caught at cycle 60 on res_valid         | caught at cycle 60 on res_valid        |
| unknowns after reset | verification-xprop       | cannot run, 61 Icarus errors            | cannot run, 59 Icarus errors           |
| planted unknown      | verification-xprop-plant | cannot run                              | cannot run                             |
| unknown check self-test | verification-xprop-selftest | not written                          | pass on ea2c7bb, both faults reported  |

The core targets took 2 min 6 s on 112e9de from a clean export, the model
library and the Verilator build included, and the library comparison with its
two builds 2 min 27 s. The full-length rate runs and the line coverage run of
the same export are in the core rates and core coverage records.

## Retry deadlock state reached

The retry_deadlock stimulus was rebuilt so that it reaches the state it covers
(every entry holding a failed job whose retry has not finished while every
engine holds a first attempt waiting for an entry). Five 4096-byte first
attempts fail on engines 1 to 5, their retries take engines 0 to 4, one short
job is sent after each retry starts, and engine 5 then turns short jobs over
alone until their waiting retries hold every entry. MISMATCH is written again
after every write, with no read between, until 16 retries have been traced.
`make verification-core verification-core-plant verification-deadlock-plant
verification-deadlock-ahead verification-core-seeds` was run in the working
tree on top of ce1ec3f, not from a clean export:

    retry_deadlock: every entry holds a failed job and every engine a first attempt waiting for an entry, at cycle 9586
    retry_deadlock: at most 16 entries held a failed job whose retry had not finished, at most 11 waited for a retry to start, at most 2 engines stopped while every entry held a failed job, 0 cycles with all 16 waiting and all 6 stopped
    retry_deadlock: 40 jobs, 40 records, 0 aborted, 49 decodes, 14295 cycles
    retry_deadlock: PASS

The state lasted 655 cycles on seed 1 and 426 to 660 cycles on seeds 2 to 10.
The eleven CI scenarios passed on seeds 2 to 9 (88 runs, 31 s). The scenario
is now one of the CI scenarios. A copy of the core with a job from the job port
ahead of a pending retry and an engine that takes no retry beside a waiting
first attempt stops in the same scenario and is caught on the progress limit:

    deadlock plant: retry_deadlock: at most 16 entries held a failed job whose retry had not finished, at most 16 waited for a retry to start, at most 6 engines stopped while every entry held a failed job, 199951 cycles with all 16 waiting and all 6 stopped
    deadlock plant: retry_deadlock: FAIL cycle 213795 job 00000000: no progress for 200000 cycles in episode 'all jobs'

With the first change alone the scenario passes (verification-deadlock-ahead),
because a stopped engine holds its first attempt as its only unstarted job and
so takes the retry into its free half. The plant target was seen to fail when
run with that change alone (`VER_DEADLOCK_EDITS=ahead`: "the plan's first
retry rules passed retry_deadlock") and with an unknown edit name.

| Figure | Earlier stimulus (ce1ec3f) | Rebuilt stimulus |
|---|---|---|
| entries holding a failed job at once, most | 10 | 16 |
| cycles in the retry deadlock state | 0 | 655 |
| records | 48 of 48 | 40 of 40 |
| result | fail, cover point not hit | pass |

## Lost cycles and the retry deadlock case

Commit 889bdab counts lost cycles per engine from the byte-take strobe
(take_valid), counts retry loads on retry_ready, and adds retry_deadlock to the
CI scenarios. `make verification-core verification-core-plant` was run on that
commit in the working tree, not from a clean export. The eleven scenarios took
15 s without the bench build. Ten pass, no scenario shows a lost cycle, and
retry_deadlock fails on its cover point:

    retry_deadlock: at most 6 entries waited for a retry to start, at most 0 engines stopped while every entry held a failed job, 0 cycles with all 16 waiting and all 6 stopped
    retry_deadlock: 48 jobs, 48 records, 0 aborted, 64 decodes, 12581 cycles
    retry_deadlock: FAIL cycle 12581 job 00000000: cover point not hit: every entry holding a failed job while every engine holds a first attempt waiting for an entry

All 16 armed mismatches were retried and every job returned its record with
no hang, but the state that the scenario is meant to reach was never entered.
An engine that starts its next first attempt has a free input half and no
unstarted job, so the dispatcher places a waiting retry there, and retries do
not pile up. The failure is in the stimulus, not the design, and it stays
listed until a stimulus reaches the state.

All seven planted faults were caught, the new one being full_rate with byte 0
of one job hidden from the count:

    full_rate: FAIL cycle 22263 job 00000000: engine 0 lost 1 cycles in the rate window

verification-core-seeds was not run with retry_deadlock in the list.

## First run

The first run was made from a clean export of commit ec0894f with `make -k verification-checkers
verification-core verification-core-plant verification-cells
verification-cells-plant verification-xprop verification-xprop-plant`. The
core targets took 2 min 11 s together, the Verilator build included, and the
library comparison with its two builds about 2 min 40 s.

Table 1 gives the result of every test.

| Test                | Target                   | Result                                                     |
|---------------------|--------------------------|------------------------------------------------------------|
| checker self-test   | verification-checkers    | pass, clean stand-in accepted, 17 planted faults caught    |
| lengths             | verification-core        | fail, entry reuse at cycle 61, wrong stream at cycle 268   |
| classes             | verification-core        | pass                                                       |
| long_open           | verification-core        | pass                                                       |
| long_end            | verification-core        | pass, 7 grants right after a 258-byte match end            |
| short_after_long    | verification-core        | fail, full-half write from cycle 6808, hang                |
| full_rate           | verification-core        | pass                                                       |
| result_stall        | verification-core        | fail, full-half write from cycle 5904, wrong stream        |
| faults              | verification-core        | pass, 10 episodes, 5 retries, 2 void records               |
| retry_load          | verification-core        | pass, 12 mismatches armed and retried under load           |
| planted record, L_AC| verification-core-plant  | pass, both caught                                          |
| comparison          | verification-cells       | pass, 16,161 cycles, 29 outputs, 40 records                |
| planted flip        | verification-cells-plant | pass, caught at cycle 60 on res_valid                      |
| unknowns after reset| verification-xprop       | cannot run, the core does not elaborate in Icarus          |
| planted unknown     | verification-xprop-plant | cannot run, as above                                       |

## Entry reused before its record has left

In lengths the tracker grants entry 1 to job ef727e3b at cycle 61, while the
record of job b9853915, which holds entry 1, is still leaving the result port
under res_ready stalls (its second word at cycle 58, its last at cycle 63). The
specification frees an entry only when its record has left the core.

    lengths: FAIL cycle 61 job ef727e3b: entry 1 granted while job b9853915 still holds it

### Stream written into a full compressed FIFO half

Engine 1 starts job f681283e at cycle 200 while both halves of cfq[1] still
hold streams: job d9be4ba3 has passed the decoder and waits for its record,
and job 1d2fbf41 waits for the decoder. The compressed FIFO's own assertion
fires from cycle 220 and the record of d9be4ba3 leaves with the new job's
stream in it.

    [0] %Error: compressed_fifo.sv:117: Assertion failed in TOP.core_bench.dut.cfq[1].fifo: compressed_fifo: stream written into a full half
    lengths: FAIL cycle 268 job d9be4ba3: record word 4, payload byte 0: got 0b, expected 8b (record of 72 bytes)

The same fault breaks short_after_long (cfq[2] from cycle 6808) and
result_stall (cfq[0] and cfq[1] from cycle 5904, 88 assertions). In
short_after_long the overwritten stream fails in the decoder, the job is
retried, another record carries a wrong stream, and job 50d8a2ef never returns
a record.

    short_after_long: FAIL cycle 7236 job 00000000: decoder code 0a for the job granted at 7226 (length 22)
    short_after_long: FAIL cycle 7747 job 92feaa02: record word 4, payload byte 0: got 0b, expected 33 (record of 696 bytes)
    short_after_long: FAIL cycle 8746 job 1d2fbf41: record word 0, header flags (byte 2): got 01, expected 00 (record of 56 bytes)
    short_after_long: FAIL cycle 214065 job 50d8a2ef: no record received
    result_stall: FAIL cycle 6482 job fd362cb3: record word 4, payload byte 0: got f3, expected 8b (record of 1000 bytes)

The tests pass at full rate with 4096-byte jobs, where every half is released
long before the engine needs it. They fail with short jobs and a stalled
result port, where a half waits for its record.

## Core not elaborated by Icarus

On 112e9de Icarus 13 stops with 59 errors in decoder_copy (25),
decoder_symbol (21) and decoder_extract (13): variable indices into
multi-dimensional packed arrays. The tracker and result assembly errors of the
earlier runs (enumeration assignments without a cast) are gone. The library comparison was moved to Verilator for
that reason. The four-state check after reset needs Icarus and was not run on
the core. The check itself was run in Icarus on a small stand-in core
(verification-xprop-selftest, added in ea2c7bb), where it passes clean and
reports both an unknown planted on res_valid and a res_last flop without a
reset:

    xcheck: FAIL cycle 40: res_valid is x (planted)
    xcheck: FAIL cycle 11: res_last is x

    rtl/core/decoder_symbol.sv:59: error: A reference to a net or variable (`stage') is not allowed in a constant expression.
    rtl/core/decoder_symbol.sv:59: error: Array index expressions must be constant here.
    59 error(s) during elaboration.

## Not checked

The 16-byte trace records written by trace capture are not checked here, only
the core's trace taps. No fault is aimed at a stored block whose payload has started to
leave (the two stored-block faults each produced a void record, which was
allowed but not required).

## Done events of one engine held together

The tracker held each engine's done event in one register until the done bus
took it. An engine posts its next done event 2 cycles after the last at the
earliest (the coder's output queue passes no word in the cycle of a job end),
and an event can wait up to 5 cycles behind the other engines' events. The
scenario done_burst loads six long jobs whose last bytes fall in one cycle,
each with a one-byte job behind it. On the old tracker (commit fa63d52, seed 1)
the six one-byte jobs took their entries one a cycle and their events arrived
while the long jobs' events were still held:

    2098: engine 0 done ... engine 5 done (engine 2 at 2099)
    tracker: done event of engine 2 overruns its holding register
    tracker: done event of engine 3 overruns its holding register
    tracker: done event of engine 4 overruns its holding register
    tracker: done event of engine 5 overruns its holding register
    tracker: done event of engine 0 does not match entry 6

The overwritten events were lost and their entries never finished. The age
order was also wrong, because a picked register stayed in the other engines'
age rows, so a new event in it could count as older than an event held before
it. The fix (commit 5e44a53) gives each engine two holding places and clears a
picked place from every age row. A third place is not needed, because an
engine's third job needs the FIFO half of its first, which is released at the
first job's done bus write at the earliest.

Table 2. done_burst and the tracker out of context, before and after

| Check                                   | fa63d52 (one register)             | 5e44a53 (two places)                    |
|-----------------------------------------|------------------------------------|-----------------------------------------|
| done_burst, seed 1                      | 4 overruns, events lost, run hangs | pass, 24 records                        |
| events posted while the last was held   | not countable                      | 7, the earliest 3 cycles before the pick |
| six last bytes / six done events in one cycle | 1 / 1                        | 1 / 1                                   |
| other 11 CI scenarios, seed 1           | pass                               | pass, --verbose traces identical        |
| verification-done-plant                 | not written                        | single place caught on engines 2 to 5   |
| tracker LUT4 / FF (yosys)               | 8,450 / 3,459                      | 9,262 / 4,032                           |
| tracker at 67 MHz, seeds 1 and 2        | 79.71 / 82.24 MHz                  | 78.39 / 78.75 MHz                       |

The long jobs' data in done_burst is fixed whatever the seed, because the
last byte to done delay depends on it and only some data gives six done
events in one cycle. The second round ends the jobs a cycle apart, which
avoids the one-a-cycle entry grants and holds the events longer. The Murphi
tracker model holds no done events (one event a cycle on the done bus) and was
not changed or rerun. The scheduling model keeps an unbounded event list, so
no cycle of it moved. The CI scenarios on seeds 2 to 9 were not run.
