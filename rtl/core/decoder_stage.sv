// ============================================================================
// decoder_stage.sv
// Pipeline stage register cleared by a job start
// ============================================================================

module decoder_stage #(
  parameter int WIDTH = 1
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start_valid,
  input  logic               in_valid,
  input  logic [WIDTH-1:0]   in_data,

  output logic               out_valid,
  output logic [WIDTH-1:0]   out_data
);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= in_valid && !start_valid;

  always_ff @(posedge clk)
    out_data <= in_data;

endmodule
