# zlib failing codes, the ADLER fault on every engine, three-word zlib ends

Three gaps in the zlib tests of release 2.0 were closed together. The core
reported ADLER (0F) for a zlib attempt whose output differed from staging,
the ADLER fault was only ever aimed at engine 0, and no run made a zlib job
end that takes three stream words. The runs below were made on branch
zlib-codes from main d0a4ce9, with the RTL of commit 0499551 and the
benches of commit 5cc3d8a, on a machine shared with other runs.

## Failing code of a zlib attempt

An output that differs from staging also fails the decoder's Adler-32
check, because the trailer holds the sum of the source. The tracker took the
decoder's code ahead of the compare, so a Huffman or matcher fault in a zlib
job was recorded as a checksum fault. The tracker now holds a verdict of
ADLER with a compare difference as MISMATCH (10), and does the same at the
resolve for a forced mismatch on a first attempt. ADLER is left only for an
output equal to staging. Every other decoder code keeps its place ahead of
the compare. The model's failing code follows the same rule, and its attempt
faults gain a stream bit flip.

The first form of the change tested the forced mismatch and the compare
together at the resolve. It gave the same records but put the rule behind
the associative match of the resolve, and yosys mapped the tracker to 9,277
LUT4. The compare part now sits on the verdict register, so only the forced
mismatch is tested at the resolve.

zlib_faults gains three episodes. A bit of the Deflate body is flipped where
the decoder accepts the stream with other bytes, so the decoder reports 0F
and the core 10. The same flip on the retry after a forced mismatch gives a
zlib stored record with codes 10 and 10, which table 4.1 of the test plan
listed as not written. The ADLER fault with a forced mismatch on the same
attempt gives 10. Every attempt of a directed episode now has its decoder
code and verdict cycle checked against the model's decode of the stream it
was handed, and every resolve is checked 3 cycles after its verdict, with
the expected code where the episode fixes it. Table 1 gives the attempts
of the zlib_faults episodes that fail on a zlib check. Each failing attempt
has the verdict cycle of the job's other attempt, whose decode passes.

Table 1. Directed zlib attempts in zlib_faults, seed 1

| Episode (job length)                        | Attempt | Decoder code | Resolved code | Verdict after start_valid |
|---------------------------------------------|---------|--------------|---------------|---------------------------|
| trailer flip (3,001)                        | first   | 0f           | 0f            | 434                       |
| trailer flip (3,001)                        | retry   | 00           | 00            | 434                       |
| stream flip, other output (2,800)           | first   | 0f           | 10            | 407                       |
| stream flip, other output (2,800)           | retry   | 00           | 00            | 407                       |
| mismatch then stream flip (2,000)           | retry   | 0f           | 10            | 299                       |
| slice sum and mismatch (1,800)              | first   | 0f           | 10            | 272                       |

A core copy with the release 2 rule (`make verification-core-adler-plant`)
fails zlib_faults on all three new episodes:

    zlib_faults: FAIL cycle 40254 job 30a71051: tracker resolved code 0f, expected 10
    zlib_faults: FAIL cycle 40256 job 30a71051: trace: retry code 15, expected 16
    zlib_faults: FAIL cycle 43845 job 30a71051: record word 2, header first code (byte 16): got 0f, expected 10 (record of 2008 bytes)
    zlib_faults: FAIL cycle 49269 job d66f99a0: record word 2, header second code (byte 17): got 0f, expected 10 (record of 2048 bytes)

## ADLER fault on every engine

The dispatcher gives a job to the lowest engine with a free input half and
no first attempt waiting to start. The new scenario zlib_engines holds each
engine below the target with a 4 KB raw job and a 64-byte raw job behind
it, and the zlib job then starts on the target engine. Its first run put the
64-byte job on the next engine, because the dispatcher takes the next header
in the cycle after the last word, before the 4 KB job has started. The short
job now waits 16 cycles. The bench checks that the faulted job's first
attempt ran on the engine that FAULT_ENGINE names. The engines are taken in
the order 5, 2, 4, 1, 3, 0, so that every bit of FAULT_ENGINE rises and
falls. Each zlib job fails with 0F, its retry on another engine passes, and
its record of type 04 is bit-exact with the model.

## Three-word zlib end

A zlib end takes three words only at 97 or 98 bits, which needs 62 or 63
bits waiting in the packer and a final match of 27 or 28 bits. The engine
bench's zlib case and the core's zlib_edges now send jobs built for it: a
literal prefix of 2,100 to 3,800 bytes below 144, tuned with literals from
144 up, and a copy of its first 131 to 257 bytes. The coder's three-word end
was moved to a line of its own. yosys `equiv_make`, `equiv_simple -seq 2`
and `equiv_induct` proved the new coder equal to the old (1,028 equivalence
cells proven), and a copy with 96 changed to 95 left one unproven. The
engine bench checks every job end's word count against the model, and the
zlib case must give exactly the three-word ends that its jobs predict.

Table 2 gives the coverage points of these lines from `make coverage-engine`
and `make coverage-core-zlib`, merged with verilator_coverage. The core
figures are those of its 15 zlib runs (the CI scenarios with mixed formats,
zlib_edges, zlib_faults and zlib_engines). In those runs alone the core
reaches every procedural line of engine_coder.sv (181 of 181) and 3,055 of
its 3,172 lines in all (96.3%). Bit 2 of queue_kept toggles in the engine
bench only, so the two benches together toggle every bit of it both ways.

Table 2. Coverage points of the three-word end and of FAULT_ENGINE

| Point                                   | Before (runs/coverage)   | Engine bench | Core zlib runs       |
|-----------------------------------------|--------------------------|--------------|----------------------|
| engine_coder.sv lines 286 and 287       | folded into one line     | 3 hits       | 2 hits, engine 0     |
| queue_kept bit 1, each way              | never toggled            | 3            | 2, engine 0          |
| register_file.sv fault_adler_engine     | only 0 written           | not compiled | every bit, each way 2 |

## Checks run

Table 3 gives every check run on the branch and its result.

Table 3. Checks on zlib-codes

| Target                          | Result                                                                     |
|---------------------------------|----------------------------------------------------------------------------|
| model-test                      | 4,532 checks, 0 failed                                                     |
| model-test-plant                | 37 plants, each caught (three new)                                         |
| verification-checkers           | clean stand-in passes, 28 planted faults caught (three new)                |
| verification-core               | 12 of 12 scenarios pass                                                    |
| verification-core-zlib          | 15 of 15 pass, 396 records inflated, 0 failures (353 before)               |
| verification-core-plant         | 7 of 7 caught                                                              |
| verification-core-zlib-plant    | record and ends plants caught                                              |
| verification-core-adler-plant   | caught, the release 2 rule fails zlib_faults                               |
| zlib scenarios and faults       | pass with mixed formats on seeds 2 to 9 (32 runs)                          |
| engine-test                     | 9 cases pass, zlib case ends 29, 3, 18 and 3 of 0 to 3 words               |
| engine-test-plant               | five plants caught, the two-word end by the end-word check and the count   |
| engine-test-x                   | FPGA cell library run cycle-identical to the ASIC run                      |
| decoder-sim, decoder-zlib-sim   | pass, decoder RTL unchanged                                                |
| core-control, core-smoke        | pass                                                                       |
| core-lint, core-lint-units      | clean                                                                      |
| core-boundary                   | 14 record ports from flip-flops                                            |
| verification-cells              | 15,777 cycles, 29 outputs, 40 records equal on both libraries              |
| verification-xprop              | 4 records, 0 unknown control values                                        |
| docs-check                      | 5 documents render, 70 tables in 18 sections                               |
| mutation-run                    | 9 of 9 checks pass unmutated (185 s), rows 1 to 11 caught, row 7 equivalent, 6 min 38 s |

Row 2 of the planted-fault table (engine_matcher.sv) is now reported first
by the engine bench's end-word check (`job 0 ends in 1 words,
verify_model::end_words gives 2`). Rows 10 and 11 are on lines that this
change did not touch (decoder_fetch.sv line 208 and decoder_adler.sv line
192) and are caught by decoder-zlib-sim as before.

The tracker alone (`make core-ooc-tracker`, seeds 1 to 3 at 67 MHz) and the
CI synthesis packed for the device (`make ci-synth ci-pack`) were run on
main's sources, exported with git archive, and on the branch. Table 4 gives
the figures.

Table 4. Logic cells and timing, main and zlib-codes

| Figure                                  | main d0a4ce9            | zlib-codes              |
|-----------------------------------------|-------------------------|-------------------------|
| Tracker LUT4 (yosys)                    | 9,130                   | 9,071                   |
| Tracker TRELLIS_COMB, seed 1            | 9,190                   | 9,131                   |
| Tracker routed, seeds 1, 2, 3           | 80.55, 74.69, 74.09 MHz | 77.71, 78.76, 78.49 MHz |
| CI synthesis TRELLIS_COMB               | 75,967                  | 75,741                  |
| CI synthesis TRELLIS_FF                 | 34,627                  | 34,627                  |

The rule itself is a compare with 0F and an 8-bit select on the verdict
register, and one more term of the select at the resolve.
The fall of 226 cells in the CI synthesis and of 59 LUT4 in the tracker is
the mapping's own spread, since the first form of the same rule mapped the
tracker to 9,277 LUT4 and the device to 75,869.

## Clean clone

`make -k -j4 test`, as .ci/run calls it, passed all 108 checks from a clean
clone of commit f3003ee with an empty build folder, in 18 min 52 s while
other runs kept the machine's load between 15 and 24. The chip tests
(system-sim and system-zlib among them) passed there on the changed RTL, and
its CI synthesis packed the same 75,741 TRELLIS_COMB.

## Not run

The full place and route (`make full-run`) and the long chip runs were not
made. No chip test arms the ADLER fault, and their faults (stored parity and
MISMATCH without a decoder code) resolve as before. The whole coverage
record (`make coverage-all`) was not rebuilt, so the figures above come from
the engine and core coverage runs alone.
