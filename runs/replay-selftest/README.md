# Replay self-test on generated windows

Until the chip's boundary recorder lands, replay is checked against windows
that replay-generate writes without the chip. The generator runs verify_core
on the FPGA cell library, as the board does, and drives it through models of
the host interface's job buffer, the register bridge with the top level's
range gate, the result FIFO's drain and the core hold flop. Its recorder
takes every record from the core's ports and taps as section 16 of the
specification gives them, and its log holds the jobs and the records that
reach the ring. talavera-replay runs the core on the ASIC library, the
core's own simulation, so each agreement also compares the two libraries.
The window (tests/cases/replay/window.def) follows a run of 10 jobs and a
run restart, so the generator's memories hold that run's data at the window
start and the replay's do not.

## Results

`make replay-selftest` after the merge of the revised sections 16 to 18:

    replay-generate: window of run 1, 27658 cycles, 826 records: GRANT 40 COMPLETION 55 RETRY 3 WINDOW_START 1 JOB 68 REGISTER 15 RESULT_PORT 641 CORE_RESET 3
    replay-generate: 54 jobs logged, 54 records logged (1 flushed by a core reset, 0 aborted), 1 core resets alone, 16 register accesses (1 answered with csr_error), 13 jobs sent again after a core reset
    plant window: REPLAY AGREES: window of 27664 cycles, 40 grants, 55 completions, 3 retries, 55 record ends, 54 records, 0 log records after the window
    plant ready_flipped: REPLAY DIFFERS at cycle 14378: record end, board 1, replay 0
    plant log_byte: REPLAY DIFFERS at cycle 14378: record 27 (log line 89, job 4a0b3224) byte 40, board e2, replay b8
    plant flushed_last: REPLAY AGREES: window of 27664 cycles, 40 grants, 55 completions, 3 retries, 55 record ends, 53 records, 0 log records after the window
    plant flushed_not_last: REPLAY DIFFERS at cycle 10005: record 15 (log line 66, job 4a06404c) byte 3, board 81, replay 04
    plant trace_build_id: REPLAY REFUSED: the window start record carries BUILD_ID bits 31:0 19e1221b, and this replay is built from RTL 7fd239d619e0221b
    selftest: 41 passed, 0 failed
    replay self-test: driver rejects 3 wrong expectations
    replay self-test: generator plant caught, replay-generate: record ending in core cycle 13239 fails: job 4a18a73a: stream does not inflate to the job (code 00)

The register access to word 0x40, which the top level answers itself, leaves
no REGISTER record, so 16 accesses give 15 records. flushed_last removes
from the log the last record sent before the core reset that the log still
held, and the replay drops it with the one the reset flushed. flushed_not_last
removes the one before it, which a later record in the log shows was not
flushed.

The three retries of the window are a stream flip (code 06), an ADLER fault
on engine 4 (0F) and a MISMATCH (10). The main window replayed in agreement
with replay seeds 1 to 10, each with the memories as the cell models start
them and with every memory array filled from the seed (96 on the ASIC
library), and the windows that the generator wrote with plan seeds 2 to 8
replayed in agreement with filled memories. A replay built on the FPGA
library (REPLAY_CELLS=fpga) agrees on the window too.

`make replay-memory-plant`, outside CI, builds a copy of the core whose
matcher drops the test that a head table candidate lies below the current
position, so the matcher compares the job with history left by earlier
jobs:

    replay memory plant: caught, REPLAY DIFFERS at cycle 1575: completion, board none, replay job 4a194575 code 00

## Reset before cycle 0

The first window opened by the chip reset did not replay. Its first record
after the window start was a grant of no job in cycle 0, which the
generator's own core had produced. A unit's reset stage that starts low from
its random value gives the unit no falling reset edge in simulation, so its
flops keep their random values until the first clock edge. The main window
hid this, because the generator held the core in reset for nine cycles
before its window start. Replay and the generator now hold the core in reset
for four clock edges before cycle 0. On the ASIC library the register file
runs on the gated csr_clk, which has no edge in reset, so the harness now
first gives one edge with rst_core_n high, which sets every reset stage, and
the reset then reaches every unit as a falling edge. The design's assertions
are off for that edge, because the state is still random. The window from
the chip reset has left the self-test since, because replay refuses a log
without a run restart.

| Window from the chip reset | Before                                                         | After                                         |
|----------------------------|----------------------------------------------------------------|-----------------------------------------------|
| Generator's records        | GRANT 7, COMPLETION 11, RETRY 1                                | GRANT 6, COMPLETION 10, RETRY 0               |
| Replay, seed 5             | REPLAY DIFFERS at cycle 0: grant, board job 7188abae on engine 2, replay none | REPLAY AGREES: window of 11083 cycles |

## Chip bench traces

A scratch merge of this branch at 19d1807 (main at 786a859 included) with
the boundary recorder RTL at 2d59638, not committed, ran talavera-host
against the chip bench through the sim transport and replayed its logs and
traces, the trace read through the register window. The logs of
talavera-host parse as table 17.4 gives them.

| Run                                              | Replay                                                                                         |
|--------------------------------------------------|------------------------------------------------------------------------------------------------|
| 24 mixed jobs                                    | REPLAY AGREES: window of 13933 cycles, 16 grants, 24 completions, 0 retries, 24 record ends, 24 records |
| 48 mixed jobs through a link loss                | REPLAY AGREES: window of 30870 cycles, 34 grants, 48 completions, 0 retries, 48 record ends, 48 records |
| 40 jobs, seven faults, a core reset alone        | REPLAY DIFFERS at cycle 50065: records, board 40 in the log, replay 39 matched                 |
| the same, trace read 100 us after the last record | REPLAY AGREES: window of 52248 cycles, 32 grants, 40 completions, 4 retries, 42 record ends, 40 records |

The faults run first read the trace as soon as its last record had arrived,
before the trace writer had written the last job's events, so its window
ended early and the log held a record more than the window. With the host
program changed in the scratch copy to wait 100 us before the read, the same
run replayed in agreement with replay seeds 1 and 2 and random block RAM.
Section 17 now gives that wait.

The table was taken with replay on the FPGA library and REGISTER records
read as the recorder at 2d59638 writes them, the bridge's word address in
bytes 8 and 9. Section 16 as revised since gives the core's byte address in
byte 8. Replay, rebuilt to it on the ASIC library, agrees on the 24-job and
the link loss runs, which make no core register access in their windows,
and differs on the faults run, whose FAULT_ARM writes then reach byte
address 09 instead of 24:

    REPLAY DIFFERS at cycle 7215: completion code, board 20, replay 00

The recorder must write csr_address as the core receives it before a chip
bench trace with register accesses can agree.

A bench change in the scratch copy forced the core's copy of res_ready low
for one cycle inside the tenth record while res_valid was high. The host's
result FIFO then took that word twice, the host program failed the run, and
replay reported the record:

    REPLAY DIFFERS at cycle 7311: record 10 (log line 38, job 00000108) byte 8, board 01, replay 08

## Times

On a machine with a load average of 15 to 17 from other work, `make -j4
replay-selftest` took 1 min 39 s on an empty build folder, of which the two
Verilator builds of the core took 51 s (ASIC library) and 75 s (FPGA
library) side by side, two build jobs each, and 19 s when built. Replay on
the ASIC library ran the 27,664-cycle window in 0.95 to 1.05 s (about 28,000
core cycles a second) in 7 MB.

## Not run

No board trace was replayed. The chip bench traces above come from a scratch
merge, and no CI target replays one until the recorder lands. The design
assertion path of replay was never taken, since no input that the log
accepts makes the core assert. The log parser's checks were seen to fail for
an unknown keyword, another version, a job logged twice, a short job line, a
record length and a record offset, and not for each field format of every
keyword.
