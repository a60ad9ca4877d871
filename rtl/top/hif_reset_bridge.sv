// ============================================================================
// hif_reset_bridge.sv
// Asynchronous assert, synchronous release, fan-out stages
// ============================================================================

module hif_reset_bridge #(
  parameter int UNITS = 1
) (
  input  logic             clk,
  input  logic             async_rst_n,
  output logic [UNITS-1:0] rst_n
);

  logic meta, synced_n;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      meta     <= 1'b0;
      synced_n <= 1'b0;
    end else begin
      meta     <= 1'b1;
      synced_n <= meta;
    end
  end

  // One stage per unit, all released in the same cycle. The keep stops
  // synthesis from merging the equal stages into one flop.
  for (genvar i = 0; i < UNITS; i++) begin : unit
    (* keep *) logic stage_n;

    (* keep *)
    always_ff @(posedge clk or negedge async_rst_n)
      if (!async_rst_n)
        stage_n <= 1'b0;
      else
        stage_n <= synced_n;

    assign rst_n[i] = stage_n;
  end

endmodule
