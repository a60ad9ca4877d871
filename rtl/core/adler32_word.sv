// ============================================================================
// adler32_word.sv
// Adler-32 of a job from aligned 64-bit words
// ============================================================================

module adler32_word (
  input  logic        clk,
  input  logic        rst_n,

  // Byte i of a word is job byte 8k+i, the enables a prefix on the last word
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [7:0]  word_enable,
  input  logic        word_last,

  output logic        sum_valid,
  output logic [31:0] sum
);

  // --------------------------------------------------------------------------
  // Sums of each half word
  // --------------------------------------------------------------------------

  logic        half_valid;
  logic        half_last;
  logic [2:0]  half_pad;
  logic [9:0]  low_sum;
  logic [9:0]  high_sum;
  logic [11:0] low_weighted;
  logic [11:0] high_weighted;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      half_valid <= 1'b0;
    else
      half_valid <= word_valid;

  always_ff @(posedge clk) begin
    logic [7:0][7:0] data;
    logic [3:0]      count;

    count = '0;
    for (int i = 0; i < 8; i++) begin
      data[i] = word_enable[i] ? word_data[8*i +: 8] : 8'd0;
      count   = count + 4'(word_enable[i]);
    end

    // Weights 4, 3, 2, 1 in each half
    half_last     <= word_last;
    half_pad      <= 3'(4'd8 - count);
    low_sum       <= 10'(data[0]) + 10'(data[1]) + 10'(data[2]) + 10'(data[3]);
    high_sum      <= 10'(data[4]) + 10'(data[5]) + 10'(data[6]) + 10'(data[7]);
    low_weighted  <= (12'(data[0]) << 2) + (12'(data[1]) << 1) + 12'(data[1])
                   + (12'(data[2]) << 1) + 12'(data[3]);
    high_weighted <= (12'(data[4]) << 2) + (12'(data[5]) << 1) + 12'(data[5])
                   + (12'(data[6]) << 1) + 12'(data[7]);
  end

  // --------------------------------------------------------------------------
  // Word sum and weighted sum
  // --------------------------------------------------------------------------

  logic        step_valid;
  logic        step_last;
  logic [2:0]  step_pad;
  logic [10:0] step_sum;
  logic [13:0] step_weighted;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      step_valid <= 1'b0;
    else
      step_valid <= half_valid;

  // The low half's bytes also carry weight 4 for the four bytes after them
  always_ff @(posedge clk) begin
    step_last     <= half_last;
    step_pad      <= half_pad;
    step_sum      <= 11'(low_sum) + 11'(high_sum);
    step_weighted <= 14'(low_weighted) + (14'(low_sum) << 2) + 14'(high_weighted);
  end

  // --------------------------------------------------------------------------
  // Sums over the job
  // --------------------------------------------------------------------------

  // The missing bytes of a last partial word count as zeros here and are
  // taken out after the loop, so the loop keeps fixed weights. The padded
  // job is at most 4096 bytes, so B stays below 2^31.
  logic [20:0] sum_a;
  logic [30:0] sum_b;
  logic [20:0] next_a;
  logic [30:0] next_b;

  assign next_a = sum_a + 21'(step_sum);
  assign next_b = sum_b + (31'(sum_a) << 3) + 31'(step_weighted);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sum_a <= 21'd1;
      sum_b <= '0;
    end else if (step_valid) begin
      sum_a <= step_last ? 21'd1 : next_a;
      sum_b <= step_last ? 31'd0 : next_b;
    end

  // --------------------------------------------------------------------------
  // Padding taken out
  // --------------------------------------------------------------------------

  // Each zero byte after the job adds the final A to B once
  logic        padded_valid;
  logic [20:0] padded_a;
  logic [30:0] padded_b;
  logic [2:0]  padded_count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      padded_valid <= 1'b0;
    else
      padded_valid <= step_valid && step_last;

  always_ff @(posedge clk)
    if (step_valid && step_last) begin
      padded_a     <= next_a;
      padded_b     <= next_b;
      padded_count <= step_pad;
    end

  logic        excess_valid;
  logic [20:0] excess_a;
  logic [30:0] excess_b;
  logic [23:0] excess;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      excess_valid <= 1'b0;
    else
      excess_valid <= padded_valid;

  always_ff @(posedge clk) begin
    excess_a <= padded_a;
    excess_b <= padded_b;
    excess   <= (padded_count[0] ? 24'(padded_a)        : 24'd0)
              + (padded_count[1] ? 24'(padded_a) << 1 : 24'd0)
              + (padded_count[2] ? 24'(padded_a) << 2 : 24'd0);
  end

  logic        final_valid;
  logic [20:0] final_a;
  logic [30:0] final_b;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      final_valid <= 1'b0;
    else
      final_valid <= excess_valid;

  always_ff @(posedge clk) begin
    final_a <= excess_a;
    final_b <= excess_b - 31'(excess);
  end

  adler32_reduce reduce (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (final_valid),
    .in_a      (final_a),
    .in_b      (final_b),
    .sum_valid (sum_valid),
    .sum       (sum)
  );

`ifndef SYNTHESIS
  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n)
    if (rst_n && word_valid) begin
      assert (word_last || word_enable == 8'hFF)
        else $error("adler32_word: a word before the last is not whole");
      assert (word_enable[0] && (word_enable & (word_enable + 8'd1)) == 8'd0)
        else $error("adler32_word: enables %b are not a prefix", word_enable);
    end
`endif

endmodule
