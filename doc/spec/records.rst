Result records
--------------

Each job produces one result record on the core's result port: a 32-byte
header (4 words) and a payload padded with zero bytes to a whole word. Words
are little-endian (byte 0 in bits 7:0). Records leave in the order in which their
outcomes were fixed (section 8). Table 9.1 gives the header.

.. table:: Table 9.1 Result record header

   ====  ======  ===========================================================================
   Word  Bits    Field
   ====  ======  ===========================================================================
   0     7:0     record type: 01 Deflate stream, 02 stored block, 03 error, 04 zlib stream,
                 05 zlib stored block (section 15)
   0     15:8    code: 00, or the error code of an error record (tables 6.1 and 9.2)
   0     23:16   flags: bit 0 retried, bit 1 expanded, bit 2 stored after a second failure
   0     27:24   engine of the attempt whose stream or CRC-32 is returned
   0     31:28   tracker entry
   0     47:32   payload bytes before padding (stream bytes, n + 5 for stored, n + 11 for zlib
                 stored, 0 for error)
   0     63:48   job length n
   1     31:0    host job identifier
   1     63:32   CRC-32 of the source, from the first attempt
   2     7:0     code of the first failed attempt, or 00
   2     15:8    code of the second failed attempt, or 00
   2     28:16   decode cycles of the accepted attempt (0 for stored and error records)
   2     63:29   zero
   3     63:0    zero
   ====  ======  ===========================================================================

An attempt that ends in a parity or CRC-32 error is not counted as a failed
attempt, so its code appears only in word 0. An error record that follows an
aborted stored record (below) keeps that record's flags, engine and word 2
codes.

A stored block is the bytes 01, n mod 256, n div 256, then their complements
(NLEN), then the n source bytes, which is one final stored block of RFC 1951.
A stored record for a 4096-byte job is 32 + 4104 = 4136 bytes.

Table 9.2 gives the codes that the verify path adds to the decoder's.

.. table:: Table 9.2 Verify codes

   ====  ============  ===============================================================
   Code  Name          Condition
   ====  ============  ===============================================================
   10    MISMATCH      decoder output differs from staging, whether a zlib trailer differs or not
   20    PARITY        parity error on a staging read
   21    CRC           retry or stored-block CRC-32 differs from the first attempt's
   ====  ============  ===============================================================

The result port carries res_last on the record's final word and res_abort with
it. A record whose final word carries res_abort is void. The ring writer
returns its write pointer to the record's start, and the core then sends the
job's error record. Abort is used when a stored block's payload has already
started to leave and a parity error or a CRC-32 difference is found in it.

Trace records
-------------

A trace record is 16 bytes, little-endian, written to the SDRAM trace region.
Table 9.3 gives the fields of the grant, completion, retry and
records-dropped records, and section 16 those of the boundary records.

.. table:: Table 9.3 Trace record

   =======  ===================================================================
   Bytes    Field
   =======  ===================================================================
   0 to 5   core cycle count at the event, 48 bits
   6        event: 01 grant, 02 completion, 03 retry, 0F records dropped, 10 to 14
            boundary records (table 16.1)
   7        bits 3:0 tracker entry, bits 7:4 engine
   8 to 11  host job identifier
   12       code: the verdict code of a completion, the failed code of a retry
   13       bits 3:0 retry target in retry records and 0 in others, bit 4 stored,
            bit 5 expanded
   14, 15   grant: decode slot sequence; dropped: count of records dropped
   =======  ===================================================================
