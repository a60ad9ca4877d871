The targets below are fixed for the first release and are never eased. Each
is shown by a named run on a named input. Model figures come from the
reference model's tool (make model-rates, which runs verify_model rates) on
the frozen corpus of tests/cases/corpus.def: 256 blocks of 4096 bytes in each
of the text, repetitive and random classes and 256 mixed blocks. The corpus
was frozen before any rate was produced from it.

Rate windows
------------

A rate at the core boundary is taken over the steady window. It opens in the
first cycle in which all six engines have started a job and closes in the
cycle in which the last job of the set has been loaded. Jobs are injected
at the core job port as fast as it accepts them, and results are drained
at the result port at its full rate, because the host link carries only
118 MB/s. A decoder rate is source bytes over decoder-busy cycles, summed
over every decoded job of a class, where a job keeps the decoder busy for
its occupancy of section 6 (from its start_valid to the earliest start_valid
of the next job).

Clocks
------

Table 13.1 gives the clock targets. Every clock must be met, hold included,
on the committed placement seed and on at least one of three other seeds,
with all four reported.

.. table:: Table 13.1 Clock targets

   ==============  ===================  ================================================
   Clock           Target               Measured by
   ==============  ===================  ================================================
   clk_core        50 MHz               nextpnr on the whole design, four seeds
   clk_sys         125 MHz              nextpnr on the whole design, four seeds
   clk_sdram       125 MHz, shifted     SDRAM budget (section 12)
   clk_tx90        125 MHz, 90 degrees  RGMII transmit budget (section 12)
   clk_rx          125 MHz +/- 100 ppm  nextpnr, RGMII receive budget (section 12)
   core units      67 MHz alone         nextpnr out of context, seed 1
   sys, rx units   167 MHz alone        nextpnr out of context, seed 1
   ==============  ===================  ================================================

Throughput and latency
----------------------

Table 13.2 gives the core targets. Each holds on every corpus class and on
the mix.

.. list-table:: Table 13.2 Core targets
   :header-rows: 1
   :widths: 28 20 52

   * - Target
     - Figure
     - Measured by
   * - Engine rate
     - 1 B/cycle each, no cycle lost between jobs
     - Engine stall cycles (section 5) in the steady window, model and
       full-length Verilator core run on every class
   * - Source rate at the core boundary
     - 300 MB/s (6 B/cycle at 50 MHz)
     - Source bytes taken by the engines over the steady window, model and
       full-length Verilator core run on every class
   * - Decoder keeping pace
     - at least 6 B/cycle
     - Decoder rate per class with fill time, model; decode cycles of
       every job compared with the model in the core testbench
   * - Arbitration-to-compare latency
     - L_AC = 27 cycles, every job
     - Testbench assertion on every job, against the model's figure
   * - Per-job result
     - bit-exact to the model
     - Every result record compared word by word with the model's record
   * - Library equivalence
     - cycle-identical
     - Core on the ASIC and FPGA cell libraries, every boundary signal
       compared in every cycle

The model gives the following on the frozen corpus (make model-rates,
commit a7317ee, runs/model-rates). No engine stalls in any set.

.. table:: Table 13.3 Model rates

   ==========  =====  ========  ===============  =========  ============  ======
   Set         Ratio  Expanded  Decoder B/cycle  Worst job  Core B/cycle  MB/s
   ==========  =====  ========  ===============  =========  ============  ======
   text        1.432  0%        7.206            7.111      6.000         300.0
   repetitive  4.756  0%        7.624            7.585      6.000         300.0
   random      0.999  100%      none decoded                6.000         300.0
   mix         1.591  30.5%     7.400            7.136      6.000         300.0
   ==========  =====  ========  ===============  =========  ============  ======

The ratio is source bytes over returned payload bytes, stored blocks
included. The worst job is the lowest decoder rate of a single job.

Minimum match length
--------------------

MIN_MATCH is 3. The rule was to keep 3 if the text class decodes at 6 B/cycle
or more with fill time included, and to use 4 otherwise. With 3 the text
class decodes at 7.206 B/cycle and its slowest job at 7.111 B/cycle. With 4
the text class would decode at 7.628 B/cycle and compress 3% worse (ratio
1.386). These figures are from commit a7317ee (runs/model-rates), and the
decision is described in the minimum match length run record.

Host link and memory
--------------------

Table 13.4 gives the external targets. Section 14 derives the budgets behind
them.

.. list-table:: Table 13.4 Link and memory targets
   :header-rows: 1
   :widths: 28 20 52

   * - Target
     - Figure
     - Measured by
   * - Host link, jobs
     - 118 MB/s at full line rate
     - Job bytes accepted per second in the top-level testbench, PHY model
       at line rate, 1024-byte chunks
   * - Host link, results
     - 118 MB/s at full line rate
     - Result stream bytes sent per second in the top-level testbench on
       random blocks, which need the most (section 14)
   * - SDRAM, result ring writes
     - 118 MB/s
     - Words per client over a 1 ms window, top-level testbench with the
       SDRAM model
   * - SDRAM, result ring reads
     - 118 MB/s
     - Same run
   * - SDRAM, trace writes
     - 50 MB/s
     - Same run, trace enabled
   * - SDRAM total
     - 286 MB/s of 350 MB/s (70% of 500 MB/s)
     - Same run, sum of the three clients
   * - Lost PHY clock or link
     - core runs on, in-flight jobs reach the ring, receive side resynchronizes
     - Top-level test stopping RXC in mid-frame, then SYS_STATUS.RX_CLOCK_LOST
   * - Banks and voltages
     - PHY on the left at 2.5 V, SDRAM on the right at 3.3 V
     - Pin constraints and the nextpnr I/O report

Utilization estimates
---------------------

Table 13.5 gives the estimates of the requirements. They are estimates, so
the design is neither padded nor cut to meet them, and the nextpnr
utilization report is compared with them at each release. No multiplier is
used.

.. table:: Table 13.5 Utilization estimates

   ======================================================  =====  ======  ====
   Unit                                                    Count  LUTs    RAMs
   ======================================================  =====  ======  ====
   Compressor engine (hash match, Huffman coder, CRC-32)   6      27,000  48
   Shared decoder with history window                      1      6,000   8
   Arbiter and out-of-order completion tracker, 16 jobs    1      2,500   2
   Staging banks and compare, 64 KB in 2Kx9 with parity    1      2,000   32
   Compressed FIFOs, double-buffered, and result assembly  6      3,000   24
   Gigabit MAC, job protocol, register bus, speed bridges  1      5,500   10
   SDRAM controller and result ring                        1      3,000   4
   Trace capture                                           1      3,000   8
   Total                                                          52,000  136
   ======================================================  =====  ======  ====

The device has 83,640 LUTs and 208 block RAMs. The decoder needs 16 block
RAMs instead of 8 (section 14), so the design's estimate is 144.

Release checks
--------------

A release needs every check of table 13.6 from a clean checkout.

.. list-table:: Table 13.6 Release checks
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Pass condition
   * - Full-length core runs (Verilator)
     - The rates of table 13.2 on every corpus class
   * - Place and route (nextpnr)
     - Every clock met, hold included, on the committed seed and on at
       least one of three others, all four reported, no allow-fail or
       allow-unconstrained option
   * - Pins
     - Every port has its pin and I/O standard
   * - Clock crossings
     - Every crossing listed, synchronized and bounded in the routed delays
   * - External interfaces
     - A timing budget for each, assumed figures marked
   * - Coverage
     - The testbench covers 90% of the RTL's lines
   * - Netlist smoke test
     - The smoke test passes on the synthesized netlist
   * - Four-state run (Icarus)
     - No unknown control output after reset
   * - Bitstream
     - ecppack packs the routed design
   * - Model checks
     - make model-test, model-corpus, model-inflate and model-rates-short
       pass, and their planted faults are caught
