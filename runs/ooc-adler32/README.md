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

## Release 2: the zlib logic in the units

`make adler32-ooc` was run again on the zlib RTL of commit 2b55574, whose
Adler-32 units are those of 4568b3a. It gave the same cells and the same
frequencies on both seeds (319 and 857 logic cells, 204.33 and 207.30 MHz,
229.04 and 217.86 MHz). The units that hold the zlib logic were then timed
alone at 67 MHz at 2b55574 and, for the figures before zlib, on the RTL of
02e55ab, the last commit on main without zlib (runs/ooc-decoder section 8,
runs/ooc-engine section 8, runs/ooc-tracker run 8). Every seed of every
unit meets 67 MHz. The table below gives the worst seed of each and its
growth in logic cells against the specification's logic budget for zlib
framing (table 15.9).

| Unit | Seeds | Worst seed after | Worst seed before | Cells before | Cells after | Growth | Budget |
|---|---|---|---|---|---|---|---|
| compressor engine, each of 6 | 3 | 75.38 MHz | 82.74 MHz | 3,287 | 4,218 | 931 | about 379 |
| decoder | 3 | 72.84 MHz | 73.57 MHz | 28,043 | 29,418 | 1,375 | about 1,177 |
| decoder_adler, alone | 2 | 153.66 MHz | none | none | 1,042 | part of the decoder | |
| result assembly | 3 | 80.95 MHz | 78.54 MHz | 1,954 | 3,154 | 1,200 | 857 |
| tracker | 3 | 74.09 MHz | 75.05 MHz | 9,322 | 9,190 | -132 | about 50 with the other units |

The engine's budget is the slice's 319 cells and about 60 for the packer's
header and trailer. The slice takes the 319 cells of its budget, and the
packer 537, because the trailer is shifted across 136 bits and each place
of the output queue selects among three words. The six engines take 5,586
cells against about 2,274, which is 3,312 more and most of the excess. The
decoder is 198 cells over, result assembly 343, and the tracker's format
bit costs no cells within the mapper's spread.

The whole design was synthesized with the reduced-effort script of CI and
packed (`make ci-pack`) at both commits to compare with the budget of
release 2 (table 15.10). Its logic cells are those of nextpnr's packer.

| Commit | TRELLIS_COMB | Share of 83,640 | TRELLIS_FF |
|---|---|---|---|
| 02e55ab (before zlib) | 69,785 | 83.4 % | 31,719 |
| 2b55574 (zlib) | 78,131 | 93.4 % | 34,651 |

The zlib RTL adds 8,346 cells against the budget's 4,360. The units timed
alone account for 8,029 of them (six engines, decoder, result assembly and
tracker). The other 317 lie in units not timed alone (dispatcher, register
file, host interface) and in the difference between a unit's synthesis
alone and in the whole design. The budget's estimate of 72,525 cells for
release 2 is 5,606 below 78,131. Of these, 3,986 are the excess of the
zlib logic, and 1,620 were there before zlib: the budget started from
release 1's 75,642 cells less the decoder's 7,477, which is 68,165 against
the 69,785 of 02e55ab. That difference comes from the reduced-effort script,
which its own notes put at about 2 % more LUTs than the stock flow, and
from the changes that reached main between release 1 and 02e55ab. The two
were not separated. The ceiling of 92 % (76,948 cells) is missed by 1,183
cells on this count. The stock synthesis of the full-size run gives the
figure that counts.

No unit missed 67 MHz, so no RTL was changed and no bench was run again.
Only the core clock of each unit is timed. Hold, the ports of each unit and
the paths between units are not, and they are for the full-size run. The
dispatcher, register file and host interface were not timed or counted
alone.
