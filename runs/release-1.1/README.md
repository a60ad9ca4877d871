# Release 1.1, commit d28cb2c

Release 1.1 is the prototype at commit d28cb2c. Against release 1.0 it adds
the receiver's start on an SFD with no preamble, the prefetch FIFO's flags
taken off the fetch decision, the retry deadlock scenario that reaches its
state in the core bench with its planted-rule deadlock, the tracker model
under the settled FIFO half rule, the SDRAM model's bus turnaround in the
chip bench, a planted fault for every tool check, and the region check's
distance helper. Its RTL is that of run af67adb. Every run below was made
from a worktree of d28cb2c with `build/` linked to a folder of its own under
the project's cache, so nothing was reused from earlier runs.

| Run | Command | Result |
|---|---|---|
| Full size | `make full-run` | every clock met on all four seeds, the committed seed 1 included (clk_core 54.22, 58.13, 51.14, 54.47 MHz; clk_sys 133.92, 152.09, 135.26, 134.48 MHz; rgmii_rxc 185.98 MHz or more); no hold violation; crossings, regions and SDRAM links within bounds; bitstream of seed 1 packed (`runs/full-d28cb2c`) |
| Full-length rates | `make verification-core-full` | 6.0000 B/cycle on text, repetitive, random, mix and the three short-job sets, 0 lost cycles, 0 stalls, every record bit-exact, decoder rates equal to the model, the same figures as release 1.0 (`runs/core-rates`) |
| Protocol models | `make model` | link and tracker models pass (4,595,196 states in 68 s and 7,410,519 states in 137 s), all six planted protocol faults caught, 4 min 25 s |
| Netlist smoke | `make system-netlist` | passes, 1 of 1, 14 minutes with synthesis |
| Coverage | `make coverage-all` | 97.4% of 4,242 lines of the whole RTL, every unit listed (`runs/coverage`) |
| CI | `.ci/run` on a clean clone with an empty HOME | all 82 checks pass in 8 min 42 s |

    Clock figures per seed (achieved / constraint, MHz)
    seed    exit              core               ref                rx               sys  hold  result
    1          0     54.22/50.00      311.43/25.00      241.43/125.00     133.92/125.00      0  PASS
    2          0     58.13/50.00      266.81/25.00      185.98/125.00     152.09/125.00      0  PASS
    3          0     51.14/50.00      302.66/25.00      251.19/125.00     135.26/125.00      0  PASS
    4          0     54.47/50.00      300.21/25.00      221.39/125.00     134.48/125.00      0  PASS

    committed seed 1: PASS; other seeds passing: 2 3 4

Synthesis gave the same netlist as run af67adb (the same content key), and
place and route gave the same figures on every seed, so the two runs agree to
the last digit.

## Candidates withdrawn

Two clean-ups proved equal to release 1.0 were made after af67adb and taken
out again, because each moved a timing figure below its target through a
different netlist, not through different logic (`runs/cleanup-equivalence`):

| Commit | Change | Result |
|---|---|---|
| 03903ea | one stage-register module for the decoder's exit table and walk, and one fetch branch in the trace FIFO | every clock met on all four seeds (`runs/full-03903ea`), but the decoder alone reached 65.30 and 66.80 MHz against 67 |
| b58978c | the trace FIFO's fetch branch alone | clk_sys missed on the committed seed (122.41 MHz) and seed 3 (124.86 MHz) (`runs/full-b58978c`) |

The rates and coverage runs rewrite their records, `runs/core-rates/README.md`
and `runs/coverage/README.md`, which now name d28cb2c as their source.

What stays open is in the README's known issues.
