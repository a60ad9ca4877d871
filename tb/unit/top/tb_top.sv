// ============================================================================
// tb_top.sv
// Chip top level out of reset: clocks, resets and SDRAM start
// ============================================================================

`timescale 1ns/1ps

module tb_top;

  logic clk_ref = 1'b0, button_n = 1'b0, rgmii_rxc = 1'b0, rx_running = 1'b0;

  always #20ns clk_ref = ~clk_ref;
  always #4.1ns if (rx_running) rgmii_rxc = ~rgmii_rxc;

  logic [3:0]  led, rgmii_txd;
  logic        rgmii_txc, rgmii_tx_ctl, mdc, phy_reset_n;
  wire         mdio;
  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  verify_top #(
    .MDIO_POLL_CYCLES  (2000),
    .PHY_RESET_CYCLES  (100),
    .SDRAM_INIT_CYCLES (300),
    .RESET_HOLD_BITS   (4),
    .LED_HOLD_BITS     (4)
  ) dut (
    .clk_ref      (clk_ref),
    .button_n     (button_n),
    .led          (led),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (1'b0),
    .rgmii_rxd    (4'h0),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd),
    .mdc          (mdc),
    .mdio         (mdio),
    .phy_reset_n  (phy_reset_n),
    .sdram_clk    (sdram_clk),
    .sdram_cke    (sdram_cke),
    .sdram_cs_n   (sdram_cs_n),
    .sdram_ras_n  (sdram_ras_n),
    .sdram_cas_n  (sdram_cas_n),
    .sdram_we_n   (sdram_we_n),
    .sdram_ba     (sdram_ba),
    .sdram_a      (sdram_a),
    .sdram_dqm    (sdram_dqm),
    .sdram_dq     (sdram_dq)
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("CHECK FAILED %0t: %s", $realtime, text);
  endtask

  // --------------------------------------------------------------------------
  // Each reset is released on an edge of its own clock
  // --------------------------------------------------------------------------

  realtime sys_edge = -1, core_edge = -1, rx_edge = -1;
  int      releases [4] = '{0, 0, 0, 0};

  always @(posedge dut.clk_sys)   sys_edge  = $realtime;
  always @(posedge dut.clk_core)  core_edge = $realtime;
  always @(posedge rgmii_rxc)     rx_edge   = $realtime;

  always @(posedge dut.rst_sys_n) begin
    releases[0]++;
    if ($realtime != sys_edge) fail("sys reset released off its clock edge");
  end
  always @(posedge dut.rst_core_n) begin
    releases[1]++;
    if ($realtime != core_edge) fail("core reset released off its clock edge");
  end
  always @(posedge dut.rst_trace_n) begin
    releases[2]++;
    if ($realtime != core_edge) fail("trace reset released off the core clock edge");
  end
  always @(posedge dut.rst_rx_n) begin
    releases[3]++;
    if ($realtime != rx_edge) fail("rx reset released off its clock edge");
  end

  // --------------------------------------------------------------------------
  // SDRAM start: precharge all, eight refreshes, then the mode word
  // --------------------------------------------------------------------------

  int precharges = 0, refreshes = 0, modes = 0, others = 0;

  always @(posedge sdram_clk)
    if (sdram_cke && !sdram_cs_n && modes == 0)
      case ({sdram_ras_n, sdram_cas_n, sdram_we_n})
        3'b010: begin
          if (!sdram_a[10]) fail("single-bank precharge during start");
          precharges++;
        end
        3'b001: begin
          if (precharges == 0) fail("refresh before the precharge");
          refreshes++;
        end
        3'b000: begin
          if (refreshes < 8) fail("mode word before eight refreshes");
          if (sdram_a[6:4] != 3'd3 || sdram_a[2:0] != 3'd0) fail("mode word not CAS 3, burst 1");
          modes++;
        end
        3'b111: ;
        default: others++;
      endcase

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  task automatic expect_resets(input logic sys, input logic core, input logic trace, input logic rx,
                               input string when);
    if ({dut.rst_sys_n, dut.rst_core_n, dut.rst_trace_n, dut.rst_rx_n} !== {sys, core, trace, rx})
      fail($sformatf("%s: resets sys %b core %b trace %b rx %b", when, dut.rst_sys_n, dut.rst_core_n,
                     dut.rst_trace_n, dut.rst_rx_n));
  endtask

  initial begin
    // Button held: nothing leaves reset, even with the PLL locked
    #5us;
    expect_resets(0, 0, 0, 0, "button held");
    if (!dut.pll_locked) fail("PLL not locked after 5 us");

    // Release, with RXC absent at first
    button_n = 1'b1;
    #3us;
    expect_resets(1, 1, 1, 0, "out of reset without RXC");
    if (led[0] !== 1'b1) fail("lock LED off");
    rx_running = 1'b1;
    #200ns;
    expect_resets(1, 1, 1, 1, "RXC running");

    // SDRAM start sequence completes
    #10us;
    if (precharges < 1 || refreshes != 8 || modes != 1 || others != 0)
      fail($sformatf("SDRAM start: %0d precharges, %0d refreshes, %0d modes, %0d others",
                     precharges, refreshes, modes, others));
    if (dut.sdram.init_done !== 1'b1) fail("SDRAM not initialized");

    // Core reset bit: the core alone, after the request's two flops and the
    // hold flop on clk_core
    force dut.core_reset_request = 1'b1;
    #70ns;
    expect_resets(1, 0, 1, 1, "core reset bit, three core cycles on");
    #2us;
    expect_resets(1, 0, 1, 1, "core reset bit held");
    // Forced back to the driven value first, because a released net can keep
    // its forced value in Verilator until its driver changes
    force dut.core_reset_request = 1'b0;
    release dut.core_reset_request;
    #200ns;
    expect_resets(1, 1, 1, 1, "core reset bit cleared");
    if (releases[0] != 1 || releases[1] != 2 || releases[2] != 1)
      fail($sformatf("releases sys %0d core %0d trace %0d", releases[0], releases[1], releases[2]));

    // Button in mid-run: every domain at once
    #1us;
    button_n = 1'b0;
    #1ns;
    expect_resets(0, 0, 0, 0, "button pressed");
    #1us;
    button_n = 1'b1;
    #3us;
    expect_resets(1, 1, 1, 1, "after the button");

    // Loss of lock: every domain at once
    force dut.pll_locked = 1'b0;
    #1ns;
    expect_resets(0, 0, 0, 0, "lock lost");
    #1us;
    force dut.pll_locked = 1'b1;
    release dut.pll_locked;
    #3us;
    expect_resets(1, 1, 1, 1, "lock regained");
    if (releases[0] != 3 || releases[1] != 4 || releases[2] != 3 || releases[3] != 3)
      fail($sformatf("releases sys %0d core %0d trace %0d rx %0d", releases[0], releases[1],
                     releases[2], releases[3]));

    if (errors == 0)
      $display("PASS top");
    else
      $display("FAIL top: %0d errors", errors);
    $finish;
  end

endmodule
