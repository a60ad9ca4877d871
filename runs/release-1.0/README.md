# Release 1.0, commit af86b6d

Release 1.0 is the complete prototype at commit af86b6d. Every run below was
made from a clean worktree of that commit, with `build/` linked to the
project's cache, where every stage is keyed by the content of its inputs.
The RTL, constraints and flow scripts of af86b6d are those of bca1f23, so
`make full-run` found that run's synthesis and the four routed seeds by
content, ran its checks again and kept the bitstream of seed 1.

| Run | Command | Result |
|---|---|---|
| Full size | `make full-run` | committed seed 1 and seeds 3 and 4 meet every clock (clk_core 56.63, 55.63, 52.90 MHz; clk_sys 140.98, 135.57, 130.99 MHz); seed 2 misses clk_sys at 124.18 MHz; no hold violation; crossings, regions and SDRAM links within bounds; bitstream of seed 1 packed (`runs/full-bca1f23`) |
| Full-length rates | `make verification-core-full` | 6.0000 B/cycle on text, repetitive, random, mix and the three short-job sets, 0 lost cycles, 0 stalls, every record bit-exact, decoder rates over occupancy 7.2056, 7.6242, 7.4000 and 6.1230, 6.1091, 6.1816, equal to the model (`runs/core-rates`) |
| Protocol models | `make model` | link and tracker models pass (4,595,196 and 4,906,739 states), all five planted protocol faults caught, 3 min 52 s |
| Netlist smoke | `make system-netlist` | passes with the same summary as the RTL (synthesis of the same content reused, bench rebuilt) |
| CI | `.ci/run` on a clean clone with an empty HOME | all 71 checks pass in 9 minutes |
| Coverage | `make coverage-all` | 97.2% of 4,235 lines of the whole RTL, every unit listed (`runs/coverage`) |

    Clock figures per seed (achieved / constraint, MHz)
    seed    exit              core               ref                rx               sys  hold  result
    1          0     56.63/50.00      315.36/25.00      218.01/125.00     140.98/125.00      0  PASS
    2          1     56.02/50.00      281.37/25.00      186.53/125.00     124.18/125.00      0  FAIL
    3          0     55.63/50.00      353.61/25.00      189.50/125.00     135.57/125.00      0  PASS
    4          0     52.90/50.00      273.45/25.00      207.77/125.00     130.99/125.00      0  PASS

    committed seed 1: PASS; other seeds passing: 3 4

The full-length rate run and the coverage run rewrite their records,
`runs/core-rates/README.md` and `runs/coverage/README.md`, which now name
af86b6d as their source. The rates are the same as on 225caa0.

What stays open is in the README's known issues.
