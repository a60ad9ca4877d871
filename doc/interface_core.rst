Core ports
----------

The core (module verify_core) runs on clk_core. All its ports are on clk_core
except the register port, which is on the csr_clk edges described below. The
core is held in reset by rst_core_n, asserted asynchronously and released
synchronously to clk_core. Each core unit takes it through a registered
stage of its own, so every unit enters reset with rst_core_n and leaves it at
the end of the first cycle after rst_core_n rises. No port accepts a transfer
while rst_core_n is low or in that first cycle. Table 2.1 lists the ports.

.. table:: Table 2.1 Core ports

   =======================  ===  =====  ==============================================================
   Signal                   Dir  Width  Description
   =======================  ===  =====  ==============================================================
   clk_core                 in   1      core clock, 50 MHz
   rst_core_n               in   1      core reset, active low, followed by the units a cycle later
   job_valid                in   1      job word offered
   job_ready                out  1      job word taken in this cycle
   job_data                 in   64     header word, then the data words
   res_valid                out  1      result word offered
   res_ready                in   1      result word taken in this cycle
   res_data                 out  64     result word, byte 0 in bits 7:0
   res_last                 out  1      final word of a record
   res_abort                out  1      with res_last, the record is void
   csr_phase                out  1      high in core cycles that end with a csr_clk edge
   csr_request              in   1      register access requested
   csr_write                in   1      the access is a write
   csr_address              in   8      byte address, a multiple of 4
   csr_write_data           in   32     write data
   csr_ack                  out  1      access done
   csr_error                out  1      with csr_ack, the address or access is refused
   csr_read_data            out  32     with csr_ack, read data
   trace_grant_*            out         grant event (table 2.4)
   trace_complete_*         out         completion event (table 2.4)
   trace_retry_*            out         retry event (table 2.4)
   entries_used             out  5      tracker entries not FREE in the previous cycle
   core_busy                out  1      entries in use or a result word offered
   =======================  ===  =====  ==============================================================

Job port
--------

A job is a header word followed by ceil(n/8) data words, each taken in a
cycle with job_valid and job_ready high. The header holds the length n in
bits 12:0, the host job identifier in bits 47:16 and the format bit ZLIB in
bit 48 (0 raw Deflate, 1 zlib, section 15 of the specification). The other
header bits are ignored. Data word k holds bytes 8k to 8k+7 with byte 8k in bits 7:0, and the
bytes after the job's end in its last word are ignored. The host interface
must refuse a job with n outside 1 to 4096, and the core asserts that it never
receives one. job_ready depends on job_valid in the header cycle, so the
sender must not wait for job_ready before raising job_valid. At most one word
is taken per cycle, and a job of n bytes holds the port for ceil(n/8) + 2
cycles at full rate. After a reset, job_ready stays low in the first two
cycles after rst_core_n rises, and a header can be taken from the third.

Result port
-----------

The records of section 9 of the specification leave in the order in which
the tracker fixed their outcomes (section 8 of the specification), one word
per cycle with res_valid and res_ready high. res_valid stays high until the word is taken.
Between a record that left whole and the next record, res_valid is low for
at least 4 cycles, which the registered handshake between the tracker and
result assembly sets (table 8.3 of the specification).
A record whose final word carries res_abort is void, and the same job's error
record follows it at once. Only stored records (types 02 and 05) can be
aborted. A zlib job's record has type 04 (zlib stream) or 05 (zlib stored
block), or 03 when it is an error record, and every other header field is
laid out as for a raw job.

Register port
-------------

The register file runs on csr_clk, which has a rising edge at the end of
every core cycle with csr_phase high. csr_phase is low in reset and first
rises in the third cycle after rst_core_n rises. The bridge outside the core changes
csr_request, csr_write, csr_address and csr_write_data only in the core cycle
after a csr_clk edge, and samples csr_ack, csr_error and csr_read_data at the
end of a core cycle with csr_phase high. The access is a four-phase
handshake:

1. The bridge raises csr_request with the other inputs.
2. At the next csr_clk edge the access is made, and csr_ack rises with
   csr_error and csr_read_data.
3. The bridge lowers csr_request.
4. At the next csr_clk edge csr_ack falls, and a new access can start.

An access to an undefined address, or a write to a read-only register, has no
effect and ends with csr_error high. Table 2.2 gives the registers. Counters are
32 bits wide, count up from zero at reset and wrap.

.. table:: Table 2.2 Core registers

   =======  ===================  ====  ==========================================================
   Address  Name                 Type  Contents
   =======  ===================  ====  ==========================================================
   0x00     CORE_ID              RO    0x54560001
   0x04     CORE_STATUS          RO    bits 4:0 entries in use, bit 8 busy, bit 9 retry waiting,
                                       bit 10 decoder busy
   0x08     JOBS_IN              RO    job headers taken on the job port
   0x0C     RECORDS_OUT          RO    records that left whole (res_last without res_abort)
   0x10     RETRIES              RO    retries loaded on an engine
   0x14     STORED               RO    stored records queued
   0x18     ERRORS               RO    error records queued by the tracker
   0x1C     ENGINE_STALLS        RO    engine stall cycles, summed over the six engines
   0x20     DECODER_BUSY         RO    core cycles with decoder ready low
   0x24     FAULT_ARM            RW    armed faults (table 2.3)
   0x28     FAULT_STREAM         RW    bits 8:0 stream word, bits 21:16 bit of the stream flip
   0x2C     JOB_QUERY            RW    host job identifier to look up
   0x30     JOB_STATUS           RO    bit 31 found, bits 3:0 entry, bits 6:4 state (FREE 0 to
                                       RECORD 6 in the order of table 8.1 of the specification),
                                       bits 10:8 engine, bit 11 retried
   0x34     FAULT_ENGINE         RW    bits 2:0 engine whose slice takes the ADLER fault
   =======  ===================  ====  ==========================================================

JOB_STATUS answers for the lowest entry in use whose job identifier equals
JOB_QUERY, as it was at most one csr_clk cycle before the read. The engine is
the engine of the current attempt.

STORED and ERRORS count outcomes fixed by the tracker. An error record that
follows an aborted stored record is not counted in ERRORS.

Fault injection
---------------

Writing FAULT_ARM sets the written one bits, and writing bit 31 clears every
bit. A bit reads one while its fault is armed and clears by itself when the
fault has been applied, so a test can wait for the bit to fall before it arms
the next fault. Table 2.3 gives the faults. Only one of bits 0 to 3 should be
armed at a time.

.. table:: Table 2.3 Faults

   ===  ======================  =================================================================
   Bit  Fault                   Effect
   ===  ======================  =================================================================
   0    COMPARE_PARITY          parity error on the first compare read of the next granted
                                attempt, with no effect when that attempt fails before its
                                first byte is compared
   1    RETRY_PARITY            parity error on a word of the next retry feed
   2    STORED_PARITY           parity error on a word of the next stored record
   3    EVEN_CORRUPTION         two bits flipped in a staging word of the next allocated entry
   4    STREAM_FLIP             bit FAULT_STREAM of the next granted stream is inverted, and a
                                flip aimed past the stream's last byte is spent at the grant
                                with no effect
   5    MISMATCH                the next first attempt to get a verdict fails with code 10
   6    ADLER                   bit 0 of the Adler-32 trailer is inverted in the next zlib first
                                attempt packed by engine FAULT_ENGINE
   ===  ======================  =================================================================

A compare parity error ends the job with an error record (code 20). A retry
or stored-block parity error gives an error record or an aborted stored
record followed by one. An even corruption makes the first attempt's compare
fail, and the retry, fed from the corrupted slot, then ends with code 21. A
stream flip fails whichever attempt is granted next, which gives a retry on a
first attempt and a stored block on a retry, unless the flipped stream still
decodes to the job's bytes with no decoder error. A flip in a zlib stream
that the decoder inflates to other bytes fails its Adler-32 check too, and
the attempt fails with code 10. An ADLER fault makes the decoder fail that
attempt with code 0F, and the retry on another engine computes its own sum,
so the job's record is the retry's zlib stream. Armed with MISMATCH on the
same attempt, it gives code 10. An expanded zlib job is stored without a
decode and its record is not changed by the fault. The fault waits until a
zlib first attempt ends on its engine, and a raw job or a retry there leaves
it armed.

Trace taps
----------

The trace taps are driven by flip-flops and never wait for trace capture.
Each event is valid for one cycle. A grant is reported in the cycle of the
decoder's start_valid, a retry in the cycle of its load_valid to the engine, and a
completion two cycles after its outcome is queued. Table 2.4 gives the fields.

.. table:: Table 2.4 Trace taps

   ========================  =====  ===============================================================
   Signal                    Width  Description
   ========================  =====  ===============================================================
   trace_grant_valid         1      a stream was granted to the decoder
   trace_grant_entry         4      tracker entry
   trace_grant_engine        3      engine of the granted attempt
   trace_grant_job_id        32     host job identifier
   trace_grant_sequence      16     grant count before this grant, wraps
   trace_complete_valid      1      a job's outcome was queued for its record
   trace_complete_entry      4      tracker entry
   trace_complete_engine     3      engine of the attempt that ended the job
   trace_complete_job_id     32     host job identifier
   trace_complete_code       8      00, the failed attempt's code for a fallback, or the error code
   trace_complete_stored     1      the record is a stored block
   trace_complete_expanded   1      the attempt was expanded
   trace_retry_valid         1      a retry was loaded on an engine
   trace_retry_entry         4      tracker entry
   trace_retry_engine        3      engine of the failed first attempt
   trace_retry_job_id        32     host job identifier
   trace_retry_code          8      code of the failed first attempt
   trace_retry_target        3      engine that runs the retry
   ========================  =====  ===============================================================
