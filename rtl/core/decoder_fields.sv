// ============================================================================
// decoder_fields.sv
// Literal values, lengths, distances and code checks at the starts
// ============================================================================

module decoder_fields
  import verify_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start_valid,
  input  logic               start_zlib,
  input  logic               walk_valid,
  input  logic [7:0][5:0]    walk_starts,
  input  logic [3:0]         walk_count,
  input  logic [2:0]         walk_stop,
  input  logic [94:0]        walk_bits,
  input  logic [6:0]         walk_left,
  input  logic               walk_first,
  input  logic [7:0]         walk_header,

  output logic               field_valid,
  output logic [3:0]         field_count,
  output logic [7:0][1:0]    field_kind,
  output logic [7:0][8:0]    field_value,
  output logic [7:0][8:0]    field_bytes,
  output logic [7:0][12:0]   field_distance,
  output logic [7:0][7:0]    field_code
);

  typedef enum logic [1:0] {
    FIELD_LITERAL,
    FIELD_MATCH,
    FIELD_END,
    FIELD_FAIL
  } field_kind_t;

  // --------------------------------------------------------------------------
  // Tables of RFC 1951 section 3.2.5
  // --------------------------------------------------------------------------

  // Length tables by symbol - 256
  function automatic logic [31:0][8:0] length_base_table();
    int base;
    base = 3;
    length_base_table = '0;
    for (int symbol = 1; symbol < 32; symbol++) begin
      int extra;
      extra = symbol < 9 || symbol >= 29 ? 0 : (symbol - 1) / 4 - 1;
      length_base_table[symbol] = symbol == 29 ? 9'd258 : 9'(base);
      base += 1 << extra;
    end
  endfunction

  function automatic logic [31:0][2:0] length_extra_table();
    for (int symbol = 0; symbol < 32; symbol++)
      length_extra_table[symbol] = symbol < 9 || symbol >= 29 ? 3'd0 : 3'((symbol - 1) / 4 - 1);
  endfunction

  // Distance code position by {short code, symbol - 256}
  function automatic logic [63:0][3:0] distance_at_table();
    for (int index = 0; index < 64; index++) begin
      int symbol;
      int extra;
      symbol = index % 32;
      extra  = symbol < 9 || symbol >= 29 ? 0 : (symbol - 1) / 4 - 1;
      distance_at_table[index] = 4'(index >= 32 ? 7 + extra : 8 + extra);
    end
  endfunction

  function automatic logic [31:0][15:0] distance_base_table();
    int base;
    base = 1;
    for (int code = 0; code < 32; code++) begin
      int extra;
      extra = code < 4 ? 0 : code / 2 - 1;
      distance_base_table[code] = 16'(base);
      base += 1 << extra;
    end
  endfunction

  function automatic logic [31:0][3:0] distance_extra_table();
    for (int code = 0; code < 32; code++)
      distance_extra_table[code] = code < 4 || code >= 30 ? 4'd0 : 4'(code / 2 - 1);
  endfunction

  // End of the byte that holds bit start + 6, plus one byte, in bits, and
  // with the trailer of a zlib stream behind it
  function automatic logic [63:0][6:0] padded_end_table(input int trailer_bits);
    for (int start = 0; start < 64; start++)
      padded_end_table[start] = 7'((start + 6) / 8 * 8 + 8 + trailer_bits);
  endfunction

  // Compared bit by bit, so that it maps to LUTs and not to a carry chain
  function automatic logic below(input logic [6:0] left, input logic [6:0] finish);
    below = 1'b0;
    for (int b = 0; b < 7; b++)
      if (left[b] != finish[b])
        below = finish[b];
  endfunction

  // Tables are flat vectors, because Icarus takes no packed-array parameter
  localparam logic [32*9-1:0]  LENGTH_BASE    = length_base_table();
  localparam logic [32*3-1:0]  LENGTH_EXTRA   = length_extra_table();
  localparam logic [64*4-1:0]  DISTANCE_AT    = distance_at_table();
  localparam logic [32*16-1:0] DISTANCE_BASE  = distance_base_table();
  localparam logic [32*4-1:0]  DISTANCE_EXTRA = distance_extra_table();
  localparam logic [64*7-1:0]  PADDED_END     = padded_end_table(0);
  localparam logic [64*7-1:0]  ZLIB_END       = padded_end_table(32);

  localparam logic [2:0] STOP_END       = 3'd1;
  localparam logic [2:0] STOP_TRUNCATED = 3'd2;
  localparam logic [2:0] STOP_LENGTH    = 3'd3;
  localparam logic [2:0] STOP_DISTANCE  = 3'd4;

  // --------------------------------------------------------------------------
  // Windows at the starts and the position of the distance code
  // --------------------------------------------------------------------------

  logic [7:0][30:0] shifted;
  logic [7:0]       shifted_short;
  logic [7:0][4:0]  shifted_symbol;
  logic [7:0][3:0]  shifted_distance_at;

  // Symbol i starts at bit 8i or later, so its window is selected only from
  // the starts it can take. Starts past the group's count are never used.
  for (genvar i = 0; i < 8; i++) begin : starts
    logic [63:0][30:0] windows;
    logic [4:0]        head;
    logic [30:0]       bits;

    always_comb
      for (int q = 0; q < 64; q++)
        windows[q] = q >= 8 * i ? walk_bits[q +: 31] : 'x;

    assign bits = windows[walk_starts[i]];
    assign head = {bits[0], bits[1], bits[2], bits[3], bits[4]};

    assign shifted[i]       = bits;
    assign shifted_short[i] = head[4:3] == 2'b00 && head[2:1] != 2'b11;

    // Length symbols 257 to 287 as 1 to 31
    assign shifted_symbol[i] = shifted_short[i] ? {bits[2], bits[3], bits[4], bits[5], bits[6]}
                                                : {2'b11, bits[5], bits[6], bits[7]};
    assign shifted_distance_at[i] = DISTANCE_AT[{shifted_short[i], shifted_symbol[i]}*4 +: 4];
  end

  logic               zlib;
  logic               window_valid;
  logic [7:0][30:0]   window;
  logic [7:0]         window_short;
  logic [7:0][4:0]    window_symbol;
  logic [7:0][3:0]    window_distance_at;
  logic [7:0][5:0]    window_start;
  logic [3:0]         window_count;
  logic [2:0]         window_stop;
  logic [6:0]         window_left;
  logic [7:0]         window_header;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      zlib         <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      if (start_valid)
        zlib <= start_zlib;
      window_valid <= walk_valid && !start_valid;
    end

  always_ff @(posedge clk) begin
    window             <= shifted;
    window_short       <= shifted_short;
    window_symbol      <= shifted_symbol;
    window_distance_at <= shifted_distance_at;
    window_start       <= walk_starts;
    window_count       <= walk_count;
    window_stop        <= walk_stop;
    window_left        <= walk_left;
    window_header      <= walk_header;
  end

  // --------------------------------------------------------------------------
  // Symbol fields
  // --------------------------------------------------------------------------

  logic [7:0][1:0]  kind;
  logic [7:0][8:0]  value;
  logic [7:0][8:0]  bytes;
  logic [7:0][12:0] distance;
  logic [7:0][7:0]  code;

  always_comb
    for (int i = 0; i < 8; i++) begin
      logic [30:0] w;
      logic [7:0]  code8;
      logic [8:0]  code9;
      logic [4:0]  symbol;
      logic [2:0]  length_extra;
      logic [3:0]  head_bits;
      logic [30:0] rest;
      logic [4:0]  distance_code;
      logic [3:0]  distance_extra;
      logic [15:0] distance_full;
      logic [2:0]  pad_bits;
      logic [5:0]  start;
      logic [6:0]  stream_end;
      logic        cut;
      logic        trailing;
      logic        last;

      w         = window[i];
      code8     = {w[0], w[1], w[2], w[3], w[4], w[5], w[6], w[7]};
      code9     = {code8, w[8]};
      symbol    = window_symbol[i];
      head_bits = window_short[i] ? 4'd7 : 4'd8;

      length_extra   = LENGTH_EXTRA[symbol*3 +: 3];
      rest           = w >> window_distance_at[i];
      distance_code  = {rest[0], rest[1], rest[2], rest[3], rest[4]};
      distance_extra = DISTANCE_EXTRA[distance_code*4 +: 4];
      distance_full  = DISTANCE_BASE[distance_code*16 +: 16]
                       + (16'(rest >> 5) & ~(16'hFFFF << distance_extra));

      // Padding after an end-of-block code and the stream's end, in bits
      // from the start of the word. A zlib stream that ends inside its
      // trailer is cut, which is checked ahead of the output length.
      start      = window_start[i];
      pad_bits   = 3'd1 - start[2:0];
      stream_end = zlib ? ZLIB_END[start*7 +: 7] : PADDED_END[start*7 +: 7];
      cut        = zlib && below(window_left, stream_end);
      trailing   = |(w[14:7] & ~(8'hFF << pad_bits)) || stream_end != window_left;

      // Distance codes from 24 start past any output position and saturate
      distance[i] = distance_code[4:3] == 2'b11 ? '1 : 13'(distance_full);

      if (window_short[i] || code8[7:3] == 5'b11000) begin
        kind[i]  = FIELD_MATCH;
        value[i] = LENGTH_BASE[symbol*9 +: 9] + 9'((w >> head_bits) & ~(31'h7FFFFFFF << length_extra));
      end else begin
        kind[i]  = FIELD_LITERAL;
        value[i] = code8[7:6] == 2'b11 && code8[5:3] != 3'd0 ? 9'(code9[7:0])
                 : 9'({code8[7:4] - 4'd3, code8[3:0]});
      end
      code[i] = CODE_OK;

      last = 4'(i) + 4'd1 == window_count;
      if (last && window_stop != '0) begin
        kind[i] = FIELD_FAIL;
        case (window_stop)
          STOP_END: begin
            kind[i] = cut ? FIELD_FAIL : FIELD_END;
            code[i] = cut ? CODE_TRUNCATED : trailing ? CODE_TRAILING_DATA : CODE_OK;
          end
          STOP_TRUNCATED: code[i] = CODE_TRUNCATED;
          STOP_LENGTH:    code[i] = CODE_BAD_LENGTH_CODE;
          STOP_DISTANCE:  code[i] = CODE_BAD_DISTANCE_CODE;
          default:        code[i] = window_header;
        endcase
      end

      // Bytes output by the symbol, taken here to shorten formation's first
      // cycle
      bytes[i] = 4'(i) >= window_count ? 9'd0
               : kind[i] == FIELD_LITERAL ? 9'd1
               : kind[i] == FIELD_MATCH ? value[i] : 9'd0;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      field_valid <= 1'b0;
    else
      field_valid <= window_valid && !start_valid;

  always_ff @(posedge clk) begin
    field_count    <= window_count;
    field_kind     <= kind;
    field_value    <= value;
    field_bytes    <= bytes;
    field_distance <= distance;
    field_code     <= code;
  end

endmodule
