// ============================================================================
// tb_top.sv
// Chip testbench of verify_top on its pins
// ============================================================================

`timescale 1ps/1ps

module tb_top
  import top_bench_pkg::*;
#(
  parameter int          RING_BYTES    = 1 << 16,
  parameter int          TRACE_RECORDS = 1 << 21,
  parameter logic [63:0] BUILD_ID      = '0
);

  // ==========================================================================
  // Board
  // ==========================================================================

  logic clk_ref = 0;
  logic button_n = 0;

  always #20000 clk_ref = ~clk_ref;

  logic [3:0]  led;
  logic        rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_rxd, rgmii_txd;
  logic        mdc, phy_reset_n;
  wire         mdio;

  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  pullup (mdio);

  // The netlist is synthesized with these values and has no parameters
`ifdef NETLIST
  `define TOP_PARAMETERS
`else
  `define TOP_PARAMETERS #( \
    .BUILD_ID          (BUILD_ID), \
    .RING_BYTES        (RING_BYTES), \
    .TRACE_RECORDS     (TRACE_RECORDS), \
    .MDC_HALF          (4), \
    .MDIO_POLL_CYCLES  (4000), \
    .PHY_RESET_CYCLES  (250), \
    .RX_RELEASE_CYCLES (1024), \
    .SDRAM_INIT_CYCLES (12_600), \
    .RESET_HOLD_BITS   (4))
`endif

  verify_top `TOP_PARAMETERS dut (
    .clk_ref      (clk_ref),
    .button_n     (button_n),
    .led          (led),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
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

  rgmii_phy phy (
    .rxc     (rgmii_rxc),
    .rxd     (rgmii_rxd),
    .rx_ctl  (rgmii_rx_ctl),
    .txc     (rgmii_txc),
    .txd     (rgmii_txd),
    .tx_ctl  (rgmii_tx_ctl),
    .mdc     (mdc),
    .mdio    (mdio),
    .reset_n (phy_reset_n)
  );

  // DQ output enable at the FPGA's pin registers. Every pin has its own
  // release register on the same input, and the netlist keeps pin 0's by name.
  logic [31:0] fpga_dq_drive;

`ifdef NETLIST
  assign fpga_dq_drive = {32{!dut.\sdram_io.dq_pin_cell[0].release_out }};
`else
  for (genvar i = 0; i < 32; i++) begin : dq_enable
    assign fpga_dq_drive[i] = !dut.sdram_io.dq_pin_cell[i].release_out;
  end
`endif

  // Board and FPGA I/O figures of the SDRAM timing budget (assumed)
  sdram_model #(
    .OUT_DELAY_MIN (2_500),
    .OUT_DELAY_MAX (3_900),
    .OUT_SKEW      (600),
    .RETURN_DELAY  (500),
    .CAPTURE_SETUP (500),
    .CAPTURE_HOLD  (1_000)
  ) sdram (
    .clk      (sdram_clk),
    .cke      (sdram_cke),
    .cs_n     (sdram_cs_n),
    .ras_n    (sdram_ras_n),
    .cas_n    (sdram_cas_n),
    .we_n     (sdram_we_n),
    .ba       (sdram_ba),
    .a        (sdram_a),
    .dqm      (sdram_dqm),
    .dq       (sdram_dq),
    .dq_drive (|fpga_dq_drive)
  );

  // ==========================================================================
  // Result port probe
  // ==========================================================================

  // Aborted records on the core's result port, with the words that left
  // before the abort. The netlist has no such names, so it runs without.
  int aborted_records = 0;
  int aborted_words   = 0;

  // Job identifiers in the order their outcomes were fixed, and the time
  // each record's last word left the core
  int          completion_order [$];
  realtime     record_left [int];
  int          left_words = 0;
  logic [31:0] left_job;

  // The core's job port in the cycles after its reset ends: whether a job
  // was offered in the first cycle, and the cycle of the first word taken
  int          core_releases = 0;
  bit          offered_first = 0;
  int          first_take = -1;
  int          release_cycle = -1;
  string       plant_core_reset = "";
  int          plant_res_ready = 0;

`ifndef NETLIST
  int record_words = 0;

  always @(posedge dut.clk_core)
    if (dut.res_valid && dut.res_ready) begin
      record_words++;
      if (dut.res_last) begin
        if (dut.res_abort) begin
          aborted_records++;
          aborted_words = record_words;
        end
        record_words = 0;
      end
    end

  always @(posedge dut.clk_core) begin
    if (!dut.rst_core_n)
      release_cycle = 0;
    else if (release_cycle >= 0) begin
      release_cycle++;
      if (release_cycle == 1) begin
        core_releases++;
        offered_first = dut.job_valid;
        first_take    = -1;
      end
      if (dut.job_valid && dut.job_ready && first_take < 0) first_take = release_cycle;
      if (release_cycle == 64) release_cycle = -1;
    end
  end

  // Planted faults of the core reset test, by +plant_core_reset: the core
  // reset asserted again for one cycle, 8 cycles after its first release
  // (twice), and the core's job port held off through every reset and the
  // 64 cycles after it (port)
  always @(posedge dut.clk_core)
    if (plant_core_reset == "twice" && core_releases == 1 && release_cycle == 8)
      force dut.rst_core_n = 1'b0;
    else if (plant_core_reset == "twice")
      release dut.rst_core_n;

  // Planted: the job port's stage in the host released while the core is
  // held in reset (stage)
  always @(posedge dut.clk_core)
    if (plant_core_reset == "stage" && core_releases >= 1 && !dut.rst_core_n)
      force dut.host.logic_block.job_handshake_rst_n = 1'b1;
    else if (plant_core_reset == "stage")
      release dut.host.logic_block.job_handshake_rst_n;

  // Planted: the decoder released with rst_core_n, past its stage, which the
  // core's own release assertion must report (unit)
  always @(posedge dut.rst_core_n)
    if (plant_core_reset == "unit")
      force dut.core.dec.rst_n = 1'b1;

  always @(posedge dut.core.unit_rst_n[dut.core.RESET_DECODER])
    if (plant_core_reset == "unit")
      release dut.core.dec.rst_n;

  // Planted: a grant event on the trace taps while the core is in reset (tap)
  always @(posedge dut.clk_core)
    if (plant_core_reset == "tap" && core_releases >= 1 && !dut.rst_core_n)
      force dut.trace_grant_valid = 1'b1;
    else if (plant_core_reset == "tap")
      release dut.trace_grant_valid;

  always @(posedge dut.clk_core)
    if (plant_core_reset == "port" && release_cycle >= 0) begin
      force dut.job_valid = 1'b0;
      force dut.job_ready = 1'b0;
    end else if (plant_core_reset == "port") begin
      release dut.job_valid;
      release dut.job_ready;
    end

  // Planted, by +plant_res_ready=N: the core's copy of res_ready held low
  // for one cycle at word 2 of the N-th record that the core sends, while
  // res_valid is high. Trace capture and the host's result FIFO see
  // res_ready high, so the FIFO takes that word twice and the trace shows
  // the record ending a cycle later than the core would have ended it.
  int          plant_records_sent = 0;
  int          plant_record_words = 0;
  logic [31:0] plant_job;
  bit          plant_forced = 0;
  bit          plant_released = 0;

  always @(posedge dut.clk_core)
    if (dut.res_valid && dut.core_res_ready) begin
      if (plant_record_words == 1) plant_job = dut.res_data[31:0];
      plant_record_words++;
      if (dut.res_last) begin
        if (plant_forced && plant_records_sent == plant_res_ready - 1)
          $display("[%0t] res_ready plant: record %0d (job %08x) ends in window cycle %0d", $time, plant_res_ready,
                   plant_job, dut.trace.cycle);
        plant_records_sent++;
        plant_record_words = 0;
      end
    end

  always @(negedge dut.clk_core)
    if (plant_forced && !plant_released) begin
      release dut.core_res_ready;
      plant_released = 1;
    end else if (plant_res_ready > 0 && !plant_forced && plant_records_sent == plant_res_ready - 1 &&
                 plant_record_words == 2 && dut.res_valid && dut.res_ready) begin
      force dut.core_res_ready = 1'b0;
      plant_forced = 1;
      $display("[%0t] res_ready plant: core res_ready low in window cycle %0d, word 2 of record %0d (job %08x)", $time,
               dut.trace.cycle, plant_res_ready, plant_job);
    end

  // Reset stages: the units of one bridge leave reset in the same cycle, the
  // core never after the host's side of its ports, and no port takes a
  // transfer while a side of it is in reset
  logic [3:0] sys_stages;
  logic [1:0] trace_stages;
  logic [2:0] core_handshake_stages;
  logic [2:0] core_port_units;
  logic [2:0] trace_taps;

  assign sys_stages            = {dut.rst_led_n, dut.rst_drain_n, dut.rst_sdram_n, dut.rst_host_n};
  assign trace_stages          = {dut.rst_busy_n, dut.rst_capture_n};
  assign core_handshake_stages = {dut.host.logic_block.register_handshake_rst_n,
                                  dut.host.logic_block.result_write_rst_n,
                                  dut.host.logic_block.job_handshake_rst_n};
  assign core_port_units       = {dut.core.csr.rst_n, dut.core.res.rst_n, dut.core.dsp.rst_n};
  assign trace_taps            = {dut.trace_retry_valid, dut.trace_complete_valid, dut.trace_grant_valid};

  always @(posedge dut.clk_sys) begin
    if (sys_stages != '0 && sys_stages != '1)
      fail("RESET", $sformatf("sys units released apart: %b", sys_stages));
    if (dut.record_valid && dut.record_ready && !dut.rst_drain_n)
      fail("RESET", "trace record taken in reset");
  end

  always @(posedge dut.clk_core) begin
    if (trace_stages != '0 && trace_stages != '1)
      fail("RESET", $sformatf("trace units released apart: %b", trace_stages));
    if (core_handshake_stages != '0 && core_handshake_stages != '1)
      fail("RESET", $sformatf("core ends of the host handshakes released apart: %b", core_handshake_stages));
    if ((core_handshake_stages & ~core_port_units) != '0)
      fail("RESET", "host side of the core ports out of reset before the core");
    if (dut.job_valid && dut.job_ready && !(core_port_units[0] && core_handshake_stages[0]))
      fail("RESET", "job word taken in reset");
    if (dut.res_valid && dut.res_ready && !(core_port_units[1] && core_handshake_stages[1]))
      fail("RESET", "result word taken in reset");
    if (trace_taps != '0 && !(dut.core.trk.rst_n && dut.rst_capture_n))
      fail("RESET", $sformatf("trace tap event %b in reset", trace_taps));
  end

  // The host's side of every core port is in reset with the core, in the
  // same cycle, so the trace's core reset records fix the ports too
  always @(posedge dut.clk_core)
    if (!dut.core.rst_core_n && (dut.job_valid || dut.core_csr_request || dut.res_ready))
      fail("RESET", $sformatf("core in reset with job_valid %b, csr_request %b, res_ready %b", dut.job_valid,
                              dut.core_csr_request, dut.res_ready));

  // ==========================================================================
  // Boundary records
  // ==========================================================================

  // The records the recorder must write, by its rules, from what the core's
  // ports carry and its taps. res_ready is the host's, which the recorder
  // reads. The window's cycle count is the one thing taken from the capture.
  logic [127:0] boundary_record [$];
  int           boundary_window [$];
  int           boundary_windows = 0;
  logic         boundary_reset_n = 1'b0, boundary_job = 1'b0, boundary_csr = 1'b0, boundary_ready = 1'b0;
  bit           boundary_span = 0;
  int           boundary_span_count;
  logic [47:0]  boundary_span_cycle;
  logic [31:0]  boundary_span_ready, boundary_span_ends;

  // Shortest spacing of each event kind at the core boundary, and the
  // longest run of completions in consecutive cycles, against the figures
  // of the recorder's holding places (specification, section 16)
  localparam int SPACING_KINDS = 5;
  localparam string SPACING_NAME [SPACING_KINDS] = '{"retry", "job", "register", "core reset", "grant"};
  localparam int    SPACING_LEAST [SPACING_KINDS] = '{4, 6, 10, 10, 23};

  int          spacing_least [SPACING_KINDS] = '{default: 1 << 30};
  logic [47:0] spacing_last [SPACING_KINDS];
  bit          spacing_seen [SPACING_KINDS] = '{default: 0};
  int          completion_run = 0, completion_run_longest = 0;

  // Event records that the window's region has room for. The last place is
  // kept for the records-dropped record, and the events of one cycle are
  // taken or dropped together, so the records-dropped record must carry the
  // first cycle whose events do not fit. A span open then is dropped at its
  // end, with no room left, and gives the record its first cycle instead.
  int          region_taken;
  bit          region_full_expected;

  function automatic void expect_boundary(input logic [7:0] kind, input logic [47:0] at, input logic [7:0] byte7,
                                          input logic [31:0] bytes8, input logic [31:0] bytes12);
    boundary_record.push_back({bytes12, bytes8, byte7, kind, at});
    boundary_window.push_back(boundary_windows - 1);
  endfunction

  always @(posedge dut.clk_core)
    if (dut.rst_capture_n) begin
      logic [47:0] cycle;
      logic        end_taken;
      int          records_before;
      bit          span_closed;
      cycle          = dut.trace.cycle;
      records_before = boundary_record.size();
      span_closed    = 0;
      end_taken      = dut.res_valid && dut.res_ready && dut.res_last;
      if (dut.trace.window_first) begin
        boundary_windows++;
        expect_boundary(8'h10, '0, dut.run_number, {30'd0, dut.res_ready, !dut.core.rst_core_n}, BUILD_ID[31:0]);
        boundary_ready       = dut.res_ready;
        boundary_span        = 0;
        region_taken         = 0;
        region_full_expected = 0;
      end else begin
        if (dut.core.rst_core_n != boundary_reset_n)
          expect_boundary(8'h14, cycle, {7'd0, !dut.core.rst_core_n}, '0, '0);
        if (dut.job_valid && !boundary_job)
          expect_boundary(8'h11, cycle, '0, dut.job_data[47:16], {16'd0, dut.job_data[48], 2'd0, dut.job_data[12:0]});
        if (dut.core_csr_request && !boundary_csr)
          expect_boundary(8'h12, cycle, {7'd0, dut.csr_write}, {24'd0, dut.csr_address[5:0], 2'b00}, dut.csr_write_data);
        if (dut.trace_grant_valid)
          expect_boundary(8'h01, cycle, {1'b0, dut.trace_grant_engine, dut.trace_grant_entry}, dut.trace_grant_job_id,
                          {dut.trace_grant_sequence, 16'd0});
        if (dut.trace_complete_valid)
          expect_boundary(8'h02, cycle, {1'b0, dut.trace_complete_engine, dut.trace_complete_entry},
                          dut.trace_complete_job_id, {18'd0, dut.trace_complete_expanded, dut.trace_complete_stored,
                                                      4'd0, dut.trace_complete_code});
        if (dut.trace_retry_valid)
          expect_boundary(8'h03, cycle, {1'b0, dut.trace_retry_engine, dut.trace_retry_entry}, dut.trace_retry_job_id,
                          {21'd0, dut.trace_retry_target, dut.trace_retry_code});
        if (!boundary_span && (dut.res_ready != boundary_ready || end_taken)) begin
          boundary_span       = 1;
          boundary_span_count = 0;
          boundary_span_cycle = cycle;
        end
        if (boundary_span) begin
          boundary_span_ready[boundary_span_count] = dut.res_ready;
          boundary_span_ends[boundary_span_count]  = end_taken;
          boundary_span_count++;
          if (boundary_span_count == 32) begin
            expect_boundary(8'h13, boundary_span_cycle, '0, boundary_span_ready, boundary_span_ends);
            boundary_ready = dut.res_ready;
            boundary_span  = 0;
            span_closed    = 1;
          end
        end

        if (!region_full_expected && boundary_record.size() > records_before) begin
          if (region_taken + boundary_record.size() - records_before > TRACE_RECORDS - 2) begin
            region_full_expected = 1;
            $display("[%0t] trace region of %0d records full in window %0d after %0d event records, records dropped from cycle %0d",
                     $time, TRACE_RECORDS, boundary_windows - 1, region_taken,
                     span_closed || boundary_span ? boundary_span_cycle : cycle);
          end else
            region_taken += boundary_record.size() - records_before;
        end
      end

      if (dut.trace.window_first)
        for (int k = 0; k < SPACING_KINDS; k++) spacing_seen[k] = 0;
      else begin
        logic [SPACING_KINDS-1:0] now;
        now = {dut.trace_grant_valid, dut.core.rst_core_n != boundary_reset_n, dut.core_csr_request && !boundary_csr,
               dut.job_valid && !boundary_job, dut.trace_retry_valid};
        for (int k = 0; k < SPACING_KINDS; k++)
          if (now[k]) begin
            if (spacing_seen[k] && int'(cycle - spacing_last[k]) < spacing_least[k])
              spacing_least[k] = int'(cycle - spacing_last[k]);
            spacing_seen[k] = 1;
            spacing_last[k] = cycle;
          end
        completion_run = dut.trace_complete_valid ? completion_run + 1 : 0;
        if (completion_run > completion_run_longest) completion_run_longest = completion_run;
      end

      boundary_reset_n = dut.core.rst_core_n;
      boundary_job     = dut.job_valid;
      boundary_csr     = dut.core_csr_request;
    end

  function automatic void check_spacing();
    string line;
    line = "";
    for (int k = 0; k < SPACING_KINDS; k++) begin
      line = {line, $sformatf(" %s %0s", SPACING_NAME[k], spacing_least[k] == (1 << 30) ? "none" :
                                                          $sformatf("%0d", spacing_least[k]))};
      if (spacing_least[k] < SPACING_LEAST[k])
        fail("TRACE", $sformatf("%s events %0d cycles apart, the recorder's holding places assume %0d",
                                SPACING_NAME[k], spacing_least[k], SPACING_LEAST[k]));
    end
    $display("[%0t] shortest event spacing:%s; longest completion run %0d", $time, line, completion_run_longest);
    if (completion_run_longest > 16)
      fail("TRACE", $sformatf("%0d completions in consecutive cycles, the queue holds 16", completion_run_longest));
  endfunction

  always @(posedge dut.clk_core) begin
    if (dut.trace_complete_valid) completion_order.push_back(int'(dut.trace_complete_job_id));
    if (dut.res_valid && dut.res_ready) begin
      if (left_words == 1) left_job = dut.res_data[31:0];
      left_words++;
      if (dut.res_last) begin
        if (!dut.res_abort) record_left[int'(left_job)] = $realtime;
        left_words = 0;
      end
    end
  end
`endif

  // ==========================================================================
  // Host
  // ==========================================================================

`include "host_model.svh"

  // ==========================================================================
  // Tests
  // ==========================================================================

`include "top_tests.svh"
`include "host_socket.svh"

  import "DPI-C" function void tb_plant_lost(input int number);

  string test_name;
  int    limit_us = 20_000;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "smoke";
    if ($value$plusargs("host_socket=%s", host_socket_path)) test_name = "host_socket";
    void'($value$plusargs("limit_us=%d", limit_us));
    verbose = $test$plusargs("verbose");
    sdram.verbose = $test$plusargs("sdram_verbose");
    phy.verbose   = verbose;
    if ($test$plusargs("vcd")) begin
      $dumpfile("tb_top.vcd");
      $dumpvars(0, tb_top);
    end
    begin
      int number;
      if ($value$plusargs("plant_record=%d", number)) tb_plant_record(number);
      if ($value$plusargs("plant_lost=%d", number)) tb_plant_lost(number);
    end
    void'($value$plusargs("plant_core_reset=%s", plant_core_reset));
    void'($value$plusargs("plant_res_ready=%d", plant_res_ready));
    plant_host_ack = $test$plusargs("plant_host_ack");
    if ($test$plusargs("plant_build_id")) build_id_expected[0] = !build_id_expected[0];
    $display("[%0t] test %s, BUILD_ID %016x", $time, test_name, BUILD_ID);

    if (host_socket_path != "")
      serve_host_socket();
    else
      run_test(test_name);
    finish_test();
  end

  initial begin
    #(longint'(limit_us) * 1_000_000);
    fail("BENCH", $sformatf("time limit of %0d us", limit_us));
    finish_test();
  end

  task automatic finish_test();
    int missing, partial, record_failures;
`ifndef NETLIST
    check_spacing();
`endif
    missing         = tb_records_missing();
    partial         = tb_stream_partial();
    record_failures = tb_record_failures();
    if (missing != 0) fail("HOST", $sformatf("%0d jobs without a record", missing));
    if (partial != 0) fail("HOST", $sformatf("result stream ends inside a record, %0d bytes", partial));
    $display("[%0t] records %0d checked, %0d failed; frames to host %0d (result %0d, status %0d), bad %0d; gaps %0d, resends %0d",
             $time, tb_records_checked(), record_failures, frames_seen, result_frames, status_frames,
             phy.tx_bad, gaps_sent, job_resends);
    $display("[%0t] MDIO reads %0d, link events %0d, status %08x; frames on the line %0d, lost to link down %0d", $time,
             phy.mdio_reads, link_events, board_status, phy.tx_frames + phy.tx_bad + phy.frames_lost, phy.frames_lost);
    $display("[%0t] SDRAM commands %0d, reads %0d, writes %0d, refreshes %0d, violations %0d; RXC stops %0d, ppm %0.1f",
             $time, sdram.commands, sdram.reads, sdram.writes, sdram.refreshes, sdram.violations,
             phy.stops, phy.ppm);
    if (failures == 0 && record_failures == 0)
      $display("PASS %s", test_name);
    else
      $display("FAIL %s: %0d check failures, %0d record failures", test_name, failures, record_failures);
    $finish;
  endtask

endmodule
