# Clean-up after release 1.0, proved equivalent

## 1. Changes

Three repeats left at release 1.0 were removed. The exit table
(`decoder_table`) and the symbol walk (`decoder_walk`) each carried their own
copy of the stage register, a valid bit with asynchronous reset that a job
start clears and a data word without reset. Both now instantiate one
`decoder_stage` module in `rtl/core/decoder_stage.sv`. The trace FIFO
(`trace_fifo`) set its read pointer and its fetched-word flag in two separate
branches on `fetch`, which are now one. Module names, ports and instance
names are unchanged, and no testbench, constraint or flow script refers to
the registers that moved.

In the flow scripts, `inside()` of `flow/floorplan.py` was never called,
because the region check of `flow/full_check.py` computed the distance of a
cell outside its region inline. The floorplan module now has one `distance()`
helper, which the region check calls, and `inside()` is gone.

## 2. Equivalence of the RTL

Each rewritten module was checked against its source at tag v1.0 with
`make equivalence`. Yosys 0.69 reads both versions with `read_slang`,
flattens them and builds a miter. The miter keeps the chip's parameters,
including the 1,024 words of 128 bits of the trace FIFO, mapped to
flip-flops. `clk2fflogic` turns the clocks and the asynchronous resets into
ordinary inputs, so the FIFO is proved for every interleaving of `write_clk`
and `read_clk` and for a reset at any point. Constant x bits and initial
values are set to zero on both sides. ABC (the `yosys-abc` build of Yosys
0.69) then runs signal correspondence (`&scorr`) and `dprove`. The check
passes only on the verdict line of a completed proof, so a time-out or a
crash fails it. `make equivalence` and `make equivalence-plant` belong to
neither CI nor the full runs, because they compare with one fixed release
and the FIFO's miter needs 8.5 GB of memory.

The results of `make equivalence` are given in Table 1. In every case
`&scorr` proved each latch of the new module equal to its counterpart,
which left an empty miter, and the closing combinational check found no
difference.

Table 1. Equivalence against v1.0, commit 63200e9 (trace FIFO) and ecde21e (decoder)

| Module          | Inputs | Latches in miter | AND nodes | Left by &scorr | Verdict       | Time    |
|-----------------|--------|------------------|-----------|----------------|---------------|---------|
| decoder_table   | 328    | 8,372            | 52,400    | none           | UNSATISFIABLE | 3 s     |
| decoder_walk    | 568    | 8,064            | 23,583    | none           | UNSATISFIABLE | 2 s     |
| trace_fifo      | 134    | 528,084          | 2,371,231 | none           | UNSATISFIABLE | 5 min   |

Yosys took 89 s and 8.5 GB of memory to build the FIFO's miter, and ABC
took 3 min 29 s to prove it. `dprove` alone was tried first. It had not
finished its sequential cleanup of the FIFO's miter after 6 minutes and was
stopped, so `&scorr` runs ahead of it.

## 3. Planted differences

`make equivalence-plant` runs the same check on three planted differences
and passes only if each is refuted. The stage register keeps its valid bit
through a job start (one edit of `decoder_stage`, seen by both decoder
modules), and the FIFO clears its fetched-word flag on `read_ready` instead
of when the word moves to the output. Table 2 gives the results.

Table 2. Planted differences

| Module        | Planted in      | Result                                            |
|---------------|-----------------|---------------------------------------------------|
| decoder_table | decoder_stage   | not equivalent, miter output asserted in frame 7  |
| decoder_walk  | decoder_stage   | not equivalent, miter output asserted in frame 7  |
| trace_fifo    | trace_fifo      | not equivalent, miter output asserted in frame 10 |

A first version of the check ran `dsec` on the miter alone. It reported the
planted table as equivalent, because `dsec` without a second file compares
the network with itself. The plant exposed this, and the check was changed
to `dprove`, which takes the miter as it is.

## 4. Benches and synthesis

The benches that cover the changed modules were run on the working tree of
ecde21e. Every one passed, as listed in Table 3.

Table 3. Benches on the cleaned-up RTL

| Target                                              | Result                                                                      |
|-----------------------------------------------------|-----------------------------------------------------------------------------|
| decoder-lint, decoder-front-lint, decoder-back-lint | clean                                                                       |
| core-lint, top-lint                                 | clean                                                                       |
| decoder-cases                                       | pass, six wrong expectations reported                                       |
| decoder-sim                                         | pass, 420 jobs in 63,768 cycles with mixed grants, 47 jobs with back grants |
| decoder-plant                                       | 4 of 4 caught, exit among them (planted in the exit table)                  |
| decoder-front-sim                                   | PASS front_bench on seeds 1 and 2                                           |
| decoder-front-plant                                 | 4 of 4 caught, stop among them (planted in the exit table)                  |
| decoder-back-sim                                    | pass on seeds 1, 2 and 3                                                    |
| verification-core                                   | all 10 scenarios pass                                                       |
| top-trace-sim                                       | PASS trace, FIFO full for 571 core cycles                                   |
| top-chip-sim                                        | PASS top                                                                    |
| system smoke test (`run_tests.sh ... smoke`)        | 1 passed, 0 failed                                                          |
| flow-selftest                                       | pass                                                                        |
| top-xprop, top-xprop-plant, top-xprop-unreset       | pass in Icarus on the whole chip, both planted unknowns reported            |
| ci-synth, ci-pins, ci-pack                          | pass, the reduced-effort netlist of the whole chip packs for the device     |

The decoder was synthesized out of context with `make decoder-synth`, and
the release RTL with the same command from an export of ce1ec3f, whose
decoder is that of run 17 in `runs/ooc-decoder`. The counts are compared in
Table 4. The flip-flops and block RAM tiles are the same. The logic is
proved unchanged, so the 39 LUT4 fewer lie in how synthesis maps it through
the new hierarchy, which was not traced further. The decoder was not placed
and routed again, so its 67 MHz margin was not measured on this RTL.

Table 4. Out-of-context decoder synthesis

| RTL                          | LUT4   | CCU2C | FF    | EBR (DP16KD) |
|------------------------------|--------|-------|-------|--------------|
| ce1ec3f, as run 17 (94fdc7b) | 26,672 | 2,204 | 6,985 | 16           |
| ecde21e                      | 26,633 | 2,204 | 6,985 | 16           |

## 5. Floorplan check

`flow/full_check.py` was run before and after the change on the four routed
seeds of `runs/full-bca1f23` (the release placement), read in place from the
project's cache. The summaries are identical, with host and sdram regions
met on every seed (seed 1: 8,053 host cells inside, 1,285 sdram cells inside and 18
outside, at most 10 tiles). The four planted faults of `full_check_plant.py`
were applied to copies of seed 1. They give the same output before and after,
and the region fault still fails:

    seed 1: host        0 inside  8053 outside, farthest 60 tiles  NOT APPLIED
    committed seed 1: FAIL; other seeds passing: none

`make full-check-plant` itself was not run, because the new `floorplan.py`
changes the key of the place-and-route stage and would route four seeds
again. The steps of that target were run by hand on the copied seed.

## 6. Not checked

The decoder's timing out of context and the full-size place and route were
not run on the new RTL. The equivalence check sets x constants to zero on
both sides, so it does not compare how the two versions propagate unknowns.
The trace FIFO and `hif_async_fifo` still share the pointer and
synchronizer structure, which this clean-up left alone.

## Decoder change withdrawn

The decoder's shared stage register was taken out again after release 1.1's
worktree was timed alone. With it, `make decoder-ooc` on 03903ea gave 65.30
and 66.80 MHz against the 67 MHz that the unit must reach, where the release
1.0 decoder gives 71.65 and 68.56 MHz on the same seeds. The worst path on
both seeds lies in the formation stage (front.formation, from the field
count through the preceding-match chain to ready_short and ready_long),
which the change did not touch. The logic was proved equal, so the loss comes
from a netlist that synthesis mapped differently (26,633 against 26,672
LUT4) and that the placer then laid out differently. The decoder RTL is again
that of release 1.0, `make decoder-ooc` gives 71.65 and 68.56 MHz once more,
and `make equivalence` now covers the trace FIFO alone. The repeated stage
register block in `decoder_table.sv` and `decoder_walk.sv` stays, and the
decoder's thin margin on its second seed is the real limit.

## Trace FIFO change withdrawn

The full-size run of b58978c, which carried the trace FIFO's single fetch
branch without the decoder change, missed clk_sys on the committed seed
(122.41 MHz, a trace writer path with one 4.17 ns net from (119,91) to
(88,39)) and on seed 3 (124.86 MHz, host registers), where run af67adb, the
same RTL but for that branch, met every clock on all four seeds
(`runs/full-b58978c`, `runs/full-af67adb`). The logic is proved equal, so the
loss is again a different netlist on a clock with little margin. The branch
was withdrawn, the RTL is that of af67adb, and the equivalence targets, which
would now compare the trace FIFO with itself, were removed. The region
check's distance helper in `flow/floorplan.py` stays; the pre-place code it
sits beside is unchanged.
