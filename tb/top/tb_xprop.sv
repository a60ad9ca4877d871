// ============================================================================
// tb_xprop.sv
// Unknown pin values of verify_top in Icarus
// ============================================================================

`timescale 1ps/1ps

module tb_xprop
  import top_bench_pkg::*;
#(
  parameter int JOBS      = 4,
  parameter int LIMIT_US  = 400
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

  // The chip bench's short figures, with an SDRAM power-up of 8 us
  verify_top #(
    .RING_BYTES        (65536),
    .MDC_HALF          (4),
    .MDIO_POLL_CYCLES  (4000),
    .PHY_RESET_CYCLES  (250),
    .RX_RELEASE_CYCLES (1024),
    .SDRAM_INIT_CYCLES (1000),
    .RESET_HOLD_BITS   (4)
  ) dut (.*);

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

  // The chip bench's device model and board figures, with the power-up
  // wait of the short SDRAM start
  wire dq_release = dut.sdram_io.dq_pin_cell[0].release_out;

  sdram_model #(
    .T_INIT        (7_900_000),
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
    .dq_drive (dq_release === 1'b0)
  );

  // ==========================================================================
  // Unknown checks
  // ==========================================================================

  // Every pin is driven from clk_sys. Single-rate pins are sampled at the
  // falling clk_sys edge, the RGMII transmit pins at both TXC edges, which
  // fall in the middle of their data.
  wire clk_sys   = dut.clk_sys;
  wire rst_sys_n = dut.rst_sys_n;

  longint cycle = 0;
  int     unknowns = 0;
  int     samples = 0;
  string  plant_name = "";
  longint plant_cycle = -1;

  task automatic check(input string name, input int width, input logic [31:0] value);
    bit    planted;
    string text;
    planted = name == plant_name && cycle == plant_cycle;
    if (planted) value[0] = 1'bx;
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      text = "";
      for (int i = width - 1; i >= 0; i--) text = {text, $sformatf("%b", value[i])};
      if (planted) text = {text, " (planted)"};
      if (unknowns <= 20)
        $display("xcheck: FAIL cycle %0d: %s is %s", cycle, name, text);
    end
  endtask

  // A released bit reads z, which is allowed, but never x
  task automatic check_bus(input string name, input logic [31:0] value);
    logic [31:0] driven;
    for (int i = 0; i < 32; i++) driven[i] = value[i] === 1'bz ? 1'b0 : value[i];
    check(name, 32, driven);
  endtask

  always @(negedge clk_sys)
    if (rst_sys_n === 1'b1) begin
      logic [3:0] command;
      command = {sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n};

      check("led", 4, 32'(led));
      check("mdc", 1, 32'(mdc));
      check("mdio", 1, 32'(mdio));
      check("phy_reset_n", 1, 32'(phy_reset_n));
      check("rgmii_txc", 1, 32'(rgmii_txc));
      check("sdram_clk", 1, 32'(sdram_clk));
      check("sdram_cke", 1, 32'(sdram_cke));
      check("sdram_command", 4, 32'(command));
      check("sdram_dqm", 4, 32'(sdram_dqm));

      // The device drives an unknown word around its own turnaround, so DQ
      // is checked only while the FPGA drives it, and the enable always
      check("sdram_dq_release", 1, 32'(dq_release));
      if (dq_release === 1'b0) check_bus("sdram_dq", sdram_dq);

      // Address with ACTIVE, READ, WRITE, PRECHARGE and LOAD MODE
      if (command == 4'b0011 || command == 4'b0101 || command == 4'b0100 ||
          command == 4'b0010 || command == 4'b0000) begin
        check("sdram_ba", 2, 32'(sdram_ba));
        check("sdram_a", 13, 32'(sdram_a));
      end

      // Write data in the bytes that the mask lets through
      if (command == 4'b0100)
        for (int i = 0; i < 4; i++)
          if (!sdram_dqm[i]) check($sformatf("sdram_dq[%0d:%0d]", 8 * i + 7, 8 * i), 8, 32'(sdram_dq[8 * i +: 8]));

      cycle++;
    end

  always @(posedge rgmii_txc or negedge rgmii_txc)
    if (rst_sys_n === 1'b1) begin
      check("rgmii_tx_ctl", 1, 32'(rgmii_tx_ctl));
      if (rgmii_tx_ctl === 1'b1) check("rgmii_txd", 4, 32'(rgmii_txd));
    end

  // ==========================================================================
  // Host
  // ==========================================================================

  localparam logic [47:0] HOST_MAC  = 48'h02_00_00_00_00_0A;
  localparam logic [47:0] BOARD_MAC = 48'h02_54_56_00_00_01;

  int          credit = 0;
  int          accepted = 0;
  int          link_events = 0;
  int          result_frames = 0;
  logic [31:0] expected_offset = '0;
  bit          response_valid = 0;
  int          response_number;
  logic [31:0] response_data;

  // Records in the result stream, each a 32-byte header and its payload
  // rounded up to 8 bytes
  byte unsigned record_bytes[$];
  int           records = 0;

  // Icarus fails on queues passed as arguments or held in automatic
  // variables, so the frames are kept in module queues
  byte unsigned tx_frame[$], tx_payload[$], rx_frame[$];

  task automatic send_frame(input int frame_type, input int number, input int field_8,
                            input int field_10, input logic [31:0] field_12, input logic [7:0] flags = '0);
    logic [31:0] crc;

    tx_frame.delete();
    for (int i = 5; i >= 0; i--) tx_frame.push_back(BOARD_MAC[8*i +: 8]);
    for (int i = 5; i >= 0; i--) tx_frame.push_back(HOST_MAC[8*i +: 8]);
    tx_frame.push_back(8'h88);
    tx_frame.push_back(8'hB5);
    tx_frame.push_back(8'(frame_type));
    tx_frame.push_back(flags);
    tx_frame.push_back(8'(number >> 8));
    tx_frame.push_back(8'(number));
    for (int i = 3; i >= 0; i--) tx_frame.push_back(expected_offset[8*i +: 8]);
    tx_frame.push_back(8'(field_8 >> 8));
    tx_frame.push_back(8'(field_8));
    tx_frame.push_back(8'(field_10 >> 8));
    tx_frame.push_back(8'(field_10));
    for (int i = 3; i >= 0; i--) tx_frame.push_back(field_12[8*i +: 8]);
    foreach (tx_payload[i]) tx_frame.push_back(tx_payload[i]);
    while (tx_frame.size() < 60) tx_frame.push_back(8'h00);

    crc = 32'hFFFF_FFFF;
    foreach (tx_frame[i]) crc = crc32_byte(crc, tx_frame[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++) tx_frame.push_back(crc[8*i +: 8]);

    // The PHY model's send_frame, without its queue argument
    repeat (7) to_board.push_back(8'h55);
    to_board.push_back(8'hD5);
    foreach (tx_frame[i]) to_board.push_back(int'(tx_frame[i]));
    to_board.push_back(FRAME_END);
    phy.frames_queued++;
    tx_payload.delete();
  endtask

  task automatic take_result(input int count);
    int payload;
    for (int i = 0; i < count; i++) begin
      record_bytes.push_back(rx_frame[30 + i]);
      if (record_bytes.size() >= 32) begin
        payload = {record_bytes[5], record_bytes[4]};
        if (record_bytes.size() == 32 + (payload + 7) / 8 * 8) begin
          records++;
          check_record_type();
          record_bytes.delete();
        end
      end
    end
    expected_offset += 32'(count);
  endtask

  initial forever begin
    int frame_type, count;
    wait (frames_to_host > 0);
    rx_frame.delete();
    while (to_host[0] != FRAME_END) rx_frame.push_back(8'(to_host.pop_front()));
    void'(to_host.pop_front());
    frames_to_host--;

    frame_type = rx_frame[14];
    count      = {rx_frame[24], rx_frame[25]};
    if (rx_frame[15] & 8'h01) link_events++;
    if (frame_type != 8'h82) begin
      accepted = {rx_frame[16], rx_frame[17]};
      credit   = {rx_frame[22], rx_frame[23]};
    end
    case (frame_type)
      8'h81: begin
        result_frames++;
        if ({rx_frame[18], rx_frame[19], rx_frame[20], rx_frame[21]} == expected_offset) take_result(count);
      end
      8'h82: begin
        response_valid  = 1;
        response_number = {rx_frame[16], rx_frame[17]};
        response_data   = {rx_frame[26], rx_frame[27], rx_frame[28], rx_frame[29]};
      end
      default: ;
    endcase
  end

  task automatic register_read(input int number, input int address, output logic [31:0] value);
    realtime start;
    response_valid = 0;
    send_frame(8'h02, number, 0, address, 0);
    start = $realtime;
    while (!(response_valid && response_number == number) && $realtime - start < 50_000_000) #1000;
    value = response_valid ? response_data : 'x;
  endtask

  // Job bytes of a text-like mix, so that the engines find matches
  function automatic byte unsigned job_byte(input int job, input int index);
    return 8'(97 + (index * 7 + job + (index / 40) * 3) % 13);
  endfunction

  // Jobs and the record type each must return: text as a raw and a zlib
  // stream, and one-byte jobs, which every format stores
  function automatic int job_bytes(input int job);
    return job <= 2 ? 600 : 1;
  endfunction

  function automatic bit job_zlib(input int job);
    return job == 2 || job == 3;
  endfunction

  function automatic int job_type(input int job);
    case (job)
      1:       return 8'h01;
      2:       return 8'h04;
      3:       return 8'h05;
      default: return 8'h02;
    endcase
  endfunction

  int type_count [1:5];
  int wrong_types = 0;
  bit plant_format = 0;

  initial foreach (type_count[t]) type_count[t] = 0;

  // The job identifier of job j is 0x100 + j
  task automatic check_record_type();
    int kind, job;
    kind = record_bytes[0];
    job  = {record_bytes[11], record_bytes[10], record_bytes[9], record_bytes[8]} - 'h100;
    if (kind >= 1 && kind <= 5) type_count[kind]++;
    if (job < 1 || job > JOBS || kind != job_type(job)) begin
      wrong_types++;
      $display("tb_xprop: record of job %0d has type %02x, expected %02x", job, 8'(kind),
               job >= 1 && job <= JOBS ? 8'(job_type(job)) : 8'h00);
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  int problems = 0;

  task automatic expect_that(input bit condition, input string message);
    if (!condition) begin
      problems++;
      $display("tb_xprop: %s", message);
    end
  endtask

  initial begin
    logic [31:0] value;
    string       plant, number;
    realtime     start;
    int          separator;

    if ($value$plusargs("plant_unknown=%s", plant)) begin
      separator = -1;
      for (int i = 0; i < plant.len(); i++) if (plant[i] == "@") separator = i;
      plant_name  = plant.substr(0, separator - 1);
      number      = plant.substr(separator + 1, plant.len() - 1);
      plant_cycle = number.atoi();
    end

    // Bring-up
    #2_000_000;
    button_n = 1;
    start = $realtime;
    while (link_events == 0 && $realtime - start < 100_000_000) #10000;
    expect_that(link_events > 0, "no LINK_EVENT within 100 us");

    register_read(1, 'h0000, value);
    expect_that(value === 32'h5456_0100, $sformatf("SYS_ID read %08x", value));
    register_read(2, 'h1000, value);
    expect_that(value === 32'h5456_0001, $sformatf("CORE_ID read %08x", value));

    // Jobs as credits allow, one chunk each, ZLIB in flags bit 1
    plant_format = $test$plusargs("plant_format");
    for (int job = 1; job <= JOBS; job++) begin
      start = $realtime;
      while (credit < job && $realtime - start < 100_000_000) #1000;
      for (int i = 0; i < job_bytes(job); i++) tx_payload.push_back(job_byte(job, i));
      send_frame(8'h01, job, job_bytes(job), job_bytes(job), 32'h100 + 32'(job),
                 job_zlib(job) && !plant_format ? 8'h02 : 8'h00);
    end

    // Records, then an acknowledgement of the whole stream
    start = $realtime;
    while (records < JOBS && $realtime - start < 200_000_000) #10000;
    send_frame(8'h04, 0, 0, 0, 0);
    #20_000_000;

    expect_that(accepted == JOBS, $sformatf("%0d of %0d jobs accepted", accepted, JOBS));
    expect_that(records == JOBS, $sformatf("%0d of %0d records received", records, JOBS));
    expect_that(wrong_types == 0, $sformatf("%0d records of the wrong type", wrong_types));
    $display("tb_xprop: record types 01 %0d, 02 %0d, 03 %0d, 04 %0d, 05 %0d",
             type_count[1], type_count[2], type_count[3], type_count[4], type_count[5]);
    $display("tb_xprop: %0d records in %0d result frames, %0d SDRAM writes and %0d reads, %0d MDIO reads",
             records, result_frames, sdram.writes, sdram.reads, phy.mdio_reads);
    $display("tb_xprop: %0d samples in %0d clk_sys cycles after reset, %0d unknown", samples, cycle, unknowns);
    if (unknowns == 0 && problems == 0 && failures == 0)
      $display("tb_xprop: PASS");
    else
      $display("tb_xprop: FAIL, %0d unknown, %0d run problems, %0d model check failures",
               unknowns, problems, failures);
    $finish;
  end

  initial begin
    #(longint'(LIMIT_US) * 1_000_000);
    $display("tb_xprop: FAIL, time limit of %0d us", LIMIT_US);
    $finish;
  end

endmodule
