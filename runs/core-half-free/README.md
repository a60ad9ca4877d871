# Compressed FIFO half rule

The engine and the compressed FIFO read stream_half_free differently. The
engine took it as leave to start a job at once. The FIFO drove it from its
current write half only, which is the half of the job still writing its
stream, because the engine starts its next job up to a pipeline's length
before the done event of the job ahead. The next stream then went into the
other half, which could still hold a stream waiting for the decoder or for
its record. verify_core worked around this by telling the engine a half was
free only while both halves were empty. That costs idle engine cycles
whenever one half waits for its record, and it relies on no more than one
job being between its start and its done event, which nothing checked.

The rule is now stated once, in the compressed FIFO section of the
specification, and referred to from the engine's timing section. A half
belongs to a job from the cycle its byte 0 is taken until the tracker
releases it. The engine raises a new output, stream_start, in that cycle,
and the FIFO gives the job the half that belongs to no job (half 0 when both
are free) and keeps up to two open streams in order. stream_half_free is high
while a half belongs to no job, and verify_core connects it straight to the
engine. This is also how the rate model counts halves (from the start to the
record). Commits a6fe2ff (engine, FIFO, benches and specification), cd9dba1
and 1777159 (verify_core only) and a98844d (tracker section).

## 1. Checks

Table 1 lists the checks of the rule. Each was seen to fail once on the
input in its last column.

| Check                                  | Target            | Result      | Fails on                                  |
|----------------------------------------|-------------------|-------------|-------------------------------------------|
| FIFO bench, ownership model            | staging-fifo-tb   | pass        | write-half flag (staging-plant), gate     |
| Engine bench, stream_start at byte 0   | engine-test       | pass        | stream_start on every take                |
| FIFO assertions                        | every FIFO bench  | none fired  | not planted                               |
| Core bench, 10 CI scenarios            | verification-core | pass        | not planted                               |

The FIFO bench's engine model now starts a stream while the one before is
still open, and compares stream_half_free and done_half in every cycle with a
model of which halves belong to jobs. On seed 1 it made 83 starts behind an
open stream and spent 111,434 cycles with one open stream beside a full
half, the state in which the two readings differ, and it fails unless both
occur. The write-half flag is planted as fifo-half-free in staging-plant:

    fifo-half-free caught: FAIL cycle 4: stream_half_free differs from the model

The both-halves-empty gate, planted by hand, fails in the same cycle. The
engine bench checks that stream_start rises exactly in the cycle byte 0 is
taken and never while stream_half_free is low (it is high in 70% of cycles
in the directed case). With stream_start driven from every take:

    engine_tb: cycle 874: stream_start is high

The FIFO asserts that no job starts while stream_half_free is low and that no
stream word or done event comes without an open stream. Seeds 1 to 5 of the
FIFO bench pass on the ASIC library, and the CI run (seed 7) on both.

## 2. Cost

The core bench now prints the engine stall cycles and, among them, the cycles
in which an idle engine holds a loaded job past its three fetch cycles while
stream_half_free is low. Table 2 compares the gate and the rule on the same
tree (a98844d with the bench counter of 14bafc8, and for the gate columns the
engine's stream_half_free driven from both halves empty again), seed 1.

| Scenario                                         | Load                                   | Stalls, gate | Half waits, gate | Stalls, rule | Half waits, rule |
|--------------------------------------------------|----------------------------------------|--------------|------------------|--------------|------------------|
| lengths                                          | 25% result stalls, short and long jobs | 379          | 299              | 276          | 196              |
| short_after_long                                 | short jobs behind 4 KB jobs            | 1,810        | 1,779            | 1,115        | 1,081            |
| result_stall                                     | 60% result stalls                      | 3,799        | 3,778            | 395          | 374              |
| core_reset                                       | 30% result stalls, reset               | 240          | 219              | 21           | 0                |
| full_rate                                        | every cycle                            | 18           | 0                | 18           | 0                |
| classes, long_open, long_end, faults, retry_load |                                        | 15 to 48     | 0                | 15 to 48     | 0                |

The remaining half waits are cycles in which both halves belong to jobs,
which the rule must hold. The total run lengths did not change by more than
76 cycles, because the result port sets the pace in these scenarios. At full
load the rule and the gate agree: full_rate has no half wait and no stall in
its rate window. On e2a0df5, with the rebuilt decoder, the rule gives 196,
1,094, 350 and 0 half waits in the first four scenarios (the coverage build
of make coverage-all).

## 3. Full-length rates

make verification-core-full was run from clean exports of a98844d, which has
the rule and the decoder of 58b7c2f, and of e2a0df5, which has the rule and
the rebuilt decoder of 7105362. Table 3 gives the result. On both, every
engine took 1.0000 byte a cycle with no lost cycle and no stall in the rate
window on every set, and every record matched the model, as on 889bdab with
the gate. The decoder columns follow each commit's own measure (bytes per
decode cycle with the 8-cycle fill on a98844d, per occupied cycle on
e2a0df5).

| Set        | Core B/cycle | Decoder, a98844d | Decoder, e2a0df5 | Stall rate | Lost cycles | Records    |
|------------|--------------|------------------|------------------|------------|-------------|------------|
| text       | 6.0000       | 7.3864           | 7.2056           | 0.00000    | 0           | 256 of 256 |
| repetitive | 6.0000       | 7.8278           | 7.6242           | 0.00000    | 0           | 256 of 256 |
| random     | 6.0000       | none decoded     | none decoded     | 0.00000    | 0           | 256 of 256 |
| mix        | 6.0000       | 7.5914           | 7.4000           | 0.00000    | 0           | 256 of 256 |

    rate_text: rate window cycles 12850 to 179245
    aggregate 6.0000 bytes/cycle (300.0 MB/s at 50 MHz), decoder 7.4957 bytes per decode cycle (7.2056 per occupied cycle), decoder busy 0.802, stall rate 0.00000, lost cycles 0
    rate_text: 256 jobs, 256 records, 0 aborted, 256 decodes, 180915 cycles

The rates record of the core (runs/core-rates) was left as it is; these runs
wrote it only in their exports.

## 4. Not done

The Murphi tracker model still encodes the gate (a start only while neither
FIFO half holds a finished stream), so it checks a stricter rule than the RTL
now has. The gate columns of table 2 were measured on the old decoder only.
