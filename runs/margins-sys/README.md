# clk_sys margins: reset fan-out, trace drain and host registers

Release 1.1 (d28cb2c) met clk_sys on four seeds, but two netlists of the same
logic missed it (run b58978c, 122.41 and 124.86 MHz), and the worst clk_sys
paths of d28cb2c cross the die. Three kinds of path were behind them:

    seed 1 d28cb2c: reset_generator.sys_bridge.meta -> led_sync, 7.47 ns, one net of 4.64 ns from (53,59) to (113,13)
    seed 4 d28cb2c: trace_write_port.command_taken -> trace_buffer block RAM clock enable, 7.44 ns
    seed 3 b58978c: host.logic_block.registers.complete_status -> bridge_request_toggle, 8.01 ns, 8 LUT levels

The changes are in commits 16393f9 (trace FIFO), 95a0ecb (resets) and f09a4fe
(host registers), with the bench plant and documents in bc90ff0.

## Cause and fix

Reset. rst_sys_n left its synchronizer and reached every sys flop of the chip
on one net, so the LED flops at the top of the device and the host region at
the left took its route across the die in the same cycle. Every synchronizer
outside the core now feeds one registered stage per unit, asserted with the
synchronizer and released one cycle after it. The sys synchronizer has four
(host, SDRAM controller with its links, trace drain, LEDs), the trace
synchronizer two (capture with the FIFO write side, activity LED), and the
host's own bridges one per unit they serve (receive MAC and receive FIFO
write side, job port, result FIFO write side, register bridge, and the two
FIFO read sides). Every unit behind one synchronizer is one stage from it, so
all of them leave reset in the same cycle, and the order between domains is
that of release 1.1 with one more cycle on the host side. The specification's
section 3 gives the stages and the order. The stages carry a keep attribute,
because synthesis otherwise merges equal flops into one (seen on a small test
case: two stages gave one flop without it). The core reset has no stages,
since a stage per core unit would move the core's port timing after a reset
that the core bench and the interface document fix.

Trace drain. The writer's record_ready is word_taken of the last word, which
comes from the SDRAM client port's credit count, and it reached the FIFO's
advance, its fetch and so the block RAM clock enable. The FIFO's read word now
goes straight from the block RAM into one of two output slots. The fetch
depends only on the slot count, and record_ready moves only the slot count and
the read slot pointer. Both slots are counted in read_count, so the writer's
flush by age still sees every record. Throughput is unchanged.

Host registers. The out-of-context netlist of d28cb2c has its deepest register
path from frame_rx.register_sequence through the 16-bit compare with the
stored response's sequence number (synthesized as a chain) into the state and
action flags, six LUT levels, and the stock whole-chip netlist the same path
at six. The request is now latched together with that compare and a test of
address bits 15 to 5 in flops of their own, and the actions are decided from
flops a cycle later. The core's answer is taken one cycle after the
acknowledgement matches, and each completion field is a short function of
the state. A request is executed one sys cycle later than before, and a core
read answers one more sys cycle later still.

## Figures

hif_logic out of context at 167 MHz on every clock (`make host-ooc
HOST_SEED="1 2"`, before on 9fd63d7 in a build folder of its own, after on
f09a4fe, whose RTL is unchanged up to f5ce237):

| Seed | clk_sys before | clk_sys after | clk_rx before | clk_rx after | clk_core before | clk_core after |
|------|----------------|---------------|---------------|--------------|-----------------|----------------|
| 1    | 173.37 MHz     | 174.16 MHz    | 222.47 MHz    | 189.04 MHz   | 206.02 MHz      | 229.15 MHz     |
| 2    | 169.52 MHz     | 182.48 MHz    | 238.72 MHz    | 211.10 MHz   | 178.57 MHz      | 208.59 MHz     |

clk_rx fell on both seeds and keeps 22 and 44 MHz of margin, clk_core rose.
The worst clk_sys path of seed 1 before ended in the register logic (5.77 ns);
after, it runs from job_buffer.buffer_release into the job buffer's count
(5.74 ns) on seed 1 and from the ring read port's read_valid (5.48 ns) on
seed 2.

LUT levels into the flops of hif_registers in the out-of-context netlist,
counted from the synthesized JSON (LUT4 only, carry cells not counted):

| Levels | Flop inputs before | Flop inputs after |
|--------|--------------------|-------------------|
| 6      | 4                  | 0                 |
| 5      | 10                 | 3                 |
| 4      | 28                 | 13                |

The three inputs at five levels after are the read value register, an OR
over 17 registers of which one is selected.

Whole-chip CI synthesis (`make ci-synth ci-pack`, flow/synth_quick.tcl, the
reduced-effort script; before on 9fd63d7 with the same commands in a build
folder of its own):

| Commit  | LUT4   | CCU2C | Flip-flops | TRELLIS_COMB after packing | TRELLIS_FF after packing |
|---------|--------|-------|------------|----------------------------|--------------------------|
| 9fd63d7 | 60,833 | 4,582 | 30,785     | 76,376 (91%)               | 30,665                   |
| f09a4fe | 60,818 | 4,574 | 30,936     | 76,341 (91%)               | 30,816                   |

    Info: 	        TRELLIS_COMB:   76341/  83640    91%

The stock synthesis of the full run (`make full-synth`, flow/synth.tcl),
packed with `nextpnr-ecp5 --pack-only` and the board LPF, gives the figures
below. The packed count of 9fd63d7 equals the seed 1 utilization of run
d28cb2c.

| Commit  | LUT4   | CCU2C | Flip-flops | TRELLIS_COMB after packing | TRELLIS_FF after packing |
|---------|--------|-------|------------|----------------------------|--------------------------|
| 9fd63d7 | 60,163 | 4,601 | 30,785     | 75,642 (90%)               | 30,665                   |
| f09a4fe | 60,202 | 4,591 | 30,936     | 75,653 (90%)               | 30,816                   |

The logic cells change by 35 fewer (CI script) and 11 more (stock script),
and the flip-flops rise by 151, mostly for the second output slot of the
trace FIFO (128), the thirteen reset stages and the new register flags. Both
netlists hold the thirteen stages as separate flops. The stock figure stays
1,296 cells below the 92% ceiling (76,949).

## Checks run on the changes

`make test` passes all 82 targets on the RTL of f09a4fe (56 minutes on a
shared machine):

    test: all checks passed (82 targets)

Among them:

host-lint, top-lint, host-sim (15 tests), host-plant (4 of 4 caught),
top-trace-sim and top-trace-plant (both planted faults caught),
system-sim (8 tests), system-core-reset-plant (4 of 4 caught),
top-chip-sim, top-chip-plant, top-xprop, top-xprop-plant, top-xprop-unreset
and docs-check pass. The chip bench now checks in every test that the units
behind one synchronizer leave reset together, that the host side of the core
ports never leaves reset before the core, and that no job, result or trace
word moves from a side in reset. In core_reset the first job word after the
release is taken in core cycle 7 and the first core read issued after the
release is answered.

## Not checked

No full-size place and route was run, so the three paths above are not shown
gone on the device. Placement will decide where the stages and the output
slots sit, and the routed delay of each synchronizer-to-stage net was not
measured. The trace drain has no out-of-context target of its own and was
not timed alone. The core's reset still reaches every core unit on one net
from its synchronizer, with a 20 ns period.

record_ready still comes from the client port's credit count through the
writer's word logic and ends in the slot count and read pointer of the FIFO,
so that path can still cross the die if placement puts the slots beside the
block RAM. Each stage drives its unit's reset through one inverter LUT, as
the synchronizer did before. The chip bench's trace test (system-long) and
the netlist runs outside CI were not run.
