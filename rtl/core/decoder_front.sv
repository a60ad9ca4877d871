// ============================================================================
// decoder_front.sv
// Decoder front end from fetch to formation
// ============================================================================

module decoder_front
  import verify_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                start_valid,
  input  logic                start_zlib,
  input  logic [12:0]         start_length,
  input  logic [12:0]         start_stream_bytes,

  output logic                read_enable,
  output logic [8:0]          read_index,
  input  logic [63:0]         read_data,

  output logic                group_valid,
  output logic [3:0]          group_count,
  output logic [7:0][1:0]     item_kind,
  output logic [7:0][8:0]     item_value,
  output logic [7:0][11:0]    item_distance,
  output logic [7:0][12:0]    item_end,
  output logic [7:0][2:0]     item_matches,
  output logic [7:0]          group_code,
  input  logic [1:0]          group_release,

  output logic [31:0]         trailer
);

  logic               failed;
  logic               drop;

  logic               symbol_valid;
  logic [4:0]         symbol_entry;
  logic [63:0][6:0]   symbol_next;
  logic [94:0]        symbol_bits;
  logic [6:0]         symbol_left;
  logic               symbol_first;
  logic [7:0]         symbol_header;

  logic               walk_valid;
  logic [7:0][5:0]    walk_starts;
  logic [3:0]         walk_count;
  logic [2:0]         walk_stop;
  logic [94:0]        walk_bits;
  logic [6:0]         walk_left;
  logic               walk_first;
  logic [7:0]         walk_header;

  logic               field_valid;
  logic [3:0]         field_count;
  logic [7:0][1:0]    field_kind;
  logic [7:0][8:0]    field_value;
  logic [7:0][8:0]    field_bytes;
  logic [7:0][12:0]   field_distance;
  logic [7:0][7:0]    field_code;

  decoder_symbols symbols (
    .clk                (clk),
    .rst_n              (rst_n),
    .start_valid        (start_valid),
    .start_zlib         (start_zlib),
    .start_stream_bytes (start_stream_bytes),
    .read_enable        (read_enable),
    .read_index         (read_index),
    .read_data          (read_data),
    .failed             (failed),
    .release_count      (group_release),
    .drop               (drop),
    .group_valid        (symbol_valid),
    .group_entry        (symbol_entry),
    .group_next         (symbol_next),
    .group_bits         (symbol_bits),
    .group_left         (symbol_left),
    .group_first        (symbol_first),
    .group_header       (symbol_header),
    .trailer            (trailer)
  );

  decoder_walk walk (
    .clk           (clk),
    .rst_n         (rst_n),
    .start_valid   (start_valid),
    .group_valid   (symbol_valid),
    .group_entry   (symbol_entry),
    .group_next    (symbol_next),
    .group_bits    (symbol_bits),
    .group_left    (symbol_left),
    .group_first   (symbol_first),
    .group_header  (symbol_header),
    .walk_valid    (walk_valid),
    .walk_starts   (walk_starts),
    .walk_count    (walk_count),
    .walk_stop     (walk_stop),
    .walk_bits     (walk_bits),
    .walk_left     (walk_left),
    .walk_first    (walk_first),
    .walk_header   (walk_header)
  );

  decoder_fields fields (
    .clk            (clk),
    .rst_n          (rst_n),
    .start_valid    (start_valid),
    .start_zlib     (start_zlib),
    .walk_valid     (walk_valid),
    .walk_starts    (walk_starts),
    .walk_count     (walk_count),
    .walk_stop      (walk_stop),
    .walk_bits      (walk_bits),
    .walk_left      (walk_left),
    .walk_first     (walk_first),
    .walk_header    (walk_header),
    .field_valid    (field_valid),
    .field_count    (field_count),
    .field_kind     (field_kind),
    .field_value    (field_value),
    .field_bytes    (field_bytes),
    .field_distance (field_distance),
    .field_code     (field_code)
  );

  decoder_formation formation (
    .clk            (clk),
    .rst_n          (rst_n),
    .start_valid    (start_valid),
    .start_length   (start_length),
    .field_valid    (field_valid),
    .field_count    (field_count),
    .field_kind     (field_kind),
    .field_value    (field_value),
    .field_bytes    (field_bytes),
    .field_distance (field_distance),
    .field_code     (field_code),
    .failed         (failed),
    .drop           (drop),
    .group_valid    (group_valid),
    .group_count    (group_count),
    .item_kind      (item_kind),
    .item_value     (item_value),
    .item_distance  (item_distance),
    .item_end       (item_end),
    .item_matches   (item_matches),
    .group_code     (group_code)
  );

endmodule
