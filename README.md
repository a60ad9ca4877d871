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

The test command is `make test`, which `.ci/run` calls on a clean clone
after installing what it needs. On commit d28cb2c it passed all 82 checks in
9 minutes from a clean clone with an empty HOME.

| Command | What it does | Where |
|---|---|---|
| `make test` | every CI check: lint, unit and core testbenches against the model (the retry deadlock scenario and its planted-rule deadlock included), cell-library comparison, four-state runs of the core and the chip, chip smoke and short tests, whole-design synthesis, pin check, pack check, planted faults of the design and of every tool check | CI (`.ci/run`) |
| `make full-run` | whole design with the stock `synth_ecp5 -nowidelut` (or `FULL_SYNTH_SCRIPT=flow/synth_quick.tcl`), host and SDRAM placement regions, nextpnr-ecp5 static placer on seeds 1 (committed) to 4 side by side, timing, hold, crossing, region, link and pin checks, placement picture, bitstream from seed 1 | outside CI, 60 to 90 minutes |
| `make verification-core-full` | full-length core runs in Verilator on every corpus class, the mix and the short-job set, beside the model's rates | outside CI, under 2 minutes |
| `make system-netlist` | the chip smoke test on the synthesized netlist | outside CI, about 20 minutes |
| `make coverage-all` | line coverage of the whole RTL over 13 benches, listed by unit | outside CI |
| `make model` | the two Murphi models and their planted protocol bugs | outside CI, about 5 minutes |
| `make model-rates` | the model's compression ratio, stall rate and decoder rate per class | outside CI |

`build/` is a link to a folder under `/var/cache`, made by hand and never
committed; every stage is keyed by the content of its inputs. `.ci/run` makes
its own link under `/tmp` on a clean clone.

## Status

Each figure names the run record under `runs/` that holds it and the commit
it was made from.

| Target (from the requirements) | Figure | State | Run, commit |
|---|---|---|---|
| Every engine at 1 B/cycle, no cycle lost between jobs | 1.0000 B/cycle on every engine, 0 lost cycles, 0 stalls, every corpus set and the short-job set | met in Verilator | `runs/core-rates`, d28cb2c |
| 300 MB/s at the core boundary on every corpus class | 6.0000 B/cycle (300.0 MB/s at 50 MHz) on text, repetitive, random, mix and the three short-job sets; model 6.000 | met in Verilator | `runs/core-rates`, d28cb2c; `runs/model-rates`, a7317ee |
| Decoder keeps pace | 7.2056 (text), 7.6242 (repetitive), 7.4000 (mix) B/cycle over the decoder occupancy, fill included, equal to the model; short jobs at 630, 588 and 642 bytes 6.1230, 6.1091, 6.1816 | met in Verilator | `runs/core-rates`, d28cb2c |
| Minimum match length | 3, since the text class decodes at 7.206 B/cycle with the new fill (at least 6 needed) | decided | `runs/model-min-match`, `runs/model-rates`, a7317ee |
| Per-job results bit-exact to the model, L_AC of 27 cycles on every job | every record, L_AC, end cycle, verdict cycle, decode cycles and bytes of every copy cycle checked on the 11 CI scenarios and the rate sets | met | `runs/core-rates`, d28cb2c; `runs/decoder-unit`, 3e976b4 |
| Core cycle-identical on both cell libraries | 29 boundary outputs equal for 19,134 cycles, 40 records | met | `make verification-cells` in CI, d28cb2c |
| Core clock 50 MHz on the full device | 54.22 MHz on the committed seed; 58.13, 51.14 and 54.47 on seeds 2 to 4 | met on every seed | `runs/full-d28cb2c`, d28cb2c |
| clk_sys 125 MHz on the full device | 133.92 MHz on the committed seed; 152.09, 135.26 and 134.48 on seeds 2 to 4 | met on every seed | `runs/full-d28cb2c`, d28cb2c |
| RGMII receive 125 MHz on the full device | 241.43, 185.98, 251.19 and 221.39 MHz | met on every seed | `runs/full-d28cb2c`, d28cb2c |
| Hold on every clock | no hold violation on any seed | met | `runs/full-d28cb2c`, d28cb2c |
| Every crossing listed, synchronized and bounded | 7 domain pairs on every seed, worst 3.33 ns against 8 ns; 448 host-to-SDRAM link connections flop to flop, worst 5.04 ns of 8 | met | `runs/full-d28cb2c`, d28cb2c |
| Every port with its pin and I/O standard | 78 ports in banks 1, 2, 3 (3.3 V) and 6, 7 (2.5 V), checked against the LPF and the package database | met | `make ci-pins`, `make docs-check` |
| Committed seed and one of three others meet every clock | all four seeds meet every clock | met | `runs/full-d28cb2c`, d28cb2c |
| Units timed alone, a third faster than their clock | decoder 71.65 and 68.56 MHz (67), its back end 76.31 and 77.69; engine 85.55 and 86.44, staging 93.57, 92.70, 87.32, tracker 79.71, 82.24, 78.84 (67); SDRAM 200.56 and 212.45, hif_logic 173.37 and 169.52 (167; 166.42 on seed 1 before the prefetch flags were moved) | met | `runs/ooc-decoder`, 94fdc7b; `runs/link-fixes`, 4b4f4ac; other `runs/ooc-*` |
| Link at 118 MB/s each way | 118.69 MB/s of jobs and 119.57 MB/s of results on random blocks in the chip bench (300 jobs, every record once and bit-exact); 118.74 and 120.61 MB/s by calculation | met | `runs/top-tests`, 8743cab; 118.69 and 119.56 MB/s after the prefetch change (`runs/link-fixes`, 4b4f4ac) |
| SDRAM 286 of 350 MB/s | 65.5% of the 125 MHz bus cycles for the client rates with refresh and turnaround | met by calculation; 462 MB/s moved by three clients in simulation | specification, SDRAM section; `top-sdram-sim` |
| SDRAM and RGMII timing budgets | SDRAM command, write and read windows calculated with the assumed figures marked, and checked in the chip bench (command window 2.1 to 6.6 ns, read 3.6 to 5.7 ns against 3.5 to 5.7 ns calculated) | met by calculation and simulation | `runs/io-budgets`, 0483818 |
| Testbench covers 90% of the RTL's lines | 97.4% of 4,242 lines over the whole RTL, every unit listed | met | `runs/coverage`, d28cb2c |
| Smoke test on the synthesized netlist | passes, same summary as the RTL (the netlist's DP16KD were empty black boxes before) | met | `runs/top-tests`, 0120ab6; rerun on d28cb2c (`runs/release-1.1`) |
| Four-state run in Icarus after reset | core: 4 records, 0 unknown control values; chip: 3 records, 0 unknown pins in 8,521 cycles | met | `make verification-xprop` and `make top-xprop` in CI, d28cb2c |
| Retry deadlock state reached in the core and survived | every entry held by a failed job while every engine holds a waiting first attempt for 655 cycles, all 40 records returned; a core copy with the plan's first retry rules stops there | met | `runs/core-tests` (retry_deadlock, verification-deadlock-plant in CI), dd180fe |
| Link and tracker protocols model-checked | both models pass and catch their six planted bugs in 4 min 35 s, the tracker under the settled FIFO half rule (7,410,519 states, 138 s); the planted "dispatcher ahead of a retry" is not caught, because it only delays a retry and the model checks no livelock | met, with the cuts and the miss listed | `runs/model-murphi`, 3d66df4; rerun on d28cb2c in 4 min 25 s (`runs/release-1.1`) |
| Planted faults caught by CI | every row of `mutation/table.tsv` caught (rows 1, 2, 4, 5, 6, 8), rows 3 and 7 listed equivalent; every lint, synthesis, packing, out-of-context, smoke and pin check also fails once on its own planted input | met | `make mutation-run`, `lint-plant`, `synth-plant`, `pack-plant`, `ooc-plant` and the other plant targets in CI, d28cb2c |
| Bitstream packs | ecppack of seed 1 | met | `runs/full-d28cb2c`, d28cb2c |

## Known issues

Each entry gives what is missed or not built, its best figure and what limits
it.

1. **Clock margins.** Every clock is met on all four seeds of run d28cb2c,
   but the margins are small and move with the netlist. The core clock
   reaches 51.14 MHz on seed 3 (2.3%, in the tracker, whose cells spread
   over the left half of the device). Two netlists of logic proved equal to
   this one missed clk_sys on two seeds (122.41 MHz on a trace writer path
   crossing the die, 124.86 MHz in the host registers, run b58978c), and
   earlier runs missed it on one seed each (124.18 MHz on seed 2 of bca1f23,
   123.43 MHz on seed 1 of 1054239). The chip fills 90% of the logic cells,
   and nextpnr reports one path per clock, so the paths behind the worst are
   not known.
2. **Sizes.** The rebuilt decoder is 26,672 LUT4 alone against the plan's
   12,000 to 15,000 (per-offset decode 6,312, exit table 5,597 in bands,
   fields 5,562, back end 6,986; `runs/ooc-decoder`). The tracker is 8,450
   against 2,500. The chip fills 90% of the logic cells. Nothing was padded
   or cut.
3. **Run 1054239's seed 3 log.** A second nextpnr started by another make
   target wrote into that seed's folder while it routed; its figures come
   from the report and the process's last lines (`runs/full-1054239`).
4. **Murphi models.** The link model holds one frame in flight per direction
   and does not check reordering. The tracker model runs 3 entries and 3
   engines, with the done event one cycle after the last byte (about 13 in
   the RTL), and checks neither livelock nor parity and CRC-32 rejections.
   The planted "dispatcher ahead of a retry" is not caught at any size: it
   holds a retry back only in a cycle in which a job is loaded, so it delays
   the retry but cannot deadlock, and the model has no bounded-wait
   property. The core bench agrees (`verification-deadlock-ahead` passes),
   and the deadlock of the plan's first rules is shown there instead
   (`verification-deadlock-plant`).
5. **Link tests.** The line-rate run uses the bench's 64 KB ring, not the
   board's 32 MB, and its record-order check reads a core probe, so it
   cannot run on the netlist. The core testbench cannot aim a fault at a
   given payload word of a stored block; the abort is tested in the result
   assembly unit bench and at top level instead.
6. **Assumed figures.** The SDRAM and RGMII budgets use ECP5 and device
   figures marked as assumed, tLZ and tHZ of the chip bench's SDRAM model
   among them. No test puts a read right after a write, so the
   read-after-write turnaround was seen only at 45.9 ns against a worst case
   of 20.6 ns (`runs/link-fixes`). The four-state chip bench uses its own
   SDRAM model without the turnaround.
7. **Models of primitives.** Yosys ships DP16KD only as a black box, so the
   cell-library comparison and the netlist smoke test use the project's own
   DP16KD model; EHXPLLL, IDDRX1F and ODDRX1F use the bench's stand-ins in
   the netlist run as well.
8. **Coverage** counts procedural lines only (Verilator), so continuous
    assignments are not in the figure. The SDRAM, trace and cell-macro unit
    benches run in Icarus and are not merged.
9. **Planted-fault gaps.** Synthesis passes an undriven register input
   (only lint catches it), so the synthesis plants use a construct that
   fails at elaboration. The top-clocks-pnr plants edit copies of its log
   and configuration, and the chip core_reset plants are forced from the
   bench, not built from RTL copies. Row 7 of the planted-fault table was
   drawn from simulation-only code and is listed equivalent; the draw skips
   such code since commit 88a5e05.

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
