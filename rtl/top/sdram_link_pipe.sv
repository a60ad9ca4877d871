// ============================================================================
// sdram_link_pipe.sv
// Register stages of an SDRAM link
// ============================================================================

module sdram_link_pipe #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  if (STAGES == 0) begin : direct
    assign data_out = data_in;
  end else begin : staged
    logic [STAGES-1:0][WIDTH-1:0] stage;

    always_ff @(posedge clk or negedge rst_n)
      if (!rst_n)
        stage <= '0;
      else begin
        stage[0] <= data_in;
        for (int i = 1; i < STAGES; i++)
          stage[i] <= stage[i-1];
      end

    assign data_out = stage[STAGES-1];
  end

endmodule
