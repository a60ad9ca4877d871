## 3. Change from the earlier record

The earlier record (commit 72b8460) merged the same 93 runs of the same 15
benches on the same RTL. Verilator's own coverage write adds up the points of
every instance of a module and names them by one hierarchy with a * in it
(tb_top.dut.core.* for the Adler-32 word units of the chip bench, for
example). A port connection with logic is judged on the input port of the
instance that it feeds, so the added-up points could not be used for it, and
such a connection was judged only on the benches that wrote the instance by
name: the core bench, which writes per instance since commit a76011d, and
the benches in which the instance has a name of its own.

Every coverage build now writes its toggle points per instance. The engine
and decoder benches have a C++ main of their own and call forcePerInstance
before the write, under VM_COVERAGE. Every --binary build has
tb/core/coverage_instances.sv bound into its top module (named by the macro
COVERAGE_TOP), whose initial block calls forcePerInstance through DPI
(tb/core/coverage_instances.cpp). Both files are given to the coverage builds
alone, so the CI builds of these benches are unchanged. Table 6 gives the
points that each bench added up before and the size of its coverage files.

Table 6. Coverage files before and after the change

| Bench                 | Written per instance by | Most * points in one file before | Files | Size before | Size after |
|-----------------------|-------------------------|----------------------------------|-------|-------------|------------|
| core bench            | its main (already)      |                                0 |    12 |      664 MB |     664 MB |
| core bench, zlib      | its main (already)      |                                0 |    14 |      775 MB |     775 MB |
| chip bench            | bound module            |                           18,750 |    19 |      567 MB |   1,173 MB |
| chip bench, 8 KB ring | bound module            |                           18,750 |     1 |       30 MB |      62 MB |
| host interface        | bound module            |                            2,438 |    15 |       42 MB |      52 MB |
| chip start            | bound module            |                           18,750 |     1 |       30 MB |      62 MB |
| SDRAM controller      | bound module            |                                0 |     1 |      0.3 MB |     0.3 MB |
| staging               | bound module            |                              148 |     3 |      3.7 MB |     5.6 MB |
| compressed FIFO, ASIC | bound module            |                                0 |     1 |      0.2 MB |     0.2 MB |
| compressed FIFO, FPGA | bound module            |                              502 |     1 |      0.7 MB |     0.9 MB |
| control path          | bound module            |                                0 |     4 |      8.8 MB |     8.8 MB |
| result assembly       | bound module            |                                0 |     2 |      1.5 MB |     1.5 MB |
| core smoke            | bound module            |                           17,170 |     3 |       79 MB |     165 MB |
| library comparison    | bound module            |                           16,079 |     1 |       26 MB |      57 MB |
| engine                | its main                |                              383 |     9 |       12 MB |      13 MB |
| decoder               | its main                |                            8,279 |     4 |       71 MB |     156 MB |
| Adler-32 units        | bound module            |                              335 |     2 |      0.4 MB |     0.5 MB |
| trace, not merged     | bound module            |                                0 |     1 |      0.7 MB |     0.7 MB |

The files of the benches that added nothing up (every module there has one
instance) are byte for byte the same as before, and so are those of the core
bench, which shows that the runs repeat exactly. All coverage files together
grew from 2.31 GB to 3.20 GB, the merged toggle file from 167 MB to 280 MB,
and build/coverage as a whole, object folders included, takes 6.4 GB.

Table 7 compares the figures. The first column is make coverage-report at
commit 82395e6 on the inputs of a make coverage-all there, with the core
bench already per instance and every other bench added up, which gave the
same figures and the same uncovered list as the record at 72b8460. The second
is this record.

Table 7. Combined figure per unit before and after

| Unit                            | Before, 82395e6 inputs | This record           |
|---------------------------------|------------------------|-----------------------|
| Compressor engine               | 603 of 604, 99.8%      | 603 of 604, 99.8%     |
| Decoder                         | 1,031 of 1,091, 94.5%  | 1,031 of 1,091, 94.5% |
| Staging                         | 240 of 241, 99.6%      | 240 of 241, 99.6%     |
| Compressed FIFO                 | 40 of 42, 95.2%        | 40 of 42, 95.2%       |
| Tracker and dispatcher          | 643 of 646, 99.5%      | 643 of 646, 99.5%     |
| Result assembly                 | 264 of 266, 99.2%      | 264 of 266, 99.2%     |
| Adler-32 units                  | 102 of 104, 98.1%      | 102 of 104, 98.1%     |
| Register file and fault control | 119 of 123, 96.7%      | 119 of 123, 96.7%     |
| Core top level                  | 15 of 15, 100.0%       | 15 of 15, 100.0%      |
| ASIC cell library               | 33 of 39, 84.6%        | 33 of 39, 84.6%       |
| FPGA cell library               | 23 of 72, 31.9%        | 23 of 72, 31.9%       |
| Host interface                  | 1,255 of 1,286, 97.6%  | 1,255 of 1,286, 97.6% |
| SDRAM controller                | 277 of 285, 97.2%      | 277 of 285, 97.2%     |
| Trace capture                   | 167 of 182, 91.8%      | 167 of 182, 91.8%     |
| Clocks and resets               | 22 of 22, 100.0%       | 22 of 22, 100.0%      |
| Chip top level                  | 28 of 31, 90.3%        | 28 of 31, 90.3%       |
| whole RTL                       | 4,862 of 5,049, 96.3%  | 4,862 of 5,049, 96.3% |

No line changed its verdict. The uncovered list (build/coverage/uncovered.txt,
187 lines) is the same line for line. An assignment line is judged on the sum
over every instance, which is the same whether Verilator adds the instances
up or writes them apart. The procedural lines hit and missed are the same in
the merged lcov file. Its count changed on 188 of the 4,612 lines, because
verilator_coverage gives a line the count of its largest point, and a point
is now one instance instead of their sum.

Of the 24 source lines with a port connection that holds logic, four feed a
module that some bench added up. Table 8 names the benches whose points
judged each of them. The other 20 feed a module that has one instance in
every bench and were judged on the same points before and after. hif_logic.sv
line 241 (ring_used of frame_rx) stays missed for the reason in section 5.3.

Table 8. Port connections at modules that benches added up

| Line                   | Port and instance       | Judged before on                                                      | Judged now on, in addition                             | Verdict  |
|------------------------|-------------------------|-----------------------------------------------------------------------|--------------------------------------------------------|----------|
| decoder_adler.sv 151   | word_valid of sum_unit  | core and decoder benches                                              | chip, 8 KB ring, chip start, library comparison, smoke | hit both |
| decoder_adler.sv 152   | word_data of sum_unit   | core and decoder benches                                              | chip, 8 KB ring, chip start, library comparison, smoke | hit both |
| result_assembly.sv 323 | word_valid of adler     | core, control and result benches                                      | chip, 8 KB ring, chip start, library comparison, smoke | hit both |
| decoder_history.sv 46  | write_enable of history | core, decoder, smoke, library comparison, chip, 8 KB ring, chip start | none                                                   | hit both |

The three Adler-32 word connections were already hit on the runs that
counted before, so the runs that now count as well cannot change their
verdict. The decoder's history copies
all carry the instance name history and were written under it by every bench,
since Verilator keeps the last name where only the parents differ
(copies[*].history). The added-up sram_sdp points were those of the engines'
history_a and history_b, which are other instances.

The record now fails when a coverage file holds any added-up point of a
module that a port connection with logic feeds, even where other benches
wrote that instance's own points. Before, such points were left out without
a word, and only a connection with no point of its own failed. On the inputs
of commit 82395e6 the new record fails on the four lines of Table 8 (4,858 of
5,049 lines counted). With the core smoke bench built again with Verilator's
own write (17,170 added-up points in each of its files, as before), make
coverage-report stopped with:

    coverage: FAIL, rtl/core/result_assembly.sv:323: port word_valid of adler is not judged, because a coverage file holds the points of adler32_word (rtl/core/adler32_word.sv) added up over its instances (tb_core_smoke.dut.*)
    coverage: FAIL, rtl/core/decoder_adler.sv:151: port word_valid of sum_unit is not judged, because a coverage file holds the points of adler32_word (rtl/core/adler32_word.sv) added up over its instances (tb_core_smoke.dut.*)
    coverage: FAIL, rtl/core/decoder_adler.sv:152: port word_data of sum_unit is not judged, because a coverage file holds the points of adler32_word (rtl/core/adler32_word.sv) added up over its instances (tb_core_smoke.dut.*)
    coverage: FAIL, rtl/core/decoder_history.sv:46: port write_enable of history is not judged, because a coverage file holds the points of sram_sdp (rtl/cells/asic/sram_sdp.sv) added up over its instances (tb_core_smoke.dut.eng[*)
    coverage_record: 4858 of 5049 lines, 96.2% against 90%, wrote runs/coverage/README.md

The bench was then built per instance again, and its three files were the
same as those of the coverage-all run. Note that the check is wider than
needed. It fails line 46 for the engines' history_a and history_b, because a
hierarchy with a * does not tell which instances were added up, and every
bench is meant to write per instance anyway.

The zlib runs of the earlier record are unchanged. They raised the figure on
this RTL from 96.1% to 96.3%, as the notes of the record at 72b8460 give.

## 4. Benches

Table 9 lists the benches that were merged. Each was built with Verilator
line and toggle coverage on the RTL files themselves (coverage is turned off
in the benches' own files by tb/core/coverage_off.vlt), and every run had to
pass its own checks. Each build also writes its elaborated design tree, from
which the record takes the continuous assignments that bench builds.

Table 9. Benches merged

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

make -j6 coverage-all took 13 minutes 52 seconds on a machine shared with
other work (a full run beside it), with every build made afresh, against 13
minutes 7 seconds for the earlier record. With zlib_faults.dat of the core
bench removed, make coverage-report stopped before the merge with "coverage:
input build/coverage/core-zlib/zlib_faults.dat is missing", and the file was
then restored. coverage-record-plant runs the record on a small counter and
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
