A job can ask for a zlib stream (RFC 1950) instead of a raw Deflate stream.
The zlib stream wraps the Deflate stream of section 5, unchanged, in a
two-byte header and an Adler-32 trailer. Each engine's slice of result
assembly computes the Adler-32 of the source as the engine takes it, and the
engine's packer writes the header ahead of the stream and the trailer after
it, so the compressed FIFO holds the whole zlib stream. The decoder checks
the header, inflates the Deflate stream by the rules of section 6 and
compares the trailer with the Adler-32 of its own output. Raw jobs are
handled as in the sections before, and their records are the same bit for
bit.

Job format
----------

The format of a job is one bit, ZLIB, which is 0 for raw Deflate and 1 for
zlib. The dispatcher takes it from the job header together with the length.
From then on the bit travels with the job and is never read from a port
again. Table 15.1 gives every place that holds it.

.. table:: Table 15.1 Format bit

   ==============================  ==============  ==================================================
   Place                           Field           Written by
   ==============================  ==============  ==================================================
   JOB_CHUNK header (table 10.1)   flags bit 1     host, the same in every chunk of the job
   Host job buffer                 one bit         job protocol, from chunk 0
   Core job header                 job_data[48]    host interface
   Engine descriptor               load_zlib       dispatcher, for a first attempt and for a retry
   Tracker entry                   zlib            allocation, from the engine's start_zlib
   Retry request                   retry_zlib      tracker, from the entry
   Decoder grant                   start_zlib      tracker, from the entry, with start_length
   Record queue head               record_zlib     tracker, from the entry
   ==============================  ==============  ==================================================

Because the bit is fixed when the header word is taken, no change of format
can meet a job in flight. The first attempt, the retry and the stored
fallback each follow the bit held in the entry. A chunk whose ZLIB flag
differs from that of chunk 0 of the job being assembled is handled as a
chunk with a different identifier (table 10.3), which drops the partial
job.

zlib stream
-----------

Table 15.2 gives the zlib stream of a job of n bytes whose Deflate stream,
padded to a byte, is s - 2 bytes long. The Deflate stream is the one a raw
job gives for the same bytes. It starts at bit 0 of byte 2, so bit b of the
raw stream is bit b + 16 of the zlib stream.

.. table:: Table 15.2 zlib stream

   ==============  ==========================================================================
   Bytes           Content
   ==============  ==========================================================================
   0               CMF 0x78: CM 8 (Deflate), CINFO 7 (32 KB window)
   1               FLG 0x01: FCHECK 1, FDICT 0, FLEVEL 0 (fastest)
   2 to s - 1      Deflate stream of section 5
   s to s + 3      Adler-32 of the n source bytes, most significant byte first
   ==============  ==========================================================================

The header 0x7801 is 30,721, which is 31 x 991, so it meets the FCHECK rule.
Every header field is fixed, because the engines have one window and one
level and use no dictionary. The zlib stream is s + 4 bytes, six more than
the raw stream.

A zlib job is expanded when its zlib stream, s + 4 bytes, would be longer
than n. Every zlib stream that is kept is then at most 4096 bytes and fits
one 4 KB half of the compressed FIFO. A job whose raw stream would have been
kept can be expanded by the six framing bytes alone.

A zlib stored record carries 78 01, the stored block of section 9 (01, LEN,
NLEN and the n source bytes) and the Adler-32 of the source, n + 11 bytes.
For a 4096-byte job that is 4107 bytes, padded to 4112, and the record is
32 + 4112 = 4144 bytes.

The records of zlib jobs use two record types of table 9.1: 04 for a zlib
stream and 05 for a zlib stored block. The payload length field gives the
zlib stream bytes, or n + 11 for a zlib stored block. An error record keeps
type 03 whatever the format. No other header field changes. Word 1 carries
the first attempt's CRC-32 and word 3 stays zero, so no Adler-32 value
appears in the header.

Engine slice
------------

The slice takes every source byte in the cycle the engine takes it, from the
same strobe as the CRC-32, and accumulates the Adler-32 in an adler32_byte
unit. The sum is final ADLER_BYTE_LATENCY (4) cycles after the job's last
byte, when the slice presents it on trailer_sum with trailer_valid for one
cycle. The job's last item reaches the packer 10 cycles after the last byte
at the earliest (stages 8 to 10 of table 5.3), so the sum is ready before
it, also when the slice registers the engine's strobe once more. A retry
computes its own sum over the bytes that staging feeds it.

The next job can end before that item arrives. A one-byte job that starts in
the cycle after the last byte has its sum 5 cycles after that byte, and a
next job of up to 6 bytes has its sum no later than the job's last item, so
a sum held in the slice's output register alone would be replaced. The
engine therefore keeps the sums in a queue of two, in the order of the
jobs' last bytes, and the packer takes the oldest with the last item of
every job, raw or zlib, and drops it for a raw job. A third sum cannot
arrive first. A third job takes its byte 0 only after the first job's input
half has been released behind stage 7 and loaded again, at least 13 cycles
after the first job's last byte, so its sum comes 17 or more cycles after
that byte. The first job's last item reaches the packer at most 14 cycles
after it, because done_valid follows the last item by at least 3 cycles and
comes at most 17 cycles after the last byte of a raw job (table 8.5), and
the last item does not depend on the format. The engine asserts that the
queue never overflows and is never empty when the packer takes a sum.

For a zlib job the coder puts the 16 header bits in front of the three
Deflate header bits in the job's first item. Position 0 is always a literal,
so that item holds at most 16 + 3 + 9 = 28 set bits, and 7 zero bits more
when it is also the last, which fits the coder's item of at most 31 set bits
in 38. At the job's end the
packer pads the last item to a byte and appends the four trailer bytes. It
then holds at most 101 bits of stream, 13 bytes, and 4 trailer bytes, which
is at most three words. They leave the output queue one a cycle in order, as
every stream word does, and done_valid follows alone in the cycle after the
last word, as for a raw job. For a zlib job done_bytes gives the whole zlib stream,
s + 4 bytes, which the tracker passes on as start_stream_bytes and as the
record's payload length, and done_expanded follows the rule above.

The end of a zlib job takes one word when the packer holds at most 32 bits
with the last item, two words for 33 to 96 bits and three words above 96.
Three words need 97 or 98 bits, which is 13 bytes after padding and 4
trailer bytes. The packer must then hold 62 or 63 bits of its word before
the last item, and the last symbol must be a match of 28 bits (a length of
131 to 257 at a distance above 2048), or of 27 bits when 63 bits are held (a
length of 115 to 130 at a distance above 2048, or 131 to 257 at 1025 to
2048). The end-of-block code adds its 7 bits. Such an end is rare in the
corpus, so the engine and core bench cases must include jobs built to give
it, one of them followed at once by a one-byte zlib job.

The trailer takes one word or two, depending on where the Deflate stream
ends. Table 15.3 gives the words that hold trailer bytes. Each is written on
port A in the cycle in which it leaves the output queue with stream_valid.
For a job whose last stream word is written in cycle w, that is cycle w, or
cycles w - 1 and w when the trailer spans two words.

.. table:: Table 15.3 Trailer words

   ========  =======================================================  =====  ============
   s mod 8   Trailer bytes                                            Words  Port A
   ========  =======================================================  =====  ============
   0         bytes 0 to 3 of a new word                               1      w
   1 to 4    bytes s mod 8 to s mod 8 + 3 of the last Deflate word    1      w
   5 to 7    bytes s mod 8 to 7 of the last Deflate word, and bytes   2      w - 1, w
             0 to (s mod 8) - 5 of one more word
   ========  =======================================================  =====  ============

Port A has each of these cycles free although the engine is already running
its next job. Port A takes the engine's stream words first, and result
reads use the cycles between them (section 7). A trailer word is a stream
word of its own job, and it leaves the one output queue that every stream
word of the engine leaves, one a cycle and in order, so no word of the next
job can claim its cycle. The packer takes the job's last item in some cycle
c, and its end words are written in cycles c + 2 to c + 4 at the latest,
with done_valid in the cycle after the last. The next job's items reach the
packer from cycle c + 1, one position a cycle. By cycle c + 3 they hold at
most the header, the literal of position 0, a literal of position 1 and a
symbol of position 2, which is 28 + 9 + 18 = 55 bits, since a match at
position 2 has a distance of 1 or 2 and no distance extra bits. A next job
that does not end by then cannot push its first word before cycle c + 4,
and that word is written after done_valid. A short next job can end within
its first items and push up to three end words at once, so the four-word
queue then relies on the cycles an engine needs to load and start such a
job. The engine asserts that its queue never overflows, and back-to-back
short zlib jobs must be among its bench cases.

A zlib stream is six bytes longer than the raw stream, so it needs at most
one more port A write per job, and a result read waits at most one more
cycle per job.

Adler-32 arithmetic
-------------------

Adler-32 keeps two sums over the job's bytes b[0] to b[n-1]. A starts at 1
and gains each byte, and B starts at 0 and gains A after each byte. Both
are reduced modulo 65521, and the checksum is B x 65536 + A. The units keep
A and B without reduction over the whole job and reduce once at its end.
After n bytes

   A = 1 + sum of b[i], and B = n + sum of (n - i) b[i], over i from 0 to n - 1.

Both sums are largest when every byte is 0xFF. With n = 4096, A is at most
1 + 255 x 4096 = 1,044,481, below 2^20, and B is at most
4096 + 255 x 4096 x 4097 / 2 = 2,139,621,376, below 2^31 (2,147,483,648).
A is held in 21 bits and B in 31 bits, and neither can wrap.

The reduction uses 65536 = 15 (mod 65521). A value x is folded into
15 h + l, where h and l are its bits above and below bit 16, and 15 h is
formed as 16 h - h with a shift, so no multiplier is used. Table 15.4 gives
the steps, one registered stage each.

.. table:: Table 15.4 Reduction steps

   =====  =================================  ====================================================
   Stage  A                                  B
   =====  =================================  ====================================================
   1      fold: at most 15 x 15 + 65535      fold: at most 15 x 32767 + 65535 = 557,040 (20 bits)
          = 65,760
   2      subtract 65521 if at least 65521   fold: at most 15 x 8 + 65535 = 65,655
   3                                         subtract 65521 if at least 65521
   =====  =================================  ====================================================

After its folds each value is below 2 x 65521, so one conditional
subtraction leaves it between 0 and 65520. A result reduced once at the end
equals RFC 1950's, which reduces after every byte, because reduction modulo
65521 commutes with addition.

The byte unit (adler32_byte) takes one byte a cycle. Its loop adds the byte
to A and the new A to B, in the cycle the byte is taken, beside the CRC-32.
The sums of the job's last byte are copied into the reduction, and the loop
starts again from A = 1 and B = 0 in the same cycle, so the next job's byte
0 can follow at once. The checksum is valid 4 cycles after the last byte.

The word unit (adler32_word) takes one aligned 64-bit word a cycle at most.
Byte i of word k is job byte 8k + i, and the byte enables are all set on
every word but the last, which has its first n mod 8 enables set, or all
eight when n is a multiple of 8. The disabled bytes count as zeros. For
bytes b0 to b7 of a word, the loop makes

   A' = A + S, and B' = B + 8 A + T, where S = sum of b_i and
   T = sum of (8 - i) b_i, over i from 0 to 7.

The weights are fixed, so S and T are formed ahead of the loop, in two
stages of adders that take the halves of the word first, and the loop holds
one 21-bit and one 31-bit addition. This word step equals eight byte steps.
After byte j of the word, A has gained b0 + ... + bj, so B gains

   (A + b0) + (A + b0 + b1) + ... + (A + b0 + ... + b7) = 8 A + T,

because b_i appears in the 8 - i partial sums from the i-th on, and A gains
S. Each word step therefore gives the same A and B as byte steps over its
bytes, and the unit's result after the last word equals the byte unit's.

The last partial word is folded in by taking it as a whole word with zeros
in the disabled bytes and then removing the padding. A zero byte leaves A
unchanged and adds A to B, so z bytes of padding after the job add z x A to
B, with A final. The unit subtracts z x A, formed from A, 2 A and 4 A by
the bits of z, before the reduction. The padded job holds at most 4096
bytes, so its B also stays below 2^31. The checksum is valid
ADLER_WORD_LATENCY (8) cycles after the last word: two stages of sums, the
loop, two stages that remove the padding and the three reduction stages.

Decoder
-------

The tracker passes the format bit to the decoder with the grant
(start_zlib), and start_stream_bytes gives the whole zlib stream, header and
trailer included. A zlib stream is checked in stream order as follows, and
the first failure ends the job with its code from table 6.1.

1. A stream of fewer than 2 bytes is TRUNCATED.
2. A header whose 16-bit value, byte 0 x 256 + byte 1, is not a multiple of
   31 fails FCHECK and gives ZLIB_CHECK (0C).
3. A header that passes FCHECK and has FDICT (bit 5 of byte 1) set asks for
   a preset dictionary and gives ZLIB_DICTIONARY (0D).
4. Any other header than 78 01 gives ZLIB_HEADER (0E).
5. The Deflate header follows in bits 16 to 18, and its checks are those of
   a raw stream.

The header is taken from word 0, with the Deflate header, before the first
group. The first symbol starts at bit 19, so the entry offset of word 0 is
19 instead of 3. A header that fails its check makes word 0's group a single
end item with the header's code and sets the stop flag of offset 19. Every
later rule of section 6 applies to the zlib stream's bits unchanged.

Exactly four trailer bytes must follow the byte that holds the end-of-block
code. For an end-of-block code that starts at stream bit s, the padded end
is floor((s + 6) / 8) + 1 bytes, as for a raw stream, and the trailer is the
four bytes from there. A stream shorter than the padded end plus 4 is
TRUNCATED, and a longer one gives TRAILING_DATA, as do padding bits that are
not zero. At the end-of-block code TRUNCATED still comes first, then
OUTPUT_SHORT, then TRAILING_DATA. The trailer lies in the word of the
end-of-block code or in the next word, which the symbol stage already has
in view, so it takes no extra fetch and does not move the end cycle.

The decoder computes the Adler-32 of its output and compares it with the
trailer. A difference gives ADLER (0F). It is checked only after every
check above has passed, so a stream with a Deflate or framing error reports
that error. An output that differs from staging nearly always fails the
Adler-32 check as well, because the trailer holds the sum of the source.
The tracker therefore reports MISMATCH (10) for a zlib attempt whenever the
compare found a difference and the decoder accepted the stream or failed it
on ADLER alone (section 8). ADLER is kept only for an output equal to
staging with a trailer that differs. A Huffman or matcher fault in a zlib
job then reads as a mismatch, as it does in a raw job, and ADLER points at
the trailer or at the sum of the engine slice.

The decoder's adler32_word unit takes its words from the output stage. The
output lanes are output positions modulo 8, so a cycle's bytes can complete
one aligned word and begin the next. A collection register holds the bytes
of the word in progress. Every word but the job's last is passed to the
unit in the cycle after its lane 7 has been written, at most one a cycle,
because the copy stage gives at most 8 bytes a cycle. The job's last word,
whole or partial, is passed once, in the second cycle after out_last, so
that it never meets a whole word completed in the cycle of out_last. When n
is a multiple of 8 the last word is whole and its lane 7 is written with the
last out_valid, at or before out_last, but it still goes to the unit only
in the second cycle after out_last.

Table 15.5 gives the timing of a zlib job against that of a raw job. Cycle
numbers count from start_valid as in table 6.2.

.. table:: Table 15.5 Decoder timing of a zlib job

   ===============================  ======  =====================================================
   Figure                           Cycles  Definition
   ===============================  ======  =====================================================
   L_AC                             27      grant to the first compare cycle, as for a raw job
   Last word to the Adler-32 unit   2       out_last to the unit's word_valid of the last word
   ADLER_WORD_LATENCY               8       the unit's last word_valid to its sum_valid
   Trailer compare                  1       sum_valid to verdict_valid
   Verdict after out_last           11      2 + 8 + 1, against COMPARE_LATENCY (2) for a raw job
   ZLIB_CHECK_LATENCY               9       the compare result of the job's last bytes to its
                                            verdict
   ===============================  ======  =====================================================

The verdict of every zlib job comes 11 cycles after out_last, whatever its
code, and 9 cycles after the compare result of its last bytes.
verdict_cycles still gives the decode cycles. L_AC does not move, because
the header is taken from word 0, which the decoder reads anyway, and the
symbol loop takes word 0 in cycle 12 for both formats. Only the entry offset
that it reads from the exit table changes, from 3 to 19, and offset 19 is
ready a cycle earlier, in the band of offsets 8 to 21. The first group
holds at least one symbol, because a symbol that starts at bit 19 starts in
word 0.

Every compare result of a zlib job has arrived when its verdict comes, and
the tracker forms the failing code at the resolve, VERDICT_WAIT (3) cycles
after verdict_valid. An attempt whose output differs from staging (MISMATCH)
and one whose trailer alone differs (ADLER) both decode to their
end-of-block code, so each has the verdict cycle of an accepted stream with
the same groups, with verdict_valid 11 cycles and the resolve 14 cycles after
out_last. The choice of code moves no cycle.

The later verdict keeps the rules of sections 6 and 8. A job's end cycle is
not moved, so the ready rule and the occupancy are those of section 6. The
next grant comes at least 2 cycles after the end cycle and its first compare
result L_AC cycles later, 29 cycles after the end cycle at the earliest,
while a zlib verdict comes 4 + 11 = 15 cycles after it. The compare results
of the two jobs therefore never mix, the verdicts stay in grant order, and
at most two jobs are in the decoder at once. The decoder's unit has finished
a job's last word long before the next job's first word, which comes at
least 27 cycles after the end cycle, so one unit serves every job.

The gaps of table 8.5 that end at a verdict are 9 cycles longer for a zlib
job. Grant decision to verdict_valid is 36 plus the decode cycles (37 for a
failing code), and grant decision to the resolve 39 or 40 plus the decode
cycles. The end of a zlib stream takes up to three words where the end of a
raw stream takes up to two, so done_valid can follow the job's last item a
cycle later, and the gaps from the last byte to done_valid and to the done
bus write can be a cycle longer than the figures of that table.

Retries and stored fallback
---------------------------

An Adler-32 difference is a failed verdict. On a first attempt it leads to a
retry on another engine, and on a retry to the stored fallback, exactly as a
mismatch does (table 8.2). No Adler-32 value passes from one attempt to
another. An attempt that fails on its checksum is the attempt whose value is
wrong, so a value carried forward would put that wrong value into a later
record.

A zlib stream record returns the zlib stream of the attempt that passed, read
from its FIFO half, so its trailer is the one the decoder checked. For a
zlib stored record, result assembly computes the Adler-32 over the payload as
it leaves staging, with an adler32_word unit on the reader 1 words, which are
aligned to the slot, and writes it as the trailer after the last source
byte. The payload is guarded as in release 1, by parity on every staging
read and by the CRC-32 recomputed against the first attempt's. The trailer
is payload bytes n + 7 to n + 10. It lies in the record's final word, and
starts in the word before it when n mod 8 is 0, 6 or 7 (for 4096 bytes,
byte 7 of payload word 512 and bytes 0 to 2 of word 513). The unit takes
each staging word in the cycle after reader 1 returns it, beside the CRC-32,
and its sum is valid ADLER_WORD_LATENCY (8) cycles after the last word. The
one or two record words that hold trailer bytes wait for it and leave from
the next cycle, at the earliest 10 cycles after reader 1 returns the last
word. A zlib stored record therefore holds the result port at most 8 cycles
longer than a raw stored record of the same length.

New signals
-----------

Table 15.6 lists the signals that zlib framing adds between units. Every
other port of sections 5 to 8 is unchanged.

.. table:: Table 15.6 Signals added for zlib jobs

   ==================  ===============================  ==================================================
   Signal              From, to                         Description
   ==================  ===============================  ==================================================
   job_data[48]        host interface, dispatcher       ZLIB bit of the job header word
   load_zlib           dispatcher, engine               format of the loaded job
   start_zlib          engine, tracker                  format of the job waiting for an entry
   take_valid          engine, slice                    a source byte is taken in this cycle
   take_byte           engine, slice                    the byte
   take_last           engine, slice                    it is the job's last byte
   trailer_sum         slice, engine                    Adler-32 of the job, for the packer
   trailer_valid       slice, engine                    trailer_sum is final, one cycle
   retry_zlib          tracker, dispatcher              format of the retry
   start_zlib          tracker, decoder                 format of the granted job
   record_zlib         tracker, result assembly         format of the record queue head
   ==================  ===============================  ==================================================

Budgets of zlib jobs
--------------------

The budgets of section 14 change as follows for zlib jobs. Raw jobs keep
their figures. The model figures below are from the frozen corpus framed as
zlib (make model-rates-zlib, model-shortest-zlib and model-rates-short-zlib,
MIN_MATCH 3, commit 1d3b527, runs/model-rates).

A zlib record is six bytes longer than the raw record of the same job
before padding, and at most one word longer after it, when both are streams
or both are stored blocks. A job whose raw stream of n - 5 to n bytes would
be kept is expanded by the framing, and its stored record of n + 11 bytes is
11 to 16 bytes and at most two words longer than the raw record (4144 bytes
against 4128 for a 4096-byte job with a raw stream of 4091 bytes). A zlib
stored record of a 4096-byte job is 4144 bytes. Table 15.7 gives the
figures that follow from record sizes alone, for random blocks, every one of
which is stored.

.. table:: Table 15.7 Random blocks framed as zlib

   ===================================  ======================  ======================
   Figure                               Raw                     zlib
   ===================================  ======================  ======================
   Record per 4096-byte job             4136 bytes              4144 bytes
   Record bytes per source byte         1.00977                 1.01172
   Result port load                     6.06 B/cycle (76%)      6.07 B/cycle (76%)
   Results at jobs of 118 MB/s          119.15 MB/s             119.38 MB/s
   Results at jobs of 118.74 MB/s       119.90 MB/s             120.13 MB/s
   Link result capacity used            99.4%                   99.6%
   SDRAM total                          290.51 MB/s (58.1%)     290.74 MB/s (58.1%)
   ===================================  ======================  ======================

The job direction is unchanged at 118.74 MB/s, because the ZLIB bit rides in
the flags byte of every chunk. The result direction of random blocks needs
120.13 MB/s of the 120.61 MB/s that the link carries, a margin of
0.48 MB/s. The SDRAM total is 120.13 MB/s of ring writes, 120.61 MB/s of
ring reads at the link's result capacity and 50 MB/s of trace, which is
58.1% of the 500 MB/s peak and leaves 59.26 MB/s of the 350 MB/s budget. The
credit limit of section 10 reserves ring space for a maximum-size record,
which becomes 4144 bytes for every job.

For the other classes the result rate is the record bytes per source byte
of zlib jobs times the job rate, against the same capacities as table 14.4.
The model gives 0.7085 for text, 0.2205 for repetitive and 0.6386 for the
mix, so jobs at 118.74 MB/s return 84.13, 26.18 and 75.83 MB/s. For random
blocks it gives the figures of table 15.7.

A staging slot and a compressed FIFO half are held as in section 14, with
three changes for a zlib job: the verdict comes 9 cycles later, the record
is one word longer at most, or two for a job that only the framing
expands, and the decode cycles are those of the zlib stream. For a text job
that is about 5036 + 9 + 1 = 5046 cycles, 1.23 slots per engine. The model
holds 7.63 entries on average on text (7.61 for raw jobs) and at most the
counts of table 15.8. Staging port B is not loaded more, because the stored
path computes its Adler-32 on the words that reader 1 already reads. The
model holds the final word of every zlib stored record for the full 8
cycles, which bounds the result port's wait from above.

The decoder rate of a class is its source bytes over the summed occupancy of
its decoded jobs, where a job's occupancy is its end cycle plus 2 (section
6). The 16 header bits shift every symbol by two bytes within the stream
words, so the groups and the decode cycles differ from the raw stream's and
are taken from the model's decoder schedule of the zlib stream. The fill and
the trailer add nothing to the occupancy. The shortest job that keeps pace
is found by the method of table 6.3, with every block made again at each
length from 256 to 4096 bytes and framed as zlib. The bound of section 6
holds as it is, since a job of n bytes needs at least F + 1 + n / 8 cycles
in either format, so no zlib job shorter than 528 bytes keeps pace. Table
15.8 gives the figures. The decoder rate and the slowest job are those of
the 4096-byte jobs, and the entries are the most held at once in the steady
window of that run.

.. table:: Table 15.8 Decoder budget of zlib jobs

   ==========  ===============  ===============  ===============  =================
   Set         Decoder B/cycle  Slowest job      Shortest length  Entries max
   ==========  ===============  ===============  ===============  =================
   text        7.202            7.111            636              9
   repetitive  7.620            7.571            588              8
   mix         7.396            7.136            642              11
   ==========  ===============  ===============  ===============  =================

Every set runs at 6.000 B/cycle at the core with no engine stall, as raw
jobs do, and no job of the mix expands as zlib that fits as raw. The text
class needs 6 bytes more than raw jobs for its shortest length (630), and
the other two classes keep theirs. The short-job sets of section 14, made
again at these lengths and framed as zlib, hold 6.000 B/cycle at the core,
decode at 6.120 (text), 6.095 (repetitive) and 6.169 (mix) B/cycle with no
job below 6.000, and hold at most 10, 9 and 11 entries.

Logic cells
-----------

Release 1 uses 75,642 of the device's 83,640 logic cells (90.4%, run
full-d28cb2c, commit d28cb2c). The rule of 92% allows 76,948.8 cells, so at
most 76,948 whole cells, which leaves 1,306 for release 2 before any saving.
Table 15.9 gives the zlib logic. The Adler-32 units were synthesized with
synth_ecp5 -nowidelut and placed alone, and their logic cells are the
TRELLIS_COMB count of nextpnr (runs/ooc-adler32, commit 4568b3a). The
header and trailer handling is estimated by structure and will be replaced
by the count of its RTL.

.. table:: Table 15.9 zlib logic

   ======================================  =====  ==============  ==========================
   Item                                    Count  Logic cells     Source
   ======================================  =====  ==============  ==========================
   adler32_byte, engine slices             6      319 each        runs/ooc-adler32
   adler32_word, decoder and stored path   2      857 each        runs/ooc-adler32
   Decoder collection register             1      about 70        estimate, 64 lane selects
   Decoder header, trailer and compare     1      about 250       estimate
   Packer header and trailer, per engine   6      about 60 each   estimate
   Format bit through the units            1      about 50        estimate
   Total                                          about 4,360
   ======================================  =====  ==============  ==========================

The units alone come to 6 x 319 + 2 x 857 = 3,628 cells, and the estimates
to about 730 more. Release 1 and the zlib logic then need about 80,000
cells, 3,052 more than the ceiling. Most of a unit's cells are adders: the
loop and the reduction in adler32_byte (121 LUT4 and 80 CCU2C), and the
weighted sums ahead of the loop in adler32_word (501 LUT4 and 143 CCU2C).
Weighted sums built from registered two-operand adds save only about 60
cells of adler32_word for 4 more cycles, so they were not taken. One
reduction shared by the six engine slices would save about 700 cells, since
a reduction is 174 cells and a slice needs its sum only 11 cycles after its
last byte, but it has not been written or placed.

The zlib logic does not fit in 1,306 cells, so the savings of table 15.10
are made, timed and counted before the zlib RTL is added. With the units as
they stand they must come to at least 3,052 cells. They are taken from the
decoder, whose 26,672 LUT4 (runs/ooc-decoder) stood well above its
derivation of 12,000 to 15,000, with its cycle schedule, L_AC and records
unchanged. Alone it packs into 28,043 logic cells against 35,520 before
(runs/ooc-decoder, commit 165cae3), and it meets 67 MHz on three seeds. The
savings come from five structures:

* The per-offset decode selects the distance code's high bits before it
  decodes them, and gives the bit at which each symbol ends in place of its
  length (8,015 to 5,304 cells).
* The symbol loop no longer turns lengths into next starts, so its 64
  adders go (1,112 to 218 cells, with 32 more distributed RAM cells).
* The walk and the field windows cover only the starts that a step can
  reach, since a symbol that does not stop is at least 8 bits long (1,897 to
  1,648 and 5,936 to 4,418 cells).
* The copy stage finds its byte sources with three subtractions for each
  match (4,390 to 3,762 cells).
* Compares and short sums that need no carry are built from LUTs, so the
  decoder's carry chains fall from 673 to 161 and the cells that nextpnr
  adds to pack them fall by 2,048.

The figures are those of the decoder alone.

The zlib RTL came to about 8,350 cells, against the 4,360 of table 15.9, and
the whole device packed 77,470 cells at run full-2b55574 (commit 2b55574),
522 above the ceiling. Most of the excess was in the packer of each engine,
whose trailer was placed by a 136-bit byte shifter. The trailer is now turned
by the end's byte count modulo 4 and placed by byte lanes, and the output
queue shifts toward its head instead of reading through a pointer. These
save 343 LUT4 in each engine with every cycle unchanged (runs/zlib-room,
commit 6a8ad4a). Table 15.10 gives the budget as measured.

.. table:: Table 15.10 Logic cell budget of release 2

   ======================================  ==============  =========================
   Item                                    Logic cells     Source
   ======================================  ==============  =========================
   Release 1                               75,642          runs/full-d28cb2c
   Release 2 with the zlib RTL             77,470          runs/full-2b55574
   Savings in the packer, six engines      2,055           runs/zlib-room, packed
   Release 2                               75,415          runs/zlib-room, 90.2%
   Ceiling (92% of 83,640)                 76,948
   ======================================  ==============  =========================

The release 2 figure is that of stock synthesis packed alone, which leaves
1,533 cells below the ceiling. Its full run gives the figure after place and
route.
