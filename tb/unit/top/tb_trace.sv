// ============================================================================
// tb_trace.sv
// Trace capture, FIFO and writer against the recorder's rules
// ============================================================================

`timescale 1ns/1ps

module tb_trace;

  localparam int          TRACE_RECORDS = 2048;
  localparam int          REGION_WORDS  = 4 * TRACE_RECORDS;
  localparam logic [31:0] BUILD_ID_LOW  = 32'h5EED_1D01;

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
  // Taps, core boundary and run restart
  // --------------------------------------------------------------------------

  logic        grant_valid = 0, complete_valid = 0, retry_valid = 0;
  logic [3:0]  grant_entry = 0, complete_entry = 0, retry_entry = 0;
  logic [2:0]  grant_engine = 0, complete_engine = 0, retry_engine = 0, retry_target = 0;
  logic [31:0] grant_job_id = 0, complete_job_id = 0, retry_job_id = 0;
  logic [15:0] grant_sequence = 0;
  logic [7:0]  complete_code = 0, retry_code = 0;
  logic        complete_stored = 0, complete_expanded = 0;

  logic        core_reset_n = 1'b0;
  logic        job_valid = 1'b0;
  logic [63:0] job_data = '0;
  logic        csr_request = 1'b0, csr_write = 1'b0;
  logic [7:0]  csr_address = '0;
  logic [31:0] csr_write_data = '0;
  logic        res_valid = 1'b0, res_ready = 1'b0, res_last = 1'b0;

  logic        restart_toggle = 1'b0, restart_waiting = 1'b0, restart_done;
  logic [7:0]  run_number = '0;

  // --------------------------------------------------------------------------
  // Capture, FIFO, writer and SDRAM
  // --------------------------------------------------------------------------

  logic         record_write, record_full, record_empty, record_room, record_valid, record_ready;
  logic         records_lost;
  logic [127:0] record_in, record_out;
  logic [10:0]  record_count;

  trace_capture #(
    .TRACE_RECORDS (TRACE_RECORDS),
    .BUILD_ID_LOW  (BUILD_ID_LOW)
  ) capture (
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
    .core_reset_n            (core_reset_n),
    .job_valid               (job_valid),
    .job_header              (job_data[48:0]),
    .csr_request             (csr_request),
    .csr_write               (csr_write),
    .csr_address             (csr_address),
    .csr_write_data          (csr_write_data),
    .res_valid               (res_valid),
    .res_ready               (res_ready),
    .res_last                (res_last),
    .restart_toggle          (restart_toggle),
    .run_number              (run_number),
    .record_valid            (record_write),
    .record_data             (record_in),
    .record_full             (record_full),
    .record_empty            (record_empty),
    .record_room             (record_room),
    .records_lost            (records_lost)
  );

  trace_fifo fifo (
    .write_clk   (clk_core),
    .write_rst_n (rst_core_n),
    .write_valid (record_write),
    .write_data  (record_in),
    .write_full  (record_full),
    .write_empty (record_empty),
    .write_room  (record_room),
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
  logic             region_full, init_done;

  // The writer's client may refuse commands and words in any cycle, as the
  // chip's client port does when it runs out of credits
  logic refuse = 1'b0;
  logic writer_command_valid, writer_write_valid;

  assign command_valid[2] = writer_command_valid && !refuse;
  assign write_valid[2]   = writer_write_valid && !refuse;

  trace_writer #(.FLUSH_CYCLES(300), .REGION_WORDS(REGION_WORDS)) writer (
    .clk_sys             (clk_sys),
    .rst_sys_n           (rst_sys_n),
    .record_valid        (record_valid),
    .record_data         (record_out),
    .record_ready        (record_ready),
    .record_count        (record_count),
    .restart_waiting     (restart_waiting),
    .restart_done        (restart_done),
    .command_valid       (writer_command_valid),
    .command_ready       (command_ready[2] && !refuse),
    .command_write       (command_write[2]),
    .command_address     (command_address[2]),
    .command_words       (command_words[2]),
    .write_valid         (writer_write_valid),
    .write_ready         (write_ready[2] && !refuse),
    .write_data          (write_data[2]),
    .trace_write_pointer (trace_write_pointer),
    .region_full         (region_full)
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
  // Checks
  // --------------------------------------------------------------------------

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 30)
      $display("CHECK FAILED tb %0t: %s", $realtime, text);
  endtask

  function automatic string show(input logic [127:0] record);
    return $sformatf("%02x@%0d:%h", record[55:48], record[47:0], record[127:56]);
  endfunction

  // ==========================================================================
  // Expected records, made from the bench's own signals by the recorder's
  // rules. Cycle 0 of a window is the only thing taken from the capture.
  // ==========================================================================

  logic [127:0] expected_record [$];
  int           expected_window [$];
  int           window = -1;
  logic [47:0]  bench_cycle = '0;
  logic         last_ready = 1'b0, reset_seen_n = 1'b0, job_seen = 1'b0, csr_seen = 1'b0;
  bit           span_open = 0;
  int           span_count = 0;
  logic [47:0]  span_cycle;
  logic [31:0]  span_ready, span_ends;

  // Span ends met by every other kind in the same cycle, and by one of each
  // in the five cycles before
  int           same_cycle_meets = 0, consecutive_meets = 0;
  logic [47:0]  last_grant = '1, last_complete = '1, last_retry = '1, last_register = '1, last_job = '1;

  task automatic expect_record(input logic [7:0] kind, input logic [47:0] at, input logic [7:0] byte7,
                               input logic [31:0] bytes8, input logic [31:0] bytes12);
    expected_record.push_back({bytes12, bytes8, byte7, kind, at});
    expected_window.push_back(window);
  endtask

  always @(posedge clk_core)
    if (rst_core_n) begin
      logic end_taken;
      end_taken = res_valid && res_ready && res_last;
      if (capture.window_first) begin
        window++;
        bench_cycle = '0;
        expect_record(8'h10, '0, run_number, {30'd0, res_ready, !core_reset_n}, BUILD_ID_LOW);
        last_ready = res_ready;
        span_open  = 0;
      end else begin
        bench_cycle++;
        if (core_reset_n != reset_seen_n)
          expect_record(8'h14, bench_cycle, {7'd0, !core_reset_n}, '0, '0);
        if (job_valid && !job_seen)
          expect_record(8'h11, bench_cycle, '0, job_data[47:16], {16'd0, job_data[48], 2'd0, job_data[12:0]});
        if (csr_request && !csr_seen)
          expect_record(8'h12, bench_cycle, {7'd0, csr_write}, {24'd0, csr_address}, csr_write_data);
        if (grant_valid)
          expect_record(8'h01, bench_cycle, {1'b0, grant_engine, grant_entry}, grant_job_id,
                        {grant_sequence, 16'd0});
        if (complete_valid)
          expect_record(8'h02, bench_cycle, {1'b0, complete_engine, complete_entry}, complete_job_id,
                        {16'd0, 2'd0, complete_expanded, complete_stored, 4'd0, complete_code});
        if (retry_valid)
          expect_record(8'h03, bench_cycle, {1'b0, retry_engine, retry_entry}, retry_job_id,
                        {16'd0, 5'd0, retry_target, retry_code});
        if (!span_open && (res_ready != last_ready || end_taken)) begin
          span_open  = 1;
          span_count = 0;
          span_cycle = bench_cycle;
        end
        if (span_open) begin
          span_ready[span_count] = res_ready;
          span_ends[span_count]  = end_taken;
          span_count++;
          if (span_count == 32) begin
            if (grant_valid && complete_valid && retry_valid && job_valid && !job_seen &&
                csr_request && !csr_seen)
              same_cycle_meets++;
            if (bench_cycle - last_job == 1 && last_job - last_retry == 1 && last_retry - last_complete == 1 &&
                last_complete - last_grant == 1 && last_grant - last_register == 1)
              consecutive_meets++;
            expect_record(8'h13, span_cycle, '0, span_ready, span_ends);
            last_ready = res_ready;
            span_open  = 0;
          end
        end
      end
      if (grant_valid) last_grant = bench_cycle;
      if (complete_valid) last_complete = bench_cycle;
      if (retry_valid) last_retry = bench_cycle;
      if (job_valid && !job_seen) last_job = bench_cycle;
      if (csr_request && !csr_seen) last_register = bench_cycle;
      reset_seen_n = core_reset_n;
      job_seen     = job_valid;
      csr_seen     = csr_request;
    end

  // ==========================================================================
  // Records as the writer puts them into the SDRAM, by window
  // ==========================================================================

  logic [127:0] written_record [$];
  int           written_window [$];
  int           written_address [$];
  int           writer_window = -1;
  int           write_pointer = 0, word_count = 0, next_address = 0, record_address = 0;
  logic [127:0] assembling;

  always @(posedge clk_sys)
    if (rst_sys_n) begin
      if (writer_command_valid && command_ready[2] && !refuse) begin
        write_pointer = command_address[2][22:0];
        if (!command_address[2][23])
          fail($sformatf("trace command outside the trace region: %h", command_address[2]));
        if (write_pointer + command_words[2] > REGION_WORDS)
          fail($sformatf("command of %0d words at %0d passes the end of the region", command_words[2],
                         write_pointer));
      end
      if (writer_write_valid && write_ready[2] && !refuse) begin
        if (word_count == 0) record_address = write_pointer;
        assembling[word_count*32 +: 32] = write_data[2];
        word_count++;
        if (word_count == 4) begin
          word_count = 0;
          if (assembling[55:48] == 8'h10) begin
            writer_window++;
            if (record_address != 0)
              fail($sformatf("window start record written at word %0d", record_address));
            next_address = 0;
          end
          if (record_address != next_address)
            fail($sformatf("record written at word %0d, the window's next word is %0d", record_address,
                           next_address));
          written_record.push_back(assembling);
          written_window.push_back(writer_window);
          written_address.push_back(record_address);
          next_address = record_address + 4;
        end
        write_pointer++;
      end
    end

  // --------------------------------------------------------------------------
  // Window checks
  // --------------------------------------------------------------------------

  // The expected records of one window, each matched to at most one record
  // written. Records are written close to their cycle, so the search starts
  // at the oldest record not yet matched.
  int window_records [8];
  int pool [$];
  bit pool_used [$];
  int pool_first;

  task automatic load_pool(input int w, output int wanted);
    pool.delete();
    pool_used.delete();
    pool_first = 0;
    foreach (expected_record[i])
      if (expected_window[i] == w) begin
        pool.push_back(i);
        pool_used.push_back(0);
      end
    wanted = pool.size();
  endtask

  function automatic bit take_from_pool(input logic [127:0] record);
    for (int j = pool_first; j < pool.size(); j++)
      if (!pool_used[j] && expected_record[pool[j]] === record) begin
        pool_used[j] = 1;
        while (pool_first < pool.size() && pool_used[pool_first]) pool_first++;
        return 1;
      end
    return 0;
  endfunction

  // Every expected record exactly once, and no other
  task automatic check_exact(input int w, input string name);
    int found = 0, wanted, shown = 0;
    load_pool(w, wanted);
    foreach (written_record[i])
      if (written_window[i] == w) begin
        logic [127:0] record;
        record = written_record[i];
        found++;
        if (record[55:48] == 8'h0F)
          fail($sformatf("%s: records dropped, %0d from cycle %0d", name, record[127:112], record[47:0]));
        else if (!take_from_pool(record))
          fail($sformatf("%s: record %s not expected", name, show(record)));
      end
    foreach (pool[j])
      if (!pool_used[j]) begin
        if (shown < 5)
          fail($sformatf("%s: record %s missing", name, show(expected_record[pool[j]])));
        shown++;
      end
    $display("window %0d (%s): %0d records expected, %0d written", w, name, wanted, found);
    window_records[w] = found;
  endtask

  // Records kept up to the window's end, the first dropped event's cycle and
  // the count of what was dropped. With region set, the region must be full
  // and end in the final records-dropped record.
  task automatic check_dropped(input int w, input string name, input bit region);
    int           found = 0, wanted, dropped = 0, drop_records = 0;
    logic [47:0]  first_drop, first_missing;
    bit           have_missing = 0;
    logic [127:0] last_record;
    load_pool(w, wanted);
    foreach (written_record[i])
      if (written_window[i] == w) begin
        logic [127:0] record;
        record      = written_record[i];
        last_record = record;
        if (record[55:48] == 8'h0F) begin
          if (drop_records == 0) first_drop = record[47:0];
          drop_records++;
          dropped += record[127:112];
          if (record[127:112] == 0)
            fail($sformatf("%s: records-dropped record with a count of zero", name));
        end else begin
          found++;
          if (!take_from_pool(record))
            fail($sformatf("%s: record %s not expected", name, show(record)));
        end
      end
    foreach (pool[j])
      if (!pool_used[j]) begin
        logic [127:0] record;
        record = expected_record[pool[j]];
        if (!have_missing || record[47:0] < first_missing) begin
          first_missing = record[47:0];
          have_missing  = 1;
        end
      end
    $display("window %0d (%s): %0d events, %0d records kept, %0d dropped in %0d records, first dropped in cycle %0d, first missing %0d",
             w, name, wanted, found, dropped, drop_records, drop_records ? first_drop : 48'd0,
             have_missing ? first_missing : 48'd0);
    window_records[w] = found + drop_records;
    if (drop_records == 0) begin
      fail($sformatf("%s: no records-dropped record", name));
      return;
    end
    if (!have_missing)
      fail($sformatf("%s: nothing is missing", name));
    else if (first_missing != first_drop)
      fail($sformatf("%s: first records-dropped record names cycle %0d, the first event missing is of cycle %0d",
                     name, first_drop, first_missing));
    if (!region && found + dropped != wanted)
      fail($sformatf("%s: %0d records and %0d dropped for %0d events", name, found, dropped, wanted));
    if (region) begin
      if (found + drop_records != TRACE_RECORDS)
        fail($sformatf("%s: %0d records in a region of %0d", name, found + drop_records, TRACE_RECORDS));
      if (last_record[55:48] != 8'h0F || !last_record[104])
        fail($sformatf("%s: region ends in %s, not a records-dropped record for want of room", name,
                       show(last_record)));
      if (found + dropped > wanted)
        fail($sformatf("%s: %0d records and %0d dropped for %0d events", name, found, dropped, wanted));
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  localparam int QUIET = 0, SPARSE = 1, STRESS = 2, VIOLATE = 3;

  int mode = QUIET;
  int since_grant = 1000, since_retry = 1000, since_job = 1000, since_csr = 1000, since_reset = 1000;
  int since_burst = 1000;
  int job_left = 0, csr_left = 0, burst_left = 0, reset_hold = 0;
  int next_id = 1;
  bit core_pulses = 0;

  function automatic bit chance(input int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  task automatic start_grant();
    grant_valid    = 1;
    grant_entry    = $urandom;
    grant_engine   = $urandom_range(5, 0);
    grant_job_id   = next_id++;
    grant_sequence = $urandom;
    since_grant    = 0;
  endtask

  task automatic start_completion();
    complete_valid    = 1;
    complete_entry    = $urandom;
    complete_engine   = $urandom_range(5, 0);
    complete_job_id   = next_id++;
    complete_code     = $urandom;
    complete_stored   = $urandom;
    complete_expanded = $urandom;
  endtask

  task automatic start_retry();
    retry_valid  = 1;
    retry_entry  = $urandom;
    retry_engine = $urandom_range(5, 0);
    retry_job_id = next_id++;
    retry_code   = $urandom;
    retry_target = $urandom_range(5, 0);
    since_retry  = 0;
  endtask

  // A job of one data word is the shortest, with job_valid high for 2 cycles
  task automatic start_job(input int words);
    job_valid = 1;
    job_data  = {15'd0, 1'($urandom), 32'(next_id++), 3'd0, 13'($urandom_range(8 * words, 8 * words - 7))};
    job_left  = words;
    since_job = 0;
  endtask

  task automatic start_register();
    csr_request    = 1;
    csr_write      = $urandom;
    csr_address    = $urandom;
    csr_write_data = $urandom;
    csr_left       = 1;
    since_csr      = 0;
  endtask

  // The result port: res_ready in runs, record ends while it is high
  task automatic result_port(input int toggle_percent);
    if (chance(toggle_percent)) res_ready = !res_ready;
    res_valid = chance(60);
    res_last  = res_valid && chance(20);
  endtask

  always @(negedge clk_core) begin
    grant_valid    = 0;
    complete_valid = 0;
    retry_valid    = 0;
    since_grant++;
    since_retry++;
    since_job++;
    since_csr++;
    since_reset++;
    since_burst++;

    if (job_left > 0) begin
      job_left--;
      job_data = {$urandom, $urandom};
    end else
      job_valid = 0;
    if (csr_left > 0)
      csr_left--;
    else
      csr_request = 0;

    case (mode)
      // Grants and retries no closer than the RTL allows them, since a
      // window of sparse events must keep every record
      SPARSE: begin
        if (since_grant >= 23 && chance(3)) start_grant();
        if (chance(3)) start_completion();
        if (since_retry >= 4 && chance(2)) start_retry();
        if (!job_valid && since_job > 8 && chance(3)) start_job($urandom_range(3, 1));
        if (!csr_request && since_csr > 12 && chance(3)) start_register();
        result_port(4);
      end

      // Every kind at the shortest spacing of the specification's holding
      // places section, completions in bursts of 16
      STRESS: begin
        if (since_grant >= 23) start_grant();
        if (burst_left == 0 && since_burst >= 48) burst_left = 16;
        if (burst_left > 0) begin
          start_completion();
          burst_left--;
          if (burst_left == 0) since_burst = 0;
        end
        if (since_retry >= 4) start_retry();
        if (!job_valid && since_job >= 6) start_job(1);
        if (!csr_request && since_csr >= 10) start_register();
        result_port(25);
      end

      // Grants and completions in every cycle, which no core gives
      VIOLATE: begin
        start_grant();
        start_completion();
        if (chance(10)) start_retry();
        result_port(10);
      end

      default: begin
        res_valid = 0;
        res_last  = 0;
      end
    endcase

    // A core reset alone now and then, at least 10 cycles from the last
    if (core_pulses && since_reset >= 10 && chance(mode == STRESS ? 20 : 1)) begin
      core_reset_n = !core_reset_n;
      since_reset  = 0;
    end
  end

  // Directed coincidences of design review finding 21: a register request,
  // a grant, a completion, a retry and a one-word job in the cycle of a span
  // end, then one of each in consecutive cycles ending in a span end
  task automatic coincidence(input bit spread);
    int saved;
    saved = mode;
    mode  = QUIET;
    repeat (40) @(negedge clk_core);
    #1 res_ready = !res_ready;
    // the span opens in the next cycle and ends 31 cycles later
    repeat (spread ? 26 : 31) @(negedge clk_core);
    #1;
    if (!spread) begin
      start_register();
      start_grant();
      start_completion();
      start_retry();
      start_job(1);
    end else begin
      start_register();
      @(negedge clk_core); #1 start_grant();
      @(negedge clk_core); #1 start_completion();
      @(negedge clk_core); #1 start_retry();
      @(negedge clk_core); #1 start_job(1);
    end
    repeat (40) @(negedge clk_core);
    mode = saved;
  endtask

  // The sys registers' part of a run restart, and the core reset request
  // through the chip's synchronizer and hold flop
  task automatic run_restart();
    int waited = 0;
    mode = QUIET;
    core_pulses = 0;
    repeat (40) @(negedge clk_core);
    if (!core_reset_n) begin
      core_reset_n = 1;
      repeat (12) @(negedge clk_core);
    end
    @(posedge clk_sys);
    run_number      <= run_number + 1'b1;
    restart_waiting <= 1'b1;
    @(posedge clk_sys);
    restart_toggle <= !restart_toggle;
    repeat (3) @(posedge clk_core);
    @(negedge clk_core);
    core_reset_n = 0;
    while (!restart_done && waited < 20000) begin
      @(posedge clk_sys);
      waited++;
    end
    if (!restart_done) fail("no restart_done from the writer");
    restart_waiting <= 1'b0;
    repeat (4) @(posedge clk_core);
    @(negedge clk_core);
    core_reset_n = 1;
    repeat (8) @(negedge clk_core);
  endtask

  // --------------------------------------------------------------------------
  // FIFO output slots full while the writer is refused, and records taken
  // from full slots
  // --------------------------------------------------------------------------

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

  int room_drops = 0;

  always @(posedge clk_core)
    if (rst_core_n && !record_room && capture.lost != 0)
      room_drops++;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  bit   full_seen = 0;
  int   region_full_seen = 0;

  always @(posedge clk_sys)
    if (region_full) region_full_seen++;

  initial begin
    #101ns;
    rst_core_n = 1'b1;
    rst_sys_n  = 1'b1;
    wait (init_done);

    // Window 0: every kind sparse, the writer refused in bursts, cores reset
    // alone, then a restart with records still in the FIFO
    repeat (20) @(negedge clk_core);
    core_reset_n = 1;
    core_pulses  = 1;
    mode = SPARSE;
    repeat (2000) @(negedge clk_core);
    refusing = 1'b1;
    repeat (1500) @(negedge clk_core);
    refusing = 1'b0;
    repeat (500) @(negedge clk_core);
    hog = 1'b1;
    repeat (300) @(negedge clk_core);
    fork
      run_restart();
      begin
        repeat (600) @(negedge clk_core);
        if (record_count < 20) fail($sformatf("%0d records in the FIFO at the restart", record_count));
        hog = 1'b0;
      end
    join

    // Window 1: the coincidences, then every kind at its shortest spacing
    repeat (50) @(negedge clk_core);
    coincidence(0);
    coincidence(1);
    coincidence(0);
    core_pulses = 1;
    mode = STRESS;
    repeat (1500) @(negedge clk_core);
    run_restart();

    // Window 2: spacings that no core gives, then the SDRAM held so that the
    // FIFO runs short of room
    mode = VIOLATE;
    repeat (60) @(negedge clk_core);
    mode = SPARSE;
    repeat (200) @(negedge clk_core);
    hog = 1'b1;
    mode = STRESS;
    repeat (2500) @(negedge clk_core);
    mode = SPARSE;
    hog = 1'b0;
    repeat (400) @(negedge clk_core);
    run_restart();

    // Window 3: more records than the region holds
    core_pulses = 1;
    mode = SPARSE;
    for (int n = 0; n < 40000 && !region_full; n++) @(negedge clk_core);
    repeat (400) @(negedge clk_core);
    full_seen = region_full;
    run_restart();

    // Window 4: a short run, left in the SDRAM
    mode = SPARSE;
    repeat (600) @(negedge clk_core);
    mode = QUIET;
    repeat (3000) @(posedge clk_sys);

    check_exact(0, "sparse, restart with records in the FIFO");
    check_exact(1, "coincidences and shortest spacings");
    check_dropped(2, "holding places full and FIFO short of room", 0);
    check_dropped(3, "region filled", 1);
    check_exact(4, "after a full region");

    // The last window as the device holds it
    foreach (written_record[i])
      if (written_window[i] == 4) begin
        logic [127:0] stored;
        for (int k = 0; k < 4; k++) begin
          logic [23:0] address;
          address = {1'b1, 23'(written_address[i] + k)};
          stored[k*32 +: 32] = device.memory[{address[23], address[16:11], address[10:9], address[8:0]}];
        end
        if (stored !== written_record[i])
          fail($sformatf("device word %0d holds %h, the writer wrote %h", written_address[i], stored,
                         written_record[i]));
      end
    device.final_checks($realtime);

    $display("windows %0d, restarts with run numbers to %0d, write pointer %0d, REGION_FULL %b (seen %0b)",
             writer_window + 1, run_number, trace_write_pointer, region_full, full_seen);
    $display("output slots full for %0d refused cycles, %0d records taken from full slots; %0d cycles of drops for FIFO room",
             slots_full_refused, slots_full_taken, room_drops);
    $display("span ends met by every kind in one cycle %0d times, in consecutive cycles %0d times",
             same_cycle_meets, consecutive_meets);
    if (same_cycle_meets == 0 || consecutive_meets == 0)
      fail("the coincidences were not made");
    if (writer_window != 4) fail($sformatf("%0d window start records written, expected 5", writer_window + 1));
    if (!full_seen) fail("REGION_FULL not set by the full region");
    if (region_full) fail("REGION_FULL still set after the restart");
    if (trace_write_pointer != 23'(4 * window_records[4]))
      fail($sformatf("write pointer %0d for %0d records", trace_write_pointer, window_records[4]));
    if (slots_full_refused == 0 || slots_full_taken == 0)
      fail("the FIFO's output slots were never full under refusal");
    if (room_drops == 0)
      fail("the FIFO never ran short of room");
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
