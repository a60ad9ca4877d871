=============================
Design Review of the Plan
=============================

.. sectnum::

Findings
========

The plan was worked through with concrete cases before design work started.
Every finding below is a case on which the plan as first written gives a wrong
result, a stall or a deadlock. Each is fixed in the specification unless the
row says otherwise, and none eases a requirement. A test or run named in the
last column exists in the repository unless it is marked open.

Severity is high where the case loses, duplicates or corrupts a job or
stops the core, medium where it misses a rate or the cycle-exact behaviour,
and low where it limits a test or an operation without harming data.

Table 1.1 gives the findings on the plan.

.. list-table:: Table 1.1 Findings on the plan
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 4 KB text job holds about 650 length and distance pairs. At one pair
       per cycle the decoder needs 700 to 840 cycles against the 683 that six
       engines allow, so it runs at 5.0 to 5.5 B/cycle and the engines stall
       on the text class.
     - high
     - Two pairs per cycle in the symbol stage, a group queue ahead of the
       copy stage, two matches a cycle in the copy stage and the history held
       twice. The minimum match length is fixed by the model's text rate.
     - model-rates (minimum match record), verification-core-full rates
       (record open)
   * - 2
     - A staging byte with bad parity fails the first compare, the retry is
       fed the same bad byte and passes, and the host receives a checked
       record of wrong data. A stored block read from that slot is never
       checked at all.
     - high
     - A parity error on any staging read ends the job with an error record
       (code 20), with no retry and no stored block. The retry's CRC-32 and a
       stored block's recomputed CRC-32 must equal the first attempt's, or the
       job ends with code 21.
     - verification-core faults (compare, retry feed and stored-block parity,
       even corruption)
   * - 3
     - The receive clock monitor watched a toggle inside the rx domain. The rx
       reset holds that toggle, so once RXC stops the monitor never sees it
       return and reception stays dead.
     - high
     - The toggle runs on clk_rx outside the rx reset, and the reset is
       released after the toggle has been seen for a fixed number of sys
       cycles.
     - host-sim rx_clock, system-sim rx_reset
   * - 4
     - With jobs always waiting, the dispatcher gives every idle engine a new
       job and a pending retry never gets a half. After 16 first-attempt
       failures every entry waits on a retry and every engine holds a job
       that waits for an entry.
     - high
     - An engine holds at most one first attempt that has not started, a
       retry takes a free input half ahead of the dispatcher, and the engine
       starts a loaded retry before its own job.
     - model formal-tracker and its planted variant, verification-core
       retry_load (12 consecutive failures at full rate) and retry_deadlock
       (every entry held by a failed job while every engine holds a first
       attempt), verification-deadlock-plant (a core copy with the old rules
       deadlocks in retry_deadlock)
   * - 5
     - A job whose third chunk has a bad FCS is dropped, and the credits that
       follow look the same as after an accepted job. The host either loses
       the job or resends it and receives two records.
     - high
     - Jobs carry sequence numbers, every board frame carries the last
       number accepted in full, and a job at or below it is discarded as a
       duplicate.
     - model formal-link, host-sim bad_fcs and duplicate, system-sim
       link_loss (link lost during the last chunk at top level)
   * - 6
     - After a 100-byte job the head table still holds positions of an
       earlier job. The next job on that engine matches one of them and emits
       a distance reaching before its own start.
     - medium
     - A candidate is used only if its position is below the current one and
       its bytes compare equal, so a stale entry can never match and the table
       needs no clearing.
     - engine-test, verification-core short_after_long
   * - 7
     - A job opening with "aaaa" fills its first output word in the first
       copy cycle, one opening with "abcabcXY" fills only 6 bytes, so the
       first whole-word compare comes a cycle later and the
       arbitration-to-compare latency depends on the data.
     - medium
     - L_AC ends at the first compare cycle whatever its byte count, the
       compare takes byte enables at any alignment and the arbiter grants only
       when the copy stage is free L_AC cycles later.
     - verification-core long_open and long_end (L_AC checked on every job),
       verification-core-plant
   * - 8
     - With one 4 KB input buffer an engine cannot load job N+1 until job N
       has been read, so each job costs 2 to 10 idle cycles and the core falls
       to 299.3 MB/s.
     - medium
     - Two input halves per engine, and byte 0 of the next job is taken in the
       cycle after the last byte of the current one.
     - verification-core full_rate, engine-test
   * - 9
     - A random 4096-byte job returns as a 4,136-byte stored record, so at
       118 MB/s of jobs the results need 119.3 MB/s. Sent in 1024-byte frames
       with separate acknowledgement frames, that does not fit the link.
     - medium
     - Results are packed across records into full-size frames
       (120.6 MB/s), and acknowledgements and credits ride in every frame
       header. The specification gives the budget per direction and corpus
       class.
     - host-sim line_rate, system-sim line_rate and system-long
       line_rate_long (random 4096-byte jobs returned as stored records)
   * - 10
     - The core reset bit sat in the register file inside the core, so it
       cleared itself a few nanoseconds after it was set and the core could not
       stay in reset while its FIFOs were flushed.
     - low
     - The bit is held in the sys domain.
     - host-sim core_reset, system-sim core_reset
   * - 11
     - One RESULT_DATA frame is lost and nothing is sent again. The host sees
       the gap, the lost bytes stay unacknowledged, the ring fills and the
       core stops.
     - high
     - The sender restarts from the oldest unacknowledged byte on link-up, on
       the host's GAP flag and after the replay timeout.
     - model formal-link (planted: no restart), host-sim replay_gap and
       replay_timeout, system-long lost_result
   * - 12
     - A stored block's parity or CRC-32 error is found after its header has
       left the core, so the record cannot be replaced by an error record.
     - high
     - res_abort on the record's last word voids it, the ring writer returns
       its write pointer to the record's start, and the error record follows.
     - core-result (parity and CRC-32 aborts in the first, a middle and the
       last payload word), host-sim abort, system-long parity_abort
   * - 13
     - One clock domain is reset alone while a toggle handshake is mid
       transfer. The other end keeps its toggle, the two ends are out of step
       and the next access repeats an old transfer.
     - high
     - Both ends of every toggle handshake are reset when either domain is
       reset, and an access pending at the reset ends with DOMAIN_RESET.
     - host-sim core_reset, system-sim core_reset and rx_reset
   * - 14
     - Credits were given without reserving ring space. When the link is lost,
       the jobs already accepted and credited produce more records than the
       ring can hold, and the core stops with jobs stranded inside it.
     - high
     - The credit limit moves only when the ring has room for a maximum-size
       record for every job that is accepted or credited and has no record in
       the ring yet.
     - model formal-link (planted: credit without reservation), host-sim
       credit, system-ring ring_full
   * - 15
     - The trace is written to the SDRAM but nothing reads it back, so the
       events it records can never be examined.
     - medium
     - A lowest-priority SDRAM trace reader behind a register window, with
       the trace write pointer and wrap status readable.
     - host-sim basic (trace window read), system-sim trace

Findings of the models
======================

The two Murphi models run by make model (section 3) found the cases in
table 2.1, or forced the decision that the row states. The specification
carries each decision.

.. list-table:: Table 2.1 Findings of the models
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 16
     - The board raises the credit limit and sends one STATUS frame, which is
       lost, or the link drops while it is on the line. The host has no
       credit, the board has no result to send and no further frame is sent
       by either side.
     - high
     - A STATUS frame is due when the link comes up and whenever no frame has
       been sent for the replay timeout, besides the changes that already
       made it due.
     - model formal-link, host-sim status_lost (every STATUS frame around
       link-up lost, the next one must follow within the replay timeout)
   * - 17
     - The engine accepts a load only while it holds no job that has not
       started (load_ready in the engine RTL). An engine stopped for an entry
       then refuses the retry that would free one. With every entry held by a
       failed job and every engine holding a first attempt, the core
       deadlocks.
     - high
     - The engine takes a retry into its free half while a first attempt
       waits for an entry (retry_ready), starts the retry first, and the
       dispatcher places retries by retry_ready.
     - model formal-tracker-planted (variant with the old rule, which must
       report the deadlock), engine-test retry-wait and its planted fault,
       verification-core retry_deadlock (reaches the state and returns every
       record), verification-deadlock-plant (the same scenario on a core copy
       that refuses a retry beside a waiting first attempt and loads jobs
       ahead of retries must stop)
   * - 18
     - A stream is written into a compressed FIFO half whose previous stream
       still waits for the decoder or for its record, and a record carries
       another job's stream.
     - high
     - A FIFO half is held from the attempt's start until its failing verdict
       or until the last word of its record has been read.
     - model formal-tracker (planted: half freed at done), verification-core
       lengths, short_after_long and result_stall

Models
======

Table 3.1 gives what each model checks. Both run in make model, outside CI,
and each is also built once with a planted fault that the checker must
report.

.. list-table:: Table 3.1 Models
   :header-rows: 1
   :widths: 15 45 40

   * - Model
     - Checks
     - Planted faults
   * - link
     - jobs accepted exactly once and in order, records delivered exactly
       once, in order and with their data, no record overwritten before it is
       acknowledged, the ring never overfilled by credits, no stuck state, and
       every result reaches the host from every reachable state
     - credit without ring reservation, no restart on GAP or timeout
   * - tracker
     - an entry, slot, input half and FIFO half owned by one job at a time, a
       record built from its own job's stream or slot, oldest-first grant and
       retry order, and no state that no cycle can change
     - loaded job started before a retry, FIFO half freed at the done event,
       an engine held to one job that has not started, a free flag taken
       from the half being written (a job loaded ahead of a pending retry is
       run alone and is not caught, because it only delays the retry)

Review of the decoder structure
===============================

The first decoder walked up to eight symbols from a bit position in one
cycle, about 40 LUT levels in its loop, and reached 19.5 MHz alone against
67 MHz. The plan was changed to a decoder whose loops each make one selection
a cycle, and that change was worked through with concrete cases before its
RTL was written, from the requirements and the plan and then from the
requirements and the rewritten decoder section of the specification. Table
4.1 gives the findings.

.. list-table:: Table 4.1 Findings on the decoder structure
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - The arbiter grants only when the copy stage will be free L_AC cycles
       later, which a data-dependent copy loop cannot tell that far ahead.
       Waiting for the whole pipeline instead makes every job pay a fill of
       about 20 cycles, and a 512-byte job takes about 88 cycles against the
       85 that six engines allow.
     - high
     - L_AC is the front end's depth F plus the back end's depth B. The
       decoder is ready once the copy stage has taken the job's end item, so
       the front end refills while the back end drains and each job pays F.
       The specification states the shortest job length that keeps pace.
     - model-rates with the new fill; verification-core (L_AC and decode
       cycles on every job, back-to-back grants); the short-job sets in
       model-rates-short and verification-core-short
   * - 20
     - A match of distance 8 in cycle c+1 takes its source from the two
       matches copied in cycle c, which are not yet in the history. Taking
       them from cycle c's output makes the byte select of c+1 depend on the
       same stage in cycle c, and resolving each byte back to its original
       position sends both matches to the same history copy.
     - medium
     - The data stage is declared a loop of one select per output byte among
       the rotated history bytes, the literals of the cycle and the output
       bytes of the last three cycles, with the select code computed ahead.
       The history is read only for positions already written.
     - decoder-sim directed streams of chained short-distance matches
       (distances 1 to 24, two a cycle, in consecutive cycles);
       decoder-back-plant (bypass and history faults); decoder-ooc and
       decoder-back-ooc timing of the copy and data stages
   * - 21
     - The plan kept 6,000 LUTs for a decoder that decodes every offset of a
       64-bit word. Counted by structure it needs about 15,000, and the
       design total moves from 52,000 to about 61,000 LUTs.
     - high
     - The decoder's figure is derived by structure (12,000 to 15,000 LUTs),
       fields are decoded only at the chosen starts, and the symbol stage is
       synthesized alone before the rest. Nothing is padded or cut.
     - runs/ooc-decoder (LUT4, FF and EBR by stage); full-run utilization
   * - 22
     - With the host interface held at the left banks and the SDRAM
       controller at the right banks, the ring reads into record packing and
       the acknowledgements and restarts back to the ring pointers span
       about 120 tile columns at 125 MHz. The units timed alone do not
       contain these paths.
     - medium
     - Every clk_sys signal between the host interface and the SDRAM
       controller goes flop to flop, with pipeline registers and credit flow
       control.
     - full-run clk_sys on four seeds and its list of host-to-SDRAM paths
       with their routed delays (runs/full-7105362), full-check-plant
   * - 23
     - A stream with an extra word after its padded end, or with non-zero
       padding bits, decodes to exactly the job length and passes the
       compare.
     - low
     - Both end the job with TRAILING_DATA.
     - decoder-sim directed streams with one extra byte, one extra word and
       each padding bit set
   * - 24
     - The budgets still charged the old 8-cycle latency per job: 674 decode
       cycles allowed, a 64-byte job held for 16 cycles at 4 B/cycle. With
       the new fill of F + 1 = 22 cycles the text class runs at about
       7.2 B/cycle, not 7.386, and a 64-byte job at about 2.1 B/cycle.
     - medium
     - The model's schedule follows the new rules, and the budgets and
       targets sections are regenerated from its rates.
     - model-rates record
   * - 25
     - The shortest job length that keeps pace was left unset, while even at
       8 bytes a cycle a job needs F + 1 + n / 8 cycles, which stays within
       n / 6 only from 528 bytes. Verification had no figure to check.
     - low
     - The bound is stated, and the shortest length per class comes from the
       model.
     - model-rates-short; the same sets in verification-core-short and
       verification-core-full
   * - 26
     - Counted by structure, the exit table alone comes to about 10,400 LUT4
       (two halves of four one-choice stages plus the join), and the field
       extraction over the 95-bit window to about 5,000, above the plan's
       split of the decoder's figure.
     - medium
     - The decoder's figure is taken from its synthesis by stage and carried
       in the budgets with the plan's derivation beside it. It fits the
       device.
     - runs/ooc-decoder; full-run utilization
   * - 27
     - Job A ends with words up to 15 ahead of its end requested and never
       taken by the loop. If the fetch count is not cleared, job B starts
       with the buffer counted full, never requests a word and hangs.
     - low
     - start_valid empties the buffer and the words in flight, and the fetch
       stops after the word whose entry shows the stop flag.
     - decoder-sim jobs granted as soon as ready allows (next grant 2 cycles
       after the end cycle), every one of which must start the model's
       occupancy after the job before it, and the bench's limit of 8,000
       cycles with ready low
   * - 28
     - A literal at offset 56 or an end-of-block code at offset 57 ends
       exactly at the end of its word. The exit rule as first written looked
       up offset 64 for it, which does not exist.
     - low
     - A symbol with p + l of 64 or more leaves the word, with exit p + l - 64.
     - decoder-sim end_at_0 to end_at_63 (end-of-block at every bit offset
       of the last word, 57 among them) and eight_literals_a_word (a
       literal at offset 56 in every word)
   * - 29
     - An end-of-block code at bits 58 to 64 ends in the first bit of byte 8,
       so the engine's stream is 9 bytes. The padded end as first written
       gave 8 bytes and flagged the valid stream as TRAILING_DATA.
     - low
     - The padded end is floor((s + 6) / 8) + 1 bytes for a code starting at
       bit s.
     - decoder-sim end_at_58 to end_at_63, whose code ends in byte 8 of
       its word, each checked against the model, which the case check
       holds to code 00
   * - 30
     - With BTYPE 00 the bits after the header decode as fixed codes with no
       stop flag, so the loop runs on over the stream and no group carries
       the header's code.
     - low
     - A failing header makes word 0's group a single end item with its code
       and sets the stop flag at offset 3.
     - decoder-sim directed headers for codes 01 to 04 (stored, dynamic and
       reserved, each final and not final, and a non-final fixed block),
       each ending in cycle F with the header's code
   * - 31
     - The end item sits in the third-oldest group while everything before
       it fits in the cycle. One rule lets it go with the item before it, the
       other makes it wait, and out_last, the verdict and the occupancy move
       by a cycle between the two.
     - low
     - The end item goes with the item before it only when its group is one
       of the cycle's two groups, and otherwise waits for the next cycle.
     - model-test (end item in the third group waits a cycle);
       decoder-sim end_third_group_0 to end_third_group_6, whose case
       check requires out_last alone
   * - 32
     - The next job's compare_start can reach staging in the cycle of the
       previous job's out_last, and a grant can reach the tracker in the
       cycle of a verdict. An implementation that updates its current and
       next job separately loses one of them.
     - low
     - In both cases the previous job ends first and the granted job follows
       it.
     - staging-tb (grants in the cycle of out_last counted and required);
       core-control (grants in the cycle of the previous verdict counted and
       required, and core-plant's grant-queue fault caught)

Review of zlib framing
======================

Release 2 adds zlib framing with a format bit per job, Adler-32 in each
engine's slice of result assembly and in the stored path, and an Adler-32
check in the decoder. The change was worked through with concrete cases from
the requirements and the plan, before its RTL was written. The arithmetic of
section 15 of the specification was recomputed and holds: 78 01 is 31 x 991,
B for 4096 bytes of 0xFF is 2,139,621,376, below 2^31, 65536 is 15 modulo
65521, the word step with weights 8 - i equals eight byte steps, a zlib
stored record of 4096 bytes is 4,144 bytes padded, and random blocks need
120.1 MB/s of the 120.6 MB/s that the link carries. The specification of
zlib framing and the changes it made to the decoder, tracker, record, link
and interface sections were then worked through again from the requirements
and the specification alone, which gave rows 36 to 41. Table 5.1 gives the
findings. A test named as planned in the last column has not been written.

.. list-table:: Table 5.1 Findings on zlib framing
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 33
     - Release 1 fills 75,642 of 83,640 logic cells (90%), and the 92% rule
       allows 1,306 more. The Adler-32 logic was estimated at 2,000 cells
       before the header and trailer handling, so release 2 would land at
       93% or more, with the decoder's loops already close to 50 MHz.
     - high
     - Release 2 is budgeted against the built count of release 1. The
       Adler-32 units are synthesized and placed alone first, and the
       specification names the savings that make room, taken from the
       decoder first (26,672 LUT4 against a derivation of 12,000 to
       15,000). The savings are made and timed before the zlib RTL is
       added.
     - runs/ooc-adler32 (both units alone, 319 and 857 logic cells, about
       4,360 with the estimated handling); the decoder's savings run and
       the full-run utilization of release 2 (planned)
   * - 34
     - Engine 2's Adler-32 slice gives a wrong value for a zlib job. The
       decoder's check fails and the retry on engine 4 passes with a correct
       trailer, but the first attempt's value was carried in header word 3,
       so the record disagrees with its own trailer. Had the retry failed as
       well, the stored record would have taken the same wrong trailer, and
       a recomputation over a good staging payload would have turned the job
       into an error record.
     - medium
     - No Adler-32 value passes between attempts. A zlib stream record
       returns the trailer that the decoder checked, and a zlib stored
       record's trailer is computed by result assembly over the payload as
       it leaves staging, with the payload guarded by parity and the CRC-32
       recomputation as before. Header word 3 stays zero.
     - core test with a planted Adler-32 fault in one engine slice, the
       retry passing and the record bit-exact with the model and inflated
       by Python's zlib, and the same with a retry that fails on a mismatch
       and ends in a good zlib stored record (planned)
   * - 35
     - A 4096-byte text job with a Deflate stream of 2,979 bytes puts its
       trailer in zlib stream bytes 2,981 to 2,984, bytes 5 to 7 of FIFO
       word 372 and byte 0 of word 373. Whenever the trailer starts at
       byte 5, 6 or 7 of a word, three offsets in eight, it takes two
       writes, where one cycle was planned.
     - low
     - The trailer goes through the stream's byte packer and output queue,
       and the specification gives the port A cycle of each trailer word,
       one or two, and shows each free while the engine runs its next job.
     - directed engine and core cases with the stream ending at every byte
       offset of a word, back to back with a next job on the same engine
       (planned)
   * - 36
     - Zlib job A ends on an engine with its last byte in cycle t, and a
       one-byte job B, loaded during A, takes its byte 0 in t + 1. The
       slice's sum of A is final in t + 4 and that of B in t + 5, while A's
       last item reaches the packer in t + 10 at the earliest, so A's trailer
       carries B's Adler-32 and the decoder fails A with ADLER. Every next
       job of up to 6 bytes does the same.
     - medium
     - The engine keeps the sums in a queue of two in the order of the jobs'
       last bytes (trailer_valid marks a final sum), and the packer takes the
       oldest with the last item of every job. A third job cannot end first.
       The engine asserts that the queue neither overflows nor runs empty.
     - engine bench, a zlib job followed at once by raw and zlib jobs of 1 to
       8 bytes, every trailer checked against Python's zlib (planned)
   * - 37
     - A 4096-byte zlib job whose end item goes with its last bytes has the
       lane 7 of its last word written in the cycle of out_last. One rule
       passed that word to the decoder's Adler-32 unit in the next cycle and
       the other, as the last word, in the second cycle, so it could be added
       twice and every zlib job whose length is a multiple of 8 would fail
       ADLER.
     - medium
     - Every word but the last goes to the unit in the cycle after its lane 7
       is written, and the last word, whole or partial, goes once, in the
       second cycle after out_last.
     - decoder bench, zlib jobs of 8, 4088 and 4096 bytes with the end item
       taken with the last bytes and alone, each verdict 11 cycles after
       out_last (planned)
   * - 38
     - A zlib stored record of a 4096-byte job has its trailer in payload
       bytes 4103 to 4106, byte 7 of word 512 and bytes 0 to 2 of word 513.
       The word before the final word cannot leave with the last staging
       word, as the rule that only the final word waits for the trailer
       implied. The same holds whenever n mod 8 is 0, 6 or 7.
     - low
     - The specification gives the trailer's payload bytes, and the one or
       two words that hold them wait for it, at most 8 cycles a record.
     - core test, zlib stored records with n mod 8 from 0 to 7, with parity
       and CRC-32 aborts, every whole record inflated by Python's zlib
       (planned)
   * - 39
     - A 4096-byte job with a raw stream of 4091 bytes keeps a raw stream
       record of 4128 bytes, but its zlib stream of 4097 bytes is expanded
       and returns a stored record of 4144 bytes, 16 bytes and two words
       longer, where the budget allowed six bytes and one word. The slot hold
       of a zlib text job was also built on 5034 cycles, where section 14 of
       the specification gives 5036.
     - low
     - The budget names the raw streams of n - 5 to n bytes whose zlib jobs
       are stored, with records up to two words longer, and a zlib text job
       holds its slot for about 5046 cycles.
     - core test at n = 4096 with zlib streams of 4096 bytes (kept in 512
       FIFO words) and 4097 bytes (stored) (planned); the model's budget of
       zlib jobs, table 15.8 (planned)
   * - 40
     - A zlib job granted in cycle g with D decode cycles has its
       verdict_valid in g + 36 + D and its resolve in g + 39 or 40 + D, where
       the tracker's gap table gives 27 and 30 or 31 for every job. A zlib end
       of 97 to 101 bits takes three words where a raw end takes two, so
       done_valid comes a cycle later after the same last item.
     - low
     - The zlib section gives these gaps beside the raw figures of the
       tracker's table.
     - core bench gap checks on zlib jobs (planned)
   * - 41
     - A zlib job that fails on engine 2 and again on its retry on engine 4
       returns a type 05 record with engine 2's CRC-32. The tracker section
       named the engine field for types 02 and 03 only, so the field could be
       read as engine 4.
     - low
     - Type 05 is listed with types 02 and 03.
     - the core test of row 34 with a failing retry, the record compared with
       the model (planned)

The second pass found no fault in the following, each worked through or
recomputed from the specification, with the Adler-32 values, the streams of
the engine's algorithm and the stored blocks checked against Python's zlib
module. Table 15.3 gives the right trailer words for every value of s mod 8,
one for 0 to 4 and two for 5 to 7, each on port A in its stated cycle. A job
that ends in three words in cycles c + 2 to c + 4, followed by a one-byte
zlib job whose two end words enter in cycle c + 3, fills the output queue to
exactly its four words, and a longer next job pushes no word before c + 4. A
raw and a zlib job granted back to back keep their order in the decoder:
offset 19 is ready in cycle 10, L_AC stays 27, and a zlib verdict 15 cycles
after the end cycle comes before the next job's first compare result or
verdict, at least 29 cycles after it. A retry after ADLER runs on another
engine with the entry's format bit and its own sum, and returns a type 04
record with 0F as the first code and the first attempt's CRC-32. A stored
fallback that meets a parity error or a CRC-32 difference ends in a void
record and a type 03 error record. A one-byte job gives a 9-byte zlib
stream, so it is stored, in 12 payload bytes and a 48-byte record. At
n = 4096 a zlib stream of 4096 bytes is kept, and one of 4097 bytes is
stored. Of the 65,536 two-byte headers, 63,421 fail FCHECK, 1,057 give
ZLIB_DICTIONARY, 1,057 give ZLIB_HEADER (78 9C among them) and only 78 01
passes. A trailer short by one byte gives TRUNCATED, one extra byte
TRAILING_DATA, a corrupt trailer ADLER, and a Deflate error with a bad
trailer its Deflate code. The fold bounds of table 15.4 hold (the second
fold of B reaches 65,640), the final subtraction is needed, for example, on
A after 514 bytes of 0xFF and on B after 3,702, and both units, the word
unit with z x A removed, equal zlib.adler32 on 2,000 jobs of 1 to 4096 bytes
and at every last-word length. With 4144-byte records, random blocks load the result port
with 6.07 B/cycle, need 120.13 of the link's 120.61 MB/s and 290.74 MB/s of
the SDRAM, which at n + 6 cycles a command uses 66.5% of its cycles. The
link also keeps pace when every record goes alone in three frames, 4,306
bytes on the wire against the 4,312 of the job's four chunks. The ring
reservation of 4144 bytes covers every zlib record, and the sums of tables
15.9 and 15.10 hold.
