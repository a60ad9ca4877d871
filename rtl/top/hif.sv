// ============================================================================
// hif.sv
// Host interface with RGMII and management pins
// ============================================================================

module hif #(
  parameter logic [63:0] BUILD_ID   = '0,
  parameter int RING_BYTES          = 1 << 25,
  parameter int MDC_HALF            = 32,
  parameter int MDIO_POLL_CYCLES    = 125_000,
  parameter int PHY_RESET_CYCLES    = 1_250_000,
  parameter int RX_LOST_CYCLES      = 32,
  parameter int RX_RELEASE_CYCLES   = 1024
) (
  input  logic        clk_sys,
  input  logic        clk_tx90,
  input  logic        clk_core,
  input  logic        rst_sys_n,
  input  logic        rst_rx_n,
  input  logic        rst_core_n,

  // Pins, banks 6 and 7
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,

  // Core ports
  output logic        core_reset_request,
  output logic        job_valid,
  input  logic        job_ready,
  output logic [63:0] job_data,
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [63:0] res_data,
  input  logic        res_last,
  input  logic        res_abort,
  input  logic        csr_phase,
  output logic        csr_request,
  output logic        csr_write,
  output logic [11:0] csr_address,
  output logic [31:0] csr_write_data,
  input  logic [31:0] csr_read_data,
  input  logic        csr_error,

  // SDRAM links, clients 0 (ring writer), 1 (ring reader) and 3 (trace reader)
  output logic        ring_write_link_command_valid,
  output logic [31:0] ring_write_link_command,
  output logic        ring_write_link_write_valid,
  output logic [31:0] ring_write_link_write_data,
  input  logic        ring_write_link_command_credit,
  input  logic        ring_write_link_write_credit,
  output logic        ring_read_link_command_valid,
  output logic [31:0] ring_read_link_command,
  input  logic        ring_read_link_command_credit,
  input  logic        ring_read_link_read_valid,
  output logic        trace_read_link_command_valid,
  output logic [31:0] trace_read_link_command,
  input  logic        trace_read_link_command_credit,
  input  logic        trace_read_link_read_valid,
  input  logic [31:0] link_read_data,

  input  logic [22:0] trace_write_pointer,
  input  logic        trace_region_full,
  input  logic        trace_restart_done,
  output logic        trace_restart_toggle,
  output logic        trace_restart_waiting,
  output logic [7:0]  run_number,

  output logic        link_up
);

  // ==========================================================================
  // Receive I/O cells
  // ==========================================================================

  logic [3:0] rx_data_rise, rx_data_fall;
  logic       rx_control_rise, rx_control_fall;

  for (genvar i = 0; i < 4; i++) begin : rx_data_cell
    IDDRX1F io_cell (.D(rgmii_rxd[i]), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rx_data_rise[i]), .Q1(rx_data_fall[i]));
  end

  IDDRX1F rx_control_cell (.D(rgmii_rx_ctl), .SCLK(rgmii_rxc), .RST(1'b0), .Q0(rx_control_rise), .Q1(rx_control_fall));

  // ==========================================================================
  // Transmit I/O cells
  // ==========================================================================

  logic [7:0] tx_data;
  logic       tx_enable;

  for (genvar i = 0; i < 4; i++) begin : tx_data_cell
    ODDRX1F io_cell (.SCLK(clk_sys), .RST(1'b0), .D0(tx_data[i]), .D1(tx_data[i+4]), .Q(rgmii_txd[i]));
  end

  ODDRX1F tx_control_cell (.SCLK(clk_sys), .RST(1'b0), .D0(tx_enable), .D1(tx_enable), .Q(rgmii_tx_ctl));

  // TXC is clk_tx90 through an output cell, so it leaves with the data cells' delay
  ODDRX1F tx_clock_cell (.SCLK(clk_tx90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

  // ==========================================================================
  // Management
  // ==========================================================================

  logic mdio_out, mdio_enable;

  assign phy_mdio = mdio_enable ? mdio_out : 1'bz;

  hif_logic #(
    .BUILD_ID          (BUILD_ID),
    .RING_BYTES        (RING_BYTES),
    .MDC_HALF          (MDC_HALF),
    .MDIO_POLL_CYCLES  (MDIO_POLL_CYCLES),
    .PHY_RESET_CYCLES  (PHY_RESET_CYCLES),
    .RX_LOST_CYCLES    (RX_LOST_CYCLES),
    .RX_RELEASE_CYCLES (RX_RELEASE_CYCLES)
  ) logic_block (
    .clk_sys                        (clk_sys),
    .clk_rx                         (rgmii_rxc),
    .clk_core                       (clk_core),
    .rst_sys_n                      (rst_sys_n),
    .rst_rx_n                       (rst_rx_n),
    .rst_core_n                     (rst_core_n),
    .rx_data_rise                   (rx_data_rise),
    .rx_data_fall                   (rx_data_fall),
    .rx_control_rise                (rx_control_rise),
    .rx_control_fall                (rx_control_fall),
    .tx_data                        (tx_data),
    .tx_enable                      (tx_enable),
    .mdc                            (phy_mdc),
    .mdio_out                       (mdio_out),
    .mdio_enable                    (mdio_enable),
    .mdio_in                        (phy_mdio),
    .phy_reset_n                    (phy_reset_n),
    .core_reset_request             (core_reset_request),
    .job_valid                      (job_valid),
    .job_ready                      (job_ready),
    .job_data                       (job_data),
    .res_valid                      (res_valid),
    .res_ready                      (res_ready),
    .res_data                       (res_data),
    .res_last                       (res_last),
    .res_abort                      (res_abort),
    .csr_phase                      (csr_phase),
    .csr_request                    (csr_request),
    .csr_write                      (csr_write),
    .csr_address                    (csr_address),
    .csr_write_data                 (csr_write_data),
    .csr_read_data                  (csr_read_data),
    .csr_error                      (csr_error),
    .ring_write_link_command_valid  (ring_write_link_command_valid),
    .ring_write_link_command        (ring_write_link_command),
    .ring_write_link_write_valid    (ring_write_link_write_valid),
    .ring_write_link_write_data     (ring_write_link_write_data),
    .ring_write_link_command_credit (ring_write_link_command_credit),
    .ring_write_link_write_credit   (ring_write_link_write_credit),
    .ring_read_link_command_valid   (ring_read_link_command_valid),
    .ring_read_link_command         (ring_read_link_command),
    .ring_read_link_command_credit  (ring_read_link_command_credit),
    .ring_read_link_read_valid      (ring_read_link_read_valid),
    .trace_read_link_command_valid  (trace_read_link_command_valid),
    .trace_read_link_command        (trace_read_link_command),
    .trace_read_link_command_credit (trace_read_link_command_credit),
    .trace_read_link_read_valid     (trace_read_link_read_valid),
    .link_read_data                 (link_read_data),
    .trace_write_pointer            (trace_write_pointer),
    .trace_region_full              (trace_region_full),
    .trace_restart_done             (trace_restart_done),
    .trace_restart_toggle           (trace_restart_toggle),
    .trace_restart_waiting          (trace_restart_waiting),
    .run_number                     (run_number),
    .link_up                        (link_up)
  );

endmodule
