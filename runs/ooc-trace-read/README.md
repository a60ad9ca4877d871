# Out-of-context timing of the host interface with the trace read

The trace read adds TRACE_READ and TRACE_DATA frames to the host interface
(specification, section 10, Host link protocol). A new unit, hif_trace_read,
owns SDRAM client 3. It splits a request of up to 256 words into commands
that end at 64-word boundaries and collects the words in a 256-word block
RAM buffer, which is also the payload of the stored response. The register
window's one-word reads now pass through the same unit. The transmitter
sends the buffer as TRACE_DATA, after REG_RESPONSE and ahead of RESULT_DATA.

    make host-ooc HOST_SEED="1 2 3 4 5 6"
    make host-trace-read-ooc HOST_SEED="1 2"

run yosys `synth_ecp5 -nowidelut` on hif_logic (or on hif_trace_read), then
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer
static --freq 167 --seed N` with every clock at 167 MHz. Main was run from
its own sources (commits d0a4ce9 and 9f4e816), exported into a build folder
of their own, with the same commands.

## Result

The branch merged with main 9f4e816 (commit c89112f, whose RTL the later
commits leave unchanged) meets 167 MHz on every clock on all six seeds, and
main 9f4e816 on one of them. The table gives clk_sys, the clock that limits
both.

| Seed | Main clk_sys | Branch clk_sys | Branch clk_rx | Branch clk_core |
|------|--------------|----------------|---------------|-----------------|
| 1    | 153.92 MHz   | 174.52 MHz     | 246.73 MHz    | 230.79 MHz      |
| 2    | 165.81 MHz   | 172.62 MHz     | 258.53 MHz    | 242.90 MHz      |
| 3    | 164.45 MHz   | 174.92 MHz     | 244.98 MHz    | 252.21 MHz      |
| 4    | 175.19 MHz   | 175.28 MHz     | 237.30 MHz    | 237.59 MHz      |
| 5    | 158.20 MHz   | 176.34 MHz     | 263.09 MHz    | 236.91 MHz      |
| 6    | 165.56 MHz   | 171.14 MHz     | 245.70 MHz    | 251.19 MHz      |

    ooc: build/host/ooc/pnr-1.log: clk_core 230.79 MHz, clk_rx 246.73 MHz, clk_sys 174.52 MHz, 167.00 MHz needed
    ooc: build/host/ooc/pnr-6.log: clk_core 251.19 MHz, clk_rx 245.70 MHz, clk_sys 171.14 MHz, 167.00 MHz needed

No trace read path is the worst clk_sys path on any seed. The worst paths
end in the receive FIFO's block RAM output register (seed 1), the ring
reader and the frame state of frame_tx (seeds 2 and 3), the credit counters
of frame_rx (seeds 4 and 6) and the ring writer (seed 5). hif_trace_read
alone reaches 187.41 and 185.84 MHz on seeds 1 and 2.

Before the merge, at de4d40d against main d0a4ce9, the branch also met
every seed (167.84 to 181.23 MHz) and main three of six (159.87 to
180.60 MHz).

The largest routed delays between domains lie between 1.02 ns and 3.05 ns,
below the 8 ns bound of every crossing. The trace read adds no crossing.

## Record

The first complete form met 167 MHz on no seed. Each fix below took a path
that the added logic had made the worst, and every step was placed and
routed again on seeds 1 and 2, from step 6 on seed 3 as well.

| Step | Cause in the worst path | Fix | Seed 1 | Seed 2 |
|------|-------------------------|-----|--------|--------|
| 0 | first form (7de2493) | | 155.74 | 154.66 |
| 1 | frame choice into a TRACE_DATA header branch of its own, four LUT levels after choose | TRACE_DATA shares the REG_RESPONSE branch and differs in its type byte, since a trace response always has status OK | 156.15 | 160.28 |
| 2 | prefetch block RAM (4.26 ns clock to output) through its read-enable multiplexer and the new trace multiplexer into the payload word | trace words shift out of a register of their own | 166.53 | 150.94 |
| 3 | trace buffer block RAM through two LUTs into that register | buffer output registered in the fabric, first word loaded two cycles after the choice | 166.17 | 180.08 |
| 4 | settle == 0 and choose before the header multiplexer | settled held in a flop | 172.09 | 173.97 |
| 5 | none, a saving | command address stepped by whole 64-word blocks, last-command flag kept (5b43a53) | 170.65 | 172.12 |
| 6 | command plan, adder and compare in one cycle (seed 2 of step 5) | sums measured a cycle ahead of the plan | 166.22 | 166.58 |
| 7 | job buffer release through two carry chains into jobs_in_core, on seeds 1 to 3 | one adder with a step of -1, 0 or +1 | 172.74 | 179.53 |
| 8 | words-left count into the trace payload load (seed 3 at 150.42) | trace loads without the count, harmless after the last word | 176.27 | 167.20 |
| 9 | quiet_count against SYS_REPLAY_TIMEOUT into the STATUS decision (seeds 1 and 3 at 165.48) | the compare ends in a flop of its own (de4d40d) | 177.46 | 167.84 |

Step 5 passed seeds 1 to 6 but for seed 5 (164.28 MHz), and step 8 all but
seed 3 (165.48 MHz). Routing is most of every failing path here, so one
change can move a seed by 10 MHz either way, and the last steps were judged
on six seeds.

The chip bench times a TRACE_READ of 256 words at 11,658 ns from the first
preamble byte of the request to the last FCS byte of the answer, and a
register window read at 1,481 ns. The request takes 72 byte times on the
line and the answer 1,066, which leaves 2,554 ns (319 sys cycles) in the
board, of which four 64-word SDRAM commands take about 280 cycles. Before
the merge the same test gave 11,546 ns. The 112 ns between them equals 14
sys cycles, the length of a refresh, but the cause was not traced.

## Resources

Synthesis of hif_logic gives the following cells on main 9f4e816 and on the
branch merged with it.

| Cell         | Main  | Branch |
|--------------|-------|--------|
| LUT4         | 2,909 | 3,168  |
| CCU2C        | 728   | 753    |
| TRELLIS_FF   | 3,782 | 4,018  |
| DP16KD       | 8     | 9      |
| TRELLIS_COMB | 4,723 | 5,052  |

hif_trace_read alone is 124 LUT4, 32 CCU2C, 185 TRELLIS_FF and one DP16KD
(214 TRELLIS_COMB). The rest of the growth is the address and count
multiplexers of the request path (hif_registers, 71 LUT4), the TRACE_DATA
payload register and frame choice (hif_frame_tx, 79) and the frame checks
(hif_frame_rx, 16), each synthesized alone before the merge.

On the whole chip, `make ci-synth ci-pack` packs 76,586 TRELLIS_COMB on the
merged branch against 76,376 on main 9f4e816 (+210), of the 76,948 that 92%
allows, with 35,061 TRELLIS_FF (+248) and 137 DP16KD (+1). Before the merge
it gave 76,158 at de4d40d against 75,967 at d0a4ce9 (+191), and 76,284 at
a138649, whose host logic differs from de4d40d only in the quiet compare, so
the quick synthesis moves by about a hundred cells between close netlists.

## Not checked

No full-chip place and route was run on these changes, so the host-to-SDRAM
link paths of client 3 and the placement of the new block RAM beside the
host region are untimed. Hold was not examined out of context. The
four-state chip run (top-xprop) passes but sends no TRACE_READ, and the
netlist smoke test was not run. Seeds 1 to 6 of the out-of-context run are
the only evidence that the margins hold, and seed 6 keeps 2.5%.

