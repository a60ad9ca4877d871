# Replay of a long chip bench run at line rate

`make replay-chip-long` runs two processes of talavera-host on one chip
bench, 300 random and then 300 text jobs of 4096 bytes, raw and zlib drawn
per job by seed 21, each with its own run restart. Each process reads its
trace back with TRACE_READ and each window is replayed whole with
talavera-replay on the ASIC cell library. It ran from commit 5c88976 on a
shared machine with a load average of 7 to 9 on 15 cores.

The first attempt gave the program the CI runs' wait of 2 ms for the
records. The program queues every job at once, so that wait has to cover
the whole run of about 10.5 ms, and both processes failed after about 60
records with the board still working. The target now waits up to 30 ms.

    long, random (exit 0): RUN PASSED: 300 jobs, 300 records checked (143 zlib and 157 raw inflated by zlib), 0 failed; jobs 118.5 MB/s in 115679 frames/s, results 119.1 MB/s in 80339 frames/s, 10.570 ms in all; 0 link events in the run, 0 chunks resent
    long, text (exit 0): RUN PASSED: 300 jobs, 300 records checked (143 zlib and 157 raw inflated by zlib), 0 failed; jobs 118.5 MB/s in 115764 frames/s, results 83.71 MB/s in 57733 frames/s, 10.533 ms in all; 0 link events in the run, 0 chunks resent
    REPLAY AGREES: window of 531695 cycles, 0 grants, 300 completions, 0 retries, 300 record ends, 300 records, 0 log records after the window
    REPLAY AGREES: window of 527935 cycles, 300 grants, 300 completions, 0 retries, 300 record ends, 300 records, 0 log records after the window

Random blocks are stored, so their records are as long as the jobs and the
result stream runs at line rate too. Text compresses, so its results take
less of the line. The rates are the program's, from the first job sent to
the last accepted and from the first record's end to the last.

| Figure                             | Random                   | Text                     |
|------------------------------------|--------------------------|--------------------------|
| Simulated run                      | 10.570 ms                | 10.533 ms                |
| Jobs over the link                 | 118.5 MB/s               | 118.5 MB/s               |
| Results over the link              | 119.1 MB/s               | 83.71 MB/s               |
| Trace records                      | 909                      | 1,209                    |
| Trace read (TRACE_READ, simulated) | 15 round trips, 0.165 ms | 19 round trips, 0.218 ms |
| Replay window                      | 531,695 cycles           | 527,935 cycles           |
| Replay wall time, memory           | 13.4 s, 10 MB            | 13.8 s, 9 MB             |

The bench took 180 s of wall time for both processes, 22 ms of simulated
time at 122 us a second, and the whole target 3 min 29 s with its replays
and checks, the bench already built. res_ready stayed high through both
runs, so each window has 301 RESULT_PORT records, one for each record end
and one for the first rise, and 6 REGISTER records, the reads of
CORE_STATUS and of five core counters at the end of the run.

Not run: a core reset, a fault or a link loss in the long runs, and the
register window read of the trace.
