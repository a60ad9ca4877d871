# Core coverage

The core testbench was built with Verilator line and toggle coverage and run
on every CI scenario of make verification-core, from commit dc24092. Table 1
gives the procedural lines, the continuous-assignment lines and both together
for each RTL file of the core and its cell library. Verilator counts a
procedural line for each block of statements it instruments, so declarations
and comments are not counted and a block counts once, however many lines it
spans. An assignment line is an assign statement or a net declaration with an
initializer, one per source line that holds one. It is hit when every bit that
its assignments drive, in every elaborated copy, rose and fell at least once,
counted over every instance and run (Verilator toggle points on the same
runs). A constant select or index limits this to the bits or element it names,
and a variable select takes the whole variable. An assignment whose left-hand
side has no toggle point fails the record. An assign statement that no bench
elaborates counts as missed. One whose whole right-hand side is constant
(literals and parameters) is a tie-off and is listed but not counted.
Verilator folds some tie-offs away before the tree is written, and these are
recognized in the source by a right-hand side of literals and upper-case names
alone. Bits that a concatenation or a zero extension sets to a constant are
still required, so a line such as {28'd0, flags} can never be hit and is
listed with its cause. A port connection whose expression holds an operator
(an inversion or a compare, say) is logic as well and counts the same way,
judged on the input port it drives at the instances of that name. Connections
of a signal, a select, a concatenation or a constant are wiring and are not
counted. The release target of 90% applies to the combined figure. The
testbench writes its coverage points per instance, so a port connection is
judged on the points of its own instance and not on their sum with another
instance of the same module. This file was written by
tb/core/coverage_record.py with make verification-coverage. The whole RTL is
measured in runs/coverage.

Table 1. Lines hit per file

| File                                 | Proc. lines | Hit  | Missed | Percent | Assign lines | Hit | Missed | Percent | All lines | Hit  | Missed | Percent |
|--------------------------------------|-------------|------|--------|---------|--------------|-----|--------|---------|-----------|------|--------|---------|
| rtl/cells/asic/cell_clock_divider.sv |           4 |    4 |      0 |  100.0% |            1 |   1 |      0 |  100.0% |         5 |    5 |      0 |  100.0% |
| rtl/cells/asic/cell_icg.sv           |           3 |    3 |      0 |  100.0% |            1 |   1 |      0 |  100.0% |         4 |    4 |      0 |  100.0% |
| rtl/cells/asic/sram_sdp.sv           |          10 |   10 |      0 |  100.0% |            0 |   0 |      0 |       - |        10 |   10 |      0 |  100.0% |
| rtl/cells/asic/sram_tdp.sv           |          20 |   14 |      6 |   70.0% |            0 |   0 |      0 |       - |        20 |   14 |      6 |   70.0% |
| rtl/core/adler32_byte.sv             |          15 |   15 |      0 |  100.0% |            2 |   1 |      1 |   50.0% |        17 |   16 |      1 |   94.1% |
| rtl/core/adler32_reduce.sv           |          22 |   22 |      0 |  100.0% |            0 |   0 |      0 |       - |        22 |   22 |      0 |  100.0% |
| rtl/core/adler32_word.sv             |          63 |   58 |      5 |   92.1% |            2 |   0 |      2 |    0.0% |        65 |   58 |      7 |   89.2% |
| rtl/core/compressed_fifo.sv          |          33 |   33 |      0 |  100.0% |            9 |   7 |      2 |   77.8% |        42 |   40 |      2 |   95.2% |
| rtl/core/compressor_engine.sv        |         209 |  199 |     10 |   95.2% |           44 |  39 |      5 |   88.6% |       253 |  238 |     15 |   94.1% |
| rtl/core/core_reset_fan_out.sv       |           4 |    4 |      0 |  100.0% |            1 |   1 |      0 |  100.0% |         5 |    5 |      0 |  100.0% |
| rtl/core/decoder.sv                  |           9 |    9 |      0 |  100.0% |            1 |   1 |      0 |  100.0% |        10 |   10 |      0 |  100.0% |
| rtl/core/decoder_adler.sv            |          68 |   66 |      2 |   97.1% |           10 |   4 |      6 |   40.0% |        78 |   70 |      8 |   89.7% |
| rtl/core/decoder_copy.sv             |         243 |  240 |      3 |   98.8% |            4 |   2 |      2 |   50.0% |       247 |  242 |      5 |   98.0% |
| rtl/core/decoder_data.sv             |          92 |   92 |      0 |  100.0% |            1 |   0 |      1 |    0.0% |        93 |   92 |      1 |   98.9% |
| rtl/core/decoder_fetch.sv            |         111 |   99 |     12 |   89.2% |            7 |   6 |      1 |   85.7% |       118 |  105 |     13 |   89.0% |
| rtl/core/decoder_fields.sv           |         129 |   90 |     39 |   69.8% |            6 |   6 |      0 |  100.0% |       135 |   96 |     39 |   71.1% |
| rtl/core/decoder_formation.sv        |          92 |   92 |      0 |  100.0% |            6 |   4 |      2 |   66.7% |        98 |   96 |      2 |   98.0% |
| rtl/core/decoder_history.sv          |          15 |   15 |      0 |  100.0% |            2 |   2 |      0 |  100.0% |        17 |   17 |      0 |  100.0% |
| rtl/core/decoder_loop.sv             |          41 |   41 |      0 |  100.0% |            4 |   3 |      1 |   75.0% |        45 |   44 |      1 |   97.8% |
| rtl/core/decoder_offsets.sv          |         104 |   92 |     12 |   88.5% |            0 |   0 |      0 |       - |       104 |   92 |     12 |   88.5% |
| rtl/core/decoder_queue.sv            |          56 |   56 |      0 |  100.0% |            3 |   3 |      0 |  100.0% |        59 |   59 |      0 |  100.0% |
| rtl/core/decoder_symbols.sv          |           0 |    0 |      0 |       - |            1 |   1 |      0 |  100.0% |         1 |    1 |      0 |  100.0% |
| rtl/core/decoder_table.sv            |          28 |   23 |      5 |   82.1% |            3 |   3 |      0 |  100.0% |        31 |   26 |      5 |   83.9% |
| rtl/core/decoder_walk.sv             |          47 |   47 |      0 |  100.0% |            8 |   6 |      2 |   75.0% |        55 |   53 |      2 |   96.4% |
| rtl/core/dispatcher.sv               |         101 |   99 |      2 |   98.0% |           11 |  11 |      0 |  100.0% |       112 |  110 |      2 |   98.2% |
| rtl/core/engine_coder.sv             |         179 |  175 |      4 |   97.8% |           20 |  18 |      2 |   90.0% |       199 |  193 |      6 |   97.0% |
| rtl/core/engine_matcher.sv           |         136 |  136 |      0 |  100.0% |           16 |  16 |      0 |  100.0% |       152 |  152 |      0 |  100.0% |
| rtl/core/fault_control.sv            |          11 |   11 |      0 |  100.0% |           11 |  11 |      0 |  100.0% |        22 |   22 |      0 |  100.0% |
| rtl/core/read_share.sv               |          11 |   11 |      0 |  100.0% |           15 |  15 |      0 |  100.0% |        26 |   26 |      0 |  100.0% |
| rtl/core/register_file.sv            |          90 |   82 |      8 |   91.1% |           11 |   7 |      4 |   63.6% |       101 |   89 |     12 |   88.1% |
| rtl/core/result_assembly.sv          |         227 |  215 |     12 |   94.7% |           32 |  27 |      5 |   84.4% |       259 |  242 |     17 |   93.4% |
| rtl/core/result_slice.sv             |           7 |    7 |      0 |  100.0% |            0 |   0 |      0 |       - |         7 |    7 |      0 |  100.0% |
| rtl/core/staging.sv                  |          36 |   36 |      0 |  100.0% |           10 |  10 |      0 |  100.0% |        46 |   46 |      0 |  100.0% |
| rtl/core/staging_compare.sv          |         117 |  108 |      9 |   92.3% |           10 |  10 |      0 |  100.0% |       127 |  118 |      9 |   92.9% |
| rtl/core/staging_crossbar.sv         |          60 |   60 |      0 |  100.0% |            8 |   7 |      1 |   87.5% |        68 |   67 |      1 |   98.5% |
| rtl/core/tracker.sv                  |         473 |  468 |      5 |   98.9% |           32 |  31 |      1 |   96.9% |       505 |  499 |      6 |   98.8% |
| rtl/core/verify_core.sv              |           4 |    4 |      0 |  100.0% |            6 |   4 |      2 |   66.7% |        10 |    8 |      2 |   80.0% |
| total                                |        2870 | 2736 |    134 |   95.3% |          298 | 258 |     40 |   86.6% |      3168 | 2994 |    174 |   94.5% |

The combined total of 94.5% meets the release target of 90%.
