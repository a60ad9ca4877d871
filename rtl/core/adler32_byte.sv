// ============================================================================
// adler32_byte.sv
// Adler-32 of a job, one byte a cycle
// ============================================================================

module adler32_byte (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        byte_last,

  output logic        sum_valid,
  output logic [31:0] sum
);

  // --------------------------------------------------------------------------
  // Sums
  // --------------------------------------------------------------------------

  // A job holds at most 4096 bytes, so A stays below 2^21 and B below 2^31
  // without reduction.
  logic [20:0] sum_a;
  logic [30:0] sum_b;
  logic [20:0] next_a;
  logic [30:0] next_b;

  assign next_a = sum_a + 21'(byte_data);
  assign next_b = sum_b + 31'(next_a);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sum_a <= 21'd1;
      sum_b <= '0;
    end else if (byte_valid) begin
      sum_a <= byte_last ? 21'd1 : next_a;
      sum_b <= byte_last ? 31'd0 : next_b;
    end

  // --------------------------------------------------------------------------
  // Job end
  // --------------------------------------------------------------------------

  logic        final_valid;
  logic [20:0] final_a;
  logic [30:0] final_b;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      final_valid <= 1'b0;
    else
      final_valid <= byte_valid && byte_last;

  always_ff @(posedge clk)
    if (byte_valid && byte_last) begin
      final_a <= next_a;
      final_b <= next_b;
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

endmodule
