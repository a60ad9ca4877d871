// ============================================================================
// tb_hif_tests.svh
// Host interface unit test cases
// ============================================================================

task automatic test_basic();
  byte unsigned job[$];
  logic [31:0] value;
  logic [1:0]  status;

  read_register(REG_SYS_ID, value);
  check(value == SYS_ID_VALUE, "SYS_ID");
  read_register(REG_SYS_MAC_LOW, value);
  check(value == BOARD[31:0], "SYS_MAC low word");
  sys_cycles(3000);
  read_register(REG_SYS_STATUS, value);
  check(value[0] == 1, "link bit from the PHY");
  check(value[3] == 1, "rx running");

  // One job of three chunks
  wait_credit(1, 5000);
  make_job(job, 3000, 1);
  host_job(1, job, 32'hC0DE_0001);
  wait_jobs(1, 20000);
  check_job(0, 32'hC0DE_0001, job);

  // One record back, acknowledged
  push_record(32'hC0DE_0001, 100, 5);
  wait_stream(20000);
  sys_cycles(2000);
  read_register(REG_RING_WRITE, value);
  check(value == expected_stream.size(), $sformatf("RING_WRITE %0d", value));
  read_register(REG_RING_ACK, value);
  check(value == expected_stream.size(), $sformatf("RING_ACK %0d", value));

  // Core registers through the bridge
  write_register(16'h1003, 32'hCAFE_F00D);
  read_register(16'h1003, value);
  check(value == 32'hCAFE_F00D, "core register read back");
  check(core_registers[3] == 32'hCAFE_F00D, "core register written");
  register_access(0, 16'h1020, 0, status, value);
  check(status == STATUS_BAD_ADDRESS, "core BAD_ADDRESS");
  register_access(0, 16'h2000, 0, status, value);
  check(status == STATUS_BAD_ADDRESS, "unmapped BAD_ADDRESS");

  // Trace window
  write_register(REG_TRACE_ADDRESS, 5);
  read_register(REG_TRACE_DATA, value);
  check(value == (32'hA500_0000 ^ 32'h80_0005), $sformatf("trace data %08x", value));
  read_register(REG_TRACE_DATA, value);
  check(value == (32'hA500_0000 ^ 32'h80_0006), "trace address advances");
  read_register(REG_TRACE_WRITE, value);
  check(value == 32'h8001_2340 >> 4 << 4 || value == {1'b1, 8'd0, 23'h01234}, "trace write pointer");

  // A repeated sequence returns the stored response and is not executed
  write_register(16'h1004, 32'h11);
  register_access(1, 16'h1004, 32'h22, status, value, 1);
  check(status == STATUS_OK, "repeated request status");
  check(core_registers[4] == 32'h11, "repeated request executed again");
endtask

task automatic test_bad_fcs();
  byte unsigned job[$], short_payload[$];
  logic [31:0] value;

  wait_credit(1, 5000);
  make_job(job, 4096, 2);
  host_take();
  send_chunk(1, job, 0, 32'hB0);
  send_chunk(1, job, 1, 32'hB0);
  send_chunk(1, job, 2, 32'hB0, 1);
  send_chunk(1, job, 3, 32'hB0);
  host_give();
  sys_cycles(3000);
  check(core_jobs.size() == 0, "job with a bad middle chunk reached the core");
  read_register(REG_DROPPED_FRAMES, value);
  check(value == 1, $sformatf("dropped frames %0d", value));
  read_register(REG_DROPPED_CHUNKS, value);
  check(value == 1, $sformatf("dropped chunks %0d", value));
  check(board_accepted == 0, "last accepted moved");

  // Other drops: EtherType, short header, unknown type, another address
  host_take();
  host_send(TYPE_ACK, 0, 0, 0, 0, no_payload, 0, BOARD, 16'h0800);
  host_send(8'h55, 0, 0, 0, 0, no_payload);
  host_send(TYPE_ACK, 0, 0, 0, 0, no_payload, 0, 48'h02_11_22_33_44_55);
  short_payload.delete();
  for (int i = 0; i < 100; i++) short_payload.push_back(job[i]);
  host_send(TYPE_JOB_CHUNK, 1, {3'd0, 13'd4096}, 1024, 32'hB0, short_payload);
  host_give();
  sys_cycles(500);
  read_register(REG_DROPPED_FRAMES, value);
  check(value == 4, $sformatf("dropped frames after format errors %0d", value));

  host_job(1, job, 32'hB0);
  wait_jobs(1, 20000);
  check_job(0, 32'hB0, job);
  sys_cycles(2000);
  check(board_accepted == 1, "last accepted after resend");
endtask

task automatic test_duplicate();
  byte unsigned job[$], second[$];
  logic [31:0] value;

  wait_credit(2, 5000);
  make_job(job, 2000, 3);
  host_job(1, job, 32'hD1);
  wait_jobs(1, 20000);
  host_job(1, job, 32'hD1);
  sys_cycles(3000);
  check(core_jobs.size() == 1, "duplicate job reached the core");
  read_register(REG_DUPLICATE_CHUNKS, value);
  check(value == 2, $sformatf("duplicate chunks %0d", value));
  check(board_accepted == 1, "last accepted after duplicate");

  // A job beyond the next expected number is dropped
  make_job(second, 500, 4);
  host_job(3, second, 32'hD3);
  sys_cycles(2000);
  read_register(REG_DROPPED_CHUNKS, value);
  check(value == 1, $sformatf("dropped chunks %0d", value));
  host_job(2, second, 32'hD2);
  wait_jobs(2, 20000);
  check_job(0, 32'hD1, job);
  check_job(1, 32'hD2, second);
endtask

task automatic test_restart();
  byte unsigned first[$], second[$];
  logic [31:0] value;

  // Chunk 0 of the next expected job starts it afresh
  wait_credit(2, 5000);
  make_job(first, 4000, 11);
  host_take();
  send_chunk(1, first, 0, 32'h51);
  send_chunk(1, first, 1, 32'h51);
  host_give();
  host_job(1, first, 32'h51);
  wait_jobs(1, 20000);
  check_job(0, 32'h51, first);

  // A duplicate chunk leaves the partial job alone
  make_job(second, 2500, 12);
  host_take();
  send_chunk(2, second, 0, 32'h52);
  send_chunk(1, first, 3, 32'h51);
  send_chunk(2, second, 1, 32'h52);
  send_chunk(2, second, 2, 32'h52);
  host_give();
  wait_jobs(2, 20000);
  check_job(1, 32'h52, second);

  // A damaged chunk 0 overwrote the partial job's first chunk, so the job is dropped
  make_job(first, 3000, 13);
  make_job(second, 3000, 14);
  host_take();
  send_chunk(3, first, 0, 32'h53);
  send_chunk(3, second, 0, 32'h53, 1);
  send_chunk(3, first, 1, 32'h53);
  send_chunk(3, first, 2, 32'h53);
  host_give();
  sys_cycles(2000);
  check(core_jobs.size() == 2, "job completed over a damaged chunk 0");
  host_job(3, first, 32'h53);
  wait_jobs(3, 20000);
  check_job(2, 32'h53, first);
  read_register(REG_DUPLICATE_CHUNKS, value);
  check(value == 1, $sformatf("duplicate chunks %0d", value));
endtask

task automatic test_credit();
  byte unsigned job[$];
  logic [31:0] value;
  logic [15:0] highest = 0;

  // Two buffers give two credits
  core_accepting = 0;
  wait_credit(2, 5000);
  sys_cycles(1000);
  check(board_credit == 2, $sformatf("initial credit %0d", board_credit));
  make_job(job, 1500, 5);
  host_job(1, job, 32'hE1);
  host_job(2, job, 32'hE2);
  host_job(3, job, 32'hE3);
  sys_cycles(2000);
  read_register(REG_JOB_SEQUENCE, value);
  check(value[15:0] == 2, $sformatf("accepted %0d", value[15:0]));
  check(value[31:16] == 2, $sformatf("credit with full buffers %0d", value[31:16]));
  read_register(REG_DROPPED_CHUNKS, value);
  check(value == 2, $sformatf("chunks beyond credit dropped %0d", value));

  // The ring holds three reservations of 4,144 bytes
  core_accepting = 1;
  wait_jobs(2, 20000);
  sys_cycles(2000);
  read_register(REG_JOB_SEQUENCE, value);
  check(value[31:16] == 3, $sformatf("credit limited by ring space %0d", value[31:16]));

  // A record in the ring frees one reservation
  push_record(32'hE1, 64, 1);
  wait_stream(20000);
  sys_cycles(2000);
  read_register(REG_JOB_SEQUENCE, value);
  check(value[31:16] == 4, $sformatf("credit after a record %0d", value[31:16]));
  host_job(3, job, 32'hE3);
  wait_jobs(3, 20000);
  check_job(2, 32'hE3, job);
endtask

task automatic test_replay_gap();
  push_record(32'h61, 1200, 1);
  push_record(32'h62, 1200, 2);
  push_record(32'h63, 1200, 3);
  drop_results = 1;
  wait_stream(100000);
  check(dropped_result_frames == 1, "one result frame lost");
  check(gaps_sent >= 1, "host never saw the gap");
  check(rewinds >= 1, "no replay after GAP");
endtask

task automatic test_replay_timeout();
  logic [31:0] value;
  int start_cycle, cycles = 0;

  write_register(REG_SYS_REPLAY_TIMEOUT, 3000);
  push_record(32'h71, 200, 7);
  drop_results = 1;
  while (dropped_result_frames == 0 && cycles < 20000) begin sys_cycles(10); cycles += 10; end
  check(dropped_result_frames == 1, "result frame not sent");
  check(host_stream.size() == 0, "lost frame seen");
  cycles = 0;
  while (host_stream.size() == 0 && cycles < 20000) begin sys_cycles(10); cycles += 10; end
  check(cycles >= 2000, $sformatf("resent after %0d cycles, before the timeout", cycles));
  wait_stream(20000);
  sys_cycles(2000);
  read_register(REG_RING_ACK, value);
  check(value == expected_stream.size(), "acknowledged after resend");
endtask

task automatic test_abort();
  logic [31:0] value;

  push_record(32'h81, 300, 1, 1);
  push_record(32'h81, 0, 2);
  push_record(32'h82, 40, 3);
  push_record(32'h83, 2000, 4, 1);
  push_record(32'h83, 0, 5);
  wait_stream(50000);
  read_register(REG_RING_WRITE, value);
  check(value == expected_stream.size(), $sformatf("RING_WRITE after aborts %0d", value));
endtask

task automatic test_core_reset();
  byte unsigned job[$];
  logic [31:0] value;
  logic [1:0]  status;
  int          size_before, cycles;

  // Held in reset by CORE_RESET
  wait_credit(2, 5000);
  write_register(REG_SYS_CONTROL, 1);
  sys_cycles(20);
  check(rst_core_n == 0, "CORE_RESET holds the core");
  register_access(0, 16'h1000, 0, status, value);
  check(status == STATUS_DOMAIN_RESET, "core access during CORE_RESET");
  read_register(REG_SYS_STATUS, value);
  check(value[2] == 1, "SYS_STATUS core in reset");

  // A job accepted now waits in its buffer
  make_job(job, 1000, 6);
  host_job(1, job, 32'hF1);
  sys_cycles(2000);
  check(core_jobs.size() == 0, "job passed to a core in reset");

  // The first access after release is served
  write_register(REG_SYS_CONTROL, 0);
  register_access(0, 16'h1001, 0, status, value);
  check(status == STATUS_OK && value == 32'h1001, $sformatf("first access after reset %0d %08x", status, value));
  wait_jobs(1, 20000);
  check_job(0, 32'hF1, job);

  // An access pending across a reset ends with DOMAIN_RESET
  csr_stall = 1;
  register_sequence++;
  register_responses.delete();
  host_take();
  host_send(TYPE_REG_READ, register_sequence, 0, 16'h1002, 0, no_payload);
  host_give();
  sys_cycles(300);
  check(register_responses.size() == 0, "stalled access answered");
  tb_core_reset = 1;
  cycles = 0;
  while (register_responses.size() == 0 && cycles < 5000) begin sys_cycles(1); cycles++; end
  check(register_responses.size() == 1 && register_responses[0].flags[3:2] == STATUS_DOMAIN_RESET,
        "pending access across reset");
  csr_stall = 0;
  tb_core_reset = 0;
  sys_cycles(5);
  read_register(16'h1002, value);
  check(value == 32'h1002, "access after core reset");

  // A record cut by a core reset never reaches the ring
  push_record(32'hF2, 64, 1);
  wait_stream(20000);
  size_before = expected_stream.size();
  push_record(32'hF3, 3000, 2);
  repeat (100) @(posedge clk_core);
  tb_core_reset = 1;
  repeat (10) @(posedge clk_core);
  tb_core_reset = 0;
  while (expected_stream.size() > size_before) void'(expected_stream.pop_back());
  sys_cycles(3000);
  read_register(REG_RING_WRITE, value);
  check(value == size_before, $sformatf("partial record reached the ring %0d %0d", value, size_before));
  push_record(32'hF4, 80, 3);
  wait_stream(20000);
endtask

task automatic test_rx_clock();
  byte unsigned job[$];
  logic [31:0] value;
  int events_before;

  wait_credit(1, 5000);
  make_job(job, 3000, 8);
  auto_ack = 0;
  host_take();
  send_chunk(1, job, 0, 32'h91);
  rx_stop_at = 400;
  send_chunk(1, job, 1, 32'h91);
  host_give();
  check(!rx_running, "receive clock not stopped");

  // Results still leave while RXC is stopped
  events_before = link_event_frames;
  push_record(32'h90, 500, 9);
  wait_stream(20000);
  sys_cycles(500);
  check(dut.logic_block.rx_hold == 1, "rx domain not held in reset");

  // Restart at another phase and frequency
  rgmii_rx_ctl = 0;
  rx_half = 3990;
  #1234;
  rx_running = 1;
  sys_cycles(RELEASE + 500);
  check(link_event_frames > events_before, "no LINK_EVENT after RXC returned");
  auto_ack = 1;
  read_register(REG_SYS_STATUS, value);
  check(value[1] == 1, "RX_CLOCK_LOST not set");
  check(value[3] == 1, "rx not running again");
  read_register(REG_RX_CLOCK_LOSSES, value);
  check(value == 1, $sformatf("rx clock losses %0d", value));
  write_register(REG_SYS_STATUS, 2);
  read_register(REG_SYS_STATUS, value);
  check(value[1] == 0, "RX_CLOCK_LOST not cleared");

  // The partial job was dropped, so the rest of it is out of order
  host_take();
  send_chunk(1, job, 2, 32'h91);
  host_give();
  sys_cycles(1000);
  check(core_jobs.size() == 0, "partial job survived the rx reset");
  host_job(1, job, 32'h91);
  wait_jobs(1, 20000);
  check_job(0, 32'h91, job);
endtask

task automatic test_link();
  int events_before;

  // Link loss and return start a replay and a LINK_EVENT frame
  push_record(32'hA1, 600, 1);
  auto_ack = 0;
  wait_stream(20000);
  events_before = link_event_frames;
  phy_link = 0;
  sys_cycles(6000);
  phy_link = 1;
  sys_cycles(6000);
  check(link_event_frames > events_before, "no LINK_EVENT after link up");
  check(replayed_bytes > 0, "no replay after link up");
  auto_ack = 1;
  wait_stream(20000);
endtask

task automatic test_status_lost();
  int cycles = 0;
  int status_before;

  // Every STATUS frame around link-up is lost, so a later one must follow
  // within the replay timeout or the host never learns its credit
  write_register(REG_SYS_REPLAY_TIMEOUT, 3000);
  drop_status = 1000;
  phy_link = 0;
  sys_cycles(6000);
  phy_link = 1;
  while (dropped_status_frames == 0 && cycles < 40000) begin sys_cycles(10); cycles += 10; end
  check(dropped_status_frames >= 1, "no STATUS frame after link up");
  sys_cycles(500);
  drop_status = 0;
  status_before = status_frames;
  cycles = 0;
  while (status_frames == status_before && cycles < 20000) begin sys_cycles(10); cycles += 10; end
  $display("status_lost: %0d STATUS frames lost, the next one %0d cycles later", dropped_status_frames, cycles);
  check(status_frames > status_before, "no STATUS frame after the lost ones");
  check(cycles <= 6000, $sformatf("next STATUS frame after %0d cycles", cycles));
endtask

task automatic test_line_rate();
  // Results leave back to back with the minimum gap once the ring is ahead
  auto_ack = 1;
  core_accepting = 1;
  for (int i = 0; i < 8; i++) push_record(32'h300 + i, 1400, i);
  wait_stream(200000);
  $display("line rate: %0d full frames, %0d after a 12-byte gap", full_frames, full_frames_at_minimum_gap);
  check(full_frames >= 7, $sformatf("full frames %0d", full_frames));
  check(full_frames_at_minimum_gap >= full_frames - 2,
        $sformatf("%0d of %0d full frames after a 12-byte gap", full_frames_at_minimum_gap, full_frames));
endtask

task automatic test_link_led();
  // The PHY can change just after a read has latched its register, so the
  // bound is the poll interval of 2000 cycles and two reads of 65 bits at
  // 8 cycles a bit
  localparam int BOUND = 2000 + 2 * 65 * 8 + 8;
  int hold[4] = '{3500, 5200, 3300, 4000};
  logic [31:0] value;

  // The link-up output, which drives LED 1 on the board, takes every new
  // PHY link state within one poll and read, and only ever moves to it
  link_watch = 1;
  foreach (hold[i]) begin
    int cycles;
    cycles = 0;
    phy_link = !phy_link;
    while (link_up != phy_link && cycles < BOUND) begin sys_cycles(1); cycles++; end
    $display("link_led: PHY link %0d, link_up after %0d cycles", phy_link, cycles);
    check(link_up == phy_link, $sformatf("link_up %0d after %0d cycles of PHY link %0d", link_up, cycles, phy_link));
    sys_cycles(hold[i] - cycles);
    check(link_up == phy_link, $sformatf("link_up %0d at the end of PHY link %0d", link_up, phy_link));
  end
  link_watch = 0;
  check(link_moves == 4, $sformatf("link_up moved %0d times for 4 PHY changes", link_moves));

  read_register(REG_SYS_STATUS, value);
  check(value[0] == link_up, "SYS_STATUS LINK differs from link_up");
endtask

task automatic test_preamble();
  byte unsigned job[$], broken[$];
  byte unsigned standard[$] = rx_preamble;
  int lengths[3] = '{0, 1, 7};
  logic [31:0] value;
  logic [1:0]  status;

  // A job and a register write after each preamble length, each case on
  // its own so that one lost job does not drop the next
  foreach (lengths[k]) begin
    int jobs_before = core_jobs.size();
    logic [15:0] sequence_number = board_accepted + 1'b1;
    rx_preamble.delete();
    repeat (lengths[k]) rx_preamble.push_back(8'h55);
    wait_credit(sequence_number, 5000);
    make_job(job, 1500 + 700 * k, 20 + k);
    host_job(sequence_number, job, 32'hE000 + k);
    wait_jobs(jobs_before + 1, 20000);
    check_job(jobs_before, 32'hE000 + k, job);
    register_access(1, 16'h1005, 32'h5500 + k, status, value);
    check(status == STATUS_OK && core_registers[5] == 32'h5500 + k,
          $sformatf("register write after %0d preamble bytes", lengths[k]));
  end
  rx_preamble = standard;
  read_register(REG_DROPPED_FRAMES, value);
  check(value == 0, $sformatf("dropped frames %0d", value));

  // A preamble broken by another byte still loses the frame
  broken = '{8'h55, 8'h55, 8'h12};
  host_take();
  rx_preamble = broken;
  register_sequence++;
  host_send(TYPE_REG_WRITE, register_sequence, 0, 16'h1006, 32'h0BAD, no_payload);
  rx_preamble = standard;
  host_give();
  sys_cycles(3000);
  check(core_registers[6] == 32'h1006, "register written by a frame with a broken preamble");
  read_register(REG_DROPPED_FRAMES, value);
  check(value == 0, $sformatf("frame with a broken preamble counted, dropped frames %0d", value));
endtask

task automatic test_trace_read();
  logic [31:0] value, following;

  // One word, a whole aligned burst, a burst across a row and two that
  // wrap at the end of the region
  trace_read(5, 1);
  trace_read(23'h1000, 256);
  trace_read(1536 - 100, 256);
  trace_read(23'h7F_FFEC, 40);
  trace_read(23'h7F_FFFF, 1);

  // A word count of 0 or above 256 drops the frame
  trace_responses.delete();
  host_take();
  trace_send(0, 0);
  trace_send(0, 257);
  host_give();
  sys_cycles(3000);
  check(trace_responses.size() == 0, "TRACE_DATA for a word count of 0 or 257");
  read_register(REG_DROPPED_FRAMES, value);
  check(value == 2, $sformatf("dropped frames %0d after word counts 0 and 257", value));

  // Register reads after it, the trace window among them
  read_register(REG_SYS_ID, value);
  check(value == SYS_ID_VALUE, "SYS_ID after TRACE_READ");
  read_register(REG_TRACE_ADDRESS, value);
  check(value == 0, $sformatf("TRACE_ADDRESS %0d after TRACE_READ", value));
  write_register(REG_TRACE_ADDRESS, 23'h7F_FFFF);
  read_register(REG_TRACE_DATA, value);
  read_register(REG_TRACE_DATA, following);
  check(value == trace_word(24'hFF_FFFF) && following == trace_word(24'h80_0000),
        $sformatf("trace window words %08x %08x at the end of the region", value, following));
endtask

task automatic test_trace_repeat();
  logic [15:0] first_sequence;
  logic [31:0] value;

  // Trace frames share the transmitter with results
  for (int i = 0; i < 6; i++) push_record(32'h400 + i, 900, i);
  trace_read(23'h2000, 256);
  first_sequence = register_sequence;
  wait_stream(100000);
  sys_cycles(500);

  // The repeat is answered from the stored response. A new request sent
  // while that answer is on the line must not write the buffer under it.
  trace_generation = 1;
  trace_responses.delete();
  host_take();
  trace_send(23'h2000, 256, 1);
  while (tx_line.size() < 100) sys_cycles(1);
  trace_send(23'h3000, 256);
  host_give();
  trace_answer(first_sequence, 23'h2000, 256, 0);
  trace_answer(register_sequence, 23'h3000, 256, 1);

  read_register(REG_SYS_ID, value);
  check(value == SYS_ID_VALUE, "SYS_ID after the repeat");
endtask

task automatic test_trace_busy();
  logic [15:0] first_sequence;
  logic [1:0]  status;
  logic [31:0] value;

  // Requests that arrive while a read waits for its words are dropped. The
  // test stops at a wrong answer, because a second read started under the
  // first would then also trip the trace reader's own assertion.
  trace_delay = 3000;
  trace_responses.delete();
  register_responses.delete();
  host_take();
  trace_send(23'h100, 64);
  first_sequence = register_sequence;
  trace_send(23'h900, 1);
  register_sequence++;
  host_send(TYPE_REG_READ, register_sequence, 0, REG_SYS_ID, 0, no_payload);
  host_give();
  sys_cycles(2000);
  check(trace_responses.size() == 0 && register_responses.size() == 0,
        "answer to a request that arrived while a read executed");
  if (errors != 0) return;
  trace_answer(first_sequence, 23'h100, 64);
  trace_delay = 0;

  // The dropped read is executed when the host sends it again
  register_sequence--;
  trace_responses.delete();
  host_take();
  trace_send(23'h900, 1, 1);
  host_give();
  trace_answer(register_sequence, 23'h900, 1);
  register_access(0, REG_SYS_ID, 0, status, value);
  check(status == STATUS_OK && value == SYS_ID_VALUE, "REG_READ after the trace reads");
endtask

task automatic run_test(input string name);
  case (name)
    "basic":          test_basic();
    "bad_fcs":        test_bad_fcs();
    "duplicate":      test_duplicate();
    "credit":         test_credit();
    "restart":        test_restart();
    "replay_gap":     test_replay_gap();
    "replay_timeout": test_replay_timeout();
    "abort":          test_abort();
    "core_reset":     test_core_reset();
    "rx_clock":       test_rx_clock();
    "link":           test_link();
    "line_rate":      test_line_rate();
    "status_lost":    test_status_lost();
    "link_led":       test_link_led();
    "preamble":       test_preamble();
    "trace_read":     test_trace_read();
    "trace_repeat":   test_trace_repeat();
    "trace_busy":     test_trace_busy();
    default: check(0, {"unknown test ", name});
  endcase
endtask
