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
