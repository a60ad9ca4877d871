// ============================================================================
// decoder_table.sv
// Exit offset and stop flag for every entry offset
// ============================================================================

// Both halves are built from the top down in bands of 7 offsets, because a
// symbol of at least 7 bits always leaves its band. The lower half gives the
// first start at offset 32 or above (as offset - 32), the upper half the exit
// into the next word, and the last stage joins them. Entries are {stop, offset}.
module decoder_table (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start_valid,
  input  logic               word_valid,
  input  logic [3:0]         word_slot,
  input  logic [63:0][4:0]   word_lengths,

  output logic               table_valid,
  output logic [3:0]         table_slot,
  output logic [31:0][5:0]   table_exit
);

  localparam int STAGES = 4;

  // Entry at offset p of a half whose boundary is limit: a stop, a start at or
  // past the limit, or the entry of the next start
  function automatic logic [5:0] entry(input int p, input int limit, input logic [4:0] length,
                                       input logic [63:0][5:0] above);
    logic [31:0][5:0] choice;
    for (int v = 0; v < 32; v++)
      if (v < 7 || v == 10 || v == 11)
        choice[v] = 6'b100000;
      else if (p + v >= limit)
        choice[v] = {1'b0, 5'(p + v - limit)};
      else
        choice[v] = above[p + v];
    return choice[length];
  endfunction

  // Lowest offset computed by stage s in the lower half; the upper half is the
  // same plus 32
  function automatic int band_low(input int s);
    return s == STAGES - 1 ? 0 : 18 - 7 * s;
  endfunction

  logic [STAGES:0]                 stage_valid;
  logic [STAGES:0][3:0]            stage_slot;
  logic [STAGES:0][63:0][4:0]      stage_lengths;
  logic [STAGES:0][63:0][5:0]      stage_entry;

  always_comb stage_valid[0]   = word_valid;
  always_comb stage_slot[0]    = word_slot;
  always_comb stage_lengths[0] = word_lengths;
  always_comb stage_entry[0]   = '0;

  for (genvar s = 0; s < STAGES; s++) begin : stage
    logic [63:0][5:0] next;

    always_comb begin
      logic [63:0][5:0] known;
      known = stage_entry[s];

      // Offsets 25 to 31 and 57 to 63 always reach the boundary
      if (s == 0)
        for (int p = 25; p < 32; p++) begin
          known[p]      = entry(p, 32, stage_lengths[s][p], known);
          known[p + 32] = entry(p + 32, 64, stage_lengths[s][p + 32], known);
        end

      next = known;
      for (int p = band_low(s); p < (s == 0 ? 25 : band_low(s - 1)); p++) begin
        next[p]      = entry(p, 32, stage_lengths[s][p], known);
        next[p + 32] = entry(p + 32, 64, stage_lengths[s][p + 32], known);
      end
    end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        stage_valid[s+1] <= 1'b0;
      else
        stage_valid[s+1] <= stage_valid[s] && !start_valid;

    always_ff @(posedge clk) begin
      stage_slot[s+1]    <= stage_slot[s];
      stage_lengths[s+1] <= stage_lengths[s];
      stage_entry[s+1]   <= next;
    end
  end

  // --------------------------------------------------------------------------
  // Join of the halves
  // --------------------------------------------------------------------------

  always_comb
    for (int p = 0; p < 32; p++) begin
      logic [5:0] lower;
      logic [5:0] upper;
      lower = stage_entry[STAGES][p];
      upper = stage_entry[STAGES][32 + 32'(lower[4:0])];
      table_exit[p] = lower[5] ? 6'b100000 : upper;
    end

  assign table_valid = stage_valid[STAGES] && !start_valid;
  assign table_slot  = stage_slot[STAGES];

endmodule
