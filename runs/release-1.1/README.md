# Release 1.1, commit 03903ea

Release 1.1 is the prototype at commit 03903ea. Against release 1.0 it adds
the receiver's start on an SFD with no preamble, the prefetch FIFO's flags
taken off the fetch decision, the decoder's shared stage register and the
trace FIFO's single fetch branch (both proved equal to release 1.0 by `make
equivalence`, `runs/cleanup-equivalence`), the retry deadlock scenario that reaches its state in the core
bench, the tracker model under the settled FIFO half rule, the SDRAM model's
bus turnaround in the chip bench, and a planted fault for every tool check.
Every run below was made from a worktree of 03903ea with `build/` linked to
a folder of its own under the project's cache, so nothing was reused from
earlier runs.

| Run | Command | Result |
|---|---|---|
| Full size | `make full-run` | every clock met on all four seeds, the committed seed 1 included (clk_core 53.97, 54.84, 56.06, 55.76 MHz; clk_sys 139.94, 132.33, 125.79, 144.18 MHz; rgmii_rxc 182.55 MHz or more); no hold violation; crossings, regions and SDRAM links within bounds; bitstream of seed 1 packed; 60 minutes (`runs/full-03903ea`) |
| Full-length rates | `make verification-core-full` | 6.0000 B/cycle on text, repetitive, random, mix and the three short-job sets, 0 lost cycles, 0 stalls, every record bit-exact, decoder rates equal to the model, the same figures as release 1.0 (`runs/core-rates`) |
| Protocol models | `make model` | link and tracker models pass (4,595,196 states in 92 s and 7,410,519 states in 186 s), all six planted protocol faults caught, 5 min 53 s |
| Netlist smoke | `make system-netlist` | passes, 1 of 1, 18 minutes with synthesis |
| Coverage | `make coverage-all` | 97.4% of 4,224 lines of the whole RTL, every unit listed (`runs/coverage`) |
| CI | `.ci/run` on a clean clone with an empty HOME | all 82 checks pass in 10 min 43 s |

    Clock figures per seed (achieved / constraint, MHz)
    seed    exit              core               ref                rx               sys  hold  result
    1          0     53.97/50.00      294.90/25.00      202.14/125.00     139.94/125.00      0  PASS
    2          0     54.84/50.00      258.73/25.00      205.30/125.00     132.33/125.00      0  PASS
    3          0     56.06/50.00      317.86/25.00      182.55/125.00     125.79/125.00      0  PASS
    4          0     55.76/50.00      294.99/25.00      203.38/125.00     144.18/125.00      0  PASS

    committed seed 1: PASS; other seeds passing: 2 3 4

The rates and coverage runs rewrite their records, `runs/core-rates/README.md`
and `runs/coverage/README.md`, which now name 03903ea as their source. The
coverage run was repeated with that source named, after a first run from
the same worktree gave the same 97.4%. The tracker model took 186 s here
against 138 s on a less loaded machine (`runs/model-murphi`), with 300 s
allowed. Run af67adb, made beside this one, met every clock on all four
seeds as well (`runs/full-af67adb`).

What stays open is in the README's known issues.
