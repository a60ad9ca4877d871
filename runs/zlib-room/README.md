# Logic cells for the zlib RTL, commit 6a8ad4a

Run 2b55574 packed 77,470 TRELLIS_COMB cells (92.6%), 522 above the
ceiling of 76,948. The largest growth from the zlib RTL was in the compressor
engine, which grew from 2,691 to 3,398 LUT4 and counts six times. Most of it
sat in the coder's packer. Synthesized alone, `engine_coder` went from 1,295
LUT4 before the zlib RTL (02e55ab) to 1,804 at 2b55574, and 464 LUT4 of that
came from the trailer alone (the same coder with the trailer tied to zero
gave 1,340).

## Cause

The packer placed the 32-bit Adler-32 trailer after the padded last item with
`136'(trailer_bytes) << {end_padded, 3'b000}`. Yosys built this as a full
136-bit shifter, and since the trailer can reach bits 102 to 135, the upper
bits of the second and third end words became live in every entry of the
output queue. Each of the four queue entries already took any of the three end
words through its write pointer, and the queue was read through a 4:1 pointer
select on 64 bits.

## Fix

Both structures in `rtl/core/engine_coder.sv` were replaced by equivalent
ones, with no cycle of the coder changed:

* The trailer is turned by `end_padded` modulo 4 bytes (two 32-bit 2:1
  stages), and byte j of the end block ORs in byte j modulo 4 of the turned
  value when j lies from `end_padded` to `end_padded` + 3. The lane enables
  come from a decode of `end_padded`, not from compares, so no carry chain is
  added. The result is the same for every `end_padded` from 0 to 15.
* The output queue shifts toward place 0 on each pop, and every word leaves
  from place 0. A job end writes its words from place `queue_count - pop`
  on, so the read select goes and the write pointers with it.

## Results

The table below gives the figures before (2b55574) and after (6a8ad4a). The
units were synthesized alone with `synth_ecp5 -nowidelut` and
`read_slang -D SYNTHESIS`. The whole device uses stock synthesis
(`flow/synth.tcl`, as `make full-synth`) packed by
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf constraints/top.lpf
--pack-only`, and the before figure was packed again the same way from run
2b55574's netlist. CI's quick synthesis is `make ci-pack`.

| Item                                 | Before         | After          | Change  |
|--------------------------------------|----------------|----------------|---------|
| engine_coder LUT4 / CCU2C / FF       | 1,804 / 86 / 516   | 1,461 / 86 / 512   | -343 LUT4 |
| compressor_engine LUT4 / CCU2C / FF  | 3,398 / 298 / 2,282 | 3,055 / 298 / 2,278 | -343 LUT4 |
| compressor_engine alone, TRELLIS_COMB | 4,218          | 3,875          | -343    |
| Whole device, stock LUT4             | 64,533         | 62,476         | -2,057  |
| Whole device, stock TRELLIS_COMB     | 77,470 (92.6%) | 75,415 (90.2%) | -2,055  |
| Whole device, ci-pack TRELLIS_COMB   | 78,131         | 75,967         | -2,164  |

The stock figure is 1,533 cells below the ceiling of 76,948. CCU2C (4,020),
DPR16X4 (359) and DP16KD are unchanged.

    before: Info:         TRELLIS_COMB:   77470/  83640    92%
    after:  Info:         TRELLIS_COMB:   75415/  83640    90%

The engine alone (`make engine-ooc`, 67 MHz, static placer) kept its margin:

| Seed | 2b55574   | 6a8ad4a   |
|------|-----------|-----------|
| 1    | 79.98 MHz | 76.59 MHz |
| 2    | 75.38 MHz | 77.16 MHz |

## Checks

These passed on 6a8ad4a: `engine-test`, `engine-test-x`,
`engine-test-plant` (each planted fault caught), `verification-core` and
`verification-core-zlib`. The result files of `engine-test` (every case on
minimum match 3 and 4, with the zlib case) and of `engine-test-x` are byte
for byte those of main at 0183c3c, so every stream word and done cycle is
unchanged.

## Not done

No place and route of the whole device was run, so the packed figure is from
`--pack-only` and the full-run timing of this commit is open. The decoder and
result assembly were not changed. Result assembly places the stored record's
trailer with the same kind of shifter (`128'(trailer_bytes) << ...`), which
can be built the same way. A reduction shared by the six engine slices was
not tried. `core-result`, `decoder-sim`, `decoder-zlib-sim` and
`adler32-test` were not run, as their units are unchanged.
