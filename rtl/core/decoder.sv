// ============================================================================
// decoder.sv
// Shared fixed-code Deflate decoder
// ============================================================================

module decoder
  import verify_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         ready,
  input  logic         start_valid,
  input  logic         start_zlib,
  input  logic [12:0]  start_length,
  input  logic [12:0]  start_stream_bytes,

  output logic         read_enable,
  output logic [8:0]   read_index,
  input  logic [63:0]  read_data,

  output logic         out_valid,
  output logic [7:0]   out_enable,
  output logic [63:0]  out_data,
  output logic [11:0]  out_position,
  output logic         out_last,

  output logic         verdict_valid,
  output logic [7:0]   verdict_code,
  output logic [12:0]  verdict_cycles
);

  // --------------------------------------------------------------------------
  // Front-end occupancy
  // --------------------------------------------------------------------------

  logic busy;
  logic end_taken;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      busy <= 1'b0;
    else if (start_valid)
      busy <= 1'b1;
    else if (end_taken)
      busy <= 1'b0;

  assign ready = !busy;

  // --------------------------------------------------------------------------
  // Front and back end
  // --------------------------------------------------------------------------

  logic              group_valid;
  logic [3:0]        group_count;
  logic [7:0][1:0]   item_kind;
  logic [7:0][8:0]   item_value;
  logic [7:0][11:0]  item_distance;
  logic [7:0][12:0]  item_end;
  logic [7:0][2:0]   item_matches;
  logic [7:0]        group_code;
  logic [1:0]        group_release;
  logic [31:0]       trailer;
  logic              check_valid;
  logic [7:0]        check_code;
  logic [12:0]       check_cycles;

  decoder_front front (
    .clk                (clk),
    .rst_n              (rst_n),
    .start_valid        (start_valid),
    .start_zlib         (start_zlib),
    .start_length       (start_length),
    .start_stream_bytes (start_stream_bytes),
    .read_enable        (read_enable),
    .read_index         (read_index),
    .read_data          (read_data),
    .group_valid        (group_valid),
    .group_count        (group_count),
    .item_kind          (item_kind),
    .item_value         (item_value),
    .item_distance      (item_distance),
    .item_end           (item_end),
    .item_matches       (item_matches),
    .group_code         (group_code),
    .group_release      (group_release),
    .trailer            (trailer)
  );

  decoder_back back (
    .clk            (clk),
    .rst_n          (rst_n),
    .group_valid    (group_valid),
    .group_count    (group_count),
    .item_kind      (item_kind),
    .item_value     (item_value),
    .item_distance  (item_distance),
    .item_end       (item_end),
    .item_matches   (item_matches),
    .group_code     (group_code),
    .group_release  (group_release),
    .end_taken      (end_taken),
    .out_valid      (out_valid),
    .out_enable     (out_enable),
    .out_data       (out_data),
    .out_position   (out_position),
    .out_last       (out_last),
    .verdict_valid  (check_valid),
    .verdict_code   (check_code),
    .verdict_cycles (check_cycles)
  );

  // --------------------------------------------------------------------------
  // Adler-32 check and verdict
  // --------------------------------------------------------------------------

  decoder_adler adler (
    .clk            (clk),
    .rst_n          (rst_n),
    .start_valid    (start_valid),
    .start_zlib     (start_zlib),
    .start_length   (start_length),
    .end_taken      (end_taken),
    .trailer        (trailer),
    .out_valid      (out_valid),
    .out_enable     (out_enable),
    .out_data       (out_data),
    .out_position   (out_position),
    .out_last       (out_last),
    .check_valid    (check_valid),
    .check_code     (check_code),
    .check_cycles   (check_cycles),
    .verdict_valid  (verdict_valid),
    .verdict_code   (verdict_code),
    .verdict_cycles (verdict_cycles)
  );

`ifndef SYNTHESIS
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk)
    if (rst_n)
      assert (!(start_valid && busy))
        else $error("decoder: start_valid while a job occupies the front end");
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
