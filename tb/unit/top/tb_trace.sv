// ============================================================================
// tb_trace.sv
// Trace capture, FIFO and writer bench with overflow
// ============================================================================

`timescale 1ns/1ps

module tb_trace;

  localparam logic [22:0] START_POINTER = 23'h7FFC00;
  localparam int          EVENTS_MAX    = 65536;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk_core = 1'b0, clk_sys = 1'b0, clk_sdram = 1'b0;
  logic rst_core_n = 1'b0, rst_sys_n = 1'b0;

  always #10ns clk_core = ~clk_core;
  always #4ns  clk_sys  = ~clk_sys;
  initial begin
    #4.5ns;
    forever #4ns clk_sdram = ~clk_sdram;
  end

  // --------------------------------------------------------------------------
  // Taps
  // --------------------------------------------------------------------------

  logic        grant_valid = 0, complete_valid = 0, retry_valid = 0;
  logic [3:0]  grant_entry, complete_entry, retry_entry;
  logic [2:0]  grant_engine, complete_engine, retry_engine, retry_target;
  logic [31:0] grant_job_id, complete_job_id, retry_job_id;
  logic [15:0] grant_sequence;
  logic [7:0]  complete_code, retry_code;
  logic        complete_stored, complete_expanded;

  // --------------------------------------------------------------------------
  // Capture, FIFO, writer and SDRAM
  // --------------------------------------------------------------------------

  logic         record_write, record_full, record_valid, record_ready, records_lost;
  logic [127:0] record_in, record_out;
  logic [10:0]  record_count;

  trace_capture capture (
    .clk_core                (clk_core),
    .rst_n                   (rst_core_n),
    .trace_grant_valid       (grant_valid),
    .trace_grant_entry       (grant_entry),
    .trace_grant_engine      (grant_engine),
    .trace_grant_job_id      (grant_job_id),
    .trace_grant_sequence    (grant_sequence),
    .trace_complete_valid    (complete_valid),
    .trace_complete_entry    (complete_entry),
    .trace_complete_engine   (complete_engine),
    .trace_complete_job_id   (complete_job_id),
    .trace_complete_code     (complete_code),
    .trace_complete_stored   (complete_stored),
    .trace_complete_expanded (complete_expanded),
    .trace_retry_valid       (retry_valid),
    .trace_retry_entry       (retry_entry),
    .trace_retry_engine      (retry_engine),
    .trace_retry_job_id      (retry_job_id),
    .trace_retry_code        (retry_code),
    .trace_retry_target      (retry_target),
    .record_valid            (record_write),
    .record_data             (record_in),
    .record_full             (record_full),
    .records_lost            (records_lost)
  );

  trace_fifo fifo (
    .write_clk   (clk_core),
    .write_rst_n (rst_core_n),
    .write_valid (record_write),
    .write_data  (record_in),
    .write_full  (record_full),
    .read_clk    (clk_sys),
    .read_rst_n  (rst_sys_n),
    .read_valid  (record_valid),
    .read_data   (record_out),
    .read_ready  (record_ready),
    .read_count  (record_count)
  );

  // Nets, because every client's bits have drivers of their own
  wire  [3:0]       command_valid, command_write, write_valid;
  logic [3:0]       command_ready, write_ready, read_valid;
  wire  [3:0][23:0] command_address;
  wire  [3:0][6:0]  command_words;
  wire  [3:0][31:0] write_data;
  logic [31:0]      read_data;
  logic [22:0]      trace_write_pointer;
  logic             trace_wrapped, init_done;

  // The writer's client may refuse commands and words in any cycle, as the
  // chip's client port does when it runs out of credits
  logic refuse = 1'b0;
  logic writer_command_valid, writer_write_valid;

  assign command_valid[2] = writer_command_valid && !refuse;
  assign write_valid[2]   = writer_write_valid && !refuse;

  trace_writer #(.FLUSH_CYCLES(300), .START_POINTER(START_POINTER)) writer (
    .clk_sys             (clk_sys),
    .rst_sys_n           (rst_sys_n),
    .record_valid        (record_valid),
    .record_data         (record_out),
    .record_ready        (record_ready),
    .record_count        (record_count),
    .command_valid       (writer_command_valid),
    .command_ready       (command_ready[2] && !refuse),
    .command_write       (command_write[2]),
    .command_address     (command_address[2]),
    .command_words       (command_words[2]),
    .write_valid         (writer_write_valid),
    .write_ready         (write_ready[2] && !refuse),
    .write_data          (write_data[2]),
    .trace_write_pointer (trace_write_pointer),
    .trace_wrapped       (trace_wrapped)
  );

  // Client 0 takes the memory for long stretches so that the FIFO fills
  logic hog = 1'b0;

  assign command_valid[0]   = hog;
  assign command_write[0]   = 1'b1;
  assign command_address[0] = 24'h000000;
  assign command_words[0]   = 7'd64;
  assign write_valid[0]     = 1'b1;
  assign write_data[0]      = 32'h0;
  assign {command_valid[1], command_valid[3]} = '0;
  assign {command_write[1], command_write[3]} = '0;
  assign {write_valid[1], write_valid[3]}     = '0;
  assign command_address[1] = '0;
  assign command_address[3] = '0;
  assign command_words[1]   = '0;
  assign command_words[3]   = '0;
  assign write_data[1]      = '0;
  assign write_data[3]      = '0;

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

  sdram_controller #(.INIT_CYCLES(1300)) controller (
    .clk (clk_sys), .rst_n (rst_sys_n), .command_valid, .command_ready, .command_write,
    .command_address, .command_words, .write_valid, .write_ready, .write_data, .read_valid,
    .read_data, .pin_cke, .pin_cs_n, .pin_ras_n, .pin_cas_n, .pin_we_n, .pin_ba, .pin_a,
    .pin_dqm, .pin_dq_out, .pin_dq_drive, .pin_dq_in, .init_done
  );

  sdram_pins pins (
    .clk_sys, .clk_sdram, .pin_cke, .pin_cs_n, .pin_ras_n, .pin_cas_n, .pin_we_n, .pin_ba,
    .pin_a, .pin_dqm, .pin_dq_out, .pin_dq_drive, .pin_dq_in, .sdram_clk, .sdram_cke,
    .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a, .sdram_dqm,
    .sdram_dq
  );

  logic        board_clk, board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n;
  logic [1:0]  board_ba;
  logic [12:0] board_a;
  logic [3:0]  board_dqm;

  assign #0.5ns {board_clk, board_cke, board_cs_n, board_ras_n, board_cas_n, board_we_n,
                 board_ba, board_a, board_dqm} =
                {sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
                 sdram_ba, sdram_a, sdram_dqm};

  sdram_model #(.T_POWER_UP(1300 * 8.0 - 100.0)) device (
    .clk (board_clk), .cke (board_cke), .cs_n (board_cs_n), .ras_n (board_ras_n),
    .cas_n (board_cas_n), .we_n (board_we_n), .ba (board_ba), .a (board_a), .dqm (board_dqm),
    .dq (sdram_dq)
  );

  // --------------------------------------------------------------------------
  // Expected events, indexed by job identifier
  // --------------------------------------------------------------------------

  int          errors = 0;
  int          events = 0;
  logic [47:0] cycle = '0;
  logic [7:0]  event_type   [EVENTS_MAX];
  logic [47:0] event_cycle  [EVENTS_MAX];
  logic [63:0] event_fields [EVENTS_MAX];
  logic        event_seen   [EVENTS_MAX];

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("CHECK FAILED tb %0t: %s", $realtime, text);
  endtask

  // Fields other than the cycle, job and event, as bytes 7 and 12 to 15
  always @(posedge clk_core)
    if (rst_core_n) begin
      if (grant_valid) begin
        event_type[grant_job_id]   = 8'h01;
        event_cycle[grant_job_id]  = cycle;
        event_fields[grant_job_id] = {grant_sequence, 8'h00, 8'h00, 1'b0, grant_engine, grant_entry};
      end
      if (complete_valid) begin
        event_type[complete_job_id]   = 8'h02;
        event_cycle[complete_job_id]  = cycle;
        event_fields[complete_job_id] = {16'h0000, 2'b00, complete_expanded, complete_stored, 4'h0,
                                         complete_code, 1'b0, complete_engine, complete_entry};
      end
      if (retry_valid) begin
        event_type[retry_job_id]   = 8'h03;
        event_cycle[retry_job_id]  = cycle;
        event_fields[retry_job_id] = {16'h0000, 5'b00000, retry_target, retry_code, 1'b0, retry_engine,
                                      retry_entry};
      end
      cycle <= cycle + 1;
    end

  // One cycle of taps, each present with the given chance in percent
  task automatic tap_cycle(input int chance);
    @(negedge clk_core);
    grant_valid    = $urandom_range(99, 0) < chance;
    complete_valid = $urandom_range(99, 0) < chance;
    retry_valid    = $urandom_range(99, 0) < chance;
    if (grant_valid) begin
      grant_job_id   = events++;
      grant_entry    = $urandom;
      grant_engine   = $urandom_range(5, 0);
      grant_sequence = $urandom;
    end
    if (complete_valid) begin
      complete_job_id   = events++;
      complete_entry    = $urandom;
      complete_engine   = $urandom_range(5, 0);
      complete_code     = $urandom;
      complete_stored   = $urandom;
      complete_expanded = $urandom;
    end
    if (retry_valid) begin
      retry_job_id = events++;
      retry_entry  = $urandom;
      retry_engine = $urandom_range(5, 0);
      retry_code   = $urandom;
      retry_target = $urandom_range(5, 0);
    end
  endtask

  // --------------------------------------------------------------------------
  // Records read back from the device
  // --------------------------------------------------------------------------

  function automatic logic [31:0] device_word(input logic [22:0] pointer);
    logic [23:0] address;
    address = {1'b1, pointer};
    return device.memory[{address[23], address[16:11], address[10:9], address[8:0]}];
  endfunction

  int records_found = 0, dropped_records = 0, dropped_sum = 0, full_cycles = 0;

  always @(posedge clk_core)
    if (record_full)
      full_cycles++;

  // Output slots of the FIFO: both full while the writer is refused, and a
  // record taken from full slots
  int slots_full_refused = 0, slots_full_taken = 0;

  // The writer's state is compared by name, because Verilator 5.046 loses
  // an enum item named through an instance with parameter overrides
  // (writer.DATA) and stops with an internal error
  always @(posedge clk_sys)
    if (rst_sys_n && fifo.held == 2'd2) begin
      if (writer.state.name() == "DATA" && refuse)
        slots_full_refused++;
      if (record_valid && record_ready)
        slots_full_taken++;
    end

  // Refusals in bursts of 1 to 24 cycles while enabled
  logic refusing = 1'b0;

  always @(posedge clk_sys) begin
    if (refusing && $urandom_range(7, 0) == 0)
      refuse <= $urandom_range(2, 0) != 0;
    else if (!refusing)
      refuse <= 1'b0;
  end
  int last_job [4] = '{-1, -1, -1, -1};

  task automatic check_records;
    logic [22:0] pointer;
    pointer = START_POINTER;
    while (pointer != trace_write_pointer) begin
      logic [127:0] record;
      logic [7:0]   kind;
      int           job;
      for (int w = 0; w < 4; w++)
        record[w*32 +: 32] = device_word(pointer + 23'(w));
      pointer = pointer + 23'd4;
      kind    = record[55:48];
      if ($isunknown(record)) begin
        fail($sformatf("unknown record at %h", pointer - 4));
        continue;
      end
      if (kind == 8'h0F) begin
        dropped_records++;
        dropped_sum += record[127:112];
        if (record[127:112] == 0)
          fail("records-dropped record with a count of zero");
        continue;
      end
      job = record[95:64];
      records_found++;
      if (job >= events || kind != event_type[job]) begin
        fail($sformatf("record %h does not match an event", record));
        continue;
      end
      if (event_seen[job])
        fail($sformatf("job %0d recorded twice", job));
      event_seen[job] = 1'b1;
      if (record[47:0] != event_cycle[job])
        fail($sformatf("job %0d: cycle %0d, expected %0d", job, record[47:0], event_cycle[job]));
      if ({record[127:96], record[63:56]} != {event_fields[job][63:8], event_fields[job][7:0]})
        fail($sformatf("job %0d: fields %h, expected %h", job, {record[127:96], record[63:56]},
                       event_fields[job]));
      if (job <= last_job[kind])
        fail($sformatf("event type %0d out of order at job %0d", kind, job));
      last_job[kind] = job;
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    for (int i = 0; i < EVENTS_MAX; i++)
      event_seen[i] = 1'b0;
    #101ns;
    rst_core_n = 1'b1;
    rst_sys_n  = 1'b1;
    wait (init_done);

    // Sparse events, drained as they come
    repeat (3000) tap_cycle(4);

    // Dense events with the writer's client refusing in bursts
    refusing = 1'b1;
    repeat (600) tap_cycle(30);
    refusing = 1'b0;
    repeat (3000) tap_cycle(4);

    // Every tap in every cycle while the memory is held, so the FIFO fills
    hog = 1'b1;
    repeat (1500) tap_cycle(100);
    hog = 1'b0;
    repeat (200) tap_cycle(100);

    // Sparse again, so the count is written once there is room
    repeat (4000) tap_cycle(4);
    @(negedge clk_core);
    {grant_valid, complete_valid, retry_valid} = '0;

    // Flush by age
    repeat (3000) @(posedge clk_sys);
    check_records;
    device.final_checks($realtime);

    $display("events %0d, records %0d, dropped %0d in %0d records, write pointer %h, wrapped %b",
             events, records_found, dropped_sum, dropped_records, trace_write_pointer, trace_wrapped);
    $display("FIFO full for %0d core cycles", full_cycles);
    $display("output slots full for %0d refused cycles, %0d records taken from full slots",
             slots_full_refused, slots_full_taken);
    if (slots_full_refused == 0 || slots_full_taken == 0)
      fail("the FIFO's output slots were never full under refusal");
    if (records_found + dropped_sum != events)
      fail($sformatf("%0d records and %0d dropped for %0d events", records_found, dropped_sum, events));
    if (dropped_sum == 0 || full_cycles == 0 || !records_lost)
      fail("the FIFO never filled or no record was dropped");
    if (!trace_wrapped || trace_write_pointer >= START_POINTER)
      fail("the write pointer did not wrap");
    if (record_count != 0)
      fail("records left in the FIFO");

    if (errors == 0 && device.errors == 0)
      $display("PASS trace");
    else
      $display("FAIL trace: %0d testbench and %0d device errors", errors, device.errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL trace: time-out");
    $finish;
  end

endmodule
