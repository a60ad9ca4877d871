# Core rates at full length

Every set of the frozen corpus (256 blocks of 4096 bytes) and of the short jobs (512
blocks per set at the shortest keep-pace length of its class, 630, 588 and 642 bytes) was
sent through verify_core in Verilator with a job word offered in every cycle and the
result port always ready. Every record was checked bit for bit against the model, and
L_AC, the decode cycles, the end cycle, the verdict cycle and the bytes of every copy
cycle against the model's decoder schedule. The rate window opens at the twelfth engine
completion, to leave out start-up, and each engine is measured from its first completion
in the window to its last completion, where it has no job left. The runs were made from
commit 72b8460 with make verification-core-full, and this file was written by
tb/core/rates_record.py from their output.

Table 1 sets the core's figures on the frozen corpus beside the model's rate table for
tests/cases/corpus.def.

Table 1. Core and model rates on the frozen corpus

| Set        | Core B/cycle | Core MB/s | Lost cycles | Core stall % | Core decoder | Model decoder | Model B/cycle | Model stall % | Records           |
|------------|--------------|-----------|-------------|--------------|--------------|---------------|---------------|---------------|-------------------|
| text       | 6.0000       | 300.0     | 0           | 0.000        | 7.2056       | 7.206         | 6.000         | 0.000         | 256 of 256, exact |
| repetitive | 6.0000       | 300.0     | 0           | 0.000        | 7.6242       | 7.624         | 6.000         | 0.000         | 256 of 256, exact |
| random     | 6.0000       | 300.0     | 0           | 0.000        | none decoded | none decoded  | 6.000         | 0.000         | 256 of 256, exact |
| mix        | 6.0000       | 300.0     | 0           | 0.000        | 7.4000       | 7.400         | 6.000         | 0.000         | 256 of 256, exact |

Table 2 gives the same figures for the short jobs (tests/cases/short_jobs.def), at whose
lengths the slowest decoded job of each set occupies the decoder for exactly n / 6 cycles
in the model.

Table 2. Core and model rates on the short jobs

| Set        | Core B/cycle | Core MB/s | Lost cycles | Core stall % | Core decoder | Model decoder | Model B/cycle | Model stall % | Records           |
|------------|--------------|-----------|-------------|--------------|--------------|---------------|---------------|---------------|-------------------|
| text       | 6.0000       | 300.0     | 0           | 0.000        | 6.1230       | 6.123         | 6.000         | 0.000         | 512 of 512, exact |
| repetitive | 6.0000       | 300.0     | 0           | 0.000        | 6.1091       | 6.109         | 6.000         | 0.000         | 512 of 512, exact |
| mix        | 6.0000       | 300.0     | 0           | 0.000        | 6.1816       | 6.182         | 6.000         | 0.000         | 512 of 512, exact |

The decoder columns are source bytes over the decoder occupancy of every decoded job, from
its start_valid to the earliest start_valid of the next job (its end cycle plus 2), as in
the model's dec_rate. The bench also sums the model's occupancy over the same jobs and
fails on any difference in bytes or cycles. A lost cycle is a cycle in the window in which
an engine holds a loaded job whose start conditions hold (an entry for a first attempt, a
free compressed FIFO half and room in staging) and takes no byte, counted from the
engine's byte-take strobe. The three fetch cycles after a job is loaded are not lost.
Stalls are the other cycles in which the engine's stalled output is high. A set is a miss
when the bench fails, when the aggregate does not read 6.0000 B/cycle, on any lost cycle
or stall in the window, or when the decoder rate differs from the model's.

Table 3 compares the decoder rates with those of the earlier decoder (8-cycle fill, ready
at its last out_valid), recorded here at 889bdab. The earlier figures count 8 cycles of
fill a job and the rebuilt decoder's occupancy counts F + 1 = 22.

Table 3. Decoder rate on the frozen corpus before and after the rebuild

| Set        | Decoder before | Decoder after | Core B/cycle after |
|------------|----------------|---------------|--------------------|
| text       | 7.3864         | 7.2056        | 6.0000             |
| repetitive | 7.8278         | 7.6242        | 6.0000             |
| mix        | 7.5914         | 7.4000        | 6.0000             |

## Misses

None. Every set reads 6.0000 B/cycle with no lost cycle or stall, and its decoder rate
equals the model's.

## Per-engine figures

rate_text:

    rate_text: rate window cycles 12851 to 179246
    engine       jobs      bytes  bytes/cycle       lost   stalls
    0              40     163840       1.0000          0        0
    1              41     167936       1.0000          0        0
    2              41     167936       1.0000          0        0
    3              41     167936       1.0000          0        0
    4              40     163840       1.0000          0        0
    5              41     167936       1.0000          0        0
    rate_text: decoder 1048576 bytes over 145523 occupied cycles, model 1048576 over 145523 (7.2056)
    aggregate 6.0000 bytes/cycle (300.0 MB/s at 50 MHz), decoder 7.4957 bytes per decode cycle (7.2056 per occupied cycle), decoder busy 0.802, stall rate 0.00000, lost cycles 0

rate_repetitive:

    rate_repetitive: rate window cycles 12851 to 179245
    engine       jobs      bytes  bytes/cycle       lost   stalls
    0              40     163840       1.0000          0        0
    1              41     167936       1.0000          0        0
    2              41     167936       1.0000          0        0
    3              41     167936       1.0000          0        0
    4              40     163840       1.0000          0        0
    5              41     167936       1.0000          0        0
    rate_repetitive: decoder 1048576 bytes over 137533 occupied cycles, model 1048576 over 137533 (7.6242)
    aggregate 6.0000 bytes/cycle (300.0 MB/s at 50 MHz), decoder 7.9497 bytes per decode cycle (7.6242 per occupied cycle), decoder busy 0.759, stall rate 0.00000, lost cycles 0

rate_random:

    rate_random: rate window cycles 12851 to 179245
    engine       jobs      bytes  bytes/cycle       lost   stalls
    0              40     163840       1.0000          0        0
    1              41     167936       1.0000          0        0
    2              41     167936       1.0000          0        0
    3              41     167936       1.0000          0        0
    4              40     163840       1.0000          0        0
    5              41     167936       1.0000          0        0
    rate_random: decoder 0 bytes over 0 occupied cycles, model 0 over 0 (0.0000)
    aggregate 6.0000 bytes/cycle (300.0 MB/s at 50 MHz), decoder 0.0000 bytes per decode cycle (0.0000 per occupied cycle), decoder busy 0.000, stall rate 0.00000, lost cycles 0

rate_mix:

    rate_mix: rate window cycles 12852 to 179246
    engine       jobs      bytes  bytes/cycle       lost   stalls
    0              40     163840       1.0000          0        0
    1              41     167936       1.0000          0        0
    2              41     167936       1.0000          0        0
    3              41     167936       1.0000          0        0
    4              40     163840       1.0000          0        0
    5              41     167936       1.0000          0        0
    rate_mix: decoder 729088 bytes over 98525 occupied cycles, model 729088 over 98525 (7.4000)
    aggregate 6.0000 bytes/cycle (300.0 MB/s at 50 MHz), decoder 7.7063 bytes per decode cycle (7.4000 per occupied cycle), decoder busy 0.544, stall rate 0.00000, lost cycles 0

short_text:

    short_text: rate window cycles 2023 to 54618
    engine       jobs      bytes  bytes/cycle       lost   stalls
    0              83      52290       1.0000          0        0
    1              84      52920       1.0000          0        0
    2              84      52920       1.0000          0        0
    3              83      52290       1.0000          0        0
    4              83      52290       1.0000          0        0
    5              83      52290       1.0000          0        0
    short_text: decoder 322560 bytes over 52680 occupied cycles, model 322560 over 52680 (6.1230)
    aggregate 6.0000 bytes/cycle (300.0 MB/s at 50 MHz), decoder 7.7887 bytes per decode cycle (6.1230 per occupied cycle), decoder busy 0.941, stall rate 0.00000, lost cycles 0

short_repetitive:

    short_repetitive: rate window cycles 1894 to 50981
    engine       jobs      bytes  bytes/cycle       lost   stalls
    0              83      48804       1.0000          0        0
    1              84      49392       1.0000          0        0
    2              84      49392       1.0000          0        0
    3              83      48804       1.0000          0        0
    4              83      48804       1.0000          0        0
    5              83      48804       1.0000          0        0
    short_repetitive: decoder 301056 bytes over 49280 occupied cycles, model 301056 over 49280 (6.1091)
    aggregate 6.0000 bytes/cycle (300.0 MB/s at 50 MHz), decoder 7.9192 bytes per decode cycle (6.1091 per occupied cycle), decoder busy 0.942, stall rate 0.00000, lost cycles 0

short_mix:

    short_mix: rate window cycles 2064 to 55660
    engine       jobs      bytes  bytes/cycle       lost   stalls
    0              83      53286       1.0000          0        0
    1              84      53928       1.0000          0        0
    2              84      53928       1.0000          0        0
    3              83      53286       1.0000          0        0
    4              83      53286       1.0000          0        0
    5              83      53286       1.0000          0        0
    short_mix: decoder 211218 bytes over 34169 occupied cycles, model 211218 over 34169 (6.1816)
    aggregate 6.0000 bytes/cycle (300.0 MB/s at 50 MHz), decoder 7.8432 bytes per decode cycle (6.1816 per occupied cycle), decoder busy 0.599, stall rate 0.00000, lost cycles 0

## Model rate tables

verify_model rates --corpus tests/cases/corpus.def --min-match 3:

    min_match 3  F 21  B 6  L_AC 27  decoder latency 25  group credit 16  clock 50 MHz

    set         blocks   ratio  expand% dec_rate  dec_min  dec_cyc  dec_occ   stall%    idle%  B/cycle     MB/s entries  halves res_B/c dec_use
    text           256   1.432      0.0    7.206    7.111    546.4    568.4    0.000    0.000    6.000    300.0    7.61    1.27   4.202   0.826
                window 3078..170500  total cycles 179282  stalls entry 0 half 0  entries max 9  halves max 2  ready max 1  grant wait max 293  record latency max 5364  result blocked 8418
    repetitive     256   4.756      0.0    7.624    7.585    515.2    537.2    0.000    0.000    6.000    300.0    7.05    1.17   1.299   0.781
                window 3078..170500  total cycles 178887  stalls entry 0 half 0  entries max 8  halves max 2  ready max 1  grant wait max 130  record latency max 4911  result blocked 733
    random         256   0.999    100.0    0.000    0.000      0.0      0.0    0.000    0.000    6.000    300.0    6.78    1.13   6.027   0.000
                window 3078..170500  total cycles 178716  stalls entry 0 half 0  entries max 8  halves max 2  ready max 0  grant wait max 0  record latency max 4641  result blocked 0
    mix            256   1.591     30.5    7.400    7.136    531.5    553.5    0.000    0.000    6.000    300.0    7.31    1.22   3.820   0.555
                window 3078..170500  total cycles 179212  stalls entry 0 half 0  entries max 11  halves max 2  ready max 1  grant wait max 238  record latency max 6363  result blocked 8592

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

verify_model rates --corpus tests/cases/short_jobs.def --min-match 3:

    min_match 3  F 21  B 6  L_AC 27  decoder latency 25  group credit 16  clock 50 MHz

    set         blocks   ratio  expand% dec_rate  dec_min  dec_cyc  dec_occ   stall%    idle%  B/cycle     MB/s entries  halves res_B/c dec_use
    text           512   1.254      0.0    6.123    6.000     80.9    102.9    0.000    0.000    6.000    300.0    8.30    1.38   5.088   0.968
                window 480..53159  total cycles 54542  stalls entry 0 half 0  entries max 9  halves max 2  ready max 2  grant wait max 118  record latency max 936  result blocked 3700
    repetitive     512   3.221      0.0    6.109    6.000     74.2     96.2    0.000    0.000    6.000    300.0    7.89    1.31   2.215   0.969
                window 450..49616  total cycles 50874  stalls entry 0 half 0  entries max 9  halves max 2  ready max 2  grant wait max 109  record latency max 835  result blocked 536
    mix            512   1.405     35.7    6.182    6.000     81.9    103.9    0.000    0.000    6.000    300.0    7.72    1.29   4.566   0.620
                window 492..54173  total cycles 55581  stalls entry 0 half 0  entries max 11  halves max 2  ready max 2  grant wait max 114  record latency max 1103  result blocked 4393

    slowest decoded job per set
    text        block 152  length 630  decode cycles 83  end cycle 103  out_last 107  verdict 109  occupancy 105  6.000 B/cycle
    repetitive  block 160  length 588  decode cycles 76  end cycle 96  out_last 100  verdict 102  occupancy 98  6.000 B/cycle
    mix         block 319  length 642  decode cycles 85  end cycle 105  out_last 109  verdict 111  occupancy 107  6.000 B/cycle

    link: jobs 118.74 MB/s of 125 on the wire, result stream 120.61 MB/s
    set           record/src    res@118MB/s       res@line res_load%
    text              0.8531         100.67         101.30      84.0
    repetitive        0.3707          43.74          44.02      36.5
    mix               0.7656          90.34          90.91      75.4

## Not checked here

The rates were not measured with the result port stalled, which the host link does at its
own rate. The window is the bench's (completion to completion per engine), not the
specification's window from the cycle in which all six engines have started to the last
load, so an engine's figure moves by a cycle with the position of its done strobe after
the last byte. Retries and error records do not occur in these runs.
