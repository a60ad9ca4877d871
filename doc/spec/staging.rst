Banks and slots
---------------

Staging holds the source bytes of up to 16 jobs, one 4 KB slot for each
tracker entry, in 32 block RAMs of 2K by 9 arranged as 4 groups of 8 banks.
Byte i of slot s is held in bank (i mod 8) of group (s mod 4) at address
(s div 4) x 512 + (i div 8). Word w of a slot is therefore one address in all
8 banks of its group. Bit 8 of every bank word is the even parity of bits 7
to 0, so the nine bits always hold an even number of ones. Parity is made on
port A and checked on port B.

Writer crossbar
---------------

Port A of every bank serves the writer crossbar. Each engine writes one
source word every 8 cycles into the slot of its entry, and always writes
whole words, including the last word of a job. The crossbar holds one word
for each engine. stage_ready is high while that holding register is empty,
so a word is taken in the cycle it is presented unless the engine's previous
word is still held.

Each group writes one word a cycle and serves the held words of its slots
round robin. A group holds 4 slots and every slot is written by one engine
at a time, so at most 3 other words compete with a held word, and it waits at
most 3 cycles for its grant. The grant is registered, and the granted word is
written to its banks in the next cycle, with its parity made on the way. A
word is therefore in its banks STAGE_WRITE_LATENCY cycles after the cycle in
which it was taken, at the latest. The holding register is free again at
most 5 cycles after it was filled, so an engine's word is taken at most 5
cycles after stage_valid rises, well within the 8 cycles before its next word.
The RTL asserts both bounds.

Compare and reader 0
--------------------

Port B serves two readers. Reader 0 feeds the compare and has fixed priority.
compare_start (the grant, in the cycle of the decoder's start_valid) gives the
slot and the job length. The decoder takes a new grant while the last bytes
of the previous job are still on their way to the compare, so reader 0 holds
two jobs: the current job, whose bytes the compare is checking, and the next
job, named by a compare_start that comes before the current job's out_last.
Reader 0 reads the current job's words in order, one a cycle, and then the
next job's, into a buffer of 8 words, and stops when the buffer is full or
the last word of the last job it holds has been read. When out_last reaches
the compare, the words left of the current job are dropped and the next job
becomes current.

The compare takes the decoder's output bytes by byte enable at any
alignment. Lane k of out_data holds the byte at the position q with q mod 8
equal to k, so enabled lanes at or above out_position mod 8 come from word
out_position div 8 and the others from the next word. Each out_valid gives
one result on compare_valid exactly COMPARE_LATENCY cycles later:
compare_mismatch if an enabled byte differs from staging, and
compare_parity_error if an enabled byte read from staging has odd parity.
Only enabled bytes are checked, so the bytes after the job's end in its last
word never raise an error.

The first out_valid of a job comes DECODER_LATENCY (25) cycles after its
grant. The grant comes at least 2 cycles after the previous job's end cycle,
and that job's last out_valid comes 4 cycles after it, so at most 3 out_valid
cycles of the previous job, 4 words at most, follow a compare_start, and
reader 0 has read them before it. Output advances at most one word a cycle,
and the buffer is refilled at one word a cycle, so the compare never waits.
Reader 0 does not read a slot while a word for that slot is held in the
crossbar, so the grant must come after the job's last stage word has been
taken (the engine's done event comes later). The RTL asserts that every word
the compare needs is in the buffer.

Reader 1
--------

Reader 1 feeds retries and stored blocks with one word per request. A request
(read1_request, read1_slot, read1_index) is accepted in a cycle in which
reader 0 does not read the same group and no crossbar word for that slot is
held. The word arrives with its parity flag READ1_LATENCY cycles after the
accept, with no back-pressure, so the requester issues only as many requests
as it can take. read1_parity_error is set if any byte of the word has odd
parity. read1_stored tells stored-block reads from retry-feed reads, for fault
injection only.

Fault injection
---------------

Four faults can be planted for tests, each requested by a level input from
the register file. A request is taken once, and its taken output pulses for
one cycle. A new fault of the same kind is taken only after its request has
been low. The read faults flip the parity bit of byte 0 of the read word, and
the write fault flips bits 0 and 1 of byte 0 after parity is made, so the
parity stays even and only the compare or a CRC-32 check can find it. Table 7.1 lists the
faults.

.. table:: Table 7.1 Staging faults

   =====================  ==========================================================
   Request                Word that is corrupted
   =====================  ==========================================================
   fault_compare_parity   next word that reader 0 reads from slot fault_slot
   fault_retry_parity     next retry-feed word read from slot fault_slot
   fault_stored_parity    next stored-block word read from slot fault_slot
   fault_even_corruption  next word written to slot fault_slot
   =====================  ==========================================================

Reset
-----

The core reset clears the crossbar's holding registers, the reader state and
the fault requests taken so far. Words held in the crossbar are lost, and the
banks keep their contents. stage_ready and read1_accept stay low in reset and
in the first cycle after it, and the compressed FIFO likewise keeps
stream_half_free and result_read_accept low, so no transfer is accepted while
the logic behind a port is in reset.

Timing
------

Table 7.2 gives the fixed figures of staging in core cycles.

.. table:: Table 7.2 Staging timing

   ===================  ======  ==============================================================
   Figure               Cycles  Definition
   ===================  ======  ==============================================================
   COMPARE_LATENCY      2       out_valid to compare_valid
   STAGE_WRITE_LATENCY  6       cycle a stage word is taken to the first cycle a read sees it
   READ1_LATENCY        2       read1_accept to read1_valid
   crossbar wait        3       most cycles a held word waits for its grant
   ===================  ======  ==============================================================

Staging ports
-------------

Table 7.3 gives the ports of staging (module staging, instance stg). All are
on clk_core. Engine ports are packed arrays indexed by engine.

.. table:: Table 7.3 Staging ports

   ======================  ===  =====  =============================================================
   Signal                  Dir  Width  Description
   ======================  ===  =====  =============================================================
   clk                     in   1      core clock
   rst_n                   in   1      asynchronous reset, active low
   stage_valid             in   6      source word held, per engine (table 5.1)
   stage_entry             in   6x4    its slot
   stage_index             in   6x9    its word index in the slot
   stage_data              in   6x64   the word
   stage_ready             out  6      the word is taken in this cycle
   compare_start           in   1      grant, in the cycle of the decoder's start_valid
   compare_slot            in   4      slot of the granted job
   compare_length          in   13     job length n
   out_valid               in   1      decoder output bytes (table 6.4)
   out_enable              in   8      byte enables by lane
   out_data                in   64     output bytes by lane
   out_position            in   12     position of the first byte of the cycle
   out_last                in   1      end of the current job in the output stream
   compare_valid           out  1      compare result of the out_valid 2 cycles earlier
   compare_mismatch        out  1      an enabled byte differs, with compare_valid
   compare_parity_error    out  1      an enabled byte has odd parity, with compare_valid
   read1_request           in   1      reader 1 word request
   read1_slot              in   4      slot
   read1_index             in   9      word index in the slot
   read1_stored            in   1      the request is a stored-block read
   read1_accept            out  1      the request is taken in this cycle
   read1_valid             out  1      requested word, READ1_LATENCY cycles after the accept
   read1_data              out  64     the word, byte 0 in bits 7:0
   read1_parity_error      out  1      a byte of the word has odd parity, with read1_valid
   fault_slot              in   4      slot of the planted faults
   fault_compare_parity    in   1      request a parity fault on a compare read
   fault_retry_parity      in   1      request a parity fault on a retry-feed read
   fault_stored_parity     in   1      request a parity fault on a stored-block read
   fault_even_corruption   in   1      request a two-bit corruption of a written byte
   fault_taken             out  4      one-cycle pulse per fault, in the order above from bit 0
   ======================  ===  =====  =============================================================

Compressed FIFO
---------------

Each engine has a compressed FIFO (module compressed_fifo, instance
cfq[i].fifo) of 4 block RAMs used as a true dual-port memory of 1K by 72 bits.
Bits 63 to 0 hold a stream word and bits 71 to 64 are written as zero. The
memory is split into two halves of 512 words (4 KB), half h at addresses
h x 512 to h x 512 + 511, so one half can be read while the engine writes
the other.

A half belongs to a job from the job's start until the tracker releases
the half. The engine raises stream_start in the cycle it takes byte 0, and
the FIFO gives the job the half that belongs to no job, or half 0 when both
are free. stream_half_free is high while a half belongs to no job. Because
the engine starts a job while the job before still writes its stream, up to
two streams are open (started and not yet done). A flag on the current write
half alone would let a job start whose half still holds a stream waiting for
the decoder or for its record.

Port A takes the stream words of the oldest open stream, from word 0 of its
half, and, in the cycles without one, result reads. At the engine's done
event the FIFO reports that half on done_half in the same cycle and marks it
full. A half stays full until the tracker releases it, which it does when the
half's record has left or its stream is no longer needed, and it is free
again in the next cycle.

Port B is read by the decoder through the tracker's multiplexer. A read in
cycle t returns its word in cycle t + 1 (FIFO_READ_LATENCY), and the
multiplexer's register makes the decoder's STREAM_READ_LATENCY of 2. A result
read is accepted in a cycle without a stream write and its word follows one
cycle later. Table 7.4 gives the ports.

.. table:: Table 7.4 Compressed FIFO ports

   ======================  ===  =====  =============================================================
   Signal                  Dir  Width  Description
   ======================  ===  =====  =============================================================
   clk                     in   1      core clock
   rst_n                   in   1      asynchronous reset, active low
   stream_valid            in   1      engine stream word
   stream_data             in   64     the word, stream byte 0 in bits 7:0
   stream_half_free        out  1      a half belongs to no job, to the engine
   stream_start            in   1      the engine takes byte 0 of a job, which owns a half from
                                       this cycle
   done_valid              in   1      the engine's done event
   done_half               out  1      half that holds the finished stream, with done_valid
   half_release            in   2      free the half, one bit per half, one cycle
   decoder_read_enable     in   1      decoder stream read through the tracker
   decoder_read_half       in   1      half of the granted stream
   decoder_read_index      in   9      word index in the half
   decoder_read_data       out  64     word, one cycle after the read
   result_read_request     in   1      result assembly read
   result_read_half        in   1      half of the record's stream
   result_read_index       in   9      word index in the half
   result_read_accept      out  1      the read is taken in this cycle
   result_read_valid       out  1      word of the read accepted one cycle earlier
   result_read_data        out  64     the word
   half_full               out  2      status of each half
   ======================  ===  =====  =============================================================

A stream never passes 512 words, because the engine stops writing when its
byte count would pass the job length. The RTL asserts this, that a release
never names a half that is not full, that no job starts while
stream_half_free is low, and that no stream word or done event comes without
an open stream.
