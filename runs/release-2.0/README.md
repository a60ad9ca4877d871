# Release 2.0, commit 72b8460

Release 2.0 is the prototype at commit 72b8460. Against release 1.1 it adds
zlib framing (RFC 1950): the format bit of a job from the host interface
through dispatcher, tracker and engines, Adler-32 in each engine's slice of
result assembly and in the zlib stored record, and the decoder's header,
trailer and Adler-32 check. It also carries the margin work that came before
the zlib RTL (registered reset fan-out stages, the registered trace FIFO and
tracker handshakes, the decoder savings) and the engines' packer savings.
Every run below was made from a worktree of 72b8460 with `build/` linked to
a folder of its own under the project's cache, so nothing was reused from
earlier runs. The CI run was made on a clean clone of the same commit with
an empty HOME.

| Run | Command | Result |
|---|---|---|
| Full size | `make full-run` | every clock met on all four seeds, the committed seed 1 included (clk_core 57.76, 60.26, 63.12, 63.72 MHz; clk_sys 140.53, 139.94, 137.12, 127.94 MHz; rgmii_rxc 158.40 MHz or more); no hold violation; crossings, regions and SDRAM links within bounds; 75,415 logic cells (90.2%); bitstream of seed 1 packed |
| Full-length rates, raw | `make verification-core-full` | 6.0000 B/cycle on text, repetitive, random, mix and the three short-job sets, 0 lost cycles, 0 stalls, every record bit-exact, decoder rates equal to the model, the same figures as release 1.1 (`runs/core-rates`) |
| Full-length rates, zlib | `make verification-core-full-zlib` | 6.0000 B/cycle on every class and the short zlib sets (6.0001 on the short mix), 0 lost cycles, 0 failures, decoder over its occupancy equal to the model (table 2 below) |
| Protocol models | `make -j6 model` | link, link jobs, link results and tracker models pass (4,595,196, 1,010,940, 3,687,178 and 1,703,538 states), all thirteen planted protocol faults caught, 2 min 23 s |
| Netlist smoke | `make system-netlist` | smoke and zlib_smoke pass on the synthesized netlist, 16 min 11 s with synthesis |
| Netlist plant | `make system-netlist-plant` | one changed record byte fails smoke (raw stream) and zlib_smoke (zlib stored record) |
| Coverage | `make -j6 coverage-all` | 96.3% of 5,049 lines of the whole RTL with the zlib runs, every unit listed, 13 min 25 s (`runs/coverage`) |
| zlib at line rate | `make system-zlib-long` | 300 random blocks as zlib jobs, jobs 118.69 MB/s and results 119.76 MB/s, 300 records checked, 0 failed |
| Decoder, long zlib set | `make decoder-zlib-long` | 1,227 jobs of both formats on each of the back, random and mixed grant patterns, 902 zlib verdicts with every code the cases aim at, 0 failures |
| CI | `.ci/run` on a clean clone with an empty HOME | all 107 checks pass in 14 min 0 s |

## Full size

    Clock figures per seed (achieved / constraint, MHz)
    seed    exit              core               ref                rx               sys  hold  result
    1          0     57.76/50.00      285.63/25.00      165.89/125.00     140.53/125.00      0  PASS
    2          0     60.26/50.00      360.36/25.00      158.40/125.00     139.94/125.00      0  PASS
    3          0     63.12/50.00      334.67/25.00      173.34/125.00     137.12/125.00      0  PASS
    4          0     63.72/50.00      334.78/25.00      177.18/125.00     127.94/125.00      0  PASS

    committed seed 1: PASS; other seeds passing: 2 3 4
    worst path lists: agree with nextpnr

Synthesis and place and route gave the same content keys as run 3ce5d11
(synthesis 9e6b3fe20316, place and route f58028589fe2), since no RTL,
constraint or flow file changed between the two commits, and the same
figures: the check's summary is identical line for line, and the bitstream
of seed 1 is identical byte for byte. The run took 55 minutes of wall time
beside the other release runs.
The ten worst paths of each clock, the crossings, the regions and the link
connections are discussed in `runs/full-3ce5d11`. The placement picture of
the committed seed is `placement.png`.

    Utilization, committed seed
    DP16KD               136 of     208
    IOLOGIC               68 of     224
    TRELLIS_COMB       75415 of   83640
    TRELLIS_FF         34627 of   83640
    TRELLIS_IO            78 of     365
    TRELLIS_RAMW         359 of   10455

## zlib rates

Table 2 gives the full-length zlib figures of `make
verification-core-full-zlib`. Random blocks are all returned as zlib stored
records, so the decoder has nothing to decode there.

Table 2. zlib rates at full length, 72b8460

| Set | Jobs | Core B/cycle | Lost cycles | Decoder B/cycle over occupancy | Model |
|---|---|---|---|---|---|
| text | 256 | 6.0000 | 0 | 7.2022 | 7.2022 |
| repetitive | 256 | 6.0000 | 0 | 7.6205 | 7.6205 |
| random | 256 | 6.0000 | 0 | stored | stored |
| mix | 256 | 6.0000 | 0 | 7.3963 | 7.3963 |
| short text | 512 | 6.0000 | 0 | 6.1196 | 6.1196 |
| short repetitive | 512 | 6.0000 | 0 | 6.0950 | 6.0950 |
| short mix | 512 | 6.0001 | 0 | 6.1689 | 6.1689 |

## Not run or not met

`make verification-coverage`, the core bench's own coverage record, is not
in the release list and failed at this commit on three port connections of
the two Adler-32 word units, whose toggle points the core bench wrote added
up over the instances. It was mended after the release (dc24092, merged in
63e25b8) and passes at 94.5% of 3,168 lines; the whole-RTL figure is the same
with the mended record. The model's time was taken with `-j6`, so its
checkers ran side by side. What stays open is in the README's known issues.

The release's make files hold a `make -j` race that the CI run above did not
hit: decoder-sim and decoder-zlib-sim both link the decoder bench, and
decoder-cases and decoder-zlib-cases both compile its case checker and
self-test. A later clean-clone CI run, of 82395e6, failed on it when
decoder-sim ran the bench while the other target was linking it. Both
pairs share one rule since ff6f85c. A third race of the same kind, in
which verification-core-zlib cleared the zlib folder's records while
verification-zlib-records was writing and reading its own there, failed the
clean-clone CI of 13db690 and was mended in 1b848a4.

The SDRAM link figures of this run (worst 5.05 ns of 8 ns) count the driving
flop's clock to output twice, because nextpnr's detailed net timings give the
arrival time at the sink, which already holds it. With the check mended
after the release, make full-check on the same reports gives a worst link
path of 3.94, 4.66, 4.66 and 3.98 ns on seeds 1 to 4, and full-check-plant
still catches every planted fault.
