// ============================================================================
// plant_counter.sv
// Small counter for the coverage record's own checks
// ============================================================================

module plant_counter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [3:0] step,
  output logic [3:0] total,
  output logic       odd,
  output logic [7:0] wide
);

  logic [3:0] sum;

  assign sum  = total + step;
  assign odd  = sum[0];

  // The upper half never toggles, so this line must be reported missed
  assign wide = {4'd0, sum};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      total <= '0;
    else
      total <= sum;

endmodule
