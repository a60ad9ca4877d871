// ============================================================================
// hif_logic.sv
// Host interface logic behind the I/O cells
// ============================================================================

module hif_logic #(
  parameter logic [63:0] BUILD_ID   = '0,
  parameter int RING_BYTES          = 1 << 25,
  parameter int MDC_HALF            = 32,
  parameter int MDIO_POLL_CYCLES    = 125_000,
  parameter int PHY_RESET_CYCLES    = 1_250_000,
  parameter int RX_LOST_CYCLES      = 32,
  parameter int RX_RELEASE_CYCLES   = 1024
) (
  input  logic        clk_sys,
  input  logic        clk_rx,
  input  logic        clk_core,
  input  logic        rst_sys_n,
  input  logic        rst_rx_n,
  input  logic        rst_core_n,

  // RGMII through the I/O cells
  input  logic [3:0]  rx_data_rise,
  input  logic [3:0]  rx_data_fall,
  input  logic        rx_control_rise,
  input  logic        rx_control_fall,
  output logic [7:0]  tx_data,
  output logic        tx_enable,

  // PHY management
  output logic        mdc,
  output logic        mdio_out,
  output logic        mdio_enable,
  input  logic        mdio_in,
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

  // SDRAM link, client 0 (ring writer)
  output logic        ring_write_link_command_valid,
  output logic [31:0] ring_write_link_command,
  output logic        ring_write_link_write_valid,
  output logic [31:0] ring_write_link_write_data,
  input  logic        ring_write_link_command_credit,
  input  logic        ring_write_link_write_credit,

  // SDRAM link, client 1 (ring reader)
  output logic        ring_read_link_command_valid,
  output logic [31:0] ring_read_link_command,
  input  logic        ring_read_link_command_credit,
  input  logic        ring_read_link_read_valid,

  // SDRAM link, client 3 (trace reader)
  output logic        trace_read_link_command_valid,
  output logic [31:0] trace_read_link_command,
  input  logic        trace_read_link_command_credit,
  input  logic        trace_read_link_read_valid,

  // Read words for clients 1 and 3
  input  logic [31:0] link_read_data,

  // Trace writer state and run restart
  input  logic [22:0] trace_write_pointer,
  input  logic        trace_region_full,
  input  logic        trace_restart_done,
  output logic        trace_restart_toggle,
  output logic        trace_restart_waiting,
  output logic [7:0]  run_number,

  // PHY link bit from the last management read
  output logic        link_up
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The rx domain and both sides of the receive FIFO are reset together.
  // The same holds for the core side and the sys side of every handshake.
  // They follow rst_core_n and not the core reset request, so the core ports
  // go low in the cycle in which the core enters reset.
  logic rx_hold, rx_lost_event, rx_return_event;
  logic rx_source_n, receiver_rst_n, rx_fifo_write_rst_n, rx_fifo_read_rst_n;
  logic handshake_source_n, sys_handshake_rst_n;
  logic job_handshake_rst_n, result_write_rst_n, register_handshake_rst_n;

  assign rx_source_n        = rst_rx_n & rst_sys_n & ~rx_hold;
  assign handshake_source_n = rst_sys_n & rst_core_n;

  hif_reset_bridge #(.UNITS(2)) rx_domain_reset (
    .clk         (clk_rx),
    .async_rst_n (rx_source_n),
    .rst_n       ({rx_fifo_write_rst_n, receiver_rst_n})
  );

  hif_reset_bridge rx_fifo_reset (
    .clk         (clk_sys),
    .async_rst_n (rx_source_n),
    .rst_n       (rx_fifo_read_rst_n)
  );

  hif_reset_bridge #(.UNITS(3)) core_handshake_reset (
    .clk         (clk_core),
    .async_rst_n (handshake_source_n),
    .rst_n       ({register_handshake_rst_n, result_write_rst_n, job_handshake_rst_n})
  );

  // Sys logic sees both resets through synchronizers, so that none of its
  // flops meets an asynchronous edge. Only the FIFO read sides take the
  // bridged resets directly.
  logic core_ready, rx_ready;

  hif_sync core_ready_sync (
    .clk      (clk_sys),
    .rst_n    (rst_sys_n),
    .async_in (handshake_source_n),
    .sync_out (core_ready)
  );

  hif_sync rx_ready_sync (
    .clk      (clk_sys),
    .rst_n    (rst_sys_n),
    .async_in (rx_source_n),
    .sync_out (rx_ready)
  );

  hif_reset_bridge sys_handshake_reset (
    .clk         (clk_sys),
    .async_rst_n (handshake_source_n),
    .rst_n       (sys_handshake_rst_n)
  );

  hif_rx_monitor #(
    .LOST_CYCLES    (RX_LOST_CYCLES),
    .RELEASE_CYCLES (RX_RELEASE_CYCLES)
  ) rx_monitor (
    .clk_rx          (clk_rx),
    .clk_sys         (clk_sys),
    .rst_sys_n       (rst_sys_n),
    .rx_hold         (rx_hold),
    .rx_lost_event   (rx_lost_event),
    .rx_return_event (rx_return_event)
  );

  // ==========================================================================
  // Receive
  // ==========================================================================

  logic       rx_write_valid, rx_write_full;
  logic [8:0] rx_write_data;
  logic       rx_read_valid, rx_stage_valid;
  logic [8:0] rx_read_data, rx_stage_data;
  logic [11:0] rx_fifo_count;

  rgmii_rx receiver (
    .clk_rx       (clk_rx),
    .rst_rx_n     (receiver_rst_n),
    .data_rise    (rx_data_rise),
    .data_fall    (rx_data_fall),
    .control_rise (rx_control_rise),
    .control_fall (rx_control_fall),
    .fifo_valid   (rx_write_valid),
    .fifo_data    (rx_write_data),
    .fifo_full    (rx_write_full)
  );

  hif_async_fifo #(.WIDTH(9), .ADDR_BITS(11)) rx_fifo (
    .write_clk   (clk_rx),
    .write_rst_n (rx_fifo_write_rst_n),
    .write_valid (rx_write_valid),
    .write_data  (rx_write_data),
    .write_full  (rx_write_full),
    .read_clk    (clk_sys),
    .read_rst_n  (rx_fifo_read_rst_n),
    .read_valid  (rx_read_valid),
    .read_data   (rx_read_data),
    .read_ready  (1'b1),
    .read_count  (rx_fifo_count)
  );

  // The FIFO's block RAM output is registered before the parser
  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      rx_stage_valid <= 1'b0;
      rx_stage_data  <= '0;
    end else begin
      rx_stage_valid <= rx_read_valid;
      rx_stage_data  <= rx_read_data;
    end
  end

  // ==========================================================================
  // Job protocol
  // ==========================================================================

  logic        buffer_write, buffer_release, buffer_release_index;
  logic [9:0]  buffer_address;
  logic [63:0] buffer_data;
  logic [1:0]  buffer_full;
  logic [12:0] buffer_length [2];
  logic [31:0] buffer_job_id [2];
  logic        buffer_zlib [2];
  logic [31:0] write_commit, ack_pointer, send_pointer;
  logic        record_commit, writer_idle;
  logic [15:0] last_accepted, credit_limit;
  logic [47:0] host_mac, sys_mac;
  logic        ack_valid, ack_gap, status_request;
  logic [31:0] ack_offset;
  logic        register_request, register_write, register_trace;
  logic [15:0] register_sequence, register_address;
  logic [31:0] register_data;
  logic [8:0]  register_words;
  logic        dropped_frame, duplicate_chunk, dropped_chunk;
  logic        link_up_event, link_down_event;

  hif_frame_rx #(.RING_BYTES(RING_BYTES)) frame_rx (
    .clk_sys              (clk_sys),
    .rst_sys_n            (rst_sys_n),
    .rx_flush             (!rx_ready),
    .fifo_valid           (rx_stage_valid),
    .fifo_data            (rx_stage_data),
    .sys_mac              (sys_mac),
    .link_down_event      (link_down_event),
    .buffer_write         (buffer_write),
    .buffer_address       (buffer_address),
    .buffer_data          (buffer_data),
    .buffer_full          (buffer_full),
    .buffer_length        (buffer_length),
    .buffer_job_id        (buffer_job_id),
    .buffer_zlib          (buffer_zlib),
    .buffer_release       (buffer_release),
    .buffer_release_index (buffer_release_index),
    .ring_used            (write_commit - ack_pointer),
    .record_commit        (record_commit),
    .core_flush           (!core_ready),
    .last_accepted        (last_accepted),
    .credit_limit         (credit_limit),
    .host_mac             (host_mac),
    .ack_valid            (ack_valid),
    .ack_offset           (ack_offset),
    .ack_gap              (ack_gap),
    .status_request       (status_request),
    .register_request     (register_request),
    .register_write       (register_write),
    .register_sequence    (register_sequence),
    .register_address     (register_address),
    .register_data        (register_data),
    .register_trace       (register_trace),
    .register_words       (register_words),
    .dropped_frame        (dropped_frame),
    .duplicate_chunk      (duplicate_chunk),
    .dropped_chunk        (dropped_chunk)
  );

  hif_job_buffer job_buffer (
    .clk_sys              (clk_sys),
    .rst_sys_n            (rst_sys_n),
    .core_ready           (core_ready),
    .buffer_write         (buffer_write),
    .buffer_address       (buffer_address),
    .buffer_data          (buffer_data),
    .buffer_full          (buffer_full),
    .buffer_length        (buffer_length),
    .buffer_job_id        (buffer_job_id),
    .buffer_zlib          (buffer_zlib),
    .buffer_release       (buffer_release),
    .buffer_release_index (buffer_release_index),
    .clk_core             (clk_core),
    .core_handshake_rst_n (job_handshake_rst_n),
    .job_valid            (job_valid),
    .job_ready            (job_ready),
    .job_data             (job_data)
  );

  // ==========================================================================
  // Results
  // ==========================================================================

  logic        ring_write_command_valid, ring_write_command_ready, ring_write_command_write;
  logic [23:0] ring_write_command_address;
  logic [6:0]  ring_write_command_words;
  logic        ring_write_valid, ring_write_ready;
  logic [31:0] ring_write_data;

  logic        result_full, result_valid, result_ready;
  logic [65:0] result_data;
  logic [9:0]  result_count;

  assign res_ready = result_write_rst_n && !result_full;

  hif_async_fifo #(.WIDTH(66), .ADDR_BITS(9)) result_fifo (
    .write_clk   (clk_core),
    .write_rst_n (result_write_rst_n),
    .write_valid (res_valid && res_ready),
    .write_data  ({res_abort, res_last, res_data}),
    .write_full  (result_full),
    .read_clk    (clk_sys),
    .read_rst_n  (sys_handshake_rst_n),
    .read_valid  (result_valid),
    .read_data   (result_data),
    .read_ready  (result_ready),
    .read_count  (result_count)
  );

  hif_ring_writer #(.RING_BYTES(RING_BYTES)) ring_writer (
    .clk_sys         (clk_sys),
    .rst_sys_n       (rst_sys_n),
    .flush           (!core_ready),
    .fifo_valid      (result_valid),
    .fifo_data       (result_data),
    .fifo_count      (result_count),
    .fifo_ready      (result_ready),
    .ack_pointer     (ack_pointer),
    .write_commit    (write_commit),
    .record_commit   (record_commit),
    .writer_idle     (writer_idle),
    .command_valid   (ring_write_command_valid),
    .command_ready   (ring_write_command_ready),
    .command_write   (ring_write_command_write),
    .command_address (ring_write_command_address),
    .command_words   (ring_write_command_words),
    .write_valid     (ring_write_valid),
    .write_ready     (ring_write_ready),
    .write_data      (ring_write_data)
  );

  // ==========================================================================
  // Transmit
  // ==========================================================================

  logic        ring_read_command_valid, ring_read_command_ready, ring_read_command_write;
  logic [23:0] ring_read_command_address;
  logic [6:0]  ring_read_command_words;
  logic        ring_read_valid;
  logic [31:0] ring_read_data;

  logic [31:0] replay_timeout, sys_status;
  logic        response_pending, response_trace, response_sent;
  logic [15:0] response_sequence, response_address;
  logic [1:0]  response_status;
  logic [31:0] response_data;
  logic        frame_valid, frame_last, frame_ready;
  logic [7:0]  frame_data;
  logic        trace_buffer_busy;
  logic [7:0]  trace_buffer_index;
  logic [31:0] trace_buffer_word;

  hif_frame_tx #(.RING_BYTES(RING_BYTES)) frame_tx (
    .clk_sys           (clk_sys),
    .rst_sys_n         (rst_sys_n),
    .write_commit      (write_commit),
    .writer_idle       (writer_idle),
    .ack_pointer       (ack_pointer),
    .send_pointer      (send_pointer),
    .ack_valid         (ack_valid),
    .ack_offset        (ack_offset),
    .ack_gap           (ack_gap),
    .link_up_event     (link_up_event),
    .rx_return_event   (rx_return_event),
    .replay_timeout    (replay_timeout),
    .sys_mac           (sys_mac),
    .host_mac          (host_mac),
    .last_accepted     (last_accepted),
    .credit_limit      (credit_limit),
    .sys_status        (sys_status),
    .status_request    (status_request),
    .response_pending  (response_pending),
    .response_trace    (response_trace),
    .response_sequence (response_sequence),
    .response_status   (response_status),
    .response_address  (response_address),
    .response_data     (response_data),
    .response_sent     (response_sent),
    .buffer_busy       (trace_buffer_busy),
    .buffer_index      (trace_buffer_index),
    .buffer_word       (trace_buffer_word),
    .command_valid     (ring_read_command_valid),
    .command_ready     (ring_read_command_ready),
    .command_write     (ring_read_command_write),
    .command_address   (ring_read_command_address),
    .command_words     (ring_read_command_words),
    .read_valid        (ring_read_valid),
    .read_data         (ring_read_data),
    .frame_valid       (frame_valid),
    .frame_data        (frame_data),
    .frame_last        (frame_last),
    .frame_ready       (frame_ready)
  );

  rgmii_tx transmitter (
    .clk_sys     (clk_sys),
    .rst_sys_n   (rst_sys_n),
    .frame_valid (frame_valid),
    .frame_data  (frame_data),
    .frame_last  (frame_last),
    .frame_ready (frame_ready),
    .tx_data     (tx_data),
    .tx_enable   (tx_enable)
  );

  hif_mdio #(
    .MDC_HALF     (MDC_HALF),
    .POLL_CYCLES  (MDIO_POLL_CYCLES),
    .RESET_CYCLES (PHY_RESET_CYCLES)
  ) management (
    .clk_sys       (clk_sys),
    .rst_sys_n     (rst_sys_n),
    .mdc           (mdc),
    .mdio_out      (mdio_out),
    .mdio_enable   (mdio_enable),
    .mdio_in       (mdio_in),
    .phy_reset_n   (phy_reset_n),
    .link_up       (link_up),
    .link_up_event   (link_up_event),
    .link_down_event (link_down_event)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  // The trace writer is placed by the SDRAM controller, so its state is
  // registered on arrival
  logic [22:0] trace_pointer_held;
  logic        trace_full_held, trace_done_held;

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      trace_pointer_held <= '0;
      trace_full_held    <= 1'b0;
      trace_done_held    <= 1'b0;
    end else begin
      trace_pointer_held <= trace_write_pointer;
      trace_full_held    <= trace_region_full;
      trace_done_held    <= trace_restart_done;
    end

  logic        trace_start, trace_done;
  logic [22:0] trace_first_word;
  logic [8:0]  trace_words;
  logic [31:0] trace_last_word;

  logic        bridge_request_toggle, bridge_write, bridge_acknowledge_toggle, bridge_error;
  logic [11:0] bridge_address;
  logic [31:0] bridge_write_data, bridge_read_data;

  hif_registers #(.BUILD_ID(BUILD_ID)) registers (
    .clk_sys                   (clk_sys),
    .rst_sys_n                 (rst_sys_n),
    .core_ready                (core_ready),
    .register_request          (register_request),
    .register_write            (register_write),
    .register_sequence         (register_sequence),
    .register_address          (register_address),
    .register_data             (register_data),
    .register_trace            (register_trace),
    .register_words            (register_words),
    .response_pending          (response_pending),
    .response_trace            (response_trace),
    .response_sequence         (response_sequence),
    .response_status           (response_status),
    .response_address          (response_address),
    .response_data             (response_data),
    .response_sent             (response_sent),
    .link_up                   (link_up),
    .rx_hold                   (rx_hold),
    .rx_lost_event             (rx_lost_event),
    .write_commit              (write_commit),
    .ack_pointer               (ack_pointer),
    .send_pointer              (send_pointer),
    .last_accepted             (last_accepted),
    .credit_limit              (credit_limit),
    .dropped_frame             (dropped_frame),
    .duplicate_chunk           (duplicate_chunk),
    .dropped_chunk             (dropped_chunk),
    .trace_write_pointer       (trace_pointer_held),
    .trace_region_full         (trace_full_held),
    .core_reset_request        (core_reset_request),
    .trace_restart_toggle      (trace_restart_toggle),
    .trace_restart_waiting     (trace_restart_waiting),
    .run_number                (run_number),
    .trace_restart_done        (trace_done_held),
    .sys_mac                   (sys_mac),
    .replay_timeout            (replay_timeout),
    .sys_status                (sys_status),
    .bridge_request_toggle     (bridge_request_toggle),
    .bridge_write              (bridge_write),
    .bridge_address            (bridge_address),
    .bridge_write_data         (bridge_write_data),
    .bridge_acknowledge_toggle (bridge_acknowledge_toggle),
    .bridge_read_data          (bridge_read_data),
    .bridge_error              (bridge_error),
    .trace_start               (trace_start),
    .trace_first_word          (trace_first_word),
    .trace_words               (trace_words),
    .trace_done                (trace_done),
    .trace_last_word           (trace_last_word)
  );

  logic        trace_command_valid, trace_command_ready;
  logic [23:0] trace_command_address;
  logic [6:0]  trace_command_words;
  logic        trace_read_valid;
  logic [31:0] trace_read_data;

  hif_trace_read trace_reader (
    .clk_sys         (clk_sys),
    .rst_sys_n       (rst_sys_n),
    .start           (trace_start),
    .first_word      (trace_first_word),
    .words           (trace_words),
    .done            (trace_done),
    .last_word       (trace_last_word),
    .buffer_busy     (trace_buffer_busy),
    .buffer_index    (trace_buffer_index),
    .buffer_word     (trace_buffer_word),
    .command_valid   (trace_command_valid),
    .command_ready   (trace_command_ready),
    .command_address (trace_command_address),
    .command_words   (trace_command_words),
    .read_valid      (trace_read_valid),
    .read_data       (trace_read_data)
  );

  hif_csr_bridge csr_bridge (
    .clk_core             (clk_core),
    .core_handshake_rst_n (register_handshake_rst_n),
    .csr_phase            (csr_phase),
    .request_toggle       (bridge_request_toggle),
    .request_write        (bridge_write),
    .request_address      (bridge_address),
    .request_write_data   (bridge_write_data),
    .acknowledge_toggle   (bridge_acknowledge_toggle),
    .response_read_data   (bridge_read_data),
    .response_error       (bridge_error),
    .csr_request          (csr_request),
    .csr_write            (csr_write),
    .csr_address          (csr_address),
    .csr_write_data       (csr_write_data),
    .csr_read_data        (csr_read_data),
    .csr_error            (csr_error)
  );

  // ==========================================================================
  // SDRAM links
  // ==========================================================================

  // The controller is placed at its own pins across the die. Each client
  // reaches it through a link that leaves and lands in flops on both sides,
  // with credits for its queues.
  logic             writer_read_valid;
  logic [31:0]      writer_read_data;
  logic [1:0]       reader_word_ready, reader_word_valid;
  logic [1:0][31:0] reader_word;

  sdram_client_port ring_write_port (
    .clk                 (clk_sys),
    .rst_n               (rst_sys_n),
    .command_valid       (ring_write_command_valid),
    .command_ready       (ring_write_command_ready),
    .command_write       (ring_write_command_write),
    .command_address     (ring_write_command_address),
    .command_words       (ring_write_command_words),
    .write_valid         (ring_write_valid),
    .write_ready         (ring_write_ready),
    .write_data          (ring_write_data),
    .read_valid          (writer_read_valid),
    .read_data           (writer_read_data),
    .link_command_valid  (ring_write_link_command_valid),
    .link_command        (ring_write_link_command),
    .link_write_valid    (ring_write_link_write_valid),
    .link_write_data     (ring_write_link_write_data),
    .link_command_credit (ring_write_link_command_credit),
    .link_write_credit   (ring_write_link_write_credit),
    .link_read_valid     (1'b0),
    .link_read_data      ('0)
  );

  sdram_client_port ring_read_port (
    .clk                 (clk_sys),
    .rst_n               (rst_sys_n),
    .command_valid       (ring_read_command_valid),
    .command_ready       (ring_read_command_ready),
    .command_write       (ring_read_command_write),
    .command_address     (ring_read_command_address),
    .command_words       (ring_read_command_words),
    .write_valid         (1'b0),
    .write_ready         (reader_word_ready[0]),
    .write_data          ('0),
    .read_valid          (ring_read_valid),
    .read_data           (ring_read_data),
    .link_command_valid  (ring_read_link_command_valid),
    .link_command        (ring_read_link_command),
    .link_write_valid    (reader_word_valid[0]),
    .link_write_data     (reader_word[0]),
    .link_command_credit (ring_read_link_command_credit),
    .link_write_credit   (1'b0),
    .link_read_valid     (ring_read_link_read_valid),
    .link_read_data      (link_read_data)
  );

  sdram_client_port trace_read_port (
    .clk                 (clk_sys),
    .rst_n               (rst_sys_n),
    .command_valid       (trace_command_valid),
    .command_ready       (trace_command_ready),
    .command_write       (1'b0),
    .command_address     (trace_command_address),
    .command_words       (trace_command_words),
    .write_valid         (1'b0),
    .write_ready         (reader_word_ready[1]),
    .write_data          ('0),
    .read_valid          (trace_read_valid),
    .read_data           (trace_read_data),
    .link_command_valid  (trace_read_link_command_valid),
    .link_command        (trace_read_link_command),
    .link_write_valid    (reader_word_valid[1]),
    .link_write_data     (reader_word[1]),
    .link_command_credit (trace_read_link_command_credit),
    .link_write_credit   (1'b0),
    .link_read_valid     (trace_read_link_read_valid),
    .link_read_data      (link_read_data)
  );

endmodule
