// ============================================================================
// tb_checkers.sv
// Chip bench checkers, each fed a clean and a bad input
// ============================================================================

`timescale 1ps/1ps

module tb_checkers
  import top_bench_pkg::*;
;

  import "DPI-C" function int  tb_job_create(input int id, input int cls, input int seed,
                                              input int index, input int length);
  import "DPI-C" function void tb_feed_model_record(input int id, input int flip_byte);
  import "DPI-C" function void tb_job_zlib(input int id);
  import "DPI-C" function int  tb_record_failures();
  import "DPI-C" function int  tb_records_checked();
  import "DPI-C" function int  tb_job_record_bytes(input int id);

  int missed = 0;

  // A step passes when it raises exactly the expected number of failures
  task automatic expect_failures(input string step, input int earlier, input int expected);
    int raised;
    raised = failures - earlier;
    if ((expected == 0 && raised != 0) || (expected > 0 && raised == 0)) begin
      missed++;
      $display("MISSED %s: %0d failures raised, %0s expected", step, raised, expected == 0 ? "none" : "some");
    end else if (expected > 0)
      $display("CAUGHT %s: %0d failures raised", step, raised);
    else
      $display("CLEAN %s", step);
  endtask

  // ==========================================================================
  // PHY: the receive side of one model drives the transmit receiver of another
  // ==========================================================================

  logic       rxc, rx_ctl;
  logic [3:0] rxd;
  wire        mdio_a, mdio_b;
  logic       mdc = 0;

  pullup (mdio_a);
  pullup (mdio_b);

  rgmii_phy sender (
    .rxc (rxc), .rxd (rxd), .rx_ctl (rx_ctl),
    .txc (1'b0), .txd (4'h0), .tx_ctl (1'b0),
    .mdc (mdc), .mdio (mdio_a), .reset_n (1'b1)
  );

  rgmii_phy #(.DRIVE_RX(0)) receiver (
    .rxc (), .rxd (), .rx_ctl (),
    .txc (rxc), .txd (rxd), .tx_ctl (rx_ctl),
    .mdc (mdc), .mdio (mdio_b), .reset_n (1'b1)
  );

  function automatic void frame_with_fcs(output byte unsigned frame[$], input int length, input bit bad_fcs);
    logic [31:0] crc;
    frame.delete();
    for (int i = 0; i < length; i++) frame.push_back(8'(i * 7 + 3));
    crc = 32'hFFFF_FFFF;
    foreach (frame[i]) crc = crc32_byte(crc, frame[i]);
    crc = ~crc ^ (bad_fcs ? 32'h0001_0000 : 0);
    for (int i = 0; i < 4; i++) frame.push_back(crc[8*i +: 8]);
  endfunction

  task automatic wait_line_idle();
    wait (to_board.size() == 0);
    #1_000_000;
  endtask

  task automatic phy_checks();
    byte unsigned frame[$];
    int earlier;

    earlier = failures;
    frame_with_fcs(frame, 60, 0);
    sender.send_frame(frame);
    frame_with_fcs(frame, 200, 0);
    sender.send_frame(frame);
    wait_line_idle();
    expect_failures("PHY clean frames", earlier, 0);
    if (receiver.tx_frames != 2) begin
      missed++;
      $display("MISSED PHY clean frames: %0d of 2 delivered", receiver.tx_frames);
    end

    earlier = failures;
    frame_with_fcs(frame, 80, 1);
    sender.send_frame(frame);
    wait_line_idle();
    expect_failures("PHY corrupted FCS", earlier, 1);

    earlier = failures;
    frame_with_fcs(frame, 60, 0);
    repeat (5) to_board.push_back(8'h55);
    to_board.push_back(8'hD5);
    foreach (frame[i]) to_board.push_back(int'(frame[i]));
    to_board.push_back(FRAME_END);
    sender.frames_queued++;
    wait_line_idle();
    expect_failures("PHY short preamble", earlier, 1);

    earlier = failures;
    sender.gap_bytes = 9;
    sender.send_frame(frame);
    sender.send_frame(frame);
    wait_line_idle();
    sender.gap_bytes = 12;
    expect_failures("PHY inter-frame gap of 9 bytes", earlier, 1);

    earlier = failures;
    frame_with_fcs(frame, 40, 0);
    sender.send_frame(frame);
    wait_line_idle();
    expect_failures("PHY runt frame", earlier, 1);
  endtask

  // ==========================================================================
  // SDRAM: commands from a script on a 125 MHz clock
  // ==========================================================================

  logic        sdram_clk = 0;
  logic        cke = 0, cs_n = 1, ras_n = 1, cas_n = 1, we_n = 1;
  logic [1:0]  ba = 0;
  logic [12:0] a = 0;
  logic [3:0]  dqm = 0;
  logic [31:0] dq_out = 0;
  logic        dq_drive = 0;
  wire  [31:0] dq;

  assign dq = dq_drive ? dq_out : 'z;

  always #4000 sdram_clk = ~sdram_clk;

  sdram_model sdram (
    .clk (sdram_clk), .cke (cke), .cs_n (cs_n), .ras_n (ras_n), .cas_n (cas_n),
    .we_n (we_n), .ba (ba), .a (a), .dqm (dqm), .dq (dq), .dq_drive (dq_drive)
  );

  // One command for the next rising edge, from a falling edge
  task automatic command(input logic [3:0] code, input logic [1:0] bank = 0, input logic [12:0] address = 0);
    {cs_n, ras_n, cas_n, we_n} = code;
    ba = bank;
    a  = address;
    @(negedge sdram_clk);
    {cs_n, ras_n, cas_n, we_n} = 4'b0111;
  endtask

  task automatic nops(input int count);
    repeat (count) @(negedge sdram_clk);
  endtask

  // A write drives its data from the falling edge before the edge that takes it
  task automatic write_command(input logic [1:0] bank, input logic [12:0] address, input logic [31:0] value);
    {cs_n, ras_n, cas_n, we_n} = 4'b0100;
    ba       = bank;
    a        = address;
    dq_out   = value;
    dq_drive = 1;
    @(negedge sdram_clk);
    {cs_n, ras_n, cas_n, we_n} = 4'b0111;
    dq_drive = 0;
  endtask

  task automatic sdram_checks();
    int          earlier;
    logic [31:0] value;

    earlier = failures;
    @(negedge sdram_clk);
    cke = 1;
    nops(12_520);
    command(4'b0010, 0, 13'h400);
    nops(2);
    repeat (8) begin
      command(4'b0001);
      nops(8);
    end
    command(4'b0000, 0, 13'b000_0_00_011_0_000);
    nops(2);

    // Write and read back one word
    command(4'b0011, 1, 13'h0123);
    nops(2);
    {cs_n, ras_n, cas_n, we_n} = 4'b0100;
    ba = 1;
    a  = 13'h005;
    dq_out = 32'hA5C3_0F96;
    dq_drive = 1;
    @(negedge sdram_clk);
    {cs_n, ras_n, cas_n, we_n} = 4'b0111;
    dq_drive = 0;
    nops(2);
    command(4'b0101, 1, 13'h005);
    nops(2);
    @(posedge sdram_clk);
    value = dq;
    if (value !== 32'hA5C3_0F96) begin
      missed++;
      $display("MISSED SDRAM read back: %08x", value);
    end
    nops(4);
    command(4'b0010, 1, 13'h000);
    nops(4);
    expect_failures("SDRAM clean sequence", earlier, 0);

    // Bus turnaround: the last read word leaves the bus tHZ after the edge
    // three clocks after its READ
    earlier = failures;
    command(4'b0011, 1, 13'h0123);
    nops(2);
    command(4'b0101, 1, 13'h005);
    nops(4);
    write_command(1, 13'h006, 32'h1234_5678);
    nops(4);
    expect_failures("SDRAM WRITE five clocks after READ", earlier, 0);

    earlier = failures;
    command(4'b0101, 1, 13'h005);
    nops(3);
    write_command(1, 13'h007, 32'h8765_4321);
    nops(4);
    command(4'b0010, 1, 13'h000);
    nops(4);
    expect_failures("SDRAM WRITE four clocks after READ (bus turnaround)", earlier, 1);

    earlier = failures;
    command(4'b0011, 2, 13'h0001);
    command(4'b0101, 2, 13'h000);
    nops(8);
    command(4'b0010, 0, 13'h400);
    nops(4);
    expect_failures("SDRAM READ one clock after ACTIVE (tRCD)", earlier, 1);

    earlier = failures;
    command(4'b0011, 3, 13'h0002);
    nops(1);
    command(4'b0010, 3, 13'h000);
    nops(4);
    expect_failures("SDRAM PRECHARGE two clocks after ACTIVE (tRAS)", earlier, 1);

    earlier = failures;
    command(4'b0001);
    command(4'b0001);
    nops(12);
    expect_failures("SDRAM REFRESH back to back (tRFC)", earlier, 1);

    earlier = failures;
    nops(18_750);
    expect_failures("SDRAM no refresh for 150 us", earlier, 1);
  endtask

  // ==========================================================================
  // Record receiver: the model's own records, then one with a byte changed
  // ==========================================================================

  task automatic record_checks();
    int earlier;
    earlier = tb_record_failures();
    void'(tb_job_create(1, 0, 3, 1, 900));
    void'(tb_job_create(2, 2, 3, 2, 300));
    void'(tb_job_create(3, 1, 3, 3, 2000));
    tb_feed_model_record(1, -1);
    tb_feed_model_record(2, -1);
    if (tb_record_failures() != earlier) begin
      missed++;
      $display("MISSED record checker clean records: %0d failures", tb_record_failures() - earlier);
    end else
      $display("CLEAN record checker");
    tb_feed_model_record(3, 45);
    if (tb_record_failures() == earlier) begin
      missed++;
      $display("MISSED record checker changed payload byte");
    end else
      $display("CAUGHT record checker changed payload byte");
    earlier = tb_record_failures();
    tb_feed_model_record(1, -1);
    if (tb_record_failures() == earlier) begin
      missed++;
      $display("MISSED record checker second record");
    end else
      $display("CAUGHT record checker second record");

    // zlib records: a stream and a stored block, then a trailer byte changed
    earlier = tb_record_failures();
    void'(tb_job_create(4, 0, 3, 4, 1200));
    void'(tb_job_create(5, 2, 3, 5, 700));
    void'(tb_job_create(6, 1, 3, 6, 64));
    tb_job_zlib(4);
    tb_job_zlib(5);
    tb_job_zlib(6);
    tb_feed_model_record(4, -1);
    tb_feed_model_record(5, -1);
    if (tb_record_failures() != earlier) begin
      missed++;
      $display("MISSED record checker clean zlib records: %0d failures", tb_record_failures() - earlier);
    end else
      $display("CLEAN record checker zlib records");
    tb_feed_model_record(6, 32 + tb_job_record_bytes(6) - 40);
    if (tb_record_failures() == earlier) begin
      missed++;
      $display("MISSED record checker changed zlib record byte");
    end else
      $display("CAUGHT record checker changed zlib record byte");
  endtask

  initial begin
    phy_checks();
    sdram_checks();
    record_checks();
    if (missed == 0) $display("PASS checkers");
    else $display("FAIL checkers: %0d steps missed", missed);
    $finish;
  end

endmodule
