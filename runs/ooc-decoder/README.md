# Decoder, out-of-context timing

## 1. Flow

The decoder is synthesized alone on the FPGA cell library of rtl/cells/fpga,
whose block RAM tiles are DP16KD instances (the DP16KD simulation model is
read as a black box). The script flow/decoder/synth.ys runs the stages of
`synth_ecp5 -nowidelut` with three steps left out, because none of them
finished in the time given to it on the first decoder: the SAT-based `share`
pass of the coarse stage, the `&mfs` step of the ABC9 script and the
`&verify` check that ABC9 appends. LUT mapping is called directly, with
`-maxlut 4` in place of the `-nowidelut` that `synth_ecp5` would pass to it,
so every figure below is for LUT4 cells without PFUMX or L6MUX21. Placement
and routing use nextpnr-ecp5 for the LFE5U-85F-8BG381 with `--out-of-context
--placer static --freq 67`, two seeds side by side. The whole decoder is run
with `make decoder-ooc`, which fails when a seed misses 67 MHz. A part of the
front end is run alone with the same script and `-top` set to that part.

## 2. Results

The rebuilt decoder follows the word-group structure of the specification's
decoder section, with at most one select in each loop. The table below gives
the runs of the rebuilt front end and of the whole decoder. Fmax is the
figure nextpnr reports after routing.

| Run | Commit  | Part                         | LUT4   | CCU2C | DPR16X4 | FF    | EBR | Seed 1 (MHz) | Seed 2 (MHz) |
|-----|---------|------------------------------|--------|-------|---------|-------|-----|--------------|--------------|
| 7   | d231a49 | symbol stage (fetch to loop) | 14,783 | 870   | 156     | 3,565 | 0   | 103.75       | 105.01       |
| 8   | 4038899 | front end                    | 22,272 | 1,481 | 156     | 6,260 | 0   | 59.34        | 60.60        |
| 9   | 91e08cf | front end                    | 22,838 | 1,426 | 156     | 6,377 | 0   | 60.27        | 57.95        |
| 10  | 91e08cf | whole decoder                | not kept | not kept | not kept | not kept | 16 | 57.58 | 60.33   |
| 11  | e85262d | front end                    | 24,129 | 1,685 | 156     | 6,753 | 0   | 62.16        | 65.12        |
| 12  | e85262d | whole decoder                | 30,982 | 2,244 | 280     | 7,961 | 16  | 60.00        | 61.93        |
| 13  | 9706891 | front end                    | 22,862 | 1,685 | 156     | 6,243 | 0   | 77.35        | 73.92        |
| 14  | 06d91ea | whole decoder                | 29,655 | 2,204 | 280     | 7,251 | 16  | 68.42        | 68.14        |
| 15  | b3bebdc | whole decoder                | 26,345 | 2,204 | 280     | 6,985 | 16  | 66.59        | 65.62        |
| 16  | f8391e1 | whole decoder                | 26,301 | 2,204 | 280     | 6,985 | 16  | 67.70        | 64.97        |
| 17  | 94fdc7b | whole decoder                | 26,672 | 2,204 | 280     | 6,985 | 16  | 71.65        | 68.56        |
| 18  | a6dd304 | whole decoder                | 23,816 | 1,590 | 304     | 7,134 | 16  | 68.01        | 68.60        |
| 19  | fc1959a | whole decoder                | 23,776 | 852   | 312     | 7,235 | 16  | 70.16        | 69.81        |
| 20  | 165cae3 | whole decoder                | 23,755 | 852   | 312     | 7,299 | 16  | 73.57        | 75.20        |

The first decoder, which walked up to eight symbols in one cycle, is kept
below as the figures before the rebuild.

| Run | Change                                   | LUT4   | CCU2C | FF    | EBR | Seed 1 (MHz) | Seed 2 (MHz) |
|-----|------------------------------------------|--------|-------|-------|-----|--------------|--------------|
| 1   | first complete RTL, wide LUTs by mistake | 31,709 | 2,719 | 2,505 | 16  | 16.91        | not run      |
| 2   | 4-input LUTs, full fields for two pairs  | 29,514 | 2,580 | 2,513 | 16  | 14.88        | 15.40        |
| 3   | byte sources in the data stage           | 29,322 | 2,580 | 2,594 | 16  | 14.12        | 14.28        |
| 4   | pair limit without adders, word count    | 29,163 | 2,559 | 2,588 | 16  | 14.91        | 15.10        |
| 5   | output count independent of the checks   | 29,375 | 2,559 | 2,588 | 16  | 18.00        | 17.92        |
| 6   | pair fields taken in the walk cycle      | 29,256 | 2,568 | 2,632 | 16  | 19.47        | 19.51        |

Run 14, at commit 06d91ea, meets 67 MHz on both seeds, against 19.5 MHz
before the rebuild. Its 29,655 LUT4 and 280 distributed RAM cells (156 in the
front end's word buffer, the rest in the group queue) pack into 38,503 of the
83,640 TRELLIS_COMB cells (46 %). Run 12 used the back end's decoder_copy.sv
as it stood uncommitted in the working tree. Run 10's netlist and logs were
overwritten by run 12 in the same folder, so only its frequencies are kept.

## 3. Parts of the front end against the structural estimate

Each part was synthesized alone at commit 06d91ea. The table below sets the
LUT4 count of each part against the figure derived by structure for the
decoder's budget. A CCU2C cell holds two LUT4. The parts alone sum to 23,850
LUT4, and the back end takes the remaining 6,000 to 7,000 LUT4 of run 14 and
its 16 EBR.

| Part                          | Module            | LUT4  | CCU2C | FF    | Estimate |
|-------------------------------|-------------------|-------|-------|-------|----------|
| Fetch and word pairs          | decoder_fetch     | 181   | 72    | 222   | none     |
| Per-offset decode             | decoder_offsets   | 6,312 | 792   | 1,324 | 2,200    |
| Exit table                    | decoder_table     | 8,705 | 0     | 1,490 | 3,600    |
| Word buffer and symbol loop   | decoder_loop      | 544   | 284   | 552   | none     |
| Walk                          | decoder_walk      | 1,868 | 24    | 1,365 | 1,100    |
| Field selection               | decoder_fields    | 5,562 | 176   | 716   | 3,900    |
| Formation                     | decoder_formation | 678   | 297   | 422   | 4,000 with queue and copy |

The exit table is over its estimate because of the join of the two halves.
Synthesized without the join, the four band stages of both halves take 2,257
LUT4. The join makes one 31-way select of a 6-bit entry for each of the 32
lower offsets, about 6,400 LUT4, and the estimate did not count it. The table
built from the top down, which needs no join, is given in section 5.

The per-offset decode spends most of its LUT4 on the distance code position,
a 7-way select of the distance extra bits behind each of the 64 possible
starts. Writing the fixed-code tables as constants in place of arithmetic
moved about 190 CCU2C into LUT4 without a net saving. The word buffer holds
16 words of lengths, stream bits and exit entries in 156 TRELLIS_DPR16X4,
read without a clock by the loop, and the loop cycle turns the lengths into
next starts for the walk (the CCU2C of decoder_loop).

## 4. Runs 7 to 12

Run 7 is the symbol stage alone: fetch, per-offset decode, exit table, word
buffer and symbol loop. Both seeds end in the first cycle of the per-offset
decode, from the stream bits through the distance code position to the
selected extra bits, with 2.75 ns of logic and 6.9 ns of routing. The loop
itself, one 32-way select of the exit entry by the 5-bit entry offset, is not
among the worst paths.

Run 8 added the walk, fields and formation and ended in the fields, from the
window through the symbol, the distance code position, the distance and the
full pair length to the truncation compare and the kind (16.85 ns on seed 1).
In run 9 a stopping symbol carries its reason in place of its length from
the per-offset decode (end-of-block, truncated, bad length code, bad
distance code, failing header), so the fields no longer recompute the length
or the truncation, and the distance code position is found in the window
cycle. The fields left the worst paths, and both seeds then ended in the
walk, two steps of a 64-way select of the length and an addition, 17.3 ns
with 13.7 ns of routing on seed 2.

In run 11 the loop cycle turns every length into the next start, so a walk
step is one select without an adder. The front end reached 62.16 and 65.12
MHz and still ended in the walk, with 3.4 ns of logic and 12.7 ns of routing
over 19 cells. In the whole decoder (run 12) the worst path on both seeds ran
from the checks of the second formation cycle through the first failing item
and the end item's code into the write data of the group queue's distributed
RAM:

```
Info:                          Sink back.queue.storage.0.56$DPRAM_COMB1.WD
Info: 4.60 ns logic, 11.55 ns routing
ERROR: Max frequency for clock 'clk': 61.93 MHz (FAIL at 67.00 MHz)
```

Two changes closed both. A walk step at step k can only start at 7k or
later, so the entries below are left open and each select shrinks (run 13,
front end 77.35 and 73.92 MHz). Formation makes its checks in the first cycle
against the base the group will see, which is the base plus the bytes of the
group being written in the second cycle, so the second cycle keeps only the
first-failure select ahead of the queue write. Run 14 then ends on both seeds
in the first formation cycle, from the fields through the positions within
the group to the distance check, with 0.3 ns to spare:

```
Info: 5.99 ns logic, 8.62 ns routing
Info: Max frequency for clock 'clk': 68.42 MHz (PASS at 67.00 MHz)
```

## 5. Exit table in bands

From commit b3bebdc the exit table is built from the top of the word down in
bands of 7 offsets, with two bands in each of cycles 7 to 10 and offsets 0 to
7 in cycle 11. It keeps the five cycles of table 6.5 and gives the same
entries, and decoder-sim, decoder-plant and the front-end bench pass on it.
The table alone was synthesized with the same script and `-top
decoder_table` and placed on the same two seeds. The table below compares it
with the two halves and their join, as they stood at b0c686f.

| Exit table               | Commit  | LUT4  | FF    | Seed 1 (MHz) | Seed 2 (MHz) |
|--------------------------|---------|-------|-------|--------------|--------------|
| two halves and the join  | b0c686f | 8,712 | 1,490 | 211.10       | 205.51       |
| bands from the top down  | f8391e1 | 5,597 | 1,224 | 144.30       | 143.62       |

The bands take 3,115 LUT4 less than the halves with their join, but more
than the 2,257 of the halves' band stages alone. In a half, an offset close
to the boundary reaches it with most lengths, so most of its choices are
constants. In one table every offset below 33 takes an entry of the same
word for each of the 23 lengths, which makes 1,018 chained choices against
564 in the two halves. Alone, the table ends on seed 1 in the two band
selects of cycle 9, eight LUT4 with 1.84 ns of logic and 5.09 ns of routing.

In the whole decoder the table saves 3,354 LUT4 and 266 FF (run 16 against
run 14), and the packed design takes 35,149 of the 83,640 TRELLIS_COMB cells
(42 %). Runs 15 and 16, which differ only in how the table's loop bounds are
written, each miss 67 MHz on at least one seed. Every failing seed ends in
the first formation cycle, on the path that left 0.3 ns in run 14, from the
field count through the positions within the group to the distance check:

```
Info:                          Sink front.formation.ready_far_TRELLIS_FF_Q_5.DI
Info: 5.90 ns logic, 9.49 ns routing
ERROR: Max frequency for clock 'clk': 64.97 MHz (FAIL at 67.00 MHz)
```

The table is not on it, and the path moves with the placement alone. A
trial on b3bebdc that bracketed the pair sums of the positions, as it stood
uncommitted in the working tree, reached only 63.69 and 63.19 MHz on the
same path and was dropped.

The distance check waited for the position of the item (up to three
additions) and then for the subtraction and the compare. In run 17 the
distance less the bytes before each item is formed as one sum of all its
terms, so the check no longer follows the positions' adders. The positions
are kept for the end and length checks. The values are the same because the
bytes before an item never reach 8,192. Formation alone grows from 678 to
964 LUT4, the whole decoder by 371. Run 17 meets 67 MHz on both seeds. Seed 1 ends in the length check of the first formation
cycle and seed 2 in the back end, from the history read to the data stage:

```
Info:                          Sink front.formation.ready_long_TRELLIS_FF_Q_7.DI
Info: 5.07 ns logic, 8.88 ns routing
Info: Max frequency for clock 'clk': 71.65 MHz (PASS at 67.00 MHz)

Info:                          Sink back.data.next_choice_LUT4_Z_76_D_LUT4_Z_C_TRELLIS_FF_Q_2.DI
Info: 3.90 ns logic, 10.68 ns routing
Info: Max frequency for clock 'clk': 68.56 MHz (PASS at 67.00 MHz)
```

decoder-lint, decoder-sim, decoder-plant (4 of 4 caught), the front-end
bench and its planted faults (4 of 4 caught), core-lint, verification-core,
verification-cells and verification-xprop pass at 94fdc7b.

## 6. Logic cells made free for zlib framing

Release 1.1 fills 75,642 of the 83,640 logic cells, and the zlib logic must
fit under 92 % (76,949). At 9fd63d7, whose decoder RTL is that of run 17,
the decoder alone packs into 35,520 TRELLIS_COMB cells. `make
decoder-stages` synthesizes every decoder module alone with the script of
section 1 and tabulates its cells, and `make decoder-ooc` gives the packed
figure in the nextpnr log. Three causes account for most of the excess over
the structural estimate.

First, the per-offset decode decoded the extra bits of a distance code at
each of 77 bit positions and then chose four extra bits and a flag behind
every offset, and then added the extra bits to the length, the offset to the
length for the truncation compare, and the loop added the offset to the
length once more for the walk. Second, every carry chain costs logic cells
beyond its CCU2C, because nextpnr adds CCU2C cells that feed the carry in
and out of each chain. A 16-bit adder alone packs into 22 TRELLIS_COMB for
its 8 CCU2C (`nextpnr-ecp5 --pack-only`), and two 8-bit adders into 26.
Yosys maps to chains every compare of more than four bits, even against a
constant, and the division behind `%`. At 9fd63d7 the decoder has 673
chains, and the packed design holds 7,166 cells in carry mode, 4,408 for its
2,204 CCU2C and 2,758 added by nextpnr. A TRELLIS_DPR16X4 takes six cells,
four for the RAM and two blocked by its write port. Third, the field windows
and the walk selects covered all 64 starts for every symbol of a group.

The changes keep the cycle of every stage in table 6.5, so the schedule,
L_AC and every record stay as they were. Only values inside the symbol stage
change, and the walk receives the same next starts as before:

- The per-offset decode selects the four high bits of the distance code
  behind the length code and decodes them once (the extra bits follow from
  them), and gives the bit at which the symbol ends (8 to 94) in place of its
  length, with the stop reasons below 7 as before. The end without the
  distance extra bits is a constant in each branch of the decode, so one
  addition gives the end, and the truncation compare is written bit by bit.
- The word buffer holds the ends, which are the next starts that the walk
  needs, so the 64 adders of the loop cycle go. The buffer grows from 156 to
  188 TRELLIS_DPR16X4.
- An exit table entry whose end is 64 or more is that end less 64, and below
  64 it selects only among the ends that a symbol at its offset can reach.
- A symbol that does not stop is at least 8 bits long, because the 7-bit
  end-of-block code always stops. The walk step k and field window k then
  start at bit 8k or later, and their selects cover only those starts.
- The copy stage finds the source of each byte with three subtractions per
  match in place of 32 compares, the repeat offset of a match of distance 1
  to 7 comes from a table, and a history row address is the base row or the
  next one. Compares against constants in the per-offset decode, the fields,
  the walk and the fetch, and the padded end of the fields, are LUT logic.

The three decoder lints, decoder-sim, decoder-plant (4 of 4 caught), the
front-end bench and its planted faults (4 of 4), the back-end bench,
core-lint, verification-core, verification-cells and verification-xprop
pass at a6dd304 and at fc1959a. At fc1959a the back-end planted faults (5 of
5) and decoder-long (1,293 jobs on each of the three grant patterns) pass as
well. Two planted faults followed their lines into the new exit table: a
9-bit symbol that leaves the word gets an exit one bit too far
(decoder-plant), and an entry takes the exit of the next start without its
stop flag (decoder-front-plant). The table below gives the cells by stage. A
CCU2C is counted as two LUT4 in the last column, which does not include the
chain cells.

| Stage       | LUT4 9fd63d7 | CCU2C 9fd63d7 | LUT4+2 CCU2C 9fd63d7 | LUT4 fc1959a | CCU2C fc1959a | LUT4+2 CCU2C fc1959a |
|-------------|--------------|---------------|----------------------|--------------|---------------|----------------------|
| fetch       | 181          | 72            | 325                  | 160          | 31            | 222                  |
| offsets     | 6,431        | 792           | 8,015                | 4,876        | 214           | 5,304                |
| table       | 5,597        | 0             | 5,597                | 5,380        | 0             | 5,380                |
| loop        | 544          | 284           | 1,112                | 206          | 6             | 218                  |
| walk        | 1,849        | 24            | 1,897                | 1,648        | 0             | 1,648                |
| fields      | 5,584        | 176           | 5,936                | 4,226        | 96            | 4,418                |
| formation   | 964          | 297           | 1,558                | 964          | 297           | 1,558                |
| queue       | 415          | 5             | 425                  | 415          | 5             | 425                  |
| copy        | 3,358        | 516           | 4,390                | 3,366        | 198           | 3,762                |
| history     | 18           | 42            | 102                  | 75           | 5             | 85                   |
| data        | 3,414        | 0             | 3,414                | 3,414        | 0             | 3,414                |

The word buffer (loop) holds 156 TRELLIS_DPR16X4 at 9fd63d7 and 188 at
fc1959a, and the queue 124 in both. The FF count of the front end grows from
5,777 to 6,027, because the stage registers of the exit table and the
per-offset decode carry 7-bit ends and ends without their extra bits. At
a6dd304, the first of the two commits, the stages are as at fc1959a except
offsets (5,072 LUT4, 536 CCU2C), fields (4,187, 120), fetch, copy and history
(as at 9fd63d7).

The whole decoder, placed on three seeds, gives the following figures.
Chain cells are the CCU2C cells that nextpnr adds, and TRELLIS_COMB is
LUT4, twice the CCU2C, the chain cells, six cells per DPR16X4 and the two
cells that drive constants.

| Commit  | LUT4   | CCU2C | Chains | Chain cells | DPR16X4 | FF    | EBR | TRELLIS_COMB | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|---------|--------|-------|--------|-------------|---------|-------|-----|--------------|--------------|--------------|--------------|
| 9fd63d7 | 26,672 | 2,204 | 673    | 2,758       | 280     | 6,985 | 16  | 35,520       | 71.65        | 68.56        | not run      |
| a6dd304 | 23,816 | 1,590 | 398    | 1,658       | 304     | 7,134 | 16  | 30,480       | 68.01        | 68.60        | 69.30        |
| fc1959a | 23,776 | 852   | 161    | 710         | 312     | 7,235 | 16  | 28,064       | 70.16        | 69.81        | 69.13        |
| 165cae3 | 23,755 | 852   | 161    | 710         | 312     | 7,299 | 16  | 28,043       | 73.57        | 75.20        | 74.37        |

The decoder gives up 7,456 logic cells (21 %) at fc1959a. Every seed of
a6dd304 and fc1959a ends in the length check of the first formation cycle,
which those commits did not change:

```
Info:      setup  0.00  14.25 Source front.formation.ready_long_TRELLIS_FF_Q_6.DI
Info: 5.26 ns logic, 9.00 ns routing
Info: Max frequency for clock 'clk': 70.16 MHz (PASS at 67.00 MHz)
Info: 	        TRELLIS_COMB:   28064/  83640    33%
```

That check waited for the byte count of each item (a select on its kind and
the group's count) ahead of three additions and the compare. From 165cae3
the fields' second cycle gives the byte count with the other fields, and the
first formation cycle starts its sums from registers. Fields grow to 4,253
LUT4 and 796 FF, formation falls to 887 LUT4, and the decoder packs into
28,043 cells (7,477 fewer than at 9fd63d7). Seeds 1 and 2 now end in the
copy loop, from the queue's read pointer through the slot selects to the
copy position, and seed 3 in the same formation check:

```
Info:                          Sink back.copy.position_TRELLIS_FF_Q_1.DI
Info: 3.25 ns logic, 10.35 ns routing
Info: Max frequency for clock 'clk': 73.57 MHz (PASS at 67.00 MHz)
```

decoder-lint, decoder-front-lint, decoder-sim, decoder-long, decoder-plant
(4 of 4), the front-end bench and its planted faults (4 of 4), core-lint,
verification-core, verification-cells and verification-xprop pass at
165cae3, whose back end is that of fc1959a.

## 7. Not covered

The margin of run 17 is 2 % on seed 2, and no third seed was run. Runs 14
to 17 show that the first formation cycle and the back end's data stage sit
within a few percent of 67 MHz, so a seed can move across it with the
placement alone. The length check of the first formation cycle still waits
for three additions and a compare. It can be relieved by taking the
positions of pairs of items in the fields' second cycle. Only the core clock
is timed, the paths from the read port and to the output ports are not
constrained out of context, the netlists were not simulated, and the &verify
check of ABC9 was not run.

The savings of section 6 were measured on the decoder alone. The full run
synthesizes the chip with the stock `synth_ecp5 -nowidelut` and not with the
script of section 1, so the chip figure can differ from 7,456 and is known
only from the next full run. No proof of equivalence with 9fd63d7 was made,
so the savings rest on the unit benches, the core scenarios and the
cell-library comparison, which check every record, L_AC, the end and verdict
cycles and the loop cycle of every word against the model. Field windows of
starts past a group's count are now left open, so they read as unknown in a
four-state simulation, and no output depends on them. The three seeds of
165cae3 leave 10 % to 12 % over 67 MHz, but runs 15 to 17 showed that a
seed can move by a few percent with the placement alone, and the zlib logic
will change the decoder's netlist again.

## 8. Release 2 with zlib framing

The decoder was timed again on the zlib RTL of commit 2b55574, which adds
the header and trailer handling of the front end and the Adler-32 check
(decoder_adler with its adler32_word unit). The command is `make
decoder-ooc` with the flow of section 1 on seeds 1 and 2, and `make
decoder-ooc DEC_SEEDS=3` for the third seed. The decoder RTL of 165cae3 is
that of commit 02e55ab, the last one on main without zlib, so the 165cae3
row is the figure before zlib. The table below compares the two. Chain cells
are derived as in section 6.

| Commit  | LUT4   | CCU2C | Chain cells | DPR16X4 | FF    | EBR | TRELLIS_COMB | Seed 1 (MHz) | Seed 2 (MHz) | Seed 3 (MHz) |
|---------|--------|-------|-------------|---------|-------|-----|--------------|--------------|--------------|--------------|
| 165cae3 | 23,755 | 852   | 710         | 312     | 7,299 | 16  | 28,043       | 73.57        | 75.20        | 74.37        |
| 2b55574 | 24,734 | 1,010 | 790         | 312     | 8,020 | 16  | 29,418       | 72.84        | 75.23        | 74.73        |

Every seed meets 67 MHz with at least 8.7 % to spare, and no worst path
passes through the zlib logic. Seed 1 ends in the walk, from the symbol
loop's group entry to a stop flag of the first walk stage. Seeds 2 and 3
end in the copy loop, from the queue's read pointers through the slot
selects to the copy position (decoder_queue.sv line 103 and
decoder_copy.sv line 82 in the report's sources), which was the worst path
of 165cae3 too:

```
Info:                          Sink front.walk.stage_stop_TRELLIS_FF_Q_5.DI
Info: 2.56 ns logic, 11.17 ns routing
Info: Max frequency for clock 'clk': 72.84 MHz (PASS at 67.00 MHz)

Info:                          Sink back.copy.position_TRELLIS_FF_Q_5.DI
Info: 3.32 ns logic, 10.07 ns routing
Info: Max frequency for clock 'clk': 74.73 MHz (PASS at 67.00 MHz)
```

The decoder grows by 1,375 logic cells. The Adler-32 check alone was
synthesized with the same script and `-top decoder_adler` and placed on
seeds 1 and 2 (`make decoder-adler-ooc`):

| Part          | Commit  | LUT4 | CCU2C | FF  | TRELLIS_COMB | Seed 1 (MHz) | Seed 2 (MHz) |
|---------------|---------|------|-------|-----|--------------|--------------|--------------|
| decoder_adler | 2b55574 | 670  | 149   | 662 | 1,042        | 153.66       | 156.10       |

Its worst path runs from the job slot's zlib flag through the word select
into the weighted sums of adler32_word (2.09 ns of logic, 4.42 ns of
routing on seed 1). The other 333 cells of the growth lie in the front
end's header and trailer handling, which changed decoder_fetch,
decoder_offsets, decoder_loop, decoder_symbols and decoder_fields. They
were not counted stage by stage.
The specification's logic budget for zlib framing estimated 1,177 cells
for the decoder (adler32_word 857, the collection register about 70, the
header, trailer and compare about 250), so the decoder is 198 cells over
its estimate.

Out of context the input ports of decoder_adler are not timed, so the
paths from the back end's output into the collection banks are timed only
in the whole decoder, where none of them is the worst. No RTL was
changed for this record, so the decoder benches were not run again.
