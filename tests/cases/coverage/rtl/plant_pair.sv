// ============================================================================
// plant_pair.sv
// Counter with one flag module under two names
// ============================================================================

module plant_flag (
  input  logic clk,
  input  logic rst_n,
  input  logic flag_in,
  output logic flag
);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      flag <= 1'b0;
    else
      flag <= flag_in;

endmodule

module plant_guard (
  input  logic clk,
  input  logic rst_n,
  input  logic pause,
  input  logic odd_step,
  output logic stuck
);

  // The bench holds pause low, so this connection must be reported missed
  // although the other flag's input toggles
  plant_flag stuck_flag (.clk, .rst_n, .flag_in(pause && odd_step), .flag(stuck));

endmodule

module plant_pair (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pause,
  input  logic [3:0] step,
  output logic [3:0] total,
  output logic       carry,
  output logic       stuck
);

  logic [4:0] sum;

  assign sum = total + step;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      total <= '0;
    else
      total <= sum[3:0];

  plant_flag carry_flag (.clk, .rst_n, .flag_in(sum[4] ^ step[0]), .flag(carry));

  plant_guard guard (.clk, .rst_n, .pause, .odd_step(step[0]), .stuck);

endmodule
