# zlib tests before the zlib RTL

The tests of zlib framing were written from the specification's zlib,
decoder, record and tracker sections and the core and host interfaces, with
the model's zlib framing for the expected records and schedules. No zlib RTL
was on main or on its branches while they were written, so they were run on
a local merge of main (13b01aa) with the model branch (343e097) and the test
branch, commit edfcacc. Every check that needs no zlib RTL passes there, and
every check of the RTL fails on main's RTL, which ignores the format bit. That
failure is the bad input that each RTL-facing check was seen to reject.

## What was run

The checks against the model and the stand-ins are in CI. The decoder's zlib
cases give every code of the zlib section, and the four planted expectations
and the four planted zlib faults of the stand-in are each reported.

    decoder cases: zlib codes 00:136 02:1 05:1 07:1 08:1 09:1 0a:14 0b:15 0c:17 0d:2 0e:10 0f:13, trailer offsets 0:18 1:21 2:25 3:11 4:20 5:13 6:15 7:13, multiples of 8 alone 6 and with the last bytes 26, at once zlib after raw 7 and raw after zlib 7
    selftest: caught zlib verdicts at COMPARE_LATENCY after out_last  cycle 30 job zlib_header_good: verdict 2 cycles after out_last, 11 for a zlib job
    selftest: caught Adler-32 difference reported as OK               cycle 5549 job zlib_adler_byte_0_01: verdict code 0, model 15
    inflate_records: 22 records (type 01: 7, type 02: 9, type 03: 1, type 04: 3, type 05: 2), 0 failures
    inflate plant: caught, inflate_records: FAIL ... type 04: zlib: Error -3 while decompressing data: incorrect data check

Every expected code in the zlib cases was derived from the zlib rules
(FCHECK, then FDICT, then any header but 78 01, the Deflate checks, then
ADLER) and agreed with the model's on the first run. The first search for
a 4088-byte stream with out_last alone found none, because every copy cycle
after a 6-byte first cycle ended 2 bytes short of the last cycle that the
third-group construction needs. A match in word 0 now fills the first copy
cycle, and all six streams at 4088 and 4096 bytes end alone in the model.

## Results

Table 1 gives each target on edfcacc. The raw runs are the same targets
with the test changes in place, and they give the figures of main.

Table 1. Results on edfcacc (main 13b01aa, model 343e097)

| Target                       | In CI | Main's RTL, raw jobs          | zlib jobs                                                    |
|------------------------------|-------|-------------------------------|--------------------------------------------------------------|
| decoder-cases                | yes   | pass, 6 planted caught        |                                                              |
| decoder-zlib-cases           | yes   |                               | pass, 228 jobs, 4 planted expectations and 20 stand-in faults caught |
| decoder-sim                  | yes   | pass (raw cases, 47 and 420 jobs) |                                                          |
| decoder-zlib-sim             | no    |                               | fails: 255 zlib jobs of 281 decoded as raw, 248 of them code 01 |
| verification-checkers        | yes   | pass, 25 planted caught       | 4 of the 25 are zlib faults                                  |
| verification-zlib-records    | yes   |                               | pass, 5 zlib records inflated, flipped bit caught            |
| verification-core            | yes   | 11 of 11 pass                 |                                                              |
| verification-core-plant      | yes   | 7 of 7 caught                 |                                                              |
| verification-core-zlib       | no    |                               | fails, 13 of 13 scenarios: records of zlib jobs typed 01 and 02 |
| system-checkers              | yes   | pass                          | clean zlib records pass, a changed byte caught               |
| system-sim (smoke, line_rate)| yes   | pass                          |                                                              |
| system-zlib                  | no    |                               | fails: zlib_mix and zlib_line_rate get 4136-byte raw records |

## On the zlib RTL

The decoder RTL (branch zlib-rtl-decoder, da41baf) and the RTL outside the
decoder (zlib-rtl-core, de1a47e) were then merged locally as well. The only
conflict was the decoder's start_zlib in verify_core, tied low on the
decoder branch and driven on the other, where the driven one was kept. The
decoder bench passed on the decoder RTL alone (90eeb22), and the core and
chip benches on the merge of both (25f570a, tests at b335c22).

    decoder bench: 255 zlib verdicts, codes 00:157 02:2 05:1 07:2 08:2 09:2 0a:20 0b:17 0c:20 0d:3 0e:14 0f:15, 25 grants at once to the other format
    zlib_faults: 10 zlib verdicts, 4 zlib stream records, 2 zlib stored records
    inflate_records: 329 records (type 01: 72, type 02: 39, type 03: 5, type 04: 126, type 05: 87), 0 failures
    line rate: 20 jobs after 4 in 690.4 us, jobs 118.66 MB/s, results 116.08 MB/s

The first core run on the RTL failed zlib_faults only, on two jobs that "never
decoded without error". Those are the two episodes in which both attempts
fail in the decoder by design, so the bench's rule was wrong, not the RTL.
The rule now leaves out a stored fallback whose first code is the decoder's,
and zlib_faults passes with every record equal to the model's.

Table 2. Results on the zlib RTL

| Target                        | Before (main's RTL)                    | After (zlib RTL)                                   |
|-------------------------------|----------------------------------------|----------------------------------------------------|
| decoder-zlib-sim              | fails, 255 zlib jobs decoded as raw    | pass, 281 and 47 jobs, every zlib code              |
| verification-core (raw)       | 11 of 11 pass                          | 11 of 11 pass                                      |
| verification-core-zlib        | 13 of 13 fail                          | 13 of 13 pass, 329 records inflated                |
| verification-core-zlib-plant  | not run                                | caught                                             |
| system-zlib                   | 2 of 2 fail                            | 2 of 2 pass; zlib_line_rate jobs 118.66 MB/s        |
| system-sim smoke, line_rate   | pass                                   | pass                                               |

The zlib rates were run first with 64 corpus blocks and 128 short jobs per
set, then at full length (`make verification-core-full-zlib`, 256 blocks and
512 short jobs, 43 s on 25f570a). Table 3 gives the full-length figures.
Every set holds 6 B/cycle at the core with no lost cycle, and the decoder's
bytes over its occupancy equal the model's on every decoded set, which are
the figures of table 15.8 of the specification. Random blocks are all stored.

Table 3. zlib rates, full length, 25f570a

| Set                   | Jobs | Core B/cycle | Lost cycles | Decoder B/cycle | Model  |
|-----------------------|------|--------------|-------------|-----------------|--------|
| text                  | 256  | 6.0000       | 0           | 7.2022          | 7.2022 |
| repetitive            | 256  | 6.0000       | 0           | 7.6205          | 7.6205 |
| random                | 256  | 6.0000       | 0           | stored          | stored |
| mix                   | 256  | 6.0000       | 0           | 7.3963          | 7.3963 |
| short text, 636 B     | 512  | 6.0000       | 0           | 6.1196          | 6.1196 |
| short repetitive, 588 | 512  | 6.0000       | 0           | 6.0950          | 6.0950 |
| short mix, 642 B      | 512  | 6.0001       | 0           | 6.1689          | 6.1689 |

## Not run or not met

The zlib line rate was measured over 24 jobs, and the 300-job run
(system-zlib-long) and decoder-zlib-long were not run. The raw rates were
not rerun on the zlib RTL, so "raw figures unchanged" rests on the 11 raw CI
scenarios and line_rate passing. No planted fault was drawn in the zlib
logic, since mutation/mutate.py draws from RTL on main and that RTL is not
there yet.

A retry cannot be made to fail on a MISMATCH, which fails first attempts
only, so the failing retry is a trailer flip and gives 0F twice. The merge
of the model branch into main conflicts in core_schedule.cpp,
plant_tests.sh, the zlib section and the test plan; in the local merge both
sides were kept, and model-test-plant then failed because a plant of main's
core_schedule.cpp no longer applies. Every other target of make test passed
on edfcacc. The test branch builds only with the model's zlib API, so it
needs the model branch on main first.
