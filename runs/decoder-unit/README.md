# Decoder unit bench on the rebuilt decoder

The decoder unit bench was rewritten for the word-group decoder before its RTL
existed, and was first checked against the model alone: the directed streams
through the model and the port checks on a stand-in that follows the model's
schedule. The rebuilt decoder then passed every check on its first run, so
no fault was found in its RTL. Table 1 gives the last run, made from a clean
export of commit 48af88c with `make -k decoder-lint decoder-cases decoder-sim`,
then `decoder-plant decoder-long`, then the core targets.

Table 1. Results on 48af88c

| Test            | Target                  | Result                                                                 |
|-----------------|-------------------------|------------------------------------------------------------------------|
| lint            | decoder-lint            | clean                                                                  |
| case check      | decoder-cases           | pass, 337 jobs, every code, 2 credit stalls, 24 chains, out_last alone on 16 accepted jobs; 6 wrong expectations reported |
| port checks     | decoder-cases           | stand-in passes with back, random and mixed grants; 15 planted faults caught |
| unit bench      | decoder-sim             | pass, 420 jobs (325 accepted), 63,768 cycles, mixed grants; 47 jobs granted at once |
| long runs       | decoder-long            | pass, 1,293 jobs on each of back, random and mixed grants (302,933 to 314,037 cycles) |
| planted faults  | decoder-plant           | 4 of 4 caught                                                          |
| checker self-test | verification-checkers | pass, 21 planted faults each caught by its own check                   |
| core scenarios  | verification-core       | all 10 pass                                                            |
| core plants     | verification-core-plant | all 7 caught, L_AC among them                                          |

The lint, case check and unit bench took 30 s from the clean export, the model
library and the Verilator build included. The planted faults and the long
runs took 1 min 40 s, and the core targets 1 min.

The bench measures 7.794 bytes per decode cycle and 6.857 per occupied cycle
over the accepted jobs of decoder-sim, and the 36 short jobs at the
specification's shortest keep-pace lengths (630, 588 and 642 bytes, granted at
once) 6.139 bytes per occupied cycle:

    decoder bench: 420 jobs (325 accepted, 244 granted at the first ready cycle, 352 while the previous job was in the back end), 63768 cycles, 7.794 bytes per decode cycle, 6.857 bytes per occupied cycle, grants mixed, 0 failures
    decoder bench: 36 short jobs at the shortest keep-pace length, 6.139 bytes per occupied cycle

## Group credit

Commit bd8965c adds a tap on the symbol loop's credit hold, and the bench
requires the hold cycles of every accepted job to equal the model's credit
stalls. `make decoder-sim decoder-long decoder-plant` was run on that commit in
the working tree. Every job agrees with the model, and both credit-stall
streams are held 379 cycles:

    decoder bench: symbol loop held by the group credit in 126 accepted jobs, 11229 cycles in all
    decoder bench: symbol loop held by the group credit in 760 accepted jobs, 90819 cycles in all

The first line is decoder-sim with mixed grants, the second each of the three
long runs. The stand-in gains a sixteenth planted fault, one stall cycle
missing on the stalling streams, caught as "symbol loop held by the group
credit 378 cycles, model 379".

## Planted faults

Each fault is planted in a copy of the RTL, and the bench must fail. The
first lines of each failing run:

    FAIL cycle 642 job zlib_nine_bit: ready rose after end cycle 49, model 64
    decoder-plant: fault exit caught
    [0] %Error: decoder_loop.sv:146: Assertion failed in TOP.decoder_bench.dut.front.symbols.loop: decoder: group credit above 16
    decoder-plant: fault credit caught
    FAIL cycle 1220 job zlib_text_max: output differs from the model at byte 77 (4096 bytes, model 4096)
    decoder-plant: fault bypass caught
    FAIL cycle 22 job zlib_one_byte: ready rose after end cycle 20, model 21
    decoder-plant: fault ready caught

The credit fault stops the run at the RTL's own assertion. Built with
SYNTHESIS defined, which leaves the assertions out, the same copy failed the
bench's output checks first on cross_medium_33_to_63 at cycle 24,588
(out_position 567 where 182 was due) on 48af88c, and on bd8965c the credit
tap reports it first, at cycle 662 on zlib_nine_bit (9 hold cycles, model 8). The two decoder rows of the
planted-fault table were applied by `mutation/mutate.py run --only 5` and
`--only 6` and both were caught, and the unit bench alone fails on each
(row 5 with verdict code 0A on zlib_one_byte, row 6 with out_last in cycle 1
before any job).

## Not checked

The end cycle, decode cycles and bytes per copy cycle of a job that fails are
not compared with the model, because the model does not claim that timing.
The bench checks for such jobs only that out_last follows the end cycle by 4
cycles and the verdict follows out_last by 2, that a header failure ends in
cycle F, and that the output bytes and code are the model's. A probe build
of 48af88c found the decoder's end cycle equal to the model's on all 95
failing jobs of the case file and the model's own cases. The credit tap reads the loop's own
registers by hierarchical name, so a renamed loop signal stops the bench build
rather than the check.
