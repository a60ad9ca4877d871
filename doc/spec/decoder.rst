The decoder inflates one granted stream at a time, up to 8 bytes a cycle, and
passes every output byte to the compare. It is a pipeline in which no loop
makes more than one selection a cycle. The symbol stage reads the stream one
64-bit word a cycle and resolves, for each word, the symbols that start in
it. Formation gives every symbol its output position, and the copy stage
turns the symbols into output bytes. Every step outside the three loops named
below is feed-forward and registered, so the latency is fixed and does not
depend on the data.

Accepted input
--------------

The decoder accepts exactly what an engine produces: one block with BFINAL 1
and BTYPE 01, whose output is exactly the job length, followed only by zero
padding to the end of the stream's last byte. The job length n and the stream
length in bytes are given at the start. Anything else ends the job with one of
the codes in table 6.1. A zlib job's stream is checked by the same rules
after its header, and its header, trailer and Adler-32 by those of section 15.

.. table:: Table 6.1 Decoder codes

   ====  ======================  =============================================================
   Code  Name                    Condition
   ====  ======================  =============================================================
   00    OK                      stream accepted (the compare result is separate)
   01    BTYPE_STORED            BTYPE 00
   02    BTYPE_DYNAMIC           BTYPE 10
   03    BTYPE_RESERVED          BTYPE 11
   04    NOT_FINAL               BFINAL 0 with BTYPE 01
   05    BAD_LENGTH_CODE         literal/length symbol 286 or 287
   06    BAD_DISTANCE_CODE       distance code 30 or 31
   07    DISTANCE_TOO_FAR        distance larger than the bytes output so far
   08    OUTPUT_LONG             a literal or match would pass byte n
   09    OUTPUT_SHORT            end-of-block with fewer than n bytes output
   0A    TRUNCATED               a symbol, its extra bits or the header pass the stream's end
   0B    TRAILING_DATA           non-zero padding, or stream bytes after the padded end
   0C    ZLIB_CHECK              zlib header fails FCHECK (section 15)
   0D    ZLIB_DICTIONARY         zlib header passes FCHECK and asks for a preset dictionary
   0E    ZLIB_HEADER             any other zlib header than 78 01
   0F    ADLER                   Adler-32 of the output differs from the zlib trailer
   ====  ======================  =============================================================

Checks are made in stream order and the first failure is reported. Within one
symbol, TRUNCATED is checked first, then the code value (05, 06), then the
distance (07), then the length (08). A pair is truncated if any of its four
fields passes the end. A stream of zero bytes is TRUNCATED.
The header is checked BTYPE first, so BTYPE 00 with BFINAL 0 is code 01, and a
stream of 1 byte with a good header is TRUNCATED at its first symbol.
Length symbols 286 and 287 give code 05 as soon as their 8 code bits are in
the stream, and distance codes 30 and 31 are taken with no extra bits. At the
end-of-block code, TRUNCATED comes first, then OUTPUT_SHORT, then
TRAILING_DATA. An end-of-block code that starts at stream bit s ends at bit
s + 6, and the padded end of the stream is the end of the byte that holds that
bit, floor((s + 6) / 8) + 1 bytes.

Groups
------

Stream bit b is bit (b mod 8) of stream byte (b div 8), and stream word k
holds bytes 8k to 8k+7, so word k covers bits 64k to 64k+63. A symbol is a
literal code, the end-of-block code, or a pair (a length code with its extra
bits, a distance code and its extra bits). A symbol is 7, 8 or 9 bits long
when it is a code alone and 12 to 31 bits long when it is a pair.

The group of word k is the set of symbols that start in word k, in stream
order. The 3 header bits are taken before the first group, so the first
symbol starts at bit 3. The offset of a symbol is its start bit minus 64k,
from 0 to 63, and the entry offset of word k is the offset of its first
symbol. A symbol that starts at offset p with length l either ends in its
own word (p + l below 64), and the next symbol starts at p + l, or reaches the
end of the word (p + l at least 64), and then p + l - 64 is the entry offset of
word k+1. Since no symbol is
longer than 31 bits, an entry offset is at most 30, so every word of a
stream up to its end-of-block code holds at least one symbol. A group holds
at most 8 symbols, of which at most 6 are pairs.

The job's groups end with the group of the word that holds its end-of-block
code, or with the group that holds its first failing symbol. A header that
fails its check makes word 0's group a single end item with the header's
code. The group
sequence is a function of the stream alone.

Symbol stage
------------

The fetch reads the stream's words in order, one a cycle, and appends words
of zeros after the stream's last word, so that a symbol that passes the end
still decodes and fails the truncation check. Stream bits past the stream's
last byte count as past the end.

For every offset p of word k, with word k+1 in view, the symbol that would
start at p is decoded into its kind (literal, end-of-block, pair, or a code
that fails a check) and its length. A symbol that passes the stream's end is
flagged truncated, and an end-of-block code whose padding bits are not all
zero is flagged as well.

The exit table of word k gives, for every start offset p, the entry offset
of word k+1 reached by walking the symbols from p, and whether that walk
meets an end-of-block code or a failing symbol (the stop flag). It is built
from the top of the word down: when p plus the length at p is 64 or more, the
exit is p plus that length minus 64, and otherwise the exit and the stop flag
are those of offset p plus the length. The stop flag of an end-of-block code
or a failing symbol is set, and in word 0 a header that fails its check sets
the stop flag of offset 3. Each entry is one choice among
the 23 possible lengths, and the table is spread over as many registered
stages as table 6.5 gives.

The symbol loop takes one word a cycle. Its state is the entry offset of the
next word, and its step is one 32-way select of a 5-bit value: the exit
table entry at the current entry offset. It stops after the word whose entry
shows the stop flag. The loop takes a word only while the group credit
allows it (below), and after word 0 it never waits for a word, because the
fetch runs ahead into a buffer in front of the loop that holds every word
requested and not yet taken, each with its exit table and its decoded lengths.
The fetch stops after the word whose entry shows the stop flag has been taken,
and start_valid empties the buffer and the words in flight.

After the loop, a feed-forward walk from the entry offset finds the group's
symbol starts, at most 8. The fields of the symbols are decoded only at
those starts: the literal value, the length with its extra bits, the
distance with its extra bits, and the code checks.

Formation
---------

Formation gives every symbol of a group its byte count (1 for a literal,
the length for a pair, 0 for the end-of-block code), its output position
(the bytes output before it, accumulated across the groups of the job) and
its running match count. The accumulation across groups is formation's loop,
one addition a cycle. The checks that need the output position
(DISTANCE_TOO_FAR, OUTPUT_LONG, OUTPUT_SHORT) are made here, and the first
failure in stream order, the symbol stage's flags included, wins. Formation
then passes the group to the queue as a list of items: the literals and
matches ahead of the job's end, and an end item that carries the decoder code
(OK for an accepted end-of-block code). A failed job's end item follows the
items ahead of its failing symbol, and any later group of the job is
dropped. A failure found in formation stops the symbol loop and the fetch.
Formation takes two cycles, and a dropped group leaves in the second.

Group credit
------------

A group is counted from the cycle in which the symbol loop takes its word
until the end of the cycle in which the copy stage takes its last item. A
group dropped by formation is counted until the end of its formation cycle.
The symbol loop takes a word in a cycle only if fewer than GROUP_CREDIT (16)
groups are counted at the start of that cycle, so the credit is a registered
count and never a combinational full flag. A group taken by the loop in
cycle t can be used by the copy stage from cycle t + 9.

Copy stage
----------

The copy stage produces up to 8 output bytes a cycle. In each cycle it takes
items in order from the two oldest groups that can be used at the start of
the cycle, and it goes on to the second group only once the first group's
items are all taken. A literal fills one byte. A match, or the rest of a
partly copied match, fills min(remaining, free bytes) and counts towards a
limit of 2 matches a cycle. The cycle ends when 8 bytes are filled, when the
next item is a match and 2 matches have been used, when a match is left
partly copied, or when no further item can be used. The end item takes no
byte and no match, and it is taken in the same cycle as the item before it
when its group is one of the two groups of that cycle. An end item in a third
group waits for the next cycle. The cycle in which the copy stage takes the
end item is the job's end cycle.

The copy loop carries only the head item, the bytes of it already copied and
the output position. With the output positions and running match counts
prepared by formation, the end of each cycle follows from parallel compares
and one select.

History and bypass
------------------

The history is byte-interleaved over 8 banks by output position modulo 8 and
held twice, one copy for each match of a cycle, so two matches can each read
8 bytes at any alignment in one cycle. Every output byte is written into both
copies. A byte produced in copy cycle c can be read from the history by the
copy cycles from c + 4 on. A match byte whose source lies in one of the three
copy cycles before its own is taken from the output registers, and one whose
source lies in its own cycle is traced back to a literal of the cycle or to
a byte of the history or of the output registers. The data stage is a loop,
because a match can take its source from the output of the previous cycle:
each output byte makes one select among the rotated history bytes, the
literals of its cycle and the output bytes of the last three cycles, with
the select code computed ahead and nothing registered inside that select.
The history is read only for positions already written, and the bypass adds
no stall.

Timing
------

The cycle in which the arbiter's grant reaches the decoder (start_valid) is
cycle 0 of the job. Table 6.2 gives the fixed latencies. They do not depend
on the data.

.. table:: Table 6.2 Decoder timing

   ===============================  ======  ====================================================
   Figure                           Cycles  Definition
   ===============================  ======  ====================================================
   F                                21      start_valid to the first copy cycle of the first group
   B                                6       a copy cycle to the compare cycle of its bytes
   DECODER_LATENCY                  25      start_valid to the first out_valid
   COMPARE_LATENCY                  2       out_valid to the compare cycle of those bytes
   L_AC                             27      grant to the first compare cycle (F plus B)
   ===============================  ======  ====================================================

The symbol loop takes word 0 in cycle 12, and the first group reaches the
copy stage in cycle 21 (F). Each copy cycle that fills bytes gives an
out_valid 4 cycles later. The decode cycles of a job are the cycles from its
first out_valid to its last out_valid, both included. The model gives L_AC
and the decode cycles of every job, and the testbench checks both on every
job that decodes without error.

The decoder raises ready in cycle t if no job occupies its front end in
cycle t. A job occupies the front end from the cycle after its start cycle
through its end cycle, so ready rises in the cycle after the end cycle, while
the job's last bytes are still in the back end. Ready is still high in the
cycle of start_valid, and the arbiter must not grant in two cycles in a row.
A job granted as soon as ready rises has its start_valid 2 cycles after the
previous job's end cycle, so its first group reaches the copy stage F cycles
later and each job pays F cycles of fill, not F plus B. The decoder
occupancy of a job is the number of cycles from its start_valid to the
earliest start_valid of the next job: its end cycle plus 2, which is F + 1
plus its decode cycles when the end item is taken with the last bytes.

out_last marks the job's end in the output stream. It is high 4 cycles after
the end cycle, together with the job's last out_valid when the end item was
taken with the last bytes, and alone otherwise. The verdict is given
COMPARE_LATENCY cycles after out_last, in the cycle of the compare result of
the job's last bytes. A job that fails before any byte has no out_valid, and
its out_last and verdict follow its end cycle in the same way. At most two
jobs are in the decoder at once, one in the front end and one whose last
bytes and verdict are still in the back end, and the verdicts come in grant
order. verdict_cycles is 0 for a job with no out_valid.

A grant may reach staging in the cycle of the previous job's out_last, and the
tracker may see a grant in the cycle of the previous job's verdict. In both
cases the previous job ends first and the granted job follows it.

Shortest job
------------

Six engines finish a job of n bytes every n / 6 cycles on average, so the
decoder keeps pace with them only if a job's occupancy stays within n / 6
cycles. The fill of F + 1 cycles is paid by every job, so the shortest job
length at which every job of a class keeps pace follows from the model's
decode cycles. Even at 8 bytes a cycle a job needs F + 1 + n / 8 cycles, which
stays within n / 6 only for n of 528 or more, so no shorter job keeps pace.
Table 6.3 gives the shortest length per class. Every block of the frozen
corpus was made again at each length from 256 to 4096 bytes from its own seed,
and the shortest length is the lowest from which every decoded job at every
longer length keeps pace (make model-shortest, MIN_MATCH 3, commit a7317ee,
runs/model-rates).

.. table:: Table 6.3 Shortest job length at which the decoder keeps pace

   ==========  ===============  ==================================================
   Class       Shortest length  Occupancy of the slowest job at that length
   ==========  ===============  ==================================================
   text        630              105 cycles
   repetitive  588              98 cycles
   mix         642              107 cycles
   ==========  ===============  ==================================================

Random blocks expand and are never decoded.

Ports
-----

Table 6.4 gives the decoder's ports. Output bytes are placed in lanes by
output position modulo 8. out_position is the position of the first byte of
the cycle.

.. table:: Table 6.4 Decoder ports

   ====================  ===  =====  ==========================================================
   Signal                Dir  Width  Description
   ====================  ===  =====  ==========================================================
   clk                   in   1      core clock
   rst_n                 in   1      asynchronous reset, active low
   ready                 out  1      a grant may be given in this cycle
   start_valid           in   1      grant
   start_length          in   13     job length n
   start_stream_bytes    in   13     stream length in bytes
   read_enable           out  1      stream word read request
   read_index            out  9      word index in the granted stream
   read_data             in   64     word, STREAM_READ_LATENCY (2) cycles after the request
   out_valid             out  1      output bytes in this cycle
   out_enable            out  8      byte enables, lane = position modulo 8
   out_data              out  64     output bytes by lane
   out_position          out  12     output position of the first byte in this cycle
   out_last              out  1      end of the job in the output stream, with or without bytes
   verdict_valid         out  1      job finished, one cycle
   verdict_code          out  8      table 6.1 code
   verdict_cycles        out  13     decode cycles
   ====================  ===  =====  ==========================================================

Implementation
--------------

Table 6.5 gives the cycle in which each stage handles word 0 or the first
group of a job, counted from start_valid in cycle 0. A stage that handles
word k of a job that never stalls does so k cycles later.

.. table:: Table 6.5 Decoder stages

   ===============  ==========  ===========================================================
   Stage            Cycles      Work
   ===============  ==========  ===========================================================
   Fetch            1           word 0 requested, one word a cycle after it
   Stream words     3 to 4      word 0 and word 1 registered
   Symbol decode    5 to 6      kind, end bit and flags at every offset of word 0
   Exit table       7 to 11     exit offset and stop flag for every start offset
   Symbol loop      12          entry offset of word 1
   Walk             13 to 16    the symbol starts of the group
   Fields           17 to 18    literal values, lengths, distances, byte counts, code checks
   Formation        19 to 20    output positions, match counts, checks, items
   Copy             21          bytes of the cycle
   History read     22 to 23    addresses, history data rotated to the output lanes
   Data             24          byte selects with the bypass into the output registers
   Output           25          out_valid, out_last; history write
   Compare          27          compare result in staging; verdict
   ===============  ==========  ===========================================================

The exit table is computed from the top of the word down in bands of 7
offsets. A symbol that does not stop is at least 7 bits long, so the entries
of offsets 57 to 63 follow from their lengths alone and every lower band
reads only the entries of the bands above it. Cycles 7 to 10 compute offsets
50 to 63, 36 to 49, 22 to 35 and 8 to 21, two bands each, and cycle 11
computes offsets 0 to 7, so no cycle holds more than two selects in series.
The fetch requests a word whenever the words requested and not yet taken by
the symbol loop number fewer than 16, so the buffer in front of the loop
never runs dry.

The group queue holds GROUP_CREDIT groups of up to 8 items. The copy stage
reads the items of the two oldest groups, and formation writes one group a
cycle. The history holds 8 banks of 512 bytes in each of two copies.
