# talavera-proto

Pre-silicon prototype of the verify subsystem of a compression accelerator on
an LFE5U-85F-8BG381. Six compressor engines turn 4 KB jobs into raw Deflate
streams with fixed Huffman codes, one shared decoder inflates every stream and
compares it with the source held in staging SRAM, and failed jobs are retried
on another engine or returned as stored blocks. The core is ASIC-style
SystemVerilog on a 50 MHz clock, with masked SRAM macros, an integrated clock
gate and an ICG-based clock divider, mapped onto block RAM and clock enables by
an FPGA cell library. A gigabit RGMII link carries jobs, results and register
access, and a 32-bit SDR SDRAM holds the result ring and the trace.

The design is described in `doc/specification.rst` (the datasheet),
`doc/interface.rst` (pins, ports, registers, contention and ordering),
`doc/design_review.rst` (the review table) and `doc/test_plan.rst`.

## Commands

Release 1.1 is commit d28cb2c. From a worktree of that commit, `make
full-run` met every clock on all four seeds, the committed one included, the
full-length rates, the netlist smoke test, `make model` and whole-RTL
coverage passed, and the bitstream packed (`runs/release-1.1`). Two earlier
candidates, 03903ea and b58978c, were withdrawn there. Release 1.0 is commit
af86b6d (`runs/release-1.0`). What is not met is listed under Known issues.

Main now carries release 1's logic with registered handshakes and reset
stages for timing margin, a smaller decoder, and zlib framing (RFC 1950) in
the RTL, the model and the tests. Its first full run meets every clock on
all four seeds but packs 92.6% of the logic cells against a ceiling of 92%,
so release 2 is open (section Release 2 below).

The test command is `make test`, which `.ci/run` calls on a clean clone
after installing what it needs. On commit 15d4bab it passed all 107
checks in 13 min 32 s from a clean clone with an empty HOME.

| Command | What it does | Where |
|---|---|---|
| `make test` | every CI check: lint, unit and core testbenches against the model (the retry deadlock and done burst scenarios and their planted rules included), cell-library comparison, four-state runs of the core and the chip, chip smoke and short tests with the link reordering and SDRAM turnaround cases, the model's zlib checks against Python's zlib, whole-design synthesis, pin check, pack check, planted faults of the design and of every tool check | CI (`.ci/run`) |
| `make full-run` | whole design with the stock `synth_ecp5 -nowidelut` (or `FULL_SYNTH_SCRIPT=flow/synth_quick.tcl`), host and SDRAM placement regions, nextpnr-ecp5 static placer on seeds 1 (committed) to 4 side by side, timing, hold, crossing, region, link and pin checks, the ten worst setup endpoints per clock from nextpnr's SDF, placement picture, bitstream from seed 1 | outside CI, 50 minutes to about 3 hours on a shared machine |
| `make verification-core-full` | full-length core runs in Verilator on every corpus class, the mix and the short-job set, beside the model's rates | outside CI, under 2 minutes |
| `make system-netlist` | the chip smoke test on the synthesized netlist | outside CI, about 20 minutes |
| `make coverage-all` | procedural line and continuous assignment coverage of the whole RTL over the merged Verilator benches, listed by unit | outside CI |
| `make model` | the Murphi models (link in order, link jobs and link results with reordering, tracker) and their thirteen planted protocol bugs | outside CI, 6 min 15 s at 0183c3c |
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
| Every engine at 1 B/cycle, no cycle lost between jobs | 1.0000 B/cycle on every engine, 0 lost cycles, 0 stalls, every corpus set and the short-job set | met in Verilator | `runs/core-rates`, f9a4e89 |
| 300 MB/s at the core boundary on every corpus class | 6.0000 B/cycle (300.0 MB/s at 50 MHz) on text, repetitive, random, mix and the three short-job sets; model 6.000 | met in Verilator | `runs/core-rates`, f9a4e89; `runs/model-rates`, a7317ee |
| Decoder keeps pace | 7.2056 (text), 7.6242 (repetitive), 7.4000 (mix) B/cycle over the decoder occupancy, fill included, equal to the model; short jobs at 630, 588 and 642 bytes 6.1230, 6.1091, 6.1816 | met in Verilator | `runs/core-rates`, f9a4e89 |
| Minimum match length | 3, since the text class decodes at 7.206 B/cycle with the new fill (at least 6 needed) | decided | `runs/model-min-match`, `runs/model-rates`, a7317ee |
| Per-job results bit-exact to the model, L_AC of 27 cycles on every job | every record, L_AC, end cycle, verdict cycle, decode cycles and bytes of every copy cycle checked on the CI scenarios and the rate sets, with the record handshake registered | met | `runs/core-rates`, f9a4e89; `runs/decoder-unit`, 3e976b4 |
| Core cycle-identical on both cell libraries | 29 boundary outputs equal for 15,777 cycles, 40 records of which 14 zlib streams and 6 zlib stored records | met | `make verification-cells` in CI, 2b55574 and the cell bench change after it |
| Core clock 50 MHz on the full device | 59.47 MHz on the committed seed; 61.12, 63.95 and 60.88 on seeds 2 to 4, with the zlib RTL (6a92dcc without it: 59.34; 57.77, 59.73, 56.18) | met on every seed | `runs/full-2b55574`, 2b55574 |
| clk_sys 125 MHz on the full device | 148.15 MHz on the committed seed; 148.08, 143.82 and 134.72 on seeds 2 to 4 | met on every seed | `runs/full-2b55574`, 2b55574 |
| RGMII receive 125 MHz on the full device | 209.07, 197.39, 167.79 and 213.95 MHz | met on every seed | `runs/full-2b55574`, 2b55574 |
| Hold on every clock | no hold violation on any seed | met | `runs/full-2b55574`, 2b55574 |
| Every crossing listed, synchronized and bounded | 7 domain pairs on every seed, worst 4.14 ns against 8 ns; 450 host-to-SDRAM link connections flop to flop, worst 4.98 ns of 8 | met | `runs/full-2b55574`, 2b55574 |
| The ten worst paths per clock listed | ten worst setup endpoints of every clock on every seed, each seed's endpoint arrival times equal to nextpnr's | met | `runs/full-2b55574`, `runs/worst-paths` |
| Logic cells at or below 92% (76,949) | 77,470 of 83,640 (92.6%) with the zlib RTL, 521 over; the zlib RTL costs about 8,350 cells against its 4,360 estimate (6a92dcc without zlib or decoder savings: 76,029, 90.9%) | not met at 2b55574; 75,415 (90.2%) after the packer savings of b81a172 by stock synthesis and packing only, not yet placed and routed | `runs/full-2b55574`, 2b55574; `runs/zlib-room`, b81a172 |
| Every port with its pin and I/O standard | 78 ports in banks 1, 2, 3 (3.3 V) and 6, 7 (2.5 V), checked against the LPF and the package database | met | `make ci-pins`, `make docs-check` |
| Committed seed and one of three others meet every clock | all four seeds meet every clock | met | `runs/full-2b55574`, 2b55574 |
| Units timed alone, a third faster than their clock | before the zlib RTL: decoder 73.57, 75.20, 74.37 MHz (67), its back end 76.31 and 77.69; engine 82.74 and 89.12, staging 91.89, 89.98, 92.57, tracker 78.39 and 78.75 with two done holding places, result assembly 80.10, 78.54, 79.47, adler32_byte 204.33 and 207.30, adler32_word 229.04 and 217.86 (67); SDRAM 200.56 and 212.45, hif_logic 174.16 and 182.48 (167) | met before the zlib RTL; the decoder, engine and result assembly with their zlib logic not yet timed alone | `runs/ooc-decoder`, 165cae3; tracker `runs/core-tests`, 5e44a53; result assembly `runs/ooc-tracker`, 425e5f6; `runs/ooc-engine`, `runs/ooc-staging`, 9fd63d7; `runs/ooc-adler32`, 4568b3a; `runs/margins-sys`; other `runs/ooc-*` |
| Link at 118 MB/s each way | 118.69 MB/s of jobs and 119.56 MB/s of results on random blocks in the chip bench (300 jobs, every record once and bit-exact); 118.74 and 120.61 MB/s by calculation | met | `runs/link-fixes`, 4b4f4ac; unchanged after the SDRAM model change (`runs/sdram-turnaround`) |
| SDRAM 286 of 350 MB/s | 65.5% of the 125 MHz bus cycles for the client rates with refresh and turnaround | met by calculation; 462 MB/s moved by three clients in simulation | specification, SDRAM section; `top-sdram-sim` |
| SDRAM and RGMII timing budgets | command, write and read windows calculated with the assumed figures marked and checked in the chip bench; DQ turnaround at the controller's shortest spacings (READ 4 clocks after a WRITE: 44.6 ns calculated, 45.9 ns in the chip bench) with the conflict check in the unit, chip and four-state benches | met by calculation and simulation | `runs/io-budgets`, 0483818; `runs/sdram-turnaround`, f15c4ce |
| Testbench covers 90% of the RTL's lines | 96.3% of 4,746 lines: procedural 97.5% of 4,342, continuous assignments 83.7% of 404 (every driven bit rising and falling), every unit listed | met before the zlib RTL; not yet measured with it | `runs/coverage`, af1fc06 |
| Smoke test on the synthesized netlist | smoke and zlib_smoke pass on the netlist of the zlib RTL at 2b55574 with the zlib bench changes; not rerun after the packer savings | met | `runs/zlib-cells`, 83fea09 |
| Four-state run in Icarus after reset | core: 4 records of types 01, 02, 04 and 05, 0 unknown control values; chip: raw and zlib records, 0 unknown pins in 8,520 cycles, one SDRAM model with turnaround for every bench | met | `make verification-xprop` and `make top-xprop` in CI |
| Retry deadlock state reached in the core and survived | every entry held by a failed job while every engine holds a waiting first attempt, all 40 records returned; a core copy with the plan's first retry rules stops there | met | `runs/core-tests` (retry_deadlock, verification-deadlock-plant in CI) |
| Six done events in one cycle with short jobs behind | done_burst reaches the burst, the tracker holds two done events per engine, a single holding place is caught (it lost events before) | met | `runs/core-tests`, 5e44a53 |
| Link and tracker protocols model-checked | the link in order and, one direction at a time, with two frames in flight in any order (1.0 and 3.7 million states), every counterexample a chip test; the tracker with the RTL's event gaps and error records at 2 entries and 5 jobs (1.70 million states); thirteen planted bugs caught, the dispatcher-ahead plant among them | met, with the cuts listed | `runs/model-murphi`, ccaf0a4 and 4410501; `make model` passed at 0183c3c in 6 min 15 s, over its 5-minute aim |
| Planted faults caught by CI | every row of `mutation/table.tsv` caught (rows 1, 2, 4, 5, 6, 8, and 9 in the Adler-32 byte unit), rows 3 and 7 listed equivalent; every lint, synthesis, packing, out-of-context, smoke, pin, coverage-record and worst-path check also fails once on its own planted input | met | `make mutation-run` and the plant targets in CI |
| Bitstream packs | ecppack of seed 1 | met | `runs/full-2b55574`, 2b55574 |
| zlib jobs bit-exact to the model, every zlib record inflated by Python's zlib | the CI scenarios with raw and zlib jobs mixed, zlib_edges and zlib_faults (retry after an Adler-32 fault, stored fallback): 353 records inflated, 0 failures; decoder bench on every zlib case; chip bench zlib_mix and zlib_line_rate (118.66 MB/s of zlib jobs) | met in Verilator | `verification-core-zlib`, `decoder-zlib-sim`, `system-zlib` in CI; `runs/zlib-tests` |
| zlib jobs at 6.0000 B/cycle at the core, decoder at pace | 6.0000 B/cycle and 0 lost cycles on every class and the short zlib sets, decoder equal to the model | met in Verilator on the zlib RTL branches before they came to main | `runs/zlib-tests`; not rerun on main |

## Release 2 (zlib framing)

Release 2 is open. On main: the specification (its zlib section), its review
(the review table's zlib rows), the model of both formats, and the zlib RTL:
the ZLIB flag of a job from the host interface through dispatcher, tracker
and engines, Adler-32 in each engine's slice and in the zlib stored record,
and the decoder's header, trailer and Adler-32 check. Every CI bench passes
with raw and zlib jobs, every zlib record inflates with Python's zlib, and
the cell-library comparison and both four-state runs carry zlib jobs.

The first full run with the zlib RTL (`runs/full-2b55574`) meets every clock
on all four seeds, hold too, but packs 77,470 logic cells (92.6%), 521 over
the 92% ceiling. The zlib RTL as built costs about 8,350 cells against the
4,360 of the specification's budget, most of it in the six engines (about
887 cells each: the Adler-32 unit, the two-sum trailer queue and the packer's
trailer insertion). The engines' packer was since rebuilt with no cycle change
(trailer placed by byte lanes, output queue shifting to one place), and the
device packs 75,415 cells (90.2%) without place and route
(`runs/zlib-room`, b81a172); every zlib unit alone meets 67 MHz on every
seed (`runs/ooc-decoder`, `runs/ooc-engine`, `runs/ooc-tracker`,
`runs/ooc-adler32`, 2b55574). Not yet done: the full run that confirms the
cell figure and clocks with the savings, coverage with the zlib RTL, the
full-length zlib rates on main, and the release run from a clean checkout.
The netlist smoke test passes with zlib jobs, and row 9 of the planted-fault
table, in the Adler-32 byte unit, is caught by CI (`runs/zlib-cells`).

## Known issues

Each entry gives what is missed or not built, its best figure and what limits
it.

1. **Logic cells.** Run 2b55574 packs 77,470 of 83,640 logic cells (92.6%)
   against a ceiling of 76,949 (92%). This is the first attempt with the
   zlib RTL; the decoder savings of about 7,500 cells are in it. The
   packer savings of b81a172 give 75,415 cells (90.2%) by packing alone;
   the full run that confirms them has not been made. The engines'
   zlib logic is the largest growth (per unit alone: engine 2,691 to 3,398
   LUT4 each, decoder 23,543 to 24,548, result assembly 1,864 to 2,698).
2. **Sizes.** The decoder is 24,548 LUT4 alone with its zlib logic, against
   the plan's 12,000 to 15,000. The tracker is 9,130 against 2,500. Nothing
   was padded or cut.
3. **Clock margins.** Every clock is met on all four seeds of run 2b55574,
   the worst core seed at 59.47 MHz. The core clock now ends in result
   assembly's state driving staging's block RAM read enables across the die
   (13.3 ns of routing) or in the tracker's path into the register file, and
   clk_sys in the SDRAM controller's take to its command pin registers. The
   SDRAM link figures count the driving flop's clock to output twice, so
   they are high by about 0.4 ns.
4. **Murphi models.** The link reordering models take one direction at a
   time with two frames in flight; the tracker model runs 2 entries, 3
   engines and 5 jobs, and offers a record one cycle after its push where
   the RTL takes two. `make model` takes 6 min 15 s, over its 5-minute aim.
5. **Link tests.** The line-rate run uses the bench's 64 KB ring, not the
   board's 32 MB, and its record-order check reads a core probe, so it
   cannot run on the netlist. The core testbench cannot aim a fault at a
   given payload word of a stored block; the abort is tested in the result
   assembly unit bench and at top level instead.
6. **Assumed figures.** The SDRAM and RGMII budgets use ECP5 and device
   figures marked as assumed, tLZ and tHZ of the SDRAM model among them. A
   read right after a trace write is reached only by chance; the directed
   turnaround cases use the host clients.
7. **Models of primitives.** Yosys ships DP16KD only as a black box, so the
   cell-library comparison and the netlist smoke test use the project's own
   DP16KD model; EHXPLLL, IDDRX1F and ODDRX1F use the bench's stand-ins in
   the netlist run as well.
8. **Coverage.** The figure (96.3%) was measured before the zlib RTL. An
   assignment counts as covered when each driven bit toggles both ways, and
   constant bits inside a concatenation count against it. The trace unit
   bench and the cell-macro comparison stay outside the merged figure.
9. **Planted-fault gaps.** One row of the planted-fault table is drawn in
   the zlib logic (the Adler-32 byte unit); the decoder's zlib logic has
   none, and the four-state runs see only the core's outputs and the chip's
   pins. Synthesis
   passes an undriven register input (only lint catches it), so the
   synthesis plants use a construct that fails at elaboration. The
   top-clocks-pnr plants edit copies of its log and configuration, and the
   chip core_reset plants are forced from the bench. Row 7 of the table was
   drawn from simulation-only code and is listed equivalent.
10. **zlib choices.** A zlib job whose output matches but whose trailer
    differs fails with code 0F, which hides a compare mismatch behind it;
    a two-byte zlib stream fails as TRUNCATED.

## Layout

| Folder | Contents |
|---|---|
| `rtl/core` | the core: engines, decoder, staging, compressed FIFOs, tracker and arbiter, dispatcher, result assembly, register file |
| `rtl/cells/asic`, `rtl/cells/fpga` | the two cell libraries |
| `rtl/top` | chip top level, clocks and resets, host interface, SDRAM controller, trace capture |
| `constraints` | pins and I/O standards, clock-crossing bounds |
| `model` | the bit-exact C++ model, corpus generator and rate model |
| `formal` | Murphi models of the link protocol and the tracker pipeline |
| `tb` | testbenches and models (PHY, SDRAM, host) |
| `flow` | synthesis scripts and the checks of a full-size run |
| `mutation` | the planted-fault table and the script that draws and applies it |
| `tests/cases` | inputs the project writes (corpus definition, flow check cases) |
| `runs` | records of the runs that decided something, with report excerpts |
