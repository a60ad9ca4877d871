// ============================================================================
// decoder_data.sv
// History rotation, output byte selects and verdict
// ============================================================================

// A lane whose source is a byte of its own cycle takes that lane's source,
// which is never itself of its own cycle. The output register feeds back
// into the select of the next cycle, so the select code and every other
// input are registered ahead of it.
module decoder_data
  import verify_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [7:0][2:0]        lane_type,
  input  logic [7:0][2:0]        lane_source,
  input  logic [7:0]             lane_copy,
  input  logic [7:0][7:0]        lane_literal,
  input  logic [11:0]            lane_position,
  input  logic                   lane_end,
  input  logic [7:0]             lane_code,
  input  logic [12:0]            lane_cycles,

  input  logic [1:0][7:0][7:0]   read_data,

  output logic                   out_valid,
  output logic [7:0]             out_enable,
  output logic [63:0]            out_data,
  output logic [11:0]            out_position,
  output logic                   out_last,

  output logic                   verdict_valid,
  output logic [7:0]             verdict_code,
  output logic [12:0]            verdict_cycles
);

  localparam logic [2:0] SOURCE_NONE    = 3'd0;
  localparam logic [2:0] SOURCE_LITERAL = 3'd1;
  localparam logic [2:0] SOURCE_HISTORY = 3'd2;
  localparam logic [2:0] SOURCE_RECENT  = 3'd3;
  localparam logic [2:0] SOURCE_OLDER   = 3'd4;
  localparam logic [2:0] SOURCE_OLDEST  = 3'd5;
  localparam logic [2:0] SOURCE_OWN     = 3'd6;

  localparam int CHOICES = 26;
  localparam int CHOICE_LITERAL = 0;
  localparam int CHOICE_HISTORY = 1;
  localparam int CHOICE_RECENT  = 2;
  localparam int CHOICE_OLDER   = 10;
  localparam int CHOICE_OLDEST  = 18;

  // --------------------------------------------------------------------------
  // Sources traced and history rotated to the lanes
  // --------------------------------------------------------------------------

  logic [7:0][CHOICES-1:0] next_choice;
  logic [7:0][7:0]         next_history;
  logic [7:0][7:0]         next_literal;

  logic [15:0][7:0] history_all;

  assign history_all = read_data;

  always_comb
    for (int lane = 0; lane < 8; lane++) begin
      logic [2:0]         kind;
      logic [2:0]         source;
      logic               copy;
      logic [CHOICES-1:0] code;
      if (lane_type[lane] == SOURCE_OWN) begin
        kind   = lane_type[lane_source[lane]];
        source = lane_source[lane_source[lane]];
        copy   = lane_copy[lane_source[lane]];
      end else begin
        kind   = lane_type[lane];
        source = lane_source[lane];
        copy   = lane_copy[lane];
      end
      next_history[lane] = history_all[{copy, source}];
      next_literal[lane] = lane_literal[source];
      code = '0;
      case (kind)
        SOURCE_LITERAL: code[CHOICE_LITERAL] = 1'b1;
        SOURCE_HISTORY: code[CHOICE_HISTORY] = 1'b1;
        SOURCE_RECENT:  code[CHOICE_RECENT + int'(source)] = 1'b1;
        SOURCE_OLDER:   code[CHOICE_OLDER + int'(source)] = 1'b1;
        SOURCE_OLDEST:  code[CHOICE_OLDEST + int'(source)] = 1'b1;
        default: ;
      endcase
      next_choice[lane] = code;
    end

  logic [7:0][CHOICES-1:0] choice;
  logic [7:0][7:0]         history_byte;
  logic [7:0][7:0]         literal_byte;
  logic [7:0]              select_enable;
  logic [11:0]             select_position;
  logic                    select_end;
  logic [7:0]              select_code;
  logic [12:0]             select_cycles;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      choice          <= '0;
      history_byte    <= '0;
      literal_byte    <= '0;
      select_enable   <= '0;
      select_position <= '0;
      select_end      <= 1'b0;
      select_code     <= '0;
      select_cycles   <= '0;
    end else begin
      choice          <= next_choice;
      history_byte    <= next_history;
      literal_byte    <= next_literal;
      for (int lane = 0; lane < 8; lane++)
        select_enable[lane] <= lane_type[lane] != SOURCE_NONE;
      select_position <= lane_position;
      select_end      <= lane_end;
      select_code     <= lane_code;
      select_cycles   <= lane_cycles;
    end

  // --------------------------------------------------------------------------
  // Output byte selects
  // --------------------------------------------------------------------------

  logic [63:0] older_data;
  logic [63:0] oldest_data;
  logic [63:0] next_data;

  always_comb
    for (int lane = 0; lane < 8; lane++) begin
      logic [7:0]         value;
      logic [CHOICES-1:0] code;
      code  = choice[lane];
      value = ({8{code[CHOICE_LITERAL]}} & literal_byte[lane])
            | ({8{code[CHOICE_HISTORY]}} & history_byte[lane]);
      for (int source = 0; source < 8; source++)
        value = value
              | ({8{code[CHOICE_RECENT + source]}} & out_data[source*8 +: 8])
              | ({8{code[CHOICE_OLDER + source]}}  & older_data[source*8 +: 8])
              | ({8{code[CHOICE_OLDEST + source]}} & oldest_data[source*8 +: 8]);
      next_data[lane*8 +: 8] = value;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      out_valid    <= 1'b0;
      out_enable   <= '0;
      out_data     <= '0;
      out_position <= '0;
      out_last     <= 1'b0;
      older_data   <= '0;
      oldest_data  <= '0;
    end else begin
      out_valid    <= select_enable != '0;
      out_enable   <= select_enable;
      out_data     <= next_data;
      out_position <= select_position;
      out_last     <= select_end;
      older_data   <= out_data;
      oldest_data  <= older_data;
    end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  logic        verdict_next;
  logic [7:0]  verdict_next_code;
  logic [12:0] verdict_next_cycles;
  logic [7:0]  last_code;
  logic [12:0] last_cycles;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      last_code           <= '0;
      last_cycles         <= '0;
      verdict_next        <= 1'b0;
      verdict_next_code   <= '0;
      verdict_next_cycles <= '0;
      verdict_valid       <= 1'b0;
      verdict_code        <= '0;
      verdict_cycles      <= '0;
    end else begin
      last_code           <= select_code;
      last_cycles         <= select_cycles;
      verdict_next        <= out_last;
      verdict_next_code   <= last_code;
      verdict_next_cycles <= last_cycles;
      verdict_valid       <= verdict_next;
      verdict_code        <= verdict_next ? verdict_next_code : '0;
      verdict_cycles      <= verdict_next ? verdict_next_cycles : '0;
    end

endmodule
