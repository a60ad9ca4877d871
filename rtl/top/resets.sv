// ============================================================================
// resets.sv
// Chip reset sources and per-domain bridges
// ============================================================================

module resets #(
  parameter int HOLD_BITS   = 16,
  parameter int SYS_UNITS   = 4,
  parameter int TRACE_UNITS = 2
) (
  input  logic clk_ref,
  input  logic button_n,
  input  logic pll_locked,

  input  logic clk_sys,
  input  logic clk_core,
  input  logic clk_rx,
  input  logic core_reset_request,

  output logic rst_sys_n,
  output logic rst_core_n,
  output logic rst_trace_n,
  output logic rst_rx_n,

  output logic [SYS_UNITS-1:0]   sys_unit_rst_n,
  output logic [TRACE_UNITS-1:0] trace_unit_rst_n
);

  // --------------------------------------------------------------------------
  // Chip reset, held for 2^HOLD_BITS reference cycles after the button is
  // released and the PLL has locked
  // --------------------------------------------------------------------------

  logic                 source_n;
  logic [HOLD_BITS:0]   hold;
  logic                 chip_n;

  assign source_n = button_n && pll_locked;

  always_ff @(posedge clk_ref or negedge source_n)
    if (!source_n) begin
      hold   <= '0;
      chip_n <= 1'b0;
    end else begin
      if (!hold[HOLD_BITS])
        hold <= hold + 1'b1;
      chip_n <= hold[HOLD_BITS];
    end

  // --------------------------------------------------------------------------
  // Domain resets, asserted at once and released in their own clock
  // --------------------------------------------------------------------------

  resets_bridge sys_bridge   (.clk(clk_sys),  .async_rst_n(chip_n), .rst_n(rst_sys_n));
  resets_bridge trace_bridge (.clk(clk_core), .async_rst_n(chip_n), .rst_n(rst_trace_n));
  resets_bridge rx_bridge    (.clk(clk_rx),   .async_rst_n(chip_n), .rst_n(rst_rx_n));

  // --------------------------------------------------------------------------
  // Core hold flop
  // --------------------------------------------------------------------------

  // The request is a sys flop. It passes two flops on clk_core into the hold
  // flop, which drives rst_core_n itself, so a core reset alone is asserted
  // and released at clk_core edges and trace capture records the cycle in
  // which the core sees it. The hold flop also waits for the capture stage,
  // so that the first window after the chip reset opens with the core in
  // reset whichever flop caught the release of chip_n first.
  (* keep *) logic release_meta;
  logic            release_synced;
  logic            core_hold_n;

  always_ff @(posedge clk_core or negedge chip_n)
    if (!chip_n) begin
      release_meta   <= 1'b0;
      release_synced <= 1'b0;
      core_hold_n    <= 1'b0;
    end else begin
      release_meta   <= !core_reset_request;
      release_synced <= release_meta;
      core_hold_n    <= release_synced && trace_unit_rst_n[0];
    end

  assign rst_core_n = core_hold_n;

  // --------------------------------------------------------------------------
  // Fan-out stages, one per unit
  // --------------------------------------------------------------------------

  // Every unit of a domain is one stage from its bridge, so all of them
  // leave reset in the same cycle. A stage is asserted with its bridge and
  // placed beside its unit, so the route across the die is a single net
  // between two flops.
  resets_fan_out #(.UNITS(SYS_UNITS))   sys_fan_out   (.clk(clk_sys),  .rst_in_n(rst_sys_n),   .rst_n(sys_unit_rst_n));
  resets_fan_out #(.UNITS(TRACE_UNITS)) trace_fan_out (.clk(clk_core), .rst_in_n(rst_trace_n), .rst_n(trace_unit_rst_n));

endmodule

module resets_fan_out #(
  parameter int UNITS = 1
) (
  input  logic             clk,
  input  logic             rst_in_n,
  output logic [UNITS-1:0] rst_n
);

  // The keep stops synthesis from merging the equal stages into one flop
  for (genvar i = 0; i < UNITS; i++) begin : unit
    (* keep *) logic stage_n;

    (* keep *)
    always_ff @(posedge clk or negedge rst_in_n)
      if (!rst_in_n)
        stage_n <= 1'b0;
      else
        stage_n <= 1'b1;

    assign rst_n[i] = stage_n;
  end

endmodule

module resets_bridge (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  (* keep *) logic meta;

  always_ff @(posedge clk or negedge async_rst_n)
    if (!async_rst_n) begin
      meta  <= 1'b0;
      rst_n <= 1'b0;
    end else begin
      meta  <= 1'b1;
      rst_n <= meta;
    end

endmodule
