Algorithm
---------

The engine's output is defined exactly, so that the model, every engine and a
retry on another engine produce the same stream for the same source bytes.
Let the job be bytes b[0] to b[n-1], with n from 1 to 4096.

The hash of position p is taken over b[p], b[p+1] and b[p+2]. With
x = b[p] + 256 b[p+1] + 65536 b[p+2], the hash is
(x XOR (x >> 11) XOR (x >> 22)) AND 0x7FF. A head table of 2048 entries holds
a 12-bit position each. It is never cleared, and its contents at job start are
unknown.

The matcher walks p from 0:

1. If p + 3 <= n, the candidate is c = head[hash(p)], and head[hash(p)] is then
   set to p. Otherwise there is no candidate and nothing is inserted.
2. If c < p, the match length L is the number of leading bytes for which
   b[c+k] equals b[p+k], k from 0, limited to 258 and to n - p. Otherwise L is 0.
3. If L >= MIN_MATCH, the engine emits a match of length L and distance p - c.
   Positions p+1 to p+L-1 are inserted into the head table in order (each
   only if it satisfies q + 3 <= n), and p advances by L.
4. Otherwise the engine emits the literal b[p] and p advances by 1.

MIN_MATCH is 3 (section 13 records how it was chosen). A table entry left from
an earlier job can never produce a match. If b[c] to b[c+2] equalled b[p] to
b[p+2] for some c below p in the current job, the current job would have
inserted c, or a later position with the same hash, so the entry would belong
to the current job.

The coder writes one block: BFINAL 1, BTYPE 01, the literal, length and
distance codes of the fixed Huffman code of RFC 1951 section 3.2.6 with their
extra bits, code 256, and zero bits up to a byte boundary. The stream is
packed into 64-bit words with stream byte 0 in bits 7:0.

CRC-32 is the reflected CRC with polynomial 0x04C11DB7, initial value
0xFFFFFFFF and final inversion (the value returned by zlib's crc32), over
b[0] to b[n-1].

The job is expanded when the stream, padded to a byte, is longer than n
bytes. The engine stops writing the stream when its byte count would pass n,
finishes the job and reports it expanded. An expanded job is returned as a
stored block (section 9).

Timing
------

The engine takes one source byte a cycle. Byte 0 of a job is taken in the
cycle after the last byte of the job before, when the next job is loaded, a
tracker entry is granted (first attempts only) and a compressed FIFO half is
free. A cycle in which a loaded job waits for any of these is an engine stall.

A compressed FIFO half belongs to a job from the cycle its byte 0 is taken
until the tracker releases the half, and stream_half_free is high while a
half belongs to no job (section 7). The engine raises stream_start in the
cycle it takes byte 0, and the FIFO gives the job its half then. A job can
therefore start while the job before still writes its stream, and its
stream follows in the other half. At most two jobs of an engine are between
their start and their release.

A job is loaded when its last data word has been written. Its first word must
then be fetched from the input half, so byte 0 is taken at the earliest in
the fourth cycle after the last data word, and an idle engine counts the
three cycles between as stalls. The data words of a job start in the cycle
after its descriptor.

start_request is raised for a loaded first attempt in the cycle of the last
byte of the job before, or while the engine holds no running job, and a grant
in that same cycle is used at once.

An engine holds at most two jobs that have not started, one first attempt and
one retry. A first attempt is loaded only while the engine holds no unstarted
job. A retry can also be loaded while a loaded first attempt waits for its
entry, a compressed FIFO half or the staging register, provided an input half
is free. An engine stopped for want of an entry has such a half once its last
job has left the matcher, so it can always take a retry.

A loaded retry starts before the first attempt, because it already owns its
entry. The first attempt drops any source words it has fetched when the retry
completes its load and fetches them again after the retry has started. While
the retry waits to start, the first attempt keeps start_request asserted.
While the retry runs, the request is low until the cycle of the retry's last
byte, when it is raised again under the rule above. An entry granted before
that stays with the first attempt, which then takes byte 0 in the cycle after
the retry's last byte. A first attempt that is granted while the retry is
still being loaded starts at once, ahead of the retry.

Every 8-byte source word of a first attempt is offered to staging in the cycle
after its first byte is taken. After a job whose length is not a multiple of
8, the next job's first word can follow within fewer than 8 cycles, so it
waits in a second register behind the held word. A first attempt does not
start while that register is full. Because the crossbar takes a held word
within 5 cycles (section 7), this happens only after a job of fewer than 8
bytes.

The stream words of a job are written in order, the last one padded with zero
bits. done_valid is asserted alone in the cycle after the last stream word, so
a word of the next job never shares its cycle. An expanded job writes only
whole words that end at or before byte n, and its done_bytes is the padded
length the stream would have had.

Ports
-----

Table 5.1 gives the engine's ports. All are on clk_core. The descriptor of a
first attempt (load_retry low) is presented only while load_ready is high, and
that of a retry only while retry_ready is high. The data words follow the
descriptor in order, one per cycle at most, with gaps allowed.

.. table:: Table 5.1 Compressor engine ports

   ==================  ===  =====  ==============================================================
   Signal              Dir  Width  Description
   ==================  ===  =====  ==============================================================
   clk                 in   1      core clock
   rst_n               in   1      asynchronous reset, active low
   load_ready          out  1      an input half is free and no job waits to start
   retry_ready         out  1      an input half is free, no retry waits to start and no load
                                   is in progress
   load_valid          in   1      descriptor beat
   load_length         in   13     job length in bytes, 1 to 4096
   load_job_id         in   32     host job identifier
   load_retry          in   1      the job is a retry (it owns an entry and writes no staging)
   load_entry          in   4      tracker entry of a retry
   load_word_valid     in   1      data word beat
   load_word           in   64     data word, byte 0 in bits 7:0
   start_request       out  1      a loaded first attempt waits for an entry
   start_job_id        out  32     its job identifier
   start_length        out  13     its length
   start_grant         in   1      entry granted in this cycle
   start_entry         in   4      the granted entry
   stream_half_free    in   1      a compressed FIFO half belongs to no job
   stream_start        out  1      byte 0 of a job is taken, and the job owns a FIFO half from
                                   this cycle
   stream_valid        out  1      stream word written to the compressed FIFO
   stream_data         out  64     stream word
   stage_valid         out  1      source word for staging is held
   stage_entry         out  4      its slot
   stage_index         out  9      its word index in the slot
   stage_data          out  64     the word
   stage_ready         in   1      the staging crossbar takes the word
   done_valid          out  1      job finished, one cycle
   done_retry          out  1      the job was a retry
   done_entry          out  4      tracker entry of the job
   done_bytes          out  13     stream bytes (not valid when expanded)
   done_expanded       out  1      the stream was longer than the source
   done_crc            out  32     CRC-32 of the source
   stalled             out  1      engine stall in this cycle
   ==================  ===  =====  ==============================================================

A held staging word must be taken within 8 cycles, before the next word is
formed. The crossbar guarantees this (section 7).

Structure
---------

The matcher needs, in every cycle, one head table read and one write, the
first MIN_MATCH bytes at the candidate for the compare, and one byte at the
current match distance for the extension. The source stream takes one 8-byte
word every 8 cycles. Table 5.2 shows how the eight block RAMs serve this.

.. table:: Table 5.2 Engine memories

   ============  ==========================  ====  ===================================================
   Memory        Organisation                EBR   Ports
   ============  ==========================  ====  ===================================================
   input buffer  four banks of 1024 x 16     4     A: load writes. B: one source word, or 8 bytes from
                                                   any even address for the extension
   history copy  two memories of 512 x 32    2     write: each source word. read: the 8 bytes holding
                                                   the candidate's first 4
   head table    2048 x 12                   2     write: position q-1. read: hash of position q
   ============  ==========================  ====  ===================================================

A whole job is in its input half before it starts, so the extension bytes are
read from the input half itself. One read of port B covers at least 7
extension bytes. A match start reads twice and matches are at least 3 bytes
long, so the extension needs port B in at most two cycles of three, and in
one cycle of eight during a long match. The source fetch takes the other
cycles and keeps three words ahead. The candidate compare needs a read in
every cycle and cannot share that port, so it reads a copy of the job. The
copy holds bytes 0 to 3 of every word in one memory and bytes 4 to 7 in the
other, so any 4 bytes from the candidate come from one read of each.

The copy holds one job only. Each word is written 6 - MIN_MATCH cycles after
its first byte is taken. This is early enough for the compares of the job's
own positions and late enough that the last compare of the job before has
read its bytes before the next job's first word overwrites them.

Each position passes the stages in table 5.3, one stage a cycle. The head
table write of position q-1 lands in the cycle of the read for position q, so
an equal hash takes q-1 from a bypass instead of the memory.

.. table:: Table 5.3 Matcher stages

   =====  =============================================================
   Stage  Work
   =====  =============================================================
   0      byte taken, CRC-32 and staging word
   2      hash of position q from bytes q to q+2
   3      head table read, write of position q-1, bypass compare
   4      candidate, check that it is below q
   5      history copy read
   6      compare of MIN_MATCH bytes
   7      literal, match start, extension compare or match end
   8-12   symbol, code, item, packing and stream word queue
   =====  =============================================================

A match that starts in stage 7 reads its first extension bytes from the input
half in the same cycle and the next 8 in the cycle after, and these arrive
before the first extension compare. The input half is released when the job's
last position has left stage 7.
