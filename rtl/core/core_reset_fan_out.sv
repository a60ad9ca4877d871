// ============================================================================
// core_reset_fan_out.sv
// Core reset fan-out stages, one per unit
// ============================================================================

module core_reset_fan_out #(
  parameter int UNITS = 1
) (
  input  logic             clk,
  input  logic             rst_core_n,
  output logic [UNITS-1:0] rst_n
);

  // The keep stops synthesis from merging the equal stages into one flop
  for (genvar i = 0; i < UNITS; i++) begin : unit
    (* keep *) logic stage_n;

    (* keep *)
    always_ff @(posedge clk or negedge rst_core_n)
      if (!rst_core_n)
        stage_n <= 1'b0;
      else
        stage_n <= 1'b1;

    assign rst_n[i] = stage_n;
  end

endmodule
