// ============================================================================
// decoder_symbols.sv
// Symbol stage from fetch to symbol loop
// ============================================================================

module decoder_symbols
  import verify_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start_valid,
  input  logic               start_zlib,
  input  logic [12:0]        start_stream_bytes,

  output logic               read_enable,
  output logic [8:0]         read_index,
  input  logic [63:0]        read_data,

  input  logic               failed,
  input  logic [1:0]         release_count,
  input  logic               drop,

  output logic               group_valid,
  output logic [4:0]         group_entry,
  output logic [63:0][6:0]   group_next,
  output logic [94:0]        group_bits,
  output logic [6:0]         group_left,
  output logic               group_first,
  output logic [7:0]         group_header,

  output logic [31:0]        trailer
);

  logic               take;
  logic               stopped;

  logic               pair_valid;
  logic [94:0]        pair_bits;
  logic [6:0]         pair_left;
  logic               pair_first;
  logic [7:0]         pair_header;

  logic               word_valid;
  logic [3:0]         word_slot;
  logic [63:0][6:0]   word_ends;
  logic [94:0]        word_bits;
  logic [6:0]         word_left;
  logic               word_first;
  logic [7:0]         word_header;

  logic               table_valid;
  logic [3:0]         table_slot;
  logic [31:0][5:0]   table_exit;

  decoder_fetch fetch (
    .clk                (clk),
    .rst_n              (rst_n),
    .start_valid        (start_valid),
    .start_zlib         (start_zlib),
    .start_stream_bytes (start_stream_bytes),
    .stop               (stopped || failed),
    .take               (take),
    .read_enable        (read_enable),
    .read_index         (read_index),
    .read_data          (read_data),
    .pair_valid         (pair_valid),
    .pair_bits          (pair_bits),
    .pair_left          (pair_left),
    .pair_first         (pair_first),
    .pair_header        (pair_header),
    .trailer            (trailer)
  );

  decoder_offsets offsets (
    .clk          (clk),
    .rst_n        (rst_n),
    .start_valid  (start_valid),
    .start_zlib   (start_zlib),
    .pair_valid   (pair_valid),
    .pair_bits    (pair_bits),
    .pair_left    (pair_left),
    .pair_first   (pair_first),
    .pair_header  (pair_header),
    .word_valid   (word_valid),
    .word_slot    (word_slot),
    .word_ends    (word_ends),
    .word_bits    (word_bits),
    .word_left    (word_left),
    .word_first   (word_first),
    .word_header  (word_header)
  );

  decoder_table exits (
    .clk          (clk),
    .rst_n        (rst_n),
    .start_valid  (start_valid),
    .word_valid   (word_valid),
    .word_slot    (word_slot),
    .word_ends    (word_ends),
    .table_valid  (table_valid),
    .table_slot   (table_slot),
    .table_exit   (table_exit)
  );

  decoder_loop loop (
    .clk           (clk),
    .rst_n         (rst_n),
    .start_valid   (start_valid),
    .start_zlib    (start_zlib),
    .word_valid    (word_valid),
    .word_slot     (word_slot),
    .word_ends     (word_ends),
    .word_bits     (word_bits),
    .word_left     (word_left),
    .word_first    (word_first),
    .word_header   (word_header),
    .table_valid   (table_valid),
    .table_slot    (table_slot),
    .table_exit    (table_exit),
    .failed        (failed),
    .release_count (release_count),
    .drop          (drop),
    .take          (take),
    .stopped       (stopped),
    .group_valid   (group_valid),
    .group_entry   (group_entry),
    .group_next    (group_next),
    .group_bits    (group_bits),
    .group_left    (group_left),
    .group_first   (group_first),
    .group_header  (group_header)
  );

endmodule
