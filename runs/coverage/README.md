# Line coverage of the whole RTL

Every Verilator bench whose design files are the RTL itself was built with
line and toggle coverage, and the coverage files of all their runs were
merged. The runs were made from the working tree with make coverage-all, which
fails when an input coverage file or design tree is missing, when a run fails,
when a file with procedural code is not instrumented by any bench, when an
assignment cannot be mapped to toggle points, or when the combined figure is
below 90%.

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
combined figure.

Every bench writes its toggle points per instance. Verilator would otherwise
add up the instances of a module under one hierarchy name, with a star where
their names differ (tb_top.dut.core.*). A coverage file that holds such a
point of a module fed by a port connection with logic fails the record,
because that connection could not be judged on its own instance.

This file was written by tb/core/coverage_record.py from the merged coverage
and the design trees. The notes at the end are kept in runs/coverage/notes.md.

## 1. Figures

Table 1 gives the figure of each unit and of the whole RTL.

Table 1. Lines hit per unit

| Unit                            | Proc. lines | Hit  | Missed | Percent | Assign lines | Hit | Missed | Percent | All lines | Hit  | Missed | Percent |
|---------------------------------|-------------|------|--------|---------|--------------|-----|--------|---------|-----------|------|--------|---------|
| Compressor engine               |         526 |  526 |      0 |  100.0% |           80 |  80 |      0 |  100.0% |       606 |  606 |      0 |  100.0% |
| Decoder                         |        1035 |  984 |     51 |   95.1% |           56 |  47 |      9 |   83.9% |      1091 | 1031 |     60 |   94.5% |
| Staging                         |         213 |  213 |      0 |  100.0% |           28 |  27 |      1 |   96.4% |       241 |  240 |      1 |   99.6% |
| Compressed FIFO                 |          33 |   33 |      0 |  100.0% |            9 |   7 |      2 |   77.8% |        42 |   40 |      2 |   95.2% |
| Tracker and dispatcher          |         590 |  587 |      3 |   99.5% |           58 |  58 |      0 |  100.0% |       648 |  645 |      3 |   99.5% |
| Result assembly                 |         234 |  234 |      0 |  100.0% |           32 |  30 |      2 |   93.8% |       266 |  264 |      2 |   99.2% |
| Adler-32 units                  |         100 |  100 |      0 |  100.0% |            4 |   2 |      2 |   50.0% |       104 |  102 |      2 |   98.1% |
| Register file and fault control |         101 |  100 |      1 |   99.0% |           22 |  20 |      2 |   90.9% |       123 |  120 |      3 |   97.6% |
| Core top level                  |           8 |    8 |      0 |  100.0% |            7 |   7 |      0 |  100.0% |        15 |   15 |      0 |  100.0% |
| ASIC cell library               |          37 |   31 |      6 |   83.8% |            2 |   2 |      0 |  100.0% |        39 |   33 |      6 |   84.6% |
| FPGA cell library               |          48 |   13 |     35 |   27.1% |           24 |  10 |     14 |   41.7% |        72 |   23 |     49 |   31.9% |
| Host interface                  |        1360 | 1347 |     13 |   99.0% |           82 |  59 |     23 |   72.0% |      1442 | 1406 |     36 |   97.5% |
| SDRAM controller                |         338 |  335 |      3 |   99.1% |           31 |  25 |      6 |   80.6% |       369 |  360 |      9 |   97.6% |
| Trace capture                   |         325 |  301 |     24 |   92.6% |           63 |  33 |     30 |   52.4% |       388 |  334 |     54 |   86.1% |
| Clocks and resets               |          28 |   28 |      0 |  100.0% |            3 |   3 |      0 |  100.0% |        31 |   31 |      0 |  100.0% |
| Chip top level                  |          27 |   27 |      0 |  100.0% |            5 |   2 |      3 |   40.0% |        32 |   29 |      3 |   90.6% |
| whole RTL                       |        5003 | 4867 |    136 |   97.3% |          506 | 412 |     94 |   81.4% |      5509 | 5279 |    230 |   95.8% |

The combined whole-RTL figure of 95.8% meets the release target of 90%. The
procedural lines alone give 97.3% and the assignment lines alone 81.4%.

Table 2 gives the figure of each file.

Table 2. Lines hit per file

| File                                 | Unit                            | Proc. lines | Hit | Missed | Percent | Assign lines | Hit | Missed | Percent | All lines | Hit | Missed | Percent |
|--------------------------------------|---------------------------------|-------------|-----|--------|---------|--------------|-----|--------|---------|-----------|-----|--------|---------|
| rtl/cells/asic/cell_clock_divider.sv | ASIC cell library               |           4 |   4 |      0 |  100.0% |            1 |   1 |      0 |  100.0% |         5 |   5 |      0 |  100.0% |
| rtl/cells/asic/cell_icg.sv           | ASIC cell library               |           3 |   3 |      0 |  100.0% |            1 |   1 |      0 |  100.0% |         4 |   4 |      0 |  100.0% |
| rtl/cells/asic/sram_sdp.sv           | ASIC cell library               |          10 |  10 |      0 |  100.0% |            0 |   0 |      0 |       - |        10 |  10 |      0 |  100.0% |
| rtl/cells/asic/sram_tdp.sv           | ASIC cell library               |          20 |  14 |      6 |   70.0% |            0 |   0 |      0 |       - |        20 |  14 |      6 |   70.0% |
| rtl/cells/fpga/cell_clock_divider.sv | FPGA cell library               |           4 |   4 |      0 |  100.0% |            2 |   2 |      0 |  100.0% |         6 |   6 |      0 |  100.0% |
| rtl/cells/fpga/cell_icg.sv           | FPGA cell library               |           0 |   0 |      0 |       - |            2 |   0 |      2 |    0.0% |         2 |   0 |      2 |    0.0% |
| rtl/cells/fpga/ebr_array.sv          | FPGA cell library               |          42 |   7 |     35 |   16.7% |           16 |   7 |      9 |   43.8% |        58 |  14 |     44 |   24.1% |
| rtl/cells/fpga/ebr_tile.sv           | FPGA cell library               |           2 |   2 |      0 |  100.0% |            4 |   1 |      3 |   25.0% |         6 |   3 |      3 |   50.0% |
| rtl/core/adler32_byte.sv             | Adler-32 units                  |          15 |  15 |      0 |  100.0% |            2 |   1 |      1 |   50.0% |        17 |  16 |      1 |   94.1% |
| rtl/core/adler32_reduce.sv           | Adler-32 units                  |          22 |  22 |      0 |  100.0% |            0 |   0 |      0 |       - |        22 |  22 |      0 |  100.0% |
| rtl/core/adler32_word.sv             | Adler-32 units                  |          63 |  63 |      0 |  100.0% |            2 |   1 |      1 |   50.0% |        65 |  64 |      1 |   98.5% |
| rtl/core/compressed_fifo.sv          | Compressed FIFO                 |          33 |  33 |      0 |  100.0% |            9 |   7 |      2 |   77.8% |        42 |  40 |      2 |   95.2% |
| rtl/core/compressor_engine.sv        | Compressor engine               |         209 | 209 |      0 |  100.0% |           44 |  44 |      0 |  100.0% |       253 | 253 |      0 |  100.0% |
| rtl/core/core_reset_fan_out.sv       | Core top level                  |           4 |   4 |      0 |  100.0% |            1 |   1 |      0 |  100.0% |         5 |   5 |      0 |  100.0% |
| rtl/core/decoder.sv                  | Decoder                         |           9 |   9 |      0 |  100.0% |            1 |   1 |      0 |  100.0% |        10 |  10 |      0 |  100.0% |
| rtl/core/decoder_adler.sv            | Decoder                         |          68 |  68 |      0 |  100.0% |           10 |   7 |      3 |   70.0% |        78 |  75 |      3 |   96.2% |
| rtl/core/decoder_copy.sv             | Decoder                         |         243 | 240 |      3 |   98.8% |            4 |   2 |      2 |   50.0% |       247 | 242 |      5 |   98.0% |
| rtl/core/decoder_data.sv             | Decoder                         |          92 |  92 |      0 |  100.0% |            1 |   1 |      0 |  100.0% |        93 |  93 |      0 |  100.0% |
| rtl/core/decoder_fetch.sv            | Decoder                         |         111 | 111 |      0 |  100.0% |            7 |   7 |      0 |  100.0% |       118 | 118 |      0 |  100.0% |
| rtl/core/decoder_fields.sv           | Decoder                         |         129 |  96 |     33 |   74.4% |            6 |   6 |      0 |  100.0% |       135 | 102 |     33 |   75.6% |
| rtl/core/decoder_formation.sv        | Decoder                         |          92 |  92 |      0 |  100.0% |            6 |   5 |      1 |   83.3% |        98 |  97 |      1 |   99.0% |
| rtl/core/decoder_history.sv          | Decoder                         |          15 |  15 |      0 |  100.0% |            2 |   2 |      0 |  100.0% |        17 |  17 |      0 |  100.0% |
| rtl/core/decoder_loop.sv             | Decoder                         |          41 |  41 |      0 |  100.0% |            4 |   3 |      1 |   75.0% |        45 |  44 |      1 |   97.8% |
| rtl/core/decoder_offsets.sv          | Decoder                         |         104 |  94 |     10 |   90.4% |            0 |   0 |      0 |       - |       104 |  94 |     10 |   90.4% |
| rtl/core/decoder_queue.sv            | Decoder                         |          56 |  56 |      0 |  100.0% |            3 |   3 |      0 |  100.0% |        59 |  59 |      0 |  100.0% |
| rtl/core/decoder_symbols.sv          | Decoder                         |           0 |   0 |      0 |       - |            1 |   1 |      0 |  100.0% |         1 |   1 |      0 |  100.0% |
| rtl/core/decoder_table.sv            | Decoder                         |          28 |  23 |      5 |   82.1% |            3 |   3 |      0 |  100.0% |        31 |  26 |      5 |   83.9% |
| rtl/core/decoder_walk.sv             | Decoder                         |          47 |  47 |      0 |  100.0% |            8 |   6 |      2 |   75.0% |        55 |  53 |      2 |   96.4% |
| rtl/core/dispatcher.sv               | Tracker and dispatcher          |         101 |  99 |      2 |   98.0% |           11 |  11 |      0 |  100.0% |       112 | 110 |      2 |   98.2% |
| rtl/core/engine_coder.sv             | Compressor engine               |         181 | 181 |      0 |  100.0% |           20 |  20 |      0 |  100.0% |       201 | 201 |      0 |  100.0% |
| rtl/core/engine_matcher.sv           | Compressor engine               |         136 | 136 |      0 |  100.0% |           16 |  16 |      0 |  100.0% |       152 | 152 |      0 |  100.0% |
| rtl/core/fault_control.sv            | Register file and fault control |          11 |  11 |      0 |  100.0% |           11 |  11 |      0 |  100.0% |        22 |  22 |      0 |  100.0% |
| rtl/core/read_share.sv               | Tracker and dispatcher          |          11 |  11 |      0 |  100.0% |           15 |  15 |      0 |  100.0% |        26 |  26 |      0 |  100.0% |
| rtl/core/register_file.sv            | Register file and fault control |          90 |  89 |      1 |   98.9% |           11 |   9 |      2 |   81.8% |       101 |  98 |      3 |   97.0% |
| rtl/core/result_assembly.sv          | Result assembly                 |         227 | 227 |      0 |  100.0% |           32 |  30 |      2 |   93.8% |       259 | 257 |      2 |   99.2% |
| rtl/core/result_slice.sv             | Result assembly                 |           7 |   7 |      0 |  100.0% |            0 |   0 |      0 |       - |         7 |   7 |      0 |  100.0% |
| rtl/core/staging.sv                  | Staging                         |          36 |  36 |      0 |  100.0% |           10 |  10 |      0 |  100.0% |        46 |  46 |      0 |  100.0% |
| rtl/core/staging_compare.sv          | Staging                         |         117 | 117 |      0 |  100.0% |           10 |  10 |      0 |  100.0% |       127 | 127 |      0 |  100.0% |
| rtl/core/staging_crossbar.sv         | Staging                         |          60 |  60 |      0 |  100.0% |            8 |   7 |      1 |   87.5% |        68 |  67 |      1 |   98.5% |
| rtl/core/tracker.sv                  | Tracker and dispatcher          |         478 | 477 |      1 |   99.8% |           32 |  32 |      0 |  100.0% |       510 | 509 |      1 |   99.8% |
| rtl/core/verify_core.sv              | Core top level                  |           4 |   4 |      0 |  100.0% |            6 |   6 |      0 |  100.0% |        10 |  10 |      0 |  100.0% |
| rtl/top/hif.sv                       | Host interface                  |           1 |   1 |      0 |  100.0% |            1 |   1 |      0 |  100.0% |         2 |   2 |      0 |  100.0% |
| rtl/top/hif_async_fifo.sv            | Host interface                  |          37 |  37 |      0 |  100.0% |            3 |   1 |      2 |   33.3% |        40 |  38 |      2 |   95.0% |
| rtl/top/hif_csr_bridge.sv            | Host interface                  |          30 |  29 |      1 |   96.7% |            0 |   0 |      0 |       - |        30 |  29 |      1 |   96.7% |
| rtl/top/hif_fifo.sv                  | Host interface                  |          47 |  47 |      0 |  100.0% |            1 |   1 |      0 |  100.0% |        48 |  48 |      0 |  100.0% |
| rtl/top/hif_frame_rx.sv              | Host interface                  |         289 | 289 |      0 |  100.0% |           17 |  17 |      0 |  100.0% |       306 | 306 |      0 |  100.0% |
| rtl/top/hif_frame_tx.sv              | Host interface                  |         286 | 285 |      1 |   99.7% |            8 |   7 |      1 |   87.5% |       294 | 292 |      2 |   99.3% |
| rtl/top/hif_job_buffer.sv            | Host interface                  |          76 |  75 |      1 |   98.7% |            3 |   3 |      0 |  100.0% |        79 |  78 |      1 |   98.7% |
| rtl/top/hif_logic.sv                 | Host interface                  |          16 |  16 |      0 |  100.0% |            8 |   7 |      1 |   87.5% |        24 |  23 |      1 |   95.8% |
| rtl/top/hif_mdio.sv                  | Host interface                  |          54 |  54 |      0 |  100.0% |            2 |   2 |      0 |  100.0% |        56 |  56 |      0 |  100.0% |
| rtl/top/hif_registers.sv             | Host interface                  |         193 | 188 |      5 |   97.4% |           20 |   2 |     18 |   10.0% |       213 | 190 |     23 |   89.2% |
| rtl/top/hif_reset_bridge.sv          | Host interface                  |          11 |  11 |      0 |  100.0% |            1 |   1 |      0 |  100.0% |        12 |  12 |      0 |  100.0% |
| rtl/top/hif_ring_writer.sv           | Host interface                  |         118 | 117 |      1 |   99.2% |            9 |   9 |      0 |  100.0% |       127 | 126 |      1 |   99.2% |
| rtl/top/hif_rx_monitor.sv            | Host interface                  |          29 |  29 |      0 |  100.0% |            1 |   1 |      0 |  100.0% |        30 |  30 |      0 |  100.0% |
| rtl/top/hif_sync.sv                  | Host interface                  |           7 |   7 |      0 |  100.0% |            0 |   0 |      0 |       - |         7 |   7 |      0 |  100.0% |
| rtl/top/hif_trace_read.sv            | Host interface                  |          57 |  56 |      1 |   98.2% |            4 |   3 |      1 |   75.0% |        61 |  59 |      2 |   96.7% |
| rtl/top/resets.sv                    | Clocks and resets               |          28 |  28 |      0 |  100.0% |            3 |   3 |      0 |  100.0% |        31 |  31 |      0 |  100.0% |
| rtl/top/rgmii_rx.sv                  | Host interface                  |          54 |  52 |      2 |   96.3% |            2 |   2 |      0 |  100.0% |        56 |  54 |      2 |   96.4% |
| rtl/top/rgmii_tx.sv                  | Host interface                  |          55 |  54 |      1 |   98.2% |            2 |   2 |      0 |  100.0% |        57 |  56 |      1 |   98.2% |
| rtl/top/sdram_client_port.sv         | SDRAM controller                |          28 |  28 |      0 |  100.0% |            4 |   4 |      0 |  100.0% |        32 |  32 |      0 |  100.0% |
| rtl/top/sdram_controller.sv          | SDRAM controller                |         253 | 251 |      2 |   99.2% |           18 |  15 |      3 |   83.3% |       271 | 266 |      5 |   98.2% |
| rtl/top/sdram_controller_port.sv     | SDRAM controller                |          50 |  50 |      0 |  100.0% |            4 |   4 |      0 |  100.0% |        54 |  54 |      0 |  100.0% |
| rtl/top/sdram_link_pipe.sv           | SDRAM controller                |           7 |   6 |      1 |   85.7% |            2 |   1 |      1 |   50.0% |         9 |   7 |      2 |   77.8% |
| rtl/top/sdram_pins.sv                | SDRAM controller                |           0 |   0 |      0 |       - |            3 |   1 |      2 |   33.3% |         3 |   1 |      2 |   33.3% |
| rtl/top/trace_capture.sv             | Trace capture                   |         173 | 159 |     14 |   91.9% |           50 |  22 |     28 |   44.0% |       223 | 181 |     42 |   81.2% |
| rtl/top/trace_fifo.sv                | Trace capture                   |          71 |  71 |      0 |  100.0% |            7 |   5 |      2 |   71.4% |        78 |  76 |      2 |   97.4% |
| rtl/top/trace_writer.sv              | Trace capture                   |          81 |  71 |     10 |   87.7% |            6 |   6 |      0 |  100.0% |        87 |  77 |     10 |   88.5% |
| rtl/top/verify_top.sv                | Chip top level                  |          27 |  27 |      0 |  100.0% |            5 |   2 |      3 |   40.0% |        32 |  29 |      3 |   90.6% |

These files hold neither procedural code nor an elaborated continuous
assignment: rtl/cells/fpga/sram_sdp.sv, rtl/cells/fpga/sram_tdp.sv,
rtl/core/decoder_back.sv, rtl/core/decoder_front.sv, rtl/core/verify_pkg.sv,
rtl/top/clocks.sv, rtl/top/clocks_primitives.sv, rtl/top/hif_pkg.sv.

These assign statements are tie-offs and are not counted:
rtl/cells/fpga/ebr_array.sv line 127, rtl/cells/fpga/ebr_array.sv line 128,
rtl/core/verify_core.sv line 702, rtl/core/verify_core.sv line 703,
rtl/core/verify_core.sv line 706, rtl/core/verify_core.sv line 707,
rtl/core/verify_core.sv line 708, rtl/core/verify_core.sv line 709,
rtl/core/verify_core.sv line 710, rtl/core/verify_core.sv line 711,
rtl/core/verify_core.sv line 712, rtl/core/verify_core.sv line 713,
rtl/top/hif_registers.sv line 95, rtl/top/hif_registers.sv line 109,
rtl/top/hif_registers.sv line 112, rtl/top/hif_registers.sv line 113,
rtl/top/verify_top.sv line 261, rtl/top/verify_top.sv line 262,
rtl/top/verify_top.sv line 263, rtl/top/verify_top.sv line 264,
rtl/cells/asic/cell_icg.sv line 25, rtl/top/hif_frame_tx.sv line 186,
rtl/top/hif_mdio.sv line 56, rtl/top/hif_ring_writer.sv line 128,
rtl/top/trace_writer.sv line 55.

These port connections hold logic but drive a cell outside the RTL, a
primitive that the benches model with coverage turned off, so they have no
toggle point of their own and are not counted: rtl/top/sdram_pins.sv line 54.

## 2. Uncovered lines

Table 3 lists, by unit and file, the first line of every instrumented block
that no run reached.

Table 3. Uncovered procedural lines

| Unit                            | File                        | Missed | Lines                                    |
|---------------------------------|-----------------------------|--------|------------------------------------------|
| Decoder                         | rtl/core/decoder_copy.sv    |      3 | 345-347                                  |
| Decoder                         | rtl/core/decoder_fields.sv  |     33 | 44-52, 56-58, 62-68, 72-79, 83-85, 90-92 |
| Decoder                         | rtl/core/decoder_offsets.sv |     10 | 39-41, 46-52                             |
| Decoder                         | rtl/core/decoder_table.sv   |      5 | 35-38, 40                                |
| Tracker and dispatcher          | rtl/core/dispatcher.sv      |      2 | 186-187                                  |
| Tracker and dispatcher          | rtl/core/tracker.sv         |      1 | 806                                      |
| Register file and fault control | rtl/core/register_file.sv   |      1 | 180                                      |
| ASIC cell library               | rtl/cells/asic/sram_tdp.sv  |      6 | 41, 51-54, 56                            |
| FPGA cell library               | rtl/cells/fpga/ebr_array.sv |     35 | 34-41, 45-52, 57-74, 77                  |
| Host interface                  | rtl/top/hif_csr_bridge.sv   |      1 | 76                                       |
| Host interface                  | rtl/top/hif_frame_tx.sv     |      1 | 281                                      |
| Host interface                  | rtl/top/hif_job_buffer.sv   |      1 | 175                                      |
| Host interface                  | rtl/top/hif_registers.sv    |      5 | 286, 288, 302-303, 318                   |
| Host interface                  | rtl/top/hif_ring_writer.sv  |      1 | 214                                      |
| Host interface                  | rtl/top/hif_trace_read.sv   |      1 | 98                                       |
| Host interface                  | rtl/top/rgmii_rx.sv         |      2 | 68, 105                                  |
| Host interface                  | rtl/top/rgmii_tx.sv         |      1 | 111                                      |
| SDRAM controller                | rtl/top/sdram_controller.sv |      2 | 312-313                                  |
| SDRAM controller                | rtl/top/sdram_link_pipe.sv  |      1 | 27                                       |
| Trace capture                   | rtl/top/trace_capture.sv    |     14 | 448, 450-456, 458-461, 464-465           |
| Trace capture                   | rtl/top/trace_writer.sv     |     10 | 136-137, 162, 168-172, 175-176           |

Table 4 lists every missed assignment line with the first signal that did not
toggle both ways, or the reason it was not measured.

Table 4. Uncovered assignment lines

| Unit                            | File                          | Line | Cause                                                             |
|---------------------------------|-------------------------------|------|-------------------------------------------------------------------|
| Decoder                         | rtl/core/decoder_adler.sv     |  146 | word_enable: 1 of 8 bits never toggled both ways                  |
| Decoder                         | rtl/core/decoder_adler.sv     |  199 | verdict_code: 4 of 8 bits never toggled both ways                 |
| Decoder                         | rtl/core/decoder_adler.sv     |  200 | verdict_cycles: 3 of 13 bits never toggled both ways              |
| Decoder                         | rtl/core/decoder_copy.sv      |  407 | span_now: 3 of 13 bits never toggled both ways                    |
| Decoder                         | rtl/core/decoder_copy.sv      |  408 | last_now: 3 of 13 bits never toggled both ways                    |
| Decoder                         | rtl/core/decoder_formation.sv |  119 | base_ahead: 1 of 14 bits never toggled both ways                  |
| Decoder                         | rtl/core/decoder_loop.sv      |   66 | word_read: 5 of 559 bits never toggled both ways                  |
| Decoder                         | rtl/core/decoder_walk.sv      |  111 | walk_starts: 1 of 48 bits never toggled both ways                 |
| Decoder                         | rtl/core/decoder_walk.sv      |  117 | walk_header: 4 of 8 bits never toggled both ways                  |
| Staging                         | rtl/core/staging_crossbar.sv  |  127 | corrupt_now: 1 of 1 bits never toggled both ways                  |
| Compressed FIFO                 | rtl/core/compressed_fifo.sv   |  128 | unused_port_b_high: 8 of 8 bits never toggled both ways           |
| Compressed FIFO                 | rtl/core/compressed_fifo.sv   |  129 | unused_port_a_high: 8 of 8 bits never toggled both ways           |
| Result assembly                 | rtl/core/result_assembly.sv   |  229 | in_flight: 2 of 5 bits never toggled both ways                    |
| Result assembly                 | rtl/core/result_assembly.sv   |  318 | arrive_enable: 1 of 8 bits never toggled both ways                |
| Adler-32 units                  | rtl/core/adler32_byte.sv      |   29 | next_a: 1 of 21 bits never toggled both ways                      |
| Adler-32 units                  | rtl/core/adler32_word.sv      |   95 | next_a: 1 of 21 bits never toggled both ways                      |
| Register file and fault control | rtl/core/register_file.sv     |  259 | fault_stream_word: 1 of 9 bits never toggled both ways            |
| Register file and fault control | rtl/core/register_file.sv     |  260 | fault_stream_bit: 1 of 6 bits never toggled both ways             |
| FPGA cell library               | rtl/cells/fpga/cell_icg.sv    |   19 | not elaborated by any merged bench                                |
| FPGA cell library               | rtl/cells/fpga/cell_icg.sv    |   20 | not elaborated by any merged bench                                |
| FPGA cell library               | rtl/cells/fpga/ebr_array.sv   |   99 | b_data_padded: 72 of 72 bits never toggled both ways              |
| FPGA cell library               | rtl/cells/fpga/ebr_array.sv   |  100 | a_row: 1 of 1 bits never toggled both ways                        |
| FPGA cell library               | rtl/cells/fpga/ebr_array.sv   |  101 | b_row: 1 of 1 bits never toggled both ways                        |
| FPGA cell library               | rtl/cells/fpga/ebr_array.sv   |  102 | a_tile_address: 3 of 14 bits never toggled both ways              |
| FPGA cell library               | rtl/cells/fpga/ebr_array.sv   |  103 | b_tile_address: 3 of 14 bits never toggled both ways              |
| FPGA cell library               | rtl/cells/fpga/ebr_array.sv   |  124 | columns[0].a_lanes: 1 of 1 bits never toggled both ways           |
| FPGA cell library               | rtl/cells/fpga/ebr_array.sv   |  125 | columns[0].b_lanes: 1 of 1 bits never toggled both ways           |
| FPGA cell library               | rtl/cells/fpga/ebr_array.sv   |  134 | columns[0].a_pins: 3 of 14 bits never toggled both ways           |
| FPGA cell library               | rtl/cells/fpga/ebr_array.sv   |  135 | columns[0].b_pins: 3 of 14 bits never toggled both ways           |
| FPGA cell library               | rtl/cells/fpga/ebr_tile.sv    |   28 | data_in_b: 4 of 18 bits never toggled both ways                   |
| FPGA cell library               | rtl/cells/fpga/ebr_tile.sv    |   29 | a_read_data: 18 of 36 bits never toggled both ways                |
| FPGA cell library               | rtl/cells/fpga/ebr_tile.sv    |   30 | b_read_data: 4 of 36 bits never toggled both ways                 |
| Host interface                  | rtl/top/hif_async_fifo.sv     |   46 | write_full: 1 of 1 bits never toggled both ways                   |
| Host interface                  | rtl/top/hif_async_fifo.sv     |   82 | read_count: 3 of 12 bits never toggled both ways                  |
| Host interface                  | rtl/top/hif_frame_tx.sv       |  340 | frame_bytes: 2 of 11 bits never toggled both ways                 |
| Host interface                  | rtl/top/hif_logic.sv          |  249 | port ring_used of frame_rx: 19 of 32 bits never toggled both ways |
| Host interface                  | rtl/top/hif_registers.sv      |   81 | sys_status: 28 of 32 bits never toggled both ways                 |
| Host interface                  | rtl/top/hif_registers.sv      |   96 | register_value: 30 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv      |   97 | register_value: 28 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv      |   98 | register_value: 32 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv      |   99 | register_value: 32 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv      |  100 | register_value: 22 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv      |  101 | register_value: 15 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv      |  102 | register_value: 14 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv      |  103 | register_value: 14 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv      |  104 | register_value: 16 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv      |  105 | register_value: 30 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv      |  106 | register_value: 31 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv      |  107 | register_value: 31 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv      |  108 | register_value: 9 of 32 bits never toggled both ways              |
| Host interface                  | rtl/top/hif_registers.sv      |  110 | register_value: 23 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv      |  111 | register_value: 32 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv      |  114 | register_value: 31 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv      |  155 | trace_words: 3 of 9 bits never toggled both ways                  |
| Host interface                  | rtl/top/hif_trace_read.sv     |   47 | command_address: 1 of 24 bits never toggled both ways             |
| SDRAM controller                | rtl/top/sdram_controller.sv   |  142 | pick_address: 7 of 24 bits never toggled both ways                |
| SDRAM controller                | rtl/top/sdram_controller.sv   |  177 | selected_row: 7 of 13 bits never toggled both ways                |
| SDRAM controller                | rtl/top/sdram_controller.sv   |  222 | write_ready: 2 of 4 bits never toggled both ways                  |
| SDRAM controller                | rtl/top/sdram_link_pipe.sv    |   17 | not elaborated by any merged bench                                |
| SDRAM controller                | rtl/top/sdram_pins.sv         |   42 | control_in: 3 of 24 bits never toggled both ways                  |
| SDRAM controller                | rtl/top/sdram_pins.sv         |   43 | sdram_cs_n: 1 of 1 bits never toggled both ways                   |
| Trace capture                   | rtl/top/trace_capture.sv      |  218 | fit_count: 2 of 3 bits never toggled both ways                    |
| Trace capture                   | rtl/top/trace_capture.sv      |  219 | drop_held: 1 of 1 bits never toggled both ways                    |
| Trace capture                   | rtl/top/trace_capture.sv      |  220 | need: 2 of 4 bits never toggled both ways                         |
| Trace capture                   | rtl/top/trace_capture.sv      |  221 | free_low: 4 of 4 bits never toggled both ways                     |
| Trace capture                   | rtl/top/trace_capture.sv      |  222 | accept: 1 of 1 bits never toggled both ways                       |
| Trace capture                   | rtl/top/trace_capture.sv      |  224 | taken_count: 2 of 3 bits never toggled both ways                  |
| Trace capture                   | rtl/top/trace_capture.sv      |  225 | lost: 7 of 7 bits never toggled both ways                         |
| Trace capture                   | rtl/top/trace_capture.sv      |  226 | lost_count: 3 of 3 bits never toggled both ways                   |
| Trace capture                   | rtl/top/trace_capture.sv      |  227 | room_lost: 1 of 1 bits never toggled both ways                    |
| Trace capture                   | rtl/top/trace_capture.sv      |  228 | drop_create: 1 of 1 bits never toggled both ways                  |
| Trace capture                   | rtl/top/trace_capture.sv      |  263 | full: 1 of 7 bits never toggled both ways                         |
| Trace capture                   | rtl/top/trace_capture.sv      |  335 | completion_head: 32 of 57 bits never toggled both ways            |
| Trace capture                   | rtl/top/trace_capture.sv      |  383 | drop_written: 1 of 1 bits never toggled both ways                 |
| Trace capture                   | rtl/top/trace_capture.sv      |  387 | window_fields: 77 of 80 bits never toggled both ways              |
| Trace capture                   | rtl/top/trace_capture.sv      |  389 | kind_fields: 80 of 80 bits never toggled both ways                |
| Trace capture                   | rtl/top/trace_capture.sv      |  391 | kind_fields: 57 of 80 bits never toggled both ways                |
| Trace capture                   | rtl/top/trace_capture.sv      |  392 | kind_fields: 75 of 80 bits never toggled both ways                |
| Trace capture                   | rtl/top/trace_capture.sv      |  393 | kind_fields: 77 of 80 bits never toggled both ways                |
| Trace capture                   | rtl/top/trace_capture.sv      |  394 | kind_fields: 49 of 80 bits never toggled both ways                |
| Trace capture                   | rtl/top/trace_capture.sv      |  396 | kind_fields: 16 of 80 bits never toggled both ways                |
| Trace capture                   | rtl/top/trace_capture.sv      |  397 | kind_fields: 43 of 80 bits never toggled both ways                |
| Trace capture                   | rtl/top/trace_capture.sv      |  400 | kind_stamp: 8 of 8 bits never toggled both ways                   |
| Trace capture                   | rtl/top/trace_capture.sv      |  402 | kind_stamp: 3 of 8 bits never toggled both ways                   |
| Trace capture                   | rtl/top/trace_capture.sv      |  418 | upper: 29 of 40 bits never toggled both ways                      |
| Trace capture                   | rtl/top/trace_capture.sv      |  419 | record_data: 20 of 128 bits never toggled both ways               |
| Trace capture                   | rtl/top/trace_capture.sv      |  432 | dropped_sum: 17 of 17 bits never toggled both ways                |
| Trace capture                   | rtl/top/trace_capture.sv      |  433 | drop_waits: 1 of 1 bits never toggled both ways                   |
| Trace capture                   | rtl/top/trace_capture.sv      |  435 | drop_fields: 80 of 80 bits never toggled both ways                |
| Trace capture                   | rtl/top/trace_fifo.sv         |   52 | write_full: 1 of 1 bits never toggled both ways                   |
| Trace capture                   | rtl/top/trace_fifo.sv         |  114 | read_data: 20 of 128 bits never toggled both ways                 |
| Chip top level                  | rtl/top/verify_top.sv         |  112 | core_range: 1 of 1 bits never toggled both ways                   |
| Chip top level                  | rtl/top/verify_top.sv         |  121 | csr_error: 1 of 1 bits never toggled both ways                    |
| Chip top level                  | rtl/top/verify_top.sv         |  122 | csr_read_data: 24 of 32 bits never toggled both ways              |

top-trace-sim is built in Verilator with the same coverage but kept out of the
figure. Table 5 lists the missed procedural lines that it reaches and the
missed assignment lines that it covers on its own.

Table 5. Missed lines reached by top-trace-sim alone

| Unit          | File                     | Kind       | Lines                                              |
|---------------|--------------------------|------------|----------------------------------------------------|
| Trace capture | rtl/top/trace_capture.sv | procedural | 448, 450-456, 458-461, 464-465                     |
| Trace capture | rtl/top/trace_capture.sv | assignment | 218-219, 221-222, 224-228, 263, 383, 400, 402, 433 |
| Trace capture | rtl/top/trace_fifo.sv    | assignment | 52                                                 |
| Trace capture | rtl/top/trace_writer.sv  | procedural | 162                                                |

## 3. Change from the earlier record

The earlier record (commit feb66b8) came before the boundary recorder, the
run restart and BUILD_ID. This one covers them: trace capture with the
recorder, the trace FIFO, the trace writer that stops at the end of the
region, the core hold flop of resets.sv, and the RUN_RESTART, SYS_RUN and
BUILD_ID registers of hif_registers.sv. The same 15 benches were merged, 94
runs in all. The chip bench gained run_restart, and its trace test now
compares every record with the core boundary, so the chip bench has 20 runs
against 19.

make coverage-all did not pass on main as merged. The trace bench did not
build in Verilator 5.046 ("Unsupported: Incrementation in this context" at
an increment inside a condition of tb_trace.sv), and the coverage run of the
core smoke bench checked the smoke dump without the error records that the
smoke bench now expects (ERROR job 16: error record, code 21). The increment
was moved out of the condition, and coverage-units takes the smoke
expectations from core.mk. The trace bench then failed two of its own
checks on Verilator's random stream, which differs from the Icarus one: two
grants a few cycles apart dropped a record in its sparse window, a spacing
that table 16.3 of the specification rules out, and, once the bench kept to
that spacing, the full region ended in a records-dropped record that named
a later cycle than the first one missing (14048 against 14045 in the Icarus
run), because a result port span was open when the region filled. The bench now keeps grants and
retries to their spacing in the sparse windows, and trace capture holds the
records-dropped record until such a span has closed (runs/recorder-checks).

Table 6 compares the combined figure per unit with the earlier record.

Table 6. Combined figure per unit before and after

| Unit                            | Earlier record, feb66b8 | This record           |
|---------------------------------|-------------------------|-----------------------|
| Compressor engine               | 603 of 604, 99.8%       | 606 of 606, 100.0%    |
| Decoder                         | 1,031 of 1,091, 94.5%   | 1,031 of 1,091, 94.5% |
| Staging                         | 240 of 241, 99.6%       | 240 of 241, 99.6%     |
| Compressed FIFO                 | 40 of 42, 95.2%         | 40 of 42, 95.2%       |
| Tracker and dispatcher          | 643 of 646, 99.5%       | 645 of 648, 99.5%     |
| Result assembly                 | 264 of 266, 99.2%       | 264 of 266, 99.2%     |
| Adler-32 units                  | 102 of 104, 98.1%       | 102 of 104, 98.1%     |
| Register file and fault control | 119 of 123, 96.7%       | 120 of 123, 97.6%     |
| Core top level                  | 15 of 15, 100.0%        | 15 of 15, 100.0%      |
| ASIC cell library               | 33 of 39, 84.6%         | 33 of 39, 84.6%       |
| FPGA cell library               | 23 of 72, 31.9%         | 23 of 72, 31.9%       |
| Host interface                  | 1,255 of 1,286, 97.6%   | 1,275 of 1,307, 97.6% |
| SDRAM controller                | 277 of 285, 97.2%       | 277 of 285, 97.2%     |
| Trace capture                   | 167 of 182, 91.8%       | 320 of 375, 85.3%     |
| Clocks and resets               | 22 of 22, 100.0%        | 31 of 31, 100.0%      |
| Chip top level                  | 28 of 31, 90.3%         | 29 of 32, 90.6%       |
| whole RTL                       | 4,862 of 5,049, 96.3%   | 5,051 of 5,277, 95.7% |

The whole RTL grew by 228 lines, 193 of them in trace capture, 21 in the
host interface and 9 in resets.sv. Table 7 gives the files of the recorder
and of the run restart. Trace capture falls from 91.8% to
85.3%, because the chip tests never drop a record, so the drop logic and the
fields it fills are reached by the trace bench alone (Table 5), and because
the record fields of the new event kinds hold constant bits (section 5.4).
The run restart's own lines in hif_registers.sv (lines 364 to 395) are all
hit, and the file's missed lines are the register read values and the
SYS_MAC writes of section 5.

Table 7. Recorder and run restart files

| File              | Procedural     | Assignment   | All lines           |
|-------------------|----------------|--------------|---------------------|
| trace_capture.sv  | 159 of 173     | 21 of 50     | 180 of 223, 80.7%   |
| trace_fifo.sv     | 67 of 67       | 5 of 7       | 72 of 74, 97.3%     |
| trace_writer.sv   | 62 of 72       | 6 of 6       | 68 of 78, 87.2%     |
| resets.sv         | 28 of 28       | 3 of 3       | 31 of 31, 100.0%    |
| hif_registers.sv  | 182 of 187     | 0 of 17      | 182 of 204, 89.2%   |

## 4. Benches

Table 8 lists the benches that were merged. Each was built with Verilator
line and toggle coverage on the RTL files themselves (coverage is turned off
in the benches' own files by tb/core/coverage_off.vlt), and every run had to
pass its own checks. Each build also writes its elaborated design tree, from
which the record takes the continuous assignments that bench builds.

Table 8. Benches merged

| Bench                 | Follows                              | Runs                                                                                                               | Cells |
|-----------------------|--------------------------------------|--------------------------------------------------------------------------------------------------------------------|-------|
| core bench            | verification-core                    | the 12 CI scenarios, raw jobs, seed 1                                                                              | ASIC  |
| core bench, zlib      | verification-core-zlib               | the 12 CI scenarios with raw and zlib jobs mixed, zlib_edges and zlib_faults, seed 1, every record inflated        | ASIC  |
| chip bench            | system-sim, system-long, system-zlib | the 15 CI tests (run_restart and trace among them), parity_abort, line_rate_long, zlib_smoke, zlib_mix and zlib_line_rate | FPGA  |
| chip bench, 8 KB ring | system-ring                          | ring_full                                                                                                          | FPGA  |
| host interface        | host-sim                             | the 15 tests                                                                                                       | none  |
| chip start            | top-chip-sim                         | one run                                                                                                            | FPGA  |
| SDRAM controller      | top-sdram-sim                        | one run, the turnaround cases and the client traffic                                                               | none  |
| staging               | staging-tb                           | seeds 1 to 3                                                                                                       | ASIC  |
| compressed FIFO       | staging-fifo-tb                      | one run on each library                                                                                            | both  |
| control path          | core-control                         | the 4 runs                                                                                                         | none  |
| result assembly       | core-result                          | seeds 1 and 2                                                                                                      | none  |
| core smoke            | core-smoke                           | 12 and 60 raw jobs and 16 jobs with every other one zlib, each run ending in the three jobs of the even corruption case, flags and error records checked | ASIC  |
| library comparison    | verification-cells                   | 40 jobs on the FPGA build, raw and zlib alternating, record types checked                                          | FPGA  |
| engine                | engine-test                          | 7 cases at minimum match 3 (the zlib case among them), 2 at minimum match 4                                        | ASIC  |
| decoder               | decoder-sim, decoder-zlib-sim        | directed and model cases with 60 engine streams, 24 engine streams back to back, the zlib cases with the model's zlib cases and 30 engine streams, 24 zlib engine streams back to back | ASIC  |
| Adler-32 units        | adler32-test                         | seeds 1 and 2                                                                                                      | none  |

The 14 runs of the core bench with zlib jobs gave 396 records, all of which
Python's zlib inflated to their sources (types 01: 103, 02: 48, 03: 5, 04:
143, 05: 97). The Adler-32 units are now instantiated in the core, and
their own bench stays merged beside it.

The decoder's case file of decoder-sim is made with --zlib 60, which asks
for 60 streams from Python's zlib library in raw Deflate (window bits -15),
not for zlib framing. No decoder unit run had a zlib header or trailer
before this record. The zlib runs of decoder-zlib-sim now bring the header
codes, the trailer lengths and the Adler-32 differences to the decoder
alone. Every procedural line of decoder_adler.sv was reached already by the
core and library comparison benches, and three of its assignment lines stay
missed for the reasons in section 5.

These benches are not merged, and what they alone exercise stays outside the
figure:

- The trace unit bench (top-trace-sim). Its device model marks DQ undriven
  with Z and checks for it, which two-state Verilator cannot show, so the
  Verilator build reports 8,699 device errors ("write data not driven")
  while every testbench check passes (0 testbench errors; windows of 601,
  1,400 and 92 records kept exactly, 2,321 events with 1,180 dropped in the
  window that runs the FIFO short of room, and 2,127 events with 2,047
  records kept in the region that fills). Its random draws fall differently
  from the Icarus run, so these counts differ from those of top-trace-sim.
  make coverage-trace builds it anyway, and Table 5 lists the missed lines
  that this run reaches: the drop logic and its records of
  trace_capture.sv, the full flag of trace_fifo.sv and REGION_FULL of
  trace_writer.sv.
- The cell macro comparison (staging-cells-sim). It compares four-state
  traces of both libraries in Icarus and skips the bits that the behavioral
  models leave unknown. A coverage build was tried with the behavioral side
  in Icarus and the FPGA side in Verilator on the same stimulus for the
  earlier record, and it failed on the first two cases. By reading its
  sources, the lines it alone builds are the FPGA clock gate (cell_icg.sv
  lines 19 and 20). Its configurations two tile rows deep and with 8-bit
  lanes should also move the row select and lanes of ebr_array.sv (lines
  100, 101, 124 and 125). Neither was measured.
- The four-state runs (verification-xprop, top-xprop), the netlist run and
  the longer runs outside coverage-all (system-zlib-long, decoder-zlib-long,
  the rate runs), which are Icarus or netlist simulations or were not
  built with coverage.

## 5. Causes of the uncovered lines

### 5.1 zlib lines

Every zlib line that no merged run reaches is listed here. None of them is
reached by another scenario or test that the project already has.

- Elaboration only: decoder_fields.sv lines 90 to 92 build the padded end
  tables, one of them with the 32 trailer bits of a zlib stream, as
  parameters.
- decoder_adler.sv line 146, bit 0 of word_enable. Bit 0 is set in every
  value (all ones, 01, or a prefix of output bytes), so it can never fall.
  The same holds for bit 0 of arrive_enable in result_assembly.sv line 318,
  which is (1 << last_bytes) - 1 with last_bytes of 1 to 8.
- decoder_adler.sv line 199, bits 4 to 7 of verdict_code. The decoder's
  codes end at 0F (CODE_ADLER), so these bits are always zero.
- decoder_adler.sv line 200, bits 10 to 12 of verdict_cycles. No job stayed
  in the decoder for 1,024 cycles or more.
- engine_coder.sv line 350, bit 1 of queue_kept. Two words kept after a pop
  need a job end of three words, which only a zlib job whose last symbol and
  end-of-block code take the packer past 96 bits can give (at least 59 bits
  waiting and a final match code with most of its distance extra bits). No
  run made one. zlib_edges places the trailer at every byte offset, but not
  behind such a match.
- register_file.sv line 262, fault_adler_engine. zlib_faults and the core
  smoke run plant the Adler-32 fault on engine 0 only, so no engine number
  other than 0 is ever written.

### 5.2 Other procedural lines

Procedural lines, 135. FPGA cell library, 35 lines: ebr_array.sv lines 34
to 77 are the constant functions that choose the tile width, which run at
elaboration only, and their choice is checked against the configuration
list by staging-cells-map. Decoder, 51 lines: decoder_fields.sv lines 44 to
92, decoder_offsets.sv lines 39 to 52 and decoder_copy.sv lines 345 to 347
are constant functions that build tables at elaboration. decoder_table.sv
lines 35 to 40 are the body of entry(), which the exit table calls in every
cycle. Verilator 5.046 does not count the lines of a function that leaves
through return when it is called from an always_comb loop. A small module of
that form counted its always_comb once and the return lines never, while
the same function written with assignments to its name counted every call.
The RTL was left as it is, and these lines are missed by measurement only.
ASIC cell library, 6 lines: sram_tdp.sv lines 51 to 54 are the port B write,
which no instance uses, and lines 41 and 56 make the read data unknown when
a read meets a write to the same address on the other port, which never
happened.

Tracker, dispatcher and register file, 4 lines. The default branches of the
dispatcher state and register address cases cannot be reached.
register_file.sv line 180 answers a read outside the register map, which no
core scenario makes. tracker.sv line 806 ends a retry whose stream expanded,
which needs a first attempt that did not expand but whose retry does, on
identical source bytes and in the same format.

Host interface, 12 lines. Default branches of state cases, a preamble cut
short or broken by another byte (rgmii_rx.sv line 68), writes of
SYS_MAC_HIGH and SYS_MAC_LOW (hif_registers.sv lines 273 and 275), and the
DOMAIN_RESET answer when the core enters reset in the one cycle between the
address check and the bridge load (lines 289 and 290). SDRAM controller, 3
lines: the default branch of the command state, and sdram_link_pipe.sv line
27, the copy between register stages, which exists only with more than the
one stage the chip uses. Trace capture, 24 lines, in section 5.4.

### 5.3 Other assignment lines

The causes below were read from the source at each line that Table 4 names.
They were not confirmed by a further run, and the lines put down to counts
that stay low were not followed further.

- Bits that can never change. A constant in a concatenation or a zero
  extension: the 28 zero bits of sys_status (hif_registers.sv line 80), the
  upper 18 bits of an 18-bit tile's read word (ebr_tile.sv line 29), the
  unused high bits of the compressed FIFO's RAM word (compressed_fifo.sv
  lines 128 and 129) and CS, which the controller holds low in every command
  (sdram_pins.sv lines 42 and 43). Bit 20 of next_a in both Adler-32 units
  cannot be set, because A stays below 1 + 255 x 4096 = 1,044,481, which is
  less than 2^20. The ends of symbols that start at bit 0 to 3 of a word
  (decoder_loop.sv line 66, bits 5, 6, 13, 20 and 27 of word_read) stay
  below 35, because a symbol holds at most 31 bits. The port B write data
  of ebr_array.sv line 99 belongs to the port B write, which no instance
  uses.
- Events the benches never make. No chip-level register access goes beyond
  the core's 64 words (verify_top.sv lines 112, 121 and 122), and no bench
  writes SYS_MAC_HIGH or SYS_MAC_LOW (hif_registers.sv lines 96 and 97). The
  receive FIFO never fills (hif_async_fifo.sv line 46). Corruption was armed
  on some staging groups only (staging_crossbar.sv line 127), and planted
  stream faults stay in a few words and bits (register_file.sv lines 259 and
  260).
- Counts and addresses whose high bits the runs do not reach: the register
  read values of hif_registers.sv lines 94, 95, 98 to 106, 108, 109 and 112,
  which also hold zero-filled fields, the copy span and last offset of decoder_copy.sv
  lines 407 and 408, decoder_formation.sv line 119, the decoder walk of
  decoder_walk.sv lines 111 and 117, result_assembly.sv line 229, the SDRAM pick and
  command addresses, the FIFO read count, the ring use of hif_logic.sv line
  248 and the tile addresses and pins of
  ebr_array.sv lines 102, 103, 134 and 135.
- Tile rows and lanes of the FPGA library that no merged configuration
  moves: the row select of ebr_array.sv lines 100 and 101, the mask lanes of
  lines 124 and 125, and port B of ebr_tile.sv lines 28 and 30.
- Not elaborated by any merged bench: the FPGA clock gate (cell_icg.sv lines
  19 and 20, built only by staging-cells-sim) and the direct branch of
  sdram_link_pipe.sv (line 17), which exists only with no register stage.

### 5.4 Recorder lines

Trace capture has 24 procedural and 31 assignment lines that no merged run
reaches. Table 5 shows that top-trace-sim reaches 15 of the procedural lines
and covers 16 of the assignment lines. The chip tests never drop a record
and never fill the region of 2^21 records, so the drop logic of
trace_capture.sv (lines 448 to 465), the loss and room signals (lines 218
to 228 but 220, and 383), drop_waits (line 433), the FIFO's full flag
(trace_fifo.sv line 52) and REGION_FULL of trace_writer.sv (line 147) come
from the trace bench alone.

The recorder lines that no run reaches, merged or alone, are these:

- trace_writer.sv lines 121, 122 and 153 to 157, the discard state. The
  writer enters it only when trace capture sends more records than the
  region holds, and capture's own count of free places sends no more while
  REGION_WORDS is 4 * TRACE_RECORDS, as verify_top and the trace bench set
  them. Row 13 of the planted faults is equivalent for this reason.
- trace_writer.sv lines 160 and 161, the default branch of the state case,
  for the two unused codes of its 3-bit state.
- Bits that can never change. The record layouts hold zero fields, so the
  window start fields (trace_capture.sv line 387, with BUILD_ID_LOW, a
  parameter), the fields of every kind (lines 389, 391 to 394, 396 and 397),
  the records-dropped fields (line 435), the record word (line 419) and the
  FIFO's read word (trace_fifo.sv line 114) can never be hit. need (line
  220) never reaches 8, because at most six kinds meet in a cycle beside the
  place of a records-dropped record, so its bit 3 stays zero.
- Counts and identifiers whose high bits the runs do not reach: the upper
  part of the 48-bit cycle count (line 418), the high bits of the job
  identifiers in the completion queue (line 335), and the carry of
  dropped_sum (line 432), which needs 65,536 drops in one record.

The run restart's register lines in hif_registers.sv and every line of
resets.sv are hit.

## 6. Command

    make coverage-all          # every bench, merge, this record; fails below 90%
    make coverage-report       # merge and record only, from build/coverage
    make coverage-trace        # the trace bench outside the figure, for Table 5
    make verification-coverage # the core alone, raw runs, runs/core-coverage
    make coverage-record-plant # the record's own checks, in make test

make -j4 coverage-all took 7 minutes 26 seconds on a machine shared with
other work (load 12 to 17 on 15 cores), after an earlier run on the same
RTL had built every bench and stopped at the smoke check. Verilator was run
again for every bench and its C++ was left as it was. On the RTL before the
merge of main that preceded this record, make -j4 coverage-all with every
build made afresh took 21 minutes 51 seconds and gave the same figure,
5,051 of 5,277 lines. The missing-input check was not tried again for this
record. coverage-record-plant runs the record on a small counter and
on the flag pair (tests/cases/coverage), in 18 seconds here. The good inputs
pass, the counter with its one quiet assignment missed and the pair written
per instance with its held connection missed, and each of six bad inputs
fails for its own reason. The last two are the pair written added up, alone
and merged with the per-instance run:

    coverage_record: 6 of 7 lines, 85.7% against 80%, wrote build/coverage-plant/good.md
    coverage: FAIL, 85.7% is below 90%
    coverage: FAIL, tests/cases/coverage/rtl/plant_counter.sv:18: odd (tests/cases/coverage/rtl/plant_counter.sv) has no toggle point
    coverage: FAIL, 71.4% is below 80%
    coverage_record: input build/coverage-plant/missing.tree.json is missing or empty
    coverage: input build/coverage-plant/empty/core/lengths.dat is missing
    coverage_record: 10 of 11 lines, 90.9% against 80%, wrote build/coverage-plant/own.md
    coverage: FAIL, tests/cases/coverage/rtl/plant_pair.sv:55: port flag_in of carry_flag has no toggle point of its own, because the points of plant_flag (tests/cases/coverage/rtl/plant_pair.sv) were written added up over its instances (tb_plant_pair.pair.*_flag)
    coverage: FAIL, tests/cases/coverage/rtl/plant_pair.sv:31: port flag_in of stuck_flag has no toggle point of its own, because the points of plant_flag (tests/cases/coverage/rtl/plant_pair.sv) were written added up over its instances (tb_plant_pair.pair.*_flag)
    coverage: FAIL, tests/cases/coverage/rtl/plant_pair.sv:55: port flag_in of carry_flag is not judged, because a coverage file holds the points of plant_flag (tests/cases/coverage/rtl/plant_pair.sv) added up over its instances (tb_plant_pair.pair.*_flag)
    coverage: FAIL, tests/cases/coverage/rtl/plant_pair.sv:31: port flag_in of stuck_flag is not judged, because a coverage file holds the points of plant_flag (tests/cases/coverage/rtl/plant_pair.sv) added up over its instances (tb_plant_pair.pair.*_flag)
    coverage-record-plant: two good inputs passed, six bad inputs caught
