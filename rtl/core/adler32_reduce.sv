// ============================================================================
// adler32_reduce.sv
// Adler-32 sums reduced modulo 65521
// ============================================================================

module adler32_reduce (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [20:0] in_a,
  input  logic [30:0] in_b,

  output logic        sum_valid,
  output logic [31:0] sum
);

  localparam logic [16:0] MODULUS = 17'd65521;

  // 65536 is 15 modulo 65521, so a fold is 15 high + low, made with a shift
  function automatic logic [19:0] fold(logic [14:0] high, logic [15:0] low);
    return (20'(high) << 4) - 20'(high) + 20'(low);
  endfunction

  // --------------------------------------------------------------------------
  // First fold
  // --------------------------------------------------------------------------

  logic        first_valid;
  logic [16:0] first_a;
  logic [19:0] first_b;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      first_valid <= 1'b0;
    else
      first_valid <= in_valid;

  always_ff @(posedge clk) begin
    first_a <= 17'(fold(15'(in_a[20:16]), in_a[15:0]));
    first_b <= fold(in_b[30:16], in_b[15:0]);
  end

  // --------------------------------------------------------------------------
  // Second fold of B, A brought below the modulus
  // --------------------------------------------------------------------------

  logic        second_valid;
  logic [15:0] second_a;
  logic [16:0] second_b;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      second_valid <= 1'b0;
    else
      second_valid <= first_valid;

  always_ff @(posedge clk) begin
    second_a <= 16'(first_a >= MODULUS ? first_a - MODULUS : first_a);
    second_b <= 17'(fold(15'(first_b[19:16]), first_b[15:0]));
  end

  // --------------------------------------------------------------------------
  // B brought below the modulus
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= second_valid;

  always_ff @(posedge clk)
    sum <= {16'(second_b >= MODULUS ? second_b - MODULUS : second_b), second_a};

endmodule
