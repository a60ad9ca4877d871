// ============================================================================
// engine_coder.sv
// Fixed Huffman coder and stream word packer
// ============================================================================

module engine_coder (
  input  logic        clk,
  input  logic        rst_n,

  // Symbols
  input  logic        symbol_valid,
  input  logic        symbol_match,
  input  logic [7:0]  symbol_literal,
  input  logic [8:0]  symbol_length,
  input  logic [11:0] symbol_distance,
  input  logic        symbol_first,
  input  logic        symbol_last,

  // Job being packed, the format of the job after it, and its Adler-32
  input  logic [12:0] job_length,
  input  logic        job_zlib,
  input  logic        next_zlib,
  input  logic [31:0] trailer,

  // Job packed, in the cycle of its last item
  output logic        pack_end,
  output logic [12:0] pack_bytes,
  output logic        pack_expanded,

  // Stream words and job ends, in order
  output logic        stream_valid,
  output logic [63:0] stream_data,
  output logic        job_done
);

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------

  function automatic logic [8:0] reverse9(input logic [8:0] value, input int bits);
    logic [8:0] result;
    result = '0;
    for (int i = 0; i < 9; i++)
      if (i < bits)
        result[i] = value[bits - 1 - i];
    return result;
  endfunction

  function automatic int top_bit(input logic [11:0] value);
    int result;
    result = 0;
    for (int i = 0; i < 12; i++)
      if (value[i])
        result = i;
    return result;
  endfunction

  // Literal or length code_now, reversed for the LSB-first stream
  logic [8:0]  code_now;
  logic [3:0]  code_bits_now;
  logic [4:0]  length_extra_now;
  logic [2:0]  length_extra_bits_now;
  logic [4:0]  distance_code_now;
  logic [9:0]  distance_extra_now;
  logic [3:0]  distance_extra_bits_now;

  always_comb begin
    logic [7:0]  length_value;
    logic [11:0] distance_value;
    logic [8:0]  symbol;
    int          high;
    int          extra;

    high              = 0;
    extra             = 0;
    code_now              = '0;
    code_bits_now         = '0;
    distance_code_now     = '0;
    length_value      = 8'(symbol_length - 9'd3);
    symbol            = '0;
    length_extra_now      = '0;
    length_extra_bits_now = '0;
    if (length_value < 8'd8) begin
      symbol = 9'd257 + 9'(length_value);
    end else if (length_value == 8'd255) begin
      symbol = 9'd285;
    end else begin
      high              = top_bit({4'd0, length_value});
      extra             = high - 2;
      symbol            = 9'(257 + 4 * (extra + 1) + ((32'(length_value) >> extra) & 3));
      length_extra_now      = 5'(32'(length_value) & ((1 << extra) - 1));
      length_extra_bits_now = 3'(extra);
    end

    distance_value      = symbol_distance - 12'd1;
    distance_extra_now      = '0;
    distance_extra_bits_now = '0;
    if (distance_value < 12'd4) begin
      distance_code_now = 5'(distance_value);
    end else begin
      high                = top_bit(distance_value);
      extra               = high - 1;
      distance_code_now       = 5'(2 * high + ((32'(distance_value) >> extra) & 1));
      distance_extra_now      = 10'(32'(distance_value) & ((1 << extra) - 1));
      distance_extra_bits_now = 4'(extra);
    end

    if (!symbol_match) begin
      if (symbol_literal < 8'd144) begin
        code_now      = reverse9(9'h030 + 9'(symbol_literal), 8);
        code_bits_now = 4'd8;
      end else begin
        code_now      = reverse9({1'b1, symbol_literal}, 9);
        code_bits_now = 4'd9;
      end
    end else if (symbol < 9'd280) begin
      code_now      = reverse9(symbol - 9'd256, 7);
      code_bits_now = 4'd7;
    end else begin
      code_now      = reverse9(9'h0C0 + (symbol - 9'd280), 8);
      code_bits_now = 4'd8;
    end
  end

  logic        code_valid;
  logic        code_match;
  logic        code_first;
  logic        code_last;
  logic [8:0]  code;
  logic [3:0]  code_bits;
  logic [4:0]  length_extra;
  logic [2:0]  length_extra_bits;
  logic [4:0]  distance_code;
  logic [9:0]  distance_extra;
  logic [3:0]  distance_extra_bits;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      code_valid <= 1'b0;
    else
      code_valid <= symbol_valid;

  always_ff @(posedge clk) begin
    code_match          <= symbol_match;
    code_first          <= symbol_first;
    code_last           <= symbol_last;
    code                <= code_now;
    code_bits           <= code_bits_now;
    length_extra        <= length_extra_now;
    length_extra_bits   <= length_extra_bits_now;
    distance_code       <= distance_code_now;
    distance_extra      <= distance_extra_now;
    distance_extra_bits <= distance_extra_bits_now;
  end

  // --------------------------------------------------------------------------
  // Item, one symbol with its header and end-of-block
  // --------------------------------------------------------------------------

  // The header goes in front of the first symbol and code 256 (seven zero
  // bits) after the last, so an item holds at most 28 set bits in 38. A zlib
  // job's 16 header bits go in front of its first item, whose symbol is
  // always a literal. A first symbol in the cycle of the packer's job end
  // belongs to the next job.
  logic [27:0] symbol_bits;
  logic [4:0]  symbol_count;
  logic [30:0] item_now;
  logic [5:0]  item_count_now;
  logic        item_zlib;
  logic        item_valid;
  logic        item_last;

  assign item_zlib = item_valid && item_last ? next_zlib : job_zlib;

  always_comb begin
    logic [13:0] length_part;
    logic [14:0] distance_part;
    logic [3:0]  length_part_bits;

    length_part      = 14'(code) | (14'(length_extra) << code_bits);
    length_part_bits = code_bits + 4'(length_extra_bits);
    distance_part    = {distance_extra, distance_code[0], distance_code[1], distance_code[2],
                        distance_code[3], distance_code[4]};
    if (code_match) begin
      symbol_bits  = 28'(length_part) | (28'(distance_part) << length_part_bits);
      symbol_count = 5'(length_part_bits) + 5'd5 + 5'(distance_extra_bits);
    end else begin
      symbol_bits  = 28'(code);
      symbol_count = 5'(code_bits);
    end

    if (code_first && item_zlib) begin
      item_now       = {symbol_bits[11:0], 3'b011, 16'h0178};
      item_count_now = 6'(symbol_count) + 6'd19;
    end else if (code_first) begin
      item_now       = {symbol_bits, 3'b011};
      item_count_now = 6'(symbol_count) + 6'd3;
    end else begin
      item_now       = {3'd0, symbol_bits};
      item_count_now = 6'(symbol_count);
    end
    if (code_last)
      item_count_now = item_count_now + 6'd7;
  end

  logic [30:0] item;
  logic [5:0]  item_count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      item_valid <= 1'b0;
    else
      item_valid <= code_valid;

  always_ff @(posedge clk) begin
    item_last  <= code_last;
    item       <= item_now;
    item_count <= item_count_now;
  end

  // --------------------------------------------------------------------------
  // Packer
  // --------------------------------------------------------------------------

  logic [63:0]  fill_bits;
  logic [5:0]   fill;
  logic [15:0]  job_bits;
  logic [13:0]  room;

  logic [101:0] merged;
  logic [6:0]   merged_count;
  logic [15:0]  total_bits;
  logic [12:0]  total_bytes;
  logic [12:0]  job_bytes;
  logic         expanded_now;
  logic         full_word;
  logic         full_allowed;

  assign merged       = {38'd0, fill_bits} | (102'(item) << fill);
  assign merged_count = 7'(fill) + 7'(item_count);
  assign total_bits   = job_bits + 16'(item_count);
  assign total_bytes  = 13'((total_bits + 16'd7) >> 3);
  assign job_bytes    = job_zlib ? total_bytes + 13'd4 : total_bytes;
  assign expanded_now = job_bytes > job_length;
  assign full_word    = merged_count >= 7'd64;
  assign full_allowed = room >= 14'd8;

  // Job end: the last item padded to a byte, then a zlib job's Adler-32,
  // most significant byte first, from byte end_padded of up to 17
  logic [3:0]   end_padded;
  logic [31:0]  trailer_bytes;
  logic [31:0]  trailer_turned;
  logic [16:0]  trailer_lane;
  logic [135:0] end_bits;
  logic [1:0]   end_words;

  assign end_padded    = 4'((merged_count + 7'd7) >> 3);
  assign trailer_bytes = {trailer[7:0], trailer[15:8], trailer[23:16], trailer[31:24]};

  // The trailer is turned by end_padded modulo 4 bytes, so that byte j of
  // the end takes byte j modulo 4 of the turned value in its lane. This
  // replaces a 136-bit byte shifter.
  always_comb begin
    trailer_turned = end_padded[0] ? {trailer_bytes[23:0], trailer_bytes[31:24]} : trailer_bytes;
    if (end_padded[1])
      trailer_turned = {trailer_turned[15:0], trailer_turned[31:16]};
  end

  always_comb begin
    trailer_lane = '0;
    for (int j = 0; j < 17; j++)
      for (int i = 0; i < 4; i++)
        if (j - i >= 0 && j - i < 16 && end_padded == 4'(j - i))
          trailer_lane[j] = job_zlib && item_last;
  end

  always_comb
    for (int j = 0; j < 17; j++)
      end_bits[8*j +: 8] = (j < 13 ? 8'(merged >> (8*j)) : 8'd0) |
                           (trailer_lane[j] ? trailer_turned[8*(j%4) +: 8] : 8'd0);

  // A zlib end of 97 or 98 bits puts the trailer's last byte in a third word
  always_comb
    if (expanded_now)
      end_words = 2'd0;
    else if (job_zlib && merged_count > 7'd96)
      end_words = 2'd3;
    else if (job_zlib)
      end_words = 2'd1 + 2'(merged_count > 7'd32);
    else
      end_words = 2'(merged_count != '0) + 2'(merged_count > 7'd64);

  // Words pushed this cycle, the end of an expanded job as a done marker alone
  logic        push_stream;
  logic        push_end;

  assign push_stream = item_valid && !item_last && full_word && full_allowed;
  assign push_end    = item_valid && item_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fill_bits <= '0;
      fill      <= '0;
      job_bits  <= '0;
      room      <= '0;
    end else if (item_valid) begin
      if (item_last) begin
        fill_bits <= '0;
        fill      <= '0;
        job_bits  <= '0;
        room      <= '0;
      end else begin
        if (full_word) begin
          fill_bits <= 64'(merged[101:64]);
          fill      <= 6'(merged_count - 7'd64);
        end else begin
          fill_bits <= merged[63:0];
          fill      <= 6'(merged_count);
        end
        job_bits <= total_bits;
        if (job_bits == '0)
          room <= 14'(job_length);
        else if (full_word && full_allowed)
          room <= room - 14'd8;
      end
    end

  assign pack_end      = item_valid && item_last;
  assign pack_bytes    = job_bytes;
  assign pack_expanded = expanded_now;

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------

  // A job end can push three words in one cycle, so words wait here and
  // leave one a cycle. The queue shifts toward place 0, from which every
  // word leaves.
  localparam int QUEUE_DEPTH = 4;

  logic [QUEUE_DEPTH-1:0][63:0] queue_word;
  logic [QUEUE_DEPTH-1:0]       queue_has_word;
  logic [QUEUE_DEPTH-1:0]       queue_last;
  logic [2:0]                   queue_count;
  logic [2:0]                   queue_kept;
  logic                         done_pending;

  logic [1:0]  push_count;
  logic        pop;

  assign push_count = push_end ? (end_words == '0 ? 2'd1 : end_words) : 2'(push_stream);
  assign pop        = queue_count != '0 && !done_pending;
  assign queue_kept = queue_count - 3'(pop);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      queue_count  <= '0;
      done_pending <= 1'b0;
      stream_valid <= 1'b0;
    end else begin
      queue_count  <= queue_kept + 3'(push_count);
      stream_valid <= pop && queue_has_word[0];
      done_pending <= pop && queue_last[0];
    end

  // The engine registers job_done, so done_valid falls in the cycle after the
  // last word, in which no word leaves the queue.
  assign job_done = done_pending;

  always_ff @(posedge clk) begin
    for (int place = 0; place < QUEUE_DEPTH; place++) begin
      if (pop && place < QUEUE_DEPTH - 1) begin
        queue_word[place]     <= queue_word[place + 1];
        queue_has_word[place] <= queue_has_word[place + 1];
        queue_last[place]     <= queue_last[place + 1];
      end
      for (int k = 0; k < 3; k++)
        if (2'(k) < push_count && queue_kept + 3'(k) == 3'(place)) begin
          queue_word[place]     <= 64'(end_bits[64*k +: 64]);
          queue_has_word[place] <= !(push_end && end_words == '0);
          queue_last[place]     <= push_end && 2'(k) == push_count - 2'd1;
        end
    end
    if (pop)
      stream_data <= queue_word[0];
  end

`ifndef SYNTHESIS
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n)
    4'(queue_count) + 4'(push_count) - 4'(pop) <= 4'(QUEUE_DEPTH))
    else $error("engine_coder: output queue overflow");
  assert property (@(posedge clk) disable iff (!rst_n)
    code_valid && code_first |-> !code_match)
    else $error("engine_coder: a job starts with a match");
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
