# zlib jobs in the library comparison, the four-state runs and the netlist

The library comparison, the two four-state runs and the netlist smoke test
sent raw jobs only, so none of them reached the Adler-32 units, the packer's
header and trailer or the decoder's zlib checks. Each now sends raw and zlib
jobs and checks the record type of every job. A row of the planted-fault
table was drawn in the zlib logic. The RTL is main's (2b55574) and was not
changed. The runs were made from this branch at commits c523965 (core
benches), dc98a0c (chip benches and netlist) and 986f9b1 (planted fault).

## Changes

The core bench (tb/cells/cells_bench.sv) sends the odd jobs of the first
twelve as zlib, then the even jobs of the next twelve, so each length and
class of its cycle of twelve goes out in both formats. With +check_records
it matches every record to its job by identifier and requires type 01 or 02
for a raw job and 04 or 05 for a zlib job, the job's length, n + 5 or n + 11
payload bytes for a stored record, and at least one record of each of the
types 01, 02, 04 and 05. Every record word is also checked for unknown
values in Icarus. The chip four-state bench (tb/top/tb_xprop.sv) sends four
jobs instead of three, 600 bytes of text as raw and as zlib and one byte as
zlib and as raw, and requires types 01, 04, 05 and 02. The chip bench has a
new test, zlib_smoke, with eight jobs of both formats, and system-netlist
runs it beside smoke.

## Commands

    make verification-cells verification-cells-plant
    make verification-xprop verification-xprop-plant verification-xprop-selftest
    make top-xprop top-xprop-plant top-xprop-unreset
    make system-zlib system-zlib-plant system-plant
    make system-netlist system-netlist-plant          # outside CI
    python3 mutation/mutate.py draw --count 1 --seed 2 --pool adler32_
    python3 mutation/mutate.py run --only 9
    make -j4 test

## Results

Table 1 compares the checks on main with the same checks on this branch.

Table 1. Before and after

| Check | main 2b55574 | This branch |
|---|---|---|
| verification-cells | 40 raw jobs, 19,136 cycles, types not checked | 40 jobs, 20 of them zlib, 15,777 cycles equal on both libraries; types 01 14, 02 6, 04 14, 05 6, 0 wrong |
| verification-xprop | 4 raw records, 0 unknown control values | 4 records of types 01, 02, 04 and 05, 0 unknown control values or record words |
| top-xprop | 3 raw records, 0 unknown in 8,535 clk_sys cycles | 4 records of types 01, 04, 05 and 02, 0 unknown in 8,520 cycles |
| system-zlib | zlib_mix, zlib_line_rate | zlib_smoke (types 01 1, 02 1, 04 2, 05 4), zlib_mix (36 records), zlib_line_rate (118.66 MB/s) |
| system-netlist (outside CI) | smoke | smoke and zlib_smoke, both pass |
| mutation-run | rows 1, 2, 4, 5, 6, 8 caught | rows 1, 2, 4, 5, 6, 8, 9 caught |

The shorter comparison run is a scheduling difference of the job mix. With
every job raw (the bench's +plant_format), job 39, 4096 bytes, is loaded on
engine 4 behind job 35 and its record leaves at cycle 19,103. In the mixed
run it is loaded on engine 0 and leaves at cycle 15,744.

    cells_bench: 40 of 40 records in 15777 cycles, 0 unknown values (8 controls: ...; res_data of record words)
    cells_bench: record types 01 14, 02 6, 03 0, 04 14, 05 6, 0 wrong
    compare: 15777 cycles, 29 outputs, 40 records: PASS
    tb_xprop: record types 01 1, 02 1, 03 0, 04 1, 05 1
    tb_xprop: 106765 samples in 8520 clk_sys cycles after reset, 0 unknown

## Netlist

Synthesis of verify_top with tb/top/netlist.tcl took 4 minutes 42 seconds
(64,600 LUT4, 4,001 CCU2C, 34,666 TRELLIS_FF, 136 DP16KD, 355
TRELLIS_DPR16X4). make system-netlist then took 935 seconds, most of it the
Verilator build of the netlist bench, and both tests passed. Both ran with
the SDRAM model's board figures, and the turnaround check saw no conflict.

    PASS smoke (12 s)
    PASS zlib_smoke (10 s)
    [134311000] record types 01 1, 02 1, 03 0, 04 2, 05 4
    sdram: DQ turnaround, FPGA drives 4500 ps at least after the device releases, device 45900 ps after the FPGA, 0 conflicts

system-netlist-plant then failed each test on its changed record byte.

    RECORD CHECK FAILED: job 00000101: byte 40 is cf, model ce (type 1, stream offset 272)
    RECORD CHECK FAILED: job 00000102: byte 40 is 1d, model 1c (type 5, stream offset 168)

## Planted faults

Table 2 gives what each new plant caught.

Table 2. Plants of the changed checks

| Target | Plant | Caught as |
|---|---|---|
| verification-cells-plant | the 4 jobs sent without job_data[48] | `FAIL record of job 1: type 01 for a zlib job`, no record of type 04 or 05 |
| verification-xprop-plant | an unknown in the first record word from cycle 64 | `xcheck: FAIL cycle 71: res_data is 000000001d06061X in record word 6 (planted)`, the trailer word of job 1's zlib stored record |
| top-xprop-plant | the jobs sent without the ZLIB flag | `record of job 2 has type 01, expected 04` and job 3 type 02 for 05 |
| system-zlib-plant | one byte of the second zlib_smoke record changed | `RECORD CHECK FAILED: job 00000102: byte 40 ... (type 5, ...)` |
| system-netlist-plant | the same on the netlist | the same line |

The draw got a zlib pool of its own (decoder_adler.sv, result_slice.sv and
the adler32 units) whose check is adler32-test, decoder-zlib-sim and
verification-core-zlib, and decoder_adler.sv left the decoder pool, whose
check lacks the zlib runs. Seed 2 drew row 9, adler32_byte.sv line 30 with
plus-to-minus, so B takes away the new A of each byte. It is not
equivalent. adler32-test reports every job of the byte unit and
verification-core-zlib fails every engine-made zlib stream with ADLER (0F)
in the decoder. decoder-zlib-sim passes, because the decoder uses
adler32_word only.

    ERROR byte unit, job 0 of 4096 bytes: fef9f0e2, expected 8161f0e2
    lengths: FAIL cycle 429 job 00000000: decoder code 0f for the job granted at 377 (length 129)
    row 9: rtl/core/adler32_byte.sv:30 plus-to-minus: caught by adler32-test decoder-zlib-sim verification-core-zlib

## CI time

make -k -j4 test passed all 107 targets in 864 seconds (14.4 minutes) on a
clean clone of commit 83fea09 with an empty build folder, and in 771
seconds in the branch's worktree with some builds already made. The
row 9 check alone took 94 seconds in mutation-run.

## Not checked

The record plant of the chip bench wrote past the end of a 40-byte record
(a one-byte raw stored record) before this branch, and now flips its last
byte. The four-state runs check the boundary and the pins only, so an
unknown inside the zlib logic that never reaches a record word or a pin is
not found. The cell comparison runs with every flop starting at zero on
both libraries. adler32-test reads its cases from build/adler32 whatever
BUILD is set to, so it fails when BUILD points elsewhere. The status table
of the README still gives the comparison's raw-only figures, since the
README was not edited here.
