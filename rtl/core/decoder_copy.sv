// ============================================================================
// decoder_copy.sv
// Copy stage, byte sources and history addresses
// ============================================================================

// Item end positions and running match counts only grow, so the test "ends
// within the cycle and is at most the second match" already holds for a
// prefix of the slots, and the cycle ends at the first slot that fails it.
// Slots below the head item count as taken. Running match counts are taken
// modulo 8, which cannot alias, because a slot eight matches past the head
// ends at least 22 bytes later.
module decoder_copy
  import verify_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [1:0]             usable,
  input  logic [15:0][1:0]       slot_kind,
  input  logic [15:0][11:0]      slot_value,
  input  logic [15:0][12:0]      slot_end,
  input  logic [15:0][2:0]       slot_matches,
  input  logic [1:0][7:0]        slot_code,
  output logic [1:0]             release_count,
  output logic                   end_taken,

  output logic [1:0][7:0][8:0]   read_address,
  output logic [1:0][7:0]        read_enable,

  output logic [7:0][2:0]        lane_type,
  output logic [7:0][2:0]        lane_source,
  output logic [7:0]             lane_copy,
  output logic [7:0][7:0]        lane_literal,
  output logic [11:0]            lane_position,
  output logic                   lane_end,
  output logic [7:0]             lane_code,
  output logic [12:0]            lane_cycles
);

  localparam logic [1:0] KIND_LITERAL = 2'd0;
  localparam logic [1:0] KIND_MATCH   = 2'd1;
  localparam logic [1:0] KIND_END     = 2'd2;

  localparam logic [2:0] SOURCE_NONE    = 3'd0;
  localparam logic [2:0] SOURCE_LITERAL = 3'd1;
  localparam logic [2:0] SOURCE_HISTORY = 3'd2;
  localparam logic [2:0] SOURCE_RECENT  = 3'd3;
  localparam logic [2:0] SOURCE_OLDER   = 3'd4;
  localparam logic [2:0] SOURCE_OLDEST  = 3'd5;
  localparam logic [2:0] SOURCE_OWN     = 3'd6;

  // --------------------------------------------------------------------------
  // Copy loop
  // --------------------------------------------------------------------------

  logic [12:0] position;
  logic [2:0]  match_base;
  logic [2:0]  head_item;

  logic [12:0]        limit;
  logic [15:0]        below;
  logic [15:0]        live;
  logic [15:0]        fit;
  logic [15:0]        counted;
  logic [15:0]        take;
  logic [15:0]        last;
  logic [15:0]        partial;
  logic               none;
  logic [12:0]        next_position;
  logic [2:0]         next_match_base;
  logic [2:0]         next_head_item;
  logic               end_group;

  assign limit = position + 13'd8;

  // Slot end relative to the cycle's first byte, compared in LUTs
  logic [13:0] difference [16];
  logic [15:0] ahead;

  always_comb
    for (int i = 0; i < 16; i++) begin
      difference[i] = {1'b0, slot_end[i]} - {1'b0, position};
      ahead[i]      = !difference[i][13] && difference[i][12:4] != '0;
    end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      below[i]   = i < 8 && 3'(i) < head_item;
      live[i]    = i < 8 ? usable[0] && !below[i] : usable[1];
      fit[i]     = difference[i][13] || (!ahead[i] && difference[i][3:0] <= 4'd8);
      counted[i] = 3'(slot_matches[i] - match_base) <= 3'd2;
      take[i]    = below[i] || (live[i] && fit[i] && counted[i]);
    end
    for (int i = 0; i < 16; i++) begin
      last[i]    = take[i] && (i == 15 || !take[(i + 1) % 16]);
      partial[i] = (i == 0 || take[(i + 15) % 16]) && live[i] && slot_kind[i] == KIND_MATCH
                   && counted[i] && !fit[i];
    end
    none = !take[0];
  end

  // One select on the last slot taken
  always_comb begin
    logic [12:0] end_position;
    logic [2:0]  match_count;
    logic [2:0]  item;
    end_position = '0;
    match_count      = '0;
    item         = '0;
    for (int i = 0; i < 16; i++)
      if (last[i]) begin
        end_position = end_position | slot_end[i];
        match_count      = match_count | slot_matches[i];
        item         = item | 3'((i + 1) % 8);
      end
    next_position   = |partial ? limit : none ? position : end_position;
    next_match_base = none ? match_base : match_count;
    next_head_item  = none ? head_item : item;
  end

  always_comb begin
    end_taken = 1'b0;
    end_group = 1'b0;
    for (int i = 0; i < 16; i++)
      if (take[i] && !below[i] && slot_kind[i] == KIND_END) begin
        end_taken = 1'b1;
        end_group = i >= 8;
      end
  end

  assign release_count = take[15] ? 2'd2 : take[7] ? 2'd1 : 2'd0;

  // Positions and match counts start at zero with every job
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      position   <= '0;
      match_base <= '0;
      head_item  <= '0;
    end else if (end_taken) begin
      position   <= '0;
      match_base <= '0;
      head_item  <= '0;
    end else begin
      position   <= next_position;
      match_base <= next_match_base;
      head_item  <= next_head_item;
    end

  // --------------------------------------------------------------------------
  // Items of the cycle
  // --------------------------------------------------------------------------

  logic [15:0][3:0]   relative_end;
  logic [15:0]        starts_inside;
  logic [15:0]        match_slot [2];

  always_comb
    for (int i = 0; i < 16; i++) begin
      relative_end[i]  = difference[i][13] ? 4'd0 : !fit[i] ? 4'd8 : difference[i][3:0];
      starts_inside[i] = difference[i][13] || (!ahead[i] && difference[i][3:0] < 4'd8);
    end

  // A match slot eight matches on would alias, but it starts past the cycle
  always_comb
    for (int m = 0; m < 2; m++) begin
      logic [15:0] found;
      for (int i = 0; i < 16; i++)
        found[i] = live[i] && slot_kind[i] == KIND_MATCH
                   && 3'(slot_matches[i] - match_base) == 3'(m + 1)
                   && (i == 0 || starts_inside[(i + 15) % 16]);
      match_slot[m] = found;
    end

  logic [15:0][7:0]   window_literal;
  logic [15:0][7:0]   window_value;
  logic [1:0]         window_match;
  logic [1:0][3:0]    window_first;
  logic [1:0][3:0]    window_last;
  logic [1:0][11:0]   window_distance;
  logic [3:0]         window_bytes;
  logic [12:0]        window_position;
  logic               window_end;
  logic [7:0]         window_code;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      window_literal      <= '0;
      window_value        <= '0;
      window_match        <= '0;
      window_first        <= '0;
      window_last         <= '0;
      window_distance     <= '0;
      window_bytes        <= '0;
      window_position     <= '0;
      window_end          <= 1'b0;
      window_code         <= '0;
    end else begin
      // A literal's lane follows from its own end position
      for (int i = 0; i < 16; i++) begin
        logic [12:0] end_position;
        logic [11:0] value;
        logic [7:0]  lanes;
        end_position = slot_end[i];
        value        = slot_value[i];
        for (int lane = 0; lane < 8; lane++)
          lanes[lane] = take[i] && !below[i] && slot_kind[i] == KIND_LITERAL
                        && end_position[2:0] - 3'd1 == 3'(lane);
        window_literal[i] <= lanes;
        window_value[i]   <= value[7:0];
      end
      for (int m = 0; m < 2; m++) begin
        logic [3:0]  first;
        logic [3:0]  final_end;
        logic [11:0] distance;
        logic [15:0] found;
        first     = '0;
        final_end = '0;
        distance  = '0;
        found     = match_slot[m];
        for (int i = 0; i < 16; i++)
          if (found[i]) begin
            first     = first | (i == 0 ? 4'd0 : relative_end[(i + 15) % 16]);
            final_end = final_end | relative_end[i];
            distance  = distance | slot_value[i];
          end
        window_match[m]    <= |match_slot[m];
        window_first[m]    <= first;
        window_last[m]     <= final_end;
        window_distance[m] <= distance;
      end
      window_bytes    <= 4'(next_position[3:0] - position[3:0]);
      window_position <= position;
      window_end      <= end_taken;
      window_code     <= end_group ? slot_code[1] : slot_code[0];
    end

  // --------------------------------------------------------------------------
  // Byte counts of the three copy cycles before
  // --------------------------------------------------------------------------

  logic [4:0] count_recent;
  logic [4:0] count_older;
  logic [4:0] count_oldest;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      count_recent <= '0;
      count_older  <= '0;
      count_oldest <= '0;
    end else if (window_end) begin
      count_recent <= '0;
      count_older  <= '0;
      count_oldest <= '0;
    end else begin
      count_recent <= 5'(window_bytes);
      count_older  <= 5'(window_bytes) + count_recent;
      count_oldest <= 5'(window_bytes) + count_older;
    end

  // --------------------------------------------------------------------------
  // Sources by offset from each match's base
  // --------------------------------------------------------------------------

  // The bytes of a match in one cycle read at most 8 bytes from its base,
  // the position of its first byte in the cycle minus the distance. A
  // source at or after the cycle's start is a byte of the cycle itself.
  logic [1:0]            match_valid;
  logic [1:0][12:0]      match_base_position;
  logic [1:0][7:0][2:0]  offset_type;

  // The three cycles before hold at most 24 bytes, so a source 32 or more
  // bytes back is always in the history and the rest is compared in 7 bits.
  // Only literals precede the first match in its cycle, so a source of the
  // first match inside the cycle is a literal.
  always_comb
    for (int m = 0; m < 2; m++) begin
      logic [12:0]     base;
      logic [12:0]     gap;
      logic            far;
      logic [7:0][2:0] types;
      logic [6:0]      past_recent;
      logic [6:0]      past_older;
      logic [6:0]      past_oldest;
      base = window_position + 13'(window_first[m]) - 13'(window_distance[m]);
      gap  = 13'(window_distance[m]) - 13'(window_first[m]);
      far  = !gap[12] && gap[11:5] != '0;

      // Offset o reaches back gap - o bytes, so each bound is met from the
      // offset at which gap less that bound is at most o
      past_recent = 7'(gap[4:0]) - 7'(count_recent);
      past_older  = 7'(gap[4:0]) - 7'(count_older);
      past_oldest = 7'(gap[4:0]) - 7'(count_oldest);
      for (int o = 0; o < 8; o++) begin
        if (far)
          types[o] = SOURCE_HISTORY;
        else if (gap[12] || (gap[4:3] == 2'b00 && gap[2:0] <= 3'(o)))
          types[o] = m == 0 ? SOURCE_LITERAL : SOURCE_OWN;
        else if (past_recent[6] || (past_recent[5:3] == 3'b000 && past_recent[2:0] <= 3'(o)))
          types[o] = SOURCE_RECENT;
        else if (past_older[6] || (past_older[5:3] == 3'b000 && past_older[2:0] <= 3'(o)))
          types[o] = SOURCE_OLDER;
        else if (past_oldest[6] || (past_oldest[5:3] == 3'b000 && past_oldest[2:0] <= 3'(o)))
          types[o] = SOURCE_OLDEST;
        else
          types[o] = SOURCE_HISTORY;
      end
      match_valid[m]         = window_match[m] && window_first[m] < window_bytes;
      match_base_position[m] = base;
      offset_type[m]         = types;
    end

  // --------------------------------------------------------------------------
  // History read addresses
  // --------------------------------------------------------------------------

  // A bank is read only when its position lies below the first byte of the
  // copy cycle three back, which the history already holds. A bank below
  // the base's own bank reads the next row.
  always_comb
    for (int m = 0; m < 2; m++) begin
      logic [12:0]     reach;
      logic [12:0]     base;
      logic [8:0]      row_next;
      logic [7:0][8:0] addresses;
      logic [7:0]      enables;
      reach    = 13'(window_distance[m]) - 13'(6'(window_first[m]) + 6'(count_oldest));
      base     = match_base_position[m];
      row_next = base[11:3] + 9'd1;
      for (int bank = 0; bank < 8; bank++) begin
        logic [2:0] step;
        step            = 3'(bank) - base[2:0];
        addresses[bank] = 3'(bank) < base[2:0] ? row_next : base[11:3];
        enables[bank]   = match_valid[m] && !reach[12] && (reach[11:3] != '0 || step < reach[2:0]);
      end
      read_address[m] = addresses;
      read_enable[m]  = enables;
    end

  // --------------------------------------------------------------------------
  // Source of every output lane
  // --------------------------------------------------------------------------

  // Offset within a match of distance 1 to 7 that repeats its own bytes, by
  // {distance, offset}, as a table so that it maps to LUTs
  function automatic logic [63:0][2:0] repeat_table();
    for (int index = 0; index < 64; index++)
      repeat_table[index] = index < 8 ? 3'(index) : 3'((index % 8) % (index / 8));
  endfunction

  localparam logic [64*3-1:0] REPEAT = repeat_table();

  function automatic logic [2:0] repeat_offset(input logic [2:0] offset, input logic [11:0] distance);
    return distance[11:3] == '0 ? REPEAT[{distance[2:0], offset}*3 +: 3] : offset;
  endfunction

  logic [7:0][2:0] next_type;
  logic [7:0][2:0] next_source;
  logic [7:0]      next_copy;
  logic [7:0][7:0] next_literal;

  always_comb
    for (int lane = 0; lane < 8; lane++) begin
      logic [2:0]      offset;
      logic [1:0]      covered;
      logic [1:0][2:0] step;
      offset = 3'(lane) - window_position[2:0];
      for (int m = 0; m < 2; m++) begin
        logic [3:0] first;
        first      = window_first[m];
        covered[m] = match_valid[m] && {1'b0, offset} >= first && {1'b0, offset} < window_last[m]
                     && {1'b0, offset} < window_bytes;
        step[m]    = repeat_offset(offset - first[2:0], window_distance[m]);
      end
      if (covered[1]) begin
        next_type[lane]   = offset_type[1][step[1]];
        next_source[lane] = match_base_position[1][2:0] + step[1];
        next_copy[lane]   = 1'b1;
      end else if (covered[0]) begin
        next_type[lane]   = offset_type[0][step[0]];
        next_source[lane] = match_base_position[0][2:0] + step[0];
        next_copy[lane]   = 1'b0;
      end else begin
        next_type[lane]   = {1'b0, offset} < window_bytes ? SOURCE_LITERAL : SOURCE_NONE;
        next_source[lane] = 3'(lane);
        next_copy[lane]   = 1'b0;
      end

      next_literal[lane] = '0;
      for (int i = 0; i < 16; i++) begin
        logic [7:0] lanes;
        lanes = window_literal[i];
        if (lanes[lane])
          next_literal[lane] = next_literal[lane] | window_value[i];
      end
    end

  // --------------------------------------------------------------------------
  // Decode cycles of the job
  // --------------------------------------------------------------------------

  logic        seen;
  logic [12:0] span;
  logic [12:0] last_span;
  logic [12:0] span_now;
  logic [12:0] last_now;

  assign span_now = seen ? span + 13'd1 : {12'd0, window_bytes != '0};
  assign last_now = window_bytes != '0 ? span_now : last_span;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      seen      <= 1'b0;
      span      <= '0;
      last_span <= '0;
    end else if (window_end) begin
      seen      <= 1'b0;
      span      <= '0;
      last_span <= '0;
    end else begin
      seen      <= seen || window_bytes != '0;
      span      <= span_now;
      last_span <= last_now;
    end

  // --------------------------------------------------------------------------
  // Lane registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      lane_type     <= '0;
      lane_source   <= '0;
      lane_copy     <= '0;
      lane_literal  <= '0;
      lane_position <= '0;
      lane_end      <= 1'b0;
      lane_code     <= '0;
      lane_cycles   <= '0;
    end else begin
      lane_type     <= next_type;
      lane_source   <= next_source;
      lane_copy     <= next_copy;
      lane_literal  <= next_literal;
      lane_position <= window_position[11:0];
      lane_end      <= window_end;
      lane_code     <= window_code;
      lane_cycles   <= last_now;
    end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk)
    if (rst_n) begin
      int match_count;
      match_count = 0;
      for (int i = 0; i < 16; i++)
        if (slot_kind[i] == KIND_MATCH && ((take[i] && !below[i]) || partial[i]))
          match_count++;
      assert (match_count <= 2) else $error("decoder_copy: %0d matches in one cycle", match_count);
      assert (next_position - position <= 13'd8 && next_position >= position)
        else $error("decoder_copy: %0d bytes in one cycle", next_position - position);
      assert ($countones(partial) <= 1) else $error("decoder_copy: two partial matches");
      for (int m = 0; m < 2; m++)
        assert ($countones(match_slot[m]) <= 1) else $error("decoder_copy: match %0d found twice", m);
    end
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
