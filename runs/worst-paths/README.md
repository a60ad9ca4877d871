# Ten worst paths per clock

nextpnr-ecp5 0.11.1 prints and reports one critical path per clock, so the
full run now lists the ten worst setup endpoints of every clock as well. The
place and route step writes nextpnr's own SDF (`--sdf routed.sdf`) beside its
report. The SDF holds, in picoseconds, every cell arc, clock-to-output time,
setup check and routed connection delay that nextpnr's timing analyser uses.
`flow/worst_paths.py` walks the routed netlist in topological order from
every clocked output, keeps the latest arrival per launching clock edge, and
adds the setup time and the clock routing difference (nextpnr's clk-skew step,
zero on the global network). An endpoint is a cell input pin with a setup
check. Each clock's endpoints are ranked by the delay of their worst path,
doubled for a path between opposite edges as nextpnr's fmax does, and the ten
worst are listed with their logic, routing and skew delay, LUT levels, the
largest net, the placed tiles and the source lines of the start and end cells.

`full_check.py --worst 10` (the `full-check` target) adds the lists to its
output and to `summary.txt` for every seed. The lists are checked against
nextpnr's report on every clock of every seed, in two ways:

1. The worst path of each clock must match 1000 / fmax and the summed steps
   of nextpnr's critical path for that clock within 0.05 ns.
2. Every clocked arrival time at every endpoint must match an arrival time of
   that endpoint in the report's detailed net timings within 2 ps. nextpnr
   also times paths from input pins, which the walk leaves out, so at most
   one of its arrival times per endpoint may be left over.

A disagreement prints `DISAGREES` and makes full_check exit 1 on any seed. A
missing SDF, placed netlist or detailed net timings section, an SDF line the
reader does not know, a combinational loop or a clock pin with no routed
connection stops the check with exit 2. A clock with fewer than ten endpoints
lists all of them and says how many it has.

## Options considered

The following table gives the three ways that were tried and why the SDF was
chosen.

| Option | Finding |
|---|---|
| Python `--post-route` hook | The 0.11.1 context exposes `timing_result`, `getNetinfoRouteDelay` and `getPipDelay`, but no cell delay, so logic levels cannot be timed from Python |
| Second nextpnr run on the routed JSON | Loading `placed.json` packs and places the design again. With `--no-pack --no-place --no-route` no timing analysis runs and the report holds no path |
| Own pass over the report | The detailed net timings hold arrival times at endpoints, not route delays, and there are no cell delays in the report. They serve as the check of the SDF walk instead |

Writing the SDF happens after routing and does not change the routed result.
The host logic out of context (`hif_logic`, 167 MHz, seed 1) was placed and
routed with and without `--sdf`:

| Run | clk_sys | clk_rx | clk_core | placed.json SHA-1 |
|---|---|---|---|---|
| without --sdf | 173.37 MHz | 222.47 MHz | 206.02 MHz | 694b56b04188f666b310609652d75dcd9e0805e6 |
| with --sdf | 173.37 MHz | 222.47 MHz | 206.02 MHz | 694b56b04188f666b310609652d75dcd9e0805e6 |

## Designs checked

Every clock of every design and seed below matched nextpnr's worst path to
the picosecond, and every clocked arrival time at an endpoint matched the
detailed net timings. The two-clock design has its clk_core on general
routing, so its worst clk_core path carries a 0.41 ns clock skew step on
seed 1, which the walk reproduces.

| Design | Seeds | Clocks | Endpoint arrival times compared | Largest difference from nextpnr |
|---|---|---|---|---|
| Two-clock flow test design with its LPF (`make worst-paths-plant`) | 1, 2 | 2 | 12 per seed | 0.000 ns |
| hif_logic out of context, 167 MHz | 1, 2 | 3 | 6,552 per seed | 0.000 ns |
| clocks_pnr_top (PLL, global buffers, 57 IOLOGIC) with the top LPF | 1 | 4 | 734 | 0.000 ns |
| hif_fifo at 16 by 16 bits (4 TRELLIS_DPR16X4) out of context, 167 MHz | 1 | 1 | 133 | 0.000 ns |
