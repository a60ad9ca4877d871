# Compressor engine, out-of-context timing

## 1. Flow

One `compressor_engine` (minimum match 3) is synthesized with
`synth_ecp5 -nowidelut` on the FPGA cell library of rtl/cells/fpga, whose
block RAM tiles are DP16KD instances (the DP16KD simulation model is read as a
black box). It is placed and routed with nextpnr-ecp5 0.11 for the
LFE5U-85F-8BG381 with `--out-of-context --placer static --freq 67`, two seeds
side by side and a third one after them. The command is `make engine-ooc`
(seeds in `ENGINE_SEEDS`, default 1 and 2), which fails when nextpnr misses
67 MHz.

## 2. Results

The table below compares the three runs. Fmax is the figure nextpnr reports
after routing.

| Run | Change                          | LUT4  | CCU2C | FF    | EBR | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|-----|---------------------------------|-------|-------|-------|-----|--------------|--------------|--------------|
| 1   | first complete RTL              | 2,621 | 210   | 1,936 | 8   | 56.46 (fail) | 58.02 (fail) | not run      |
| 2   | coder split into two stages     | 2,658 | 208   | 1,979 | 8   | 86.07        | 85.79        | 84.15        |
| 3   | retry beside a waiting job      | 2,688 | 208   | 2,001 | 8   | 85.55        | 86.44        | not run      |

Placement of run 2 uses 3,254 of 83,640 TRELLIS_COMB cells and 8 of 208
DP16KD, and run 3 uses 3,284 TRELLIS_COMB cells. The LUT count is well below
the estimate of about 4,500 per engine, and the design was neither padded nor
cut toward it.

## 3. Run 1 to run 2

In run 1 the coder turned a symbol into its literal or length code, its extra
bits, its distance code and the concatenated item in a single cycle. The worst
path ran from the matcher's symbol registers through the length code and the
variable shifts of the item:

```
Info:   clk-to-q  0.40  0.40 Source matcher.symbol_length_TRELLIS_FF_Q.Q
Info:      logic  0.35  1.60 Source matcher.symbol_length_CCU2C_A1_S1_CCU2C_S1_S0_CCU2C_S1$CCU2_COMB0.FCO
Info:      logic  0.33  1.93 Source matcher.symbol_length_CCU2C_A1_S1_CCU2C_S1_S0_CCU2C_S1_1$CCU2_COMB0.F
Info:      logic  0.35  4.68 Source coder.item_now_LUT4_Z_18_C_..._CCU2C_COUT$CCU2_COMB0.FCO
ERROR: Max frequency for clock 'clk': 56.46 MHz (FAIL at 67.00 MHz)
```

The codes and extra bits are now registered (the code stage of table 5.3 in
the specification) and the item is assembled from them in the next cycle.
This adds one cycle of stream latency and does not change the stream. The
flip-flop count rose by 43. Run 2 also carries three later changes that do not
touch the critical paths (done_valid one cycle earlier, unused flags dropped,
run_last registered).

## 4. Worst paths of run 2

All three seeds end on the length code of the coder, from the matcher's
symbol length through the code and extra-bit arithmetic, 11.6 to 11.9 ns with
4.6 ns of logic:

```
Info:   clk-to-q  0.40  0.40 Source matcher.symbol_length_TRELLIS_FF_Q.Q
Info:                          Sink coder.code_TRELLIS_FF_Q_5.DI
Info: 4.64 ns logic, 7.24 ns routing
Info: Max frequency for clock 'clk': 84.15 MHz (PASS at 67.00 MHz)
```

In earlier placements of the same design the extension read address came
next, from the match state through the byte compare and the bank address
adder to the input buffer (3.2 ns of logic, 8.3 ns of routing). Both leave
about 3 ns of slack at 67 MHz.

## 5. Run 2 to run 3

The engine now holds a retry beside a first attempt that waits to start, with
separate descriptor registers for each, the retry_ready output and a flush of
the source words fetched for the first attempt. The start and take logic
selects the next job's half and length through one more multiplexer. This
cost 30 LUT4 and 22 flip-flops. The worst path of neither seed passes
through the new start logic. Seed 1 ends on the extension read address into
the input buffer, seed 2 on the length code:

```
Info:      setup  0.17  11.69 Source banks[1].input_bank.lanes_together.array.columns[0].rows[0].tile.ram.ADB9
Info: 3.13 ns logic, 8.56 ns routing
Info: Max frequency for clock 'clk': 85.55 MHz (PASS at 67.00 MHz)

Info:      setup  0.00  11.57 Source coder.code_TRELLIS_FF_Q_4.DI
Info: 4.66 ns logic, 6.90 ns routing
Info: Max frequency for clock 'clk': 86.44 MHz (PASS at 67.00 MHz)
```

## 6. Not covered

Only the core clock of one engine is timed, without the core around it. The
start_grant input comes from the tracker in the same cycle as start_request,
so the path through the tracker's allocation into the engine's start logic is
timed only in a core-level run. The run with minimum match 4 was not placed,
and run 3 was placed with seeds 1 and 2 only.

## 7. Rerun on release 1.1

The engine was run again at commit 9fd63d7, whose RTL is that of release
1.1 (d28cb2c), with `make engine-ooc` (stock `synth_ecp5 -nowidelut`,
nextpnr-ecp5 `--out-of-context --placer static --freq 67`, seeds 1 and 2).
The figures below replace those of run 3, which predate the reset gating
and the retry flush of the final RTL. The seed 1 figure is the one first
given, without a record, when the common frequency check was planted.

| Run | Commit  | LUT4  | CCU2C | FF    | EBR | Seed 1 (MHz) | Seed 2 (MHz) |
|-----|---------|-------|-------|-------|-----|--------------|--------------|
| 4   | 9fd63d7 | 2,691 | 208   | 2,001 | 8   | 82.74        | 89.12        |

The placed engine takes 3,287 TRELLIS_COMB cells.

## 8. Release 2 with zlib framing

The engine was timed on the zlib RTL of commit 2b55574 with `make
engine-ooc` (seeds 1 and 2) and `make engine-ooc ENGINE_SEEDS=3`. It now
holds its slice of result assembly (result_slice with adler32_byte), a
queue of two sums and the format bit of each job, and the coder packs the
zlib header in front of the first item and the Adler-32 trailer after the
last. The engine RTL of run 4 (9fd63d7) is that of commit 02e55ab, the last
one on main without zlib, so run 4 is the figure before zlib.

| Run | Commit  | LUT4  | CCU2C | FF    | EBR | TRELLIS_COMB | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|-----|---------|-------|-------|-------|-----|--------------|--------------|--------------|--------------|
| 4   | 9fd63d7 | 2,691 | 208   | 2,001 | 8   | 3,287        | 82.74        | 89.12        | not run      |
| 5   | 2b55574 | 3,398 | 298   | 2,282 | 8   | 4,218        | 79.98        | 75.38        | 80.50        |

Every seed meets 67 MHz, the slowest with 12.5 % to spare against 23 %
before. The worst path of every seed now lies in the zlib logic of the
packer. It runs from the item count (seeds 1 and 3) or a register that
synthesis names after the byte count (seed 2) through the byte count, the 4 trailer bytes added for a zlib job (engine_coder.sv
lines 241 to 244), the expansion compare and the count of end words into
the write data of the output queue:

```
Info:   clk-to-q  0.40  0.40 Source coder.item_count_TRELLIS_FF_Q_5.Q
Info:                          Sink coder.queue_word_TRELLIS_FF_Q_237.DI
Info: 4.43 ns logic, 8.07 ns routing
Info: Max frequency for clock 'clk': 79.98 MHz (PASS at 67.00 MHz)

Info:                          Sink coder.queue_word_TRELLIS_FF_Q_99.DI
Info: 4.45 ns logic, 8.81 ns routing
Info: Max frequency for clock 'clk': 75.38 MHz (PASS at 67.00 MHz)
```

The engine grows by 931 logic cells, and the six engines by 5,586. Two
parts were synthesized alone with `synth_ecp5 -nowidelut` and packed with
`nextpnr-ecp5 --out-of-context --pack-only`, at 02e55ab and at 2b55574:

| Part           | Commit  | LUT4  | CCU2C | FF  | TRELLIS_COMB |
|----------------|---------|-------|-------|-----|--------------|
| engine_coder   | 02e55ab | 1,295 | 76    | 516 | 1,531        |
| engine_coder   | 2b55574 | 1,804 | 86    | 516 | 2,068        |
| result_slice   | 2b55574 | 121   | 80    | 220 | 319          |

The slice takes the 319 cells that the specification's logic budget gives
it. The packer grows by 537 cells against about 60 in that budget. A
zlib job's trailer can start at any of 14 byte offsets behind the last
item, so its 32 bits are shifted across 136 bits, and each place of the
output queue now takes one of three words of that field in place of one of
two. The rest of the growth, about 75 cells, is the queue of two sums and
the format bit in the engine's job places.

No RTL was changed for this record, so engine-test was not run again.
