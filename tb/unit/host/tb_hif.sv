// ============================================================================
// tb_hif.sv
// Host interface unit testbench
// ============================================================================

`timescale 1ps/1ps

module tb_hif;

  import hif_pkg::*;

  localparam int RING          = 16384;
  localparam int RELEASE       = 256;
  localparam logic [47:0] HOST = 48'h02_00_00_00_00_0A;
  localparam logic [47:0] BOARD = 48'h02_54_56_00_00_01;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk_sys = 0, clk_tx90 = 0, clk_core = 0, rgmii_rxc = 0;
  int   rx_half = 4001;
  bit   rx_running = 1;

  always #4000 clk_sys = ~clk_sys;
  initial begin
    #2000;
    forever #4000 clk_tx90 = ~clk_tx90;
  end
  always #10000 clk_core = ~clk_core;
  initial forever begin
    if (rx_running) #(rx_half) rgmii_rxc = ~rgmii_rxc;
    else #1000;
  end

  logic rst_sys_n = 0, rst_rx_n = 0, tb_core_reset = 1;
  logic core_reset_request;
  logic [1:0] core_reset_sync = 0;
  logic rst_core_n;

  // Core reset as the chip top level will make it
  always_ff @(posedge clk_core or posedge (tb_core_reset | core_reset_request))
    if (tb_core_reset | core_reset_request) core_reset_sync <= '0;
    else core_reset_sync <= {core_reset_sync[0], 1'b1};
  assign rst_core_n = core_reset_sync[1];

  // Register file divider
  logic csr_phase = 0;
  bit   csr_stall = 0;
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) csr_phase <= 1'b0;
    else csr_phase <= !csr_stall && !csr_phase;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [3:0] rgmii_rxd = 0, rgmii_txd;
  logic       rgmii_rx_ctl = 0, rgmii_txc, rgmii_tx_ctl;
  logic       phy_mdc, phy_reset_n;
  tri1        phy_mdio;

  logic        job_valid, job_ready = 0;
  logic [63:0] job_data;
  logic        res_valid = 0, res_ready, res_last = 0, res_abort = 0;
  logic [63:0] res_data = 0;
  logic        csr_request, csr_write, csr_error = 0;
  logic [11:0] csr_address;
  logic [31:0] csr_write_data, csr_read_data = 0;

  logic        c0_cv, c0_cr = 0, c0_cw, c0_wv, c0_wr = 0;
  logic [23:0] c0_ca;
  logic [6:0]  c0_cn;
  logic [31:0] c0_wd;
  logic        c1_cv, c1_cr = 0, c1_cw, c1_rv = 0;
  logic [23:0] c1_ca;
  logic [6:0]  c1_cn;
  logic [31:0] c1_rd = 0;
  logic        c3_cv, c3_cr = 0, c3_cw, c3_rv = 0;
  logic [23:0] c3_ca;
  logic [6:0]  c3_cn;
  logic [31:0] c3_rd = 0;

  logic        l0_cv, l0_wv, l0_cc, l0_wc, l1_cv, l1_cc, l1_rv, l3_cv, l3_cc, l3_rv;
  logic [31:0] l0_c, l0_wd, l1_c, l3_c, link_read_data;
  logic        p0_cv, p0_wv, p0_cc, p0_wc, p1_cv, p1_cc, p3_cv, p3_cc;
  logic [31:0] p0_c, p0_wd, p1_c, p3_c;
  logic        link_up;
  logic [22:0] trace_write_pointer = 23'h01234;
  logic        trace_wrapped = 1;

  hif #(
    .RING_BYTES        (RING),
    .MDC_HALF          (4),
    .MDIO_POLL_CYCLES  (2000),
    .PHY_RESET_CYCLES  (50),
    .RX_RELEASE_CYCLES (RELEASE)
  ) dut (
    .clk_sys (clk_sys), .clk_tx90 (clk_tx90), .clk_core (clk_core),
    .rst_sys_n (rst_sys_n), .rst_rx_n (rst_rx_n), .rst_core_n (rst_core_n),
    .rgmii_rxc (rgmii_rxc), .rgmii_rxd (rgmii_rxd), .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_txc (rgmii_txc), .rgmii_txd (rgmii_txd), .rgmii_tx_ctl (rgmii_tx_ctl),
    .phy_mdc (phy_mdc), .phy_mdio (phy_mdio), .phy_reset_n (phy_reset_n),
    .core_reset_request (core_reset_request),
    .job_valid (job_valid), .job_ready (job_ready), .job_data (job_data),
    .res_valid (res_valid), .res_ready (res_ready), .res_data (res_data),
    .res_last (res_last), .res_abort (res_abort),
    .csr_phase (csr_phase), .csr_request (csr_request), .csr_write (csr_write),
    .csr_address (csr_address), .csr_write_data (csr_write_data),
    .csr_read_data (csr_read_data), .csr_error (csr_error),
    .ring_write_link_command_valid (l0_cv), .ring_write_link_command (l0_c),
    .ring_write_link_write_valid (l0_wv), .ring_write_link_write_data (l0_wd),
    .ring_write_link_command_credit (l0_cc), .ring_write_link_write_credit (l0_wc),
    .ring_read_link_command_valid (l1_cv), .ring_read_link_command (l1_c),
    .ring_read_link_command_credit (l1_cc), .ring_read_link_read_valid (l1_rv),
    .trace_read_link_command_valid (l3_cv), .trace_read_link_command (l3_c),
    .trace_read_link_command_credit (l3_cc), .trace_read_link_read_valid (l3_rv),
    .link_read_data (link_read_data),
    .trace_write_pointer (trace_write_pointer), .trace_region_full (trace_wrapped),
    .trace_restart_done (1'b0), .trace_restart_toggle (), .trace_restart_waiting (), .run_number (),
    .link_up (link_up)
  );

  // ==========================================================================
  // SDRAM links as on the chip: one register stage each way and the
  // controller ends of clients 0, 1 and 3 in front of the model
  // ==========================================================================

  sdram_link_pipe #(.WIDTH(66)) request_pipe_0 (
    .clk (clk_sys), .rst_n (rst_sys_n),
    .data_in ({l0_cv, l0_c, l0_wv, l0_wd}), .data_out ({p0_cv, p0_c, p0_wv, p0_wd}));
  sdram_link_pipe #(.WIDTH(33)) request_pipe_1 (
    .clk (clk_sys), .rst_n (rst_sys_n), .data_in ({l1_cv, l1_c}), .data_out ({p1_cv, p1_c}));
  sdram_link_pipe #(.WIDTH(33)) request_pipe_3 (
    .clk (clk_sys), .rst_n (rst_sys_n), .data_in ({l3_cv, l3_c}), .data_out ({p3_cv, p3_c}));
  sdram_link_pipe #(.WIDTH(4)) credit_pipe (
    .clk (clk_sys), .rst_n (rst_sys_n),
    .data_in ({p0_cc, p0_wc, p1_cc, p3_cc}), .data_out ({l0_cc, l0_wc, l1_cc, l3_cc}));
  sdram_link_pipe #(.WIDTH(34)) read_pipe (
    .clk (clk_sys), .rst_n (rst_sys_n),
    .data_in ({c1_rv, c3_rv, c1_rv ? c1_rd : c3_rd}), .data_out ({l1_rv, l3_rv, link_read_data}));

  sdram_controller_port controller_end_0 (
    .clk (clk_sys), .rst_n (rst_sys_n),
    .link_command_valid (p0_cv), .link_command (p0_c), .link_write_valid (p0_wv), .link_write_data (p0_wd),
    .link_command_credit (p0_cc), .link_write_credit (p0_wc),
    .command_valid (c0_cv), .command_ready (c0_cr), .command_write (c0_cw), .command_address (c0_ca),
    .command_words (c0_cn), .write_valid (c0_wv), .write_ready (c0_wr), .write_data (c0_wd));
  sdram_controller_port controller_end_1 (
    .clk (clk_sys), .rst_n (rst_sys_n),
    .link_command_valid (p1_cv), .link_command (p1_c), .link_write_valid (1'b0), .link_write_data ('0),
    .link_command_credit (p1_cc), .link_write_credit (),
    .command_valid (c1_cv), .command_ready (c1_cr), .command_write (c1_cw), .command_address (c1_ca),
    .command_words (c1_cn), .write_valid (), .write_ready (1'b0), .write_data ());
  sdram_controller_port controller_end_3 (
    .clk (clk_sys), .rst_n (rst_sys_n),
    .link_command_valid (p3_cv), .link_command (p3_c), .link_write_valid (1'b0), .link_write_data ('0),
    .link_command_credit (p3_cc), .link_write_credit (),
    .command_valid (c3_cv), .command_ready (c3_cr), .command_write (c3_cw), .command_address (c3_ca),
    .command_words (c3_cn), .write_valid (), .write_ready (1'b0), .write_data ());

  // ==========================================================================
  // Checks
  // ==========================================================================

  int errors = 0;
  string test_name;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("[%0t] CHECK FAILED: %s", $time, message);
    end
  endtask

  task automatic sys_cycles(input int count);
    repeat (count) @(posedge clk_sys);
  endtask

  // ==========================================================================
  // PHY management model
  // ==========================================================================

  bit   phy_link = 1;
  bit   phy_drive = 0, phy_value = 1;
  int   mdio_ones = 0, mdio_bit = -1;
  logic [15:0] mdio_register;

  assign phy_mdio = phy_drive ? phy_value : 1'bz;

  always @(posedge phy_mdc) begin
    logic sample;
    sample = phy_mdio;
    if (mdio_bit < 0) begin
      if (sample) mdio_ones++;
      else begin
        if (mdio_ones >= 32) mdio_bit = 32;
        mdio_ones = 0;
      end
    end else begin
      mdio_bit++;
      #10000;
      if (mdio_bit == 46) begin
        phy_drive = 1; phy_value = 0;
        mdio_register = {13'd0, phy_link, 2'b00};
      end else if (mdio_bit >= 47 && mdio_bit <= 62) begin
        phy_value = mdio_register[62 - mdio_bit];
      end else if (mdio_bit == 63) begin
        phy_drive = 0;
        mdio_bit  = -1;
      end
    end
  end

  // link_up only ever moves to the PHY's present link state
  bit link_watch = 0;
  int link_moves = 0;
  logic link_up_previous = 0;

  always @(posedge clk_sys) begin
    if (link_watch && link_up !== link_up_previous) begin
      link_moves++;
      check(link_up === phy_link, $sformatf("link_up moved to %0d while the PHY link is %0d", link_up, phy_link));
    end
    link_up_previous <= link_up;
  end

  // ==========================================================================
  // Core model
  // ==========================================================================

  typedef struct {
    logic [31:0] id;
    int          length;
    byte unsigned data[$];
  } job_t;

  job_t core_jobs[$];
  bit   core_accepting = 1;
  int   job_word_count = -1;
  job_t job_current;

  always @(posedge clk_core) begin
    job_ready <= rst_core_n && core_accepting && ($urandom_range(3) != 0);
    if (!rst_core_n)
      job_word_count = -1;
    else if (job_valid && job_ready) begin
      if (job_word_count < 0) begin
        job_current.id     = job_data[47:16];
        job_current.length = int'(job_data[12:0]);
        job_current.data.delete();
        check(job_data[63:48] == 0 && job_data[15:13] == 0, "job header reserved bits");
        job_word_count = (job_current.length + 7) / 8;
      end else begin
        for (int i = 0; i < 8; i++)
          if (job_current.data.size() < job_current.length)
            job_current.data.push_back(job_data[8*i +: 8]);
        job_word_count--;
        if (job_word_count == 0) begin
          core_jobs.push_back(job_current);
          job_word_count = -1;
        end
      end
    end
  end

  // Result port
  logic [65:0] result_words[$];

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      res_valid <= 0;
      result_words.delete();
    end else begin
      if (res_valid && res_ready)
        void'(result_words.pop_front());
      res_valid <= result_words.size() != 0;
      if (result_words.size() != 0)
        {res_abort, res_last, res_data} <= result_words[0];
    end
  end

  // Register file with 16 registers, sampled on csr_clk edges
  logic [31:0] core_registers [16];
  logic        csr_request_previous;
  logic        csr_phase_previous;

  always @(posedge clk_core) begin
    if (!csr_phase_previous && csr_request !== csr_request_previous && rst_core_n)
      check(0, "csr_request changed on a core edge that is not a csr_clk edge");
    csr_request_previous = csr_request;
    csr_phase_previous   = csr_phase;
    if (!rst_core_n) begin
      for (int i = 0; i < 16; i++) core_registers[i] = 32'h1000 + i;
    end else if (csr_phase && csr_request) begin
      if (csr_address < 16) begin
        if (csr_write) core_registers[csr_address] = csr_write_data;
        csr_read_data <= core_registers[csr_address];
        csr_error     <= 0;
      end else begin
        csr_read_data <= 32'hDEAD_0000;
        csr_error     <= 1;
      end
    end
  end

  // ==========================================================================
  // SDRAM model, fixed priority over clients 0, 1 and 3
  // ==========================================================================

  // The model works on falling edges, so that every handshake it decides is
  // the one the device sees at the next rising edge.
  logic [31:0] sdram [int];
  int          sdram_client = -1, sdram_address, sdram_words, sdram_delay;

  // Trace words follow their address, and trace_generation changes them all
  // so that a second execution of a read can be told from a resent answer
  int          trace_commands = 0, trace_delay = 0;
  logic [7:0]  trace_generation = 0;

  function automatic logic [31:0] trace_word(input logic [23:0] address, input logic [7:0] generation = 0);
    return 32'hA500_0000 ^ {8'd0, address} ^ {generation, 24'd0};
  endfunction

  always @(negedge clk_sys) begin
    c0_cr <= 0; c1_cr <= 0; c3_cr <= 0; c0_wr <= 0; c1_rv <= 0; c3_rv <= 0;
    case (sdram_client)
      -1:
        if (c0_cv) begin
          sdram_client = 0; sdram_address = int'(c0_ca); sdram_words = int'(c0_cn);
          check(c0_cw, "ring writer command is a write");
          check(sdram_words >= 1 && sdram_words <= 64, "ring write command size");
          check((sdram_address % 512) + sdram_words <= 512, "ring write command crosses a row");
          check(sdram_address < RING / 4, "ring write outside the ring");
          c0_cr <= 1;
        end else if (c1_cv) begin
          sdram_client = 1; sdram_address = int'(c1_ca); sdram_words = int'(c1_cn);
          check(!c1_cw, "ring reader command is a read");
          check(sdram_words >= 1 && sdram_words <= 64, "ring read command size");
          check((sdram_address % 512) + sdram_words <= 512, "ring read command crosses a row");
          sdram_delay = 6;
          c1_cr <= 1;
        end else if (c3_cv) begin
          sdram_client = 3; sdram_address = int'(c3_ca); sdram_words = int'(c3_cn);
          check(!c3_cw && sdram_words >= 1 && sdram_words <= 64,
                $sformatf("trace command of %0d words, write %0d", sdram_words, c3_cw));
          check((sdram_address % 512) + sdram_words <= 512,
                $sformatf("trace read of %0d words at %06x crosses a row", sdram_words, sdram_address));
          check(c3_ca[23], $sformatf("trace read at %06x outside the trace region", sdram_address));
          trace_commands++;
          sdram_delay = 5 + trace_delay;
          if (sdram_words < 1) sdram_client = -1;
          c3_cr <= 1;
        end
      0: begin
        bit ready;
        ready = $urandom_range(4) != 0;
        c0_wr <= ready;
        if (ready && c0_wv) begin
          sdram[sdram_address] = c0_wd;
          sdram_address++; sdram_words--;
          if (sdram_words == 0) sdram_client = -1;
        end
      end
      1:
        if (sdram_delay > 0) sdram_delay--;
        else if ($urandom_range(5) != 0) begin
          c1_rv <= 1;
          c1_rd <= sdram.exists(sdram_address) ? sdram[sdram_address] : 32'hBAD0_BAD0;
          sdram_address++; sdram_words--;
          if (sdram_words == 0) sdram_client = -1;
        end
      3:
        if (sdram_delay > 0) sdram_delay--;
        else if ($urandom_range(5) != 0) begin
          c3_rv <= 1; c3_rd <= trace_word(24'(sdram_address), trace_generation);
          sdram_address++; sdram_words--;
          if (sdram_words == 0) sdram_client = -1;
        end
      default: ;
    endcase
  end

  // ==========================================================================
  // Host frame driver
  // ==========================================================================

  function automatic logic [31:0] crc_of(input byte unsigned data[$]);
    logic [31:0] crc = '1;
    foreach (data[i]) crc = crc32_byte(crc, data[i]);
    return ~crc;
  endfunction

  int rx_stop_at = -1;
  byte unsigned rx_preamble[$] = '{8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55};

  task automatic rgmii_send(input byte unsigned frame[$], input bit bad_fcs);
    byte unsigned line[$];
    logic [31:0] fcs;
    fcs = crc_of(frame);
    if (bad_fcs) fcs ^= 32'h0000_0100;
    foreach (rx_preamble[i]) line.push_back(rx_preamble[i]);
    line.push_back(8'hD5);
    foreach (frame[i]) line.push_back(frame[i]);
    for (int i = 0; i < 4; i++) line.push_back(fcs[8*i +: 8]);
    foreach (line[i]) begin
      if (i == rx_stop_at) begin
        rx_running = 0;
        rx_stop_at = -1;
        return;
      end
      // Centred on the edges, as from a PHY with its internal delay on
      @(negedge rgmii_rxc); #2000;
      rgmii_rxd = line[i][3:0]; rgmii_rx_ctl = 1;
      @(posedge rgmii_rxc); #2000;
      rgmii_rxd = line[i][7:4];
    end
    @(negedge rgmii_rxc); #2000;
    rgmii_rx_ctl = 0; rgmii_rxd = 0;
    repeat (12) @(posedge rgmii_rxc);
  endtask

  // Host state
  int unsigned host_expected = 0;
  bit          host_gap = 0;
  byte unsigned host_stream[$];
  byte unsigned no_payload[$];

  task automatic host_send(input logic [7:0] frame_type, input logic [15:0] sequence_number,
                           input logic [15:0] word_8, input logic [15:0] word_10,
                           input logic [31:0] word_12, input byte unsigned payload[$],
                           input bit bad_fcs = 0, input logic [47:0] destination = BOARD,
                           input logic [15:0] ethertype = 16'h88B5);
    byte unsigned frame[$];
    logic [7:0] flags;
    flags = {7'd0, host_gap};
    if (host_gap) gaps_sent++;
    host_gap = 0;
    for (int i = 5; i >= 0; i--) frame.push_back(destination[8*i +: 8]);
    for (int i = 5; i >= 0; i--) frame.push_back(HOST[8*i +: 8]);
    frame.push_back(ethertype[15:8]); frame.push_back(ethertype[7:0]);
    frame.push_back(frame_type); frame.push_back(flags);
    frame.push_back(sequence_number[15:8]); frame.push_back(sequence_number[7:0]);
    for (int i = 3; i >= 0; i--) frame.push_back(host_expected[8*i +: 8]);
    frame.push_back(word_8[15:8]); frame.push_back(word_8[7:0]);
    frame.push_back(word_10[15:8]); frame.push_back(word_10[7:0]);
    for (int i = 3; i >= 0; i--) frame.push_back(word_12[8*i +: 8]);
    foreach (payload[i]) frame.push_back(payload[i]);
    rgmii_send(frame, bad_fcs);
  endtask

  task automatic send_chunk(input logic [15:0] sequence_number, input byte unsigned job[$],
                            input int chunk, input logic [31:0] id, input bit bad_fcs = 0);
    byte unsigned payload[$];
    int first = 1024 * chunk;
    int count = job.size() - first > 1024 ? 1024 : job.size() - first;
    for (int i = 0; i < count; i++) payload.push_back(job[first + i]);
    host_send(TYPE_JOB_CHUNK, sequence_number, {3'(chunk), 13'(job.size())}, 16'(count), id,
              payload, bad_fcs);
  endtask

  task automatic send_job(input logic [15:0] sequence_number, input byte unsigned job[$],
                          input logic [31:0] id);
    for (int k = 0; k < (job.size() + 1023) / 1024; k++)
      send_chunk(sequence_number, job, k, id);
  endtask

  function automatic void make_job(ref byte unsigned job[$], input int length, input int seed);
    job.delete();
    for (int i = 0; i < length; i++) job.push_back(8'((i * 7 + seed * 13 + (i >> 5)) & 8'hFF));
  endfunction

  // ==========================================================================
  // Host frame checker
  // ==========================================================================

  typedef struct {
    logic [7:0]  frame_type;
    logic [7:0]  flags;
    logic [15:0] sequence_number;
    logic [31:0] offset;
    logic [15:0] credit;
    logic [15:0] word_10;
    logic [31:0] word_12;
    byte unsigned payload[$];
  } board_frame_t;

  board_frame_t  register_responses[$];
  board_frame_t  trace_responses[$];
  int            result_frames = 0, status_frames = 0, link_event_frames = 0;
  logic [15:0]   board_accepted = 0, board_credit = 0;
  int            drop_results = 0;
  int            drop_status = 0, dropped_status_frames = 0;
  int            dropped_result_frames = 0;
  byte unsigned  tx_line[$];
  int            tx_gap = 100, last_gap = 100;
  int            full_frames_at_minimum_gap = 0, full_frames = 0;
  logic [3:0]    tx_rise_data;
  logic          tx_rise_control;
  int            replayed_bytes = 0;
  int unsigned   highest_offset = 0;
  int            rewinds = 0, gaps_sent = 0;

  always @(posedge rgmii_txc) begin
    tx_rise_data    = rgmii_txd;
    tx_rise_control = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (tx_rise_control && rst_sys_n) begin
      check(rgmii_tx_ctl == 1, "TX_CTL error half");
      if (tx_line.size() == 0) begin
        check(tx_gap >= 12, $sformatf("inter-frame gap %0d", tx_gap));
        last_gap = tx_gap;
      end
      tx_line.push_back({rgmii_txd, tx_rise_data});
      tx_gap = 0;
    end else begin
      if (tx_line.size() != 0) board_frame(tx_line);
      tx_line.delete();
      tx_gap++;
    end
  end

  task automatic board_frame(input byte unsigned line[$]);
    byte unsigned frame[$];
    board_frame_t received;
    logic [31:0] crc = '1;
    for (int i = 0; i < 7; i++) check(line[i] == 8'h55, "preamble");
    check(line[7] == 8'hD5, "SFD");
    for (int i = 8; i < line.size(); i++) begin
      frame.push_back(line[i]);
      crc = crc32_byte(crc, line[i]);
    end
    check(crc == CRC_RESIDUE, "board frame FCS");
    check(frame.size() >= 64, $sformatf("board frame length %0d", frame.size()));
    for (int i = 0; i < 6; i++) check(frame[6 + i] == BOARD[8*(5 - i) +: 8], "board source address");
    check({frame[12], frame[13]} == 16'h88B5, "board EtherType");
    received.frame_type      = frame[14];
    received.flags           = frame[15];
    received.sequence_number = {frame[16], frame[17]};
    received.offset          = {frame[18], frame[19], frame[20], frame[21]};
    received.credit          = {frame[22], frame[23]};
    received.word_10         = {frame[24], frame[25]};
    received.word_12         = {frame[26], frame[27], frame[28], frame[29]};

    // A STATUS frame that the host is told to lose leaves no trace
    if (received.frame_type == TYPE_STATUS && drop_status > 0) begin
      drop_status--;
      dropped_status_frames++;
      return;
    end
    if (received.flags[0]) link_event_frames++;
    board_credit = received.credit;
    if (received.frame_type != TYPE_REG_RESPONSE && received.frame_type != TYPE_TRACE_DATA) begin
      check(received.sequence_number - board_accepted < 16'h8000, "last accepted moved back");
      board_accepted = received.sequence_number;
    end
    case (received.frame_type)
      TYPE_REG_RESPONSE: register_responses.push_back(received);
      TYPE_TRACE_DATA: begin
        check(received.word_10 >= 4 && received.word_10 <= 1024 && received.word_10 % 4 == 0,
              $sformatf("TRACE_DATA payload of %0d bytes", received.word_10));
        for (int i = 0; i < received.word_10 && 30 + i < frame.size(); i++)
          received.payload.push_back(frame[30 + i]);
        trace_responses.push_back(received);
      end
      TYPE_STATUS: status_frames++;
      TYPE_RESULT_DATA: begin
        check(received.word_10 >= 1 && received.word_10 <= 1484, "result payload size");
        check(frame.size() - 4 >= 30 + received.word_10, "result frame short");
        if (received.word_10 == 1484) begin
          full_frames++;
          if (last_gap == 12) full_frames_at_minimum_gap++;
        end
        if (drop_results > 0) begin
          drop_results--;
          dropped_result_frames++;
        end else begin
          result_frames++;
          if (received.offset < highest_offset) rewinds++;
          if (received.offset + received.word_10 > highest_offset)
            highest_offset = received.offset + received.word_10;
          if (received.offset > host_expected)
            host_gap = 1;
          else begin
            for (int i = 0; i < received.word_10; i++)
              if (received.offset + i >= host_expected) host_stream.push_back(frame[30 + i]);
              else replayed_bytes++;
            if (received.offset + received.word_10 > host_expected)
              host_expected = received.offset + received.word_10;
          end
        end
      end
      default: check(0, $sformatf("unknown board frame type %02x", received.frame_type));
    endcase
  endtask

  // Acknowledgements from the host
  bit host_busy = 0;
  bit auto_ack = 1;
  int unsigned acked = 0;

  initial forever begin
    sys_cycles(400);
    if (auto_ack && rst_sys_n && (host_expected != acked || host_gap) && !host_busy) begin
      acked = host_expected;
      host_busy = 1;
      host_send(TYPE_ACK, 0, 0, 0, 0, no_payload);
      host_busy = 0;
    end
  end

  // Only one sender on the line
  task automatic host_take();
    while (host_busy) sys_cycles(1);
    host_busy = 1;
  endtask

  task automatic host_give();
    host_busy = 0;
  endtask

  // ==========================================================================
  // Test helpers
  // ==========================================================================

  logic [15:0] register_sequence = 16'h100;
  byte unsigned expected_stream[$];

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [1:0] status, output logic [31:0] read_data,
                                 input bit repeat_sequence = 0);
    int wait_cycles = 0;
    if (!repeat_sequence) register_sequence++;
    register_responses.delete();
    host_take();
    host_send(write ? TYPE_REG_WRITE : TYPE_REG_READ, register_sequence, 0, address, data, no_payload);
    host_give();
    while (register_responses.size() == 0 && wait_cycles < 20000) begin
      sys_cycles(1); wait_cycles++;
    end
    check(register_responses.size() != 0, $sformatf("no response for register %04x", address));
    if (register_responses.size() != 0) begin
      check(register_responses[0].sequence_number == register_sequence, "response sequence");
      check(register_responses[0].word_10 == address, "response address");
      status    = register_responses[0].flags[3:2];
      read_data = register_responses[0].word_12;
    end else begin
      status = 2'd3; read_data = 'x;
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [1:0] status;
    register_access(0, address, 0, status, value);
    check(status == STATUS_OK, $sformatf("read %04x status %0d", address, status));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [1:0] status;
    logic [31:0] ignored;
    register_access(1, address, value, status, ignored);
    check(status == STATUS_OK, $sformatf("write %04x status %0d", address, status));
  endtask

  // One TRACE_READ and its TRACE_DATA answer, the words compared with the
  // trace model. A request that must be dropped waits for no answer.
  task automatic trace_send(input logic [22:0] first, input int count, input bit repeat_sequence = 0);
    if (!repeat_sequence) register_sequence++;
    host_send(TYPE_TRACE_READ, register_sequence, 16'(count), 0, {9'd0, first}, no_payload);
  endtask

  task automatic trace_answer(input logic [15:0] sequence_number, input logic [22:0] first, input int count,
                              input logic [7:0] generation = 0);
    int timeout_cycles = 20000;
    int wait_cycles = 0;
    while (trace_responses.size() == 0 && wait_cycles < timeout_cycles) begin
      sys_cycles(1); wait_cycles++;
    end
    check(trace_responses.size() != 0, $sformatf("no TRACE_DATA for %0d words at %06x", count, first));
    if (trace_responses.size() == 0) return;
    check(trace_responses[0].sequence_number == sequence_number && trace_responses[0].word_12 == {9'd0, first}
          && trace_responses[0].word_10 == 4 * count && trace_responses[0].payload.size() == 4 * count
          && trace_responses[0].flags[7:1] == 0,
          $sformatf("TRACE_DATA sequence %04x, first word %08x, %0d of %0d bytes, flags %02x; expected %04x, %06x, %0d",
                    trace_responses[0].sequence_number, trace_responses[0].word_12,
                    trace_responses[0].payload.size(), trace_responses[0].word_10, trace_responses[0].flags,
                    sequence_number, first, 4 * count));
    for (int i = 0; i < count && 4 * i + 3 < trace_responses[0].payload.size(); i++) begin
      logic [31:0] word, expected;
      for (int b = 0; b < 4; b++) word[8*b +: 8] = trace_responses[0].payload[4 * i + b];
      expected = trace_word({1'b1, 23'(first + 23'(i))}, generation);
      if (word != expected) begin
        check(0, $sformatf("trace word %0d of the read at %06x is %08x, expected %08x", i, first, word, expected));
        break;
      end
    end
    void'(trace_responses.pop_front());
  endtask

  // Commands end at 64-word boundaries, so a read takes one command for
  // every 64-word block it touches
  task automatic trace_read(input logic [22:0] first, input int count);
    int commands, blocks;
    commands = trace_commands;
    blocks   = (int'(first) + count - 1) / 64 - int'(first) / 64 + 1;
    trace_responses.delete();
    host_take();
    trace_send(first, count);
    host_give();
    trace_answer(register_sequence, first, count);
    check(trace_commands - commands == blocks,
          $sformatf("%0d commands for %0d words at %06x, expected %0d", trace_commands - commands, count, first, blocks));
  endtask

  task automatic host_job(input logic [15:0] sequence_number, input byte unsigned job[$],
                          input logic [31:0] id);
    host_take();
    send_job(sequence_number, job, id);
    host_give();
  endtask

  // A record of the core, header and padded payload, words little-endian
  task automatic push_record(input logic [31:0] id, input int payload_bytes, input int seed,
                             input bit abort = 0);
    byte unsigned bytes[$];
    logic [65:0] word;
    int words;
    bytes.push_back(8'h01); bytes.push_back(8'h00); bytes.push_back(8'h00); bytes.push_back(8'h00);
    bytes.push_back(8'(payload_bytes)); bytes.push_back(8'(payload_bytes >> 8));
    bytes.push_back(8'h00); bytes.push_back(8'h10);
    for (int i = 0; i < 4; i++) bytes.push_back(id[8*i +: 8]);
    for (int i = 0; i < 20; i++) bytes.push_back(8'(seed + i));
    for (int i = 0; i < payload_bytes; i++) bytes.push_back(8'((i * 3 + seed) ^ (i >> 8)));
    while (bytes.size() % 8 != 0) bytes.push_back(0);
    words = bytes.size() / 8;
    for (int w = 0; w < words; w++) begin
      word = '0;
      for (int i = 0; i < 8; i++) word[8*i +: 8] = bytes[8*w + i];
      word[64] = (w == words - 1);
      word[65] = abort && (w == words - 1);
      result_words.push_back(word);
    end
    if (!abort) foreach (bytes[i]) expected_stream.push_back(bytes[i]);
  endtask

  task automatic wait_stream(input int timeout_cycles);
    int cycles = 0;
    while (host_stream.size() < expected_stream.size() && cycles < timeout_cycles) begin
      sys_cycles(10); cycles += 10;
    end
    check(host_stream.size() == expected_stream.size(),
          $sformatf("stream length %0d, expected %0d", host_stream.size(), expected_stream.size()));
    for (int i = 0; i < host_stream.size() && i < expected_stream.size(); i++)
      if (host_stream[i] != expected_stream[i]) begin
        check(0, $sformatf("stream byte %0d is %02x, expected %02x", i, host_stream[i], expected_stream[i]));
        break;
      end
  endtask

  task automatic wait_jobs(input int count, input int timeout_cycles);
    int cycles = 0;
    while (core_jobs.size() < count && cycles < timeout_cycles) begin
      sys_cycles(10); cycles += 10;
    end
    check(core_jobs.size() == count, $sformatf("core received %0d jobs, expected %0d", core_jobs.size(), count));
  endtask

  task automatic check_job(input int index, input logic [31:0] id, input byte unsigned job[$]);
    if (index >= core_jobs.size()) return;
    check(core_jobs[index].id == id, $sformatf("job %0d identifier %08x", index, core_jobs[index].id));
    check(core_jobs[index].length == job.size(), $sformatf("job %0d length %0d", index, core_jobs[index].length));
    check(core_jobs[index].data == job, $sformatf("job %0d data", index));
  endtask

  task automatic wait_credit(input logic [15:0] limit, input int timeout_cycles);
    int cycles = 0;
    while (board_credit - limit >= 16'h8000 && cycles < timeout_cycles) begin
      sys_cycles(10); cycles += 10;
    end
    check(board_credit - limit < 16'h8000, $sformatf("credit %0d below %0d", board_credit, limit));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  `include "tb_hif_tests.svh"

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    #100000;
    rst_rx_n = 1;
    rst_sys_n = 1;
    #200000;
    tb_core_reset = 0;
    sys_cycles(RELEASE + 200);
    while (!link_up) sys_cycles(10);
    sys_cycles(200);
    run_test(test_name);
    sys_cycles(200);
    if (errors == 0) $display("PASS %s", test_name);
    else $display("FAIL %s (%0d checks failed)", test_name, errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL %s (simulation time limit)", test_name);
    $finish;
  end

endmodule
