// ============================================================================
// verify_core.sv
// Verify core top level
// ============================================================================

module verify_core
  import verify_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_core_n,

  // Job port
  input  logic                          job_valid,
  output logic                          job_ready,
  input  logic [63:0]                   job_data,

  // Result port
  output logic                          res_valid,
  input  logic                          res_ready,
  output logic [63:0]                   res_data,
  output logic                          res_last,
  output logic                          res_abort,

  // Register port, on csr_clk edges
  output logic                          csr_phase,
  input  logic                          csr_request,
  input  logic                          csr_write,
  input  logic [7:0]                    csr_address,
  input  logic [31:0]                   csr_write_data,
  output logic                          csr_ack,
  output logic                          csr_error,
  output logic [31:0]                   csr_read_data,

  // Trace taps
  output logic                          trace_grant_valid,
  output logic [3:0]                    trace_grant_entry,
  output logic [2:0]                    trace_grant_engine,
  output logic [31:0]                   trace_grant_job_id,
  output logic [15:0]                   trace_grant_sequence,
  output logic                          trace_complete_valid,
  output logic [3:0]                    trace_complete_entry,
  output logic [2:0]                    trace_complete_engine,
  output logic [31:0]                   trace_complete_job_id,
  output logic [7:0]                    trace_complete_code,
  output logic                          trace_complete_stored,
  output logic                          trace_complete_expanded,
  output logic                          trace_retry_valid,
  output logic [3:0]                    trace_retry_entry,
  output logic [2:0]                    trace_retry_engine,
  output logic [31:0]                   trace_retry_job_id,
  output logic [7:0]                    trace_retry_code,
  output logic [2:0]                    trace_retry_target,

  // Status
  output logic [4:0]                    entries_used,
  output logic                          core_busy
);

  logic                       clk;

  assign clk = clk_core;

  // --------------------------------------------------------------------------
  // Reset fan-out
  // --------------------------------------------------------------------------

  // Placement keeps no core units together, so every instance has a stage
  // of its own and rst_core_n is a single net to the stages. Every unit
  // leaves reset one cycle after rst_core_n rises.
  localparam int RESET_ENGINE   = 0;
  localparam int RESET_FIFO     = RESET_ENGINE + ENGINES;
  localparam int RESET_DECODER  = RESET_FIFO + ENGINES;
  localparam int RESET_STAGING  = RESET_DECODER + 1;
  localparam int RESET_DISPATCH = RESET_STAGING + 1;
  localparam int RESET_TRACKER  = RESET_DISPATCH + 1;
  localparam int RESET_READ     = RESET_TRACKER + 1;
  localparam int RESET_RESULT   = RESET_READ + 1;
  localparam int RESET_FAULT    = RESET_RESULT + 1;
  localparam int RESET_REGISTER = RESET_FAULT + 1;
  localparam int RESET_UNITS    = RESET_REGISTER + 1;

  logic [RESET_UNITS-1:0]     unit_rst_n;

  core_reset_fan_out #(
    .UNITS (RESET_UNITS)
  ) reset_fan_out (
    .clk        (clk),
    .rst_core_n (rst_core_n),
    .rst_n      (unit_rst_n)
  );

  // --------------------------------------------------------------------------
  // Nets
  // --------------------------------------------------------------------------

  // Engine load ports
  logic [ENGINES-1:0]         load_ready;
  logic [ENGINES-1:0]         retry_ready;
  logic [ENGINES-1:0]         load_valid;
  logic [12:0]                load_length;
  logic                       load_zlib;
  logic [31:0]                load_job_id;
  logic                       load_retry;
  logic [3:0]                 load_entry;
  logic [ENGINES-1:0]         load_word_valid;
  logic [63:0]                load_word;

  // Entries and done events
  logic [ENGINES-1:0]         start_request;
  logic [ENGINES-1:0][31:0]   start_job_id;
  logic [ENGINES-1:0][12:0]   start_length;
  logic [ENGINES-1:0]         start_zlib;
  logic [ENGINES-1:0]         start_grant;
  logic [3:0]                 start_entry;
  logic [ENGINES-1:0]         done_valid;
  logic [ENGINES-1:0]         done_retry;
  logic [ENGINES-1:0][3:0]    done_entry;
  logic [ENGINES-1:0][12:0]   done_bytes;
  logic [ENGINES-1:0]         done_expanded;
  logic [ENGINES-1:0][31:0]   done_crc;
  logic [ENGINES-1:0]         done_half;
  logic [ENGINES-1:0]         stalled;

  // Engine streams and staging words
  logic [ENGINES-1:0]         stream_half_free;
  logic [ENGINES-1:0]         stream_start;
  logic [ENGINES-1:0]         stream_valid;
  logic [ENGINES-1:0][63:0]   stream_data;
  logic [ENGINES-1:0]         stage_valid;
  logic [ENGINES-1:0][3:0]    stage_entry;
  logic [ENGINES-1:0][8:0]    stage_index;
  logic [ENGINES-1:0][63:0]   stage_data;
  logic [ENGINES-1:0]         stage_ready;

  // Compressed FIFOs
  logic [ENGINES-1:0][1:0]    half_release;
  logic [ENGINES-1:0]         stream_read_enable;
  logic                       stream_read_half;
  logic [8:0]                 stream_read_index;
  logic [ENGINES-1:0][63:0]   stream_read_data;
  logic [ENGINES-1:0]         fifo_read_request;
  logic                       fifo_read_half;
  logic [8:0]                 fifo_read_index;
  logic [ENGINES-1:0]         fifo_read_accept;
  logic [ENGINES-1:0]         fifo_read_valid;
  logic [ENGINES-1:0][63:0]   fifo_read_data;

  // Decoder
  logic                       decoder_ready;
  logic                       decoder_start_valid;
  logic [12:0]                decoder_start_length;
  logic [12:0]                decoder_start_stream_bytes;
  logic                       decoder_start_zlib;
  logic                       decoder_read_enable;
  logic [8:0]                 decoder_read_index;
  logic [63:0]                decoder_read_data;
  logic                       out_valid;
  logic [7:0]                 out_enable;
  logic [63:0]                out_data;
  logic [11:0]                out_position;
  logic                       out_last;
  logic                       verdict_valid;
  logic [7:0]                 verdict_code;
  logic [12:0]                verdict_cycles;

  // Compare
  logic                       compare_start;
  logic [3:0]                 compare_slot;
  logic [12:0]                compare_length;
  logic                       compare_valid;
  logic                       compare_mismatch;
  logic                       compare_parity_error;

  // Retries
  logic                       retry_valid;
  logic [3:0]                 retry_entry;
  logic [2:0]                 retry_failed_engine;
  logic [12:0]                retry_length;
  logic                       retry_zlib;
  logic [31:0]                retry_job_id;
  logic                       retry_accept;
  logic [2:0]                 retry_engine;
  logic                       retry_parity_error;
  logic [3:0]                 retry_parity_entry;

  // Records
  logic                       record_valid;
  logic [3:0]                 record_entry;
  logic [7:0]                 record_type;
  logic [7:0]                 record_code;
  logic [7:0]                 record_flags;
  logic [2:0]                 record_engine;
  logic                       record_half;
  logic [12:0]                record_length;
  logic [12:0]                record_stream_bytes;
  logic                       record_zlib;
  logic [31:0]                record_job_id;
  logic [31:0]                record_crc;
  logic [7:0]                 record_first_code;
  logic [7:0]                 record_second_code;
  logic [12:0]                record_cycles;
  logic                       record_done;

  // Staging reader 1
  logic                       feed_request;
  logic [3:0]                 feed_slot;
  logic [8:0]                 feed_index;
  logic                       feed_accept;
  logic                       feed_data_valid;
  logic                       feed_parity_error;
  logic                       block_request;
  logic [3:0]                 block_slot;
  logic [8:0]                 block_index;
  logic                       block_accept;
  logic                       block_data_valid;
  logic                       block_parity_error;
  logic [63:0]                read1_shared_data;
  logic                       read1_request;
  logic [3:0]                 read1_slot;
  logic [8:0]                 read1_index;
  logic                       read1_stored;
  logic                       read1_accept;
  logic                       read1_valid;
  logic [63:0]                read1_data;
  logic                       read1_parity_error;

  // Faults
  logic                       fault_compare_parity;
  logic                       fault_retry_parity;
  logic                       fault_stored_parity;
  logic                       fault_even_corruption;
  logic                       fault_stream_flip;
  logic                       fault_mismatch;
  logic [8:0]                 fault_stream_word;
  logic [5:0]                 fault_stream_bit;
  logic                       fault_compare_parity_taken;
  logic                       fault_retry_parity_taken;
  logic                       fault_stored_parity_taken;
  logic                       fault_even_corruption_taken;
  logic                       fault_stream_taken;
  logic                       fault_mismatch_taken;
  logic                       fault_adler;
  logic [2:0]                 fault_adler_engine;
  logic [ENGINES-1:0]         fault_adler_taken;
  logic [3:0]                 fault_slot;
  logic                       staging_compare_parity;
  logic                       staging_retry_parity;
  logic                       staging_stored_parity;
  logic                       staging_even_corruption;
  logic [3:0]                 staging_fault_taken;

  // Host status query
  logic [31:0]                query_job_id;
  logic                       query_found;
  logic [3:0]                 query_entry;
  logic [2:0]                 query_state;
  logic [2:0]                 query_engine;
  logic                       query_retried;

  // Events
  logic                       job_accepted;
  logic                       stored_start;
  logic                       record_sent;
  logic                       retry_pending;
  logic                       retry_event;
  logic                       stored_event;
  logic                       error_event;

  // --------------------------------------------------------------------------
  // Engines and compressed FIFOs
  // --------------------------------------------------------------------------

  for (genvar i = 0; i < ENGINES; i++) begin : eng
    compressor_engine #(
      .ENGINE_ID (i)
    ) engine (
      .clk               (clk),
      .rst_n             (unit_rst_n[RESET_ENGINE + i]),
      .load_ready        (load_ready[i]),
      .retry_ready       (retry_ready[i]),
      .load_valid        (load_valid[i]),
      .load_length       (load_length),
      .load_zlib         (load_zlib),
      .load_job_id       (load_job_id),
      .load_retry        (load_retry),
      .load_entry        (load_entry),
      .load_word_valid   (load_word_valid[i]),
      .load_word         (load_word),
      .start_request     (start_request[i]),
      .start_job_id      (start_job_id[i]),
      .start_length      (start_length[i]),
      .start_zlib        (start_zlib[i]),
      .start_grant       (start_grant[i]),
      .start_entry       (start_entry),
      .stream_half_free  (stream_half_free[i]),
      .stream_start      (stream_start[i]),
      .stream_valid      (stream_valid[i]),
      .stream_data       (stream_data[i]),
      .stage_valid       (stage_valid[i]),
      .stage_entry       (stage_entry[i]),
      .stage_index       (stage_index[i]),
      .stage_data        (stage_data[i]),
      .stage_ready       (stage_ready[i]),
      .done_valid        (done_valid[i]),
      .done_retry        (done_retry[i]),
      .done_entry        (done_entry[i]),
      .done_bytes        (done_bytes[i]),
      .done_expanded     (done_expanded[i]),
      .done_crc          (done_crc[i]),
      .stalled           (stalled[i]),
      .fault_adler       (fault_adler && fault_adler_engine == 3'(i)),
      .fault_adler_taken (fault_adler_taken[i])
    );
  end

  for (genvar i = 0; i < ENGINES; i++) begin : cfq
    compressed_fifo fifo (
      .clk                 (clk),
      .rst_n               (unit_rst_n[RESET_FIFO + i]),
      .stream_half_free    (stream_half_free[i]),
      .stream_start        (stream_start[i]),
      .stream_valid        (stream_valid[i]),
      .stream_data         (stream_data[i]),
      .done_valid          (done_valid[i]),
      .done_half           (done_half[i]),
      .half_release        (half_release[i]),
      // verilator lint_off PINCONNECTEMPTY
      .half_full           (),
      // verilator lint_on PINCONNECTEMPTY
      .decoder_read_enable (stream_read_enable[i]),
      .decoder_read_half   (stream_read_half),
      .decoder_read_index  (stream_read_index),
      .decoder_read_data   (stream_read_data[i]),
      .result_read_request (fifo_read_request[i]),
      .result_read_half    (fifo_read_half),
      .result_read_index   (fifo_read_index),
      .result_read_accept  (fifo_read_accept[i]),
      .result_read_valid   (fifo_read_valid[i]),
      .result_read_data    (fifo_read_data[i])
    );
  end

  // --------------------------------------------------------------------------
  // Decoder and staging
  // --------------------------------------------------------------------------

  decoder dec (
    .clk                (clk),
    .rst_n              (unit_rst_n[RESET_DECODER]),
    .ready              (decoder_ready),
    .start_valid        (decoder_start_valid),
    .start_zlib         (decoder_start_zlib),
    .start_length       (decoder_start_length),
    .start_stream_bytes (decoder_start_stream_bytes),
    .read_enable        (decoder_read_enable),
    .read_index         (decoder_read_index),
    .read_data          (decoder_read_data),
    .out_valid          (out_valid),
    .out_enable         (out_enable),
    .out_data           (out_data),
    .out_position       (out_position),
    .out_last           (out_last),
    .verdict_valid      (verdict_valid),
    .verdict_code       (verdict_code),
    .verdict_cycles     (verdict_cycles)
  );

  staging stg (
    .clk                   (clk),
    .rst_n                 (unit_rst_n[RESET_STAGING]),
    .stage_valid           (stage_valid),
    .stage_entry           (stage_entry),
    .stage_index           (stage_index),
    .stage_data            (stage_data),
    .stage_ready           (stage_ready),
    .compare_start         (compare_start),
    .compare_slot          (compare_slot),
    .compare_length        (compare_length),
    .out_valid             (out_valid),
    .out_enable            (out_enable),
    .out_data              (out_data),
    .out_position          (out_position),
    .out_last              (out_last),
    .compare_valid         (compare_valid),
    .compare_mismatch      (compare_mismatch),
    .compare_parity_error  (compare_parity_error),
    .read1_request         (read1_request),
    .read1_slot            (read1_slot),
    .read1_index           (read1_index),
    .read1_stored          (read1_stored),
    .read1_accept          (read1_accept),
    .read1_valid           (read1_valid),
    .read1_data            (read1_data),
    .read1_parity_error    (read1_parity_error),
    .fault_slot            (fault_slot),
    .fault_compare_parity  (staging_compare_parity),
    .fault_retry_parity    (staging_retry_parity),
    .fault_stored_parity   (staging_stored_parity),
    .fault_even_corruption (staging_even_corruption),
    .fault_taken           (staging_fault_taken)
  );

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  dispatcher dsp (
    .clk                 (clk),
    .rst_n               (unit_rst_n[RESET_DISPATCH]),
    .job_valid           (job_valid),
    .job_ready           (job_ready),
    .job_data            (job_data),
    .load_ready          (load_ready),
    .retry_ready         (retry_ready),
    .load_valid          (load_valid),
    .load_length         (load_length),
    .load_zlib           (load_zlib),
    .load_job_id         (load_job_id),
    .load_retry          (load_retry),
    .load_entry          (load_entry),
    .load_word_valid     (load_word_valid),
    .load_word           (load_word),
    .start_grant         (start_grant),
    .retry_valid         (retry_valid),
    .retry_entry         (retry_entry),
    .retry_failed_engine (retry_failed_engine),
    .retry_length        (retry_length),
    .retry_zlib          (retry_zlib),
    .retry_job_id        (retry_job_id),
    .retry_accept        (retry_accept),
    .retry_engine        (retry_engine),
    .retry_parity_error  (retry_parity_error),
    .retry_parity_entry  (retry_parity_entry),
    .read_request        (feed_request),
    .read_slot           (feed_slot),
    .read_index          (feed_index),
    .read_accept         (feed_accept),
    .read_data_valid     (feed_data_valid),
    .read_data           (read1_shared_data),
    .read_parity_error   (feed_parity_error),
    .job_accepted        (job_accepted)
  );

  tracker trk (
    .clk                        (clk),
    .rst_n                      (unit_rst_n[RESET_TRACKER]),
    .start_request              (start_request),
    .start_job_id               (start_job_id),
    .start_length               (start_length),
    .start_zlib                 (start_zlib),
    .start_grant                (start_grant),
    .start_entry                (start_entry),
    .done_valid                 (done_valid),
    .done_retry                 (done_retry),
    .done_entry                 (done_entry),
    .done_bytes                 (done_bytes),
    .done_expanded              (done_expanded),
    .done_crc                   (done_crc),
    .done_half                  (done_half),
    .half_release               (half_release),
    .stream_read_enable         (stream_read_enable),
    .stream_read_half           (stream_read_half),
    .stream_read_index          (stream_read_index),
    .stream_read_data           (stream_read_data),
    .decoder_ready              (decoder_ready),
    .decoder_start_valid        (decoder_start_valid),
    .decoder_start_length       (decoder_start_length),
    .decoder_start_stream_bytes (decoder_start_stream_bytes),
    .decoder_start_zlib         (decoder_start_zlib),
    .decoder_read_enable        (decoder_read_enable),
    .decoder_read_index         (decoder_read_index),
    .decoder_read_data          (decoder_read_data),
    .verdict_valid              (verdict_valid),
    .verdict_code               (verdict_code),
    .verdict_cycles             (verdict_cycles),
    .compare_start              (compare_start),
    .compare_slot               (compare_slot),
    .compare_length             (compare_length),
    .compare_valid              (compare_valid),
    .compare_mismatch           (compare_mismatch),
    .compare_parity_error       (compare_parity_error),
    .retry_valid                (retry_valid),
    .retry_entry                (retry_entry),
    .retry_failed_engine        (retry_failed_engine),
    .retry_length               (retry_length),
    .retry_zlib                 (retry_zlib),
    .retry_job_id               (retry_job_id),
    .retry_accept               (retry_accept),
    .retry_engine               (retry_engine),
    .retry_parity_error         (retry_parity_error),
    .retry_parity_entry         (retry_parity_entry),
    .record_valid               (record_valid),
    .record_entry               (record_entry),
    .record_type                (record_type),
    .record_code                (record_code),
    .record_flags               (record_flags),
    .record_engine              (record_engine),
    .record_half                (record_half),
    .record_length              (record_length),
    .record_stream_bytes        (record_stream_bytes),
    .record_zlib                (record_zlib),
    .record_job_id              (record_job_id),
    .record_crc                 (record_crc),
    .record_first_code          (record_first_code),
    .record_second_code         (record_second_code),
    .record_cycles              (record_cycles),
    .record_done                (record_done),
    .fault_stream_flip          (fault_stream_flip),
    .fault_stream_word          (fault_stream_word),
    .fault_stream_bit           (fault_stream_bit),
    .fault_stream_taken         (fault_stream_taken),
    .fault_mismatch             (fault_mismatch),
    .fault_mismatch_taken       (fault_mismatch_taken),
    .trace_grant_valid          (trace_grant_valid),
    .trace_grant_entry          (trace_grant_entry),
    .trace_grant_engine         (trace_grant_engine),
    .trace_grant_job_id         (trace_grant_job_id),
    .trace_grant_sequence       (trace_grant_sequence),
    .trace_complete_valid       (trace_complete_valid),
    .trace_complete_entry       (trace_complete_entry),
    .trace_complete_engine      (trace_complete_engine),
    .trace_complete_job_id      (trace_complete_job_id),
    .trace_complete_code        (trace_complete_code),
    .trace_complete_stored      (trace_complete_stored),
    .trace_complete_expanded    (trace_complete_expanded),
    .trace_retry_valid          (trace_retry_valid),
    .trace_retry_entry          (trace_retry_entry),
    .trace_retry_engine         (trace_retry_engine),
    .trace_retry_job_id         (trace_retry_job_id),
    .trace_retry_code           (trace_retry_code),
    .trace_retry_target         (trace_retry_target),
    .query_job_id               (query_job_id),
    .query_found                (query_found),
    .query_entry                (query_entry),
    .query_state                (query_state),
    .query_engine               (query_engine),
    .query_retried              (query_retried),
    .entries_used               (entries_used),
    .retry_pending              (retry_pending),
    .retry_event                (retry_event),
    .stored_event               (stored_event),
    .error_event                (error_event)
  );

  read_share rd1 (
    .clk                (clk),
    .rst_n              (unit_rst_n[RESET_READ]),
    .feed_request       (feed_request),
    .feed_slot          (feed_slot),
    .feed_index         (feed_index),
    .feed_accept        (feed_accept),
    .feed_data_valid    (feed_data_valid),
    .feed_parity_error  (feed_parity_error),
    .block_request      (block_request),
    .block_slot         (block_slot),
    .block_index        (block_index),
    .block_accept       (block_accept),
    .block_data_valid   (block_data_valid),
    .block_parity_error (block_parity_error),
    .data               (read1_shared_data),
    .read_request       (read1_request),
    .read_slot          (read1_slot),
    .read_index         (read1_index),
    .read_stored        (read1_stored),
    .read_accept        (read1_accept),
    .read_data_valid    (read1_valid),
    .read_data          (read1_data),
    .read_parity_error  (read1_parity_error)
  );

  result_assembly res (
    .clk                 (clk),
    .rst_n               (unit_rst_n[RESET_RESULT]),
    .record_valid        (record_valid),
    .record_entry        (record_entry),
    .record_type         (record_type),
    .record_code         (record_code),
    .record_flags        (record_flags),
    .record_engine       (record_engine),
    .record_half         (record_half),
    .record_length       (record_length),
    .record_stream_bytes (record_stream_bytes),
    .record_zlib         (record_zlib),
    .record_job_id       (record_job_id),
    .record_crc          (record_crc),
    .record_first_code   (record_first_code),
    .record_second_code  (record_second_code),
    .record_cycles       (record_cycles),
    .record_done         (record_done),
    .fifo_read_request   (fifo_read_request),
    .fifo_read_half      (fifo_read_half),
    .fifo_read_index     (fifo_read_index),
    .fifo_read_accept    (fifo_read_accept),
    .fifo_read_valid     (fifo_read_valid),
    .fifo_read_data      (fifo_read_data),
    .read_request        (block_request),
    .read_slot           (block_slot),
    .read_index          (block_index),
    .read_accept         (block_accept),
    .read_data_valid     (block_data_valid),
    .read_data           (read1_shared_data),
    .read_parity_error   (block_parity_error),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_data            (res_data),
    .res_last            (res_last),
    .res_abort           (res_abort),
    .stored_start        (stored_start),
    .record_sent         (record_sent)
  );

  fault_control flt (
    .clk                   (clk),
    .rst_n                 (unit_rst_n[RESET_FAULT]),
    .arm_compare_parity    (fault_compare_parity),
    .arm_retry_parity      (fault_retry_parity),
    .arm_stored_parity     (fault_stored_parity),
    .arm_even_corruption   (fault_even_corruption),
    .taken_compare_parity  (fault_compare_parity_taken),
    .taken_retry_parity    (fault_retry_parity_taken),
    .taken_stored_parity   (fault_stored_parity_taken),
    .taken_even_corruption (fault_even_corruption_taken),
    .compare_start         (compare_start),
    .compare_slot          (compare_slot),
    .retry_start           (retry_accept),
    .retry_slot            (retry_entry),
    .stored_start          (stored_start),
    .stored_slot           (record_entry),
    .allocate              (start_grant != '0),
    .allocate_slot         (start_entry),
    .fault_slot            (fault_slot),
    .fault_compare_parity  (staging_compare_parity),
    .fault_retry_parity    (staging_retry_parity),
    .fault_stored_parity   (staging_stored_parity),
    .fault_even_corruption (staging_even_corruption),
    .fault_taken           (staging_fault_taken)
  );

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  assign core_busy = entries_used != '0 || res_valid;

  register_file csr (
    .clk                         (clk),
    .rst_n                       (unit_rst_n[RESET_REGISTER]),
    .csr_phase                   (csr_phase),
    .csr_request                 (csr_request),
    .csr_write                   (csr_write),
    .csr_address                 (csr_address),
    .csr_write_data              (csr_write_data),
    .csr_ack                     (csr_ack),
    .csr_error                   (csr_error),
    .csr_read_data               (csr_read_data),
    .job_accepted                (job_accepted),
    .record_sent                 (record_sent),
    .retry_event                 (retry_event),
    .stored_event                (stored_event),
    .error_event                 (error_event),
    .engine_stalled              (stalled),
    .decoder_busy                (!decoder_ready),
    .query_job_id                (query_job_id),
    .query_found                 (query_found),
    .query_entry                 (query_entry),
    .query_state                 (query_state),
    .query_engine                (query_engine),
    .query_retried               (query_retried),
    .entries_used                (entries_used),
    .retry_pending               (retry_pending),
    .core_busy                   (core_busy),
    .fault_compare_parity        (fault_compare_parity),
    .fault_retry_parity          (fault_retry_parity),
    .fault_stored_parity         (fault_stored_parity),
    .fault_even_corruption       (fault_even_corruption),
    .fault_stream_flip           (fault_stream_flip),
    .fault_mismatch              (fault_mismatch),
    .fault_stream_word           (fault_stream_word),
    .fault_stream_bit            (fault_stream_bit),
    .fault_adler                 (fault_adler),
    .fault_adler_engine          (fault_adler_engine),
    .fault_compare_parity_taken  (fault_compare_parity_taken),
    .fault_retry_parity_taken    (fault_retry_parity_taken),
    .fault_stored_parity_taken   (fault_stored_parity_taken),
    .fault_even_corruption_taken (fault_even_corruption_taken),
    .fault_stream_flip_taken     (fault_stream_taken),
    .fault_mismatch_taken        (fault_mismatch_taken),
    .fault_adler_taken           (fault_adler_taken != '0)
  );

  // --------------------------------------------------------------------------
  // Reset release check
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // Taken from the reset port of every unit, so a unit wired past its stage
  // is seen as well as a stage that is released apart
  logic [RESET_UNITS-1:0] unit_in_reset;
  logic                   core_was_released;

  for (genvar i = 0; i < ENGINES; i++) begin : reset_probe
    assign unit_in_reset[RESET_ENGINE + i] = !eng[i].engine.rst_n;
    assign unit_in_reset[RESET_FIFO + i]   = !cfq[i].fifo.rst_n;
  end

  assign unit_in_reset[RESET_DECODER]  = !dec.rst_n;
  assign unit_in_reset[RESET_STAGING]  = !stg.rst_n;
  assign unit_in_reset[RESET_DISPATCH] = !dsp.rst_n;
  assign unit_in_reset[RESET_TRACKER]  = !trk.rst_n;
  assign unit_in_reset[RESET_READ]     = !rd1.rst_n;
  assign unit_in_reset[RESET_RESULT]   = !res.rst_n;
  assign unit_in_reset[RESET_FAULT]    = !flt.rst_n;
  assign unit_in_reset[RESET_REGISTER] = !csr.rst_n;

  always_ff @(posedge clk or negedge rst_core_n)
    if (!rst_core_n)
      core_was_released <= 1'b0;
    else
      core_was_released <= 1'b1;

  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk)
    unit_in_reset == {RESET_UNITS{!(rst_core_n && core_was_released)}})
    else $error("verify_core: units in reset %b, rst_core_n %b, released a cycle ago %b",
                unit_in_reset, rst_core_n, core_was_released);
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
