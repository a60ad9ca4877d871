# Chip bench runs replayed on the core

The replay CI targets run talavera-host against the chip bench through the
simulation transport, read each trace back with TRACE_READ and replay the
window with talavera-replay (test plan, table 6.7). The figures below are
from commit 5c88976, run with `make -j4 replay-chip replay-chip-twice
replay-chip-coincide replay-chip-plant replay-chip-check-plant` on a shared
machine with a load average of about 9 on 15 cores, the system-sim bench
already built. All five passed in 1 min 24 s, 52 s of it the build of the
small-region bench. After main was merged at d67d449, with the recorder's
records-dropped record held back by an open result port span, the five gave
the same figures at e30507f in 35 s with both benches built, and at 64c3bbb
in 38 s. `make -k -j4 test` passed all 120 targets in 17 min 24 s at
1f0f4db, from this worktree's build folder and not from a clean clone.

    replay-chip: run through a link loss, a MISMATCH fault and a core reset alone replayed in agreement
    REPLAY AGREES: window of 37681 cycles, 35 grants, 48 completions, 1 retries, 48 record ends, 48 records, 0 log records after the window
    coincide: in cycle 17867 a CORE_STATUS read, the grant of 00000106, the completion of 00000108, the retry of 00000105 and the 7-byte job 00000109, 5 records in the cycle, none dropped; replay agrees; the program fails only the 1 retried records
    phases: 10 cases on the five clk_sys phases, 5 offered again and 5 lost, each replay agrees
    REPLAY DIFFERS at cycle 13536: record 23 (log line 51, job 00000117) byte 26, board 8d, replay 00
    region: 128 records, REGION_FULL, the window ends at the records-dropped record of cycle 8810 (record 127) as the bench gives it, replay agrees over 8810 cycles with 13 log records after the window

## Trace read at the end of a run

With the program at ef3208e, which read TRACE_WRITE as soon as the last
record had arrived, 150 text jobs of 1 to 300 bytes left 148 completion
records in the trace and the replay differed at the window's last span:

    REPLAY DIFFERS at cycle 21563: record end, board 0, replay 1

The span's record was still in the trace FIFO. The program on main now reads
TRACE_WRITE 100 us after the last record and core register access, and every
run of the targets has 0 log records after its window.

## Link loss

The link now falls once the program has sent 30 frames, at the first moment
when a JOB_CHUNK and a RESULT_DATA frame are both on the line, instead of at
a fixed time. The program then reported 2 job chunks sent again but 0
repeated result bytes, because every job chunk carries the acknowledgement
and the host had acknowledged all it held. The PHY model now counts the
result bytes that the board sends a second time, lost copies included, and
the target requires that count.

| Link loss check                        | Program's count         | PHY model's count                   |
|----------------------------------------|-------------------------|-------------------------------------|
| result bytes sent again after the loss | 0 repeated result bytes | 4 frames lost, 720 bytes sent again |

## Coincidence episodes

| Form                                                   | Episodes aimed | Result                                                                 |
|--------------------------------------------------------|----------------|------------------------------------------------------------------------|
| hold let go one cycle ahead and put back a cycle later | 0              | no job rose; the released synchronizer stage kept its forced value     |
| four jobs an episode, lead learned from each release   | 4              | retry, grant, job and poll in one cycle; the completion 23 cycles late |
| five jobs, poll let go before it had crossed           | 4              | the completion in the cycle; every poll 18 cycles early                |
| five jobs, poll let go once pending                    | 1              | met in cycle 17,867                                                    |

The stored job's completion came 23 cycles after the short job's grant
whenever it waited in the same engine, so the third job of an episode now
fills that engine's other half and the stored job takes an engine of its
own.

## Core reset phases

Choosing the clk_sys edge by its index after the anchor word put the
request on phases of 4, 16, 4, 8 and 16 ns against clk_core, since the
anchor itself falls on either clk_core edge of the 40 ns pattern. The edge
is now chosen by its phase. With the anchor 0 to 3 words before the last,
every case lost the job in the core, and with 5 words every case offered it
again. With 4 words the first round of five offers it again and the second
loses it.

## Checks seen to fail

Besides the five bad inputs of replay-chip-check-plant, three runs by hand
showed the bench-side checks failing:

| Bad input                                        | Failure                                                                         |
|--------------------------------------------------|---------------------------------------------------------------------------------|
| the chip run without +link_loss_at_frame         | "0 board frames lost with the link down, 0 result bytes sent again", grep fails |
| +coincide_episodes=1, calibration only           | "coincide: not met", and the coincide verdict finds no meeting line             |
| five phase cases anchored 1 word before the last | "every case has the same outcome"                                               |

## Not run

The program's read of a full region, which reads 2^23 words when
TRACE_WRITE shows REGION_FULL with word 0, never ran: the small-region
bench's 23-bit pointer stops at 512 words and does not wrap as the board's
does. The region run's first drop falls outside any result port span, so
the bench's expectation for a records-dropped record that takes the first
cycle of an open span was not reached. The chip bench with these changes was
not built on the synthesized netlist (system-netlist), and the replay runs
read the trace with TRACE_READ only.

