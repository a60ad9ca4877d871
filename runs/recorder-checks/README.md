# Recorder checks: coverage, netlist BUILD_ID and planted faults

The boundary recorder, the run restart and BUILD_ID were checked with the
whole-RTL coverage run, the netlist bench and the planted faults of CI. Each
of the first two failed on main as merged, and two of the failures came from
the trace bench, whose random draws differ between Icarus and Verilator. The
runs below were made on main at 9f4e816 with the changes of this record,
unless another commit is named, on a machine shared with other work (load 12
to 17 on 15 cores).

## Coverage on main

make coverage-all stopped at two places on main. The trace bench did not
build in Verilator 5.046, which refuses an increment inside a condition
(`shown++ < 5` in tb_trace.sv), and the coverage run of the core smoke bench
checked the smoke dumps without the error records that the smoke bench has
expected since its even corruption case:

    %Error-UNSUPPORTED: tb/unit/top/tb_trace.sv:414:33: Unsupported: Incrementation in this context.
    ERROR job 16: error record, code 21

The increment now stands on its own line, and coverage-units takes the
expectations of core-smoke from core.mk. The trace bench then failed its own
checks under Verilator, whose random stream differs from Icarus's. In the
sparse window two grants came a few cycles apart and the second found its
place full, a spacing that table 16.3 of the specification rules out (23
cycles), so the drop was the bench's fault. The sparse windows now keep
grants and retries to that spacing.

## A full region with a result port span open

With the spacing kept, both simulators failed the window that fills the
region. The region filled while a result port span was open. The event that
found the region full was at cycle 14048, its records-dropped record took
the last place and was written at once, and the span that had opened at
14045 was dropped at its end, 31 cycles later, when it could no longer
change the record. A replay of that window would take every record before
14048 as complete, while the result port's record for cycles 14045 to 14047
is missing.

    CHECK FAILED tb 653220000: region filled: first records-dropped record names cycle 14048, the first event missing is of cycle 14045

Trace capture now holds a records-dropped record until the span that was
open at its first drop has closed (drop_waits). The span's record is then
written ahead of it, or the dropped span gives it the span's first cycle, as
the existing rule for a dropped span already did while the record was held.
Section 16 of the specification states the wait and its bound of 41 cycles.
The plant wait of top-trace-plant removes it and must fail on the line
above.

| Run                               | Before                                  | After                         |
|-----------------------------------|-----------------------------------------|-------------------------------|
| coverage-trace build              | Verilator error at tb_trace.sv:414      | builds                        |
| coverage-trace, Verilator stream  | 2 testbench errors, record at 2883 lost | 0 testbench errors            |
| top-trace-sim, sparse spacing kept| FAIL, region names 14048, missing 14045 | PASS, region names 14045      |
| top-trace-plant                   | 10 of 10 caught                         | 11 of 11 caught (wait added)  |
| trace_capture out of context      | 80.40 and 84.39 MHz, 770 TRELLIS_COMB   | 75.41 and 82.84 MHz, 796      |
| ci-pack, whole design             | 76,376 TRELLIS_COMB                     | 76,410 TRELLIS_COMB           |

The skid plant of top-trace-plant is caught on a missing record of the
sparse window instead of the write address check, because the bench's
random stream changed with the spacing. make coverage-all then passed with
95.7% of 5,277 lines (runs/coverage).

## Netlist bench and BUILD_ID

The netlist bench did not build on main, because the trace tests read the
boundary records that only the RTL build of the chip bench collects:

    %Error: tb/top/top_tests.svh:382:22: Can't find definition of scope/variable: 'boundary_record'

The trace and run_restart tests are now left out of the netlist build.
system-netlist-build-id starts the netlist bench with +host_socket, reads
the status through the sim transport with talavera-host, and requires the
BUILD_ID line to be make's RTL_KEY. A synthesized netlist has no parameters,
so the key can only come from the synthesis script's -G BUILD_ID. The same
compare against the key with bit 0 inverted must fail.

    BUILD_ID         c646505cc9416f18
    STATUS PASSED: SYS_ID 54560100, CORE_ID 54560001, 28 requests, 1 resent
    system-netlist-build-id: BUILD_ID c646505cc9416f18 read from the netlist, c646505cc9416f19 refused

The target took 25 min 16 s, of which synthesis was about 7 minutes, the
Verilator build of the netlist bench about 17 and the status command 7 s
(89 us simulated). system-netlist-plant then ran the netlist smoke tests
(smoke and zlib_smoke, 9 s each) and caught both changed records, in 28 s
with the bench built. The compare was also run by hand on the status of the
RTL chip bench of coverage-all, which is built without BUILD_ID: it read
0000000000000000 and the compare against the RTL key exited 1.

## Planted faults

Rows 12 to 14 of mutation/table.tsv were drawn from the recorder files with
top-trace-sim and system-sim as their checks. Row 12, in the trace FIFO, was
caught by both. Row 13, the writer's discard count, passed both and is
listed as equivalent, because the discard state is never entered while
trace capture counts the region's places. Row 14, the priority chain of the
record choice, was caught by top-trace-sim alone, because the chip tests
never hold two records at once. The test plan gives the draws and every
verdict.

make mutation-run at 09ca1d0 caught every row that is not equivalent in
638 s, against 305 s before the recorder rows. The checks without a fault
took 437 s, system-sim 262 s of them:

    unmutated top-trace-sim: passed (12 s)
    unmutated system-sim: passed (262 s)
    row 12: rtl/top/trace_fifo.sv:112 unequal-to-equal: caught (19 s)
        top-trace-sim: caught (19 s): CHECK FAILED sdram 11180000: write data not driven
    row 14: rtl/top/trace_capture.sv:373 or-to-and: caught (23 s)
        top-trace-sim: caught (23 s): CHECK FAILED tb 1132036000: sparse, restart with records in the FIFO: record 12@936:d91315f7000000ad33 not expected

## Not run

The chip was not placed and routed with these changes, and make test was not
run as a whole or from a clean clone. top-trace-ooc ran two seeds only. The
missing-input check of make coverage-report was not tried again. The chip
bench of coverage-all is built without BUILD_ID, so its window start records
carry 0 there. system-reset-record-plant, which gives trace capture the
synchronizer's output in place of the hold flop, was caught on run_restart
in 4 min 5 s (TRACE CHECK FAILED: record 14@0:000000000000000000 not given
by the core boundary).
