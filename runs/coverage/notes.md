## 3. Change from the earlier record

The earlier record (commit af1fc06) was made before the zlib RTL: the
Adler-32 units in the engine slices, in result assembly and in the decoder
(decoder_adler.sv), the zlib header and trailer paths of the engine coder,
the decoder and result assembly, and the format bit of the host interface.
The RTL has grown from 4,746 to 5,049 counted lines since then, with the
reset fan-out stages and the decoder savings as well as zlib.

coverage-all now adds 21 runs with zlib jobs to the 72 runs that it already
merged: the core bench on the 12 CI scenarios with raw and zlib jobs mixed
and on zlib_edges and zlib_faults (as verification-core-zlib), the chip
bench on zlib_smoke, zlib_mix and zlib_line_rate (as system-zlib), the
engine's zlib case, the core smoke run with zlib jobs, and the decoder on
the zlib cases and the zlib engine streams of decoder-zlib-sim. Each writes
its own coverage file, and coverage-report fails when any of them is
missing.

Table 6 compares the earlier record with two merges of the runs of this
record. The middle column merges the same coverage files less the 21 zlib
runs, with the same record script, so it shows what the zlib runs add on
the same RTL. That merge was made by hand with verilator_coverage and
coverage_record.py and is not kept.

Table 6. Figures before and after

| Figure            | Commit af1fc06 | This RTL, earlier runs | This record    |
|-------------------|----------------|------------------------|----------------|
| Benches merged    | 15             | 15                     | 15             |
| Runs merged       | not recorded   | 72                     | 93             |
| Procedural lines  | 97.5% of 4,342 | 97.4% of 4,612         | 97.4% of 4,612 |
| Assignment lines  | 83.7% of 404   | 82.8% of 437           | 84.2% of 437   |
| Combined          | 96.3% of 4,746 | 96.1% of 5,049         | 96.3% of 5,049 |

Table 7 gives the combined figure of each unit in the same three merges.
Units whose lines changed since af1fc06 are not comparable with the first
column line for line.

Table 7. Combined figure per unit

| Unit                            | Commit af1fc06 | This RTL, earlier runs | This record |
|---------------------------------|----------------|------------------------|-------------|
| Compressor engine               | 100.0% of 567  | 99.7% of 604           | 99.8%       |
| Decoder                         | 95.3% of 949   | 94.3% of 1,091         | 94.5%       |
| Staging                         | 99.6% of 241   | 99.6% of 241           | 99.6%       |
| Compressed FIFO                 | 95.2% of 42    | 95.2% of 42            | 95.2%       |
| Tracker and dispatcher          | 98.7% of 613   | 99.5% of 646           | 99.5%       |
| Result assembly                 | 99.6% of 226   | 99.2% of 266           | 99.2%       |
| Adler-32 units                  | 98.1% of 104   | 98.1% of 104           | 98.1%       |
| Register file and fault control | 97.4% of 116   | 94.3% of 123           | 96.7%       |
| Core top level                  | 100.0% of 5    | 86.7% of 15            | 100.0%      |
| ASIC cell library               | 84.6% of 39    | 84.6% of 39            | 84.6%       |
| FPGA cell library               | 31.9% of 72    | 31.9% of 72            | 31.9%       |
| Host interface                  | 97.3% of 1,264 | 97.6% of 1,286         | 97.6%       |
| SDRAM controller                | 97.2% of 285   | 97.2% of 285           | 97.2%       |
| Trace capture                   | 92.0% of 175   | 91.8% of 182           | 91.8%       |
| Clocks and resets               | 100.0% of 17   | 100.0% of 22           | 100.0%      |
| Chip top level                  | 90.3% of 31    | 90.3% of 31            | 90.3%       |
| whole RTL                       | 96.3% of 4,746 | 96.1% of 5,049         | 96.3%       |

The gain is small because the earlier runs already carried zlib jobs: the
library comparison alternates raw and zlib jobs, and the result assembly and
Adler-32 unit benches build zlib records. The zlib runs add the Adler-32
fault on an engine (the FAULT_ENGINE register of register_file.sv, lines 179
and 238, and fault_adler and fault_adler_taken through compressor_engine.sv
line 545 and verify_core.sv lines 311 and 688), more planted stream faults
(register_file.sv lines 259 to 261), the first words of a zlib stream
(decoder_fetch.sv line 46) and the last partial word of a failing zlib job
into the decoder's Adler-32 unit (decoder_adler.sv line 151). The bits of
trace_fifo.sv line 94 and trace_writer.sv line 46 also move a little.

Two faults outside the RTL stopped make coverage-all and were fixed for this
record:

- The trace bench did not build in Verilator 5.046. It named the writer's
  state as writer.DATA, an enum item reached through an instance with
  parameter overrides, which Verilator reads from freed memory. The build
  stopped with "EnumItemRef can't deref back to an Enum" in V3Width, or with
  bad_alloc, depending on the options, and it does so without coverage as
  well. The bench now compares writer.state.name() with "DATA". The Icarus
  logs of top-trace-sim and top-trace-plant are the same as before the
  change, line for line, except the line number of $finish (809 refused
  cycles with full output slots and 2,808 records taken from full slots in
  top-trace-sim, and both planted faults caught).
- The record matched toggle points to variables by file and name. resets.sv
  declares rst_n in resets_bridge as one bit and in resets_fan_out as a
  vector, so the record failed with 18 bits that did not match their toggle
  points once the fan-out stages were added. Points and variables are now
  matched by file, module and name, and a toggle file whose points carry no
  module fails.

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
| chip bench            | system-sim, system-long, system-zlib | the 13 CI tests, parity_abort, trace, line_rate_long, zlib_smoke, zlib_mix and zlib_line_rate                      | FPGA  |
| chip bench, 8 KB ring | system-ring                          | ring_full                                                                                                          | FPGA  |
| host interface        | host-sim                             | the 15 tests                                                                                                       | none  |
| chip start            | top-chip-sim                         | one run                                                                                                            | FPGA  |
| SDRAM controller      | top-sdram-sim                        | one run, the turnaround cases and the client traffic                                                               | none  |
| staging               | staging-tb                           | seeds 1 to 3                                                                                                       | ASIC  |
| compressed FIFO       | staging-fifo-tb                      | one run on each library                                                                                            | both  |
| control path          | core-control                         | the 4 runs                                                                                                         | none  |
| result assembly       | core-result                          | seeds 1 and 2                                                                                                      | none  |
| core smoke            | core-smoke                           | 12 and 60 raw jobs with flags checked, 16 jobs with every other one zlib                                          | ASIC  |
| library comparison    | verification-cells                   | 40 jobs on the FPGA build, raw and zlib alternating, record types checked                                          | FPGA  |
| engine                | engine-test                          | 7 cases at minimum match 3 (the zlib case among them), 2 at minimum match 4                                        | ASIC  |
| decoder               | decoder-sim, decoder-zlib-sim        | directed and model cases with 60 engine streams, 24 engine streams back to back, the zlib cases with the model's zlib cases and 30 engine streams, 24 zlib engine streams back to back | ASIC  |
| Adler-32 units        | adler32-test                         | seeds 1 and 2                                                                                                      | none  |

The 14 runs of the core bench with zlib jobs gave 353 records, all of which
Python's zlib inflated to their sources (types 01: 78, 02: 43, 03: 5, 04:
132, 05: 95). The Adler-32 units are now instantiated in the core, and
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
  Verilator build reports 3,619 device errors ("write data not driven")
  while every testbench check passes (0 testbench errors, 6,845 events,
  2,776 records, 889 refused cycles with full output slots, wrapped 1).
  Its random refusals fall differently from the Icarus run, so these counts
  differ from those of top-trace-sim. make coverage-trace builds it anyway,
  and Table 5 lists the missed lines that this run reaches: the overflow
  count and lost-event flags of trace_capture.sv, the full flag of
  trace_fifo.sv and the wrap flag of trace_writer.sv.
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

Procedural lines, 118. FPGA cell library, 35 lines: ebr_array.sv lines 34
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
core scenario makes. tracker.sv line 797 ends a retry whose stream expanded,
which needs a first attempt that did not expand but whose retry does, on
identical source bytes and in the same format.

Host interface, 12 lines. Default branches of state cases, a preamble cut
short or broken by another byte (rgmii_rx.sv line 68), writes of
SYS_MAC_HIGH and SYS_MAC_LOW (hif_registers.sv lines 267 and 269), and the
DOMAIN_RESET answer when the core enters reset in the one cycle between the
address check and the bridge load (lines 283 and 284). SDRAM controller, 3
lines: the default branch of the command state, and sdram_link_pipe.sv line
27, the copy between register stages, which exists only with more than the
one stage the chip uses. Trace capture, 7 lines: the overflow count, the
wrap flag and a default branch, of which Table 5 shows four reached by
top-trace-sim.

### 5.3 Other assignment lines

The causes below were read from the source at each line that Table 4 names.
They were not confirmed by a further run, and the lines put down to counts
that stay low were not followed further.

- Bits that can never change. A constant in a concatenation or a zero
  extension: the 28 zero bits of sys_status (hif_registers.sv line 74), the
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
  the core's 64 words (verify_top.sv lines 110, 118 and 119), and no bench
  writes SYS_MAC_HIGH or SYS_MAC_LOW (hif_registers.sv lines 90 and 91). The
  receive and trace FIFOs never fill (hif_async_fifo.sv line 46,
  trace_fifo.sv line 49), and the trace event losses of trace_capture.sv
  lines 79 and 101 to 104 come only from top-trace-sim. Corruption was armed
  on some staging groups only (staging_crossbar.sv line 127), and planted
  stream faults stay in a few words and bits (register_file.sv lines 259 and
  260).
- Counts and addresses whose high bits the runs do not reach: the register
  read values of hif_registers.sv lines 88, 89 and 92 to 103, which also
  hold zero-filled fields, the copy span and last offset of decoder_copy.sv
  lines 407 and 408, decoder_formation.sv line 119, the decoder walk of
  decoder_walk.sv lines 111 and 117, result_assembly.sv line 229, the SDRAM pick and
  command addresses, the FIFO read count, the ring use of hif_logic.sv line
  241, the trace read and write data and the tile addresses and pins of
  ebr_array.sv lines 102, 103, 134 and 135.
- Tile rows and lanes of the FPGA library that no merged configuration
  moves: the row select of ebr_array.sv lines 100 and 101, the mask lanes of
  lines 124 and 125, and port B of ebr_tile.sv lines 28 and 30.
- Not elaborated by any merged bench: the FPGA clock gate (cell_icg.sv lines
  19 and 20, built only by staging-cells-sim) and the direct branch of
  sdram_link_pipe.sv (line 17), which exists only with no register stage.

## 6. Command

    make coverage-all          # every bench, merge, this record; fails below 90%
    make coverage-report       # merge and record only, from build/coverage
    make coverage-trace        # the trace bench outside the figure, for Table 5
    make verification-coverage # the core alone, raw runs, runs/core-coverage
    make coverage-record-plant # the record's own checks, in make test

make -j6 coverage-all took 13 minutes 7 seconds on a machine shared with
other work (a full run and other long runs beside it), with every build made
afresh. With zlib_faults.dat of the core bench removed, make coverage-report
stopped before the merge with "coverage: input
build/coverage/core-zlib/zlib_faults.dat is missing", and the file was then
restored. coverage-record-plant runs the record on a small counter
(tests/cases/coverage), in 7 seconds here. The good input passes with its
one quiet assignment missed, and each of four bad inputs fails for its own
reason:

    coverage_record: 6 of 7 lines, 85.7% against 80%, wrote build/coverage-plant/good.md
    coverage: FAIL, 85.7% is below 90%
    coverage: FAIL, tests/cases/coverage/rtl/plant_counter.sv:18: odd (tests/cases/coverage/rtl/plant_counter.sv) has no toggle point
    coverage_record: input build/coverage-plant/missing.tree.json is missing or empty
    coverage: input build/coverage-plant/empty/core/lengths.dat is missing
    coverage-record-plant: good input passed, four bad inputs caught
