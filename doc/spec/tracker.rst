Entries
-------

The tracker keeps 16 entries in flip-flops. Entry i owns staging slot i. An
entry is allocated when an engine starts a first attempt, and freed by
record_done after the last word of the job's record has left the result port
(Records below). A retry keeps its entry. Each entry holds the
state, host job identifier, length, current and first engine, FIFO half,
attempt, stream bytes, expanded flag, CRC-32 of the first attempt, the codes
of the failed attempts, the decode cycles and the record kind.

One entry is allocated per cycle, the lowest free entry to the lowest-numbered
requesting engine, with start_grant and start_entry combinational from
start_request. A second engine requesting in the same cycle is granted in a
later cycle and counts the wait as engine stall.

Table 8.1 gives the entry states.

.. table:: Table 8.1 Entry states

   ========  ===================================================================
   State     Meaning
   ========  ===================================================================
   FREE      not in use
   RUN       an attempt is loaded or running on engine
   WAIT      stream finished, waiting for the decoder grant
   DECODE    granted, waiting for the verdict
   RETRY     first attempt failed, waiting in the retry queue
   RESOLVED  outcome fixed at the done event, waiting for the record queue
   RECORD    in the record queue or being sent
   ========  ===================================================================

Events
------

Engine done events are held in two places per engine and passed to the
entries one per cycle on a done bus, oldest first, with events of the same
cycle taken by engine number. A picked place is cleared from the age order of
every other place, so an event written into it is younger than all events
still held.

Two places are needed because an engine can post done events 2 cycles apart
(the coder's output queue passes no word in the cycle of a job end). A long
job followed by a one-byte job does this, and the second event then comes
while the first still waits behind up to five events of other engines. In the
core testbench six jobs ending in one cycle with one-byte jobs behind them
(scenario done_burst) brought a second event 3 cycles before its engine's
first was picked, and a single register per engine lost it. A third event
cannot come while two are held. Every job owns a compressed FIFO half from its
start, an engine has two, and a half is released at its job's done bus write
at the earliest, so an engine's third job starts only after its first event
has left. An event therefore waits behind at most 11 others (two of each
other engine and the first of its own engine), and the RTL asserts that no
event is written into a place that stays held. The bus selects the entry named by the engine's
done_entry, because the next job on the same engine can already be running
when the bus arrives. The RTL asserts that the entry is in RUN on that engine
and that done_retry matches its attempt. The done bus arrives two cycles after
done_valid, and the FIFO half is taken from the FIFO's done_half.

A verdict finds its entry by an associative match on engine and compressed
FIFO half across all 16 entries in DECODE. The decoder takes its next grant
before the previous job's verdict, so the engine and half of each grant are
held in a queue of two in grant order, and a verdict takes the oldest. The
tracker resolves a verdict 3 cycles after verdict_valid. The verdict comes in
the cycle of the compare result of the job's last bytes, so the compare
results (compare_valid with compare_mismatch or compare_parity_error) seen
after the previous verdict cycle up to and including this verdict's cycle
belong to the job, and are held with the verdict until it resolves. The next
job's first compare comes L_AC cycles after its grant, and its grant comes
after the previous job's end cycle, so the two never mix.

Table 8.2 gives the outcome of each event. A failing code is the decoder's
code, or MISMATCH (10) when the compare found a difference and the decoder
either accepted the stream or failed it with ADLER (0F). ADLER is kept only
when the output equals staging, because a zlib output that differs also
fails its Adler-32 check (section 15). The forced mismatch counts as a
compare difference.

.. table:: Table 8.2 Event outcomes

   ================================================  =============================================
   Event                                             Outcome
   ================================================  =============================================
   done, first attempt, expanded                     stored record, flags expanded
   done, first attempt                               WAIT, CRC-32 kept
   done, retry with a parity error in its feed       error record, code 20
   done, retry with a CRC-32 other than the first's  error record, code 21
   done, retry, expanded                             stored record, flags retried and expanded
   done, retry                                       WAIT
   verdict with a compare parity error               error record, code 20, no retry
   verdict passes                                    Deflate record
   verdict fails, first attempt                      RETRY, first code kept
   verdict fails, retry                              stored record, flags retried and fallback
   ================================================  =============================================

A FIFO half is released when the finished stream is no longer needed: at the
done event of an expanded or rejected attempt, at a failing verdict, or when
a Deflate record has left the result port.

An engine starts its next job while the previous job still writes its
stream. Each job owns its compressed FIFO half from its start, and the engine
starts a job only while a half belongs to no job (stream_half_free of table
7.4), so a release is what lets a waiting engine start.

Retries
-------

The retry queue holds failed entries in the order of their verdicts. The
oldest failure takes the next free input half of any engine other than the one
that failed and whose retry_ready is high, lowest engine number first, ahead of a job from the job port. The
dispatcher loads it with load_retry and feeds its words from staging reader 1.
It is loaded in the first cycle in which the dispatcher is idle and such an
engine exists, so a retry that an engine can take waits only for the load in
progress (its words from the job port or from reader 1, then one settle
cycle).
A parity error on any fed word marks the entry, and its done event then ends
the job with an error record. The engine starts a loaded retry before its own
loaded first attempt.

The dispatcher loads a first attempt only into an engine that holds no first
attempt waiting for an entry. An engine that has stopped for want of an entry
therefore always keeps a free half, and every retry in the queue finds an
engine, so the tracker cannot deadlock with all 16 entries waiting for
retries. This holds only if such an engine keeps load_ready high and takes
the retry into its free half. An engine that refuses every load while a job
waits to start deadlocks once every entry holds a failed job and every engine
a first attempt.

Staging reader 1 may serve a retry feed and a stored block in either order.

Arbiter
-------

The arbiter grants finished streams to the decoder oldest first, by the order
of their done events on the done bus, and only while the decoder's ready is
high. A grant is registered, so start_valid and compare_start come in the
cycle after the decision, and no decision is made in a cycle with start_valid
high. Expanded and rejected attempts are never granted. The decoder's stream
reads go to the FIFO half of the granted entry and the word is registered in
the tracker on its way back, which makes STREAM_READ_LATENCY 2.

Records
-------

Records leave in the order in which their outcome was fixed: verdicts in
verdict order, and outcomes fixed at a done event in done order. A verdict
and a done-time outcome in the same cycle are queued verdict first.

The placer can put the tracker and result assembly far apart (the worst core
path of seed 3 in runs/full-d28cb2c ran from one to the other with 15.02 ns
of routing), so the record handshake is registered on both sides. The
tracker offers the head of its record queue from registers (record_valid and
the header fields), and result assembly returns record_done from a register. Result assembly takes an offer in a
cycle in which it is idle and record_done is low. Table 8.3 gives the cycles
of the handshake, counted from the cycle in which an outcome is queued and
from the cycle in which the record's last word is taken on the result port.

.. table:: Table 8.3 Record handshake

   ==================================================  ===============
   Step                                                Cycle
   ==================================================  ===============
   outcome queued, no record offered                   c
   record_valid and the fields offered                 c + 2
   header word 0 offered on the result port            c + 4
   last word of the record taken                       p
   record_done, one cycle                              p + 2
   entry FREE, next queued record offered              p + 3
   half_release of a Deflate record's FIFO half        p + 3
   next record's header word 0 on the result port      p + 5
   ==================================================  ===============

A record that follows another therefore leaves at least 4 idle cycles on the
result port, against 3 before the handshake was registered, and an entry and
a Deflate record's FIFO half are held 1 cycle longer. The control bench
checks the gap of 4 cycles and result assembly asserts the 2 cycles from the
last word to record_done. The offer is loaded in the cycle after the outcome
is queued, because the entry's fields are written in the queueing cycle. On
record_done the next queued record is loaded in the same cycle as the pop.
Both registers lie after the verdict, so L_AC and the end and verdict cycles
of every job are unchanged.

Result assembly sends the header of table 9.1 from the entry, then the
payload. A Deflate payload is read from the FIFO half. A stored payload is
read from the staging slot through reader 1, the CRC-32 is recomputed over
the n source bytes, and each parity flag is kept. If either check fails, the
record's final word carries res_abort and the job's error record follows at
once. In records of types 02, 03 and 05 the engine field gives the first
attempt's engine, whose CRC-32 the header carries.

Faults
------

The register file arms six faults for tests. The stream flip inverts one bit
of one stream word of the next granted attempt on its way to the decoder. The
forced mismatch makes the next first attempt to get a verdict fail with code
10. The four staging faults are aimed at the slot of the next operation of
their kind: a grant for the compare parity fault, a retry feed, a stored
record and an entry allocation for the write corruption. Only one staging
fault should be armed at a time, because staging has one fault slot.

Core hierarchy
--------------

The core top level is verify_core. Its instances are named as follows, so
that testbenches and timing reports can refer to them: engines in the
generate block eng[i] as instance engine, compressed FIFOs in cfq[i] as
instance fifo, the decoder dec, staging stg, the tracker and arbiter trk, the
dispatcher dsp, result assembly res, the reader 1 share rd1, the staging fault
aiming flt and the register file csr.

Host status query
-----------------

The host can ask for a job by its identifier through the register file. The
identifier is matched against all 16 entries in use, and the lowest matching
entry's number, state, engine and attempt are registered for the read.

Tracker ports
-------------

Table 8.4 gives the tracker's ports (module tracker, instance trk). All are
on clk_core. Engine ports are packed arrays indexed by engine.

.. table:: Table 8.4 Tracker ports

   ==========================  ===  =====  ========================================================
   Signal                      Dir  Width  Description
   ==========================  ===  =====  ========================================================
   start_request               in   6      engines (table 5.1)
   start_job_id                in   6x32   engines
   start_length                in   6x13   engines
   start_grant                 out  6      one engine per cycle
   start_entry                 out  4      the allocated entry, shared
   done_valid                  in   6      engines
   done_retry                  in   6      engines
   done_entry                  in   6x4    engines
   done_bytes                  in   6x13   engines
   done_expanded               in   6      engines
   done_crc                    in   6x32   engines
   done_half                   in   6      compressed FIFOs (table 7.4)
   half_release                out  6x2    FIFO release pulses
   stream_read_enable          out  6      decoder read, to the granted engine's FIFO
   stream_read_half            out  1      half of the granted stream
   stream_read_index           out  9      word index
   stream_read_data            in   6x64   FIFO words, one cycle after the read
   decoder_ready               in   1      decoder (table 6.4)
   decoder_start_valid         out  1      grant
   decoder_start_length        out  13     job length
   decoder_start_stream_bytes  out  13     stream bytes
   decoder_read_enable         in   1      decoder stream read
   decoder_read_index          in   9      decoder stream read
   decoder_read_data           out  64     word, two cycles after the read
   verdict_valid               in   1      decoder
   verdict_code                in   8      decoder
   verdict_cycles              in   13     decoder
   compare_start               out  1      grant, with start_valid (table 7.3)
   compare_slot                out  4      granted entry
   compare_length              out  13     job length
   compare_valid               in   1      staging compare result
   compare_mismatch            in   1      staging compare result
   compare_parity_error        in   1      staging compare result
   retry_valid                 out  1      a retry waits, to the dispatcher
   retry_entry                 out  4      oldest failed entry
   retry_failed_engine         out  3      engine that must not take it
   retry_length                out  13     job length
   retry_job_id                out  32     job identifier
   retry_accept                in   1      the retry is loaded in this cycle
   retry_engine                in   3      engine that takes it
   retry_parity_error          in   1      parity error on a fed word
   retry_parity_entry          in   4      its entry
   record_valid                out  1      record queue head offered, registered (table 8.3)
   record_entry ... cycles     out         header fields of the head entry, registered
   record_done                 in   1      the head record has been read out, registered
   fault_stream_flip           in   1      arm a stream bit flip
   fault_stream_word           in   9      word of the flip
   fault_stream_bit            in   6      bit of the flip
   fault_stream_taken          out  1      the flip was aimed at a grant
   fault_mismatch              in   1      arm a forced mismatch
   fault_mismatch_taken        out  1      the mismatch was applied
   query_job_id                in   32     identifier to look up
   query_found ... retried     out         registered answer of the lookup
   trace_*                     out         trace taps (Interfaces, table 2.4)
   entries_used                out  5      entries not FREE, registered
   ==========================  ===  =====  ========================================================

Event timing
------------

Table 8.5 gives the cycles between the events that write the entry table
and the events that read it. The RTL column comes from the RTL and from the
core testbench's --verbose traces of lengths, faults, long_end, result_stall
and retry_load (seed 1, commit 9fd63d7), with the record offer of table 8.3,
which came later and moved one row by a cycle. The shortest record was
measured by a probe on the control testbench (runs/model-murphi). A gap runs
from the cycle of the first event to the first cycle in which the second can
act on it. The model column gives the same gap in the tracker model (section
Model check).

.. table:: Table 8.5 Event gaps

   ===============================================  ==============================  ====================
   Gap                                              RTL, cycles                     Model, cycles
   ===============================================  ==============================  ====================
   start_request to start_grant and entry write     0                               0
   last byte to done_valid                          14 to 17                        next row
   done_valid to the done bus write                 2, plus 1 for each older event  next row
                                                    held, up to 11
   last byte to the done bus write                  16 to 24                        1 to 4, one a cycle
   done bus write to a grant decision               1 or more                       1 or more
   grant decision to the next one                   2 or more                       2 or more
   grant decision to verdict_valid                  27 plus the decode cycles, 28   row after next
                                                    for a failing code
   verdict_valid to the resolve                     3                               next row
   grant decision to the resolve                    30 or 31 plus the decode        1 or more, open
                                                    cycles
   resolve to retry_valid and record_valid          1                               1
   done-time outcome to its record push             2, more behind verdict pushes   the same
   record push to record_valid                      2 (table 8.3)                   2
   record_valid to record_done                      7 or more, open with stalls     7 or more, open
   record_done to the entry's next allocation       1                               1
   release decision to stream_half_free             2                               2
   job accepted to the job loaded                   a word a cycle at best, open    1 or more, open
                                                    with gaps at the job port
   retry_accept to the retry loaded                 a word a cycle at best, open    1 or more, open
                                                    while reader 1 serves a stored
                                                    block
   parity error on a fed word to the entry's flag   1, so the last word's in the    0 after the feed
                                                    cycle the retry is loaded
   retry loaded to its done bus write               17 or more                      4 or more
   ===============================================  ==============================  ====================

A job in the model takes 3 cycles, so its done bus write lands before the
engine's next job starts, while that job runs or after its last byte. These
are the orders that the RTL allows, because a job takes 1 to 4096 cycles
against 16 to 24 on the done path, and the two FIFO halves stop a third job
from starting before the first done event. The gaps that the RTL leaves open
(decode time, result port stalls, job port gaps and reader 1 sharing) are
open in the model. Every other gap of three cycles or less keeps its RTL
figure, except that a verdict may resolve in the cycle after its grant and a
loaded job starts in the next cycle, which only adds orders. The model
registers the record offer as the RTL does. The head of the record queue is
loaded into the offer in the cycle after its push and taken in the next
cycle while result assembly is idle, and in the cycle of record_done the
offer moves to the next queued record, which is taken one cycle later. An
outside event can therefore fall between a record's push and its start. A
record ends 7 cycles after result assembly takes it at the earliest, in the
model as in the RTL. The shortest record is an error record, whose four
header words leave in the 2nd to 5th cycles after the take with res_ready
high, and record_done follows its last word by two cycles. Later ends are
open in the model, as result port stalls and payload words make them in the
RTL. The source of the record, its stream or slot, must stay owned in every
cycle that the record is out.

The poisoned flag is written in the cycle the retry is marked loaded, at
least 17 cycles before its done event reads the entry, and the tracker also
takes a parity error of the same cycle. The model found no order of events
in which a done event, a verdict or an allocation reads the tables before
the write it depends on.

Model check
-----------

The rules of this section are model-checked in Murphi (make model, outside
CI) on 3 engines, 2 entries and 5 jobs with the gaps of table 8.5. Each
cycle takes up to two events from outside the tracker: one done event on the
done bus with its outcome (a stream, an expanded attempt or, for a retry, a
CRC-32 other than the first attempt's), and one of a job at the job port, a
grant that the decoder takes, a verdict (pass, fail or a compare parity
error), the end of a load into an engine (for a retry, with or without a
parity error on its feed) and the end of the record at the result port (for a stored block, with or without a
failed parity or CRC-32 check). The tracker's own steps follow from the state
at the start of the cycle.

The model checks that entries, slots, input halves and FIFO halves are owned
by one job at a time, and that every record is read from its own job's
stream or slot before their release and is sent once. A record is an error
record exactly when its job met a parity error or a CRC-32 difference, and
such a job is never queued for a retry. Grants go oldest first and retries
oldest failure first, and done events and verdicts each find exactly one
entry. The record taken by result assembly is the head of the record queue.
Every entry and half is free once all records have left. A waiting
retry is loaded in the first cycle in which no load runs and an engine other
than the failed one has retry_ready. Finally, no state is left that no cycle
changes. Seven planted faults each stop the check with their own error,
among them a dispatcher that loads a job ahead of a pending retry, which
only delays the retry and is caught by the retry rule above
(runs/model-murphi).

At 3 entries and 6 jobs, with one outside event a cycle, the check had
explored over 13 million states in 600 seconds without finishing
(runs/model-murphi), so the model is cut to 2 entries and 5 jobs, the fewest
at which every entry can hold a failed job while every engine holds a first
attempt. It leaves out a third entry and a sixth job, two events from
outside the tracker in one cycle other than a done event beside one other
event, the dispatcher's settle cycle, a retry that expands, the staging
crossbar and spare register, and livelock, since a retry can wait without
bound while verdicts, loads and records are open-ended.
