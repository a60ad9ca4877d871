# Core rates on the frozen corpus

The reference model's rates were run on the frozen corpus (tests/cases/corpus.def,
256 blocks of 4096 bytes per class and 256 mixed blocks) with MIN_MATCH 3, using
the decoder schedule of the word-group decoder (F 21, B 6, L_AC 27, GROUP_CREDIT 16).
Every set runs at 6.000 B/cycle (300 MB/s at 50 MHz) over the steady window, from
the cycle in which all six engines have started (3078) to the cycle in which the
last job is loaded (170500), with no engine stall and no engine waiting for a job.

A decoder rate is now source bytes over the summed decoder occupancy of the
decoded jobs, where a job occupies the decoder from its start_valid to the earliest
start_valid of the next job (its end cycle plus 2). Each job pays F + 1 = 22 cycles
of fill against 8 before, so the decoder rates drop by 2.4% to 2.6%. The decode
cycles themselves barely move (text 546.5 to 546.4 a job), because the copy stage
still sets the rate. The text class decodes at 7.206 B/cycle and its slowest job
(block 162) at 7.111, 18.5% above the 6 B/cycle of six engines, so the minimum
match decision stands (MIN_MATCH 3).

## Command

Run at commit a7317ee (decoder schedule from c8dd285):

    make model-rates
    make model-rates MIN_MATCH=4
    make model-rates-short

`make model-rates` runs `build/model/verify_model rates --corpus tests/cases/corpus.def
--min-match 3`. It takes under a second.

## Before and after

Table 1 compares the figures with those of the earlier schedule (groups of at most
two pairs in 64 bits, a 4-group queue, an 8-cycle latency and a decoder held until
its last out_valid).

| Set        | Decoder B/cycle before | after | Slowest job before | after | Decode cycles before | after | Core B/cycle after |
|------------|------------------------|-------|--------------------|-------|----------------------|-------|--------------------|
| text       | 7.386                  | 7.206 | 7.288              | 7.111 | 546.5                | 546.4 | 6.000              |
| repetitive | 7.828                  | 7.624 | 7.787              | 7.585 | 515.3                | 515.2 | 6.000              |
| mix        | 7.591                  | 7.400 | 7.314              | 7.136 | 531.6                | 531.5 | 6.000              |

With MIN_MATCH 4 the text class would decode at 7.628 B/cycle (slowest job 7.585)
and compress to a ratio of 1.386 against 1.432.

## Output

    min_match 3  F 21  B 6  L_AC 27  decoder latency 25  group credit 16  clock 50 MHz

    set         blocks   ratio  expand% dec_rate  dec_min  dec_cyc  dec_occ   stall%    idle%  B/cycle     MB/s entries  halves res_B/c dec_use
    text           256   1.432      0.0    7.206    7.111    546.4    568.4    0.000    0.000    6.000    300.0    7.61    1.27   4.202   0.826
                window 3078..170500  total cycles 179280  stalls entry 0 half 0  entries max 9  halves max 2  ready max 1  grant wait max 293  record latency max 5362  result blocked 8416
    repetitive     256   4.756      0.0    7.624    7.585    515.2    537.2    0.000    0.000    6.000    300.0    7.05    1.17   1.299   0.781
                window 3078..170500  total cycles 178885  stalls entry 0 half 0  entries max 8  halves max 2  ready max 1  grant wait max 130  record latency max 4909  result blocked 732
    random         256   0.999    100.0    0.000    0.000      0.0      0.0    0.000    0.000    6.000    300.0    6.77    1.13   6.027   0.000
                window 3078..170500  total cycles 178711  stalls entry 0 half 0  entries max 8  halves max 2  ready max 0  grant wait max 0  record latency max 4634  result blocked 0
    mix            256   1.591     30.5    7.400    7.136    531.5    553.5    0.000    0.000    6.000    300.0    7.31    1.22   3.820   0.555
                window 3078..170500  total cycles 179210  stalls entry 0 half 0  entries max 11  halves max 2  ready max 1  grant wait max 238  record latency max 6360  result blocked 8610

    slowest decoded job per set
    text        block 162  length 4096  decode cycles 554  end cycle 574  out_last 578  verdict 580  occupancy 576  7.111 B/cycle
    repetitive  block 16  length 4096  decode cycles 518  end cycle 538  out_last 542  verdict 544  occupancy 540  7.585 B/cycle
    mix         block 41  length 4096  decode cycles 552  end cycle 572  out_last 576  verdict 578  occupancy 574  7.136 B/cycle

    link: jobs 118.74 MB/s of 125 on the wire, result stream 120.61 MB/s
    set           record/src    res@118MB/s       res@line res_load%
    text              0.7071          83.43          83.95      69.6
    repetitive        0.2189          25.84          26.00      21.6
    random            1.0098         119.15         119.90      99.4
    mix               0.6370          75.16          75.63      62.7

The columns are as follows.

| Column   | Meaning                                                                  |
|----------|--------------------------------------------------------------------------|
| ratio    | source bytes over returned payload bytes, stored blocks included          |
| dec_rate | source bytes over decoder occupancy (end cycle + 2), all decoded jobs     |
| dec_min  | the same for the slowest single job                                       |
| dec_cyc  | mean decode cycles (first to last out_valid) per decoded job              |
| dec_occ  | mean decoder occupancy per decoded job                                    |
| stall%   | engine cycles with a loaded job waiting for an entry or a FIFO half       |
| idle%    | engine cycles with no job loaded                                          |
| B/cycle  | source bytes taken by the engines per window cycle (MB/s at 50 MHz)       |
| entries  | mean tracker entries held                                                 |
| halves   | mean compressed FIFO halves held per engine                               |
| res_B/c  | result port bytes per window cycle                                        |
| dec_use  | share of window cycles inside a decoder occupancy                         |

## Shortest job length

`make model-shortest` runs `verify_model shortest --corpus tests/cases/corpus.def
--set SET --min-match 3 --from 256 --to 4096` for text, repetitive and mix. Every
block of the set is made again at each length n from its own seed and index,
compressed and decoded, and a job keeps pace when its occupancy is at most n / 6.
The sweep runs down from 4096 in steps of 1 and stops at the first length with a
job behind, so the shortest length is the lowest from which every longer length
keeps pace. The three sets took about 4 minutes run side by side. The lines
at each threshold:

    set         length  decoded   behind  slowest  occupancy      limit
    text           631      256        0       36        105      105.2
    text           630      256        0      111        105      105.0
    text           629      256        1      111        105      104.8
    repetitive     589      256        0       65         98       98.2
    repetitive     588      256        0       65         98       98.0
    repetitive     587      256        1       65         98       97.8
    mix            643      178        0       13        107      107.2
    mix            642      178        0       13        107      107.0
    mix            641      178        1       13        107      106.8

The mix decodes 178 of its 256 blocks, the others expanding. The shortest lengths
are 630 (text), 588 (repetitive) and 642 (mix) bytes, and at each of them the
slowest job's occupancy equals n / 6. No shorter job can keep pace in any case,
because F + 1 + n / 8 cycles stay within n / 6 only from n = 528. Lengths below
the threshold where every job happens to keep pace again were not searched for.

## Short jobs

`make model-rates-short` runs the same table on tests/cases/short_jobs.def, 512
blocks per set at the shortest keep-pace length of each class (text 630, repetitive
588, mix 642 bytes, found by `make model-shortest` on the frozen corpus). Its seeds
differ from the frozen corpus, so the lengths were not set on these blocks. Every
set holds 6.000 B/cycle at the core with no stall, and every decoded job keeps pace
(slowest 6.000 B/cycle). The target fails if a set drops below 6 B/cycle at the
core or in the decoder, and copies of the sets at 400 bytes fail it (make
model-rates-short-plant).

    set         blocks   ratio  expand% dec_rate  dec_min  dec_cyc  dec_occ   stall%    idle%  B/cycle     MB/s entries  halves res_B/c dec_use
    text           512   1.254      0.0    6.123    6.000     80.9    102.9    0.000    0.000    6.000    300.0    8.28    1.38   5.088   0.968
                window 480..53159  total cycles 54540  stalls entry 0 half 0  entries max 9  halves max 2  ready max 2  grant wait max 118  record latency max 934  result blocked 3711
    repetitive     512   3.221      0.0    6.109    6.000     74.2     96.2    0.000    0.000    6.000    300.0    7.87    1.31   2.215   0.969
                window 450..49616  total cycles 50872  stalls entry 0 half 0  entries max 9  halves max 2  ready max 2  grant wait max 109  record latency max 833  result blocked 566
    mix            512   1.405     35.7    6.182    6.000     81.9    103.9    0.000    0.000    6.000    300.0    7.66    1.28   4.566   0.620
                window 492..54173  total cycles 55579  stalls entry 0 half 0  entries max 11  halves max 2  ready max 2  grant wait max 114  record latency max 1099  result blocked 3604

## Not checked here

These are model figures. The decode cycles, bytes per copy cycle and end cycles come
from the model's group, credit and copy rules, which the decoder RTL and the
full-length Verilator core runs have not yet been compared with on this schedule.
Only jobs that decode without error follow rules that the testbench checks cycle by
cycle. Retries and error records do not occur in these runs, and the scheduling
model's simplifications are listed in the budgets section of the specification.

## Registered record handshake (commit 6d403d3)

The tracker now offers its record queue head to result assembly from
registers, and result assembly returns record_done from a register. The
scheduling model follows both: a record starts on the result port two
cycles after its verdict or expanded done event instead of one, the entry
and FIFO half are free one cycle after the record's last word instead of in
that cycle, and the next record starts one cycle after that. `make
model-rates` and `make model-rates-short` were rerun at 6d403d3. The decoder
figures, the core rate of 6.000 B/cycle, the stall counts, the maxima and
the result port load are unchanged. Only the occupancy moved:

| Set | Entries mean before | after | Halves per engine before | after | Record latency max before | after |
|---|---|---|---|---|---|---|
| text | 7.61 | 7.61 | 1.27 | 1.27 | 5362 | 5364 |
| repetitive | 7.05 | 7.05 | 1.17 | 1.17 | 4909 | 4911 |
| random | 6.77 | 6.78 | 1.13 | 1.13 | 4634 | 4641 |
| mix | 7.31 | 7.31 | 1.22 | 1.22 | 6360 | 6363 |
| short text | 8.28 | 8.30 | 1.38 | 1.38 | 934 | 936 |
| short repetitive | 7.87 | 7.89 | 1.31 | 1.31 | 833 | 835 |
| short mix | 7.66 | 7.72 | 1.28 | 1.29 | 1099 | 1103 |

The model still starts records earlier than the RTL, which resolves a
verdict 3 cycles after verdict_valid and forms the header after taking the
offer. The Verilator core runs of the same commit's RTL keep 6.0000 B/cycle
on every set (`runs/core-rates`).

## zlib jobs

The model now frames a job as zlib when asked: 78 01, the unchanged Deflate
stream and the Adler-32 of the source. The stream is expanded when its zlib
form would pass the job length, and the verdict comes 11 cycles after out_last
instead of 2. The same corpus was run framed as zlib at commit 1d3b527, which
follows the registered record handshake above. Its raw figures are unchanged
bit for bit: the streams, vectors, fuzz codes and rate tables were compared
with those of the commit before the change, and after the merge the raw rate
tables with those of main.

    make model-rates-zlib
    make model-shortest-zlib
    make model-rates-short-zlib

The two header bytes move every symbol 16 bits further into the stream words,
so the first group starts at bit 19 and the groups differ from the raw
stream's. The decode cycles change by a fraction of a cycle per job, and the
decoder rates by at most 0.004 B/cycle. Every set still runs at 6.000 B/cycle
at the core with no stall, and random blocks need the 120.13 MB/s of results
that the specification derives from record sizes.

| Set        | Decoder B/cycle raw | zlib  | Slowest job raw | zlib  | Shortest length raw | zlib | Entries max raw | zlib |
|------------|---------------------|-------|-----------------|-------|---------------------|------|-----------------|------|
| text       | 7.206               | 7.202 | 7.111           | 7.111 | 630                 | 636  | 9               | 9    |
| repetitive | 7.624               | 7.620 | 7.585           | 7.571 | 588                 | 588  | 8               | 8    |
| mix        | 7.400               | 7.396 | 7.136           | 7.136 | 642                 | 642  | 11              | 11   |

    min_match 3  F 21  B 6  L_AC 27  decoder latency 25  group credit 16  clock 50 MHz  format zlib, verdict 11 cycles after out_last

    set         blocks   ratio  expand% dec_rate  dec_min  dec_cyc  dec_occ   stall%    idle%  B/cycle     MB/s entries  halves res_B/c dec_use
    text           256   1.429      0.0    7.202    7.111    546.7    568.7    0.000    0.000    6.000    300.0    7.63    1.27   4.210   0.826
                window 3078..170500  total cycles 179292  stalls entry 0 half 0  entries max 9  halves max 2  ready max 1  grant wait max 297  record latency max 5379  result blocked 8460
    repetitive     256   4.723      0.0    7.620    7.571    515.5    537.5    0.000    0.000    6.000    300.0    7.06    1.18   1.308   0.782
                window 3078..170500  total cycles 178897  stalls entry 0 half 0  entries max 8  halves max 2  ready max 1  grant wait max 132  record latency max 4923  result blocked 742
    random         256   0.997    100.0    0.000    0.000      0.0      0.0    0.000    0.000    6.000    300.0    6.82    1.14   6.037   0.000
                window 3078..170500  total cycles 178752  stalls entry 0 half 0  entries max 8  halves max 2  ready max 0  grant wait max 0  record latency max 4695  result blocked 1944
    mix            256   1.588     30.5    7.396    7.136    531.8    553.8    0.000    0.000    6.000    300.0    7.33    1.22   3.829   0.555
                window 3078..170500  total cycles 179223  stalls entry 0 half 0  entries max 11  halves max 2  ready max 1  grant wait max 238  record latency max 6401  result blocked 9384

    slowest decoded job per set
    text        block 162  length 4096  decode cycles 554  end cycle 574  out_last 578  verdict 589  occupancy 576  7.111 B/cycle
    repetitive  block 18  length 4096  decode cycles 519  end cycle 539  out_last 543  verdict 554  occupancy 541  7.571 B/cycle
    mix         block 41  length 4096  decode cycles 552  end cycle 572  out_last 576  verdict 587  occupancy 574  7.136 B/cycle

    set           record/src    res@118MB/s       res@line res_load%
    text              0.7085          83.60          84.13      69.8
    repetitive        0.2205          26.01          26.18      21.7
    random            1.0117         119.38         120.13      99.6
    mix               0.6386          75.35          75.83      62.9

The mix expands the same 78 of its 256 blocks in both formats. The result
port waits longer on random blocks (1944 blocked cycles against none),
because the model holds the final word of each zlib stored record for the
full 8 cycles that its trailer can take. That is the upper bound, since the
model does not follow reader 1 word by word.

The sweep for the shortest length took 6 minutes 42 seconds at 5532fd5 with
the three sets side by side, and the rerun at 1d3b527 found the same lines.
The lines at each threshold:

    text           637      256        0       66        106      106.2
    text           636      256        0       76        106      106.0
    text           635      256        4       76        106      105.8
    repetitive     589      256        0       24         98       98.2
    repetitive     588      256        0       25         98       98.0
    repetitive     587      256        2       30         98       97.8
    mix            643      178        0       13        107      107.2
    mix            642      178        0       13        107      107.0
    mix            641      178        1       13        107      106.8

`make model-rates-short-zlib` makes the short-job sets again at 636, 588 and
642 bytes and frames them as zlib. Every set holds 6.000 B/cycle at the core
with no stall, and every decoded job keeps pace (slowest 6.000 B/cycle). At
400 bytes all three sets fall short (`model-rates-short-zlib-plant`).

    set         blocks   ratio  expand% dec_rate  dec_min  dec_cyc  dec_occ   stall%    idle%  B/cycle     MB/s entries  halves res_B/c dec_use
    text           512   1.241      0.0    6.120    6.000     81.9    103.9    0.000    0.000    6.000    300.0    8.39    1.40   5.138   0.968
    repetitive     512   3.118      0.0    6.095    6.000     74.5     96.5    0.000    0.000    6.000    300.0    7.99    1.33   2.277   0.972
    mix            512   1.387     35.7    6.169    6.000     82.1    104.1    0.000    0.000    6.000    300.0    7.82    1.30   4.628   0.621

The first run, at 5532fd5 before the registered record handshake, gave the
same decoder figures, shortest lengths and maxima. Only the occupancy moved,
by at most 0.02 entries on average and 5 cycles of record latency on the
corpus (mix 6396 to 6401).

These are model figures. No zlib RTL exists yet, so neither the decode cycles
of zlib streams nor the 11-cycle verdict has been compared with a decoder,
and the core bench does not yet send zlib jobs. The retry and stored fallback
of zlib jobs are exercised in the model's unit tests only, not in these
rate runs, which have no failed attempts.
