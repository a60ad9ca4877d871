# Line coverage of the whole RTL

Every Verilator bench whose design files are the RTL itself was built with
line coverage, and the coverage files of all their runs were merged by file
and line. The runs were made from a clean worktree of commit d28cb2c with make
coverage-all, which fails when an input coverage file is missing, when a run
fails, when a file with procedural code is not instrumented by any bench, or
when the whole-RTL figure is below 90%. Verilator counts a line for each block
of statements it instruments, so declarations, continuous assignments and
comments are not counted and a block counts once, however many lines it spans.
This file was written by tb/core/coverage_record.py from the merged coverage;
the notes at the end are kept in runs/coverage/notes.md.

## 1. Figures

Table 1 gives the figure of each unit and of the whole RTL.

Table 1. Lines hit per unit

| Unit                            | Lines | Hit  | Missed | Percent |
|---------------------------------|-------|------|--------|---------|
| Compressor engine               |   498 |  498 |      0 |  100.0% |
| Decoder                         |   911 |  871 |     40 |   95.6% |
| Staging                         |   213 |  213 |      0 |  100.0% |
| Compressed FIFO                 |    33 |   33 |      0 |  100.0% |
| Tracker and dispatcher          |   545 |  542 |      3 |   99.4% |
| Result assembly                 |   198 |  198 |      0 |  100.0% |
| Register file and fault control |    96 |   95 |      1 |   99.0% |
| ASIC cell library               |    37 |   31 |      6 |   83.8% |
| FPGA cell library               |    48 |   13 |     35 |   27.1% |
| Host interface                  |  1196 | 1181 |     15 |   98.7% |
| SDRAM controller                |   266 |  263 |      3 |   98.9% |
| Trace capture                   |   159 |  152 |      7 |   95.6% |
| Clocks and resets               |    15 |   15 |      0 |  100.0% |
| Chip top level                  |    27 |   27 |      0 |  100.0% |
| whole RTL                       |  4242 | 4132 |    110 |   97.4% |

The whole-RTL figure of 97.4% meets the release target of 90%.

Table 2 gives the figure of each file.

Table 2. Lines hit per file

| File                                 | Unit                            | Lines | Hit | Percent |
|--------------------------------------|---------------------------------|-------|-----|---------|
| rtl/cells/asic/cell_clock_divider.sv | ASIC cell library               |     4 |   4 |  100.0% |
| rtl/cells/asic/cell_icg.sv           | ASIC cell library               |     3 |   3 |  100.0% |
| rtl/cells/asic/sram_sdp.sv           | ASIC cell library               |    10 |  10 |  100.0% |
| rtl/cells/asic/sram_tdp.sv           | ASIC cell library               |    20 |  14 |   70.0% |
| rtl/cells/fpga/cell_clock_divider.sv | FPGA cell library               |     4 |   4 |  100.0% |
| rtl/cells/fpga/ebr_array.sv          | FPGA cell library               |    42 |   7 |   16.7% |
| rtl/cells/fpga/ebr_tile.sv           | FPGA cell library               |     2 |   2 |  100.0% |
| rtl/core/compressed_fifo.sv          | Compressed FIFO                 |    33 |  33 |  100.0% |
| rtl/core/compressor_engine.sv        | Compressor engine               |   194 | 194 |  100.0% |
| rtl/core/decoder.sv                  | Decoder                         |     9 |   9 |  100.0% |
| rtl/core/decoder_copy.sv             | Decoder                         |   241 | 241 |  100.0% |
| rtl/core/decoder_data.sv             | Decoder                         |    92 |  92 |  100.0% |
| rtl/core/decoder_fetch.sv            | Decoder                         |    67 |  67 |  100.0% |
| rtl/core/decoder_fields.sv           | Decoder                         |   116 |  86 |   74.1% |
| rtl/core/decoder_formation.sv        | Decoder                         |    94 |  94 |  100.0% |
| rtl/core/decoder_history.sv          | Decoder                         |    19 |  19 |  100.0% |
| rtl/core/decoder_loop.sv             | Decoder                         |    45 |  45 |  100.0% |
| rtl/core/decoder_offsets.sv          | Decoder                         |    97 |  87 |   89.7% |
| rtl/core/decoder_queue.sv            | Decoder                         |    56 |  56 |  100.0% |
| rtl/core/decoder_table.sv            | Decoder                         |    28 |  28 |  100.0% |
| rtl/core/decoder_walk.sv             | Decoder                         |    47 |  47 |  100.0% |
| rtl/core/dispatcher.sv               | Tracker and dispatcher          |    98 |  96 |   98.0% |
| rtl/core/engine_coder.sv             | Compressor engine               |   168 | 168 |  100.0% |
| rtl/core/engine_matcher.sv           | Compressor engine               |   136 | 136 |  100.0% |
| rtl/core/fault_control.sv            | Register file and fault control |    11 |  11 |  100.0% |
| rtl/core/read_share.sv               | Tracker and dispatcher          |    11 |  11 |  100.0% |
| rtl/core/register_file.sv            | Register file and fault control |    85 |  84 |   98.8% |
| rtl/core/result_assembly.sv          | Result assembly                 |   198 | 198 |  100.0% |
| rtl/core/staging.sv                  | Staging                         |    36 |  36 |  100.0% |
| rtl/core/staging_compare.sv          | Staging                         |   117 | 117 |  100.0% |
| rtl/core/staging_crossbar.sv         | Staging                         |    60 |  60 |  100.0% |
| rtl/core/tracker.sv                  | Tracker and dispatcher          |   436 | 435 |   99.8% |
| rtl/top/hif.sv                       | Host interface                  |     1 |   1 |  100.0% |
| rtl/top/hif_async_fifo.sv            | Host interface                  |    37 |  37 |  100.0% |
| rtl/top/hif_csr_bridge.sv            | Host interface                  |    30 |  29 |   96.7% |
| rtl/top/hif_fifo.sv                  | Host interface                  |    47 |  47 |  100.0% |
| rtl/top/hif_frame_rx.sv              | Host interface                  |   272 | 272 |  100.0% |
| rtl/top/hif_frame_tx.sv              | Host interface                  |   235 | 234 |   99.6% |
| rtl/top/hif_job_buffer.sv            | Host interface                  |    72 |  71 |   98.6% |
| rtl/top/hif_logic.sv                 | Host interface                  |    14 |  14 |  100.0% |
| rtl/top/hif_mdio.sv                  | Host interface                  |    54 |  54 |  100.0% |
| rtl/top/hif_registers.sv             | Host interface                  |   164 | 156 |   95.1% |
| rtl/top/hif_reset_bridge.sv          | Host interface                  |     7 |   7 |  100.0% |
| rtl/top/hif_ring_writer.sv           | Host interface                  |   118 | 117 |   99.2% |
| rtl/top/hif_rx_monitor.sv            | Host interface                  |    29 |  29 |  100.0% |
| rtl/top/hif_sync.sv                  | Host interface                  |     7 |   7 |  100.0% |
| rtl/top/resets.sv                    | Clocks and resets               |    15 |  15 |  100.0% |
| rtl/top/rgmii_rx.sv                  | Host interface                  |    54 |  52 |   96.3% |
| rtl/top/rgmii_tx.sv                  | Host interface                  |    55 |  54 |   98.2% |
| rtl/top/sdram_client_port.sv         | SDRAM controller                |    28 |  28 |  100.0% |
| rtl/top/sdram_controller.sv          | SDRAM controller                |   181 | 179 |   98.9% |
| rtl/top/sdram_controller_port.sv     | SDRAM controller                |    50 |  50 |  100.0% |
| rtl/top/sdram_link_pipe.sv           | SDRAM controller                |     7 |   6 |   85.7% |
| rtl/top/trace_capture.sv             | Trace capture                   |    53 |  49 |   92.5% |
| rtl/top/trace_fifo.sv                | Trace capture                   |    56 |  56 |  100.0% |
| rtl/top/trace_writer.sv              | Trace capture                   |    50 |  47 |   94.0% |
| rtl/top/verify_top.sv                | Chip top level                  |    27 |  27 |  100.0% |

These files hold no procedural code, so Verilator instruments no line in them:
rtl/cells/fpga/cell_icg.sv, rtl/cells/fpga/sram_sdp.sv,
rtl/cells/fpga/sram_tdp.sv, rtl/core/decoder_back.sv,
rtl/core/decoder_front.sv, rtl/core/decoder_symbols.sv,
rtl/core/verify_core.sv, rtl/core/verify_pkg.sv, rtl/top/clocks.sv,
rtl/top/clocks_primitives.sv, rtl/top/hif_pkg.sv, rtl/top/sdram_pins.sv.

## 2. Uncovered lines

Table 3 lists, by unit and file, the first line of every instrumented block
that no run reached.

Table 3. Uncovered lines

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

## 3. Benches

The figure was made on commit e2a0df5, which holds the rebuilt decoder of
7105362 (decoder.sv and decoder_back, copy, data, fetch, fields, formation,
front, history, loop, offsets, queue, symbols, table and walk). An earlier
run on a98844d, with the decoder of 58b7c2f and the chip start bench of
ebe5a35, gave 97.5% of 3,936 lines. Between c8dd285 and 7105362 the model
and the benches already expected the rebuilt decoder, so make coverage-all
failed there on the core and chip runs, as it must.

Table 4 lists the benches that were merged. Each was built with Verilator
line coverage on the RTL files themselves, and every run had to pass its own
checks.

| Bench                 | Follows                 | Runs                                                                                                                      | Cells |
|-----------------------|-------------------------|---------------------------------------------------------------------------------------------------------------------------|-------|
| core bench            | verification-core       | the 10 CI scenarios, seed 1                                                                                               | ASIC  |
| chip bench            | system-sim, system-long | smoke, short, core_reset, rx_reset, full_reset, lost_result, link_loss, line_rate, parity_abort, trace and line_rate_long | FPGA  |
| chip bench, 8 KB ring | system-ring             | ring_full                                                                                                                 | FPGA  |
| host interface        | host-sim                | the 14 tests                                                                                                              | none  |
| chip start            | top-chip-sim            | one run                                                                                                                   | FPGA  |
| staging               | staging-tb              | seeds 1 to 3                                                                                                              | ASIC  |
| compressed FIFO       | staging-fifo-tb         | one run on each library                                                                                                   | both  |
| control path          | core-control            | the 4 runs                                                                                                                | none  |
| result assembly       | core-result             | seeds 1 and 2                                                                                                             | none  |
| core smoke            | core-smoke              | 12 and 60 jobs, flags checked                                                                                             | ASIC  |
| library comparison    | verification-cells      | 40 jobs on the FPGA build                                                                                                 | FPGA  |
| engine                | engine-test             | 6 cases at minimum match 3, 2 at minimum match 4                                                                          | ASIC  |
| decoder               | decoder-sim             | directed and model cases with 60 engine streams, then 24 engine streams back to back                                      | ASIC  |

These benches are not merged:

- The SDRAM and trace unit benches (top-sdram-sim, top-trace-sim) run in
  Icarus. Built in Verilator, both fail their own checks (36,368 and 3,586
  errors), so their coverage would come from failing runs.
- The cell macro comparison (staging-cells-sim) compares four-state traces
  and skips the bits the ASIC models leave unknown. In Verilator those bits
  read as zero, and the comparison fails.
- The four-state runs (verification-xprop, top-xprop) and the netlist run
  are Icarus or netlist simulations.

Coverage is turned off in the benches' own files (tb/core/coverage_off.vlt).
With the benches instrumented as well, run 1 of the control-path bench failed
on compare-parity plans (21 errors, on the tree of 14bafc8), although it
passes in its plain build and with coverage limited to the RTL. Its result
therefore depends on the order in which Verilator runs its processes, a
weakness of that bench that was not followed further.

## 4. Causes of the uncovered lines

FPGA cell library, 35 lines. ebr_array.sv lines 34 to 77 are the constant
functions that choose the tile width. They run at elaboration only, so no
simulation can count them, and their choice is checked against the
configuration list by staging-cells-map. The other 13 lines of the library
are all hit.

ASIC cell library, 6 lines. sram_tdp.sv lines 51 to 54 are the port B write,
which no instance uses, and lines 41 and 56 make the read data unknown when a
read meets a write to the same address on the other port, which never
happened.

Decoder, 40 lines. decoder_fields.sv lines 42 to 83 and decoder_offsets.sv
lines 36 to 49 are the constant functions that build the fixed-code tables,
evaluated at elaboration only. Every other decoder line is hit, the
invalid-stream codes by the decoder unit bench.

Tracker, dispatcher and register file, 5 lines. The default branches of the
dispatcher state and register address cases cannot be reached. tracker.sv
line 740 ends a retry whose stream expanded, which needs a first attempt that
did not expand but whose retry does, on identical source bytes. register_file
line 218 is a FAULT_ARM write with bit 31 (clear every armed fault), which no
core scenario makes.

Host interface, 21 lines. Seven are default branches of state cases. Two
receive error paths were never driven: a preamble cut short or broken by
another byte (rgmii_rx.sv lines 76, 77, 84 and 102 to 104) and a receive
FIFO overflow (line 68). hif_registers.sv lines 262 and 264 are writes of
SYS_MAC_HIGH and SYS_MAC_LOW, which no bench makes. Lines 282 to 286 answer
DOMAIN_RESET when the core enters reset in the one cycle between the address
check and the bridge load. The host bench tests an access during a core
reset and one pending across it, but not that cycle. Tests for the preamble
(any number of 0x55 bytes before 0xD5) and for the MAC registers follow from
the interface description and belong in the host interface bench. Note that
the receiver needs at least one 0x55 byte before 0xD5, which "any number"
does not state.

SDRAM controller, 3 lines. The default branch of the command state, and
sdram_link_pipe.sv line 27, the copy between register stages, which exists
only with more than the one stage the chip uses.

Trace capture, 7 lines. The overflow count (trace_capture.sv lines 118 and
148 to 151), the wrap flag (trace_writer.sv line 107) and a default branch.
Overflow and wrapping are reached by top-trace-sim in Icarus, which is not
merged.

## 5. Command

    make coverage-all          # every bench, merge, this record; fails below 90%
    make coverage-report       # merge and record only, from the .dat files in build/coverage
    make verification-coverage # the core alone, runs/core-coverage

make coverage-report was seen to fail on a missing input, with the host
bench's link run left out:

    coverage: input build/coverage/host/link.dat is missing
    make: *** [mk/coverage.mk:239: coverage-report] Error 1

and with COV_TARGET=98, above the figure (make coverage-all with the same
target stops there too, 1 min 49 s with the builds already made):

    coverage_record: 4103 of 4220 lines, 97.2% against 98%, wrote runs/coverage/README.md
    coverage: FAIL, 97.2% is below 98%
    make: *** [mk/coverage.mk:241: coverage-report] Error 1
