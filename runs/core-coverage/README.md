# Core coverage

The core testbench was built with Verilator line and toggle coverage and run
on every CI scenario of make verification-core, from a clean worktree of
commit af1fc06. Table 1 gives the procedural lines, the continuous-assignment
lines and both together for each RTL file of the core and its cell library.
Verilator counts a procedural line for each block of statements it
instruments, so declarations and comments are not counted and a block counts
once, however many lines it spans. An assignment line is an assign statement
or a net declaration with an initializer, one per source line that holds one.
It is hit when every bit that its assignments drive, in every elaborated copy,
rose and fell at least once, counted over every instance and run (Verilator
toggle points on the same runs). A constant select or index limits this to the
bits or element it names, and a variable select takes the whole variable. An
assignment whose left-hand side has no toggle point fails the record. An
assign statement that no bench elaborates counts as missed. One whose whole
right-hand side is constant (literals and parameters) is a tie-off and is
listed but not counted. Verilator folds some tie-offs away before the tree is
written, and these are recognized in the source by a right-hand side of
literals and upper-case names alone. Bits that a concatenation or a zero
extension sets to a constant are still required, so a line such as {28'd0,
flags} can never be hit and is listed with its cause. A port connection whose
expression holds an operator (an inversion or a compare, say) is logic as well
and counts the same way, judged on the input port it drives at the instances
of that name. Connections of a signal, a select, a concatenation or a constant
are wiring and are not counted. The release target of 90% applies to the
combined figure. This file was written by tb/core/coverage_record.py with make
verification-coverage. The whole RTL is measured in runs/coverage.

Table 1. Lines hit per file

| File                                 | Proc. lines | Hit  | Missed | Percent | Assign lines | Hit | Missed | Percent | All lines | Hit  | Missed | Percent |
|--------------------------------------|-------------|------|--------|---------|--------------|-----|--------|---------|-----------|------|--------|---------|
| rtl/cells/asic/cell_clock_divider.sv |           4 |    4 |      0 |  100.0% |            1 |   1 |      0 |  100.0% |         5 |    5 |      0 |  100.0% |
| rtl/cells/asic/cell_icg.sv           |           3 |    3 |      0 |  100.0% |            1 |   1 |      0 |  100.0% |         4 |    4 |      0 |  100.0% |
| rtl/cells/asic/sram_sdp.sv           |          10 |   10 |      0 |  100.0% |            0 |   0 |      0 |       - |        10 |   10 |      0 |  100.0% |
| rtl/cells/asic/sram_tdp.sv           |          20 |   14 |      6 |   70.0% |            0 |   0 |      0 |       - |        20 |   14 |      6 |   70.0% |
| rtl/core/compressed_fifo.sv          |          33 |   33 |      0 |  100.0% |            9 |   7 |      2 |   77.8% |        42 |   40 |      2 |   95.2% |
| rtl/core/compressor_engine.sv        |         194 |  184 |     10 |   94.8% |           38 |  37 |      1 |   97.4% |       232 |  221 |     11 |   95.3% |
| rtl/core/decoder.sv                  |           9 |    9 |      0 |  100.0% |            1 |   1 |      0 |  100.0% |        10 |   10 |      0 |  100.0% |
| rtl/core/decoder_copy.sv             |         241 |  241 |      0 |  100.0% |            4 |   2 |      2 |   50.0% |       245 |  243 |      2 |   99.2% |
| rtl/core/decoder_data.sv             |          92 |   92 |      0 |  100.0% |            1 |   0 |      1 |    0.0% |        93 |   92 |      1 |   98.9% |
| rtl/core/decoder_fetch.sv            |          67 |   67 |      0 |  100.0% |            5 |   5 |      0 |  100.0% |        72 |   72 |      0 |  100.0% |
| rtl/core/decoder_fields.sv           |         116 |   85 |     31 |   73.3% |            0 |   0 |      0 |       - |       116 |   85 |     31 |   73.3% |
| rtl/core/decoder_formation.sv        |          94 |   94 |      0 |  100.0% |            6 |   4 |      2 |   66.7% |       100 |   98 |      2 |   98.0% |
| rtl/core/decoder_history.sv          |          19 |   19 |      0 |  100.0% |            1 |   1 |      0 |  100.0% |        20 |   20 |      0 |  100.0% |
| rtl/core/decoder_loop.sv             |          45 |   45 |      0 |  100.0% |            5 |   5 |      0 |  100.0% |        50 |   50 |      0 |  100.0% |
| rtl/core/decoder_offsets.sv          |          97 |   85 |     12 |   87.6% |            0 |   0 |      0 |       - |        97 |   85 |     12 |   87.6% |
| rtl/core/decoder_queue.sv            |          56 |   56 |      0 |  100.0% |            3 |   3 |      0 |  100.0% |        59 |   59 |      0 |  100.0% |
| rtl/core/decoder_symbols.sv          |           0 |    0 |      0 |       - |            1 |   1 |      0 |  100.0% |         1 |    1 |      0 |  100.0% |
| rtl/core/decoder_table.sv            |          28 |   28 |      0 |  100.0% |            3 |   3 |      0 |  100.0% |        31 |   31 |      0 |  100.0% |
| rtl/core/decoder_walk.sv             |          47 |   47 |      0 |  100.0% |            8 |   6 |      2 |   75.0% |        55 |   53 |      2 |   96.4% |
| rtl/core/dispatcher.sv               |          98 |   96 |      2 |   98.0% |           11 |  11 |      0 |  100.0% |       109 |  107 |      2 |   98.2% |
| rtl/core/engine_coder.sv             |         168 |  168 |      0 |  100.0% |           15 |  15 |      0 |  100.0% |       183 |  183 |      0 |  100.0% |
| rtl/core/engine_matcher.sv           |         136 |  136 |      0 |  100.0% |           16 |  16 |      0 |  100.0% |       152 |  152 |      0 |  100.0% |
| rtl/core/fault_control.sv            |          11 |   11 |      0 |  100.0% |           11 |  11 |      0 |  100.0% |        22 |   22 |      0 |  100.0% |
| rtl/core/read_share.sv               |          11 |   11 |      0 |  100.0% |           15 |  15 |      0 |  100.0% |        26 |   26 |      0 |  100.0% |
| rtl/core/register_file.sv            |          85 |   79 |      6 |   92.9% |            9 |   7 |      2 |   77.8% |        94 |   86 |      8 |   91.5% |
| rtl/core/result_assembly.sv          |         198 |  197 |      1 |   99.5% |           28 |  27 |      1 |   96.4% |       226 |  224 |      2 |   99.1% |
| rtl/core/staging.sv                  |          36 |   36 |      0 |  100.0% |           10 |  10 |      0 |  100.0% |        46 |   46 |      0 |  100.0% |
| rtl/core/staging_compare.sv          |         117 |  108 |      9 |   92.3% |           10 |  10 |      0 |  100.0% |       127 |  118 |      9 |   92.9% |
| rtl/core/staging_crossbar.sv         |          60 |   60 |      0 |  100.0% |            8 |   7 |      1 |   87.5% |        68 |   67 |      1 |   98.5% |
| rtl/core/tracker.sv                  |         430 |  425 |      5 |   98.8% |           42 |  37 |      5 |   88.1% |       472 |  462 |     10 |   97.9% |
| rtl/core/verify_core.sv              |           0 |    0 |      0 |       - |            5 |   5 |      0 |  100.0% |         5 |    5 |      0 |  100.0% |
| total                                |        2525 | 2443 |     82 |   96.8% |          267 | 248 |     19 |   92.9% |      2792 | 2691 |    101 |   96.4% |

The combined total of 96.4% meets the release target of 90%.
