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
