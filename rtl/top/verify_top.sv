// ============================================================================
// verify_top.sv
// Verify prototype chip top level
// ============================================================================

module verify_top #(
  parameter logic [63:0] BUILD_ID  = '0,
  parameter int RING_BYTES         = 1 << 25,
  parameter int MDC_HALF           = 32,
  parameter int MDIO_POLL_CYCLES   = 125_000,
  parameter int PHY_RESET_CYCLES   = 1_250_000,
  parameter int RX_LOST_CYCLES     = 32,
  parameter int RX_RELEASE_CYCLES  = 1024,
  parameter int SDRAM_INIT_CYCLES  = 25_000,
  parameter int TRACE_FLUSH_CYCLES = 4096,
  parameter int TRACE_RECORDS      = 1 << 21,
  parameter int RESET_HOLD_BITS    = 16,
  parameter int LED_HOLD_BITS      = 20,
  parameter int SDRAM_LINK_STAGES  = 1
) (
  // Board clock, button and LEDs, bank 1
  input  logic        clk_ref,
  input  logic        button_n,
  output logic [3:0]  led,

  // RGMII and management, banks 6 and 7
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,

  // SDRAM, banks 2 and 3
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_sys, clk_sdram, clk_core, clk_tx90, pll_locked;
  logic rst_sys_n, rst_core_n, rst_trace_n, rst_rx_n;
  logic rst_host_n, rst_sdram_n, rst_drain_n, rst_led_n;
  logic rst_capture_n, rst_busy_n;
  logic core_reset_request;

  clocks clock_generator (
    .clk_ref    (clk_ref),
    .clk_sys    (clk_sys),
    .clk_sdram  (clk_sdram),
    .clk_core   (clk_core),
    .clk_tx90   (clk_tx90),
    .pll_locked (pll_locked)
  );

  resets #(.HOLD_BITS(RESET_HOLD_BITS)) reset_generator (
    .clk_ref            (clk_ref),
    .button_n           (button_n),
    .pll_locked         (pll_locked),
    .clk_sys            (clk_sys),
    .clk_core           (clk_core),
    .clk_rx             (rgmii_rxc),
    .core_reset_request (core_reset_request),
    .rst_sys_n          (rst_sys_n),
    .rst_core_n         (rst_core_n),
    .rst_trace_n        (rst_trace_n),
    .rst_rx_n           (rst_rx_n),
    .sys_unit_rst_n     ({rst_led_n, rst_drain_n, rst_sdram_n, rst_host_n}),
    .trace_unit_rst_n   ({rst_busy_n, rst_capture_n})
  );

  // ==========================================================================
  // Core
  // ==========================================================================

  logic        job_valid, job_ready;
  logic [63:0] job_data;
  logic        res_valid, res_ready, core_res_ready, res_last, res_abort;
  logic [63:0] res_data;
  logic        csr_phase, csr_request, core_csr_request, csr_write, csr_ack, core_csr_error, csr_error;
  logic [11:0] csr_address;
  logic [31:0] csr_write_data, core_csr_read_data, csr_read_data;

  logic        trace_grant_valid, trace_complete_valid, trace_retry_valid;
  logic [3:0]  trace_grant_entry, trace_complete_entry, trace_retry_entry;
  logic [2:0]  trace_grant_engine, trace_complete_engine, trace_retry_engine, trace_retry_target;
  logic [31:0] trace_grant_job_id, trace_complete_job_id, trace_retry_job_id;
  logic [15:0] trace_grant_sequence;
  logic [7:0]  trace_complete_code, trace_retry_code;
  logic        trace_complete_stored, trace_complete_expanded;
  logic [4:0]  entries_used;
  logic        core_busy;

  // The link addresses core registers by word and the register file by
  // byte, so word n reaches byte address 4n. Words beyond its 64 are kept
  // from it and answered with an error at the same csr_clk edge.
  logic core_range, outside_range;

  assign core_range       = csr_address[11:6] == 6'h00;
  assign core_csr_request = csr_request && core_range;

  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      outside_range <= 1'b0;
    else if (csr_phase && csr_request)
      outside_range <= !core_range;

  assign csr_error     = core_csr_error || outside_range;
  assign csr_read_data = outside_range ? 32'h0 : core_csr_read_data;

  // Test hook: a bench may force the core's copy of res_ready, which trace capture does not see
  assign core_res_ready = res_ready;

  verify_core core (
    .clk_core                (clk_core),
    .rst_core_n              (rst_core_n),
    .job_valid               (job_valid),
    .job_ready               (job_ready),
    .job_data                (job_data),
    .res_valid               (res_valid),
    .res_ready               (core_res_ready),
    .res_data                (res_data),
    .res_last                (res_last),
    .res_abort               (res_abort),
    .csr_phase               (csr_phase),
    .csr_request             (core_csr_request),
    .csr_write               (csr_write),
    .csr_address             ({csr_address[5:0], 2'b00}),
    .csr_write_data          (csr_write_data),
    .csr_ack                 (csr_ack),
    .csr_error               (core_csr_error),
    .csr_read_data           (core_csr_read_data),
    .trace_grant_valid       (trace_grant_valid),
    .trace_grant_entry       (trace_grant_entry),
    .trace_grant_engine      (trace_grant_engine),
    .trace_grant_job_id      (trace_grant_job_id),
    .trace_grant_sequence    (trace_grant_sequence),
    .trace_complete_valid    (trace_complete_valid),
    .trace_complete_entry    (trace_complete_entry),
    .trace_complete_engine   (trace_complete_engine),
    .trace_complete_job_id   (trace_complete_job_id),
    .trace_complete_code     (trace_complete_code),
    .trace_complete_stored   (trace_complete_stored),
    .trace_complete_expanded (trace_complete_expanded),
    .trace_retry_valid       (trace_retry_valid),
    .trace_retry_entry       (trace_retry_entry),
    .trace_retry_engine      (trace_retry_engine),
    .trace_retry_job_id      (trace_retry_job_id),
    .trace_retry_code        (trace_retry_code),
    .trace_retry_target      (trace_retry_target),
    .entries_used            (entries_used),
    .core_busy               (core_busy)
  );

  // ==========================================================================
  // SDRAM clients, index 0 served first
  // ==========================================================================

  // Controller side of the client ports
  logic [3:0]       command_valid, command_ready, command_write;
  logic [3:0][23:0] command_address;
  logic [3:0][6:0]  command_words;
  logic [3:0]       write_valid, write_ready, read_valid;
  logic [3:0][31:0] write_data;
  logic [31:0]      read_data;

  // Client side of the links
  logic [3:0]       link_command_valid, link_write_valid;
  logic [3:0][31:0] link_command, link_write_data;
  logic [3:0]       link_command_credit, link_write_credit;
  logic [3:0]       link_read_valid;
  logic [31:0]      link_read_data;

  logic [22:0] trace_write_pointer;
  logic        trace_region_full, trace_restart_done, trace_restart_toggle, trace_restart_waiting;
  logic [7:0]  run_number;
  logic        link_up;

  // ==========================================================================
  // Host interface
  // ==========================================================================

  hif #(
    .BUILD_ID          (BUILD_ID),
    .RING_BYTES        (RING_BYTES),
    .MDC_HALF          (MDC_HALF),
    .MDIO_POLL_CYCLES  (MDIO_POLL_CYCLES),
    .PHY_RESET_CYCLES  (PHY_RESET_CYCLES),
    .RX_LOST_CYCLES    (RX_LOST_CYCLES),
    .RX_RELEASE_CYCLES (RX_RELEASE_CYCLES)
  ) host (
    .clk_sys                        (clk_sys),
    .clk_tx90                       (clk_tx90),
    .clk_core                       (clk_core),
    .rst_sys_n                      (rst_host_n),
    .rst_rx_n                       (rst_rx_n),
    .rst_core_n                     (rst_core_n),
    .rgmii_rxc                      (rgmii_rxc),
    .rgmii_rxd                      (rgmii_rxd),
    .rgmii_rx_ctl                   (rgmii_rx_ctl),
    .rgmii_txc                      (rgmii_txc),
    .rgmii_txd                      (rgmii_txd),
    .rgmii_tx_ctl                   (rgmii_tx_ctl),
    .phy_mdc                        (mdc),
    .phy_mdio                       (mdio),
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
    .ring_write_link_command_valid  (link_command_valid[0]),
    .ring_write_link_command        (link_command[0]),
    .ring_write_link_write_valid    (link_write_valid[0]),
    .ring_write_link_write_data     (link_write_data[0]),
    .ring_write_link_command_credit (link_command_credit[0]),
    .ring_write_link_write_credit   (link_write_credit[0]),
    .ring_read_link_command_valid   (link_command_valid[1]),
    .ring_read_link_command         (link_command[1]),
    .ring_read_link_command_credit  (link_command_credit[1]),
    .ring_read_link_read_valid      (link_read_valid[1]),
    .trace_read_link_command_valid  (link_command_valid[3]),
    .trace_read_link_command        (link_command[3]),
    .trace_read_link_command_credit (link_command_credit[3]),
    .trace_read_link_read_valid     (link_read_valid[3]),
    .link_read_data                 (link_read_data),
    .trace_write_pointer            (trace_write_pointer),
    .trace_region_full              (trace_region_full),
    .trace_restart_done             (trace_restart_done),
    .trace_restart_toggle           (trace_restart_toggle),
    .trace_restart_waiting          (trace_restart_waiting),
    .run_number                     (run_number),
    .link_up                        (link_up)
  );

  // The read clients have no write words
  assign link_write_valid[1] = 1'b0;
  assign link_write_data[1]  = '0;
  assign link_write_valid[3] = 1'b0;
  assign link_write_data[3]  = '0;

  // ==========================================================================
  // Trace
  // ==========================================================================

  logic         record_write, record_full, record_empty, record_room, record_valid, record_ready, records_lost;
  logic [127:0] record_in, record_out;
  logic [10:0]  record_count;

  trace_capture #(
    .TRACE_RECORDS (TRACE_RECORDS),
    .BUILD_ID_LOW  (BUILD_ID[31:0])
  ) trace (
    .clk_core                (clk_core),
    .rst_n                   (rst_capture_n),
    .trace_grant_valid       (trace_grant_valid),
    .trace_grant_entry       (trace_grant_entry),
    .trace_grant_engine      (trace_grant_engine),
    .trace_grant_job_id      (trace_grant_job_id),
    .trace_grant_sequence    (trace_grant_sequence),
    .trace_complete_valid    (trace_complete_valid),
    .trace_complete_entry    (trace_complete_entry),
    .trace_complete_engine   (trace_complete_engine),
    .trace_complete_job_id   (trace_complete_job_id),
    .trace_complete_code     (trace_complete_code),
    .trace_complete_stored   (trace_complete_stored),
    .trace_complete_expanded (trace_complete_expanded),
    .trace_retry_valid       (trace_retry_valid),
    .trace_retry_entry       (trace_retry_entry),
    .trace_retry_engine      (trace_retry_engine),
    .trace_retry_job_id      (trace_retry_job_id),
    .trace_retry_code        (trace_retry_code),
    .trace_retry_target      (trace_retry_target),
    .core_reset_n            (rst_core_n),
    .job_valid               (job_valid),
    .job_header              (job_data[48:0]),
    .csr_request             (core_csr_request),
    .csr_write               (csr_write),
    .csr_address             ({csr_address[5:0], 2'b00}),
    .csr_write_data          (csr_write_data),
    .res_valid               (res_valid),
    .res_ready               (res_ready),
    .res_last                (res_last),
    .restart_toggle          (trace_restart_toggle),
    .run_number              (run_number),
    .record_valid            (record_write),
    .record_data             (record_in),
    .record_full             (record_full),
    .record_empty            (record_empty),
    .record_room             (record_room),
    .records_lost            (records_lost)
  );

  trace_fifo trace_buffer (
    .write_clk   (clk_core),
    .write_rst_n (rst_capture_n),
    .write_valid (record_write),
    .write_data  (record_in),
    .write_full  (record_full),
    .write_empty (record_empty),
    .write_room  (record_room),
    .read_clk    (clk_sys),
    .read_rst_n  (rst_drain_n),
    .read_valid  (record_valid),
    .read_data   (record_out),
    .read_ready  (record_ready),
    .read_count  (record_count)
  );

  logic        trace_command_valid, trace_command_ready, trace_command_write;
  logic [23:0] trace_command_address;
  logic [6:0]  trace_command_words;
  logic        trace_word_valid, trace_word_ready;
  logic [31:0] trace_word;

  trace_writer #(
    .FLUSH_CYCLES (TRACE_FLUSH_CYCLES),
    .REGION_WORDS (4 * TRACE_RECORDS)
  ) trace_drain (
    .clk_sys             (clk_sys),
    .rst_sys_n           (rst_drain_n),
    .record_valid        (record_valid),
    .record_data         (record_out),
    .record_ready        (record_ready),
    .record_count        (record_count),
    .restart_waiting     (trace_restart_waiting),
    .restart_done        (trace_restart_done),
    .command_valid       (trace_command_valid),
    .command_ready       (trace_command_ready),
    .command_write       (trace_command_write),
    .command_address     (trace_command_address),
    .command_words       (trace_command_words),
    .write_valid         (trace_word_valid),
    .write_ready         (trace_word_ready),
    .write_data          (trace_word),
    .trace_write_pointer (trace_write_pointer),
    .region_full         (trace_region_full)
  );

  // The trace FIFO's block RAM output feeds the write words, so the link
  // registers sit beside the writer
  sdram_client_port trace_write_port (
    .clk                 (clk_sys),
    .rst_n               (rst_drain_n),
    .command_valid       (trace_command_valid),
    .command_ready       (trace_command_ready),
    .command_write       (trace_command_write),
    .command_address     (trace_command_address),
    .command_words       (trace_command_words),
    .write_valid         (trace_word_valid),
    .write_ready         (trace_word_ready),
    .write_data          (trace_word),
    .read_valid          (),
    .read_data           (),
    .link_command_valid  (link_command_valid[2]),
    .link_command        (link_command[2]),
    .link_write_valid    (link_write_valid[2]),
    .link_write_data     (link_write_data[2]),
    .link_command_credit (link_command_credit[2]),
    .link_write_credit   (link_write_credit[2]),
    .link_read_valid     (1'b0),
    .link_read_data      ('0)
  );

  // ==========================================================================
  // SDRAM
  // ==========================================================================

  // Links between the client ends and the controller. Every stage is a
  // register, and the credits make the queues at the controller end hold
  // whatever is in flight, so the stage count changes latency only. All
  // clients take the same stage count, which keeps a read issued after a
  // write's last word behind that write at the controller.
  for (genvar i = 0; i < 4; i++) begin : sdram_link
    logic        command_arrived, word_arrived, command_credit, word_credit;
    logic [31:0] command, word;

    sdram_link_pipe #(.WIDTH(66), .STAGES(SDRAM_LINK_STAGES)) request_pipe (
      .clk      (clk_sys),
      .rst_n    (rst_sdram_n),
      .data_in  ({link_command_valid[i], link_command[i], link_write_valid[i], link_write_data[i]}),
      .data_out ({command_arrived, command, word_arrived, word})
    );

    sdram_controller_port port (
      .clk                 (clk_sys),
      .rst_n               (rst_sdram_n),
      .link_command_valid  (command_arrived),
      .link_command        (command),
      .link_write_valid    (word_arrived),
      .link_write_data     (word),
      .link_command_credit (command_credit),
      .link_write_credit   (word_credit),
      .command_valid       (command_valid[i]),
      .command_ready       (command_ready[i]),
      .command_write       (command_write[i]),
      .command_address     (command_address[i]),
      .command_words       (command_words[i]),
      .write_valid         (write_valid[i]),
      .write_ready         (write_ready[i]),
      .write_data          (write_data[i])
    );

    sdram_link_pipe #(.WIDTH(2), .STAGES(SDRAM_LINK_STAGES)) credit_pipe (
      .clk      (clk_sys),
      .rst_n    (rst_sdram_n),
      .data_in  ({command_credit, word_credit}),
      .data_out ({link_command_credit[i], link_write_credit[i]})
    );
  end

  sdram_link_pipe #(.WIDTH(36), .STAGES(SDRAM_LINK_STAGES)) read_pipe (
    .clk      (clk_sys),
    .rst_n    (rst_sdram_n),
    .data_in  ({read_valid, read_data}),
    .data_out ({link_read_valid, link_read_data})
  );

  logic        pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_dq_drive;
  logic [1:0]  pin_ba;
  logic [12:0] pin_a;
  logic [3:0]  pin_dqm;
  logic [31:0] pin_dq_out, pin_dq_in;

  sdram_controller #(.INIT_CYCLES(SDRAM_INIT_CYCLES)) sdram (
    .clk             (clk_sys),
    .rst_n           (rst_sdram_n),
    .command_valid   (command_valid),
    .command_ready   (command_ready),
    .command_write   (command_write),
    .command_address (command_address),
    .command_words   (command_words),
    .write_valid     (write_valid),
    .write_ready     (write_ready),
    .write_data      (write_data),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .pin_cke         (pin_cke),
    .pin_cs_n        (pin_cs_n),
    .pin_ras_n       (pin_ras_n),
    .pin_cas_n       (pin_cas_n),
    .pin_we_n        (pin_we_n),
    .pin_ba          (pin_ba),
    .pin_a           (pin_a),
    .pin_dqm         (pin_dqm),
    .pin_dq_out      (pin_dq_out),
    .pin_dq_drive    (pin_dq_drive),
    .pin_dq_in       (pin_dq_in),
    .init_done       ()
  );

  sdram_pins sdram_io (
    .clk_sys      (clk_sys),
    .clk_sdram    (clk_sdram),
    .pin_cke      (pin_cke),
    .pin_cs_n     (pin_cs_n),
    .pin_ras_n    (pin_ras_n),
    .pin_cas_n    (pin_cas_n),
    .pin_we_n     (pin_we_n),
    .pin_ba       (pin_ba),
    .pin_a        (pin_a),
    .pin_dqm      (pin_dqm),
    .pin_dq_out   (pin_dq_out),
    .pin_dq_drive (pin_dq_drive),
    .pin_dq_in    (pin_dq_in),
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

  // ==========================================================================
  // LEDs
  // ==========================================================================

  // Core activity is stretched to a visible length in the core domain
  logic [LED_HOLD_BITS-1:0] busy_hold;
  logic                     busy_seen;

  always_ff @(posedge clk_core or negedge rst_busy_n)
    if (!rst_busy_n) begin
      busy_hold <= '0;
      busy_seen <= 1'b0;
    end else begin
      if (core_busy)
        busy_hold <= '1;
      else if (busy_hold != 0)
        busy_hold <= busy_hold - 1'b1;
      busy_seen <= busy_hold != 0;
    end

  // The lock, busy and lost levels come from other clocks. The link bit is
  // a clk_sys flop of the host interface across the die from the LED pins,
  // so it passes one more register on its way.
  (* keep *) logic [2:0] led_meta;
  logic [2:0]            led_sync;
  logic                  link_led;

  always_ff @(posedge clk_sys or negedge rst_led_n)
    if (!rst_led_n) begin
      led_meta <= '0;
      led_sync <= '0;
      link_led <= 1'b0;
      led      <= '0;
    end else begin
      led_meta <= {records_lost, busy_seen, pll_locked};
      led_sync <= led_meta;
      link_led <= link_up;
      led      <= {led_sync[2:1], link_led, led_sync[0]};
    end

endmodule
