# Tracker out-of-context timing at 67 MHz

The tracker and arbiter (module tracker) is synthesized alone with
`synth_ecp5 -nowidelut` and placed and routed with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static --freq 67`,
seeds 1 to 3, two side by side and the third after them (`make core-ooc-tracker`).
No run used an allow-fail option. The figures below are copied from the logs.
"Placed" is nextpnr's estimate after placement and "routed" is the final figure.

## Runs

| Run | Change | LUT4 (yosys) | FF | Seed 1 placed / routed | Seed 2 placed / routed | Seed 3 placed / routed |
|---|---|---|---|---|---|---|
| 1 | first version | 12,149 COMB (nextpnr) | 3,028 | 57.81 / 71.83 MHz | 56.00 / not finished | 56.97 / 64.83 MHz FAIL |
| 2 | done events on one bus | 8,285 | 3,431 | 61.96 / 69.44 MHz | 61.07 / 72.47 MHz | not run |
| 3 | resolved pick registered | 7,973 | 3,454 | 72.94 / 82.89 MHz | 65.24 / 79.95 MHz | 73.24 / 79.01 MHz |
| 4 | FIFO done_half, compare_valid, status query | 8,444 | 3,459 | 62.46 / 76.28 MHz | 71.62 / 79.88 MHz | 66.02 / 80.48 MHz |
| 5 | release pulses built by bit (Icarus) | 8,450 | 3,459 | 71.62 / 79.71 MHz | 73.92 / 82.24 MHz | 70.71 / 78.84 MHz |

Run 5 is the committed RTL. Every seed closes 67 MHz after routing, with
17.7% margin on the slowest seed. The seeds of runs 4 and 5 ran one at a
time, because a whole-core synthesis shared the cores.

## Run 1: done events selected in every entry

Each entry picked its engine's done fields through a six-way select, so every
entry carried about 50 bits of multiplexer and a CRC-32 comparator, and the
age matrix compared engine numbers for done events of the same cycle. The
design used 12,149 LUTs and seed 3 failed:

    Info: Critical path report for clock 'clk' (posedge -> posedge):
    ... resolved pick -> record_push_entry -> kind mux -> trace_complete_expanded
    Info: 2.91 ns logic, 12.51 ns routing
    ERROR: Max frequency for clock 'clk': 64.83 MHz (FAIL at 67.00 MHz)

Seed 2 was stopped before routing to keep to two cores.

## Run 2: one done bus

Done events are now held in one register per engine and passed to the entries
one per cycle, oldest first, on a registered done bus. Each entry compares its
CRC-32 with the bus. LUTs fell by 3,900 and both seeds closed, but the worst
path still ran from the age search of outcomes fixed at a done event through
the record queue push into the job identifier select of the completion trace:

    Info: 2.91 ns logic, 11.48 ns routing
    Info: Max frequency for clock 'clk': 69.44 MHz (PASS at 67.00 MHz)

## Run 3: registered pick

The oldest resolved entry is now picked a cycle before its push, and the
completion trace reads the job identifier through a registered entry number,
one cycle later. The worst paths moved to the decoder grant (entry state, age
search of waiting entries, select of the stream length into
decoder_start_stream_bytes), 12.06 to 12.66 ns on the three seeds.

## Run 4: FIFO half from the FIFO, status query

The FIFO half now comes from the compressed FIFO's done_half, compare results
are qualified by compare_valid, and a status query matches a job identifier
against all 16 entries. The query added about 470 LUTs. The worst paths are
the grant path of run 3:

    seed 1: entry state -> grant pick -> length select -> compare_length
    Info: 2.73 ns logic, 10.38 ns routing   (13.11 ns)
    seed 2: 2.73 ns logic, 9.78 ns routing  (12.52 ns)
    seed 3: 2.56 ns logic, 9.87 ns routing  (12.43 ns)

## Run 5: Icarus-readable release logic

The FIFO release pulses are now formed bit by bit instead of by a write
through two variable indices, which Icarus cannot elaborate. The logic is the
same and the count moved by 6 LUTs. The worst paths run from the entry states
through the grant or allocation priority encode into the field selects:

    seed 1: 2.73 ns logic, 9.81 ns routing  (12.55 ns)
    seed 2: 2.88 ns logic, 9.28 ns routing  (12.16 ns)
    seed 3: 2.56 ns logic, 10.13 ns routing (12.68 ns)

## Whole core

verify_core was synthesized alone on the FPGA cell library with the same
`synth_ecp5 -nowidelut` settings (`make core-synth`, yosys 0.69). It was not
placed or routed. Both runs read the checkout's working tree, which other
units were editing at the same time, so the commit named is the nearest one.

| Run | Tree | Time (abc9) | LUT4 | CCU2C | FF | DP16KD | DPR16X4 |
|---|---|---|---|---|---|---|---|
| 1 | 9d402fb | 1,459 s (1,018 s) | 57,608 | 3,994 | 20,262 | 120 | 17 |
| 2 | 550f3ab | 1,339 s (748 s) | 57,865 | 3,980 | 20,790 | 120 | 0 |

In run 1 the 8-word result buffer of result assembly had no reset and was
mapped to 17 distributed RAM cells. It now has a reset, which keeps it in
528 flip-flops, as the ASIC-style rules intend. The 120 block RAMs compare
with 122 in the plan (the requirements' 114 plus the decoder's second history
copy). The 57,865 LUT4 and 3,980 carry cells compare with 40,500 LUTs
estimated for the core units. The tracker takes 8,450 LUT4 when synthesized
alone, against its estimate of 2,500.

## Notes

Routing is about 80% of every worst path. The LUT count is well above the
estimate of 2,500 for the tracker. Most of it is 16-way read selects of
flip-flop entries (job identifier, CRC-32, lengths and codes for the grant,
the retry head, the record head and the trace taps), which take 15 LUT4 per
bit without wide multiplexers. The estimate was not used to cut the design.
Hold was not reported separately by these runs.

## Rerun on release 1.1

The tracker was run again at commit 9fd63d7, whose RTL is that of release
1.1 (d28cb2c), with `make core-ooc-tracker` (stock `synth_ecp5 -nowidelut`,
nextpnr-ecp5 `--out-of-context --placer static --freq 67`, seeds 1 to 3).
The seed 1 figure is the one first given, without a record, when the common
frequency check was planted.

| Run | Commit  | LUT4  | CCU2C | FF    | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|-----|---------|-------|-------|-------|--------------|--------------|--------------|
| 6   | 9fd63d7 | 8,430 | 17    | 3,471 | 77.21        | 73.96        | 77.42        |

The placed tracker takes 8,482 TRELLIS_COMB cells. Every seed's worst path
starts at a flip-flop that synthesis named after record_flags and has 2.56
ns of logic and over 10 ns of routing. Seed 2 ends in the decoder grant's
stream byte count and seed 3 in a clock enable of the resolved entry; seed
1's endpoint name does not show its logic:

    seed 1: 2.56 ns logic, 10.40 ns routing  (12.95 ns)
    seed 2: 2.56 ns logic, 10.97 ns routing  (13.52 ns)
    seed 3: 2.56 ns logic, 10.36 ns routing  (12.92 ns)

Seed 2 is 8 MHz below run 5's. The tracker RTL changed after run 5 (the
settled FIFO half rule, 8,430 LUT4 against 8,450), so the two runs do not
separate the effect of placement from that of the logic.

## Run 7: registered record handshake (commit 425e5f6)

Seed 3 of the full run of d28cb2c ended the core clock at 51.14 MHz on a
path from the tracker to result assembly (19.56 ns, 15.02 ns of routing,
`runs/full-d28cb2c`). The record queue head reached result assembly through
the tracker's 16-way field selects and result assembly's capture enables,
and record_done went back through the queue pop, the entry states and the
FIFO half release, so each direction crossed the die through logic of both
units. The tracker now offers the head from registers and result assembly
returns record_done from a register. A record starts one cycle later,
back-to-back records lose one more cycle (4 idle cycles on the result port
instead of 3), and an entry and a Deflate record's FIFO half are held one
cycle longer. `make core-boundary` checks that every bit crossing between
the two units comes from a flip-flop.

Neither unit timed alone contains the crossing path, so the figures below
only show that the registers cost no speed inside either unit. Whether the
full device gains is for the next full run. The tracker was timed with
`make core-ooc-tracker` (the synthesis and nextpnr command above) at
9fd63d7, whose tracker is that of d28cb2c, and at 425e5f6. Result assembly
has no target of its own. It was timed by hand with the same settings:

    yosys -p "read_slang rtl/core/verify_pkg.sv rtl/core/result_assembly.sv --top result_assembly \
      -DSYNTHESIS; synth_ecp5 -nowidelut -top result_assembly -json ra.json; stat"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json ra.json --out-of-context \
      --placer static --freq 67 --seed N

| Unit | Commit | LUT4 | CCU2C | FF | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| tracker | 9fd63d7 (before) | 8,430 | 17 | 3,471 | 77.21 MHz | 73.96 MHz | 77.42 MHz |
| tracker | 425e5f6 (after) | 8,520 | 19 | 3,612 | 76.28 MHz | 82.32 MHz | 74.58 MHz |
| result assembly | 9fd63d7 (before) | 1,872 | 32 | 925 | 79.55 MHz | 80.70 MHz | 81.45 MHz |
| result assembly | 425e5f6 (after) | 1,864 | 32 | 926 | 80.10 MHz | 78.54 MHz | 79.47 MHz |

The offer adds 141 flip-flops and 90 LUT4 to the tracker. The select that
feeds the offer is the one that fed the ports before, with its entry number
taken from the second queue place when record_done pops the head. Every
seed closes 67 MHz, and the spread of 74 to 82 MHz is that of the earlier
runs. The worst tracker paths are still its own grant and verdict logic,
about 2.5 ns of logic and 9.4 to 11.0 ns of routing:

    before seed 2: 2.56 ns logic, 10.97 ns routing, ends at decoder_start_stream_bytes
    after seed 1:  2.56 ns logic, 10.55 ns routing
    after seed 2:  2.73 ns logic, 9.41 ns routing
    after seed 3:  2.38 ns logic, 11.03 ns routing, ends at decoder_start_stream_bytes

Synthesis names most cells after done_hit, record_flags or grant_pick, so
the cell names of the other seeds do not show the logic.

## Run 8: zlib framing (commit 2b55574)

The zlib RTL adds a format bit to every tracker entry, the retry queue and
the record offer, and to result assembly the zlib header of stored records,
the Adler-32 of the stored payload (adler32_word) and the one or two tail
words that carry it. Both units were timed at 2b55574 and, as the figures
before zlib, at 02e55ab, the last commit on main without zlib, whose tracker
and result assembly differ from those of run 7 (the second done holding
place and the core reset stages). The tracker was run with `make
core-ooc-tracker`. Result assembly was run by hand at 02e55ab with the
commands of run 7 and at 2b55574 with `make core-ooc-result`, which holds
the same settings and reads the Adler-32 units too. Every run used seeds 1
to 3, and TRELLIS_COMB is nextpnr's count of logic cells.

| Unit | Commit | LUT4 | CCU2C | FF | TRELLIS_COMB | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|---|
| tracker | 02e55ab (before) | 9,262 | 19 | 4,032 | 9,322 | 78.39 MHz | 78.75 MHz | 75.05 MHz |
| tracker | 2b55574 (after) | 9,130 | 19 | 4,050 | 9,190 | 80.55 MHz | 74.69 MHz | 74.09 MHz |
| result assembly | 02e55ab (before) | 1,864 | 32 | 926 | 1,954 | 80.10 MHz | 78.54 MHz | 79.47 MHz |
| result assembly | 2b55574 (after) | 2,698 | 179 | 1,399 | 3,154 | 83.06 MHz | 81.70 MHz | 80.95 MHz |

Every seed of both units meets 67 MHz, the slowest (tracker, seed 3) with
10.6 % to spare. The tracker's worst paths are the grant and query logic
of the earlier runs. Seeds 2 and 3 end in decoder_start_stream_bytes, and
seed 1 starts at a register that synthesis named after query_engine:

    seed 1: 2.73 ns logic, 9.68 ns routing   (12.42 ns)
    seed 2: 2.56 ns logic, 10.83 ns routing  (13.39 ns), ends at decoder_start_stream_bytes
    seed 3: 2.73 ns logic, 10.76 ns routing  (13.50 ns), ends at decoder_start_stream_bytes

The format bit adds 18 flip-flops to the tracker, and its LUT4 count falls
by 132, which is within the spread of the mapper on this unit. Result
assembly's worst paths run between the arrival register and the push data
of the result buffer (seeds 1 and 3) and from the push data through the
source word count to the arrival register (seed 2, result_assembly.sv lines
177 and 249 in the report's sources), 12.0 to 12.4 ns with 2.7 to 3.4 ns
of logic. None passes through the Adler-32 unit, whose own worst path alone
is 4.4 ns (runs/ooc-adler32).

Result assembly grows by 1,200 logic cells against 857 in the
specification's logic budget, which counted adler32_word alone. The other
343 cells were not counted part by part. Besides the unit, the RTL adds the
tail words, whose trailer is shifted to any of eight byte offsets behind
the last source byte, the wider carry of zlib stored words, and the zlib
header and record types. No RTL was changed for this
record, so core-control, core-result and core-boundary were not run again.

## Tracker outputs still combinational

After this change eleven tracker outputs are not driven straight from
flip-flops (found with flow/registered_ports.py on every output port):
start_grant and start_entry (allocation from start_request and the entry
states), retry_valid, retry_pending, retry_failed_engine, retry_length and
retry_job_id (the retry queue count and 16-way selects of its head),
stream_read_enable and stream_read_index (the decoder's read passed to the
granted FIFO), and the two fault taken pulses. None goes to result assembly.

The path reported as core.trk.retry_queue to itself (17.82 ns on seed 1 of
run b58978c) is most likely the retry handshake with the dispatcher, read
from the RTL, since the cell names need not show the logic. The head entry
number selects the failed engine out of 16 entries, the dispatcher compares
it with every engine's retry_ready and picks the lowest engine, and its
retry_accept comes back to shift the 16-place queue and to form the tail
index for a push in the same cycle (retry_count minus retry_accept). That
is two 16-way structures and a priority pick in one cycle between two
units. Holding the head's failed engine, length and identifier in
registers, updated when the head changes, and registering retry_accept in
the dispatcher would cut it, at the cost of a cycle per retry load. This
was not done here. The allocation grant to the engines has the same form.

## Earlier reruns named only in a commit message

The message of commit d7de80e gives seed 1 of each unit's own
out-of-context run at that time, made for the planted frequency check. The
logs are not kept.

| Unit | Seed 1 at 67 MHz |
|---|---|
| tracker | 77.21 MHz |
| decoder | 71.65 MHz |
| decoder back end | 76.31 MHz |
| engine | 82.74 MHz |
| staging | 91.89 MHz |
