// ============================================================================
// decoder_back.sv
// Decoder back end from group queue to verdict
// ============================================================================

// Item end positions and running match counts start from zero with every
// job. group_release and end_taken are given in the copy cycle itself.
module decoder_back
  import verify_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 group_valid,
  input  logic [3:0]           group_count,
  input  logic [7:0][1:0]      item_kind,
  input  logic [7:0][8:0]      item_value,
  input  logic [7:0][11:0]     item_distance,
  input  logic [7:0][12:0]     item_end,
  input  logic [7:0][2:0]      item_matches,
  input  logic [7:0]           group_code,
  output logic [1:0]           group_release,
  output logic                 end_taken,

  output logic                 out_valid,
  output logic [7:0]           out_enable,
  output logic [63:0]          out_data,
  output logic [11:0]          out_position,
  output logic                 out_last,

  output logic                 verdict_valid,
  output logic [7:0]           verdict_code,
  output logic [12:0]          verdict_cycles
);

  logic [1:0]             usable;
  logic [15:0][1:0]       slot_kind;
  logic [15:0][11:0]      slot_value;
  logic [15:0][12:0]      slot_end;
  logic [15:0][2:0]       slot_matches;
  logic [1:0][7:0]        slot_code;

  logic [1:0][7:0][8:0]   read_address;
  logic [1:0][7:0]        read_enable;
  logic [1:0][7:0][7:0]   read_data;

  logic [7:0][2:0]        lane_type;
  logic [7:0][2:0]        lane_source;
  logic [7:0]             lane_copy;
  logic [7:0][7:0]        lane_literal;
  logic [11:0]            lane_position;
  logic                   lane_end;
  logic [7:0]             lane_code;
  logic [12:0]            lane_cycles;

  decoder_queue queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .group_valid   (group_valid),
    .group_count   (group_count),
    .item_kind     (item_kind),
    .item_value    (item_value),
    .item_distance (item_distance),
    .item_end      (item_end),
    .item_matches  (item_matches),
    .group_code    (group_code),
    .release_count (group_release),
    .usable        (usable),
    .slot_kind     (slot_kind),
    .slot_value    (slot_value),
    .slot_end      (slot_end),
    .slot_matches  (slot_matches),
    .slot_code     (slot_code)
  );

  decoder_copy copy (
    .clk           (clk),
    .rst_n         (rst_n),
    .usable        (usable),
    .slot_kind     (slot_kind),
    .slot_value    (slot_value),
    .slot_end      (slot_end),
    .slot_matches  (slot_matches),
    .slot_code     (slot_code),
    .release_count (group_release),
    .end_taken     (end_taken),
    .read_address  (read_address),
    .read_enable   (read_enable),
    .lane_type     (lane_type),
    .lane_source   (lane_source),
    .lane_copy     (lane_copy),
    .lane_literal  (lane_literal),
    .lane_position (lane_position),
    .lane_end      (lane_end),
    .lane_code     (lane_code),
    .lane_cycles   (lane_cycles)
  );

  decoder_history history (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_address   (read_address),
    .read_enable    (read_enable),
    .read_data      (read_data),
    .write_valid    (out_valid),
    .write_enable   (out_enable),
    .write_data     (out_data),
    .write_position (out_position),
    .write_last     (out_last)
  );

  decoder_data data (
    .clk            (clk),
    .rst_n          (rst_n),
    .lane_type      (lane_type),
    .lane_source    (lane_source),
    .lane_copy      (lane_copy),
    .lane_literal   (lane_literal),
    .lane_position  (lane_position),
    .lane_end       (lane_end),
    .lane_code      (lane_code),
    .lane_cycles    (lane_cycles),
    .read_data      (read_data),
    .out_valid      (out_valid),
    .out_enable     (out_enable),
    .out_data       (out_data),
    .out_position   (out_position),
    .out_last       (out_last),
    .verdict_valid  (verdict_valid),
    .verdict_code   (verdict_code),
    .verdict_cycles (verdict_cycles)
  );

endmodule
