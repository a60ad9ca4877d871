# Core line coverage

The core testbench was built with Verilator line coverage and run on every CI
scenario of make verification-core, from a clean export of commit e2a0df5.
Table 1 gives the lines hit in each RTL file of the core and its cell library.
Verilator counts a line for each block of statements it instruments, so
declarations and comments are not counted and a block counts once, however
many lines it spans. This file was written by tb/core/coverage_record.py with
make verification-coverage. The whole RTL is measured in runs/coverage.

Table 1. Lines hit per file

| File                                 | Lines | Hit  | Percent |
|--------------------------------------|-------|------|---------|
| rtl/cells/asic/cell_clock_divider.sv |     4 |    4 |  100.0% |
| rtl/cells/asic/cell_icg.sv           |     3 |    3 |  100.0% |
| rtl/cells/asic/sram_sdp.sv           |    10 |   10 |  100.0% |
| rtl/cells/asic/sram_tdp.sv           |    20 |   14 |   70.0% |
| rtl/core/compressed_fifo.sv          |    33 |   33 |  100.0% |
| rtl/core/compressor_engine.sv        |   194 |  180 |   92.8% |
| rtl/core/decoder.sv                  |     9 |    9 |  100.0% |
| rtl/core/decoder_copy.sv             |   241 |  241 |  100.0% |
| rtl/core/decoder_data.sv             |    92 |   92 |  100.0% |
| rtl/core/decoder_fetch.sv            |    67 |   67 |  100.0% |
| rtl/core/decoder_fields.sv           |   116 |   85 |   73.3% |
| rtl/core/decoder_formation.sv        |    90 |   90 |  100.0% |
| rtl/core/decoder_history.sv          |    19 |   19 |  100.0% |
| rtl/core/decoder_loop.sv             |    45 |   45 |  100.0% |
| rtl/core/decoder_offsets.sv          |    97 |   85 |   87.6% |
| rtl/core/decoder_queue.sv            |    56 |   56 |  100.0% |
| rtl/core/decoder_table.sv            |    42 |   42 |  100.0% |
| rtl/core/decoder_walk.sv             |    47 |   47 |  100.0% |
| rtl/core/dispatcher.sv               |    98 |   96 |   98.0% |
| rtl/core/engine_coder.sv             |   168 |  168 |  100.0% |
| rtl/core/engine_matcher.sv           |   136 |  136 |  100.0% |
| rtl/core/fault_control.sv            |    11 |   11 |  100.0% |
| rtl/core/read_share.sv               |    11 |   11 |  100.0% |
| rtl/core/register_file.sv            |    85 |   78 |   91.8% |
| rtl/core/result_assembly.sv          |   183 |  182 |   99.5% |
| rtl/core/staging.sv                  |    36 |   36 |  100.0% |
| rtl/core/staging_compare.sv          |   117 |  108 |   92.3% |
| rtl/core/staging_crossbar.sv         |    60 |   60 |  100.0% |
| rtl/core/tracker.sv                  |   430 |  425 |   98.8% |
| total                                |  2520 | 2433 |   96.5% |

The total of 96.5% meets the release target of 90%.
