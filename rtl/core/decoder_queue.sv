// ============================================================================
// decoder_queue.sv
// Group queue between formation and the copy stage
// ============================================================================

// Slots past a group's count are written as empty items that repeat the end
// position and match count of the group's last item, so the copy stage can
// treat all sixteen slots of its two groups alike. The storage is read
// without a clock, at the head and the slot after it.
module decoder_queue
  import verify_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       group_valid,
  input  logic [3:0]                 group_count,
  input  logic [7:0][1:0]            item_kind,
  input  logic [7:0][8:0]            item_value,
  input  logic [7:0][11:0]           item_distance,
  input  logic [7:0][12:0]           item_end,
  input  logic [7:0][2:0]            item_matches,
  input  logic [7:0]                 group_code,

  input  logic [1:0]                 release_count,
  output logic [1:0]                 usable,
  output logic [15:0][1:0]           slot_kind,
  output logic [15:0][11:0]          slot_value,
  output logic [15:0][12:0]          slot_end,
  output logic [15:0][2:0]           slot_matches,
  output logic [1:0][7:0]            slot_code
);

  localparam logic [1:0] KIND_LITERAL = 2'd0;
  localparam logic [1:0] KIND_EMPTY   = 2'd3;

  localparam int SLOT_BITS  = 2 + 12 + 13 + 3;
  localparam int GROUP_BITS = 8 * SLOT_BITS + 8;

  // --------------------------------------------------------------------------
  // Group written
  // --------------------------------------------------------------------------

  logic [GROUP_BITS-1:0] write_word;

  always_comb begin
    logic [12:0] last_end;
    logic [2:0]  last_matches;
    last_end     = '0;
    last_matches = '0;
    for (int i = 0; i < 8; i++)
      if (group_count == 4'(i + 1)) begin
        last_end     = item_end[i];
        last_matches = item_matches[i];
      end

    write_word = '0;
    for (int i = 0; i < 8; i++) begin
      logic [1:0]  kind;
      logic [8:0]  literal;
      logic [11:0] value;
      logic [12:0] end_position;
      logic [2:0]  match_count;
      literal = item_value[i];
      if (4'(i) < group_count) begin
        kind         = item_kind[i];
        value        = item_kind[i] == KIND_LITERAL ? {4'd0, literal[7:0]} : item_distance[i];
        end_position = item_end[i];
        match_count  = item_matches[i];
      end else begin
        kind         = KIND_EMPTY;
        value        = '0;
        end_position = last_end;
        match_count  = last_matches;
      end
      write_word[i*SLOT_BITS +: SLOT_BITS] = {kind, value, end_position, match_count};
    end
    write_word[8*SLOT_BITS +: 8] = group_code;
  end

  // --------------------------------------------------------------------------
  // Storage and pointers
  // --------------------------------------------------------------------------

  logic [GROUP_BITS-1:0] storage [GROUP_CREDIT];
  logic [3:0]            head;
  logic [3:0]            second;
  logic [3:0]            tail;
  logic [4:0]            held;

  always_ff @(posedge clk)
    if (group_valid)
      storage[tail] <= write_word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      head   <= 4'd0;
      second <= 4'd1;
      tail   <= 4'd0;
      held   <= '0;
    end else begin
      case (release_count)
        2'd1:    begin head <= head + 4'd1; second <= second + 4'd1; end
        2'd2:    begin head <= head + 4'd2; second <= second + 4'd2; end
        default: ;
      endcase
      if (group_valid)
        tail <= tail + 4'd1;
      held <= held + 5'(group_valid) - 5'(release_count);
    end

  assign usable = {held > 5'd1, held != 5'd0};

  // --------------------------------------------------------------------------
  // Two oldest groups
  // --------------------------------------------------------------------------

  logic [1:0][GROUP_BITS-1:0] read_word;

  assign read_word[0] = storage[head];
  assign read_word[1] = storage[second];

  always_comb
    for (int g = 0; g < 2; g++) begin
      logic [GROUP_BITS-1:0] word;
      word = read_word[g];
      for (int i = 0; i < 8; i++)
        {slot_kind[g*8+i], slot_value[g*8+i], slot_end[g*8+i], slot_matches[g*8+i]} =
          word[i*SLOT_BITS +: SLOT_BITS];
      slot_code[g] = word[8*SLOT_BITS +: 8];
    end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk)
    if (rst_n) begin
      assert (!(group_valid && held == 5'(GROUP_CREDIT)))
        else $error("decoder_queue: group written into a full queue");
      assert (5'(release_count) <= held)
        else $error("decoder_queue: more groups released than held");
      assert (!group_valid || (group_count != 4'd0 && group_count <= 4'(GROUP_ITEMS)))
        else $error("decoder_queue: group of %0d items", group_count);
    end
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
