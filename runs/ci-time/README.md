# CI time: the chip bench's build and the planted-fault run

The clean-clone CI of f673b58 took 52 min 23 s, against 19 min 15 s at
75fc2f1. To find where the time went, `make -k -j4 test` was run on a clean
clone of 354c8ca (f673b58 with README changes only) with `recipe_timer.sh`
as make's shell, which logs every recipe line with its target, start and
duration. `summarize.py` adds the lines up per target. The runs used a
first form of the timer that wrote the same fields.

## Cause

Two targets ran past every other. Every other target had ended by 1,573 s.

| Target | Start (s) | End (s) | Busy (s) |
|---|---|---|---|
| mutation-run | 437 | 3,061 | 2,624 |
| system-build | 240 | 1,264 | 1,024 |

The chip bench's build was slow because of one C++ function. Verilator
inlines every task a process calls into that process's function, and every
test was called from the bench's one initial block. That coroutine had grown
to 139,187 lines, against 87,890 at 75fc2f1, with the chip tests added
since (the register requests alone are inlined about 200 times). g++ -O1
took 995 s on its file, and its build of the whole bench took 1,024 s.
With `-ftime-report` the file took 1,095 s alone, 802 s (74%) of it in
tree SSA incremental, so the time grows much faster than the function's
size. system-build at 75fc2f1, run again in a worktree of its own, took
349 s.

mutation-run builds the chip bench twice, in copies with empty build
folders. Every check that the table names ran once without a fault before
the first row, system-sim among them (1,128 s). Row 12 lies in the trace
FIFO's registered compare, and its fault stops the trace bench at once on
the compare's simulation-only check:

    FATAL: rtl/top/trace_fifo.sv:171: trace_fifo: registered compare differs from the pointer compare

mutate.py read no such line for top-trace-sim, so the check counted as one
that could not run, and the row waited for system-sim (1,037 s).

## Fix

- a498231: each test of the chip bench is forked, so each is a function
  of its own (the largest has 15,635 lines). The same Verilator build took
  129 s by hand. The 22 tests of system-sim and system-zlib wrote the same
  logs as before, line for line, apart from the simulator's wall and CPU
  times.
- 6ae71d2: top-trace-sim prints the FATAL lines of its log, and mutate.py
  counts them as its reports. Each check now runs without a fault just
  before its first verdict on a row, so a check that no row reaches is not
  run. top-trace-sim reports rows 12 and 14, and system-sim is run by
  mutation-run only with `--every-check`. It still runs in CI as its own
  target.

## Figures

Clean clones, `make -k -j4 test`, with no other run on the machine apart
from three runs of mutate.py on row 12, each under a minute, beside the
timed run before the fix:

| | 354c8ca (before) | 6ae71d2 (after) |
|---|---|---|
| CI through `.ci/run` | 52 min 23 s (f673b58) | 21 min 38 s |
| CI with the timer | 3,061 s | 1,262 s |
| Recipe time of the top make | 7,386 s | 4,412 s |
| system-build | 1,024 s | 126 s |
| mutation-run | 2,624 s | 564 s |
| system-sim without a fault in mutation-run | 1,128 s | not run |
| Row 12 | 1,037 s (system-sim) | 0 s (top-trace-sim) |

After the fix the last target to end was core-smoke-plant (1,130 s to
1,262 s). The recipe time spread over four jobs is 1,103 s, so the rest of
the 1,262 s is the order in which make starts the targets. The smoke bench
was built by 92 s, but make started core-smoke at 974 s and its plant
after it.

With `--every-check` at 6ae71d2, mutation-run caught every row in 1,561 s.
system-sim took 210 s without a fault, reported row 12 on the same compare
check in 128 s and passed on row 14, as before. `make system-netlist`, whose
bench holds the same tests, passed smoke and zlib_smoke in 1,455 s beside
that run, 17 minutes of it the netlist bench's build. On 8cb6f80,
`make system-long system-zlib-long` passed parity_abort, line_rate_long and
zlib_line_rate_long in 355 s, and their logs are the same, line for line
apart from the simulator's wall and CPU times, as those of the sign-off of
84b9e10, whose RTL is the same. The clean-clone CI of 8cb6f80, whose
changes since 6ae71d2 are in the documents only, passed all 122 checks in
20 min 40 s with those two targets running beside it for 355 s.

## Not checked

The 75fc2f1 build ran beside the `-ftime-report` compile, so its 349 s is
for a machine with one other compile. The raw recipe log of the run before the fix was not
kept, and the table above gives the figures read from it during the work.
