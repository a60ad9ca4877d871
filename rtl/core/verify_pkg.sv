// ============================================================================
// verify_pkg.sv
// Core parameters, record formats and codes
// ============================================================================

package verify_pkg;

  // Sizes
  localparam int ENGINES        = 6;
  localparam int ENTRIES        = 16;
  localparam int JOB_BYTES_MAX  = 4096;
  localparam int JOB_WORDS_MAX  = JOB_BYTES_MAX / 8;
  localparam int LENGTH_BITS    = 13;
  localparam int HASH_BITS      = 11;
  localparam int MATCH_MAX      = 258;
  localparam int MIN_MATCH      = 3;

  // Decoder and compare timing, in core cycles
  localparam int L_AC                = 27;
  localparam int DECODER_LATENCY     = 25;
  localparam int COMPARE_LATENCY     = L_AC - DECODER_LATENCY;
  localparam int DECODER_FILL        = 21;
  localparam int COPY_TO_OUTPUT      = DECODER_LATENCY - DECODER_FILL;
  localparam int STREAM_READ_LATENCY = 2;
  localparam int GROUP_CREDIT        = 16;
  localparam int GROUP_ITEMS         = 8;

  // Record types
  localparam logic [7:0] RECORD_DEFLATE     = 8'h01;
  localparam logic [7:0] RECORD_STORED      = 8'h02;
  localparam logic [7:0] RECORD_ERROR       = 8'h03;
  localparam logic [7:0] RECORD_ZLIB        = 8'h04;
  localparam logic [7:0] RECORD_ZLIB_STORED = 8'h05;

  // Record flags
  localparam int FLAG_RETRIED  = 0;
  localparam int FLAG_EXPANDED = 1;
  localparam int FLAG_FALLBACK = 2;

  // Decoder codes
  localparam logic [7:0] CODE_OK              = 8'h00;
  localparam logic [7:0] CODE_BTYPE_STORED    = 8'h01;
  localparam logic [7:0] CODE_BTYPE_DYNAMIC   = 8'h02;
  localparam logic [7:0] CODE_BTYPE_RESERVED  = 8'h03;
  localparam logic [7:0] CODE_NOT_FINAL       = 8'h04;
  localparam logic [7:0] CODE_BAD_LENGTH_CODE = 8'h05;
  localparam logic [7:0] CODE_BAD_DISTANCE_CODE = 8'h06;
  localparam logic [7:0] CODE_DISTANCE_TOO_FAR = 8'h07;
  localparam logic [7:0] CODE_OUTPUT_LONG     = 8'h08;
  localparam logic [7:0] CODE_OUTPUT_SHORT    = 8'h09;
  localparam logic [7:0] CODE_TRUNCATED       = 8'h0A;
  localparam logic [7:0] CODE_TRAILING_DATA   = 8'h0B;

  // Verify codes
  localparam logic [7:0] CODE_MISMATCH        = 8'h10;
  localparam logic [7:0] CODE_PARITY          = 8'h20;
  localparam logic [7:0] CODE_CRC             = 8'h21;

  // Trace events
  localparam logic [7:0] TRACE_GRANT          = 8'h01;
  localparam logic [7:0] TRACE_COMPLETE       = 8'h02;
  localparam logic [7:0] TRACE_RETRY          = 8'h03;
  localparam logic [7:0] TRACE_DROPPED        = 8'h0F;

endpackage
