// ============================================================================
// engine_tb.sv
// Engine unit testbench top with take probes
// ============================================================================

module engine_tb
  import verify_pkg::*;
#(
  parameter int MATCH_MIN = MIN_MATCH
) (
  input  logic        clk,
  input  logic        rst_n,

  output logic        load_ready,
  output logic        retry_ready,
  input  logic        load_valid,
  input  logic [12:0] load_length,
  input  logic        load_zlib,
  input  logic [31:0] load_job_id,
  input  logic        load_retry,
  input  logic [3:0]  load_entry,
  input  logic        load_word_valid,
  input  logic [63:0] load_word,

  output logic        start_request,
  output logic [31:0] start_job_id,
  output logic [12:0] start_length,
  output logic        start_zlib,
  input  logic        start_grant,
  input  logic [3:0]  start_entry,

  input  logic        stream_half_free,
  output logic        stream_start,
  output logic        stream_valid,
  output logic [63:0] stream_data,

  output logic        stage_valid,
  output logic [3:0]  stage_entry,
  output logic [8:0]  stage_index,
  output logic [63:0] stage_data,
  input  logic        stage_ready,

  output logic        done_valid,
  output logic        done_retry,
  output logic [3:0]  done_entry,
  output logic [12:0] done_bytes,
  output logic        done_expanded,
  output logic [31:0] done_crc,

  output logic        stalled,

  input  logic        fault_adler,
  output logic        fault_adler_taken,

  // Probes
  output logic        probe_take_valid,
  output logic [11:0] probe_take_index,
  output logic        probe_take_last,
  output logic        probe_stage_spare,
  output logic        probe_pack_end,
  output logic [1:0]  probe_end_words
);

  compressor_engine #(
    .ENGINE_ID (0),
    .MATCH_MIN (MATCH_MIN)
  ) engine (.*);

  assign probe_take_valid  = engine.take_valid;
  assign probe_take_index  = engine.take_index;
  assign probe_take_last   = engine.take_last;
  assign probe_stage_spare = engine.stage_spare_valid;
  assign probe_pack_end    = engine.coder.pack_end;
  assign probe_end_words   = engine.coder.end_words;

endmodule
