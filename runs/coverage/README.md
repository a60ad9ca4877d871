# Line coverage of the whole RTL

Every Verilator bench whose design files are the RTL itself was built with
line and toggle coverage, and the coverage files of all their runs were
merged. The runs were made from a clean worktree of commit af1fc06 with make
coverage-all, which fails when an input coverage file or design tree is
missing, when a run fails, when a file with procedural code is not
instrumented by any bench, when an assignment cannot be mapped to toggle
points, or when the combined figure is below 90%.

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

This file was written by tb/core/coverage_record.py from the merged coverage
and the design trees. The notes at the end are kept in runs/coverage/notes.md.

## 1. Figures

Table 1 gives the figure of each unit and of the whole RTL.

Table 1. Lines hit per unit

| Unit                            | Proc. lines | Hit  | Missed | Percent | Assign lines | Hit | Missed | Percent | All lines | Hit  | Missed | Percent |
|---------------------------------|-------------|------|--------|---------|--------------|-----|--------|---------|-----------|------|--------|---------|
| Compressor engine               |         498 |  498 |      0 |  100.0% |           69 |  69 |      0 |  100.0% |       567 |  567 |      0 |  100.0% |
| Decoder                         |         911 |  871 |     40 |   95.6% |           38 |  33 |      5 |   86.8% |       949 |  904 |     45 |   95.3% |
| Staging                         |         213 |  213 |      0 |  100.0% |           28 |  27 |      1 |   96.4% |       241 |  240 |      1 |   99.6% |
| Compressed FIFO                 |          33 |   33 |      0 |  100.0% |            9 |   7 |      2 |   77.8% |        42 |   40 |      2 |   95.2% |
| Tracker and dispatcher          |         545 |  542 |      3 |   99.4% |           68 |  63 |      5 |   92.6% |       613 |  605 |      8 |   98.7% |
| Result assembly                 |         198 |  198 |      0 |  100.0% |           28 |  27 |      1 |   96.4% |       226 |  225 |      1 |   99.6% |
| Adler-32 units                  |         100 |  100 |      0 |  100.0% |            4 |   2 |      2 |   50.0% |       104 |  102 |      2 |   98.1% |
| Register file and fault control |          96 |   95 |      1 |   99.0% |           20 |  18 |      2 |   90.0% |       116 |  113 |      3 |   97.4% |
| Core top level                  |           0 |    0 |      0 |       - |            5 |   5 |      0 |  100.0% |         5 |    5 |      0 |  100.0% |
| ASIC cell library               |          37 |   31 |      6 |   83.8% |            2 |   2 |      0 |  100.0% |        39 |   33 |      6 |   84.6% |
| FPGA cell library               |          48 |   13 |     35 |   27.1% |           24 |  10 |     14 |   41.7% |        72 |   23 |     49 |   31.9% |
| Host interface                  |        1196 | 1181 |     15 |   98.7% |           68 |  49 |     19 |   72.1% |      1264 | 1230 |     34 |   97.3% |
| SDRAM controller                |         266 |  263 |      3 |   98.9% |           19 |  14 |      5 |   73.7% |       285 |  277 |      8 |   97.2% |
| Trace capture                   |         159 |  152 |      7 |   95.6% |           16 |   9 |      7 |   56.2% |       175 |  161 |     14 |   92.0% |
| Clocks and resets               |          15 |   15 |      0 |  100.0% |            2 |   2 |      0 |  100.0% |        17 |   17 |      0 |  100.0% |
| Chip top level                  |          27 |   27 |      0 |  100.0% |            4 |   1 |      3 |   25.0% |        31 |   28 |      3 |   90.3% |
| whole RTL                       |        4342 | 4232 |    110 |   97.5% |          404 | 338 |     66 |   83.7% |      4746 | 4570 |    176 |   96.3% |

The combined whole-RTL figure of 96.3% meets the release target of 90%. The
procedural lines alone give 97.5% and the assignment lines alone 83.7%.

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
| rtl/core/compressor_engine.sv        | Compressor engine               |         194 | 194 |      0 |  100.0% |           38 |  38 |      0 |  100.0% |       232 | 232 |      0 |  100.0% |
| rtl/core/decoder.sv                  | Decoder                         |           9 |   9 |      0 |  100.0% |            1 |   1 |      0 |  100.0% |        10 |  10 |      0 |  100.0% |
| rtl/core/decoder_copy.sv             | Decoder                         |         241 | 241 |      0 |  100.0% |            4 |   2 |      2 |   50.0% |       245 | 243 |      2 |   99.2% |
| rtl/core/decoder_data.sv             | Decoder                         |          92 |  92 |      0 |  100.0% |            1 |   1 |      0 |  100.0% |        93 |  93 |      0 |  100.0% |
| rtl/core/decoder_fetch.sv            | Decoder                         |          67 |  67 |      0 |  100.0% |            5 |   5 |      0 |  100.0% |        72 |  72 |      0 |  100.0% |
| rtl/core/decoder_fields.sv           | Decoder                         |         116 |  86 |     30 |   74.1% |            0 |   0 |      0 |       - |       116 |  86 |     30 |   74.1% |
| rtl/core/decoder_formation.sv        | Decoder                         |          94 |  94 |      0 |  100.0% |            6 |   5 |      1 |   83.3% |       100 |  99 |      1 |   99.0% |
| rtl/core/decoder_history.sv          | Decoder                         |          19 |  19 |      0 |  100.0% |            1 |   1 |      0 |  100.0% |        20 |  20 |      0 |  100.0% |
| rtl/core/decoder_loop.sv             | Decoder                         |          45 |  45 |      0 |  100.0% |            5 |   5 |      0 |  100.0% |        50 |  50 |      0 |  100.0% |
| rtl/core/decoder_offsets.sv          | Decoder                         |          97 |  87 |     10 |   89.7% |            0 |   0 |      0 |       - |        97 |  87 |     10 |   89.7% |
| rtl/core/decoder_queue.sv            | Decoder                         |          56 |  56 |      0 |  100.0% |            3 |   3 |      0 |  100.0% |        59 |  59 |      0 |  100.0% |
| rtl/core/decoder_symbols.sv          | Decoder                         |           0 |   0 |      0 |       - |            1 |   1 |      0 |  100.0% |         1 |   1 |      0 |  100.0% |
| rtl/core/decoder_table.sv            | Decoder                         |          28 |  28 |      0 |  100.0% |            3 |   3 |      0 |  100.0% |        31 |  31 |      0 |  100.0% |
| rtl/core/decoder_walk.sv             | Decoder                         |          47 |  47 |      0 |  100.0% |            8 |   6 |      2 |   75.0% |        55 |  53 |      2 |   96.4% |
| rtl/core/dispatcher.sv               | Tracker and dispatcher          |          98 |  96 |      2 |   98.0% |           11 |  11 |      0 |  100.0% |       109 | 107 |      2 |   98.2% |
| rtl/core/engine_coder.sv             | Compressor engine               |         168 | 168 |      0 |  100.0% |           15 |  15 |      0 |  100.0% |       183 | 183 |      0 |  100.0% |
| rtl/core/engine_matcher.sv           | Compressor engine               |         136 | 136 |      0 |  100.0% |           16 |  16 |      0 |  100.0% |       152 | 152 |      0 |  100.0% |
| rtl/core/fault_control.sv            | Register file and fault control |          11 |  11 |      0 |  100.0% |           11 |  11 |      0 |  100.0% |        22 |  22 |      0 |  100.0% |
| rtl/core/read_share.sv               | Tracker and dispatcher          |          11 |  11 |      0 |  100.0% |           15 |  15 |      0 |  100.0% |        26 |  26 |      0 |  100.0% |
| rtl/core/register_file.sv            | Register file and fault control |          85 |  84 |      1 |   98.8% |            9 |   7 |      2 |   77.8% |        94 |  91 |      3 |   96.8% |
| rtl/core/result_assembly.sv          | Result assembly                 |         198 | 198 |      0 |  100.0% |           28 |  27 |      1 |   96.4% |       226 | 225 |      1 |   99.6% |
| rtl/core/staging.sv                  | Staging                         |          36 |  36 |      0 |  100.0% |           10 |  10 |      0 |  100.0% |        46 |  46 |      0 |  100.0% |
| rtl/core/staging_compare.sv          | Staging                         |         117 | 117 |      0 |  100.0% |           10 |  10 |      0 |  100.0% |       127 | 127 |      0 |  100.0% |
| rtl/core/staging_crossbar.sv         | Staging                         |          60 |  60 |      0 |  100.0% |            8 |   7 |      1 |   87.5% |        68 |  67 |      1 |   98.5% |
| rtl/core/tracker.sv                  | Tracker and dispatcher          |         436 | 435 |      1 |   99.8% |           42 |  37 |      5 |   88.1% |       478 | 472 |      6 |   98.7% |
| rtl/core/verify_core.sv              | Core top level                  |           0 |   0 |      0 |       - |            5 |   5 |      0 |  100.0% |         5 |   5 |      0 |  100.0% |
| rtl/top/hif.sv                       | Host interface                  |           1 |   1 |      0 |  100.0% |            1 |   1 |      0 |  100.0% |         2 |   2 |      0 |  100.0% |
| rtl/top/hif_async_fifo.sv            | Host interface                  |          37 |  37 |      0 |  100.0% |            3 |   1 |      2 |   33.3% |        40 |  38 |      2 |   95.0% |
| rtl/top/hif_csr_bridge.sv            | Host interface                  |          30 |  29 |      1 |   96.7% |            0 |   0 |      0 |       - |        30 |  29 |      1 |   96.7% |
| rtl/top/hif_fifo.sv                  | Host interface                  |          47 |  47 |      0 |  100.0% |            1 |   1 |      0 |  100.0% |        48 |  48 |      0 |  100.0% |
| rtl/top/hif_frame_rx.sv              | Host interface                  |         272 | 272 |      0 |  100.0% |           16 |  16 |      0 |  100.0% |       288 | 288 |      0 |  100.0% |
| rtl/top/hif_frame_tx.sv              | Host interface                  |         235 | 234 |      1 |   99.6% |            4 |   4 |      0 |  100.0% |       239 | 238 |      1 |   99.6% |
| rtl/top/hif_job_buffer.sv            | Host interface                  |          72 |  71 |      1 |   98.6% |            3 |   3 |      0 |  100.0% |        75 |  74 |      1 |   98.7% |
| rtl/top/hif_logic.sv                 | Host interface                  |          14 |  14 |      0 |  100.0% |            8 |   7 |      1 |   87.5% |        22 |  21 |      1 |   95.5% |
| rtl/top/hif_mdio.sv                  | Host interface                  |          54 |  54 |      0 |  100.0% |            2 |   2 |      0 |  100.0% |        56 |  56 |      0 |  100.0% |
| rtl/top/hif_registers.sv             | Host interface                  |         164 | 156 |      8 |   95.1% |           16 |   0 |     16 |    0.0% |       180 | 156 |     24 |   86.7% |
| rtl/top/hif_reset_bridge.sv          | Host interface                  |           7 |   7 |      0 |  100.0% |            0 |   0 |      0 |       - |         7 |   7 |      0 |  100.0% |
| rtl/top/hif_ring_writer.sv           | Host interface                  |         118 | 117 |      1 |   99.2% |            9 |   9 |      0 |  100.0% |       127 | 126 |      1 |   99.2% |
| rtl/top/hif_rx_monitor.sv            | Host interface                  |          29 |  29 |      0 |  100.0% |            1 |   1 |      0 |  100.0% |        30 |  30 |      0 |  100.0% |
| rtl/top/hif_sync.sv                  | Host interface                  |           7 |   7 |      0 |  100.0% |            0 |   0 |      0 |       - |         7 |   7 |      0 |  100.0% |
| rtl/top/resets.sv                    | Clocks and resets               |          15 |  15 |      0 |  100.0% |            2 |   2 |      0 |  100.0% |        17 |  17 |      0 |  100.0% |
| rtl/top/rgmii_rx.sv                  | Host interface                  |          54 |  52 |      2 |   96.3% |            2 |   2 |      0 |  100.0% |        56 |  54 |      2 |   96.4% |
| rtl/top/rgmii_tx.sv                  | Host interface                  |          55 |  54 |      1 |   98.2% |            2 |   2 |      0 |  100.0% |        57 |  56 |      1 |   98.2% |
| rtl/top/sdram_client_port.sv         | SDRAM controller                |          28 |  28 |      0 |  100.0% |            4 |   4 |      0 |  100.0% |        32 |  32 |      0 |  100.0% |
| rtl/top/sdram_controller.sv          | SDRAM controller                |         181 | 179 |      2 |   98.9% |            6 |   5 |      1 |   83.3% |       187 | 184 |      3 |   98.4% |
| rtl/top/sdram_controller_port.sv     | SDRAM controller                |          50 |  50 |      0 |  100.0% |            4 |   3 |      1 |   75.0% |        54 |  53 |      1 |   98.1% |
| rtl/top/sdram_link_pipe.sv           | SDRAM controller                |           7 |   6 |      1 |   85.7% |            2 |   1 |      1 |   50.0% |         9 |   7 |      2 |   77.8% |
| rtl/top/sdram_pins.sv                | SDRAM controller                |           0 |   0 |      0 |       - |            3 |   1 |      2 |   33.3% |         3 |   1 |      2 |   33.3% |
| rtl/top/trace_capture.sv             | Trace capture                   |          53 |  49 |      4 |   92.5% |            9 |   4 |      5 |   44.4% |        62 |  53 |      9 |   85.5% |
| rtl/top/trace_fifo.sv                | Trace capture                   |          56 |  56 |      0 |  100.0% |            3 |   2 |      1 |   66.7% |        59 |  58 |      1 |   98.3% |
| rtl/top/trace_writer.sv              | Trace capture                   |          50 |  47 |      3 |   94.0% |            4 |   3 |      1 |   75.0% |        54 |  50 |      4 |   92.6% |
| rtl/top/verify_top.sv                | Chip top level                  |          27 |  27 |      0 |  100.0% |            4 |   1 |      3 |   25.0% |        31 |  28 |      3 |   90.3% |

These files hold neither procedural code nor an elaborated continuous
assignment: rtl/cells/fpga/sram_sdp.sv, rtl/cells/fpga/sram_tdp.sv,
rtl/core/decoder_back.sv, rtl/core/decoder_front.sv, rtl/core/verify_pkg.sv,
rtl/top/clocks.sv, rtl/top/clocks_primitives.sv, rtl/top/hif_pkg.sv.

These assign statements are tie-offs and are not counted:
rtl/cells/fpga/ebr_array.sv line 127, rtl/cells/fpga/ebr_array.sv line 128,
rtl/top/hif_registers.sv line 87, rtl/top/hif_registers.sv line 101,
rtl/top/verify_top.sv line 245, rtl/top/verify_top.sv line 246,
rtl/top/verify_top.sv line 247, rtl/top/verify_top.sv line 248,
rtl/cells/asic/cell_icg.sv line 25, rtl/top/hif_frame_tx.sv line 171,
rtl/top/hif_mdio.sv line 56, rtl/top/hif_registers.sv line 137,
rtl/top/hif_registers.sv line 138, rtl/top/hif_ring_writer.sv line 128,
rtl/top/trace_writer.sv line 44.

These port connections hold logic but drive a cell outside the RTL, a
primitive that the benches model with coverage turned off, so they have no
toggle point of their own and are not counted: rtl/top/sdram_pins.sv line 54.

## 2. Uncovered lines

Table 3 lists, by unit and file, the first line of every instrumented block
that no run reached.

Table 3. Uncovered procedural lines

| Unit                            | File                        | Missed | Lines                             |
|---------------------------------|-----------------------------|--------|-----------------------------------|
| Decoder                         | rtl/core/decoder_fields.sv  |     30 | 42-50, 54-56, 60-66, 70-77, 81-83 |
| Decoder                         | rtl/core/decoder_offsets.sv |     10 | 36-38, 43-49                      |
| Tracker and dispatcher          | rtl/core/dispatcher.sv      |      2 | 184-185                           |
| Tracker and dispatcher          | rtl/core/tracker.sv         |      1 | 740                               |
| Register file and fault control | rtl/core/register_file.sv   |      1 | 173                               |
| ASIC cell library               | rtl/cells/asic/sram_tdp.sv  |      6 | 41, 51-54, 56                     |
| FPGA cell library               | rtl/cells/fpga/ebr_array.sv |     35 | 34-41, 45-52, 57-74, 77           |
| Host interface                  | rtl/top/hif_csr_bridge.sv   |      1 | 76                                |
| Host interface                  | rtl/top/hif_frame_tx.sv     |      1 | 262                               |
| Host interface                  | rtl/top/hif_job_buffer.sv   |      1 | 168                               |
| Host interface                  | rtl/top/hif_registers.sv    |      8 | 262, 264, 282-286, 318            |
| Host interface                  | rtl/top/hif_ring_writer.sv  |      1 | 214                               |
| Host interface                  | rtl/top/rgmii_rx.sv         |      2 | 68, 105                           |
| Host interface                  | rtl/top/rgmii_tx.sv         |      1 | 111                               |
| SDRAM controller                | rtl/top/sdram_controller.sv |      2 | 356-357                           |
| SDRAM controller                | rtl/top/sdram_link_pipe.sv  |      1 | 27                                |
| Trace capture                   | rtl/top/trace_capture.sv    |      4 | 118, 148-149, 151                 |
| Trace capture                   | rtl/top/trace_writer.sv     |      3 | 107, 112-113                      |

Table 4 lists every missed assignment line with the first signal that did not
toggle both ways, or the reason it was not measured.

Table 4. Uncovered assignment lines

| Unit                            | File                             | Line | Cause                                                             |
|---------------------------------|----------------------------------|------|-------------------------------------------------------------------|
| Decoder                         | rtl/core/decoder_copy.sv         |  395 | span_now: 3 of 13 bits never toggled both ways                    |
| Decoder                         | rtl/core/decoder_copy.sv         |  396 | last_now: 3 of 13 bits never toggled both ways                    |
| Decoder                         | rtl/core/decoder_formation.sv    |  120 | base_ahead: 1 of 14 bits never toggled both ways                  |
| Decoder                         | rtl/core/decoder_walk.sv         |  111 | walk_starts: 1 of 48 bits never toggled both ways                 |
| Decoder                         | rtl/core/decoder_walk.sv         |  117 | walk_header: 4 of 8 bits never toggled both ways                  |
| Staging                         | rtl/core/staging_crossbar.sv     |  127 | corrupt_now: 1 of 1 bits never toggled both ways                  |
| Compressed FIFO                 | rtl/core/compressed_fifo.sv      |  128 | unused_port_b_high: 8 of 8 bits never toggled both ways           |
| Compressed FIFO                 | rtl/core/compressed_fifo.sv      |  129 | unused_port_a_high: 8 of 8 bits never toggled both ways           |
| Tracker and dispatcher          | rtl/core/tracker.sv              |  650 | record_type: 6 of 8 bits never toggled both ways                  |
| Tracker and dispatcher          | rtl/core/tracker.sv              |  652 | record_code: 6 of 8 bits never toggled both ways                  |
| Tracker and dispatcher          | rtl/core/tracker.sv              |  665 | record_first_code: 4 of 8 bits never toggled both ways            |
| Tracker and dispatcher          | rtl/core/tracker.sv              |  666 | record_second_code: 4 of 8 bits never toggled both ways           |
| Tracker and dispatcher          | rtl/core/tracker.sv              |  667 | record_cycles: 3 of 13 bits never toggled both ways               |
| Result assembly                 | rtl/core/result_assembly.sv      |  213 | in_flight: 2 of 5 bits never toggled both ways                    |
| Adler-32 units                  | rtl/core/adler32_byte.sv         |   29 | next_a: 1 of 21 bits never toggled both ways                      |
| Adler-32 units                  | rtl/core/adler32_word.sv         |   95 | next_a: 1 of 21 bits never toggled both ways                      |
| Register file and fault control | rtl/core/register_file.sv        |  248 | fault_stream_word: 8 of 9 bits never toggled both ways            |
| Register file and fault control | rtl/core/register_file.sv        |  249 | fault_stream_bit: 4 of 6 bits never toggled both ways             |
| FPGA cell library               | rtl/cells/fpga/cell_icg.sv       |   19 | not elaborated by any merged bench                                |
| FPGA cell library               | rtl/cells/fpga/cell_icg.sv       |   20 | not elaborated by any merged bench                                |
| FPGA cell library               | rtl/cells/fpga/ebr_array.sv      |   99 | b_data_padded: 72 of 72 bits never toggled both ways              |
| FPGA cell library               | rtl/cells/fpga/ebr_array.sv      |  100 | a_row: 1 of 1 bits never toggled both ways                        |
| FPGA cell library               | rtl/cells/fpga/ebr_array.sv      |  101 | b_row: 1 of 1 bits never toggled both ways                        |
| FPGA cell library               | rtl/cells/fpga/ebr_array.sv      |  102 | a_tile_address: 3 of 14 bits never toggled both ways              |
| FPGA cell library               | rtl/cells/fpga/ebr_array.sv      |  103 | b_tile_address: 3 of 14 bits never toggled both ways              |
| FPGA cell library               | rtl/cells/fpga/ebr_array.sv      |  124 | columns[0].a_lanes: 1 of 1 bits never toggled both ways           |
| FPGA cell library               | rtl/cells/fpga/ebr_array.sv      |  125 | columns[0].b_lanes: 1 of 1 bits never toggled both ways           |
| FPGA cell library               | rtl/cells/fpga/ebr_array.sv      |  134 | columns[0].a_pins: 3 of 14 bits never toggled both ways           |
| FPGA cell library               | rtl/cells/fpga/ebr_array.sv      |  135 | columns[0].b_pins: 3 of 14 bits never toggled both ways           |
| FPGA cell library               | rtl/cells/fpga/ebr_tile.sv       |   28 | data_in_b: 4 of 18 bits never toggled both ways                   |
| FPGA cell library               | rtl/cells/fpga/ebr_tile.sv       |   29 | a_read_data: 18 of 36 bits never toggled both ways                |
| FPGA cell library               | rtl/cells/fpga/ebr_tile.sv       |   30 | b_read_data: 4 of 36 bits never toggled both ways                 |
| Host interface                  | rtl/top/hif_async_fifo.sv        |   46 | write_full: 1 of 1 bits never toggled both ways                   |
| Host interface                  | rtl/top/hif_async_fifo.sv        |   82 | read_count: 3 of 12 bits never toggled both ways                  |
| Host interface                  | rtl/top/hif_logic.sv             |  238 | port ring_used of frame_rx: 19 of 32 bits never toggled both ways |
| Host interface                  | rtl/top/hif_registers.sv         |   74 | sys_status: 28 of 32 bits never toggled both ways                 |
| Host interface                  | rtl/top/hif_registers.sv         |   88 | register_value: 31 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv         |   89 | register_value: 28 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv         |   90 | register_value: 32 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv         |   91 | register_value: 32 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv         |   92 | register_value: 26 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv         |   93 | register_value: 15 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv         |   94 | register_value: 14 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv         |   95 | register_value: 14 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv         |   96 | register_value: 16 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv         |   97 | register_value: 30 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv         |   98 | register_value: 31 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv         |   99 | register_value: 31 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv         |  100 | register_value: 27 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv         |  102 | register_value: 24 of 32 bits never toggled both ways             |
| Host interface                  | rtl/top/hif_registers.sv         |  103 | register_value: 32 of 32 bits never toggled both ways             |
| SDRAM controller                | rtl/top/sdram_controller.sv      |  142 | pick_address: 7 of 24 bits never toggled both ways                |
| SDRAM controller                | rtl/top/sdram_controller_port.sv |   69 | command_address: 9 of 24 bits never toggled both ways             |
| SDRAM controller                | rtl/top/sdram_link_pipe.sv       |   17 | not elaborated by any merged bench                                |
| SDRAM controller                | rtl/top/sdram_pins.sv            |   42 | control_in: 3 of 24 bits never toggled both ways                  |
| SDRAM controller                | rtl/top/sdram_pins.sv            |   43 | sdram_cs_n: 1 of 1 bits never toggled both ways                   |
| Trace capture                   | rtl/top/trace_capture.sv         |   79 | write_dropped: 1 of 1 bits never toggled both ways                |
| Trace capture                   | rtl/top/trace_capture.sv         |  101 | grant_lost: 1 of 1 bits never toggled both ways                   |
| Trace capture                   | rtl/top/trace_capture.sv         |  102 | complete_lost: 1 of 1 bits never toggled both ways                |
| Trace capture                   | rtl/top/trace_capture.sv         |  103 | retry_lost: 1 of 1 bits never toggled both ways                   |
| Trace capture                   | rtl/top/trace_capture.sv         |  104 | lost: 2 of 2 bits never toggled both ways                         |
| Trace capture                   | rtl/top/trace_fifo.sv            |   49 | write_full: 1 of 1 bits never toggled both ways                   |
| Trace capture                   | rtl/top/trace_writer.sv          |   46 | write_data: 7 of 32 bits never toggled both ways                  |
| Chip top level                  | rtl/top/verify_top.sv            |  106 | core_range: 1 of 1 bits never toggled both ways                   |
| Chip top level                  | rtl/top/verify_top.sv            |  114 | csr_error: 1 of 1 bits never toggled both ways                    |
| Chip top level                  | rtl/top/verify_top.sv            |  115 | csr_read_data: 24 of 32 bits never toggled both ways              |

top-trace-sim is built in Verilator with the same coverage but kept out of the
figure. Table 5 lists the missed procedural lines that it reaches and the
missed assignment lines that it covers on its own.

Table 5. Missed lines reached by top-trace-sim alone

| Unit          | File                     | Kind       | Lines        |
|---------------|--------------------------|------------|--------------|
| Trace capture | rtl/top/trace_capture.sv | procedural | 118, 148-149 |
| Trace capture | rtl/top/trace_capture.sv | assignment | 79, 101-104  |
| Trace capture | rtl/top/trace_fifo.sv    | assignment | 49           |
| Trace capture | rtl/top/trace_writer.sv  | procedural | 107          |

## 3. Change from the earlier record

The earlier record (commit d28cb2c) counted procedural lines only, because
Verilator's line coverage instruments blocks of statements and leaves
continuous assignments out, and it merged no bench that ran in Icarus. The
benches are now built with toggle coverage as well, each build writes its
design tree, and every continuous assignment is judged by the toggle points of
its left-hand side. The SDRAM unit bench moved into the figure, and the
Adler-32 units, added since, are measured by their own bench. Table 6 compares
the two records.

Table 6. Figures before and after

| Figure                   | Commit d28cb2c         | This record            |
|--------------------------|------------------------|------------------------|
| Benches merged           | 13                     | 15                     |
| Procedural lines         | 97.4% of 4,242         | 97.5% of 4,342         |
| Assignment lines         | not counted            | 83.7% of 404           |
| Combined                 | 97.4% of 4,242         | 96.3% of 4,746         |

## 4. Benches

Table 7 lists the benches that were merged. Each was built with Verilator
line and toggle coverage on the RTL files themselves (coverage is turned off
in the benches' own files by tb/core/coverage_off.vlt), and every run had to
pass its own checks. Each build also writes its elaborated design tree, from
which the record takes the continuous assignments that bench builds.

Table 7. Benches merged

| Bench                 | Follows                 | Runs                                                                                                                                        | Cells |
|-----------------------|-------------------------|---------------------------------------------------------------------------------------------------------------------------------------------|-------|
| core bench            | verification-core       | the 11 CI scenarios, seed 1                                                                                                                 | ASIC  |
| chip bench            | system-sim, system-long | smoke, short, core_reset, rx_reset, full_reset, lost_result, link_loss, line_rate, sdram_turnaround, parity_abort, trace and line_rate_long | FPGA  |
| chip bench, 8 KB ring | system-ring             | ring_full                                                                                                                                   | FPGA  |
| host interface        | host-sim                | the 14 tests                                                                                                                                | none  |
| chip start            | top-chip-sim            | one run                                                                                                                                     | FPGA  |
| SDRAM controller      | top-sdram-sim           | one run, the turnaround cases and the client traffic                                                                                        | none  |
| staging               | staging-tb              | seeds 1 to 3                                                                                                                                | ASIC  |
| compressed FIFO       | staging-fifo-tb         | one run on each library                                                                                                                     | both  |
| control path          | core-control            | the 4 runs                                                                                                                                  | none  |
| result assembly       | core-result             | seeds 1 and 2                                                                                                                               | none  |
| core smoke            | core-smoke              | 12 and 60 jobs, flags checked                                                                                                               | ASIC  |
| library comparison    | verification-cells      | 40 jobs on the FPGA build                                                                                                                   | FPGA  |
| engine                | engine-test             | 6 cases at minimum match 3, 2 at minimum match 4                                                                                            | ASIC  |
| decoder               | decoder-sim             | directed and model cases with 60 engine streams, then 24 engine streams back to back                                                        | ASIC  |
| Adler-32 units        | adler32-test            | seeds 1 and 2                                                                                                                               | none  |

The SDRAM unit bench runs on the chip bench's device model since commit
d5ac78d, and that model runs in Verilator as well as Icarus. Its Verilator
build passes (PASS sdram, 0 conflicts), so it is now merged. The Adler-32
units are not yet instantiated in the core, and their own bench is merged
so that every RTL file with procedural code is measured.

These benches are not merged, and what they alone exercise stays outside the
figure:

- The trace unit bench (top-trace-sim). Its device model marks DQ undriven
  with Z and checks for it, which two-state Verilator cannot show, so the
  Verilator build reports 3,586 device errors ("write data not driven") while
  every testbench check passes (0 testbench errors, 5,944 events, wrapped 1).
  make coverage-trace builds it anyway, and Table 5 lists the missed lines
  that this run reaches: the overflow count and lost-event flags of
  trace_capture.sv, the full flag of trace_fifo.sv and the wrap flag of
  trace_writer.sv. Every other trace capture line is already reached by the
  chip bench.
- The cell macro comparison (staging-cells-sim). It compares four-state
  traces of both libraries in Icarus and skips the bits that the behavioral
  models leave unknown. A coverage build was tried with the behavioral side
  in Icarus and the FPGA side in Verilator on the same stimulus (the benches
  draw it from their own generator). It failed on the first two cases: the
  clock gate and divider outputs differ by one cycle, and the DP16KD model
  reads zeros in Verilator. This was not followed further. By reading its
  sources, the lines it alone builds are the FPGA clock gate (cell_icg.sv
  lines 19 and 20, whose only instance is in this bench). Its configurations
  two tile rows deep and with 8-bit lanes should also move the row select
  and lanes of ebr_array.sv (lines 100, 101, 124 and 125), which the merged
  benches leave still. Neither was measured.
- The four-state runs (verification-xprop, top-xprop) and the netlist run,
  which are Icarus or netlist simulations.

## 5. Causes of the uncovered lines

Procedural lines, 110. FPGA cell library, 35 lines: ebr_array.sv lines 34
to 77 are the constant functions that choose the tile width, which run at
elaboration only, and their choice is checked against the configuration list
by staging-cells-map. Decoder, 40 lines: decoder_fields.sv lines 42 to 83 and
decoder_offsets.sv lines 36 to 49 are the constant functions that build the
fixed-code tables, also evaluated at elaboration only. ASIC cell library, 6
lines: sram_tdp.sv lines 51 to 54 are the port B write, which no instance
uses, and lines 41 and 56 make the read data unknown when a read meets a
write to the same address on the other port, which never happened.

Tracker, dispatcher and register file, 4 lines. The default branches of the
dispatcher state and register address cases cannot be reached. tracker.sv
line 740 ends a retry whose stream expanded, which needs a first attempt that
did not expand but whose retry does, on identical source bytes.
register_file.sv line 173 is a FAULT_ARM write with bit 31 (clear every armed
fault), which no core scenario makes.

Host interface, 15 lines. Default branches of state cases, a preamble cut
short or broken by another byte and a receive FIFO overflow (rgmii_rx.sv),
writes of SYS_MAC_HIGH and SYS_MAC_LOW (hif_registers.sv lines 262 and 264),
and the DOMAIN_RESET answer when the core enters reset in the one cycle
between the address check and the bridge load (lines 282 to 286). SDRAM
controller, 3 lines: the default branch of the command state, and
sdram_link_pipe.sv line 27, the copy between register stages, which exists
only with more than the one stage the chip uses. Trace capture, 7 lines: the
overflow count, the wrap flag and a default branch, of which Table 5 shows
four reached by top-trace-sim.

Assignment lines, 66. The causes below were read from the source at each
line that Table 4 names. They were not confirmed by a further run, and the
lines put down to counts that stay low were not followed further.

- Bits that can never change. A constant in a concatenation or a zero
  extension: the 28 zero bits of sys_status (hif_registers.sv line 74), the
  upper 18 bits of an 18-bit tile's read word (ebr_tile.sv line 29), the
  unused high bits of the compressed FIFO's RAM word (compressed_fifo.sv
  lines 128 and 129) and CS, which the controller holds low in every command
  (sdram_pins.sv lines 42 and 43). Bit 20 of next_a in both Adler-32 units
  cannot be set, because A stays below 1 + 255 x 4096 = 1,044,481, which is
  less than 2^20. The port B write data of ebr_array.sv line 99 belongs to the
  port B write, which no instance uses.
- Events the benches never make. No chip-level register access goes beyond
  the core's 64 words (verify_top.sv lines 106, 114 and 115), and no bench
  writes SYS_MAC_HIGH or SYS_MAC_LOW (hif_registers.sv lines 90 and 91, as
  the procedural lines 262 and 264 show too). The receive and trace FIFOs
  never fill (hif_async_fifo.sv line 46, trace_fifo.sv line 49), and the
  trace event losses of trace_capture.sv lines 79 and 101 to 104 come only
  from top-trace-sim. Some record types and error codes never leave the
  tracker in a merged run (tracker.sv lines 650, 652, 665 and 666), even
  corruption was armed on some staging groups only (staging_crossbar.sv line
  127), and planted stream faults stay in a few low words and bits
  (register_file.sv lines 248 and 249).
- Counts and addresses whose high bits the runs do not reach: the register
  read values of hif_registers.sv lines 88, 89 and 92 to 103, which also
  hold zero-filled fields, the copy span and last offset of decoder_copy.sv
  lines 395 and 396, decoder_formation.sv line 120, the decoder walk of
  decoder_walk.sv lines 111 and 117, the tracker's cycle count (line 667),
  result_assembly.sv line 213, the SDRAM pick and command addresses, the FIFO
  read count, the ring use of hif_logic.sv line 238, the trace write data and
  the tile addresses and pins of ebr_array.sv lines 102, 103, 134 and 135.
- Tile rows and lanes of the FPGA library that no merged configuration
  moves: the row select of ebr_array.sv lines 100 and 101, the mask lanes of
  lines 124 and 125, and port B of ebr_tile.sv lines 28 and 30. The cell
  macro comparison builds configurations two tile rows deep and with 8-bit
  lanes, which should reach some of them, but that was not measured.
- Not elaborated by any merged bench: the FPGA clock gate (cell_icg.sv lines
  19 and 20, built only by staging-cells-sim) and the direct branch of
  sdram_link_pipe.sv (line 17), which exists only with no register stage.

## 6. Command

    make coverage-all          # every bench, merge, this record; fails below 90%
    make coverage-report       # merge and record only, from build/coverage
    make coverage-trace        # the trace bench outside the figure, for Table 5
    make verification-coverage # the core alone, runs/core-coverage
    make coverage-record-plant # the record's own checks, in make test

make coverage-all took 32 minutes on a machine shared with other work, with
every build made afresh. coverage-record-plant runs the record on a small
counter (tests/cases/coverage) in about 25 seconds. The good input passes
with its one quiet assignment missed, and each of four bad inputs fails for
its own reason:

    coverage_record: 6 of 7 lines, 85.7% against 80%, wrote build/coverage-plant/good.md
    coverage: FAIL, 85.7% is below 90%
    coverage: FAIL, tests/cases/coverage/rtl/plant_counter.sv:18: odd (tests/cases/coverage/rtl/plant_counter.sv) has no toggle point
    coverage_record: input build/coverage-plant/missing.tree.json is missing or empty
    coverage: input build/coverage-plant/empty/core/lengths.dat is missing
    coverage-record-plant: good input passed, four bad inputs caught
