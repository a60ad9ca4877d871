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

Review of the boundary recorder, host program and replay
========================================================

Release 3 adds a boundary recorder to trace capture, a run restart that
starts a trace window, the TRACE_READ burst read, BUILD_ID, a host program
with a raw Ethernet and a simulation transport, and a replay of a board's
trace on verify_core alone. The change was worked through with concrete
cases from the requirements and the plan before its RTL was written, which
gave rows 42 to 47. Sections 16 to 18 of the specification, with its
sections 3 and 10, table 3.3 of Interfaces and the host program's user
guide, were then worked through from the requirements, the plan and these
documents, which gave rows 48 to 64. The record rates of table 16.3, the
jobs per window of table 16.5 and the read-back times of table 16.6 were
recomputed and hold. The burst of section 16 was recounted with the
fifteenth completion or retry that the entries allow, and it brings 20
records in 12 cycles, of which 9 are held at once when every event enters
its holding place at the edge that ends its cycle. Table 6.1 gives the
findings. A test named as planned in the last column has not been written,
and a row that no test or run covers yet says so.

.. list-table:: Table 6.1 Findings on the boundary recorder, host program and replay
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 42
     - 4 KB jobs at line rate arrive at 28,989 a second and each gives at
       least four 16-byte records, so a 32 MB region that wraps is
       overwritten after 524,288 jobs (18.1 s). Read one word per register
       round trip, the trace comes back at under 2.7 MB/s and cannot keep
       ahead of the writer, so the wrap destroys the window start and the
       first jobs from which replay must begin.
     - high
     - While a window is open the trace writer stops at the end of the
       region, and a record that finds it full ends the window as a drop
       does. A window holds 524,287 decoded or 699,049 expanded 4 KB jobs
       (table 16.5), and TRACE_READ reads it back in 1.04 s, against about
       3 minutes through the register window (table 16.6). Section 11 and
       Interfaces still describe the wrap (row 48).
     - replay-chip-plant fills a trace region of 128 records on the chip
       bench: REGION_FULL is set, the window ends at the records-dropped
       record of the cycle that the bench computes from the core's ports,
       and it replays in agreement. The trace region step of the bring-up
       (Hand-off, table 5.1) checks it on a board and has not been run
   * - 43
     - Only the chip reset, which the host cannot cause, reset the
       timestamp, the trace pointer and trace capture. A second logged run
       on one power-up was replayed from a trace that begins with the first
       run's jobs, which its log lacks, and the first grant differed.
     - medium
     - SYS_CONTROL.RUN_RESTART resets the core and starts a window at the
       start of the region with the cycle, drop and record counts cleared,
       and the host program restarts at the start of every logged run.
       Table 16.7 names the core memories that keep their content through a
       core reset and why no output depends on it.
     - verification-core core_reset checks the records, L_AC and decode
       cycles of the jobs after a core reset against the model, which covers
       the registers that table 16.7 leaves to test. replay-chip-twice
       replays two logged runs on one power-up, each alone, in agreement, and
       refuses the first run's log against the second run's trace.
   * - 44
     - Trace capture wrote one record a cycle and held one pending record per
       kind. A CORE_STATUS poll that raises csr_request in the cycle of a
       grant and a completion had its fall dropped two cycles later, which
       ended the window, and a job of up to 8 bytes, whose job_valid is high
       for three cycles, was lost the same way.
     - medium
     - Only the rises of job_valid and csr_request are recorded, because the
       job port and the register bridge fix the falls. Section 16 derives the
       worst burst from the spacings of table 16.3 and sizes the holding
       places from it, with the order and depths of row 49.
     - replay-chip-coincide places a CORE_STATUS poll, a grant, a
       completion, a retry and a 7-byte job in one cycle of a chip bench
       run; no record is dropped and the window replays in agreement
   * - 45
     - The core takes job 7's last word. A CORE_RESET write that lands within
       the three clk_sys cycles before the sys side releases the buffer has
       job 7 offered again after the reset, and one 24 ns later has job 8
       follow, with the same trace in both cases. The reset alone was
       asserted from a clk_sys flop, and one clk_sys edge in five falls 4 ns
       before a clk_core edge, below the 8 ns routed bound, so units could
       see it on either side of that edge.
     - medium
     - The request passes a two-flop synchronizer on clk_core into the core
       hold flop, which drives rst_core_n and which trace capture samples for
       its CORE_RESET records (section 3, table 3.2). The JOB record carries
       the header's identifier, length and format bit, and replay takes each
       job from the log by its identifier. Rows 51 and 52 give two replay
       rules that this case also needs.
     - replay-chip-coincide requests a core reset alone on each of the five
       clk_sys phases against clk_core, once while a job's last words are
       in transfer (the job is offered again) and once after its last word
       (the job is lost in the core), and each window replays in agreement
   * - 46
     - A res_ready cycle forced low while res_valid is low changes nothing in
       the core. While res_valid is high it delays the rest of the record by
       a cycle, but with at most 11 of 16 entries in use and no engine
       stall no grant, completion or retry moves and the record bytes are
       the same, so replay agrees and the planted test cannot fail.
     - medium
     - The RESULT_PORT records hold the cycle of every record end taken, and
       replay compares it. The planted cycle is placed where res_valid is
       high, and the difference is expected at the end of that record
       (section 18, Replay in simulation).
     - replay-chip-plant holds the core's res_ready low at word 2 of a
       record; the program fails that record and replay differs in its bytes
       at its end cycle
   * - 47
     - The synthesis content key is 12 hexadecimal digits (48 bits), and the
       host registers are 32 bits wide.
     - low
     - BUILD_ID is the first 16 hexadecimal digits of the SHA-1 of the chip's
       RTL sources, in BUILD_ID_LOW and BUILD_ID_HIGH, and the window start
       record carries bits 31:0.
     - system-sim (bring_up compares both registers with the RTL key, and
       the trace tests the window start record), system-build-id-plant;
       outside CI, system-netlist-build-id reads BUILD_ID from the
       synthesized netlist with the host program's status command; the
       CORE_ID and BUILD_ID step of the bring-up (Hand-off, table 5.1) not
       run
   * - 48
     - Section 11 (Memory map, Trace writing) and Interfaces (the register
       paragraph of its section 1, trace_wrapped in its section 3 and the
       trace FIFO row of its table 4.1) still give the trace rules of
       release 1. The region wraps and sets a sticky wrap flag, three kinds
       hold one pending record each, served grants first, the
       records-dropped record has no cycle of the first drop, and the
       timestamp counts from the chip reset. Built to section 11, a window
       of more than 2^21 records wraps and overwrites the window start
       record at word 0, the case of row 42, and built to table 4.1 the
       burst of row 49 drops a record. The frame order in table 4.1 of
       Interfaces also leaves out TRACE_DATA.
     - medium
     - Section 11 and Interfaces take the rules of section 16 (the writer
       stops at the end of the region, TRACE_WRITE bit 31 is REGION_FULL,
       seven kinds with the holding places and order of section 16, the
       records-dropped record of table 16.2, the timestamp from the window
       start) and the frame order of section 10. Not made in this review,
       which changed only sections 16 to 18.
     - not yet covered; docs-check does not compare rules between sections
   * - 49
     - Section 16 sized the holding places from its burst but gave neither
       their depths nor the order in which held records enter the FIFO, and
       the only rule written, in section 11, gives one place per kind served
       grants first, then completions. In the burst of section 16 (a
       completion every cycle, a retry every 5 cycles and a job every 6
       after a meeting of six records) completions then take the FIFO in
       every cycle, the first retry is still held in cycle 6, and the second
       retry is dropped, which ends the window.
     - medium
     - Section 16 gives the order in which held records enter the FIFO
       (retry, job, register, core reset, grant, result port,
       records-dropped, completion), one place for each kind ahead of
       completions, whose worst wait is shorter than its spacing, and a
       queue of 16 for completions, since the tracker can post one in every
       cycle of a run of at most 16 (table 16.3). Section 16 changed.
     - partly: replay-chip-coincide meets a register poll, a grant, a
       completion, a retry and a one-word job in one cycle with no record
       dropped and replays in agreement, but no chip test makes the burst of
       section 16 with completions in consecutive cycles
   * - 50
     - After the chip reset, table 3.1 releases trace capture at the third
       clk_core edge, the core hold flop raises rst_core_n at the same edge,
       and either synchronizer can take one edge more. In cycle 0 of the
       window the core can already be out of reset, with no CORE_RESET
       release record, although section 16 stated that such a window starts
       with the core in reset. Replay drives rst_core_n high from cycle 0, never resets the
       core's units, and cannot rebuild the window.
     - low
     - Replay refuses a window start record that shows the core out of
       reset and the log of a run without a restart. A run restart's window
       start record always shows the core in reset. Sections 16, 17 and 18
       changed.
     - not yet covered; a chip-bench trace taken after a chip reset without
       a restart, on which replay must give REPLAY REFUSED when the core
       leaves reset first (planned)
   * - 51
     - A CORE_RESET lands while a 4 KB job is on the job port. The host
       interface lowers job_valid in the cycle in which the core enters
       reset and offers the job again in full after the reset, with a JOB
       record of its own (section 3). Table 18.1 held job_valid until the
       last word was taken, so replay kept the cut job's next word on the
       port through the reset, and the core took it as a header in the third
       cycle after rst_core_n rose, before the board offered the job again.
       Replay reports a difference on a board that behaved as specified,
       whenever the reset of row 45 lands before a job's last word.
     - medium
     - A CORE_RESET assertion record ends the job in transfer and the
       register request, which are low from its cycle, and the job comes
       back only with its next JOB record. Section 18 changed.
     - not yet covered; a chip test with a core reset alone at each clk_sys
       phase from four core cycles before a job's last word to four after
       it, each replayed in agreement (planned)
   * - 52
     - A 4,136-byte stored record leaves the core at one word a cycle, 0.8
       SDRAM words per clk_sys cycle. If a 64-word ring read (70 clk_sys
       cycles, table 11.3) and a due refresh hold the controller as the
       record ends, the ring writer's last command waits behind them, and
       the record is committed about 1 us, 40 core cycles or more, after
       res_last. A core reset 20 cycles after res_last flushes the whole
       record from the result FIFO, so it is missing from the log, while
       section 18 excused only records sent within 16 cycles of the reset.
     - medium
     - A core reset can flush any number of the last whole records sent
       before it and no earlier one, because the ring is written in order.
       Replay drops the records sent before a CORE_RESET assertion that the
       log lacks only when they are the last ones before it, with no cycle
       bound, and a record missing anywhere else is a difference. Section 18
       changed.
     - not yet covered; the test of row 51 with a ring read in progress at
       the reset, replayed in agreement, and the same trace with one earlier
       record taken out of the log, which must give REPLAY DIFFERS (planned)
   * - 53
     - A record end in cycle c opens a result port span, whose record is sent
       in cycle c + 31. The region then reaches its last place, a completion
       of cycle c + 5 is dropped, and the final records-dropped record
       carries c + 5, the cycle of the first event dropped. The span's record
       is dropped as well, so replay has no record end for cycle c, finds
       the core taking one there and reports a difference inside the window.
       A drop from a full holding place meets the same case, and there the
       span's record can even follow the records-dropped record, where
       replay stops reading. Every window that runs until the region is
       full can end this way.
     - medium
     - A span that is open when a record is dropped is dropped with it,
       every held record is dropped once the region has room only for the
       final records-dropped record, and a records-dropped record carries the
       lowest cycle of the records it counts, a span's first cycle. Sections
       16 and 18 changed.
     - not yet covered; the small-region chip test of row 42 with the region
       filling inside a span opened by a record end, which must replay in
       agreement (planned)
   * - 54
     - The trace writer holds fewer than 16 records for up to 4096 clk_sys
       cycles (32.8 us), and the last result port span of a run is sent 31
       cycles after it opens. A host program that reads TRACE_WRITE within
       about 33 us of the run's last record or core register access finds
       the end of the window still in the trace FIFO. Replay then ends the
       window early and agrees on fewer records, or, when the missing end
       holds a records-dropped record, finds the dropped event missing and
       reports a difference.
     - low
     - The host program reads TRACE_WRITE no earlier than 100 us after the
       run's last record and its last core register access, and the replay
       verdict counts the log records after the window. Sections 17 and 18
       changed.
     - host-program-sim reads each run's trace 100 us or more after the
       run, requires TRACE_WRITE unchanged after the read and a completion
       record for every stream record, and a copy of the program that reads
       at once must fail (on the chip bench it missed the last job's grant
       and completion). The CI replay run of section 18, which requires no
       log record after the window, is planned.
   * - 55
     - Each command of the host program is a process of its own, while the
       board keeps its sequence numbers and offsets until the chip reset.
       After the ring test and the trace region step of the bring-up
       (16,300 and about 699,049 jobs) the board's last accepted number is
       about 59,989 modulo 2^16. A process built to table 17.3, which starts
       with last accepted 0, credit limit 0 and next sequence 1, takes the
       board's numbers only when they are within 2^15 ahead of its own, so it
       never takes them and never sends a job. Started at offset 0 after the
       ring test, it takes no RESULT_DATA frame, since every one starts at
       67,416,800, and the board sends the same bytes again after its GAP
       and after every replay timeout. A first register request whose number
       equals the board's last executed one is answered from the stored
       response and not executed, so a RUN_RESTART write can be lost. The
       run of the user guide (Host Program User Guide, section 4) already
       reads JOB_SEQUENCE, RING_ACK and RING_WRITE, which section 17 did not
       say.
     - medium
     - A process first reads SYS_ID, takes a response only with its own
       sequence number and address, and takes the last accepted number, the
       credit limit and its expected offset from JOB_SEQUENCE and RING_ACK
       as read. Section 17 changed (Runs).
     - host-program-sim runs three processes one after the other on one
       chip bench, and the third must start at the second's last accepted
       number plus one and stream offset, and each trace must replay in
       agreement. host-unit link_reset_state takes
       numbers and an offset far from the state machine's own, and
       session_stored_register_response and session_stored_trace_response
       an earlier process's stored response. A board 40,000 jobs and
       67,416,800 stream bytes on is not tested.
   * - 56
     - A run process stops while it holds CORE_RESET, with two jobs accepted
       into the job buffers, and the next process restarts the run. Section
       16 allowed a restart once the link had no job outstanding, which holds
       here, and the user guide's run writes RUN_RESTART at once, which also
       clears CORE_RESET. The two buffered jobs enter the new window, where
       replay refuses their JOB records because the new log lacks them, and
       their records arrive above the RING_WRITE read after the restart, so
       the new run fails on records of jobs it never sent.
     - medium
     - Before the restart the program clears CORE_RESET and waits until the
       core is idle and the credit limit is two ahead of the last accepted
       number. Stream bytes below the RING_WRITE read after the restart are
       acknowledged and not checked, because the restart's core reset
       flushed the result FIFO and no earlier record can reach the ring
       after it. Sections 16 and 17 changed.
     - host-program-sim: the chip bench sets CORE_RESET while a run process
       sends jobs, and the next process must clear it, acknowledge the
       records of the two jobs left in the job buffers without a check, pass
       and replay in agreement.
   * - 57
     - A core reset alone with jobs in the core ends them, and whole records
       still in the result FIFO are lost with them, which ones depending on
       the clk_sys phase of the reset. Section 17 logged a core reset but
       gave no rule for these jobs, so a program built to it waits for
       records that never come, or sends a job again under its identifier
       and gets a second record whenever the first copy had survived. The
       user guide resets only an idle core (Host Program User Guide, section
       4), which section 17 did not say.
     - low
     - A fault or a core reset alone of a run is made on an idle core, after
       every record so far has been checked, so no job is lost and a job
       without a record fails the run. The reset against a job in transfer
       is left to the chip test of row 51. Section 17 changed.
     - host-program-sim: the faults run makes seven faults and a core reset
       on an idle core and replays in agreement, and the first process of
       the sequence run, whose jobs a core reset in mid-run ends, must fail
       on the jobs without a record and replay in agreement. The CI replay
       run of section 18, with a link loss in the same run, is planned.
   * - 58
     - Table 16.2 recorded csr_address bits 11:0, which fit the host's
       12-bit word address of table 3.5 of Interfaces, while verify_core
       takes an 8-bit byte address of four times the word (Interfaces, table
       2.1). A replay that drives
       the recorded field unchanged, as table 18.1 said, gives FAULT_ARM
       (link address 0x1009) the byte address 0x09, which the register file
       refuses. The armed fault is never applied, and replay reports a
       difference at the retry that the fault caused on the board. The chip
       top once failed the same way (Core Test Plan, Known failures and
       gaps).
     - low
     - The REGISTER record carries the core's byte address in byte 8, and
       replay drives it as recorded. Sections 16 and 18 changed.
     - host-program-sim replays the trace of its faults run, whose seven
       faults are armed through REGISTER records, in agreement. Before trace
       capture took the core's byte address, that replay differed at the
       completion of the COMPARE_PARITY job (code 20 on the board, 00 in
       replay).
   * - 59
     - Replay checked BUILD_ID but not the run. Given the trace of one run
       and the log of another on the same image, it reports a difference at
       the first job whose bytes differ, and with the same job set in both,
       as two ring tests give, it agrees with the log of another run.
     - low
     - Replay refuses a log whose run line differs from the run number of
       the window start record. Section 18 changed.
     - not yet covered; two logged runs back to back, each replayed, and
       each trace with the other's log refused (planned)
   * - 60
     - Section 18 did not say which cell library replay builds verify_core
       with. Built with the FPGA library, a wrapper that changes a core
       cycle, such as a block RAM that returns other data than the masked
       macro when a read meets a write to its address, acts the same on the
       board and in replay, so replay agrees although the board's core is not
       cycle-identical to its own simulation.
     - low
     - Replay builds verify_core with the ASIC library and computes BUILD_ID
       from the flow's list of sources, not from its own build. Section 18
       changed.
     - not yet covered; verification-cells compares the two libraries on the
       CI scenarios only
   * - 61
     - Only the flow set BUILD_ID, and a build that does not set it reads 0.
       The chip testbench that plays the board in CI is not built by the
       flow, so its window start records carry 0 and replay refuses every CI
       trace, or, if it accepts 0, takes a trace from any image that left
       the parameter unset.
     - low
     - The chip testbench is built with BUILD_ID set by the rule of section
       16, and replay refuses 0. Sections 16 and 18 changed.
     - not yet covered; the CI replay run of section 18 (planned)
   * - 62
     - A MISMATCH armed while 12 jobs are in the core fails the next resolved
       first attempt, which can belong to any of them or to a later job.
       Section 17 checked "a job whose record the model cannot fix in
       advance, because a fault was armed for it", which a program cannot
       name when it arms the fault. Taking the next job sent fails a correct
       run, and accepting any record as faulted leaves a check that cannot
       fail. The user guide arms a fault on an idle core and sends the job it
       hits alone, which section 17 did not say.
     - low
     - A run arms a fault on an idle core and checks the record of the job
       it then sends alone against table 2.3 of Interfaces, with FAULT_ARM
       reading 0 after it. A fault armed with jobs in the core, as the fault
       command can do during another process's run, fails that run on the
       record it changes. Section 17 changed.
     - host-program-sim: the faults run arms each of the seven faults on an
       idle core, checks the record of the job sent alone after it, requires
       FAULT_ARM to read 0 and replays in agreement. A fault armed with jobs
       in the core is not yet covered.
   * - 63
     - Section 17 sized the program for about 82,000 frames a second each
       way. 4 KB jobs at line rate need 115,955 job frames a second (1078
       byte times each) and bring 81,274 result frames (1538 byte times), so
       the sending side needs 41% more than was stated.
     - low
     - Section 17 gives both figures.
     - The run verdict gives job and result frames a second, and make
       host-program-capacity measures a host with no board. On the shared
       build machine 4 KB raw jobs reached 13,271 (text) to 33,543 (random)
       jobs a second against 28,989, held by the job threads that model
       them. The first job set step of the bring-up (Hand-off, table 5.1)
       has not been run.
   * - 64
     - led[3] is lit once a trace record has been dropped since the chip
       reset (Interfaces, table 1.2). The trace region step of the bring-up
       ends in a records-dropped record, and the first job set step, which
       follows it without a chip reset, expects led[3] dark.
     - low
     - led[3] shows a drop in the current window and is cleared at a window
       start, or the bring-up presses the button before the first job set.
       Interfaces and the hand-off are not changed in this review.
     - not yet covered; the bring-up, not run
