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

The test command is `make test`, which `.ci/run` calls on a clean clone
after installing what it needs. On commit 3c1f39b it passed all 71 checks in
12 minutes from a clean clone with an empty HOME.

| Command | What it does | Where |
|---|---|---|
| `make test` | every CI check: lint, unit and core testbenches against the model, cell-library comparison, four-state runs of the core and the chip, chip smoke and short tests, whole-design synthesis, pin check, pack check, planted faults | CI (`.ci/run`) |
| `make full-run` | whole design with the stock `synth_ecp5 -nowidelut` (or `FULL_SYNTH_SCRIPT=flow/synth_quick.tcl`), host and SDRAM placement regions, nextpnr-ecp5 static placer on seeds 1 (committed) to 4 side by side, timing, hold, crossing, region, link and pin checks, placement picture, bitstream from seed 1 | outside CI, about 70 minutes |
| `make verification-core-full` | full-length core runs in Verilator on every corpus class, the mix and the short-job set, beside the model's rates | outside CI, under 2 minutes |
| `make system-netlist` | the chip smoke test on the synthesized netlist | outside CI, about 22 minutes |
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
| Every engine at 1 B/cycle, no cycle lost between jobs | 1.0000 B/cycle on every engine, 0 lost cycles, 0 stalls, every corpus set and the short-job set | met in Verilator | `runs/core-rates`, 225caa0 |
| 300 MB/s at the core boundary on every corpus class | 6.0000 B/cycle (300.0 MB/s at 50 MHz) on text, repetitive, random, mix and the three short-job sets; model 6.000 | met in Verilator | `runs/core-rates`, 225caa0; `runs/model-rates`, a7317ee |
| Decoder keeps pace | 7.2056 (text), 7.6242 (repetitive), 7.4000 (mix) B/cycle over the decoder occupancy, fill included, equal to the model; short jobs at 630, 588 and 642 bytes 6.1230, 6.1091, 6.1816 | met in Verilator | `runs/core-rates`, 225caa0 |
| Minimum match length | 3, since the text class decodes at 7.206 B/cycle with the new fill (at least 6 needed) | decided | `runs/model-min-match`, `runs/model-rates`, a7317ee |
| Per-job results bit-exact to the model, L_AC of 27 cycles on every job | every record, L_AC, end cycle, verdict cycle, decode cycles and bytes of every copy cycle checked on the 10 CI scenarios and the rate sets | met | `runs/core-rates`, 225caa0; `runs/decoder-unit`, 3e976b4 |
| Core cycle-identical on both cell libraries | 29 boundary outputs equal for 19,134 cycles, 40 records | met | `make verification-cells`, 1054239 |
| Core clock 50 MHz on the full device | 47.51 MHz on the committed seed; 48.08, 49.85 and 46.38 on seeds 2 to 4, all limited by result assembly's CRC-32 path (registered in 1054239) | **not met** | `runs/full-7105362`, 7105362 |
| clk_sys 125 MHz on the full device | 128.77 MHz on the committed seed; 131.54 and 132.93 on seeds 2 and 3; 108.90 on seed 4 (trace FIFO read across the die) | met on 3 of 4 seeds | `runs/full-7105362`, 7105362 |
| RGMII receive 125 MHz on the full device | 161.76, 198.14, 164.50 and 163.37 MHz | met on every seed | `runs/full-7105362`, 7105362 |
| Hold on every clock | no hold violation on any seed | met | `runs/full-7105362`, 7105362 |
| Every crossing listed, synchronized and bounded | 7 domain pairs on every seed, worst 3.43 ns against 8 ns | met | `runs/full-7105362`, 7105362 |
| Every port with its pin and I/O standard | 78 ports in banks 1, 2, 3 (3.3 V) and 6, 7 (2.5 V), checked against the LPF and the package database | met | `make ci-pins`, `make docs-check` |
| Committed seed and one of three others meet every clock | no seed meets clk_core | **not met** | `runs/full-7105362`, 7105362 |
| Units timed alone, a third faster than their clock | decoder 68.42 and 68.14 MHz (67), its back end 76.31 and 77.69; engine 85.55 and 86.44, staging 93.57, 92.70, 87.32, tracker 79.71, 82.24, 78.84 (67); SDRAM 200.56 and 212.45, hif_logic 167.76 and 167.08 (167) | met | `runs/ooc-decoder`, 06d91ea; `runs/ooc-host`, 5f53e0a; other `runs/ooc-*` |
| Link at 118 MB/s each way | 118.69 MB/s of jobs and 119.57 MB/s of results on random blocks in the chip bench (300 jobs, every record once and bit-exact); 118.74 and 120.61 MB/s by calculation | met | `runs/top-tests`, 8743cab |
| SDRAM 286 of 350 MB/s | 65.5% of the 125 MHz bus cycles for the client rates with refresh and turnaround | met by calculation; 462 MB/s moved by three clients in simulation | specification, SDRAM section; `top-sdram-sim` |
| SDRAM and RGMII timing budgets | SDRAM command, write and read windows calculated with the assumed figures marked, and checked in the chip bench (command window 2.1 to 6.6 ns, read 3.6 to 5.7 ns against 3.5 to 5.7 ns calculated) | met by calculation and simulation | `runs/io-budgets`, 0483818 |
| Testbench covers 90% of the RTL's lines | 97.2% of 4,220 lines over the whole RTL, every unit listed | met | `runs/coverage`, e2a0df5 |
| Smoke test on the synthesized netlist | passes, same summary as the RTL (the netlist's DP16KD were empty black boxes before) | met | `runs/top-tests`, 0120ab6; rerun on 48af88c |
| Four-state run in Icarus after reset | core: 4 records, 0 unknown control values; chip: 3 records, 0 unknown pins in 8,520 cycles | met | `make verification-xprop`, 7105362; `make top-xprop`, bfcf9f5 |
| Link and tracker protocols model-checked | both models pass and catch their planted bugs in 4 min 43 s; the planted "dispatcher ahead of a retry" is not caught | met, with the cuts and the miss listed | `runs/model-murphi`; `make model`, 48af88c |
| Planted faults caught by CI | every row of `mutation/table.tsv` caught, one equivalent, one left with its deleted file | met | `make mutation-run` in CI, 3c1f39b |
| Bitstream packs | ecppack of seed 1 | met | `runs/full-7105362`, 7105362 |

## Known issues

Each entry gives what is missed or not built, its best figure and what limits
it.

1. **Core clock.** 49.85 MHz is the best seed of run 7105362 and 47.51 MHz
   the committed one, against 50 MHz. All four seeds end in result assembly,
   from an unregistered compressed FIFO block RAM output (4.1 ns
   clock-to-out) through the CRC-32 of up to eight bytes. Commit 1054239
   registers that path; its full-size run had not been recorded when this
   list was written. The paths behind it are not known, because nextpnr
   reports one path per clock. Attempts so far: the walk-era decoder
   (14.94 and 18.87 MHz, six runs of one structure), the rebuilt decoder of
   one-select loops (47.51 MHz), and the result-assembly register.
2. **Sizes.** The rebuilt decoder is 29,655 LUT4 alone against the plan's
   12,000 to 15,000 (per-offset decode 6,312, exit table 8,705 of which the
   join of its two halves is about 6,400, fields 5,562, back end 6,986), and
   the tracker 8,450 against 2,500. The chip fills 94% of the logic cells.
   Nothing was padded or cut.
3. **clk_sys on seed 4.** The trace FIFO's block RAM output feeds the trace
   write port's link register without a register of its own, and on seed 4
   that register is placed by the SDRAM controller, 60 columns away
   (108.90 MHz). The other seeds meet 125 MHz.
4. **Retry-deadlock core scenario** (`make verification-core-deadlock`,
   outside CI) never reaches its precondition and fails on its cover point:
   at most 6 to 12 of 16 entries wait for a retry at once, because the fixed
   engine starts a retry as soon as it stops. It stays as a listed miss.
5. **Murphi models.** The link model holds one frame in flight per direction
   and does not check reordering; the tracker model runs 3 entries and 3
   engines, does not check livelock, nor parity and CRC-32 errors, and still
   models the old half-free gate. The planted "dispatcher ahead of a retry"
   is not caught at any size that fits five minutes (21 million states,
   374 s, no error at 9 jobs).
6. **Link tests.** The line-rate run uses the bench's 64 KB ring, not the
   board's 32 MB, and its record-order check reads a core probe, so it
   cannot run on the netlist. The core testbench cannot aim a fault at a
   given payload word of a stored block; the abort is tested in the result
   assembly unit bench and at top level instead.
7. **Assumed figures.** The SDRAM and RGMII budgets use ECP5 and device
   figures marked as assumed, and the chip bench models no bus turnaround
   (tHZ, tLZ).
8. **Models of primitives.** Yosys ships DP16KD only as a black box, so the
   cell-library comparison and the netlist smoke test use the project's own
   DP16KD model; EHXPLLL, IDDRX1F and ODDRX1F use the bench's stand-ins in
   the netlist run as well.
9. **Receiver preamble.** The receiver needs at least one 0x55 byte before
   the start-of-frame byte, where the interface description allows any
   number.
10. **Coverage** counts procedural lines only (Verilator), so continuous
    assignments are not in the figure. The SDRAM, trace and cell-macro unit
    benches run in Icarus and are not merged.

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
