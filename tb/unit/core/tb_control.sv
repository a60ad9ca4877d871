// ============================================================================
// tb_control.sv
// Control path testbench with behavioral engines and decoder
// ============================================================================

module tb_control;
  import verify_pkg::*;

  // --------------------------------------------------------------------------
  // Test plan
  // --------------------------------------------------------------------------

  int unsigned jobs_total      = 400;
  int unsigned seed            = 1;
  int unsigned max_length      = 300;
  int unsigned fail_from       = 40;
  int unsigned fail_count      = 40;
  int unsigned timeout_cycles  = 400000;
  int unsigned res_ready_pct   = 80;

  // Per-job outcomes planted by the behavioral models
  typedef enum int {
    PLAN_PASS,
    PLAN_MISMATCH_ONCE,
    PLAN_DECODE_ERROR_ONCE,
    PLAN_FAIL_TWICE,
    PLAN_EXPANDED,
    PLAN_COMPARE_PARITY,
    PLAN_RETRY_PARITY,
    PLAN_RETRY_CORRUPT,
    PLAN_STORED_PARITY,
    PLAN_STORED_CORRUPT
  } plan_t;

  plan_t       plan        [int];
  byte         source      [int][$];
  int          first_eng   [int];
  int          final_eng   [int];
  int          decoded     [int];
  bit          record_seen [int];

  function automatic plan_t pick_plan(int job);
    int r;
    if (job >= int'(fail_from) && job < int'(fail_from + fail_count))
      return (job % 9 == 0) ? PLAN_FAIL_TWICE : PLAN_MISMATCH_ONCE;
    r = $urandom_range(0, 99);
    if (r < 55) return PLAN_PASS;
    if (r < 63) return PLAN_MISMATCH_ONCE;
    if (r < 68) return PLAN_DECODE_ERROR_ONCE;
    if (r < 74) return PLAN_FAIL_TWICE;
    if (r < 82) return PLAN_EXPANDED;
    if (r < 85) return PLAN_COMPARE_PARITY;
    if (r < 88) return PLAN_RETRY_PARITY;
    if (r < 91) return PLAN_RETRY_CORRUPT;
    if (r < 95) return PLAN_STORED_PARITY;
    return PLAN_STORED_CORRUPT;
  endfunction

  function automatic logic [31:0] crc32(byte data [$]);
    logic [31:0] value = '1;
    foreach (data[i])
      for (int k = 0; k < 8; k++)
        value = (value >> 1) ^ (32'hEDB88320 & {32{value[0] ^ data[i][k]}});
    return ~value;
  endfunction

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors > 20) $fatal(1, "too many errors");
  endtask

  // --------------------------------------------------------------------------
  // Clock and reset
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = ~clk;
  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic                          job_valid;
  logic                          job_ready;
  logic [63:0]                   job_data;
  logic [ENGINES-1:0]            load_ready;
  logic [ENGINES-1:0]            load_valid;
  logic [12:0]                   load_length;
  logic [31:0]                   load_job_id;
  logic                          load_retry;
  logic [3:0]                    load_entry;
  logic [ENGINES-1:0]            load_word_valid;
  logic [63:0]                   load_word;
  logic [ENGINES-1:0]            start_request;
  logic [ENGINES-1:0][31:0]      start_job_id;
  logic [ENGINES-1:0][12:0]      start_length;
  logic [ENGINES-1:0]            start_grant;
  logic [3:0]                    start_entry;
  logic [ENGINES-1:0]            done_valid;
  logic [ENGINES-1:0]            done_retry;
  logic [ENGINES-1:0][3:0]       done_entry;
  logic [ENGINES-1:0][12:0]      done_bytes;
  logic [ENGINES-1:0]            done_expanded;
  logic [ENGINES-1:0][31:0]      done_crc;
  logic [ENGINES-1:0]            done_half;
  logic [ENGINES-1:0][1:0]       half_release;
  logic [ENGINES-1:0]            stream_read_enable;
  logic                          stream_read_half;
  logic [8:0]                    stream_read_index;
  logic [ENGINES-1:0][63:0]      stream_read_data;
  logic                          decoder_ready;
  logic                          decoder_start_valid;
  logic [12:0]                   decoder_start_length;
  logic [12:0]                   decoder_start_stream_bytes;
  logic                          decoder_read_enable;
  logic [8:0]                    decoder_read_index;
  logic [63:0]                   decoder_read_data;
  logic                          verdict_valid;
  logic [7:0]                    verdict_code;
  logic [12:0]                   verdict_cycles;
  logic                          compare_start;
  logic [3:0]                    compare_entry;
  logic [12:0]                   compare_length;
  logic                          compare_valid;
  logic                          compare_mismatch;
  logic                          compare_parity_error;
  logic                          retry_valid;
  logic [3:0]                    retry_entry;
  logic [2:0]                    retry_failed_engine;
  logic [12:0]                   retry_length;
  logic                          retry_zlib;
  logic                          record_zlib;
  logic [31:0]                   retry_job_id;
  logic                          retry_accept;
  logic [2:0]                    retry_engine;
  logic                          retry_parity_error;
  logic [3:0]                    retry_parity_entry;
  logic                          record_valid;
  logic [3:0]                    record_entry;
  logic [7:0]                    record_type;
  logic [7:0]                    record_code;
  logic [7:0]                    record_flags;
  logic [2:0]                    record_engine;
  logic                          record_half;
  logic [12:0]                   record_length;
  logic [12:0]                   record_stream_bytes;
  logic [31:0]                   record_job_id;
  logic [31:0]                   record_crc;
  logic [7:0]                    record_first_code;
  logic [7:0]                    record_second_code;
  logic [12:0]                   record_cycles;
  logic                          record_done;
  logic [ENGINES-1:0]            fifo_read_request;
  logic                          fifo_read_half;
  logic [8:0]                    fifo_read_index;
  logic [ENGINES-1:0]            fifo_read_accept;
  logic [ENGINES-1:0]            fifo_read_valid;
  logic [ENGINES-1:0][63:0]      fifo_read_data;
  logic                          feed_request, block_request;
  logic [3:0]                    feed_slot, block_slot;
  logic [8:0]                    feed_index, block_index;
  logic                          feed_accept, block_accept;
  logic                          feed_data_valid, block_data_valid;
  logic                          feed_parity_error, block_parity_error;
  logic [63:0]                   shared_data;
  logic                          read_request;
  logic [3:0]                    read_slot;
  logic [8:0]                    read_index;
  logic                          read_accept;
  logic                          read_data_valid;
  logic [63:0]                   read_data;
  logic                          read_parity_error;
  logic                          res_valid, res_ready, res_last, res_abort;
  logic [63:0]                   res_data;
  logic                          trace_grant_valid;
  logic [3:0]                    trace_grant_entry;
  logic [2:0]                    trace_grant_engine;
  logic [31:0]                   trace_grant_job_id;
  logic                          trace_complete_valid, trace_retry_valid;
  logic [31:0]                   trace_complete_job_id;
  logic [4:0]                    entries_used;

  dispatcher dsp (
    .clk (clk), .rst_n (rst_n),
    .job_valid (job_valid), .job_ready (job_ready), .job_data (job_data),
    .load_ready (load_ready), .retry_ready (load_ready), .load_valid (load_valid), .load_length (load_length),
    .load_zlib (),
    .load_job_id (load_job_id), .load_retry (load_retry), .load_entry (load_entry),
    .load_word_valid (load_word_valid), .load_word (load_word), .start_grant (start_grant),
    .retry_valid (retry_valid), .retry_entry (retry_entry), .retry_failed_engine (retry_failed_engine),
    .retry_length (retry_length), .retry_zlib (retry_zlib), .retry_job_id (retry_job_id),
    .retry_accept (retry_accept),
    .retry_engine (retry_engine), .retry_parity_error (retry_parity_error),
    .retry_parity_entry (retry_parity_entry),
    .read_request (feed_request), .read_slot (feed_slot), .read_index (feed_index),
    .read_accept (feed_accept), .read_data_valid (feed_data_valid), .read_data (shared_data),
    .read_parity_error (feed_parity_error),
    .job_accepted ()
  );

  tracker trk (
    .clk (clk), .rst_n (rst_n),
    .start_request (start_request), .start_job_id (start_job_id), .start_length (start_length),
    .start_zlib ('0),
    .start_grant (start_grant), .start_entry (start_entry),
    .done_valid (done_valid), .done_retry (done_retry), .done_entry (done_entry),
    .done_bytes (done_bytes), .done_expanded (done_expanded), .done_crc (done_crc),
    .done_half (done_half), .half_release (half_release), .stream_read_enable (stream_read_enable),
    .stream_read_half (stream_read_half), .stream_read_index (stream_read_index),
    .stream_read_data (stream_read_data),
    .decoder_ready (decoder_ready), .decoder_start_valid (decoder_start_valid),
    .decoder_start_length (decoder_start_length),
    .decoder_start_stream_bytes (decoder_start_stream_bytes),
    .decoder_start_zlib (),
    .decoder_read_enable (decoder_read_enable), .decoder_read_index (decoder_read_index),
    .decoder_read_data (decoder_read_data),
    .verdict_valid (verdict_valid), .verdict_code (verdict_code), .verdict_cycles (verdict_cycles),
    .compare_start (compare_start), .compare_slot (compare_entry), .compare_length (compare_length),
    .compare_valid (compare_valid), .compare_mismatch (compare_mismatch), .compare_parity_error (compare_parity_error),
    .retry_valid (retry_valid), .retry_entry (retry_entry), .retry_failed_engine (retry_failed_engine),
    .retry_length (retry_length), .retry_zlib (retry_zlib), .retry_job_id (retry_job_id),
    .retry_accept (retry_accept),
    .retry_engine (retry_engine), .retry_parity_error (retry_parity_error),
    .retry_parity_entry (retry_parity_entry),
    .record_valid (record_valid), .record_entry (record_entry), .record_type (record_type),
    .record_code (record_code), .record_flags (record_flags), .record_engine (record_engine),
    .record_half (record_half), .record_length (record_length),
    .record_stream_bytes (record_stream_bytes), .record_zlib (record_zlib), .record_job_id (record_job_id),
    .record_crc (record_crc), .record_first_code (record_first_code),
    .record_second_code (record_second_code), .record_cycles (record_cycles),
    .record_done (record_done),
    .fault_stream_flip (1'b0), .fault_stream_word (9'd0), .fault_stream_bit (6'd0),
    .fault_stream_taken (), .fault_mismatch (1'b0), .fault_mismatch_taken (),
    .trace_grant_valid (trace_grant_valid), .trace_grant_entry (trace_grant_entry),
    .trace_grant_engine (trace_grant_engine), .trace_grant_job_id (trace_grant_job_id),
    .trace_grant_sequence (),
    .trace_complete_valid (trace_complete_valid), .trace_complete_entry (),
    .trace_complete_engine (), .trace_complete_job_id (trace_complete_job_id), .trace_complete_code (),
    .trace_complete_stored (), .trace_complete_expanded (),
    .trace_retry_valid (trace_retry_valid), .trace_retry_entry (), .trace_retry_engine (),
    .trace_retry_job_id (), .trace_retry_code (), .trace_retry_target (),
    .query_job_id (32'd0), .query_found (), .query_entry (), .query_state (), .query_engine (),
    .query_retried (), .entries_used (entries_used), .retry_pending (), .retry_event (),
    .stored_event (), .error_event ()
  );

  result_assembly res (
    .clk (clk), .rst_n (rst_n),
    .record_valid (record_valid), .record_entry (record_entry), .record_type (record_type),
    .record_code (record_code), .record_flags (record_flags), .record_engine (record_engine),
    .record_half (record_half), .record_length (record_length),
    .record_stream_bytes (record_stream_bytes), .record_zlib (record_zlib), .record_job_id (record_job_id),
    .record_crc (record_crc), .record_first_code (record_first_code),
    .record_second_code (record_second_code), .record_cycles (record_cycles),
    .record_done (record_done),
    .fifo_read_request (fifo_read_request), .fifo_read_half (fifo_read_half),
    .fifo_read_index (fifo_read_index), .fifo_read_accept (fifo_read_accept),
    .fifo_read_valid (fifo_read_valid), .fifo_read_data (fifo_read_data),
    .read_request (block_request), .read_slot (block_slot), .read_index (block_index),
    .read_accept (block_accept), .read_data_valid (block_data_valid), .read_data (shared_data),
    .read_parity_error (block_parity_error),
    .res_valid (res_valid), .res_ready (res_ready), .res_data (res_data),
    .res_last (res_last), .res_abort (res_abort),
    .stored_start (), .record_sent ()
  );

  read_share share (
    .clk (clk), .rst_n (rst_n),
    .feed_request (feed_request), .feed_slot (feed_slot), .feed_index (feed_index),
    .feed_accept (feed_accept), .feed_data_valid (feed_data_valid),
    .feed_parity_error (feed_parity_error),
    .block_request (block_request), .block_slot (block_slot), .block_index (block_index),
    .block_accept (block_accept), .block_data_valid (block_data_valid),
    .block_parity_error (block_parity_error),
    .data (shared_data),
    .read_request (read_request), .read_slot (read_slot), .read_index (read_index),
    .read_stored (), .read_accept (read_accept), .read_data_valid (read_data_valid),
    .read_data (read_data), .read_parity_error (read_parity_error)
  );

  // --------------------------------------------------------------------------
  // Staging model
  // --------------------------------------------------------------------------

  logic [63:0] slot_words [16][512];
  int          slot_job   [16];

  // Reader 1 answers two cycles after an accepted request
  logic [1:0]  reader_valid_pipe;
  logic [3:0]  reader_slot_pipe  [2];
  logic [8:0]  reader_index_pipe [2];

  // Model outputs settle on the falling edge
  always @(negedge clk) read_accept = read_request && ($urandom_range(0, 3) != 0);

  always @(posedge clk) begin
    reader_valid_pipe    <= {reader_valid_pipe[0], read_request && read_accept};
    reader_slot_pipe[1]  <= reader_slot_pipe[0];
    reader_index_pipe[1] <= reader_index_pipe[0];
    reader_slot_pipe[0]  <= read_slot;
    reader_index_pipe[0] <= read_index;
  end

  always @(negedge clk) begin
    int job;
    read_data_valid   = rst_n && reader_valid_pipe[1];
    read_data         = slot_words[reader_slot_pipe[1]][reader_index_pipe[1]];
    read_parity_error = 1'b0;
    job               = slot_job[reader_slot_pipe[1]];
    if (read_data_valid && reader_index_pipe[1] == 9'd0 && plan.exists(job)) begin
      // Retry feed faults act on the retry only, stored faults on the block only
      if (share.owner_block == 1'b0 && plan[job] == PLAN_RETRY_PARITY)
        read_parity_error = 1'b1;
      if (share.owner_block == 1'b0 && plan[job] == PLAN_RETRY_CORRUPT)
        read_data = read_data ^ 64'h3;
      if (share.owner_block == 1'b1 && plan[job] == PLAN_STORED_PARITY)
        read_parity_error = 1'b1;
      if (share.owner_block == 1'b1 && plan[job] == PLAN_STORED_CORRUPT)
        read_data = read_data ^ 64'h3;
    end
  end

  // --------------------------------------------------------------------------
  // Compressed FIFO model
  // --------------------------------------------------------------------------

  logic [63:0] fifo_words [ENGINES][2][512];
  bit          fifo_busy  [ENGINES][2];
  bit          fifo_next  [ENGINES];
  logic [ENGINES-1:0] stream_half_free;

  always @(negedge clk)
    for (int e = 0; e < ENGINES; e++) begin
      stream_half_free[e] = !fifo_busy[e][fifo_next[e]];
      fifo_read_accept[e] = fifo_read_request[e] && ($urandom_range(0, 2) != 0);
    end

  always @(posedge clk)
    for (int e = 0; e < ENGINES; e++) begin
      stream_read_data[e] <= fifo_words[e][stream_read_half][stream_read_index];
      fifo_read_valid[e]  <= fifo_read_accept[e];
      fifo_read_data[e]   <= fifo_words[e][fifo_read_half][fifo_read_index];
      for (int h = 0; h < 2; h++)
        if (half_release[e][h]) begin
          if (!fifo_busy[e][h]) fail($sformatf("engine %0d half %0d released while free", e, h));
          fifo_busy[e][h] = 1'b0;
        end
    end

  // --------------------------------------------------------------------------
  // Engine models
  // --------------------------------------------------------------------------

  typedef struct {
    bit          used;
    bit          loaded;
    bit          retry;
    int          entry;
    int          job;
    int          length;
    int          words;
    int          count;
  } half_t;

  half_t       in_half    [ENGINES][2];
  byte         in_data    [ENGINES][2][4096];
  int          run_half   [ENGINES];
  int          run_left   [ENGINES];
  int          load_half  [ENGINES];
  int          start_pick [ENGINES];
  int          entry_job  [16];
  int          entry_engine [16];
  int          entry_crc  [16];
  int          pending_grants [$];
  int          waiting_order  [$];

  function automatic int next_start(int e);
    automatic int pick = -1;
    for (int h = 0; h < 2; h++)
      if (in_half[e][h].used && in_half[e][h].loaded && h != run_half[e]) begin
        if (in_half[e][h].retry) return h;
        pick = h;
      end
    return pick;
  endfunction

  always @(negedge clk)
    for (int e = 0; e < ENGINES; e++) begin
      int h;
      load_ready[e]    = !in_half[e][0].used || !in_half[e][1].used;
      h                = next_start(e);
      start_pick[e]    = run_half[e] < 0 ? h : -1;
      start_request[e] = rst_n && run_half[e] < 0 && h >= 0 && !in_half[e][h].retry &&
                         stream_half_free[e];
      start_job_id[e]  = h >= 0 ? in_half[e][h].job : 0;
      start_length[e]  = h >= 0 ? 13'(in_half[e][h].length) : 0;
    end

  task automatic finish_job(int e);
    half_t  job_half;
    byte    stream [$];
    byte    job_data_bytes [$];
    int     n, job, w;
    logic [31:0] crc;
    job_half = in_half[e][run_half[e]];
    n        = job_half.length;
    job      = job_half.job;
    for (int i = 0; i < n; i++)
      job_data_bytes.push_back(in_data[e][run_half[e]][i]);
    crc      = crc32(job_data_bytes);
    if ($test$plusargs("debug"))
      $display("%0t finish e%0d job %0d retry %0d entry %0d n %0d size %0d crc %08h src %08h", $time, e, job,
               job_half.retry, job_half.entry, n, job_half.count, crc, crc32(source[job]));
    done_valid[e]    <= 1'b1;
    done_retry[e]    <= job_half.retry;
    done_entry[e]    <= 4'(job_half.entry);
    done_crc[e]      <= crc;
    done_expanded[e] <= expanded_job(job);
    done_bytes[e]    <= 13'(n);
    done_half[e]     <= fifo_next[e];
    if (!job_half.retry)
      entry_crc[job_half.entry] = crc;
    for (int i = 0; i < n; i++)
      stream.push_back(job_data_bytes[i] ^ 8'h5A);
    while (stream.size() % 8 != 0) stream.push_back(8'h00);
    for (w = 0; w < stream.size() / 8; w++)
      fifo_words[e][fifo_next[e]][w] = {stream[8*w+7], stream[8*w+6], stream[8*w+5], stream[8*w+4],
                                        stream[8*w+3], stream[8*w+2], stream[8*w+1], stream[8*w]};
    fifo_next[e] = !fifo_next[e];
    final_eng[job] = e;

    // Oldest-first reference: only streams the tracker will grant
    if (!expanded_job(job) &&
        !(job_half.retry && (plan[job] == PLAN_RETRY_PARITY || crc != entry_crc[job_half.entry])))
      waiting_order.push_back(job_half.entry);

    in_half[e][run_half[e]].used = 1'b0;
    run_half[e] = -1;
  endtask

  always @(posedge clk) begin
    done_valid <= '0;
    if (rst_n)
      for (int e = 0; e < ENGINES; e++) begin

        // Load port
        if (load_valid[e]) begin
          automatic int h = !in_half[e][0].used ? 0 : 1;
          if ($test$plusargs("debug"))
            $display("%0t load e%0d job %0d retry %0d entry %0d half %0d used %0d%0d", $time, e, load_job_id,
                     load_retry, load_entry, h, in_half[e][0].used, in_half[e][1].used);
          if (in_half[e][h].used) fail($sformatf("engine %0d loaded with no free half", e));
          if (!load_retry && in_half[e][!h].used && !in_half[e][!h].retry && run_half[e] != !h)
            fail($sformatf("engine %0d given a second first attempt that has not started", e));
          in_half[e][h].used   = 1'b1;
          in_half[e][h].loaded = 1'b0;
          in_half[e][h].retry  = load_retry;
          in_half[e][h].entry  = load_entry;
          in_half[e][h].job    = load_job_id;
          in_half[e][h].length = load_length;
          in_half[e][h].words  = (load_length + 7) / 8;
          in_half[e][h].count  = 0;
          load_half[e] = h;
          if (load_retry && entry_engine[load_entry] == e)
            fail($sformatf("retry of entry %0d on the engine that failed (%0d)", load_entry, e));
        end
        if (load_word_valid[e]) begin
          automatic int h = load_half[e];
          for (int b = 0; b < 8; b++)
            if (in_half[e][h].count < in_half[e][h].length)
              in_data[e][h][in_half[e][h].count++] = load_word[8*b +: 8];
          in_half[e][h].words--;
          if (in_half[e][h].words == 0) in_half[e][h].loaded = 1'b1;
        end

        // Start
        if (run_half[e] < 0) begin
          // The half chosen on the falling edge, so a grant always starts
          // the job that requested it
          automatic int h = start_pick[e];
          if (h >= 0 && (in_half[e][h].retry ? stream_half_free[e] : start_grant[e])) begin
            run_half[e] = h;
            run_left[e] = in_half[e][h].length / 4 + 4;
            fifo_busy[e][fifo_next[e]] = 1'b1;
            if ($test$plusargs("debug"))
              $display("%0t start e%0d job %0d retry %0d half %0d entry %0d req_job %0d", $time, e, in_half[e][h].job,
                       in_half[e][h].retry, h, in_half[e][h].retry ? in_half[e][h].entry : int'(start_entry), start_job_id[e]);
            if (!in_half[e][h].retry) begin
              automatic int s = start_entry;
              in_half[e][h].entry = s;
              entry_job[s] = in_half[e][h].job;
              entry_engine[s] = e;
              slot_job[s] = in_half[e][h].job;
              first_eng[in_half[e][h].job] = e;
              for (int w = 0; w < (in_half[e][h].length + 7) / 8; w++) begin
                automatic logic [63:0] word = '0;
                for (int b = 0; b < 8; b++)
                  if (8*w + b < in_half[e][h].length)
                    word[8*b +: 8] = in_data[e][h][8*w + b];
                slot_words[s][w] = word;
              end
            end else begin
              entry_engine[in_half[e][h].entry] = e;
            end
          end else if (start_grant[e])
            fail($sformatf("grant to engine %0d that did not request", e));
        end else if (--run_left[e] == 0)
          finish_job(e);
      end
  end

  // --------------------------------------------------------------------------
  // Decoder and compare model
  // --------------------------------------------------------------------------

  int          decode_words_left;
  int          decode_reads_left;
  int          decode_entry;
  int          decode_job;
  int          decode_words;
  bit          decode_bad;
  int          decode_index;
  bit          decode_busy = 0;
  bit          attempt_second [int];

  // Back end: the verdict comes 6 cycles after the end cycle, and the job's
  // compare results up to it, while the next job may already be granted
  localparam int VERDICT_AFTER_END = 6;
  longint      verdict_at [$];
  logic [7:0]  verdict_code_queue [$];
  int          verdict_cycles_queue [$];
  longint      mismatch_at [$];
  longint      parity_at [$];
  int          overlapped_grants = 0;
  int          grants_at_verdict = 0;
  longint      release_at = -1;

  assign decoder_ready = !decode_busy;

  always @(posedge clk) begin
    verdict_valid        <= 1'b0;
    compare_valid        <= 1'b0;
    compare_mismatch     <= 1'b0;
    compare_parity_error <= 1'b0;
    decoder_read_enable  <= 1'b0;
    if (mismatch_at.size() > 0 && mismatch_at[0] == cycle + 1) begin
      void'(mismatch_at.pop_front());
      compare_valid    <= 1'b1;
      compare_mismatch <= 1'b1;
    end
    if (parity_at.size() > 0 && parity_at[0] == cycle + 1) begin
      void'(parity_at.pop_front());
      compare_valid        <= 1'b1;
      compare_parity_error <= 1'b1;
    end
    if (verdict_at.size() > 0 && verdict_at[0] == cycle + 1) begin
      void'(verdict_at.pop_front());
      verdict_valid  <= 1'b1;
      verdict_code   <= verdict_code_queue.pop_front();
      verdict_cycles <= 13'(verdict_cycles_queue.pop_front());
    end
    // Every fourth job holds the front end 5 cycles past its end, so that the
    // next grant meets its verdict
    if (release_at >= 0 && cycle + 1 >= release_at) begin
      decode_busy = 1'b0;
      release_at  = -1;
    end
    if (decoder_start_valid) begin
      if (decode_busy) fail("grant while the decoder is busy");
      if (verdict_at.size() > 0)
        overlapped_grants++;
      if (verdict_valid)
        grants_at_verdict++;
      decode_busy       = 1'b1;
      decode_entry      = compare_entry;
      decode_job        = entry_job[compare_entry];
      decode_words      = (decoder_start_stream_bytes + 7) / 8;
      decode_words_left = decode_words;
      decode_reads_left = decode_words;
      decode_index      = 0;
      decode_bad        = 1'b0;
      if (waiting_order.size() == 0 || waiting_order[0] != int'(compare_entry))
        fail($sformatf("grant of entry %0d is not the oldest finished stream (%0d)", compare_entry,
                       waiting_order.size() ? waiting_order[0] : -1));
      else
        void'(waiting_order.pop_front());
    end else if (decode_busy) begin
      if (decode_reads_left > 0) begin
        decoder_read_enable <= 1'b1;
        decoder_read_index  <= 9'(decode_index);
        decode_index++;
        decode_reads_left--;
      end
    end
  end

  // Read data returns two cycles after the request
  logic       read_enable_pipe [2];
  logic [8:0] read_index_pipe  [2];

  always @(posedge clk) begin
    read_enable_pipe[0] <= decoder_read_enable;
    read_enable_pipe[1] <= read_enable_pipe[0];
    read_index_pipe[0]  <= decoder_read_index;
    read_index_pipe[1]  <= read_index_pipe[0];
    if (decode_busy && read_enable_pipe[1]) begin
      for (int b = 0; b < 8; b++) begin
        automatic int position = 8 * read_index_pipe[1] + b;
        if (position < source[decode_job].size() &&
            (decoder_read_data[8*b +: 8] ^ 8'h5A) != source[decode_job][position])
          decode_bad = 1'b1;
      end
      if (--decode_words_left == 0) begin
        automatic plan_t p = plan[decode_job];
        automatic bit second = attempt_second.exists(decode_job);
        automatic bit stored_twice = p inside {PLAN_STORED_PARITY, PLAN_STORED_CORRUPT} && decode_job % 2 == 0;
        automatic bit force_fail = (!second && p inside {PLAN_MISMATCH_ONCE, PLAN_DECODE_ERROR_ONCE, PLAN_FAIL_TWICE,
                                               PLAN_RETRY_PARITY, PLAN_RETRY_CORRUPT}) ||
                         ((p == PLAN_FAIL_TWICE || stored_twice));
        // The end cycle is this one; the job's compare results come in the
        // last few cycles up to and including its verdict
        verdict_at.push_back(cycle + VERDICT_AFTER_END);
        verdict_cycles_queue.push_back(decode_words);
        verdict_code_queue.push_back((force_fail && p == PLAN_DECODE_ERROR_ONCE) ? CODE_BAD_LENGTH_CODE : CODE_OK);
        if (decode_bad || (force_fail && p != PLAN_DECODE_ERROR_ONCE))
          mismatch_at.push_back(cycle + VERDICT_AFTER_END - (decode_job % 3));
        if (p == PLAN_COMPARE_PARITY)
          parity_at.push_back(cycle + VERDICT_AFTER_END - (decode_job % 2));
        attempt_second[decode_job] = 1'b1;
        decoded[decode_job] = decode_words;
        if (decode_job % 4 == 0)
          release_at = cycle + VERDICT_AFTER_END - 1;
        else
          decode_busy = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Job source
  // --------------------------------------------------------------------------

  int          job_queue_words [$];
  int          jobs_sent = 0;

  initial begin
    void'($value$plusargs("jobs=%d", jobs_total));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("fail_from=%d", fail_from));
    void'($value$plusargs("fail_count=%d", fail_count));
    void'($value$plusargs("ready_pct=%d", res_ready_pct));
    void'($urandom(seed));
    for (int j = 0; j < int'(jobs_total); j++) begin
      automatic int n = (j % 17 == 3) ? int'(max_length) : $urandom_range(1, max_length);
      plan[j] = pick_plan(j);
      for (int i = 0; i < n; i++)
        source[j].push_back(byte'($urandom));
    end
  end

  // Stored faults act on expanded jobs (odd identifiers) or on jobs that
  // failed twice (even identifiers)
  function automatic bit expanded_job(int job);
    return plan[job] == PLAN_EXPANDED ||
           (plan[job] inside {PLAN_STORED_PARITY, PLAN_STORED_CORRUPT} && job % 2 == 1);
  endfunction

  logic [63:0] job_words [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else begin
      if (job_valid && job_ready)
        void'(job_words.pop_front());
      if (job_words.size() == 0 && jobs_sent < int'(jobs_total)) begin
        automatic int n = source[jobs_sent].size();
        job_words.push_back({16'h0, 32'(jobs_sent), 3'b0, 13'(n)});
        for (int w = 0; w < (n + 7) / 8; w++) begin
          automatic logic [63:0] word = '0;
          for (int b = 0; b < 8; b++)
            if (8*w + b < n) word[8*b +: 8] = source[jobs_sent][8*w + b];
          job_words.push_back(word);
        end
        jobs_sent++;
      end
      job_valid <= job_words.size() > 0;
      job_data  <= job_words.size() > 0 ? job_words[0] : '0;
    end
  end

  // --------------------------------------------------------------------------
  // Result checker
  // --------------------------------------------------------------------------

  logic [63:0] record_words [$];
  int          completion_order [$];

  always @(posedge clk)
    if (rst_n && trace_complete_valid)
      completion_order.push_back(trace_complete_job_id);

  int          records_done = 0;
  int          aborted_job  = -1;
  int          flag_errors  = 0;

  always @(negedge clk) res_ready = $urandom_range(0, 99) < res_ready_pct;

  task automatic check_record(logic [63:0] words [$], bit aborted);
    int    job    = words[1][31:0];
    int    n      = words[0][63:48];
    int    type_  = words[0][7:0];
    int    code   = words[0][15:8];
    int    flags  = words[0][23:16];
    int    eng    = words[0][27:24];
    int    paybytes = words[0][47:32];
    plan_t p;
    byte   expect_payload [$];
    int    expect_type, expect_code, expect_flags;
    if (!plan.exists(job)) begin
      fail($sformatf("record for unknown job %0d", job));
      return;
    end
    p = plan[job];
    if (n != source[job].size()) fail($sformatf("job %0d length %0d", job, n));
    if (words[1][63:32] != crc32(source[job])) fail($sformatf("job %0d CRC field", job));

    expect_code  = 0;
    expect_flags = 0;
    case (p)
      PLAN_PASS:                                  expect_type = 1;
      PLAN_MISMATCH_ONCE, PLAN_DECODE_ERROR_ONCE: begin expect_type = 1; expect_flags = 1; end
      PLAN_FAIL_TWICE:                            begin expect_type = 2; expect_flags = 5; end
      PLAN_EXPANDED:                              begin expect_type = 2; expect_flags = 2; end
      PLAN_COMPARE_PARITY:                        begin expect_type = 3; expect_code = 8'h20; end
      PLAN_RETRY_PARITY:                          begin expect_type = 3; expect_code = 8'h20; expect_flags = 1; end
      PLAN_RETRY_CORRUPT:                         begin expect_type = 3; expect_code = 8'h21; expect_flags = 1; end
      PLAN_STORED_PARITY, PLAN_STORED_CORRUPT: begin
        expect_type  = 2;
        expect_flags = expanded_job(job) ? 2 : 5;
      end
      default: expect_type = 0;
    endcase

    if (p inside {PLAN_STORED_PARITY, PLAN_STORED_CORRUPT}) begin
      if (aborted) begin
        aborted_job = job;
        return;
      end
      if (aborted_job != job) fail($sformatf("job %0d: stored fault without an aborted record", job));
      aborted_job  = -1;
      expect_type  = 3;
      expect_code  = p == PLAN_STORED_PARITY ? 8'h20 : 8'h21;
    end else if (aborted)
      fail($sformatf("job %0d aborted", job));

    if (type_ != expect_type || code != expect_code || flags != expect_flags)
      fail($sformatf("job %0d plan %s: type %0d code %02h flags %0d, expected %0d %02h %0d",
                     job, p.name(), type_, code, flags, expect_type, expect_code, expect_flags));

    if (p inside {PLAN_MISMATCH_ONCE, PLAN_FAIL_TWICE} && words[2][7:0] != 8'h10)
      fail($sformatf("job %0d first code %02h", job, words[2][7:0]));
    if (p == PLAN_DECODE_ERROR_ONCE && words[2][7:0] != 8'h05)
      fail($sformatf("job %0d first code %02h", job, words[2][7:0]));
    if (p == PLAN_FAIL_TWICE && words[2][15:8] != 8'h10)
      fail($sformatf("job %0d second code %02h", job, words[2][15:8]));
    if (type_ == 1 && eng != final_eng[job])
      fail($sformatf("job %0d engine field %0d, accepted attempt ran on %0d", job, eng, final_eng[job]));
    if (type_ == 1 && words[2][28:16] != decoded[job])
      fail($sformatf("job %0d decode cycles %0d", job, words[2][28:16]));

    // Payload
    if (type_ == 1)
      foreach (source[job][i]) expect_payload.push_back(source[job][i] ^ 8'h5A);
    if (type_ == 2) begin
      expect_payload = {8'h01, byte'(n), byte'(n >> 8), byte'(~n), byte'(~n >> 8)};
      foreach (source[job][i]) expect_payload.push_back(source[job][i]);
    end
    if (paybytes != expect_payload.size())
      fail($sformatf("job %0d payload bytes %0d, expected %0d", job, paybytes, expect_payload.size()));
    while (expect_payload.size() % 8 != 0) expect_payload.push_back(8'h00);
    if (words.size() != 4 + expect_payload.size() / 8)
      fail($sformatf("job %0d record of %0d words, expected %0d", job, words.size(),
                     4 + expect_payload.size() / 8));
    else
      for (int w = 4; w < words.size(); w++)
        for (int b = 0; b < 8; b++)
          if (words[w][8*b +: 8] != expect_payload[8*(w-4) + b]) begin
            fail($sformatf("job %0d payload byte %0d", job, 8*(w-4) + b));
            return;
          end
    if (completion_order.size() == 0 || completion_order[0] != job)
      fail($sformatf("job %0d record out of verdict order (next verdict job %0d)", job,
                     completion_order.size() ? completion_order[0] : -1));
    else
      void'(completion_order.pop_front());
    if (record_seen.exists(job)) fail($sformatf("job %0d has two records", job));
    record_seen[job] = 1'b1;
    records_done++;
  endtask

  always @(posedge clk)
    if (rst_n && res_valid && res_ready) begin
      record_words.push_back(res_data);
      if (res_last) begin
        check_record(record_words, res_abort);
        record_words = {};
      end
    end

  // Idle cycles between a record that left whole and the next record's first
  // word, which the registered record offer and record_done hold to at least
  // RECORD_GAP
  localparam int RECORD_GAP = 4;
  longint record_end = -1;
  int     record_gap_min = 1 << 30;

  always @(posedge clk)
    if (rst_n && res_valid) begin
      if (record_end >= 0) begin
        if (int'(cycle - record_end - 1) < record_gap_min) record_gap_min = int'(cycle - record_end - 1);
        record_end = -1;
      end
      if (res_ready && res_last && !res_abort) record_end = cycle;
    end

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  int peak_entries = 0;
  int plan_count [plan_t];
  int aborts = 0;
  int retries_seen = 0;
  always @(posedge clk) if (rst_n && res_valid && res_ready && res_last && res_abort) aborts++;
  always @(posedge clk) if (rst_n && trace_retry_valid) retries_seen++;
  always @(posedge clk) if (entries_used > peak_entries) peak_entries = entries_used;

  initial begin
    for (int e = 0; e < ENGINES; e++) begin
      run_half[e]  = -1;
      fifo_next[e] = 0;
      fifo_busy[e] = '{0, 0};
    end
    for (int s = 0; s < 16; s++) begin
      slot_job[s] = -1;
      entry_engine[s] = -1;
    end
    done_half = '0; done_retry = '0; done_entry = '0; done_bytes = '0; done_expanded = '0; done_crc = '0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    fork
      wait (records_done == int'(jobs_total));
      repeat (timeout_cycles) @(posedge clk);
    join_any
    repeat (20) @(posedge clk);
    if (records_done != int'(jobs_total))
      fail($sformatf("deadlock or loss: %0d of %0d records after %0d cycles", records_done,
                     jobs_total, cycle));
    if (aborted_job != -1) fail("aborted record without its error record");
    if (waiting_order.size() != 0) fail("finished streams never granted");
    if (overlapped_grants == 0) fail("no grant came before the previous job's verdict");
    if (grants_at_verdict == 0) fail("no grant came in the cycle of the previous job's verdict");
    if (record_gap_min != RECORD_GAP)
      fail($sformatf("shortest gap between records %0d cycles, expected %0d", record_gap_min, RECORD_GAP));
    $display("tb_control: %0d grants before the previous job's verdict, %0d in its cycle", overlapped_grants,
             grants_at_verdict);
    foreach (plan[j]) plan_count[plan[j]]++;
    foreach (plan_count[p]) $display("tb_control: %-24s %0d jobs", p.name(), plan_count[p]);
    $display("tb_control: %0d jobs, %0d cycles, peak entries %0d, %0d retries, %0d aborted records, errors %0d",
             jobs_total, cycle, peak_entries, retries_seen, aborts, errors);
    if (errors != 0) $fatal(1, "tb_control: FAIL");
    $display("tb_control: PASS");
    $finish;
  end

endmodule
