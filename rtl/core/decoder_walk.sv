// ============================================================================
// decoder_walk.sv
// Symbol starts of a group, two steps a cycle
// ============================================================================

module decoder_walk (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start_valid,
  input  logic               group_valid,
  input  logic [4:0]         group_entry,
  input  logic [63:0][6:0]   group_next,
  input  logic [94:0]        group_bits,
  input  logic [6:0]         group_left,
  input  logic               group_first,
  input  logic [7:0]         group_header,

  output logic               walk_valid,
  output logic [7:0][5:0]    walk_starts,
  output logic [3:0]         walk_count,
  output logic [2:0]         walk_stop,
  output logic [94:0]        walk_bits,
  output logic [6:0]         walk_left,
  output logic               walk_first,
  output logic [7:0]         walk_header
);

  localparam int STAGES = 4;

  logic [STAGES:0]               stage_valid;
  logic [STAGES:0][63:0][6:0]    stage_following;
  logic [STAGES:0][94:0]         stage_bits;
  logic [STAGES:0][6:0]          stage_left;
  logic [STAGES:0]               stage_first;
  logic [STAGES:0][7:0]          stage_header;
  logic [STAGES:0][7:0][5:0]     stage_starts;
  logic [STAGES:0][3:0]          stage_count;
  logic [STAGES:0][5:0]          stage_next;
  logic [STAGES:0]               stage_done;
  logic [STAGES:0][2:0]          stage_stop;

  always_comb stage_valid[0]   = group_valid;
  always_comb stage_following[0] = group_next;
  always_comb stage_bits[0]    = group_bits;
  always_comb stage_left[0]    = group_left;
  always_comb stage_first[0]   = group_first;
  always_comb stage_header[0]  = group_header;
  always_comb stage_starts[0]  = '0;
  always_comb stage_count[0]   = '0;
  always_comb stage_next[0]    = 6'(group_entry);
  always_comb stage_done[0]    = 1'b0;
  always_comb stage_stop[0]    = '0;

  // The group ends at a stop (a next start below 7, which gives the reason)
  // or at a start past the word
  for (genvar s = 0; s < STAGES; s++) begin : stage
    logic [7:0][5:0] starts;
    logic [3:0]      count;
    logic [5:0]      next;
    logic            done;
    logic [2:0]      stop;

    always_comb begin
      starts = stage_starts[s];
      count  = stage_count[s];
      next   = stage_next[s];
      done   = stage_done[s];
      stop   = stage_stop[s];
      for (int step = 2 * s; step < 2 * s + 2; step++) begin
        logic [63:0][6:0] reachable;
        logic [6:0]       after;

        // A symbol that does not stop has at least 8 bits, so step k starts
        // at 8k or later. The entries below are never selected and are left
        // open to shrink the select. Ends are 8 or more and stops below 7.
        for (int q = 0; q < 64; q++)
          reachable[q] = q >= 8 * step ? stage_following[s][q] : 'x;
        after = reachable[next];
        if (!done) begin
          starts[step] = next;
          count        = 4'(step + 1);
          done         = after[6:3] == 4'd0 || after[6];
          stop         = after[6:3] == 4'd0 ? 3'(after) : 3'd0;
          next         = after[5:0];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        stage_valid[s+1] <= 1'b0;
      else
        stage_valid[s+1] <= stage_valid[s] && !start_valid;

    always_ff @(posedge clk) begin
      stage_following[s+1] <= stage_following[s];
      stage_bits[s+1]    <= stage_bits[s];
      stage_left[s+1]    <= stage_left[s];
      stage_first[s+1]   <= stage_first[s];
      stage_header[s+1]  <= stage_header[s];
      stage_starts[s+1]  <= starts;
      stage_count[s+1]   <= count;
      stage_next[s+1]    <= next;
      stage_done[s+1]    <= done;
      stage_stop[s+1]    <= stop;
    end
  end

  assign walk_valid  = stage_valid[STAGES];
  assign walk_starts = stage_starts[STAGES];
  assign walk_count  = stage_count[STAGES];
  assign walk_stop   = stage_stop[STAGES];
  assign walk_bits   = stage_bits[STAGES];
  assign walk_left   = stage_left[STAGES];
  assign walk_first  = stage_first[STAGES];
  assign walk_header = stage_header[STAGES];

`ifndef SYNTHESIS
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk)
    if (rst_n && walk_valid)
      assert (stage_done[STAGES])
        else $error("decoder_walk: group of more than 8 symbols");
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
