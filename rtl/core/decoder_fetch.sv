// ============================================================================
// decoder_fetch.sv
// Stream word requests and word pairs
// ============================================================================

module decoder_fetch
  import verify_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          start_valid,
  input  logic          start_zlib,
  input  logic [12:0]   start_stream_bytes,
  input  logic          stop,
  input  logic          take,

  output logic          read_enable,
  output logic [8:0]    read_index,
  input  logic [63:0]   read_data,

  output logic          pair_valid,
  output logic [94:0]   pair_bits,
  output logic [6:0]    pair_left,
  output logic          pair_first,
  output logic [7:0]    pair_header,

  output logic [31:0]   trailer
);

  localparam int OUTSTANDING = 16;

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  logic        active;
  logic [9:0]  stream_words;
  logic [9:0]  index;
  logic [4:0]  outstanding;
  logic        issue;
  logic        issue_real;

  logic [9:0]  start_words;

  assign start_words = start_stream_bytes > 13'(JOB_BYTES_MAX) ? 10'(JOB_WORDS_MAX)
                       : 10'(start_stream_bytes[12:3]) + 10'(|start_stream_bytes[2:0]);

  assign issue       = active && !stop && outstanding < 5'(OUTSTANDING);
  assign issue_real  = index < stream_words;
  assign read_enable = issue && issue_real;
  assign read_index  = index[8:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active       <= 1'b0;
      stream_words <= '0;
      index        <= '0;
      outstanding  <= '0;
    end else if (start_valid) begin
      active       <= 1'b1;
      stream_words <= start_words;
      index        <= '0;
      outstanding  <= '0;
    end else begin
      if (issue && index != '1)
        index <= index + 10'd1;
      outstanding <= outstanding + 5'(issue) - 5'(take);
    end

  // --------------------------------------------------------------------------
  // Arrivals, STREAM_READ_LATENCY cycles after the request
  // --------------------------------------------------------------------------

  logic [1:0]  pipe_valid;
  logic [1:0]  pipe_real;
  logic        arrive;
  logic [15:0] bits_left;
  logic [63:0] arrive_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pipe_valid <= '0;
      pipe_real  <= '0;
    end else begin
      pipe_valid <= start_valid ? 2'b00 : {pipe_valid[0], issue};
      pipe_real  <= {pipe_real[0], issue_real};
    end

  assign arrive = pipe_valid[1];

  // Bytes past the stream's end read as zero. The compare is written out so
  // that it maps to LUTs and not to carry chains.
  always_comb
    for (int b = 0; b < 8; b++) begin
      logic present;
      present = bits_left[15:6] != '0 || bits_left[5:3] > 3'(b)
                || (bits_left[5:3] == 3'(b) && bits_left[2:0] != '0);
      arrive_data[8*b +: 8] = pipe_real[1] && present ? read_data[8*b +: 8] : 8'd0;
    end

  // --------------------------------------------------------------------------
  // Word pairs
  // --------------------------------------------------------------------------

  logic [63:0] held;
  logic        held_valid;
  logic [6:0]  held_left;
  logic        held_first;
  logic        first_pending;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      held          <= '0;
      held_valid    <= 1'b0;
      held_left     <= '0;
      held_first    <= 1'b0;
      first_pending <= 1'b0;
      bits_left     <= '0;
    end else if (start_valid) begin
      held_valid    <= 1'b0;
      first_pending <= 1'b1;
      bits_left     <= {start_stream_bytes, 3'b000};
    end else if (arrive) begin
      held          <= arrive_data;
      held_valid    <= 1'b1;
      held_left     <= bits_left > 16'd127 ? 7'd127 : 7'(bits_left);
      held_first    <= first_pending;
      first_pending <= 1'b0;
      bits_left     <= bits_left > 16'd64 ? bits_left - 16'd64 : 16'd0;
    end

  // --------------------------------------------------------------------------
  // Trailer, the stream's last four bytes
  // --------------------------------------------------------------------------

  // An accepted zlib stream ends exactly four bytes after its padded end, so
  // its trailer is the stream's last four bytes. With r bytes in the last
  // word (8 for a whole word), trailer byte j is byte (r + 4 + j) mod 8 of
  // the last word when r + j is 4 or more, and of the word before otherwise.
  // Trailer byte 0 is the most significant.
  logic       held_new;
  logic [9:0] words_after;
  logic [2:0] tail_bytes;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      held_new    <= 1'b0;
      words_after <= '0;
      tail_bytes  <= '0;
      trailer     <= '0;
    end else if (start_valid) begin
      held_new    <= 1'b0;
      words_after <= start_words;
      tail_bytes  <= start_stream_bytes[2:0];
    end else begin
      held_new <= arrive && pipe_real[1];
      if (arrive)
        words_after <= words_after - 10'd1;
      if (held_new)
        for (int j = 0; j < 4; j++) begin
          logic [2:0] lane;
          logic       in_last;
          lane    = tail_bytes + 3'(4 + j);
          in_last = tail_bytes == '0 || 4'(tail_bytes) + 4'(j) >= 4'd4;
          if (in_last ? words_after == '0 : words_after == 10'd1)
            trailer[8*(3-j) +: 8] <= held[8*lane +: 8];
        end
    end

  // --------------------------------------------------------------------------
  // Headers of word 0
  // --------------------------------------------------------------------------

  localparam logic [7:0] CODE_ZLIB_CHECK      = 8'h0C;
  localparam logic [7:0] CODE_ZLIB_DICTIONARY = 8'h0D;
  localparam logic [7:0] CODE_ZLIB_HEADER     = 8'h0E;

  logic zlib;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      zlib <= 1'b0;
    else if (start_valid)
      zlib <= start_zlib;

  // 32 is 1 modulo 31, so the 5-bit digits of a value sum to it modulo 31.
  // Four digits of a 16-bit value sum to at most 94.
  function automatic logic multiple_of_31(input logic [15:0] value);
    logic [6:0] digits;
    digits = 7'(value[4:0]) + 7'(value[9:5]) + 7'(value[14:10]) + 7'(value[15]);
    return digits == 7'd0 || digits == 7'd31 || digits == 7'd62 || digits == 7'd93;
  endfunction

  // The Deflate header follows the two zlib bytes, BTYPE checked ahead of BFINAL
  logic [2:0] block;
  logic [7:0] header;

  assign block = zlib ? held[18:16] : held[2:0];

  always_comb
    if (zlib && held_left[6:4] == '0)
      header = CODE_TRUNCATED;
    else if (zlib && !multiple_of_31({held[7:0], held[15:8]}))
      header = CODE_ZLIB_CHECK;
    else if (zlib && held[13])
      header = CODE_ZLIB_DICTIONARY;
    else if (zlib && held[15:0] != 16'h0178)
      header = CODE_ZLIB_HEADER;
    else if (zlib ? held_left[6:3] < 4'd3 : held_left == '0)
      header = CODE_TRUNCATED;
    else
      case (block[2:1])
        2'd0:    header = CODE_BTYPE_STORED;
        2'd2:    header = CODE_BTYPE_DYNAMIC;
        2'd3:    header = CODE_BTYPE_RESERVED;
        default: header = block[0] ? CODE_OK : CODE_NOT_FINAL;
      endcase

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pair_valid  <= 1'b0;
      pair_bits   <= '0;
      pair_left   <= '0;
      pair_first  <= 1'b0;
      pair_header <= '0;
    end else begin
      pair_valid <= arrive && held_valid && !start_valid;
      if (arrive) begin
        pair_bits   <= {arrive_data[30:0], held};
        pair_left   <= held_left;
        pair_first  <= held_first;
        pair_header <= held_first ? header : CODE_OK;
      end
    end

endmodule
