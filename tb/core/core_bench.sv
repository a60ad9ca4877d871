// ============================================================================
// core_bench.sv
// verify_core with decoder and engine probes
// ============================================================================

module core_bench (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          job_valid,
  output logic          job_ready,
  input  logic [63:0]   job_data,

  output logic          res_valid,
  input  logic          res_ready,
  output logic [63:0]   res_data,
  output logic          res_last,
  output logic          res_abort,

  output logic          csr_phase,
  input  logic          csr_request,
  input  logic          csr_write,
  input  logic [7:0]    csr_address,
  input  logic [31:0]   csr_write_data,
  output logic          csr_ack,
  output logic          csr_error,
  output logic [31:0]   csr_read_data,

  output logic          trace_grant_valid,
  output logic [3:0]    trace_grant_entry,
  output logic [2:0]    trace_grant_engine,
  output logic [31:0]   trace_grant_job_id,
  output logic [15:0]   trace_grant_sequence,
  output logic          trace_complete_valid,
  output logic [3:0]    trace_complete_entry,
  output logic [2:0]    trace_complete_engine,
  output logic [31:0]   trace_complete_job_id,
  output logic [7:0]    trace_complete_code,
  output logic          trace_complete_stored,
  output logic          trace_complete_expanded,
  output logic          trace_retry_valid,
  output logic [3:0]    trace_retry_entry,
  output logic [2:0]    trace_retry_engine,
  output logic [31:0]   trace_retry_job_id,
  output logic [7:0]    trace_retry_code,
  output logic [2:0]    trace_retry_target,

  // Decoder probes
  output logic          dec_ready,
  output logic          dec_start_valid,
  output logic [12:0]   dec_start_length,
  output logic [12:0]   dec_start_stream_bytes,
  output logic          dec_out_valid,
  output logic [7:0]    dec_out_enable,
  output logic [63:0]   dec_out_data,
  output logic [11:0]   dec_out_position,
  output logic          dec_verdict_valid,
  output logic [7:0]    dec_verdict_code,
  output logic [12:0]   dec_verdict_cycles,
  output logic          dec_out_last,
  output logic          dec_compare_valid,
  output logic          trk_resolve,
  output logic [7:0]    trk_resolve_code,

  // Engine probes
  output logic [5:0]    eng_start_grant,
  output logic [6*32-1:0] eng_start_job_id,
  output logic [6*4-1:0]  eng_start_entry,
  output logic [5:0]    eng_load_valid,
  output logic [5:0]    eng_load_ready,
  output logic [6*13-1:0] eng_load_length,
  output logic [5:0]    eng_load_retry,
  output logic [6*4-1:0]  eng_load_entry,
  output logic [5:0]    eng_done_valid,
  output logic [5:0]    eng_done_retry,
  output logic [5:0]    eng_stalled,
  output logic [5:0]    eng_retry_ready,
  output logic [5:0]    eng_take,
  output logic [5:0]    eng_loaded,
  output logic [5:0]    eng_next_retry,
  output logic [5:0]    eng_next_half,
  output logic [5:0]    eng_start_ready,
  output logic [5:0]    eng_half_free,
  output logic [5:0]    eng_first_waiting,
  output logic [5:0]    eng_running,
  output logic [5:0]    eng_take_last,
  output logic [6*2-1:0]  eng_end_words,

  // Tracker probes
  output logic [15:0]   entry_retry_wait,
  output logic [15:0]   entry_retried,
  output logic          done_bus_valid,
  output logic [2:0]    done_bus_engine
);

  // Codes of the tracker's entry states, which the probes below compare with.
  // They must follow the order of its entry_state_t.
  localparam logic [2:0] ENTRY_RUN   = 3'd1;
  localparam logic [2:0] ENTRY_RETRY = 3'd4;

  verify_core dut (
    .clk_core           (clk),
    .rst_core_n         (rst_n),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_data           (job_data),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_data           (res_data),
    .res_last           (res_last),
    .res_abort          (res_abort),
    .csr_phase          (csr_phase),
    .csr_request        (csr_request),
    .csr_write          (csr_write),
    .csr_address        (csr_address),
    .csr_write_data     (csr_write_data),
    .csr_ack            (csr_ack),
    .csr_error          (csr_error),
    .csr_read_data      (csr_read_data),
    .trace_grant_valid       (trace_grant_valid),
    .trace_grant_entry       (trace_grant_entry),
    .trace_grant_engine      (trace_grant_engine),
    .trace_grant_job_id      (trace_grant_job_id),
    .trace_grant_sequence    (trace_grant_sequence),
    .trace_complete_valid    (trace_complete_valid),
    .trace_complete_entry    (trace_complete_entry),
    .trace_complete_engine   (trace_complete_engine),
    .trace_complete_job_id   (trace_complete_job_id),
    .trace_complete_code     (trace_complete_code),
    .trace_complete_stored   (trace_complete_stored),
    .trace_complete_expanded (trace_complete_expanded),
    .trace_retry_valid       (trace_retry_valid),
    .trace_retry_entry       (trace_retry_entry),
    .trace_retry_engine      (trace_retry_engine),
    .trace_retry_job_id      (trace_retry_job_id),
    .trace_retry_code        (trace_retry_code),
    .trace_retry_target      (trace_retry_target)
  );

  // Decoder
  assign dec_ready              = dut.dec.ready;
  assign dec_start_valid        = dut.dec.start_valid;
  assign dec_start_length       = dut.dec.start_length;
  assign dec_start_stream_bytes = dut.dec.start_stream_bytes;
  assign dec_out_valid          = dut.dec.out_valid;
  assign dec_out_enable         = dut.dec.out_enable;
  assign dec_out_data           = dut.dec.out_data;
  assign dec_out_position       = dut.dec.out_position;
  assign dec_verdict_valid      = dut.dec.verdict_valid;
  assign dec_verdict_code       = dut.dec.verdict_code;
  assign dec_verdict_cycles     = dut.dec.verdict_cycles;
  assign dec_out_last           = dut.dec.out_last;
  assign dec_compare_valid      = dut.stg.compare_valid;

  // Tracker resolve and the code it gives the entry
  assign trk_resolve      = dut.trk.resolve;
  assign trk_resolve_code = dut.trk.parity_final ? 8'h20 : dut.trk.resolve_fail ? dut.trk.fail_code : 8'h00;

  // Engines
  for (genvar i = 0; i < 6; i++) begin : probe
    assign eng_start_grant[i]           = dut.eng[i].engine.start_grant;
    assign eng_start_job_id[i*32 +: 32] = dut.eng[i].engine.start_job_id;
    assign eng_start_entry[i*4 +: 4]    = dut.eng[i].engine.start_entry;
    assign eng_load_valid[i]            = dut.eng[i].engine.load_valid;
    assign eng_load_ready[i]            = dut.eng[i].engine.load_ready;
    assign eng_load_length[i*13 +: 13]  = dut.eng[i].engine.load_length;
    assign eng_load_retry[i]            = dut.eng[i].engine.load_retry;
    assign eng_load_entry[i*4 +: 4]     = dut.eng[i].engine.load_entry;
    assign eng_done_valid[i]            = dut.eng[i].engine.done_valid;
    assign eng_done_retry[i]            = dut.eng[i].engine.done_retry;
    assign eng_stalled[i]               = dut.eng[i].engine.stalled;
    assign eng_retry_ready[i]           = dut.eng[i].engine.retry_ready;
    assign eng_take[i]                  = dut.eng[i].engine.take_valid;
    assign eng_loaded[i]                = dut.eng[i].engine.next_valid && dut.eng[i].engine.next_loaded;
    assign eng_half_free[i]             = dut.eng[i].engine.stream_half_free;
    assign eng_next_retry[i]            = dut.eng[i].engine.next_retry;
    assign eng_next_half[i]             = dut.eng[i].engine.next_half;
    assign eng_first_waiting[i]         = dut.eng[i].engine.first_valid && dut.eng[i].engine.first_loaded &&
                                          !dut.eng[i].engine.first_granted;
    assign eng_running[i]               = dut.eng[i].engine.run_active;
    assign eng_take_last[i]             = dut.eng[i].engine.take_last;
    assign eng_end_words[i*2 +: 2]      = dut.eng[i].engine.coder.push_end ? dut.eng[i].engine.coder.end_words : 2'd0;
  end

  // Start conditions of the engine contract: the next job loaded, an entry
  // granted for a first attempt, a compressed FIFO half free and, for a first
  // attempt, room in staging
  for (genvar i = 0; i < 6; i++) begin : ready
    assign eng_start_ready[i] = eng_loaded[i] && dut.eng[i].engine.stream_half_free &&
                                (dut.eng[i].engine.next_retry ||
                                 ((dut.eng[i].engine.first_granted || dut.eng[i].engine.start_grant) &&
                                  !dut.eng[i].engine.stage_spare_valid));
  end

  // Done bus
  assign done_bus_valid  = dut.trk.done_bus_valid;
  assign done_bus_engine = dut.trk.done_bus_engine;

  // Entries whose first attempt failed and whose retry has not finished
  // (entry_retried), and those whose retry has not started (entry_retry_wait):
  // queued in the tracker, or loading or loaded in an engine
  logic [15:0] retry_held [6];
  for (genvar i = 0; i < 6; i++) begin : held
    assign retry_held[i] = dut.eng[i].engine.retry_valid ? 16'(1) << dut.eng[i].engine.retry_entry : '0;
  end
  for (genvar k = 0; k < 16; k++) begin : entry
    assign entry_retried[k]    = dut.trk.state[k] == ENTRY_RETRY ||
                                 (dut.trk.state[k] == ENTRY_RUN && dut.trk.retried[k]);
    assign entry_retry_wait[k] = dut.trk.state[k] == ENTRY_RETRY ||
                                 (dut.trk.state[k] == ENTRY_RUN && dut.trk.retried[k] &&
                                  (retry_held[0][k] | retry_held[1][k] | retry_held[2][k] |
                                   retry_held[3][k] | retry_held[4][k] | retry_held[5][k]));
  end

endmodule
