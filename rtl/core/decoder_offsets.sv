// ============================================================================
// decoder_offsets.sv
// Symbol end and stop flag at every offset
// ============================================================================

// Every offset gives the bit at which its symbol ends, counted from the start
// of the word (8 to 94). A symbol that stops the walk carries its reason in
// place of that bit, as a value below 7 (STOP_*).
module decoder_offsets
  import verify_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start_valid,
  input  logic               start_zlib,
  input  logic               pair_valid,
  input  logic [94:0]        pair_bits,
  input  logic [6:0]         pair_left,
  input  logic               pair_first,
  input  logic [7:0]         pair_header,

  output logic               word_valid,
  output logic [3:0]         word_slot,
  output logic [63:0][6:0]   word_ends,
  output logic [94:0]        word_bits,
  output logic [6:0]         word_left,
  output logic               word_first,
  output logic [7:0]         word_header
);

  // --------------------------------------------------------------------------
  // Codes at every offset
  // --------------------------------------------------------------------------

  // Fixed-code tables, kept as constants so that they map to LUTs and not
  // to carry chains. The extra bits of a distance code follow from its four
  // high bits.
  function automatic logic [15:0][3:0] extra_table();
    for (int high = 0; high < 16; high++)
      extra_table[high] = high < 2 || high == 15 ? 4'd0 : 4'(high - 1);
  endfunction

  // Distance code position behind the length code, 7 to 13 bits from the
  // start, as 0 to 6, by {short code, length symbol 257 to 287 as 1 to 31}
  function automatic logic [63:0][2:0] select_table();
    for (int index = 0; index < 64; index++) begin
      int symbol;
      int length_extra;
      symbol       = index % 32;
      length_extra = symbol <= 8 || symbol == 29 ? 0 : (symbol - 5) / 4;
      select_table[index] = 3'(index >= 32 ? length_extra : length_extra + 1);
    end
  endfunction

  // Flat vectors, because Icarus takes no packed-array parameter
  localparam logic [16*4-1:0] EXTRA  = extra_table();
  localparam logic [64*3-1:0] SELECT = select_table();

  localparam logic [4:0] STOP_END       = 5'd1;
  localparam logic [4:0] STOP_TRUNCATED = 5'd2;
  localparam logic [4:0] STOP_LENGTH    = 5'd3;
  localparam logic [4:0] STOP_DISTANCE  = 5'd4;
  localparam logic [4:0] STOP_HEADER    = 5'd5;

  typedef enum logic [1:0] {
    KIND_LITERAL,
    KIND_END,
    KIND_PAIR,
    KIND_BAD
  } kind_t;

  logic [63:0][1:0] first_kind;
  logic [63:0][6:0] first_reach;
  logic [63:0][3:0] first_extra;
  logic [63:0]      first_bad;

  always_comb
    for (int p = 0; p < 64; p++) begin
      logic [4:0] head;
      logic [6:0] code;
      logic [2:0] low;
      logic       short_code;
      logic [4:0] symbol;
      logic [2:0] select;
      logic [3:0] high;

      head       = {pair_bits[p], pair_bits[p+1], pair_bits[p+2], pair_bits[p+3], pair_bits[p+4]};
      code       = {pair_bits[p], pair_bits[p+1], pair_bits[p+2], pair_bits[p+3], pair_bits[p+4],
                    pair_bits[p+5], pair_bits[p+6]};
      low        = {pair_bits[p+5], pair_bits[p+6], pair_bits[p+7]};
      short_code = head[4:3] == 2'b00 && head[2:1] != 2'b11;

      // Length symbols 257 to 287 as 1 to 31
      symbol = short_code ? 5'(code) : {2'b11, low};
      select = SELECT[{short_code, symbol}*3 +: 3];

      // High bits of the distance code, selected before they are decoded
      high = '0;
      for (int d = 0; d < 7; d++)
        if (select == 3'(d))
          high = {pair_bits[p+7+d], pair_bits[p+8+d], pair_bits[p+9+d], pair_bits[p+10+d]};
      first_bad[p] = high == 4'hF;

      // End of the symbol without the distance extra bits, from constants
      // so that no carry chain is needed
      first_extra[p] = '0;
      if (short_code && code == '0) begin
        first_kind[p]  = KIND_END;
        first_reach[p] = 7'(p + 7);
      end else if (short_code || (head == 5'd24 && low < 3'd6)) begin
        first_kind[p]  = KIND_PAIR;
        first_extra[p] = EXTRA[high*4 +: 4];
        first_reach[p] = 7'(p + 12);
        for (int d = 1; d < 7; d++)
          if (select == 3'(d))
            first_reach[p] = 7'(p + 12 + d);
      end else if (head == 5'd24) begin
        first_kind[p]  = KIND_BAD;
        first_reach[p] = 7'(p + 8);
      end else begin
        first_kind[p]  = KIND_LITERAL;
        first_reach[p] = head[4:3] == 2'b11 && head[2:0] != 3'd0 ? 7'(p + 9) : 7'(p + 8);
      end
    end

  logic                     decode_valid;
  logic [3:0]               decode_slot;
  logic [63:0][1:0]         decode_kind;
  logic [63:0][6:0]         decode_reach;
  logic [63:0][3:0]         decode_extra;
  logic [63:0]              decode_bad;
  logic [94:0]              decode_bits;
  logic [6:0]               decode_left;
  logic                     decode_first;
  logic [7:0]               decode_header;
  logic [3:0]               pair_slot;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      decode_valid <= 1'b0;
      pair_slot    <= '0;
    end else begin
      decode_valid <= pair_valid && !start_valid;
      if (start_valid)
        pair_slot <= '0;
      else if (pair_valid)
        pair_slot <= pair_slot + 4'd1;
    end

  always_ff @(posedge clk) begin
    decode_slot   <= pair_slot;
    decode_kind   <= first_kind;
    decode_reach  <= first_reach;
    decode_extra  <= first_extra;
    decode_bad    <= first_bad;
    decode_bits   <= pair_bits;
    decode_left   <= pair_left;
    decode_first  <= pair_first;
    decode_header <= pair_header;
  end

  // --------------------------------------------------------------------------
  // Ends, truncation and stops
  // --------------------------------------------------------------------------

  logic [63:0][6:0] ends;
  logic             zlib;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      zlib <= 1'b0;
    else if (start_valid)
      zlib <= start_zlib;

  // Compared bit by bit, so that it maps to LUTs and not to a carry chain
  function automatic logic beyond(input logic [6:0] finish, input logic [6:0] left);
    beyond = 1'b0;
    for (int b = 0; b < 7; b++)
      if (finish[b] != left[b])
        beyond = finish[b];
  endfunction

  always_comb
    for (int p = 0; p < 64; p++) begin
      logic [6:0] finish;
      finish = decode_reach[p] + 7'(decode_extra[p]);
      // The first symbol starts at bit 3, or at bit 19 behind a zlib header
      if ((p == 3 && !zlib || p == 19 && zlib) && decode_first && decode_header != CODE_OK)
        ends[p] = 7'(STOP_HEADER);
      else if (beyond(finish, decode_left))
        ends[p] = 7'(STOP_TRUNCATED);
      else if (decode_kind[p] == KIND_BAD)
        ends[p] = 7'(STOP_LENGTH);
      else if (decode_kind[p] == KIND_PAIR && decode_bad[p])
        ends[p] = 7'(STOP_DISTANCE);
      else if (decode_kind[p] == KIND_END)
        ends[p] = 7'(STOP_END);
      else
        ends[p] = finish;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= decode_valid && !start_valid;

  always_ff @(posedge clk) begin
    word_slot    <= decode_slot;
    word_ends    <= ends;
    word_bits    <= decode_bits;
    word_left    <= decode_left;
    word_first   <= decode_first;
    word_header  <= decode_header;
  end

endmodule
