The budgets follow from the core clock of 50 MHz, the engine rate of one
byte a cycle and the host link's line rate. Model figures are from make
model-rates (verify_model rates, MIN_MATCH 3) on the frozen corpus at commit
a7317ee, recorded in runs/model-rates and taken over the steady window of
section 13 (cycles 3078 to 170500 of each set).

Core rate
---------

Each engine takes one source byte a cycle, 50 MB/s at 50 MHz, so six engines
take 6 B/cycle or 300 MB/s. The job port moves 8 bytes a cycle. A 4096-byte
job holds it for 514 cycles, so the port carries 4096 / 514 = 7.97 B/cycle
against a demand of 6 (75%).

The decoder must keep the same pace. A 4096-byte job arrives every
4096 / 6 = 682.7 cycles on average, so its decoder occupancy of section 6 may
be at most 682.7 cycles. A job whose end item goes with its last bytes
occupies the decoder for F + 1 = 22 cycles of fill plus its decode cycles,
which leaves 660 decode cycles. At 8 bytes a cycle with no loss the
occupancy would be 22 + 512 = 534 cycles (7.67 B/cycle). Table 14.1 gives
the model's figures.

.. table:: Table 14.1 Decoder budget per 4096-byte job

   ==========  =============  =========  ===============  ===========  ===========
   Set         Decode cycles  Occupancy  Decoder B/cycle  Slowest job  Decoder use
   ==========  =============  =========  ===============  ===========  ===========
   budget      660            682.7      6.000            6.000        100%
   text        546.4          568.4      7.206            7.111        82.6%
   repetitive  515.2          537.2      7.624            7.585        78.1%
   mix         531.5          553.5      7.400            7.136        55.5%
   ==========  =============  =========  ===============  ===========  ===========

Decode cycles and occupancy are means over the decoded jobs, and the slowest
job is the lowest decoder rate of one job. Decoder use is the share of window
cycles that fall within a decoded job's occupancy. The mix uses the decoder
less because 30.5% of its jobs expand and are not decoded. The earlier
schedule, with an 8-cycle latency and the decoder held to the last out_valid,
gave 7.386, 7.828 and 7.591 B/cycle with a slowest job of 7.288.

A short job pays the same 22 cycles of fill, so a 64-byte job of 8 decode
cycles occupies the decoder for 30 cycles and a stream of such jobs runs at
2.13 B/cycle (model unit tests). The 300 MB/s target applies to 4 KB jobs,
and table 6.3 gives the shortest length at which every job of a class keeps
pace. The short-job set (tests/cases/short_jobs.def) holds 512 jobs of each
class at that length, made from seeds outside the frozen corpus. It runs at
6.000 B/cycle with no engine stall, with decoder rates of 6.123 (text), 6.109
(repetitive) and 6.182 (mix) B/cycle and no job below 6.000 (make
model-rates-short, commit a7317ee, runs/model-rates).

Staging slots and compressed FIFO halves
----------------------------------------

A tracker entry and its staging slot are held from the job's start to the
last word of its record. For a text job that is 4096 cycles of compression,
2 cycles to the done event, 1 cycle from the grant to start_valid, 572.4
cycles from start_valid to the verdict (the mean end cycle of 566.4, 4 cycles
to out_last and COMPARE_LATENCY), 2 cycles to the record's start,
(32 + 2860) / 8 = 362 cycles on the result port and 1 cycle for record_done.
That is about 5036 cycles or 1.23 slots per engine, 7.4 slots for six
engines. Waits for the decoder and the result port add to this. The
registered record offer and record_done between the tracker and result
assembly (section 8) account for 2 of these cycles, and the longer fill and
the verdict 6 cycles after the end cycle for 19 more than under the earlier
schedule (5016 cycles). The decoder now holds two jobs at once, but each
already owns its entry, so the mean count of slots in use on text grows only
from 7.53 to 7.61. A compressed FIFO half is held over the same interval, so
an engine needs its second half during the decode and record of its last
job. Table 14.2 gives the model's occupancy on the frozen corpus and on the
short-job set at commit 6d403d3 (runs/model-rates). The two registered
cycles moved the random set from 6.77 to 6.78 entries, the short sets by
0.02 to 0.06 entries and the short mix from 1.28 to 1.29 halves per engine,
and left every maximum and stall count as it was.

.. table:: Table 14.2 Occupancy in the steady window

   ================  ============  ===========  =================  ================  ============
   Set               Entries mean  Entries max  Halves per engine  Halves max        Stall cycles
   ================  ============  ===========  =================  ================  ============
   text              7.61          9            1.27               2                 0
   repetitive        7.05          8            1.17               2                 0
   random            6.78          8            1.13               2                 0
   mix               7.31          11           1.22               2                 0
   short text        8.30          9            1.38               2                 0
   short repetitive  7.89          9            1.31               2                 0
   short mix         7.72          11           1.29               2                 0
   ================  ============  ===========  =================  ================  ============

No engine waits for an entry or a half, and the highest count of 11 entries
leaves 5 of 16 free. Short jobs hold more slots on average, because the fill,
the verdict and the record take a larger share of a job's life, but no set
holds more than 11.

Result port
-----------

Records leave through the 64-bit result port, 8 bytes a cycle. A record is a
32-byte header and its payload padded to a word, so a stored record of a
4096-byte job is 32 + 4104 = 4136 bytes. With every job of a random block
stored, the port carries 6 x 4136 / 4096 = 6.06 B/cycle, 76% of its
capacity. Table 14.3 gives the model's load, bytes sent per window cycle.

.. table:: Table 14.3 Result port load

   ==========  ==================  ==============  ========
   Set         Record bytes per    Port load       Capacity
               source byte         (B/cycle)       used
   ==========  ==================  ==============  ========
   text        0.7071              4.20            53%
   repetitive  0.2189              1.30            16%
   random      1.0098              6.03            75%
   mix         0.6370              3.82            48%
   ==========  ==================  ==============  ========

Staging ports
-------------

Port A of each group serves the writer crossbar. An engine writes one word
every 8 cycles into the slot of its entry, and in the worst case all six
engines hold entries of the same group (entries equal modulo 4), which loads
that group's port A with 6 / 8 = 0.75 words a cycle. Round-robin service
then keeps every held word within the 8 cycles it may wait.

Port B of each group serves reader 0 (compare) with priority and reader 1
(retry feed and stored blocks) in the cycles left. Reader 0 reads 512 words
per 4096-byte job, 512 / 568.4 = 0.90 words per cycle of decoder occupancy
on text, on the one group that holds the decoded slot. Reader 1 needs
at most one word a cycle, and 6 x 4101 / 4096 / 8 = 0.75 words a cycle when
every job is stored. The two meet only when the stored slot and the decoded
slot are in the same group. The model holds reader 1 for the whole time the
decoder holds a slot of that group, which is pessimistic, and its result
port then waits for 5.1% of the mix window cycles (8610 of 167422) with no
engine stall following.

Host link
---------

The link runs at 125 MB/s on the wire in each direction. Every frame carries
38 bytes of Ethernet overhead (preamble and start delimiter 8, header 14,
FCS 4, inter-frame gap 12) and a 16-byte protocol header. Jobs travel in
1024-byte chunks, so 1024 job bytes take 1078 bytes on the wire and the job
direction carries 125 x 1024 / 1078 = 118.74 MB/s of job data. Results
travel as 1484 payload bytes per frame, so 1484 result bytes take 1538 bytes
on the wire and the result direction carries 125 x 1484 / 1538 = 120.61 MB/s
of the result stream. Acknowledgements and credits ride in the headers of
these frames, so neither direction needs extra frames while traffic flows.

Table 14.4 gives the result direction per corpus class for jobs at 118 MB/s
and at the job direction's line rate of 118.74 MB/s. The job direction
carries 118.74 MB/s for every class, 0.6% above its target.

.. table:: Table 14.4 Result direction of the host link

   ==========  ==================  =================  ===================  ===========
   Set         Record bytes per    Results at jobs    Results at jobs      Capacity
               source byte         of 118 MB/s        of 118.74 MB/s       used
   ==========  ==================  =================  ===================  ===========
   text        0.7071              83.43 MB/s         83.95 MB/s           69.6%
   repetitive  0.2189              25.84 MB/s         26.00 MB/s           21.6%
   random      1.0098              119.15 MB/s        119.90 MB/s          99.4%
   mix         0.6370              75.16 MB/s         75.63 MB/s           62.7%
   ==========  ==================  =================  ===================  ===========

Random blocks leave 0.71 MB/s of margin in the result direction. It holds
only because results are packed across record boundaries into full frames.

SDRAM
-----

The SDRAM moves 4 bytes a cycle at 125 MHz, 500 MB/s at its peak, and the
controller is budgeted at 70% of that, 350 MB/s. The requirements give
118 MB/s of ring writes, 118 MB/s of ring reads and 50 MB/s of trace writes,
286 MB/s in all, which needs an efficiency of 286 / 500 = 57.2% and leaves
64 MB/s of the 350. With the result figures of the next subsection the ring
writes reach 119.90 MB/s and the ring reads 120.61 MB/s, so the total is
290.51 MB/s, an efficiency of 58.1% with 59.5 MB/s left.

Conflicting figures
-------------------

Two required figures cannot both hold as written, and in each case the
external figure is kept.

The requirements give the results 118 MB/s on the link and in the SDRAM,
and the jobs 118 MB/s on the link. A random block of 4096 bytes returns as a
4136-byte stored record, so jobs at 118 MB/s produce 118 x 4136 / 4096 =
119.15 MB/s of results, and jobs at the job direction's line rate produce
119.90 MB/s. The line rate and the Ethernet framing are external, so the job
rate is kept and the result figures rise to 119.90 MB/s for ring writes and
120.61 MB/s for ring reads (the link's result capacity). Both fit the link
and the SDRAM budgets above, and the SDRAM target of table 13.4 is measured
against these figures on random blocks.

The requirements estimate 136 block RAMs with 8 for the decoder. The decoder
copies up to two matches a cycle, each reading 8 bytes at any alignment, and
one byte-interleaved copy of the 4 KB history over 8 banks gives one read per
bank per cycle, so the history is held twice in 16 block RAMs. The design's
estimate is then 144 of 208 block RAMs (69%). Holding the history once would
limit the decoder to one match a cycle, which the text class cannot afford:
its jobs carry about 760 pairs in 546.4 decode cycles.

Scheduling model
----------------

The stall, occupancy and load figures come from a cycle-level scheduling
model of the core. It follows the rules of sections 5, 6, 7 and 8: the job
port at 8 bytes a cycle feeding one job at a time into an engine with no
job waiting, engines at one byte a cycle with two input halves and the start
rules of section 5, 16 tracker entries, the oldest-first arbiter with a
registered grant and the decoder's ready rule, each job's end cycle and
verdict from the decoder schedule of section 6, two compressed FIFO halves
per engine freed when their record has left, and the result port at 8 bytes
a cycle with real record sizes. It simplifies the core as follows:

* Every decoded job passes, so no retry, parity error or CRC-32 error occurs.
* The dispatcher loads the engine that will need a job first (an idle engine,
  else the one with the fewest bytes left), and starts the next descriptor
  in the cycle after the last data beat.
* The done event comes 2 cycles after an engine's last byte.
* An engine's stream words are spread evenly over its job. Result assembly
  loses a cycle whenever the record's engine writes a word in it.
* A stored record's staging reads wait for as long as the decoder holds a
  slot of the same group, from start_valid to the verdict of each of the two
  jobs the decoder may hold.
* A record starts on the result port 2 cycles after its verdict, or after
  the done event of an expanded job, and the next record waits until the
  cycle after the entry is freed. An entry and its FIFO half are freed 1
  cycle after the record's last word. Only these two cycles of the
  registered record offer and record_done are modelled, so the model's
  records start and free their entries a few cycles earlier than the RTL's
  (the verdict is resolved 3 cycles after verdict_valid, and the header is
  formed after the offer is taken).
