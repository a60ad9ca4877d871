Frames
------

Every frame is an Ethernet II frame with EtherType 0x88B5 and a 16-byte
protocol header after the EtherType. The board answers the source address of
the last good frame it received, and takes frames addressed to its own
address (SYS_MAC, reset value 02:54:56:00:00:01) or to the broadcast address.
Frames with a bad FCS, another EtherType, a short header or an unknown type
are dropped and counted. Table 10.1 gives the header. Multi-byte fields are
big-endian, as in other network headers.

The receiver takes a frame after any number of 0x55 preamble bytes, none
included, followed by the start delimiter 0xD5. A preamble broken by any
other byte loses the frame without counting it.

A point-to-point gigabit link delivers frames in the order they were sent
and never duplicates one. The PHYs and the cable can lose a frame (a bad
FCS, a link loss, RXC stopping) or cut the frame on the line, and a
standard bridge between the two ends also keeps frames of one priority
between one pair of addresses in order. Frames can still arrive out of
order in two ways. A host that sends from more than one transmit queue can
put a later frame on the line first, and every frame that either end sends
again arrives after newer ones, as a stale copy. The rules below therefore
make no use of frame order, and the model check at the end of this section
lets any frame in flight overtake another.

.. table:: Table 10.1 Protocol header

   ======  ===========================  ===========================================
   Bytes   Host to board                Board to host
   ======  ===========================  ===========================================
   0       type                         type
   1       flags: bit 0 GAP, bit 1      flags: bit 0 LINK_EVENT
           ZLIB (JOB_CHUNK)
   2, 3    job sequence (JOB_CHUNK),    last job sequence accepted in full
           register sequence (REG_*)    (register sequence in REG_RESPONSE)
   4..7    result acknowledgement       result stream offset of the first
           offset                       payload byte (RESULT_DATA)
   8, 9    JOB_CHUNK: length in bits    credit limit (highest job sequence
           12:0, chunk index in 15:13   the host may send)
   10, 11  payload bytes; REG_*:        payload bytes; REG_RESPONSE: address
           register address
   12..15  JOB_CHUNK: job identifier;   REG_RESPONSE: read data; otherwise
           REG_WRITE: data              SYS_STATUS
   ======  ===========================  ===========================================

Table 10.2 gives the types.

.. table:: Table 10.2 Frame types

   ====  ============  =========  =================================================
   Type  Name          Direction  Payload
   ====  ============  =========  =================================================
   01    JOB_CHUNK     to board   1 to 1024 job bytes
   02    REG_READ      to board   none
   03    REG_WRITE     to board   none
   04    ACK           to board   none (acknowledgement and flags only)
   05    TRACE_READ    to board   none; bytes 8, 9 word count (1 to 256), bytes 12 to
                                  15 first trace word (bits 22:0)
   81    RESULT_DATA   to host    1 to 1484 bytes of the result stream
   82    REG_RESPONSE  to host    none; flags bits 3:2 give the status
   83    STATUS        to host    none
   84    TRACE_DATA    to host    4 to 1024 bytes of trace words; bytes 2, 3 the
                                  register sequence, bytes 12 to 15 the first word
   ====  ============  =========  =================================================

The payload follows the header, and the board ignores bytes between the end
of the payload and the FCS, so frames padded to the Ethernet minimum are
taken. A frame whose data and FCS hold fewer than 34 bytes has a short
header. A JOB_CHUNK frame shorter than its payload bytes is dropped as
short. The last good frame, for the reply address, is the last one that was
addressed to the board, had the protocol EtherType and a known type. Until
such a frame arrives the board sends to the broadcast address.

The board pads its own frames to 60 bytes before the FCS. In frames other
than RESULT_DATA, bytes 4 to 7 carry the next offset to send, and LINK_EVENT
is set in the first frame sent after the link comes up or RXC returns after
an rx reset. The rx domain's first release after the chip reset counts as RXC
returning, so two frames carry LINK_EVENT when a frame starts between that
release and the first link-up. Only one frame is chosen at a time, in the
order REG_RESPONSE, TRACE_DATA, RESULT_DATA, STATUS.

A STATUS frame is due when the last accepted sequence number or the credit
limit differs from the values in the last frame that carried them, when a
chunk was discarded as a duplicate or dropped, when the link came up or RXC
returned, or when no frame has started for the replay timeout. It is sent
only while no RESULT_DATA frame is ready.

Jobs
----

A job of n bytes with sequence number s is sent in ceil(n/1024) chunks, chunk k
holding bytes 1024k onward. Every chunk carries s, n, k and the job
identifier. The board passes the job to the core only when all of its chunks
have arrived in order with a good FCS and s is the next expected number (last
accepted plus one, modulo 2^16). A job at or below the last accepted number
(within 2^15 behind it) is discarded as a duplicate. A chunk out of order, with
a different s, n or identifier than the job being assembled, or for a number
beyond the next expected one, drops the partial job. The ZLIB flag of a
JOB_CHUNK gives the job's format (section 15), and a chunk whose flag differs
from that of the job being assembled is handled as one with a different
identifier. A job with n of 0 or
above 4096 is dropped and counted.

After a reset the last accepted number is 0 and the credit limit is 0, so
the first job has sequence number 1. A good JOB_CHUNK is handled in the order
of table 10.3, and every other host frame leaves the partial job alone.

.. table:: Table 10.3 Chunk handling

   ======================================  =================================================
   Chunk                                   Outcome
   ======================================  =================================================
   s at or up to 2^15 behind the last      discarded and counted as a duplicate, STATUS due,
   accepted number                         partial job kept
   s the next expected number, n from 1    chunk 0 starts the job afresh and drops a partial
   to 4096, k at most ceil(n/1024) - 1,    job, chunk k above 0 extends a partial job with the
   payload min(1024, n - 1024k) bytes,     same s, n and identifier whose next chunk is k,
   s at or below the credit limit          the last chunk accepts the job
   any other chunk                         partial job dropped, chunk counted as dropped,
                                           STATUS due
   ======================================  =================================================

A partial job is also dropped when the PHY link bit falls, when the rx
domain is reset, and when a frame with a bad FCS or a short payload had a
header naming chunk 0 of the next expected job while a partial job was held.
The last case arises because the payload is written into the job buffer
before the FCS is known, so such a frame has already overwritten the first
chunk of the partial job.

Every frame to the host carries the last job sequence number accepted in full
and the credit limit. The host sends a job only if its sequence number is at
or below the credit limit, and after a loss it resends from the number after
the last accepted one. A frame that arrives late can carry older numbers than
the host holds, so the host takes either number only when it is ahead of its
own (within 2^15) and ignores it otherwise.

The credit limit moves forward only when the host interface holds a free job
buffer for every credited job and the ring has room for a maximum-size record
(4,144 bytes, a zlib stored record of 4096 bytes) for every job that has been accepted or credited and whose
record has not reached the ring. It never moves back. The host interface has
two job buffers, so the credit limit is at most two ahead of the last
accepted number. Room in the ring is counted from the committed write
pointer to the oldest unacknowledged byte. Jobs held in the core when it is
reset will never produce a record, and their reservations are released at
the reset.

An accepted job stays in its buffer until its last word has been taken by
the core. A core reset during that transfer sends the job again in full
after the reset.

Results
-------

The ring holds the result stream, the concatenation of all records in the
order they reached the ring. Its bytes are numbered by a 32-bit offset that
wraps. RESULT_DATA frames carry consecutive stream bytes, packed across record
boundaries, with the offset of their first byte. A frame is sent when 1484
bytes are waiting, or when fewer are waiting and the ring writer has been idle
for 64 sys cycles.

Only bytes of whole records are waiting, and a RESULT_DATA frame starts only
when all its bytes have been read from the ring. Records are multiples of 8
bytes, so every RESULT_DATA frame carries a multiple of 4 bytes.

Ring words reach the transmitter through a 512-word prefetch FIFO. Its
empty and one-word flags are registered and derived from each other and a
compare on the held count, not from the next count, because the pop's route
can cross the host region (seed 2 of run bca1f23). The fetch then reaches
no flop through more than two LUT levels, where it reached the empty flag
through five (runs/link-fixes, commits ce1ec3f and 4b4f4ac).

Every host frame carries a result acknowledgement offset: the host holds every
stream byte before it. An acknowledgement between the oldest unacknowledged
byte and the furthest byte sent since the reset frees ring space up to it,
and any other value is ignored. The sender restarts from the oldest
unacknowledged byte when:

* the link comes up after a loss, or RXC returns after an rx reset;
* a host frame has the GAP flag set (the host saw an offset other than the
  next one it expected);
* an acknowledgement passes the next byte to send (the host holds bytes sent
  before a restart);
* unacknowledged bytes have been outstanding for the replay timeout
  (SYS_REPLAY_TIMEOUT, reset value 125,000 sys cycles, 1 ms) with no
  acknowledgement progress.

The host discards stream bytes below its expected offset. It answers every
RESULT_DATA frame, a repeated one too, with a frame that carries its
acknowledgement offset (an ACK when it has nothing else to send). A host
that answers only frames that move its offset can lose its last
acknowledgement for good, and the board then sends the same bytes again
after every replay timeout.

The next byte to send is the offset after the last RESULT_DATA frame
started, and the furthest byte sent is the greatest such offset since the
reset, compared modulo 2^32 from the oldest unacknowledged byte. A restart
sets the next byte to send to the oldest unacknowledged byte rounded down to
a multiple of 4, and leaves the furthest byte sent. A restart waits
for the frame on the line to end. The replay timeout counts sys cycles while
the oldest unacknowledged byte and the next byte to send differ, and starts
again at every acknowledgement progress and every restart. The link state is
the link bit of the PHY's basic status register, read over MDIO with
125,000 sys cycles from the end of one read to the start of the next.
A read takes 65 MDC periods (4,160 sys cycles), and the
state is taken in the cycle after its last bit.

The host interface drives the link state on its link_up output, which lights
LED 1 on the board. link_up follows a change of the PHY's link bit within
one poll interval and two reads (133,320 sys cycles, 1.07 ms), and changes
only to the PHY's present state. The link-up and RXC-return events reach the
transmitter through a register, so the restart and the LINK_EVENT flag are
pending from the second sys cycle after the event.

Registers
---------

REG_READ and REG_WRITE carry a register sequence number. The board answers
each with a REG_RESPONSE that carries the same number, the address, the read
data and a status: 0 OK, 1 DOMAIN_RESET (the register's domain is in reset),
2 BAD_ADDRESS. A request with the same sequence number as the last one
executed is not executed again, and its stored response is sent again.

Addresses 0x0000 to 0x0FFF hold the sys registers and addresses 0x1000 to
0x1FFF the core register file, at word address bits 11:0. A sys address
without a register in table 3.3 of Interfaces (0x0014 to 0x0FFF) answers
BAD_ADDRESS with read data 0. Any other address, and a core address the
register file rejects, answers BAD_ADDRESS. A core access while the core is
in reset answers DOMAIN_RESET without reaching the
core, and so does one that is pending when the core enters reset. A request
that arrives while an earlier one is still executing or its response has not
yet been sent is dropped, and the host's repeat then finds the stored
response. Writes to read-only sys registers are ignored and answer OK.

Trace read
----------

TRACE_READ reads up to 256 consecutive words of the trace region in one
round trip, which the register window (TRACE_ADDRESS and TRACE_DATA) takes
one word at a time. It carries a register sequence number and follows the
rules of register requests: it is dropped while an earlier request is
executing or its response has not been sent, and a request with the sequence
number of the last one executed is not executed again. Its stored response
is then sent again with the same words. The board answers with one
TRACE_DATA frame that carries the sequence number, the first word in bytes
12 to 15, the payload length in bytes 10 and 11 and the words in region
order, each least significant byte first, so the payload holds the trace
bytes as they lie in the SDRAM. Word addresses wrap at 2^23 words, the end
of the board's region. Words at or above TRACE_WRITE hold whatever the SDRAM
held. TRACE_ADDRESS is not changed.

REG_READ, REG_WRITE and TRACE_READ share one register sequence and one stored
response, so a repeat is answered with the frame of the request that was
executed under its number, whatever its own type. A TRACE_DATA frame carries
only LINK_EVENT in its flags, and bytes 12 to 15 hold bits 22:0 of the first
word with the upper bits zero. A TRACE_READ with a word count of 0 or above
256 is dropped and counted in DROPPED_FRAMES, as a frame of unknown type is,
and leaves the sequence and the stored response alone.

The board reads the words into a buffer of 256 words with SDRAM commands of
up to 64 words, each ending at a 64-word boundary so that none crosses a row.
A read of 256 words from a multiple of 64 therefore takes four commands, and
one from any other word five. A TRACE_READ that arrives while the TRACE_DATA
frame of the stored response is still on the line is executed, and its
first command waits until that frame has ended.

Table 10.4 gives the round trips measured on an idle line in the chip
testbench (test trace_read), from the first preamble byte of the request to
the last FCS byte of the answer. Both requests are 72 bytes on the line, a
REG_RESPONSE is 72 and a TRACE_DATA frame of 256 words 1,066. The rest is the
board's own time, most of it the four SDRAM commands.

.. table:: Table 10.4 Trace read round trips

   ===================  =========  ==============  ===========  ================
   Request              Words      Round trip      Board time   Per word
   ===================  =========  ==============  ===========  ================
   TRACE_READ           256        11,658 ns       2,554 ns     45.5 ns
   REG_READ TRACE_DATA  1          1,481 ns        329 ns       1,481 ns
   ===================  =========  ==============  ===========  ================

Section 16 gives the read-back time of a full window from these figures
(table 16.6).

Model check
-----------

The job and result rules of this section are model-checked in Murphi (make
model, outside CI) by three models, as table 10.5 gives them. The first
takes both directions with one frame in flight each way, delivered in order,
so it is the one in which credits wait for ring room that acknowledgements
free. The other two each take one direction with two frames in flight each
way, and any frame in flight can be delivered before the other or lost. A
frame that either end sends again can therefore arrive behind newer frames,
and a lost frame can be followed by frames sent after it. The link never
duplicates a frame in these two models, because Ethernet does not, and
duplicates come only from resends. The in-order model can repeat a frame.
A frame that overtakes two or more others is not covered, nor is reordering
in a model that holds both directions. Sequence numbers run modulo 8 from a last
accepted number of 6, so the numbers of a run wrap.

.. table:: Table 10.5 Link models

   ============  ===========  ==========================  ==========================================
   Model         In flight    Sizes                       Left out
   ============  ===========  ==========================  ==========================================
   link          1 each way,  3 jobs of 2 chunks, 2 job   reordering, more than one frame in flight
                 in order,    buffers, ring of 4 units,
                 may repeat   records of 1 or 2 units or
                              aborted, one link loss
   link_jobs     2 each way,  4 jobs of 3 chunks, 2 job   acknowledgements and results, ring room
                 any order    buffers, one link loss      (a credit may wait for it at any time)
   link_results  2 each way,  3 records of 1 or 2 units,  the job direction and the job buffers (a
                 any order    ring of 4 units, frames of  credited job may enter the core at any
                              1 or 2 units                time), aborted records, the link loss
   ============  ===========  ==========================  ==========================================

A unit stands for part of a record, and a record of 2 units is a maximum
record, so the ring of 4 units holds the reservations of two jobs. Every model
leaves out register frames, offset wrap at 2^32, the 64-cycle idle rule and
the 1484-byte frame size, the rounding of the restart offset to 4 bytes, and
a core reset. The replay timeout, the STATUS timer and the host's job timeout
may fire at any time while they are allowed. A chunk 0 of the next expected
job that arrives with a bad FCS drops the partial job (link_jobs).

The models check that every job is accepted once and in sequence order and
reaches the core in that order, that the credit limit never passes the free
job buffers, that every unit reaches the host once, in ring order and with
the data written, that no record is written over an unacknowledged unit and
every unacknowledged unit is still held in the ring, and that neither end
receives an acknowledgement of a unit never sent or a number never given.
Every model also stops on a state with no enabled rule, but the timers leave
a rule enabled in nearly every state, so a deadlock shows as a failure of
the liveness property. That property requires a path from every reachable
state on which every job reaches the core and every record reaches the host.
Because a timer may fire at any time, the models cannot show a timer that
always fires too early, such as a replay timeout shorter than the line time
of the bytes that the host holds beyond the oldest unacknowledged one after
a restart. The chip test ack_after_restart makes that case.

No model found a fault in the board's rules as stated. Table 10.6 gives the
faults planted in the models, each caught, and the chip test that makes the
same case on the chip.

.. table:: Table 10.6 Planted faults of the link models

   ===================================  ============  =========================================  ===============
   Fault                                Model         Caught as                                  Chip test
   ===================================  ============  =========================================  ===============
   a job whose number skips one taken   link_jobs     job accepted out of order, after the       job_overtake
   as the next expected                               chunks of the job before it are lost or
                                                      overtaken
   an acknowledgement below the         link_results  an unacknowledged unit no longer held in   stale_ack
   acknowledged offset taken                          the ring, after an earlier
                                                      acknowledgement arrives behind a later
                                                      one
   the restart one unit past the        link_results  liveness: a unit that is lost or           result_overtake
   oldest unacknowledged one                          overtaken never reaches the host
   a host that acknowledges only        link_results  liveness: after a lost last ACK the        lost_ack
   frames that move its offset                        board repeats its last units for ever
   ===================================  ============  =========================================  ===============

The second fault shows why an acknowledgement is compared modulo 2^32 with
both the oldest unacknowledged byte and the furthest byte sent. A stale one
would move the pointer back over ring words that already hold newer records.
Only a channel that reorders gives that case, because the host's offsets
never fall. Reordering also has a cost that the rules accept. A chunk of job
s+1 that arrives before the last chunk of job s is beyond the next expected
number, so it drops the partial job s, and the host sends both again. A
RESULT_DATA frame that arrives before the one ahead of it is discarded and
raises GAP, and the board sends again from the oldest unacknowledged byte.
