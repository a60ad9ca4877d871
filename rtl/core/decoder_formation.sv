// ============================================================================
// decoder_formation.sv
// Byte counts, output positions, checks and items of a group
// ============================================================================

// The group leaves in the second cycle without a register, so the queue
// writes it at the end of that cycle. The checks are made in the first cycle
// against the base the group will see: base, plus the bytes of the group in
// its second cycle when that group is written. The formation loop is then the
// one addition base + group bytes, and the second cycle keeps only the
// first-failure select.
module decoder_formation
  import verify_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                start_valid,
  input  logic [12:0]         start_length,

  input  logic                field_valid,
  input  logic [3:0]          field_count,
  input  logic [7:0][1:0]     field_kind,
  input  logic [7:0][8:0]     field_value,
  input  logic [7:0][8:0]     field_bytes,
  input  logic [7:0][12:0]    field_distance,
  input  logic [7:0][7:0]     field_code,

  output logic                failed,
  output logic                drop,

  output logic                group_valid,
  output logic [3:0]          group_count,
  output logic [7:0][1:0]     item_kind,
  output logic [7:0][8:0]     item_value,
  output logic [7:0][11:0]    item_distance,
  output logic [7:0][12:0]    item_end,
  output logic [7:0][2:0]     item_matches,
  output logic [7:0]          group_code
);

  localparam logic [1:0] FIELD_LITERAL = 2'd0;
  localparam logic [1:0] FIELD_MATCH   = 2'd1;
  localparam logic [1:0] FIELD_END     = 2'd2;
  localparam logic [1:0] FIELD_FAIL    = 2'd3;

  localparam logic [1:0] ITEM_END      = 2'd2;

  // --------------------------------------------------------------------------
  // Byte counts and positions within the group
  // --------------------------------------------------------------------------

  logic [12:0] job_length;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      job_length <= '0;
    else if (start_valid)
      job_length <= start_length;

  logic [7:0]       present;
  logic [7:0][8:0]  bytes;
  logic [8:0][12:0] preceding;
  logic [8:0][2:0]  matches_before;
  logic [7:0][13:0] distance_left;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      present[i] = 4'(i) < field_count;
      bytes[i]   = field_bytes[i];
    end

    // Sums of pairs, then of fours, so that no position waits for more than
    // three additions
    preceding[0] = '0;
    preceding[1] = 13'(bytes[0]);
    preceding[2] = 13'(bytes[0]) + 13'(bytes[1]);
    preceding[4] = preceding[2] + 13'(bytes[2]) + 13'(bytes[3]);
    preceding[3] = preceding[2] + 13'(bytes[2]);
    preceding[5] = preceding[4] + 13'(bytes[4]);
    preceding[6] = preceding[4] + (13'(bytes[4]) + 13'(bytes[5]));
    preceding[7] = preceding[4] + (13'(bytes[4]) + 13'(bytes[5]) + 13'(bytes[6]));
    preceding[8] = preceding[4] + (13'(bytes[4]) + 13'(bytes[5]) + 13'(bytes[6]) + 13'(bytes[7]));

    // Distance less the bytes before each item as one sum, so the far check
    // does not wait for the adders of the positions
    for (int i = 0; i < 8; i++) begin
      distance_left[i] = 14'(field_distance[i]);
      for (int j = 0; j < i; j++)
        distance_left[i] = distance_left[i] - 14'(bytes[j]);
    end

    matches_before[0] = '0;
    for (int i = 0; i < 8; i++)
      matches_before[i+1] = matches_before[i] + 3'(present[i] && field_kind[i] == FIELD_MATCH);
  end

  logic              ready_valid;
  logic [3:0]        ready_count;
  logic [7:0][1:0]   ready_kind;
  logic [7:0][8:0]   ready_value;
  logic [7:0][11:0]  ready_distance;
  logic [7:0][7:0]   ready_code;
  logic [8:0][12:0]  ready_preceding;
  logic [8:0][2:0]   ready_matches;
  logic [7:0]        ready_far;
  logic [7:0]        ready_long;
  logic [7:0]        ready_short;

  logic [12:0] base;
  logic [2:0]  matches_base;
  logic        ended;
  logic        writing;
  logic [13:0] base_ahead;
  logic [13:0] room;

  // Checks: a distance beyond the output position, an item ending past n, an
  // end-of-block code before n
  assign base_ahead = 14'(base) + (writing ? 14'(ready_preceding[8]) : 14'd0);
  assign room       = 14'(job_length) - base_ahead;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      ready_valid <= 1'b0;
    else
      ready_valid <= field_valid && !start_valid;

  always_ff @(posedge clk) begin
    ready_count     <= field_count;
    ready_kind      <= field_kind;
    ready_value     <= field_value;
    ready_code      <= field_code;
    ready_preceding <= preceding;
    ready_matches   <= matches_before;
    for (int i = 0; i < 8; i++) begin
      ready_distance[i] <= 12'(field_distance[i]);
      ready_far[i]      <= $signed(distance_left[i]) > $signed(base_ahead);
      ready_long[i]     <= $signed(14'(preceding[i+1])) > $signed(room);
      ready_short[i]    <= $signed(14'(preceding[i])) < $signed(room);
    end
  end

  // --------------------------------------------------------------------------
  // First failure and items
  // --------------------------------------------------------------------------

  logic [7:0]       ends;
  logic [7:0][7:0]  end_code;
  logic             has_end;
  logic [2:0]       end_index;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      logic too_far;
      logic too_long;
      logic too_short;
      too_far   = ready_far[i];
      too_long  = ready_long[i];
      too_short = ready_short[i];

      ends[i]     = 1'b1;
      end_code[i] = ready_code[i];
      case (ready_kind[i])
        FIELD_LITERAL: begin
          ends[i]     = too_long;
          end_code[i] = CODE_OUTPUT_LONG;
        end
        FIELD_MATCH: begin
          ends[i]     = too_far || too_long;
          end_code[i] = too_far ? CODE_DISTANCE_TOO_FAR : CODE_OUTPUT_LONG;
        end
        FIELD_END:
          if (too_short)
            end_code[i] = CODE_OUTPUT_SHORT;
        default: ;
      endcase
      ends[i] = ends[i] && 4'(i) < ready_count;
    end

    has_end   = |ends;
    end_index = '0;
    for (int i = 7; i >= 0; i--)
      if (ends[i])
        end_index = 3'(i);
  end

  always_comb begin
    group_count = has_end ? 4'(end_index) + 4'd1 : ready_count;
    group_code  = end_code[end_index];
    for (int i = 0; i < 8; i++) begin
      logic last;
      last             = has_end && 3'(i) == end_index;
      item_kind[i]     = last ? ITEM_END : ready_kind[i];
      item_value[i]    = ready_value[i];
      item_distance[i] = ready_distance[i];
      item_end[i]      = base + (last ? ready_preceding[i] : ready_preceding[i+1]);
      item_matches[i]  = matches_base + (last ? ready_matches[i] : ready_matches[i+1]);
    end
  end

  assign group_valid = ready_valid && !ended && !start_valid;
  assign writing     = group_valid;
  assign drop        = ready_valid && ended && !start_valid;
  assign failed      = ended;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      base         <= '0;
      matches_base <= '0;
      ended        <= 1'b0;
    end else if (start_valid) begin
      base         <= '0;
      matches_base <= '0;
      ended        <= 1'b0;
    end else if (group_valid) begin
      base         <= base + ready_preceding[8];
      matches_base <= matches_base + ready_matches[8];
      ended        <= has_end;
    end

endmodule
