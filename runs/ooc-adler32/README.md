# Adler-32 units, out-of-context synthesis and timing

## Flow

Each unit is synthesized alone with `synth_ecp5 -nowidelut` (yosys 0.69
with read_slang) and placed and routed with nextpnr-ecp5 0.11.1 for the
LFE5U-85F-8BG381 with `--out-of-context --placer static --freq 67`, seeds 1
and 2 side by side. The command is `make adler32-ooc`, which fails when a
seed misses 67 MHz. adler32_byte takes one source byte a cycle beside an
engine's CRC-32, and adler32_word takes aligned 64-bit words with byte
enables. Both keep A and B unreduced over the job and share adler32_reduce,
three registered stages that fold with 65536 = 15 (mod 65521). Logic cells
are nextpnr's TRELLIS_COMB count, the figure of the 92% rule.

## Results

The table below gives the first complete RTL of each unit (the commit that
adds this record).

| Unit         | LUT4 | CCU2C | FF  | Logic cells | Seed 1 (MHz) | Seed 2 (MHz) | Latency     |
|--------------|------|-------|-----|-------------|--------------|--------------|-------------|
| adler32_byte | 121  | 80    | 210 | 319         | 204.33       | 207.30       | 4 cycles    |
| adler32_word | 501  | 143   | 422 | 857         | 229.04       | 217.86       | 8 cycles    |

The reduction alone is 68 LUT4, 53 CCU2C and 105 FF. No multiplier is
inferred: 15 h is formed as 16 h - h. The worst paths are short adder
chains, the loop of B in adler32_byte and the padding product in
adler32_word:

```
Info:      setup  0.00  4.89 Source next_b_CCU2C_S1_13_B1_TRELLIS_FF_Q.DI
Info: 2.63 ns logic, 2.26 ns routing
Info: Max frequency for clock 'clk': 204.33 MHz (PASS at 67.00 MHz)

Info:   clk-to-q  0.40  0.40 Source padded_a_TRELLIS_FF_Q_7.Q
Info:      setup  0.00  4.37 Source excess_TRELLIS_FF_Q_23.DI
Info: 1.85 ns logic, 2.52 ns routing
Info: Max frequency for clock 'clk': 229.04 MHz (PASS at 67.00 MHz)
```

## Cause of the cell count

Six byte units and two word units come to 6 x 319 + 2 x 857 = 3,628 logic
cells, well above the 1,306 left under the 92% rule. Most of it is adders.
yosys turns every sum of three or more operands (the weighted sums of a
word, the three-operand loop of B, the folds and the padding product) into
a carry-save tree of LUT4 ahead of one carry chain. A 31-bit sum of three
operands then takes 16 CCU2C and 61 LUT4, where two registered two-operand
adds take 32 CCU2C and no LUT4, 64 cells against 93.

A copy of adler32_word whose weighted sums join pairs, then quads, then the
word (S = S1 + S2, T = T1 + m S1 + T2) with one registered two-operand add
per stage was synthesized only. It gave 324 LUT4, 201 CCU2C and 684 FF
against 501, 143 and 422, about 726 cells by LUT4 plus two per CCU2C against
787, for 4 more cycles of latency. The saving of about 60 cells did not
justify the later verdict, and the copy was not kept. Besides the adders,
the masking of the last word's bytes (64 LUT4) and the reduction (174 cells)
are the largest parts.

## Bench

`make adler32-test` (CI) runs 40 jobs twice through both units against
Python's zlib.adler32, back to back on the first pass and with random gaps
on the second, on seeds 1 and 2: 4096 bytes of 0xFF (the largest B),
4096 zeros, one-byte jobs, every length from 2 to 16, jobs whose folded A
or B needs the last subtraction, and random jobs of 1 to 4096 bytes. It also
checks the latency of every result. `make adler32-plant` (CI) builds four
planted faults (B gaining the old A, the low half's weight of 4 lost, the
padding not removed, the modulus 65519) and a truncated constant for lint,
and each is caught:

```
adler32-plant: byte-order caught, 74 errors
adler32-plant: word-weight caught, 74 errors
adler32-plant: word-padding caught, 48 errors
adler32-plant: modulus caught, 20 errors
plant adler32-lint: caught, %Warning-WIDTHTRUNC: ...adler32_word.sv:189:25
```

## Not covered

The modulus fault was first missed, because no random job left a folded
value between 65521 and the next fold's limit. The generator now adds jobs
that reach the last subtraction of A and of B, and the fault is caught. The
bench is a smoke check of the units alone. The engine slice, the decoder's
collection register, the stored path and the header and trailer handling are
not written, and their cells in the specification are estimates. The units
were placed on seeds 1 and 2 only.
