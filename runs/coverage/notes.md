## 3. Benches

The figure was made on the RTL of commit a98844d, whose decoder is the
structure of 58b7c2f (decoder.sv, decoder_window, decoder_lengths,
decoder_symbol, decoder_extract and decoder_copy). The rebuilt decoder had
not landed, and from c8dd285 on the model and the core and chip benches
expect its schedule (L_AC 27), so on later commits the core and chip runs
fail against the old decoder and make coverage-all stops before the merge.
The chip start bench of a98844d still expected LED 1 to show the SDRAM
initialization, which ebe5a35 corrected in the bench alone, so that one file
was taken from ebe5a35. The figure must be made again with make coverage-all
once the rebuilt decoder is in, and Table 2 then lists its files.

Table 4 lists the benches that were merged. Each was built with Verilator
line coverage on the RTL files themselves, and every run had to pass its own
checks.

| Bench                 | Follows                 | Runs                                                                                | Cells |
|-----------------------|-------------------------|-------------------------------------------------------------------------------------|-------|
| core bench            | verification-core       | the 10 CI scenarios, seed 1                                                         | ASIC  |
| chip bench            | system-sim, system-long | smoke, short, core_reset, rx_reset, full_reset, lost_result, parity_abort and trace | FPGA  |
| chip bench, 8 KB ring | system-ring             | ring_full                                                                           | FPGA  |
| host interface        | host-sim                | the 14 tests                                                                        | none  |
| chip start            | top-chip-sim            | one run                                                                             | FPGA  |
| staging               | staging-tb              | seeds 1 to 3                                                                        | ASIC  |
| compressed FIFO       | staging-fifo-tb         | one run on each library                                                             | both  |
| control path          | core-control            | the 4 runs                                                                          | none  |
| result assembly       | core-result             | seeds 1 and 2                                                                       | none  |
| core smoke            | core-smoke              | 12 and 60 jobs, flags checked                                                       | ASIC  |
| library comparison    | verification-cells      | 40 jobs on the FPGA build                                                           | FPGA  |
| engine                | engine-test             | 6 cases at minimum match 3, 2 at minimum match 4                                    | ASIC  |

These benches are not merged:

- The decoder unit bench (decoder-sim) writes no coverage file from its C++
  main, and its RTL is being replaced. It is the bench that sends the
  invalid streams.
- The SDRAM and trace unit benches (top-sdram-sim, top-trace-sim) run in
  Icarus. Built in Verilator, both fail their own checks (36,368 and 3,586
  errors), so their coverage would come from failing runs.
- The cell macro comparison (staging-cells-sim) compares four-state traces
  and skips the bits the ASIC models leave unknown. In Verilator those bits
  read as zero, and the comparison fails.
- The four-state runs (verification-xprop, top-xprop) and the netlist run
  are Icarus or netlist simulations.

Coverage is turned off in the benches' own files (tb/core/coverage_off.vlt).
With the benches instrumented as well, run 1 of the control-path bench
failed on compare-parity plans (21 errors), although it passes in its plain build and
with coverage limited to the RTL. Its result therefore depends on the order
in which Verilator runs its processes, a weakness of that bench that was not
followed further.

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

Decoder, 22 lines. decoder_extract.sv lines 227 to 264 and 309 to 312 are the
error codes for invalid streams (bad length or distance code, dynamic or
reserved block type, BFINAL clear), which only the decoder unit bench sends.
Lines 49 to 56 are the body of length_base, reported unreached although
every match length passes through its call at line 162, so Verilator does
not count the lines of this function. decoder_symbol.sv line 240 clears a
group that is taken without a new one.

Tracker, dispatcher and register file, 5 lines. The default branches of the
dispatcher state and register address cases cannot be reached. tracker.sv
line 698 ends a retry whose stream expanded, which needs a first attempt that
did not expand but whose retry does, on identical source bytes. register_file
line 218 is a FAULT_ARM write with bit 31 (clear every armed fault), which no
core scenario makes.

Host interface, 22 lines. Seven are default branches of state cases. The
receive side's error paths were never driven: a preamble cut short or broken
by another byte (rgmii_rx.sv lines 76, 77, 84 and 102 to 104), RX_ER within a
frame (line 90) and a receive FIFO overflow (line 68). hif_registers.sv lines
262 and 264 are writes of SYS_MAC_HIGH and SYS_MAC_LOW, and lines 282 to 286
answer a core register access while the core is in reset. Tests for these
follow from the interface description (any number of 0x55 bytes before 0xD5,
the MAC registers as read-write, no transfer accepted in reset) and belong
in the host interface bench.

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

make coverage-report was seen to fail on a missing input, with the chip
bench's ring_full run left out:

    coverage: input build/coverage/ring/ring_full.dat is missing
    make: *** [mk/coverage.mk:219: coverage-report] Error 1

and with COV_TARGET=98, above the figure:

    coverage_record: 3836 of 3936 lines, 97.5% against 98%, wrote runs/coverage/README.md
    coverage: FAIL, 97.5% is below 98%
    make: *** [mk/coverage.mk:221: coverage-report] Error 1
