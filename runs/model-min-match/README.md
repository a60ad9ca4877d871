# Minimum match length

The engine's minimum match length is 3 unless the model shows the decoder
below 6 bytes per busy cycle on the text class, fill time included, in which
case it is 4. The rates were run on the frozen corpus (256 blocks of 4096
bytes per class and 256 mixed blocks, tests/cases/corpus.def, frozen in
commit 2554dd2 before any rate was produced) with both values.

With MIN_MATCH 3 the text class decodes at 7.386 bytes per decoder-busy
cycle, counting the 8-cycle decoder latency of every job as busy time, and
its slowest block decodes at 7.288. That is 23% above the 6 bytes per cycle
that six engines deliver, so MIN_MATCH stays 3 and neither the core package
nor the engine algorithm changes. The text class emits about 760 pairs per
4 KB block, more than ordinary English prose, because its generated words
repeat less, so the margin is not owed to an easy corpus.

MIN_MATCH 4 would decode text at 7.829 B/cycle but lose 3% of the text
compression ratio (1.432 to 1.386). Neither value stalls an engine in the
core scheduling model, and all four sets run at 6.000 B/cycle (300 MB/s) in
the steady window.

## Command

Run at commit 3eb1254 (library and tool sources as in fbbacf6):

    make model-rates MIN_MATCH=3
    make model-rates MIN_MATCH=4

which run `build/model/verify_model rates --corpus tests/cases/corpus.def
--min-match N`.

## Figures

Table 1 gives the figures for both values. Ratio is source bytes over
returned payload bytes (stored blocks for expanded jobs). Decoder rate is
source bytes over (8 + decode cycles) summed over the decoded jobs, and the
worst job is the lowest of the same quotient for one job. Core rate is
source bytes taken by the six engines per cycle in the window from the
first cycle with all six engines started to the cycle the last job is
loaded (cycles 3078 to 170500).

| Set        | MIN_MATCH | Ratio | Expanded | Decoder B/cycle | Worst job | Decode cycles | Stall  | Core B/cycle | MB/s  |
|------------|-----------|-------|----------|-----------------|-----------|---------------|--------|--------------|-------|
| text       | 3         | 1.432 | 0%       | 7.386           | 7.288     | 546.5         | 0.000% | 6.000        | 300.0 |
| repetitive | 3         | 4.756 | 0%       | 7.828           | 7.787     | 515.3         | 0.000% | 6.000        | 300.0 |
| random     | 3         | 0.999 | 100%     | none decoded    |           |               | 0.000% | 6.000        | 300.0 |
| mix        | 3         | 1.591 | 30.5%    | 7.591           | 7.314     | 531.6         | 0.000% | 6.000        | 300.0 |
| text       | 4         | 1.386 | 0%       | 7.829           | 7.787     | 515.2         | 0.000% | 6.000        | 300.0 |
| repetitive | 4         | 4.743 | 0%       | 7.855           | 7.802     | 513.4         | 0.000% | 6.000        | 300.0 |
| random     | 4         | 0.999 | 100%     | none decoded    |           |               | 0.000% | 6.000        | 300.0 |
| mix        | 4         | 1.569 | 30.5%    | 7.839           | 7.802     | 514.5         | 0.000% | 6.000        | 300.0 |

Lines of the MIN_MATCH 3 run:

    set         blocks   ratio  expand% dec_rate  dec_min  dec_cyc   stall%    idle%  B/cycle     MB/s entries  halves res_B/c dec_use
    text           256   1.432      0.0    7.386    7.288    546.5    0.000    0.000    6.000    300.0    7.53    1.26   4.204   0.807
    mix            256   1.591     30.5    7.591    7.314    531.6    0.000    0.000    6.000    300.0    7.27    1.21   3.820   0.542

## Word-group decoder schedule

The decision was checked again when the decoder moved to groups by stream word,
with F + 1 = 22 cycles of fill per job and the decoder rate taken over each job's
occupancy (end cycle plus 2). The rates were run at commit a7317ee (decoder schedule
from c8dd285) with both values, and the run is recorded in runs/model-rates.

| Set        | MIN_MATCH | Decoder B/cycle | Worst job | Decode cycles | Occupancy |
|------------|-----------|-----------------|-----------|---------------|-----------|
| text       | 3         | 7.206           | 7.111     | 546.4         | 568.4     |
| mix        | 3         | 7.400           | 7.136     | 531.5         | 553.5     |
| text       | 4         | 7.628           | 7.585     | 515.0         | 537.0     |
| mix        | 4         | 7.637           | 7.599     | 514.4         | 536.4     |

Text stays 20% above 6 B/cycle with MIN_MATCH 3, so the decision stands and the
engine is unchanged.

## Not checked here

The figures come from the model's group and copy schedule and its core
scheduling model, not from RTL. The decoder RTL must reproduce the decode
cycles of every job, which the core testbench checks; until it does, the
margin above is the model's. Retries, parity errors and short jobs are not
part of this run.
