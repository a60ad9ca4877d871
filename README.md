# talavera-proto

Pre-silicon prototype of the verify subsystem of a compression accelerator on
an LFE5U-85F-8BG381. Six compressor engines turn 4 KB jobs into raw Deflate
streams with fixed Huffman codes, framed as zlib with Adler-32 where the job
asks for it. One shared decoder inflates every stream, checks its framing and
compares it with the source held in staging SRAM, and failed jobs are retried
on another engine or returned as stored blocks. The core is ASIC-style
SystemVerilog on a 50 MHz clock, with masked SRAM macros, an integrated clock
gate and an ICG-based clock divider, mapped onto block RAM and clock enables by
an FPGA cell library. A gigabit RGMII link carries jobs, results and register
access, and a 32-bit SDR SDRAM holds the result ring and the trace.

A boundary recorder in the chip top level writes the core's inputs into the
trace beside its grant, completion and retry events, so that a run on the
board can be replayed on verify_core alone in Verilator and compared cycle
by cycle. The lab host program, talavera-host, runs the board over the link
(or the chip testbench through a simulation transport), checks every record
against the bit-exact model and zlib, reads the trace back and starts the
replay.

The design is described in `doc/specification.rst` (the datasheet),
`doc/interface.rst` (pins, ports, registers, contention and ordering),
`doc/design_review.rst` (the review table), `doc/test_plan.rst`,
`doc/handoff.rst` (pins, clocks, resets, floorplan and the bring-up
procedure) and `doc/host_program_guide.rst` (the host program's user guide).

## Commands

Release 3.0 (lab host program, boundary recorder and board-to-simulation
replay) is not made. Main holds its RTL, host program, replay and CI tests,
with three changes since: a repeated register request writes no register,
an acknowledgement is taken up to the furthest byte sent, so bytes that the
host took before a restart are freed at once (`runs/link-repeat-ack`), and
reader 1's owner is chosen without waiting for result assembly's block
request, which `formal-read-share` proves keeps every request, accept and
returned word. The RTL of main since 84b9e10 was placed and routed in run
84b9e10 (`runs/full-84b9e10`): every clock is met on all four seeds
(clk_core 61.60, 57.00, 60.40 and 52.12 MHz, clk_sys 126.81, 139.37, 126.17
and 147.15), hold, crossings, SDRAM links and regions pass, 76,301 logic
cells (91.2%), and the bitstream of seed 1 packed. From the run's worktree
of 84b9e10: `verification-core-full` and `-full-zlib` read 6.0000 B/cycle
on every set (6.0001 on the short zlib mix) with the same table as
`runs/core-rates`, `replay-chip-long`
replayed 300 random and 300 text jobs at 118.5 MB/s in agreement,
`system-netlist`, `system-netlist-plant` and `system-netlist-build-id`
passed, `system-long` and `system-zlib-long` passed, `coverage-all` gave
95.8% of 5,509 lines (`runs/coverage`), and `make model` passed with every
planted bug caught (link 4.39 and tracker 4.42 million states).

Release 2.0 is commit 72b8460 (`runs/release-2.0`), release 1.1 is commit
d28cb2c (`runs/release-1.1`) and release 1.0 is commit af86b6d
(`runs/release-1.0`). What is not met is listed under Known issues.

The test command is `make test`, which `.ci/run` calls on a clean clone
after installing what it needs. On commit 8cb6f80 it passed all 122 checks
in 20 min 40 s from a clean clone with an empty HOME, with `system-long`
and `system-zlib-long` running beside it for its first six minutes, and on
6ae71d2 in 21 min 38 s with no other run on the machine (`runs/ci-time`).
Both are over the twenty-minute aim (known issue 11). `formal-read-share`
and `formal-read-share-plant` need sby, yosys-smtbmc and yices-smt2, which
`.ci/run` requires from the machine image.

| Command | What it does | Where |
|---|---|---|
| `make test` | every CI check: lint, unit and core testbenches against the model (the retry deadlock and done burst scenarios and their planted rules included), cell-library comparison, four-state runs of the core and the chip, chip smoke and short tests with the link reordering and SDRAM turnaround cases, the model's zlib checks against Python's zlib, whole-design synthesis, pin check, pack check, planted faults of the design and of every tool check | CI (`.ci/run`) |
| `make full-run` | whole design with the stock `synth_ecp5 -nowidelut` (or `FULL_SYNTH_SCRIPT=flow/synth_quick.tcl`), host and SDRAM placement regions, nextpnr-ecp5 static placer on seeds 1 (committed) to 4 side by side, timing, hold, crossing, region, link and pin checks, the ten worst setup endpoints per clock from nextpnr's SDF, placement picture, bitstream from seed 1 | outside CI, 50 minutes to about 3 hours on a shared machine |
| `make full` | every run outside CI, each rebuilt from committed files: `full-run`, the full-length and long runs, the netlist smoke test and its plant, `model`, `coverage-all`, the units alone and the model's rate tables | outside CI, several hours |
| `make verification-core-full` | full-length core runs in Verilator on every corpus class, the mix and the short-job set, beside the model's rates (`verification-core-full-zlib` for zlib jobs) | outside CI, under 2 minutes |
| `make system-netlist` | the chip smoke tests (raw and zlib) on the synthesized netlist | outside CI, 16 to 24 minutes |
| `make coverage-all` | procedural line and continuous assignment coverage of the whole RTL over the merged Verilator benches, listed by unit | outside CI |
| `make formal-read-share` | SymbiYosys proof of read_share against the reader 1 rule of the contention table, with its cover points (`formal-read-share-plant`: block served before a waiting feed) | CI |
| `make model` | the Murphi models (link in order, link jobs and link results with reordering, tracker) and their thirteen planted protocol bugs | outside CI, 147 s with `-j6` at 4ff4a3e |
| `make host-program` | builds `build/talavera-host/talavera-host`, the lab host program (user guide: `doc/host_program_guide.rst`) | either |
| `make host-program-sim` | the host program against the chip bench through the simulation transport: status, a mixed raw and zlib run through a link loss, the seven faults of the fault table and a core reset alone, three processes on one bench, TRACE_READ bursts compared with the register window, Python's zlib on every zlib record of the logs, planted record, trace-frame and early-read faults; every trace replayed | CI |
| `make host-unit` | unit tests of the host program's frame codec, link state machine, request numbering and record cutting, written from specification sections 9, 10 and 17 (`host-unit-plant`: four planted faults) | CI |
| `make replay-selftest` | talavera-replay on a window that a generator records from verify_core's own ports, with 41 planted cases (records removed, bits flipped, other BUILD_ID, truncated traces) | CI |
| `make replay-chip`, `replay-chip-twice`, `replay-chip-coincide`, `replay-chip-plant`, `replay-chip-check-plant` | the chip bench plays the board: the host program runs traffic with a link loss, a fault and a core reset alone, two logged runs back to back, the five-event coincidence and the core reset at every clk_sys phase, reads the trace back and replays it in agreement; planted res_ready cycle, removed boundary records and a small trace region that fills | CI |
| `make replay-chip-long` | 300 random and 300 text jobs of 4 KB at line rate through the host program, each window replayed whole | outside CI, about 3.5 minutes |
| `make system-netlist-build-id` | the host program's status command on the synthesized netlist, BUILD_ID equal to the RTL key | outside CI, about 20 minutes |
| `make host-program-bridge` | the raw Ethernet transport against the chip bench over a veth pair (needs root) | outside CI |
| `make model-rates` | the model's compression ratio, stall rate and decoder rate per class (`model-rates-zlib` for zlib jobs) | outside CI |
| `make decoder-ooc`, `make adler32-ooc` | the decoder and the Adler-32 units alone at 67 MHz | outside CI |

`build/` is a link to a folder under `/var/cache`, made by hand and never
committed; every stage is keyed by the content of its inputs. `.ci/run` links a
new empty folder under `/tmp` on a clean clone.

## Status

Each figure names the run record under `runs/` that holds it and the commit
it was made from.

| Target (from the requirements) | Figure | State | Run, commit |
|---|---|---|---|
| Every engine at 1 B/cycle, no cycle lost between jobs | 1.0000 B/cycle on every engine, 0 lost cycles, 0 stalls, every corpus set and the short-job set, raw and zlib | met in Verilator | `runs/core-rates`, 72b8460 |
| 300 MB/s at the core boundary on every corpus class | 6.0000 B/cycle (300.0 MB/s at 50 MHz) on text, repetitive, random, mix and the three short-job sets; model 6.000 | met in Verilator | `runs/core-rates`, 72b8460; `runs/model-rates`, a7317ee |
| Decoder keeps pace | 7.2056 (text), 7.6242 (repetitive), 7.4000 (mix) B/cycle over the decoder occupancy, fill included, equal to the model; short jobs at 630, 588 and 642 bytes 6.1230, 6.1091, 6.1816 | met in Verilator | `runs/core-rates`, 72b8460 |
| Minimum match length | 3, since the text class decodes at 7.206 B/cycle with the new fill (at least 6 needed) | decided | `runs/model-min-match`, `runs/model-rates`, a7317ee |
| Per-job results bit-exact to the model, L_AC of 27 cycles on every job | every record, L_AC, end cycle, verdict cycle, decode cycles and bytes of every copy cycle checked on the CI scenarios and the rate sets, with the record handshake registered | met | `runs/core-rates`, 72b8460; `runs/decoder-unit`, 3e976b4 |
| Core cycle-identical on both cell libraries | 29 boundary outputs equal for 15,777 cycles, 40 records of which 14 zlib streams and 6 zlib stored records | met | `make verification-cells` in CI, 72b8460 |
| Core clock 50 MHz on the full device | 61.60 MHz on the committed seed 1; 57.00, 60.40 and 52.12 on seeds 2 to 4 (run 79514ae, before the reader 1 owner change: 49.92 on seed 1) | met on every seed | `runs/full-84b9e10`, 84b9e10 (RTL of main); `runs/full-79514ae` |
| clk_sys 125 MHz on the full device | 126.81 MHz on the committed seed; 139.37, 126.17 and 147.15 on seeds 2 to 4 | met on every seed | `runs/full-84b9e10`, 84b9e10 (RTL of main) |
| RGMII receive 125 MHz on the full device | 222.77, 207.43, 178.70 and 188.15 MHz | met on every seed | `runs/full-84b9e10`, 84b9e10 (RTL of main) |
| Hold on every clock | no hold violation on any seed | met | `runs/full-84b9e10`, 84b9e10 (RTL of main) |
| Every crossing listed, synchronized and bounded | 7 domain pairs on every seed, worst 6.03 ns (ref to core, seed 1) against 8 ns; 462 host-to-SDRAM link connections flop to flop, worst 4.73 ns of 8 | met | `runs/full-84b9e10`, 84b9e10 (RTL of main) |
| The ten worst paths per clock listed | ten worst setup endpoints of every clock on every seed, each seed's endpoint arrival times equal to nextpnr's | met | `runs/full-84b9e10`, 84b9e10 (RTL of main); `runs/worst-paths` |
| Logic cells at or below 92% (76,948) | 76,301 of 83,640 (91.2%) with the recorder, trace read, link mends and reader 1 owner change; 75,415 (90.2%) at release 2.0 | met | `runs/full-84b9e10`, 84b9e10 (RTL of main); `runs/release-2.0`, 72b8460 |
| Every port with its pin and I/O standard | 78 ports in banks 1, 2, 3 (3.3 V) and 6, 7 (2.5 V), checked against the LPF and the package database | met | `make ci-pins`, `make docs-check` |
| Committed seed and one of three others meet every clock | all four seeds meet every clock | met | `runs/full-84b9e10`, 84b9e10 (RTL of main) |
| Units timed alone, a third faster than their clock | with the zlib logic: decoder 72.84, 75.23, 74.73 MHz (67), decoder_adler 153.66 and 156.10, engine 76.59 and 77.16 after the packer savings, result assembly 83.06, 81.70, 80.95, tracker 80.55, 74.69, 74.09, adler32_byte 204.33 and 207.30, adler32_word 229.04 and 217.86; staging 91.89, 89.98, 92.57; SDRAM 200.56 and 212.45, hif_logic 183.42 and 176.58 with the link mends, trace_writer 239.52 and 239.92 with its registered head flags (167) | met | decoder, tracker, result assembly `runs/ooc-decoder`, `runs/ooc-tracker`, `runs/ooc-adler32`, 2b55574; engine `runs/zlib-room`, b81a172; `runs/ooc-staging`, 9fd63d7; `runs/margins-sys`; hif_logic and trace_writer `runs/link-repeat-ack`, 496ecd7 and 79514ae; other `runs/ooc-*` |
| Link at 118 MB/s each way | 118.69 MB/s of jobs and 119.56 MB/s of results on random blocks in the chip bench (300 jobs, every record once and bit-exact); 118.74 and 120.61 MB/s by calculation | met | `runs/link-fixes`, 4b4f4ac; unchanged after the SDRAM model change (`runs/sdram-turnaround`) |
| SDRAM 286 of 350 MB/s | 65.5% of the 125 MHz bus cycles for the client rates with refresh and turnaround | met by calculation; 462 MB/s moved by three clients in simulation | specification, SDRAM section; `top-sdram-sim` |
| SDRAM and RGMII timing budgets | command, write and read windows calculated with the assumed figures marked and checked in the chip bench; DQ turnaround at the controller's shortest spacings (READ 4 clocks after a WRITE: 44.6 ns calculated, 45.9 ns in the chip bench) with the conflict check in the unit, chip and four-state benches | met by calculation and simulation | `runs/io-budgets`, 0483818; `runs/sdram-turnaround`, f15c4ce |
| Testbench covers 90% of the RTL's lines | 95.8% of 5,509 lines with the recorder, trace read and link tests: procedural 97.3% of 5,003, continuous assignments 81.4% of 506 (every driven bit rising and falling), every unit listed; 96.3% of 5,049 at release 2.0 | met | `runs/coverage`, `coverage-all` from a worktree of 4ff4a3e (RTL of 79514ae), the same record again from the worktree of 84b9e10; `runs/release-2.0`, 72b8460 |
| Smoke test on the synthesized netlist | smoke and zlib_smoke pass on the netlist, one changed record byte fails each, and the host program reads BUILD_ID equal to the RTL key from it | met | `system-netlist`, `-plant` and `-build-id` at 84b9e10 (`runs/full-84b9e10`) |
| Four-state run in Icarus after reset | core: 4 records of types 01, 02, 04 and 05, 0 unknown control values; chip: raw and zlib records, 0 unknown pins in 8,520 cycles, one SDRAM model with turnaround for every bench | met | `make verification-xprop` and `make top-xprop` in CI, 72b8460 |
| Retry deadlock state reached in the core and survived | every entry held by a failed job while every engine holds a waiting first attempt, all 40 records returned; a core copy with the plan's first retry rules stops there | met | `runs/core-tests` (retry_deadlock, verification-deadlock-plant in CI) |
| Six done events in one cycle with short jobs behind | done_burst reaches the burst, the tracker holds two done events per engine, a single holding place is caught (it lost events before) | met | `runs/core-tests`, 5e44a53 |
| Link and tracker protocols model-checked | the link in order and, one direction at a time, with two frames in flight in any order (4.39, 1.01 and 3.74 million states with acknowledgements taken up to the furthest unit sent), every counterexample a chip test; the tracker with the RTL's event gaps, its registered record offer and error records at 2 entries and 5 jobs (4.42 million states with the 7-cycle record); thirteen planted bugs caught, the dispatcher-ahead plant among them | met, with the cuts listed | `runs/model-murphi`, ccaf0a4 and 4410501; `make model` passed at 4ff4a3e (147 s with `-j6`) and at 84b9e10 |
| Planted faults caught by CI | every row of `mutation/table.tsv` caught (rows 1, 2, 4, 5, 6, 8, in the zlib logic row 9 in the Adler-32 byte unit and rows 10 and 11 in the decoder's header compare and verdict, in the recorder row 12 in the trace FIFO's registered compare and row 14 in trace capture), rows 7 and 13 listed equivalent; every lint, synthesis, packing, out-of-context, smoke, pin, coverage-record, worst-path and read_share proof check also fails once on its own planted input | met | `make mutation-run` and the plant targets in CI, 6ae71d2 (clean clone); row 12 is reported by top-trace-sim's stop on the trace FIFO's compare check |
| Bitstream packs | ecppack of seed 1 | met | `runs/full-84b9e10`, 84b9e10 (RTL of main) |
| zlib jobs bit-exact to the model, every zlib record inflated by Python's zlib | the CI scenarios with raw and zlib jobs mixed, zlib_edges and zlib_faults (retry after an Adler-32 fault, stored fallback): 353 records inflated, 0 failures; decoder bench on every zlib case; chip bench zlib_mix and zlib_line_rate (118.66 MB/s of zlib jobs), and 300 random blocks as zlib jobs at 118.69 MB/s of jobs and 119.76 MB/s of results, every record once and bit-exact | met in Verilator | `verification-core-zlib`, `decoder-zlib-sim`, `system-zlib` in CI, 72b8460; `system-zlib-long` in `runs/release-2.0`; `runs/zlib-tests` |
| zlib jobs at 6.0000 B/cycle at the core, decoder at pace | 6.0000 B/cycle and 0 lost cycles on every class and the short zlib sets (6.0001 on the short mix), decoder over its occupancy 7.2022, 7.6205, 7.3963 and 6.1196, 6.0950, 6.1689, equal to the model | met in Verilator | `runs/release-2.0`, 72b8460; `runs/zlib-tests` |

## Release 2.0 (zlib framing)

Release 2.0 adds zlib framing to every job whose header has the ZLIB bit
set: the ZLIB flag of a job from the host interface through dispatcher,
tracker and engines, Adler-32 in each engine's slice and in the zlib stored
record, and the decoder's header, trailer and Adler-32 check. Raw jobs give
release 1's records bit for bit. The specification's zlib section, its
review rows, the model of both formats and the tests are on the same commit.

The first full run with the zlib RTL (`runs/full-2b55574`) met every clock
but packed 77,470 logic cells (92.6%), over the 92% ceiling. The engines'
packer was then rebuilt with no cycle change (trailer placed by byte lanes,
output queue shifting to one place), which brought the device to 75,415
cells (90.2%). Runs 3ce5d11 and 72b8460 placed and routed that netlist on
four seeds with every clock met (`runs/full-3ce5d11`, `runs/release-2.0`).

## Known issues

Each entry gives what is missed or not built, its best figure and what limits
it.

0. **Release 3.0.** Not made. Since run 84b9e10 main meets every clock on
   all four seeds with its sign-off runs passed (`runs/full-84b9e10`), but no
   release has been cut from a clean checkout. The design review of the
   recorder, host program and replay (table 6.1 of the review) ran beside
   the RTL work, not before it. Nothing has run on a board; the bring-up
   procedure of the hand-off is unrun. The raw Ethernet transport ran only
   against the chip bench over a veth pair, at the bench's speed (about
   0.011 MB/s). The host program queues every job at once, so its wait for
   records must cover a whole run, and it models jobs fast enough for line
   rate on 4 KB text jobs only with about ten free cores. Trace records of
   jobs shorter than 186 bytes at line rate can pass the trace writer's
   50 MB/s share (96.43 MB/s at worst), and a window then ends with a drop.
   The writer's discard path is reached by no run, and recorder
   coincidences beyond the chip tests' are tested in the trace unit bench
   only. No SDRAM controller path is among the ten worst clk_sys paths of
   any seed of run 84b9e10.
1. **Sizes.** The decoder is 24,548 LUT4 alone with its zlib logic, against
   the plan's 12,000 to 15,000, and the tracker 9,130 against 2,500. The
   zlib RTL as built cost about 8,350 cells against its 4,360 estimate
   before the packer savings. Nothing was padded or cut.
2. **Clock margins.** At run 84b9e10 the thinnest margins are clk_sys on
   seed 3 (126.17 MHz, 0.9%: the trace FIFO's read pointer placed 67 tiles
   from its fetch flop) and seed 1 (126.81 MHz, 1.4%: the trace writer's
   region-full state, 6.59 ns of routing), and clk_core on seed 4
   (52.12 MHz, 4.1%: the tracker's record flags into its grant pick,
   15.91 ns of routing). The host RTL is unchanged since run 79514ae, where
   clk_sys had 8.6% or more on every seed, so these margins come from
   placement. Before the reader 1 owner change, seed 1 of run 79514ae
   missed clk_core at 49.92 MHz in the stored-block read path into
   staging's block RAM enables; no such path is among the ten worst core
   paths of any seed of run 84b9e10. nextpnr's router took 1,247 to
   1,806 s per seed on this netlist, and up to 6,360 s per seed at 79514ae.
3. **Murphi models.** The link reordering models take one direction at a
   time with two frames in flight; the tracker model runs 2 entries, 3
   engines and 5 jobs, and lets a record end one cycle after it starts,
   where the RTL takes six or more. Since the release the model offers a
   record two cycles after its push, as the RTL does (`runs/model-murphi`).
4. **Link tests.** The line-rate run uses the bench's 64 KB ring, not the
   board's 32 MB, and its record-order check reads a core probe, so it
   cannot run on the netlist. The core testbench cannot aim a fault at a
   given payload word of a stored block; the abort is tested in the result
   assembly unit bench and at top level instead.
5. **Assumed figures.** The SDRAM and RGMII budgets use ECP5 and device
   figures marked as assumed, tLZ and tHZ of the SDRAM model among them. A
   read right after a trace write is reached only by chance; the directed
   turnaround cases use the host clients.
6. **Models of primitives.** Yosys ships DP16KD only as a black box, so the
   cell-library comparison and the netlist smoke test use the project's own
   DP16KD model; EHXPLLL, IDDRX1F and ODDRX1F use the bench's stand-ins in
   the netlist run as well.
7. **Coverage.** An assignment counts as covered when each driven bit
   toggles both ways, and constant bits inside a concatenation count
   against it. The trace unit bench and the cell-macro comparison stay
   outside the merged figure. Since the release every coverage build
   writes its toggle points per instance, with the same figure and the same
   verdict on every line (feb66b8). Verilator 5.046 does not count five reached lines of
   a function in decoder_table.sv.
8. **Planted-fault gaps.** Since the release a row counts as caught only
   when one of its checks prints its own failure line, and a row stops at
   its first catch, so CI does not show that verification-core and
   verification-core-zlib also catch most rows (a run with --every-check
   does). Two report patterns, the chip bench's RECORD MISSING and the
   SDRAM bench's time-out, were never seen on a real failing run, and a smoke-bench register access that never ends would be a
   time-out, not a catch. Faults in decoder_fetch.sv and the other shared decoder files
   are checked by decoder-sim, decoder-zlib-sim and verification-core,
   which send raw jobs only except decoder-zlib-sim. The
   four-state runs see only the core's outputs and the chip's pins.
   Synthesis passes an undriven register input (only lint catches it), so
   the synthesis plants use a construct that fails at elaboration. The
   top-clocks-pnr plants edit copies of its log and configuration, and the
   chip core_reset plants are forced from the bench. Row 7 of the table was
   drawn from simulation-only code and is listed equivalent. top-trace-sim
   reports both recorder rows, so system-sim, named after it, runs on them
   only with --every-check. top-sdram-sim does not read the FATAL line with
   which Icarus stops on a $fatal check of sdram_controller.sv, so a fault
   stopped there would count as a check that could not run; no row lies in
   that file.
9. **zlib choices.** A zlib attempt whose output differs from staging fails
   with MISMATCH (10), and ADLER (0F) only when the output matches and the
   trailer does not (`runs/zlib-codes`); a two-byte zlib stream fails as
   TRUNCATED.
10. **Mended after the release.** At 72b8460 `make
    verification-coverage`, the core bench's own record outside the
    release list, failed on three port connections of the two Adler-32
    word units, because the bench wrote their toggle points added up. It
    passes since dc24092 (94.5% of 3,168 lines, `runs/core-coverage`). The
    release also holds a `make -j` race: decoder-sim and decoder-zlib-sim
    linked the same decoder bench at once, and decoder-cases and
    decoder-zlib-cases compiled the same two checkers. The clean-clone CI
    of 72b8460 passed, but one of 82395e6 failed on it (the bench ran half
    written). Each pair now shares one rule (07cb7e3, ff6f85c). A third
    race, verification-core-zlib clearing the records that
    verification-zlib-records had just written, failed the clean-clone CI
    of 13db690; the stand-in's records now have a folder of their own
    (1b848a4). A listing of the paths that two CI targets' recipes write
    found one more, two reset plants sharing a plant folder (3ae879e); the
    listing read only output options and redirections, so a race through
    another kind of write would not show. The
    release's link check counted the driving flop's clock to output twice;
    mended in full_check.py, the worst link path of the release's reports is
    4.66 ns, not 5.05.
11. **CI time and folders.** The clean-clone CI took 20 min 40 s at
    8cb6f80 and 21 min 38 s at 6ae71d2, over the twenty-minute aim by up to
    1 min 38 s. In a timed run of 6ae71d2 the targets' recipe time adds
    up to 4,412 s, or 18 min 23 s over four jobs, and the rest comes from
    the order in which make starts them. The last target, core-smoke-plant,
    started at 1,130 s of 1,262 s (`runs/ci-time`). core-smoke-plant writes its planted dumps to
    /core-smoke, outside the build folder, because its folder is set before
    the plant folder's variable is defined, so two CI runs on one machine
    would share those files.

## Layout

| Folder | Contents |
|---|---|
| `rtl/core` | the core: engines, decoder, staging, compressed FIFOs, tracker and arbiter, dispatcher, result assembly, register file |
| `rtl/cells/asic`, `rtl/cells/fpga` | the two cell libraries |
| `rtl/top` | chip top level, clocks and resets, host interface, SDRAM controller, trace capture |
| `constraints` | pins and I/O standards, clock-crossing bounds |
| `model` | the bit-exact C++ model, corpus generator and rate model |
| `formal` | Murphi models of the link protocol and the tracker pipeline, and the SymbiYosys check of reader 1's share |
| `tb` | testbenches and models (PHY, SDRAM, host) |
| `flow` | synthesis scripts and the checks of a full-size run |
| `mutation` | the planted-fault table and the script that draws and applies it |
| `tests/cases` | inputs the project writes (corpus definition, flow check cases) |
| `runs` | records of the runs that decided something, with report excerpts |
