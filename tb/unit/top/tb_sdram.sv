// ============================================================================
// tb_sdram.sv
// SDRAM controller testbench against the device model
// ============================================================================

`timescale 1ns/1ps

module tb_sdram;

  localparam int INIT_CYCLES = 1300;
  localparam int RANDOM_COMMANDS = 2000;

  // --------------------------------------------------------------------------
  // Clocks: clk_sdram 4.5 ns after clk_sys, outputs 3 ns after their edge
  // in the pin cell models and 0.5 ns of board in each direction
  // --------------------------------------------------------------------------

  logic clk_sys = 1'b0, clk_sdram = 1'b0, rst_n = 1'b0;

  always #4ns clk_sys = ~clk_sys;
  initial begin
    #4.5ns;
    forever #4ns clk_sdram = ~clk_sdram;
  end

  // --------------------------------------------------------------------------
  // Controller, pins and device
  // --------------------------------------------------------------------------

  logic [3:0]       command_valid, command_ready, command_write;
  logic [3:0][23:0] command_address;
  logic [3:0][6:0]  command_words;
  logic [3:0]       write_valid, write_ready, read_valid;
  logic [3:0][31:0] write_data;
  logic [31:0]      read_data;
  logic             init_done;

  logic        pin_cke, pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n, pin_dq_drive;
  logic [1:0]  pin_ba;
  logic [12:0] pin_a;
  logic [3:0]  pin_dqm;
  logic [31:0] pin_dq_out, pin_dq_in;

  logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;

  sdram_controller #(.INIT_CYCLES(INIT_CYCLES)) controller (
    .clk             (clk_sys),
    .rst_n           (rst_n),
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
    .init_done       (init_done)
  );

  sdram_pins pins (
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

  // The chip bench's device model. The pin cells already give tCO, so the
  // model adds the board alone and takes the DQ enable at the pads.
  logic dq_drive;

  assign dq_drive = !pins.dq_pin_cell[0].release_out;

  sdram_model #(
    .T_INIT        (longint'(INIT_CYCLES) * 8_000 - 100_000),
    .OUT_DELAY_MIN (500),
    .OUT_DELAY_MAX (500),
    .RETURN_DELAY  (500),
    .CAPTURE_SETUP (500),
    .CAPTURE_HOLD  (1_000)
  ) device (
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
    .dq_drive (dq_drive)
  );

`ifdef SDRAM_REFERENCE
  // --------------------------------------------------------------------------
  // Reference controller in lockstep
  // --------------------------------------------------------------------------

  // A second controller of another revision takes the same client inputs
  // and the same read data. Every port output and every pin register must
  // agree in every cycle, except what the device ignores: bank and address
  // in a NOP cycle, and the data register while DQ is released.
  logic [3:0]  reference_command_ready, reference_write_ready, reference_read_valid;
  logic [31:0] reference_read_data;
  logic        reference_init_done;
  logic        reference_cke, reference_cs_n, reference_ras_n, reference_cas_n, reference_we_n;
  logic        reference_dq_drive;
  logic [1:0]  reference_ba;
  logic [12:0] reference_a;
  logic [3:0]  reference_dqm;
  logic [31:0] reference_dq_out;

  sdram_controller_reference #(.INIT_CYCLES(INIT_CYCLES)) reference_controller (
    .clk             (clk_sys),
    .rst_n           (rst_n),
    .command_valid   (command_valid),
    .command_ready   (reference_command_ready),
    .command_write   (command_write),
    .command_address (command_address),
    .command_words   (command_words),
    .write_valid     (write_valid),
    .write_ready     (reference_write_ready),
    .write_data      (write_data),
    .read_valid      (reference_read_valid),
    .read_data       (reference_read_data),
    .pin_cke         (reference_cke),
    .pin_cs_n        (reference_cs_n),
    .pin_ras_n       (reference_ras_n),
    .pin_cas_n       (reference_cas_n),
    .pin_we_n        (reference_we_n),
    .pin_ba          (reference_ba),
    .pin_a           (reference_a),
    .pin_dqm         (reference_dqm),
    .pin_dq_out      (reference_dq_out),
    .pin_dq_drive    (reference_dq_drive),
    .pin_dq_in       (pin_dq_in),
    .init_done       (reference_init_done)
  );

  longint lockstep_cycles = 0;
  int     lockstep_differences = 0;
  int     ignored_address = 0, ignored_data = 0;

  task automatic lockstep_check(input string name, input logic [31:0] value, input logic [31:0] reference_value);
    if (value !== reference_value) begin
      lockstep_differences++;
      if (lockstep_differences <= 8)
        $display("lockstep: %s is %h, the reference controller gives %h, cycle %0d", name, value,
                 reference_value, lockstep_cycles);
    end
  endtask

  always @(negedge clk_sys)
    if (rst_n) begin
      logic [3:0] command;
      command = {pin_cs_n, pin_ras_n, pin_cas_n, pin_we_n};
      lockstep_check("command_ready", 32'(command_ready), 32'(reference_command_ready));
      lockstep_check("write_ready", 32'(write_ready), 32'(reference_write_ready));
      lockstep_check("read_valid", 32'(read_valid), 32'(reference_read_valid));
      if (read_valid != 0)
        lockstep_check("read_data", read_data, reference_read_data);
      lockstep_check("init_done", 32'(init_done), 32'(reference_init_done));
      lockstep_check("cke", 32'(pin_cke), 32'(reference_cke));
      lockstep_check("command", 32'(command),
                     32'({reference_cs_n, reference_ras_n, reference_cas_n, reference_we_n}));
      lockstep_check("dqm", 32'(pin_dqm), 32'(reference_dqm));
      lockstep_check("dq_drive", 32'(pin_dq_drive), 32'(reference_dq_drive));
      if (command != 4'b0111) begin
        lockstep_check("ba", 32'(pin_ba), 32'(reference_ba));
        lockstep_check("a", 32'(pin_a), 32'(reference_a));
      end else if ({pin_ba, pin_a} !== {reference_ba, reference_a})
        ignored_address++;
      if (pin_dq_drive)
        lockstep_check("dq_out", pin_dq_out, reference_dq_out);
      else if (pin_dq_out !== reference_dq_out)
        ignored_data++;
      lockstep_cycles++;
    end
`endif

  // --------------------------------------------------------------------------
  // Reference memory and checks
  // --------------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("CHECK FAILED tb %0t: %s", $realtime, text);
  endtask

  logic [31:0] reference [0:(1 << 18) - 1];
  logic [31:0] expected [4][0:4095];
  int          expected_head [4] = '{0, 0, 0, 0};
  int          expected_tail [4] = '{0, 0, 0, 0};
  int          words_moved = 0;
  int          read_words [4] = '{0, 0, 0, 0};

  // A word never written reads as the device model gives it, which is its
  // bank, row and column in the low half
  initial
    for (int i = 0; i < (1 << 18); i++) begin
      logic [23:0] address, key;
      address      = 24'(i);
      key          = {address[10:9], address[23:11], address[8:0]};
      reference[i] = 32'hDEAD_0000 | 32'(key[15:0]);
    end

  // Write address of each client, advanced per word taken
  logic [3:0][23:0] write_address;

  always @(posedge clk_sys) begin
    for (int c = 0; c < 4; c++) begin
      logic [23:0] address, written;
      address = command_address[c];
      written = write_address[c];
      if (command_valid[c] && command_ready[c]) begin
        write_address[c] <= command_address[c];
        if (!command_write[c])
          for (int w = 0; w < command_words[c]; w++) begin
            expected[c][expected_tail[c] % 4096] = reference[address[17:0] + w];
            expected_tail[c]++;
          end
      end
      if (write_valid[c] && write_ready[c]) begin
        reference[written[17:0]] = write_data[c];
        write_address[c] <= write_address[c] + 1;
        words_moved++;
      end
      if (read_valid[c]) begin
        read_words[c]++;
        words_moved++;
        if (expected_head[c] == expected_tail[c])
          fail($sformatf("client %0d: read word with no read outstanding", c));
        else begin
          logic [31:0] want;
          want = expected[c][expected_head[c] % 4096];
          expected_head[c]++;
          if (read_data !== want)
            fail($sformatf("client %0d: read %h, expected %h", c, read_data, want));
        end
      end
    end
    if ($countones(read_valid) > 1)
      fail("two read words in one cycle");
    if (command_ready != 0 && $countones(command_ready) != 1)
      fail("two commands taken in one cycle");
  end

  // Fixed priority: a lower client is never taken while a higher one waits
  always @(posedge clk_sys)
    for (int c = 1; c < 4; c++)
      if (command_ready[c] && (command_valid & ((4'b1 << c) - 1)) != 0)
        fail($sformatf("client %0d taken ahead of a higher client", c));

  // --------------------------------------------------------------------------
  // Client drivers
  // --------------------------------------------------------------------------

  // Addresses: 0 random, 1 streaming 64-word blocks, 2 filling from 0
  int    mode = 0;
  logic  [3:0] gaps = 4'b0000;

  initial begin
    command_valid = '0;
    write_valid   = '0;
    command_write = '0;
    for (int c = 0; c < 4; c++) begin
      command_address[c] = '0;
      command_words[c]   = '0;
      write_data[c]      = '0;
    end
  end

  task automatic issue(input int c, input logic is_write, input logic [23:0] address, input int words);
    @(negedge clk_sys);
    command_valid[c]   = 1'b1;
    command_write[c]   = is_write;
    command_address[c] = address;
    command_words[c]   = 7'(words);
    @(posedge clk_sys);
    while (!command_ready[c]) @(posedge clk_sys);
    @(negedge clk_sys);
    command_valid[c] = 1'b0;
    if (is_write)
      for (int w = 0; w < words; w++) begin
        if (gaps[c])
          repeat ($urandom_range(2, 0)) @(negedge clk_sys);
        write_valid[c] = 1'b1;
        write_data[c]  = $urandom;
        @(posedge clk_sys);
        while (!write_ready[c]) @(posedge clk_sys);
        @(negedge clk_sys);
        write_valid[c] = 1'b0;
      end
  endtask

  task automatic run_client(input int c, input logic is_write, input int count, input int words_max,
                            input int region);
    for (int n = 0; n < count; n++) begin
      int          words;
      logic [23:0] address;
      words   = $urandom_range(words_max, 1);
      address = 24'(region * 65536 + $urandom_range(32767, 0));
      if (mode == 1) begin
        words   = words_max;
        address = 24'(region * 65536 + ((n * 64 + c * 8192) % 32768));
      end
      if (mode == 2) begin
        words   = 64;
        address = 24'(region * 65536 + n * 64);
      end
      if (32'(address[8:0]) + words > 512)
        address[8:0] = 9'(512 - words);
      issue(c, is_write, address, words);
    end
  endtask

  // --------------------------------------------------------------------------
  // Bus turnaround at the shortest spacing
  // --------------------------------------------------------------------------

  // Least spacings of the I/O budget in clocks. A READ may follow a WRITE
  // in the next clock, because CAS latency 3 keeps the device off the bus
  // for 20.6 ns after the FPGA has released it. A WRITE needs 5 clocks
  // after a READ for the device to release the bus (tHZ).
  localparam int BUDGET_READ_AFTER_WRITE = 1;
  localparam int BUDGET_WRITE_AFTER_READ = 5;

  int turnaround_cases = 0;

  function automatic logic [23:0] word_address(input int bank, input int row, input int column);
    return {13'(row), 2'(bank), 9'(column)};
  endfunction

  // Start away from a refresh, or 8 cycles before one falls due, so that
  // it is taken between the write and the read
  task automatic wait_for_start(input bit refresh);
    @(posedge clk_sys);
    if (refresh)
      while (controller.refresh_timer != 8 || controller.refresh_pending) @(posedge clk_sys);
    else
      while (controller.refresh_timer < 200 || controller.refresh_timer > 800 || controller.refresh_pending)
        @(posedge clk_sys);
    device.write_to_read = -1;
    device.read_to_write = -1;
    device.last_read_gap = -1;
    device.last_write_gap = -1;
  endtask

  task automatic wait_for_reads();
    for (int c = 0; c < 4; c++)
      while (expected_head[c] != expected_tail[c]) @(posedge clk_sys);
    repeat (20) @(posedge clk_sys);
  endtask

  task automatic turnaround_result(input string name, input int clocks, input int expected, input int least,
                                   input realtime gap);
    turnaround_cases++;
    if (gap > 0)
      $display("turnaround %-40s %3d clocks, %0d expected, %0d allowed; DQ idle %0.1f ns", name, clocks, expected,
               least, gap / 1000.0);
    else
      $display("turnaround %-40s %3d clocks, %0d expected, %0d allowed; DQ not released between", name, clocks,
               expected, least);
    if (clocks != expected)
      fail($sformatf("%s: %0d clocks, the controller's shortest is %0d", name, clocks, expected));
    if (clocks < least)
      fail($sformatf("%s: %0d clocks, below the %0d of the I/O budget", name, clocks, least));
    if (gap <= 0)
      fail($sformatf("%s: no turnaround seen on DQ", name));
  endtask

  // The read is presented with the write, so the controller takes it in the
  // first idle cycle after the write's last word
  task automatic read_after_write(input string name, input logic [23:0] write_at, input logic [23:0] read_at,
                                  input int expected, input int refreshes);
    wait_for_start(refreshes != 0);
    fork
      issue(0, 1'b1, write_at, 8);
      issue(1, 1'b0, read_at, 8);
    join
    wait_for_reads();
    turnaround_result({"READ after WRITE, ", name}, device.write_to_read, expected, BUDGET_READ_AFTER_WRITE,
                      device.last_read_gap);
    if (device.refreshes_between != refreshes)
      fail($sformatf("%s: %0d refreshes between the WRITE and the READ, %0d intended", name,
                     device.refreshes_between, refreshes));
  endtask

  // The ring reader outranks the trace writer, so its READ is presented only
  // once the trace WRITE has been taken and then follows the write's last word
  task automatic ring_read_after_trace_write(input string name, input logic [23:0] write_at,
                                             input logic [23:0] read_at, input int expected);
    wait_for_start(0);
    fork
      issue(2, 1'b1, write_at, 8);
      begin
        @(posedge clk_sys);
        while (!command_ready[2]) @(posedge clk_sys);
        issue(1, 1'b0, read_at, 8);
      end
    join
    wait_for_reads();
    turnaround_result({"ring READ after trace WRITE, ", name}, device.write_to_read, expected,
                      BUDGET_READ_AFTER_WRITE, device.last_read_gap);
  endtask

  task automatic write_after_read(input string name, input logic [23:0] read_at, input logic [23:0] write_at,
                                  input int expected);
    wait_for_start(0);
    fork
      issue(1, 1'b0, read_at, 8);
      begin
        @(posedge clk_sys);
        while (!command_ready[1]) @(posedge clk_sys);
        issue(0, 1'b1, write_at, 8);
      end
    join
    wait_for_reads();
    turnaround_result({"WRITE after READ, ", name}, device.read_to_write, expected, BUDGET_WRITE_AFTER_READ,
                      device.last_write_gap);
  endtask

  // Shortest spacings from the command cycles of the controller: the read
  // is taken in the cycle after the last WRITE and has its first column
  // cycle 3, 4 or 6 cycles later. A refresh adds tWR, the precharge, tRP,
  // the refresh and tRFC, and leaves the bank closed.
  task automatic turnaround_cases_run();
    issue(0, 1'b1, word_address(1, 41, 100), 8);
    wait_for_reads();
    read_after_write("same bank and row",      word_address(0, 40, 0),   word_address(0, 40, 0),   4, 0);
    read_after_write("other bank, row open",   word_address(0, 40, 16),  word_address(1, 41, 100), 4, 0);
    read_after_write("other bank, closed",     word_address(1, 41, 200), word_address(3, 43, 8),   5, 0);
    read_after_write("same bank, other row",   word_address(0, 40, 32),  word_address(0, 44, 0),   7, 0);
    read_after_write("refresh between",        word_address(2, 42, 0),   word_address(2, 42, 0),   18, 1);
    write_after_read("same bank and row",      word_address(0, 40, 0),   word_address(0, 40, 64),  5);
    ring_read_after_trace_write("row open",    word_address(2, 4138, 0), word_address(0, 40, 128), 4);
    if (turnaround_cases != 7)
      fail($sformatf("%0d of 7 turnaround cases run", turnaround_cases));
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  realtime measure_start, measure_end;
  int      measure_words;

  initial begin
    if ($test$plusargs("dump")) begin
      $dumpfile("tb_sdram.vcd");
      $dumpvars(0, tb_sdram.controller);
    end
    repeat (5) @(posedge clk_sys);
    rst_n = 1'b1;
    wait (init_done);
    $display("init done at %0t", $realtime);

    turnaround_cases_run();

    // The turnaround cases alone, for the planted faults
    if (!$test$plusargs("turnaround_only")) begin
      // Fill the tested rows so that reads never meet unwritten words
      mode = 2;
      run_client(0, 1'b1, 512, 64, 0);
      mode = 0;

      // Random commands of every client, some write words late
      gaps = 4'b0101;
      fork
        run_client(0, 1'b1, RANDOM_COMMANDS / 4, 64, 0);
        run_client(1, 1'b0, RANDOM_COMMANDS / 4, 64, 0);
        run_client(2, 1'b1, RANDOM_COMMANDS / 4, 64, 0);
        run_client(3, 1'b0, RANDOM_COMMANDS / 4, 1, 0);
      join

      // Saturated 64-word commands of the three streaming clients
      gaps = 4'b0000;
      mode = 1;
      measure_start = $realtime;
      measure_words = words_moved;
      fork
        run_client(0, 1'b1, 300, 64, 0);
        run_client(1, 1'b0, 300, 64, 0);
        run_client(2, 1'b1, 300, 64, 0);
      join
      measure_end = $realtime;
    end

    repeat (20) @(posedge clk_sys);
    for (int c = 0; c < 4; c++)
      if (expected_head[c] != expected_tail[c])
        fail($sformatf("client %0d: %0d read words never returned", c, expected_tail[c] - expected_head[c]));

    $display("device: %0d commands, %0d reads, %0d writes, %0d refreshes, %0d checks failed",
             device.commands, device.reads, device.writes, device.refreshes, top_bench_pkg::failures);
    $display("DQ idle at least %0.1f ns before a READ's data and %0.1f ns before a WRITE's, %0d conflicts",
             device.read_gap / 1000.0, device.write_gap / 1000.0, device.conflicts);
`ifdef SDRAM_REFERENCE
    $display("lockstep: %0d cycles compared with the reference controller, %0d differences", lockstep_cycles,
             lockstep_differences);
    $display("lockstep: not compared, bank and address differ in %0d NOP cycles, the data register in %0d cycles with DQ released",
             ignored_address, ignored_data);
    if (lockstep_differences != 0)
      fail($sformatf("%0d differences from the reference controller", lockstep_differences));
`endif
    if (!$test$plusargs("turnaround_only")) begin
      $display("saturated: %0d words in %0t, %0.1f MB/s", words_moved - measure_words,
               measure_end - measure_start,
               (words_moved - measure_words) * 4.0 * 1000.0 / (measure_end - measure_start));
      $display("read words per client: %0d %0d %0d %0d", read_words[0], read_words[1], read_words[2], read_words[3]);
      if (device.reads < 1000 || device.refreshes < 10)
        fail($sformatf("%0d reads and %0d refreshes, too few", device.reads, device.refreshes));
    end

    if (errors == 0 && top_bench_pkg::failures == 0)
      $display("PASS sdram");
    else
      $display("FAIL sdram: %0d testbench and %0d device errors", errors, top_bench_pkg::failures);
    $finish;
  end

  // +limit_us shortens the limit for the planted hang
  int limit_us = 20_000;

  initial begin
    void'($value$plusargs("limit_us=%d", limit_us));
    #(longint'(limit_us) * 1000);
    $display("FAIL sdram: time-out");
    $finish;
  end

endmodule
