// ============================================================================
// decoder_table.sv
// Exit offset and stop flag for every entry offset
// ============================================================================

// The table is built from the top of the word down in bands of 7 offsets.
// A symbol that does not stop is at least 8 bits long, so an entry only reads
// entries of higher bands, and two bands a cycle leave two selects in series.
// Offsets 57 to 63 always leave the word. Entries are {stop, offset}.
module decoder_table (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start_valid,
  input  logic               word_valid,
  input  logic [3:0]         word_slot,
  input  logic [63:0][6:0]   word_ends,

  output logic               table_valid,
  output logic [3:0]         table_slot,
  output logic [31:0][5:0]   table_exit
);

  localparam int STAGES = 5;
  localparam int SPAN   = 14;

  // Entry at offset p: a stop, an exit into the next word, or the entry of
  // the next start. Ends below 8 are stops, and only ends that a symbol at p
  // can reach are given to the select.
  function automatic logic [5:0] entry(input int p, input logic [6:0] finish,
                                       input logic [63:0][5:0] above);
    logic [63:0][5:0] reachable;
    for (int q = 0; q < 64; q++)
      reachable[q] = q == p + 8 || q == p + 9 || (q >= p + 12 && q <= p + 31) ? above[q] : 'x;
    if (finish[6:3] == 4'd0)
      return 6'b100000;
    else if (finish[6])
      return {1'b0, finish[4:0]};
    else
      return reachable[finish[5:0]];
  endfunction

  logic [STAGES-1:0]               stage_valid;
  logic [STAGES-1:0][3:0]          stage_slot;
  logic [STAGES-1:0][63:0][6:0]    stage_ends;
  logic [STAGES-1:0][63:0][5:0]    stage_entry;

  always_comb stage_valid[0]   = word_valid;
  always_comb stage_slot[0]    = word_slot;
  always_comb stage_ends[0]    = word_ends;
  always_comb stage_entry[0]   = '0;

  // Offsets of stage s: 50 to 63, 36 to 49, 22 to 35, 8 to 21, 0 to 7
  for (genvar s = 0; s < STAGES; s++) begin : stage
    localparam int HIGH = 63 - SPAN * s;
    localparam int LOW  = s == STAGES - 1 ? 0 : 64 - SPAN * (s + 1);

    logic [63:0][5:0] next;

    // Bands from the top down
    always_comb begin
      logic [63:0][5:0] known;
      known = stage_entry[s];
      for (int p = HIGH; p >= LOW; p--)
        known[p] = entry(p, stage_ends[s][p], known);
      next = known;
    end

    if (s < STAGES - 1) begin : register
      always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
          stage_valid[s+1] <= 1'b0;
        else
          stage_valid[s+1] <= stage_valid[s] && !start_valid;

      always_ff @(posedge clk) begin
        stage_slot[s+1]    <= stage_slot[s];
        stage_ends[s+1]    <= stage_ends[s];
        stage_entry[s+1]   <= next;
      end
    end else begin : last
      // Lowest offsets straight into the loop's buffer
      assign table_exit = next[31:0];
    end
  end

  assign table_valid = stage_valid[STAGES-1] && !start_valid;
  assign table_slot  = stage_slot[STAGES-1];

endmodule
