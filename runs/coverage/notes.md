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
