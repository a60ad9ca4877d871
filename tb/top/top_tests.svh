// ============================================================================
// top_tests.svh
// Chip tests run through the PHY, SDRAM and host models
// ============================================================================

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic expect_equal(input string what, input logic [31:0] value, input logic [31:0] expected);
    if (value !== expected) fail("TEST", $sformatf("%s is %08x, expected %08x", what, value, expected));
  endtask

  task automatic wait_link_events(input int count, input int limit_us);
    realtime start;
    start = $realtime;
    while (link_events < count && $realtime - start < real'(limit_us) * 1.0e6) #10000;
    if (link_events < count)
      fail("TEST", $sformatf("no LINK_EVENT within %0d us", limit_us));
  endtask

  // The RTL key the bench was built with; +plant_build_id expects another
  logic [63:0] build_id_expected = BUILD_ID;

  task automatic bring_up();
    logic [31:0] value;
    button_n = 0;
    #2_000_000;
    button_n = 1;
    wait_link_events(link_events + 1, 2_000);
    register_read(SYS_ID, value);
    expect_equal("SYS_ID", value, 32'h5456_0100);
    register_read(CORE_ID, value);
    expect_equal("CORE_ID", value, 32'h5456_0001);
    register_read(BUILD_ID_LOW, value);
    expect_equal("BUILD_ID_LOW", value, build_id_expected[31:0]);
    register_read(BUILD_ID_HIGH, value);
    expect_equal("BUILD_ID_HIGH", value, build_id_expected[63:32]);
  endtask

  task automatic expect_counter(input string name, input int address, input int low, input int high);
    logic [31:0] value;
    register_read(address, value);
    if (int'(value) < low || int'(value) > high)
      fail("TEST", $sformatf("%s is %0d, expected %0d to %0d", name, value, low, high));
  endtask

  // One register request under a given sequence number, and the response
  // it must get
  task automatic numbered_request(input string what, input bit write, input int number, input int address,
                                  input logic [31:0] data, input int response_address,
                                  input logic [31:0] response_data);
    int          answered, status;
    logic [31:0] value;
    register_request(write, number, address, data, answered, value, status);
    $display("[%0t] %s under sequence %0d: status %0d, address %04x, data %08x", $time, what, number, status,
             answered, value);
    if (status != STATUS_OK || answered != response_address || value !== response_data)
      fail("TEST", $sformatf("%s answered status %0d, address %04x, data %08x, expected status 0, address %04x, data %08x",
                             what, status, answered, value, response_address, response_data));
  endtask

  // Every job without a record so far may have been lost to a reset
  task automatic jobs_may_be_lost();
    for (int s = 1; s <= jobs_total; s++)
      if (tb_job_records(job_id[s]) == 0) tb_job_expect(job_id[s], EXPECT_OPTIONAL);
  endtask

  task automatic wait_job_accepted(input int total, input int limit_us);
    realtime start;
    start = $realtime;
    while (accepted_total() < total && $realtime - start < real'(limit_us) * 1.0e6) #10000;
    if (accepted_total() < total)
      fail("TEST", $sformatf("job %0d not accepted within %0d us", total, limit_us));
  endtask

  // Register reads back to back on the line until one is answered. Returns
  // the line start of the answered request and of the first request, both
  // from the call.
  task automatic first_answer(input int address, output real answer_ns, output real first_ns);
    byte unsigned none[$];
    realtime      start, sent [int];
    start = $realtime;
    first_ns = -1;
    responses.delete();
    for (int n = 0; n < 400 && responses.size() == 0; n++) begin
      reg_sequence = wrap16(reg_sequence + 1);
      send_frame(8'h02, reg_sequence, 0, address, 0, none);
      while (!(phy.frames_queued == 1 && phy.in_frame)) #100;
      sent[reg_sequence] = phy.frame_start;
      if (first_ns < 0) first_ns = (phy.frame_start - start) / 1000.0;
      while (phy.frames_queued != 0) #100;
    end
    #20_000_000;
    if (responses.size() == 0 || !sent.exists(responses[0])) begin
      fail("TEST", "no register read answered");
      answer_ns = -1;
    end else
      answer_ns = (sent[responses[0]] - start) / 1000.0;
  endtask

  // The first request that starts after a reset ends must be answered, and
  // none that started before it
  task automatic check_first_answer(input string reset_name, input real answer_ns, input real first_ns,
                                    input real release_ns);
    real latest;
    latest = (first_ns > release_ns ? first_ns : release_ns) + 1500.0;
    $display("[%0t] after the %s: first request on the line at %0.0f ns, first answered at %0.0f ns, reception resumes at about %0.0f ns",
             $time, reset_name, first_ns, answer_ns, release_ns);
    if (answer_ns < release_ns - 300.0 || answer_ns > latest)
      fail("TEST", $sformatf("first answered request after the %s started at %0.0f ns, expected %0.0f to %0.0f ns",
                             reset_name, answer_ns, release_ns - 300.0, latest));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // A few short jobs of every class
  task automatic test_smoke();
    bring_up();
    void'(add_job(100, 0));
    void'(add_job(300, 1));
    void'(add_job(64, 2));
    void'(add_job(1500, 0));
    void'(add_job(17, 1));
    void'(add_job(700, 2));
    wait_records(3_000);
    expect_counter("JOB_SEQUENCE last accepted", JOB_SEQUENCE, 6 + 65536 * 6, 6 + 65536 * 8);
    expect_counter("DROPPED_FRAMES", DROPPED_FRAMES, 0, 0);
  endtask

  // The smoke jobs framed as zlib, beside raw jobs, one-byte jobs of both
  // formats and random jobs that zlib stores
  localparam int ZLIB_SMOKE_TYPES [4] = '{1, 2, 4, 5};

  task automatic test_zlib_smoke();
    bring_up();
    void'(add_job(100, 0, EXPECT_MODEL, -1, 1));
    void'(add_job(300, 1, EXPECT_MODEL, -1, 1));
    void'(add_job(64, 2, EXPECT_MODEL, -1, 1));
    void'(add_job(1500, 0, EXPECT_MODEL, -1, 0));
    void'(add_job(1, 1, EXPECT_MODEL, -1, 1));
    void'(add_job(700, 2, EXPECT_MODEL, -1, 1));
    void'(add_job(1, 0, EXPECT_MODEL, -1, 0));
    void'(add_job(17, 1, EXPECT_MODEL, -1, 1));
    wait_records(3_000);
    expect_counter("DROPPED_FRAMES", DROPPED_FRAMES, 0, 0);

    // Every record is the model's, so this only shows what the jobs gave
    foreach (ZLIB_SMOKE_TYPES[i])
      if (tb_records_of_type(ZLIB_SMOKE_TYPES[i]) == 0)
        fail("TEST", $sformatf("no record of type %02x", 8'(ZLIB_SMOKE_TYPES[i])));
    $display("[%0t] record types 01 %0d, 02 %0d, 03 %0d, 04 %0d, 05 %0d", $time, tb_records_of_type(1),
             tb_records_of_type(2), tb_records_of_type(3), tb_records_of_type(4), tb_records_of_type(5));
  endtask

  // Raw and zlib jobs of every class, short and long, sent in turn
  task automatic test_zlib_mix();
    bring_up();
    for (int n = 0; n < 36; n++) begin
      int length;
      length = n % 4 == 0 ? 4096 : n % 4 == 1 ? 1 + $urandom_range(63) : 64 + $urandom_range(2000);
      void'(add_job(length, n % 3, EXPECT_MODEL, -1, n % 2 == 0 || n % 5 == 0));
    end
    wait_records(8_000);
    expect_counter("DROPPED_FRAMES", DROPPED_FRAMES, 0, 0);
  endtask

  // Short frames, host stalls, a bad FCS in a middle chunk, a duplicate job
  // and a fast-drifting receive clock
  task automatic test_short();
    int duplicate;
    phy.drift_step = 40.0;
    phy.drift_ns   = 500;
    bring_up();

    for (int n = 0; n < 24; n++) void'(add_job(1 + $urandom_range(59), n % 3));
    fork
      repeat (20) begin
        #($urandom_range(30_000_000));
        host_paused = 1;
        #($urandom_range(15_000_000));
        host_paused = 0;
      end
    join_none
    resend_timeout_ns = 150_000;
    void'(add_job(2500, 0, EXPECT_MODEL, 1));
    for (int n = 0; n < 8; n++) void'(add_job(1 + $urandom_range(200), n % 3));
    duplicate = jobs_total;
    wait_records(6_000);
    host_paused = 0;

    // The last job again, with its own number number
    send_job_frames(duplicate, -1);
    #100_000_000;
    expect_counter("DUPLICATE_CHUNKS", DUPLICATE_CHUNKS, 1, 1);
    expect_counter("DROPPED_FRAMES", DROPPED_FRAMES, 1, 1);
    expect_counter("DROPPED_CHUNKS", DROPPED_CHUNKS, 1, 2);
    if (job_resends == 0) fail("TEST", "the job with a bad chunk was never resent");
  endtask

  // Core reset bit in mid-traffic, a core access straight after it
  task automatic test_core_reset();
    logic [31:0] value;
    logic [31:0] ignored;
    int          status;
    real         answer_ns, first_ns;

    bring_up();
    for (int n = 0; n < 8; n++) void'(add_job(4096, n % 3));
    wait_job_accepted(4, 1_000);

    // Reset with records on their way to the host and jobs in the core
    while (result_bytes == 0 && $realtime < 2.0e9) #1000_000;
    if (plant_core_reset == "late")
      while (tb_records_checked() < accepted_total() && $realtime < 2.0e9) #1000_000;
    if (result_bytes == 0 || tb_records_checked() >= accepted_total())
      fail("TEST", $sformatf("%0d result bytes at the host and %0d of %0d records before the reset", result_bytes,
                             tb_records_checked(), accepted_total()));
    register_write(SYS_CONTROL, 1);
    register_read(SYS_STATUS, value);
    if (!value[2]) fail("TEST", "CORE_IN_RESET low with CORE_RESET set");
    register_access(0, CORE_ID, 0, ignored, status);
    if (status != STATUS_DOMAIN_RESET)
      fail("TEST", $sformatf("core read in reset answered status %0d", status));
    #3_000_000;
    jobs_may_be_lost();

    // Release, and core reads back to back from the response to the write
    host_paused = 1;
    while (phy.frames_queued != 0) #1000;
    register_write(SYS_CONTROL, 0);
    first_answer(CORE_ID, answer_ns, first_ns);
    host_paused = 0;
    check_first_answer("core reset", answer_ns, first_ns, 0.0);
    register_read(CORE_ID, value);
    expect_equal("CORE_ID after the reset", value, 32'h5456_0001);

    // A job held in the job buffer through the reset enters the core once
    // the job handshake has started again
    $display("[%0t] after the core reset: job offered in the first cycle %0d, first word taken in cycle %0d", $time,
             offered_first, first_take);
    if (core_releases != 2) fail("TEST", $sformatf("%0d core reset releases seen", core_releases));
    if (first_take < 0) fail("TEST", "no job word taken in the first 64 core cycles after the reset");

    for (int n = 0; n < 6; n++) void'(add_job(200 + 500 * n, n % 3));
    wait_records(6_000);
  endtask

  // RXC stopped in mid-frame and restarted at another phase and frequency
  task automatic test_rx_reset();
    logic [31:0] value;
    real         answer_ns, first_ns;

    bring_up();
    resend_timeout_ns = 150_000;
    for (int n = 0; n < 6; n++) void'(add_job(3000, n % 3));

    // Stop while the last queued chunk is on the line, with the host held so
    // that the line is idle when RXC returns
    wait_job_accepted(2, 1_000);
    host_paused = 1;
    while (!(phy.frames_queued == 1 && phy.in_frame && phy.frame_bytes > 200)) #1000;
    phy.stop_clock(5_000, -phy.ppm / 2.0 + 37.0, 3_100);
    if (phy.frames_cut != 1) fail("TEST", "the clock stop did not cut a frame");

    // Requests back to back from the restart: those that start before the rx
    // reset ends are lost, and the first one after it must be answered
    first_answer(SYS_ID, answer_ns, first_ns);
    host_paused = 0;
    check_first_answer("rx reset", answer_ns, first_ns, (1024 + 4) * 8.0);

    wait_link_events(2, 500);
    register_read(SYS_STATUS, value);
    if (!value[1]) fail("TEST", "RX_CLOCK_LOST not set");
    if (!value[3]) fail("TEST", "RX_RUNNING not set");
    expect_counter("RX_CLOCK_LOSSES", RX_CLOCK_LOSSES, 1, 1);
    register_write(SYS_STATUS, 2);
    register_read(SYS_STATUS, value);
    if (value[1]) fail("TEST", "RX_CLOCK_LOST not cleared");
    wait_records(6_000);
  endtask

  // Board button in mid-traffic; the board starts again from nothing
  task automatic test_full_reset();
    real answer_ns, first_ns;
    bring_up();
    for (int n = 0; n < 6; n++) void'(add_job(2000, n % 3));
    wait_job_accepted(3, 1_000);
    #20_000_000;

    host_paused = 1;
    button_n = 0;
    phy.drop_queued();
    #1_000_000;
    jobs_may_be_lost();
    host_reset_state();
    button_n = 1;
    host_paused = 0;
    // The chip reset holds 16 reference cycles after the button, and the rx
    // domain starts after 1024 sys cycles of RXC
    first_answer(SYS_ID, answer_ns, first_ns);
    check_first_answer("full reset", answer_ns, first_ns, 16 * 40.0 + (1024 + 4) * 8.0);
    wait_link_events(link_events + 1, 2_000);

    for (int n = 0; n < 5; n++) void'(add_job(300 + 700 * n, n % 3));
    wait_records(6_000);
    expect_counter("DROPPED_FRAMES", DROPPED_FRAMES, 0, 0);
  endtask

  // One lost RESULT_DATA frame: a GAP restart while others follow, then a
  // replay timeout when the lost frame is the last one
  task automatic test_lost_result();
    realtime start;
    bring_up();
    register_write(SYS_REPLAY_TIMEOUT, 20_000);

    drop_result_frames = 1;
    for (int n = 0; n < 6; n++) void'(add_job(3000, n % 2));
    wait_records(4_000);
    if (results_dropped != 1) fail("TEST", "no result frame was dropped");
    if (gaps_sent == 0) fail("TEST", "no GAP sent after the lost frame");

    ack_interval_ns = 1_000_000_000;
    start = $realtime;
    drop_result_frames = 1;
    void'(add_job(200, 0));
    wait_records(2_000);
    if (results_dropped != 2) fail("TEST", "the last result frame was not dropped");
    if ($realtime - start < 160.0e6)
      fail("TEST", $sformatf("last record resent after %0.0f ns, before the replay timeout", ($realtime - start) / 1000.0));
  endtask

  // A stored record aborted by a staging parity fault after it started
  task automatic test_parity_abort();
    logic [31:0] value;
    bring_up();
    void'(add_job(300, 0));
    wait_records(2_000);
    register_write(CORE_FAULT_ARM, 32'h4);
    void'(add_job(4096, 2, EXPECT_PARITY));
    wait_records(2_000);
    register_read(CORE_FAULT_ARM, value);
    expect_equal("FAULT_ARM after the fault", value, 0);
    if (aborted_records != 1)
      fail("TEST", $sformatf("%0d aborted records on the result port", aborted_records));
    else if (aborted_words <= 4)
      fail("TEST", $sformatf("record aborted after %0d words, before its payload", aborted_words));
    for (int n = 0; n < 3; n++) void'(add_job(1000, n));
    wait_records(2_000);
  endtask

  // The link is lost with jobs in flight until the small ring is full
  task automatic test_ring_full();
    logic [31:0] value;
    ring_bytes_limit = RING_BYTES;
    bring_up();
    for (int n = 0; n < 10; n++) void'(add_job(4096, 2));
    wait_job_accepted(3, 1_000);

    phy.link_up = 0;
    #400_000_000;
    phy.link_up = 1;
    wait_records(8_000);
    if (link_events < 3) fail("TEST", "no LINK_EVENT after the link returned");
    if (phy.frames_lost == 0) fail("TEST", "no frame was lost while the link was down");
    register_read(RING_WRITE, value);
    if (value != expected_offset)
      fail("TEST", $sformatf("RING_WRITE %0d after every record reached the host at %0d", value, expected_offset));
  endtask

  // ==========================================================================
  // Trace
  // ==========================================================================

  // Words of the trace region from word first on, count of them, through
  // the register window
  task automatic read_trace_words(input int first, input int count, output logic [127:0] records[$]);
    logic [31:0] words[$];
    logic [31:0] value;
    records.delete();
    register_write(TRACE_ADDRESS, first);
    for (int i = 0; i < count; i++) begin
      register_read(TRACE_DATA, value);
      words.push_back(value);
    end
    for (int r = 0; r + 3 < words.size(); r += 4)
      records.push_back({words[r + 3], words[r + 2], words[r + 1], words[r]});
  endtask

  // The trace tests compare with the boundary records, which the bench builds
  // from the RTL's own signals and so not on the netlist
`ifndef NETLIST

  // The current window, once every record of it is written: the traffic
  // has stopped, a span has ended and the writer has flushed by age
  task automatic read_window(output logic [127:0] records[$], output int expected_count);
    logic [31:0] pointer;
    #60_000_000;
    expected_count = boundary_record.size();
    register_read(TRACE_WRITE, pointer);
    if (pointer[31]) fail("TEST", "REGION_FULL set");
    if (pointer[22:0] % 4 != 0 || pointer[22:0] == 0)
      fail("TEST", $sformatf("trace write pointer %0d", pointer[22:0]));
    read_trace_words(0, pointer[22:0] > 16384 ? 16384 : int'(pointer[22:0]), records);
  endtask

  function automatic string show_record(input logic [127:0] record);
    return $sformatf("%02x@%0d:%h", record[55:48], record[47:0], record[127:56]);
  endfunction

  // Every record the recorder's rules give for window w from the core's
  // boundary, among the first expected_count, exactly once, and no other
  function automatic void check_window(input int w, input logic [127:0] records[$], input int expected_count,
                                       input logic [7:0] run);
    int pool [string];
    int wanted = 0, shown = 0;
    int kinds [int];
    for (int i = 0; i < expected_count; i++)
      if (boundary_window[i] == w) begin
        pool[show_record(boundary_record[i])]++;
        wanted++;
      end
    if (records.size() == 0 || records[0][55:48] != 8'h10)
      fail("TRACE", "the trace does not begin with a window start record");
    else begin
      if (records[0][63:56] != run) fail("TRACE", $sformatf("window start of run %0d, expected %0d", records[0][63:56], run));
      if (records[0][65:64] != 2'b01) fail("TRACE", $sformatf("window start with core reset and res_ready %b", records[0][65:64]));
      if (records[0][127:96] != build_id_expected[31:0])
        fail("TRACE", $sformatf("window start with BUILD_ID %08x, expected %08x", records[0][127:96],
                                build_id_expected[31:0]));
    end
    foreach (records[i]) begin
      string key;
      key = show_record(records[i]);
      kinds[int'(records[i][55:48])]++;
      if (records[i][55:48] == 8'h0F)
        fail("TRACE", $sformatf("records dropped: %0d from cycle %0d", records[i][127:112], records[i][47:0]));
      else if (!pool.exists(key) || pool[key] == 0)
        fail("TRACE", $sformatf("record %s not given by the core boundary", key));
      else
        pool[key]--;
    end
    foreach (pool[key])
      if (pool[key] != 0) begin
        if (shown < 8) fail("TRACE", $sformatf("record %s of the core boundary missing", key));
        shown++;
      end
    $display("[%0t] window %0d: %0d records, %0d expected; window start %0d, core reset %0d, job %0d, register %0d, result port %0d, grant %0d, completion %0d, retry %0d",
             $time, w, records.size(), wanted, kinds[16], kinds[20], kinds[17], kinds[18], kinds[19], kinds[1],
             kinds[2], kinds[3]);
  endfunction

  // Trace of a retried job read back through the register window
  import "DPI-C" function int tb_job_engine(input int id);
  import "DPI-C" function int tb_job_entry(input int id);

  task automatic test_trace();
    logic [31:0]  value;
    logic [127:0] records[$];
    int           retried, grants, retries, completions, jobs, registers, expected_count;

    bring_up();
    void'(add_job(1200, 0));
    wait_records(2_000);
    register_write(CORE_FAULT_ARM, 32'h20);
    retried = add_job(2000, 0, EXPECT_RETRY);
    void'(add_job(500, 1, EXPECT_MODEL, -1, 1));
    wait_records(2_000);
    register_read(CORE_FAULT_ARM, value);
    expect_equal("FAULT_ARM after the fault", value, 0);

    read_window(records, expected_count);
    check_window(0, records, expected_count, 8'd0);

    grants = 0;
    retries = 0;
    completions = 0;
    jobs = 0;
    registers = 0;
    foreach (records[r]) begin
      logic [127:0] record;
      logic [7:0]   event_type, where, code, detail;
      logic [31:0]  id;
      record     = records[r];
      event_type = record[55:48];
      where      = record[63:56];
      id         = record[95:64];
      code       = record[103:96];
      detail     = record[111:104];
      case (event_type)
        8'h01: grants += id == retried;
        8'h02: begin
          completions++;
          if (tb_job_records(int'(id)) == 1 &&
              (int'(where[7:4]) != tb_job_engine(int'(id)) || int'(where[3:0]) != tb_job_entry(int'(id))))
            fail("TEST", $sformatf("completion of job %08x on engine %0d entry %0d, record names %0d and %0d",
                                   id, where[7:4], where[3:0], tb_job_engine(int'(id)), tb_job_entry(int'(id))));
          if (id == retried && code != 0) fail("TEST", $sformatf("retried job completes with code %02x", code));
        end
        8'h03: begin
          retries++;
          if (id != retried) fail("TEST", $sformatf("retry of job %08x", id));
          if (code != 8'h10) fail("TEST", $sformatf("retry code %02x", code));
          if (int'(detail[3:0]) != tb_job_engine(retried))
            fail("TEST", $sformatf("retry engine %0d, record names %0d", detail[3:0], tb_job_engine(retried)));
          if (where[7:4] == detail[3:0]) fail("TEST", "retry on the engine that failed");
        end
        8'h11: begin
          jobs++;
          if (tb_job_records(int'(id)) != 1) fail("TEST", $sformatf("job record for job %08x", id));
        end
        8'h12: registers++;
        default: ;
      endcase
    end
    if (grants != 2) fail("TEST", $sformatf("%0d grants of the retried job", grants));
    if (retries != 1) fail("TEST", $sformatf("%0d retry events", retries));
    if (completions != 3) fail("TEST", $sformatf("%0d completion events for 3 jobs", completions));
    if (jobs != 3) fail("TEST", $sformatf("%0d job records for 3 jobs", jobs));
    if (registers != 3) fail("TEST", $sformatf("%0d register records, expected CORE_ID and FAULT_ARM twice", registers));
  endtask

  // Two logged runs on one power-up, each from a run restart: the core is
  // held in reset, the new window starts at word 0 with its run number, and
  // the old window ends with the core reset record
  task automatic run_restart(input int run);
    logic [31:0] value;
    realtime     start;
    register_write(SYS_CONTROL, 2);
    start = $realtime;
    do begin
      register_read(SYS_CONTROL, value);
    end while (value[1] && $realtime - start < 200.0e6);
    if (value[1]) fail("TEST", "RUN_RESTART still set after 200 us");
    if (value[0]) fail("TEST", "CORE_RESET set by a run restart");
    register_read(SYS_RUN, value);
    expect_equal("SYS_RUN", value, run);
    register_read(TRACE_WRITE, value);
    if (value[31]) fail("TEST", "REGION_FULL set after a run restart");
    jobs_may_be_lost();
  endtask

  task automatic test_run_restart();
    logic [31:0]  value, old_end;
    logic [127:0] records[$], tail[$];
    int           expected_count, first_job;
    bit           asserted;

    // Run 0 from the chip reset, longer than run 1 so that its end stays
    bring_up();
    for (int n = 0; n < 8; n++) void'(add_job(300 + 400 * n, n % 3, EXPECT_MODEL, -1, n % 2));
    wait_records(4_000);
    read_window(records, expected_count);
    check_window(0, records, expected_count, 8'd0);
    register_read(TRACE_WRITE, old_end);

    // Run 1
    run_restart(1);
    first_job = jobs_total + 1;
    register_read(CORE_ID, value);
    expect_equal("CORE_ID after the run restart", value, 32'h5456_0001);
    for (int n = 0; n < 3; n++) void'(add_job(100 + 700 * n, n % 3, EXPECT_MODEL, -1, n == 1));
    wait_records(4_000);
    read_window(records, expected_count);
    check_window(1, records, expected_count, 8'd1);
    if (records.size() > 1 && (records[1][55:48] != 8'h14 || records[1][56]))
      fail("TEST", $sformatf("record 1 of run 1 is %s, not the core reset release", show_record(records[1])));
    foreach (records[r])
      if (records[r][55:48] == 8'h11 && int'(records[r][95:64]) < job_id[first_job])
        fail("TEST", $sformatf("run 1 holds job %08x of run 0", records[r][95:64]));

    // The end of run 0 is still in the region beyond run 1's records, and
    // holds the core reset of the restart
    if (records.size() * 4 >= int'(old_end[22:0]))
      fail("TEST", "run 1 is longer than run 0");
    read_trace_words(int'(old_end[22:0]), 32, tail);
    asserted = 0;
    foreach (tail[r])
      if (tail[r][55:48] == 8'h14 && tail[r][56]) asserted = 1;
    if (!asserted) fail("TEST", "no core reset record at the end of run 0");

    // Run 2 straight after
    run_restart(2);
    void'(add_job(64, 1));
    wait_records(2_000);
    read_window(records, expected_count);
    check_window(2, records, expected_count, 8'd2);
  endtask

  // RUN_RESTART repeated under the last executed number after the restart
  // has ended, while jobs of the new run are in flight. The repeat must get
  // the stored response and leave the core, SYS_RUN and the window alone.
  task automatic test_repeat_restart();
    logic [31:0]  value;
    logic [127:0] records[$];
    int           expected_count, number, first_job, home, in_flight;
    realtime      start;

    bring_up();
    for (int n = 0; n < 3; n++) void'(add_job(300 + 400 * n, n % 3));
    wait_records(3_000);

    // Run 1, then its jobs
    number = wrap16(reg_sequence + 1);
    reg_sequence = number;
    numbered_request("REG_WRITE SYS_CONTROL RUN_RESTART", 1, number, SYS_CONTROL, 2, SYS_CONTROL, 0);
    first_job = jobs_total + 1;
    for (int n = 0; n < 6; n++) void'(add_job(4096, n % 3));

    // A record of run 1 shows that the restart has ended. No other register
    // request may come between, or the number would no longer be the last.
    start = $realtime;
    while (tb_job_records(job_id[first_job]) == 0 && $realtime - start < 2.0e9) #1000;
    home = 0;
    for (int s = first_job; s <= jobs_total; s++) home += tb_job_records(job_id[s]) != 0;
    in_flight = accepted_total() - (first_job - 1) - home;
    $display("[%0t] repeat with %0d records of run 1 home and %0d of its jobs accepted without one", $time, home,
             in_flight);
    if (home == 0) fail("TEST", "no record of run 1 before the repeat");
    if (in_flight == 0) fail("TEST", "no job of run 1 in flight at the repeat");
    numbered_request("repeated REG_WRITE SYS_CONTROL RUN_RESTART", 1, number, SYS_CONTROL, 2, SYS_CONTROL, 0);
    wait_records(3_000);

    register_read(SYS_CONTROL, value);
    expect_equal("SYS_CONTROL after the repeat", value, 0);
    register_read(SYS_RUN, value);
    expect_equal("SYS_RUN after a repeated run restart", value, 1);
    if (core_releases != 2)
      fail("TEST", $sformatf("%0d core reset releases, expected 2 from the chip reset and one run restart",
                             core_releases));

    // Window 1 is whole from word 0, and no other has started
    read_window(records, expected_count);
    check_window(1, records, expected_count, 8'd1);
    if (boundary_windows != 2)
      fail("TEST", $sformatf("%0d trace windows started, expected 2", boundary_windows));
    if (records.size() > 1 && (records[1][55:48] != 8'h14 || records[1][56]))
      fail("TEST", $sformatf("record 1 of run 1 is %s, not the core reset release", show_record(records[1])));

    // A restart under a new number runs
    run_restart(2);
    void'(add_job(64, 1));
    wait_records(2_000);
    read_window(records, expected_count);
    check_window(2, records, expected_count, 8'd2);
  endtask

  // The trace read back in TRACE_READ bursts and through the register
  // window, word for word, and both against the SDRAM model. The second
  // part reads on past TRACE_WRITE and across a row, where the words are
  // whatever the SDRAM model holds.
  function automatic logic [31:0] trace_model_word(input int word);
    logic [23:0] address;
    address = 24'h80_0000 | 24'(word);
    return sdram.read_word(address[10:9], address[23:11], address[8:0]);
  endfunction

  task automatic compare_trace(input string how, input int first, input logic [31:0] words[$]);
    int wrong = 0;
    foreach (words[i])
      if (words[i] !== trace_model_word(first + i)) begin
        if (wrong < 4)
          fail("TEST", $sformatf("%s word %0d is %08x, the SDRAM holds %08x", how, first + i, words[i],
                                 trace_model_word(first + i)));
        wrong++;
      end
    if (wrong > 0) fail("TEST", $sformatf("%s: %0d of %0d words differ from the SDRAM", how, wrong, words.size()));
  endtask

  task automatic test_trace_read();
    logic [31:0] pointer, value;
    logic [31:0] burst[$], part[$], window[$];
    real         round_trip_ns, window_ns;
    int          length, events, completions, jobs, differ;

    bring_up();
    for (int n = 0; n < 8; n++) void'(add_job(100 + 300 * n, n % 3));
    wait_records(4_000);
    #40_000_000;

    // The written trace, by bursts of up to 256 words and word by word
    register_read(TRACE_WRITE, pointer);
    length = int'(pointer[22:0]);
    for (int first = 0; first < length; first += 256) begin
      trace_read(first, length - first < 256 ? length - first : 256, part, round_trip_ns);
      foreach (part[i]) burst.push_back(part[i]);
    end
    register_write(TRACE_ADDRESS, 0);
    for (int i = 0; i < length; i++) begin
      register_read(TRACE_DATA, value);
      window.push_back(value);
    end
    if (burst != window)
      fail("TEST", $sformatf("%0d words by TRACE_READ and %0d through the window differ", burst.size(),
                             window.size()));
    compare_trace("TRACE_READ", 0, burst);

    // The written trace holds records of known kinds only, no drop among
    // them, and a completion and a job record for each of the eight jobs
    events = 0;
    completions = 0;
    jobs = 0;
    for (int r = 0; r + 3 < burst.size(); r += 4) begin
      logic [7:0] event_type;
      event_type = burst[r + 1][23:16];
      events += event_type inside {8'h01, 8'h02, 8'h03, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14};
      completions += event_type == 8'h02;
      jobs += event_type == 8'h11;
    end
    if (events != length / 4 || completions != 8 || jobs != 8)
      fail("TEST", $sformatf("%0d records of known kinds, %0d completions and %0d jobs in %0d words", events,
                             completions, jobs, length));

    // 256 words across the row at word 512, and the same words at its ends
    // through the window
    trace_read(512 - 100, 256, part, round_trip_ns);
    compare_trace("TRACE_READ across a row", 412, part);
    register_write(TRACE_ADDRESS, 496);
    differ = 0;
    for (int i = 0; i < 32; i++) begin
      register_read(TRACE_DATA, value);
      differ += 84 + i < part.size() && value !== part[84 + i];
    end
    if (differ != 0)
      fail("TEST", $sformatf("%0d of words 496 to 527 by TRACE_READ and through the window differ", differ));

    // Requests on an idle line, timed from the request's first byte to the
    // answer's last
    host_paused = 1;
    #2_000_000;
    trace_read(0, 256, part, round_trip_ns);
    compare_trace("TRACE_READ on an idle line", 0, part);
    #2_000_000;
    register_read(TRACE_DATA, value);
    window_ns = ($realtime - phy.frame_start) / 1000.0;
    host_paused = 0;
    $display("[%0t] trace_read: %0d words written; round trips of %0.0f ns for 256 words by TRACE_READ and %0.0f ns for one through the window",
             $time, length, round_trip_ns, window_ns);
  endtask
`endif

  // The link drops while the last chunk of a job is on the line. The host
  // resends only on the LINK_EVENT after link-up, because its resend timeout
  // is set beyond the test.
  task automatic test_link_loss();
    int          target, accepted_at_loss, link_events_at_loss;
    logic [31:0] value;
    bring_up();
    resend_timeout_ns = 1_000_000_000;

    for (int n = 0; n < 5; n++) void'(add_job(4096, n % 3));
    target = 3;
    pause_after_job = target;
    wait (host_paused);
    while (!(phy.frames_queued == 1 && phy.in_frame && phy.frame_bytes > 200)) #1000;
    accepted_at_loss = accepted_total();
    link_events_at_loss = link_events;
    if (accepted_at_loss >= target)
      fail("TEST", $sformatf("job %0d accepted before its last chunk ended", target));

    // RXC stops for less than the receive monitor's limit, so the frame is
    // cut without an rx reset
    phy.link_up = 0;
    phy.stop_clock(100, phy.ppm, 0);
    if (phy.frames_cut != 1) fail("TEST", "the link loss did not cut the last chunk");
    #120_000_000;
    phy.link_up = 1;
    wait_link_events(link_events_at_loss + 1, 200);
    host_paused = 0;
    pause_after_job = 0;
    wait_records(4_000);
    if (link_resends == 0) fail("TEST", "no resend after link-up");
    if (tb_job_records(job_id[target]) != 1)
      fail("TEST", $sformatf("job %0d has %0d records", target, tb_job_records(job_id[target])));
    $display("[%0t] link loss with job %0d of %0d accepted, %0d resends after link-up", $time,
             accepted_at_loss, target, link_resends);
    expect_counter("JOB_SEQUENCE last accepted", JOB_SEQUENCE, 5 + 65536 * 5, 5 + 65536 * 7);
    expect_counter("DUPLICATE_CHUNKS", DUPLICATE_CHUNKS, 0, 0);
    expect_counter("DROPPED_FRAMES", DROPPED_FRAMES, 1, 1);
    register_read(SYS_STATUS, value);
    if (!value[0]) fail("TEST", "LINK low after the link returned");
    if (value[1]) fail("TEST", "RX_CLOCK_LOST set by a stop shorter than the monitor's limit");
  endtask

  // Random 4096-byte jobs back to back at line rate, each returned as a
  // 4,136-byte stored record. Acknowledgements ride in the chunks.
  task automatic test_line_rate(input int jobs, input bit zlib = 0);
    realtime chunk_end [int];
    realtime record_at [int];
    int      record_order [$];
    realtime sample_time [$];
    longint  sample_bytes [$];
    int      frames, warmup, window_jobs;
    longint  backlog, backlog_most, backlog_first, backlog_last, committed;
    int      quarter, sample;
    real     window_us, job_rate, result_rate, dry_limit, latency, latency_most;
    int      record_bytes;

    // A zlib stored record of a 4096-byte job is 4144 bytes, a raw one 4136
    record_bytes = zlib ? 4144 : 4136;
    bring_up();
    for (int n = 0; n < jobs; n++) begin
      int id;
      id = add_job(4096, 2, EXPECT_MODEL, -1, zlib);
      if (tb_job_record_bytes(id) != record_bytes)
        fail("TEST", $sformatf("job %0d would not be stored in %0d bytes", n + 1, record_bytes));
    end
    ack_interval_ns = 1_000_000_000;
    credit_monitor = 1;

    // Chunk ends on the line, and record arrivals at the host
    frames = phy.frames_sent;
    for (int tick = 0; record_at.num() < jobs && $realtime < real'(limit_us) * 1.0e6 - 1.0e6; tick++) begin
      if (phy.frames_sent != frames) begin
        frames = phy.frames_sent;
        chunk_end[chunk_end.num()] = $realtime;
      end
      if (tick % 20 == 0) begin
        sample_time.push_back($realtime);
        sample_bytes.push_back(result_bytes);
        for (int s = 1; s <= jobs; s++)
          if (!record_at.exists(s) && tb_job_records(job_id[s]) != 0) begin
            record_at[s] = $realtime;
            record_order.push_back(job_id[s]);
          end
      end
      #50_000;
    end
    credit_monitor = 0;
    if (record_at.num() < jobs) begin
      fail("TEST", $sformatf("%0d of %0d records arrived", record_at.num(), jobs));
      return;
    end
    if (job_resends != 0 || chunk_end.num() != 4 * jobs)
      fail("TEST", $sformatf("%0d frames on the line for %0d jobs, %0d resends", chunk_end.num(), jobs, job_resends));

    // Records reach the host in the order their outcomes were fixed
    if (record_order.size() != completion_order.size())
      fail("TEST", $sformatf("%0d records, %0d completions traced", record_order.size(), completion_order.size()));
    else
      foreach (record_order[i])
        if (record_order[i] != completion_order[i])
          fail("TEST", $sformatf("record %0d is of job %08x, completion %0d of job %08x", i, record_order[i], i,
                                 completion_order[i]));

    // Rates over the jobs after the warm-up
    warmup      = 4;
    window_jobs = jobs - warmup;
    window_us   = (chunk_end[4 * jobs - 1] - chunk_end[4 * warmup - 1]) / 1.0e6;
    job_rate    = real'(window_jobs) * 4096.0 / window_us;
    result_rate = real'(window_jobs) * real'(record_bytes) /
                  ((record_at[record_order[jobs - 1] - job_id[1] + 1] -
                    record_at[record_order[warmup - 1] - job_id[1] + 1]) / 1.0e6);

    // Result bytes in the ring and not yet at the host when each record
    // leaves the core
    committed = 0;
    backlog_most = 0;
    latency_most = 0;
    quarter = (jobs - warmup) / 4;
    backlog_first = 0;
    backlog_last = 0;
    sample = 0;
    for (int k = 0; k < jobs; k++) begin
      int s;
      committed += record_bytes;
      s = record_order[k] - job_id[1] + 1;
      latency = (record_at[s] - record_left[record_order[k]]) / 1.0e6;
      if (latency > latency_most) latency_most = latency;
      while (sample + 1 < sample_time.size() && sample_time[sample + 1] <= record_left[record_order[k]]) sample++;
      backlog = committed - sample_bytes[sample];
      if (backlog > backlog_most) backlog_most = backlog;
      if (k >= warmup && k < warmup + quarter) backlog_first += backlog;
      if (k >= jobs - quarter) backlog_last += backlog;
    end
    backlog_first /= quarter;
    backlog_last /= quarter;

    $display("[%0t] line rate: %0d jobs after %0d in %0.1f us, jobs %0.2f MB/s, results %0.2f MB/s", $time,
             window_jobs, warmup, window_us, job_rate, result_rate);
    $display("[%0t] line rate: credit dry %0.2f us in %0d periods, longest %0.2f us; result backlog %0d bytes in the first quarter, %0d in the last, at most %0d; record to host at most %0.1f us",
             $time, credit_dry_total / 1.0e6, credit_dry_periods, credit_dry_longest / 1.0e6, backlog_first,
             backlog_last, backlog_most, latency_most);

    // The job direction carries 118.74 MB/s at line rate against the 118
    // MB/s required, so at most 0.62% of the line time may wait for a credit
    dry_limit = window_us * (1.0 - 118.0 / 118.74);
    if (job_rate < 118.0) fail("TEST", $sformatf("jobs at %0.2f MB/s, below 118 MB/s", job_rate));
    if (credit_dry_total / 1.0e6 > dry_limit)
      fail("TEST", $sformatf("line waited %0.2f us for credit, limit %0.2f us", credit_dry_total / 1.0e6, dry_limit));

    // A result direction that falls behind the records grows its backlog
    // without bound and in the end holds the credit back
    if (backlog_last - backlog_first > record_bytes)
      fail("TEST", $sformatf("result backlog grew from %0d to %0d bytes", backlog_first, backlog_last));
  endtask

  // The chunks of job 2 overtake those of job 1, as a reordering link would
  // deliver them. Job 2 is beyond the next expected number and is dropped,
  // job 1 is accepted alone, and job 2 comes in again from the host.
  task automatic test_job_overtake();
    bring_up();
    host_paused = 1;
    void'(add_job(1500, 0));
    void'(add_job(2000, 1));
    void'(add_job(700, 2));
    void'(add_job(3000, 0));
    while (credit_total() < 2) #10000;

    for (int k = 0; k < 2; k++) send_job_chunk(2, k);
    for (int k = 0; k < 2; k++) send_job_chunk(1, k);
    wait_job_accepted(1, 200);
    #40_000_000;
    if (accepted_total() != 1)
      fail("TEST", $sformatf("last accepted job %0d after job 2 overtook job 1, expected 1", accepted_total()));
    expect_counter("DROPPED_CHUNKS", DROPPED_CHUNKS, 2, 2);

    send_pointer = 2;
    host_paused = 0;
    wait_records(3_000);
    expect_counter("JOB_SEQUENCE last accepted", JOB_SEQUENCE, 4 + 65536 * 4, 4 + 65536 * 6);
    expect_counter("DUPLICATE_CHUNKS", DUPLICATE_CHUNKS, 0, 0);
    expect_counter("DROPPED_CHUNKS", DROPPED_CHUNKS, 2, 2);
  endtask

  // RESULT_DATA frames overtaken by the next one three times. The host sees
  // each late frame's successor first, discards it and sets GAP, and the
  // board sends again from the oldest unacknowledged byte.
  task automatic test_result_overtake();
    bring_up();
    register_write(SYS_REPLAY_TIMEOUT, 20_000);
    overtake_results = 3;
    for (int n = 0; n < 6; n++) void'(add_job(1000 + 500 * n, n % 3));
    wait_records(4_000);
    if (results_overtaken != 3)
      fail("TEST", $sformatf("%0d RESULT_DATA frames overtaken, expected 3", results_overtaken));
    if (gaps_sent == 0) fail("TEST", "no GAP sent after an overtaken frame");
  endtask

  // An earlier acknowledgement arrives after a later one. The board must
  // keep its acknowledged offset, because the bytes between were freed and
  // may hold newer records.
  task automatic test_stale_ack();
    logic [31:0] value, stale;
    bring_up();
    for (int n = 0; n < 5; n++) void'(add_job(1200 + 600 * n, n % 3));
    wait_records(3_000);
    host_paused = 1;
    ack_interval_ns = 1_000_000_000;
    send_ack();
    #2_000_000;
    register_read(RING_ACK, value);
    expect_equal("RING_ACK with every record home", value, expected_offset);
    if (acks_sent.size() < 3) begin
      fail("TEST", $sformatf("%0d acknowledgement offsets sent", acks_sent.size()));
      return;
    end
    stale = acks_sent[acks_sent.size() / 2];
    if (stale == 0 || stale >= expected_offset)
      fail("TEST", $sformatf("stale acknowledgement %0d against %0d", stale, expected_offset));

    // The request that reads the offset back carries the stale value too
    ack_override = stale;
    send_ack();
    #2_000_000;
    register_read(RING_ACK, value);
    ack_override = -1;
    $display("[%0t] stale acknowledgement %0d after %0d: RING_ACK %0d", $time, stale, expected_offset, value);
    expect_equal("RING_ACK after a stale acknowledgement", value, expected_offset);

    host_paused = 0;
    ack_interval_ns = 20_000;
    for (int n = 0; n < 3; n++) void'(add_job(4096, n));
    wait_records(3_000);
    send_ack();
    #2_000_000;
    register_read(RING_ACK, value);
    expect_equal("RING_ACK at the end", value, expected_offset);
  endtask

  // Every ACK is lost until the records are home, so only the job chunks
  // carried acknowledgements. The board then sends the unacknowledged bytes
  // again after each replay timeout, and once ACKs pass again the host's
  // answer to a duplicate must end the repeats.
  task automatic test_lost_ack();
    int frames_at_home, frames_settled;
    bring_up();
    register_write(SYS_REPLAY_TIMEOUT, 20_000);
    drop_acks = 1_000_000;
    for (int n = 0; n < 4; n++) void'(add_job(1500 + 700 * n, n % 3));
    wait_records(3_000);
    frames_at_home = result_frames;
    #400_000_000;
    drop_acks = 0;
    if (acks_dropped == 0) fail("TEST", "no ACK was lost");
    if (result_frames == frames_at_home) fail("TEST", "no RESULT_DATA frame sent again after the records were home");

    #500_000_000;
    frames_settled = result_frames;
    #500_000_000;
    $display("[%0t] lost ACKs %0d; RESULT_DATA frames %0d when the records were home, %0d 0.9 ms later, %0d 1.4 ms later",
             $time, acks_dropped, frames_at_home, frames_settled, result_frames);
    if (result_frames != frames_settled)
      fail("TEST", $sformatf("%0d RESULT_DATA frames sent again in the last 0.5 ms", result_frames - frames_settled));
  endtask

  // Register requests repeated under the last executed number, as a host
  // sends them when a response is lost. Each repeat must get the stored
  // response and must not be executed, also when it is a write repeating a
  // read's number. A REG_WRITE response carries the value before the write.
  task automatic test_repeat_write();
    logic [31:0] value;
    int          number;
    bring_up();

    // A write repeated with other data
    number = wrap16(reg_sequence + 1);
    reg_sequence = number;
    numbered_request("REG_WRITE SYS_REPLAY_TIMEOUT 333333", 1, number, SYS_REPLAY_TIMEOUT, 333_333,
                     SYS_REPLAY_TIMEOUT, 125_000);
    numbered_request("repeated REG_WRITE SYS_REPLAY_TIMEOUT 444444", 1, number, SYS_REPLAY_TIMEOUT, 444_444,
                     SYS_REPLAY_TIMEOUT, 125_000);
    register_read(SYS_REPLAY_TIMEOUT, value);
    expect_equal("SYS_REPLAY_TIMEOUT after a repeated write", value, 333_333);

    // A write under the number of the read before it
    number = wrap16(reg_sequence + 1);
    reg_sequence = wrap16(number + 1);
    numbered_request("REG_WRITE SYS_REPLAY_TIMEOUT 111111", 1, number, SYS_REPLAY_TIMEOUT, 111_111,
                     SYS_REPLAY_TIMEOUT, 333_333);
    numbered_request("REG_READ SYS_ID", 0, reg_sequence, SYS_ID, 0, SYS_ID, 32'h5456_0100);
    numbered_request("REG_WRITE SYS_REPLAY_TIMEOUT 222222 as a repeat", 1, reg_sequence, SYS_REPLAY_TIMEOUT,
                     222_222, SYS_ID, 32'h5456_0100);
    register_read(SYS_REPLAY_TIMEOUT, value);
    expect_equal("SYS_REPLAY_TIMEOUT after a write repeating a read", value, 111_111);
  endtask

  // RXC lost for 300 us, 12.5 replay timeouts of 3,000 sys cycles, while
  // 30 random 4 KB jobs run at line rate and the host answers every
  // RESULT_DATA frame at once. The host keeps taking what the board sends,
  // so when RXC returns it holds bytes beyond the last acknowledgement that
  // reached the board, and its acknowledgement of them must free the ring.
  localparam int ACK_RESTART_TIMEOUT = 3_000;
  localparam int ACK_RESTART_JOBS    = 30;
  localparam int ACK_RESTART_STOP_NS = 300_000;

  // In one replay timeout (3,000 byte times) the board starts at most two
  // RESULT_DATA frames of 1,538 byte times, so the case needs the host to
  // hold more than their 2,968 stream bytes beyond the acknowledgement.
  localparam int ACK_RESTART_REACH   = 2 * 1484;

  // Bound from the first job to the last record: the line time of the jobs
  // (120 chunks of 1,078 byte times, 1,035 us), of the two credited jobs
  // that the stop can lose and the host sends again (69 us) and of an ACK
  // of 84 byte times for each of about 85 RESULT_DATA frames (57 us), the
  // stop (300 us), the rx release (8 us) and the longest record to host
  // time of line_rate (101 us) add up to 1,570 us, and about a quarter is
  // added
  localparam int ACK_RESTART_LIMIT_US = 2_000;

  task automatic test_ack_after_restart();
    realtime     start;
    logic [31:0] acknowledged, held, ring_ack, ring_send, ring_write, sequence_value;
    int          records_at_stop, events_at_stop, missing;

    bring_up();
    register_write(SYS_REPLAY_TIMEOUT, ACK_RESTART_TIMEOUT);
    resend_timeout_ns = 1_000_000_000;
    ack_at_once       = 1;
    phy.stop_loses    = 1;
    start = $realtime;
    for (int n = 0; n < ACK_RESTART_JOBS; n++) void'(add_job(4096, 2));

    // The stop comes 2 us after an acknowledgement that moves the offset
    // reaches the board while a RESULT_DATA frame is 250 to 1,000 bytes into
    // the line, so that the acknowledgement has passed the receive side and
    // no other follows it. The board then starts a third frame before its
    // first replay timeout, which the host takes, and every later restart
    // resends only the first two.
    while (tb_records_checked() < 6 && $realtime - start < 1.0e9) #1000;
    acknowledged = phy.delivered_ack;
    while (!(phy.delivered_ack != acknowledged && phy.tx_active && phy.tx_bytes.size() >= 250 &&
             phy.tx_bytes.size() <= 1000 && phy.tx_bytes[22] == 8'h81) && $realtime - start < 1.2e9) begin
      acknowledged = phy.delivered_ack;
      #8000;
    end
    if ($realtime - start >= 1.2e9) begin
      fail("TEST", $sformatf("%0d records home and no acknowledgement with a RESULT_DATA frame under way within 1,200 us",
                             tb_records_checked()));
      return;
    end
    #2_000_000;
    records_at_stop = tb_records_checked();
    events_at_stop  = link_events;
    fork
      phy.stop_clock(ACK_RESTART_STOP_NS, phy.ppm, 0);
    join_none
    wait (!phy.clock_running);
    acknowledged = phy.delivered_ack;
    wait (phy.clock_running);
    held = expected_offset;

    // Jobs sent before RXC returned may have been lost, and the host sends
    // them again on the LINK_EVENT
    link_up_at = $realtime;
    $display("[%0t] RXC stopped with %0d records home and acknowledgement %0d delivered; back after %0d us with the host at %0d, %0d bytes beyond it",
             $time, records_at_stop, acknowledged, ACK_RESTART_STOP_NS / 1000, held, held - acknowledged);
    if (held - acknowledged <= ACK_RESTART_REACH)
      fail("TEST", $sformatf("host holds %0d bytes beyond its last delivered acknowledgement when RXC returns, the case needs more than %0d",
                             held - acknowledged, ACK_RESTART_REACH));
    #20_000_000;
    register_read(RING_ACK, ring_ack);
    $display("[%0t] RING_ACK %0d after RXC returned, host at %0d", $time, ring_ack, expected_offset);

    // Every record within the bound
    forever begin
      missing = jobs_owed();
      if (missing == 0 || $realtime - start > real'(ACK_RESTART_LIMIT_US) * 1.0e6) break;
      #10_000_000;
    end
    register_read(RING_ACK, ring_ack);
    register_read(RING_SEND, ring_send);
    register_read(RING_WRITE, ring_write);
    register_read(JOB_SEQUENCE, sequence_value);
    $display("[%0t] %0d of %0d records home %0.1f us after the first job; RING_ACK %0d, RING_SEND %0d, RING_WRITE %0d, last accepted %0d, credit limit %0d, host at %0d",
             $time, ACK_RESTART_JOBS - missing, ACK_RESTART_JOBS, ($realtime - start) / 1.0e6, ring_ack, ring_send,
             ring_write, sequence_value[15:0], sequence_value[31:16], expected_offset);
    if (missing != 0)
      fail("TEST", $sformatf("%0d of %0d records at the host within %0d us, RING_ACK %0d with the host at %0d",
                             ACK_RESTART_JOBS - missing, ACK_RESTART_JOBS, ACK_RESTART_LIMIT_US, ring_ack,
                             expected_offset));

    // The last acknowledgement frees the whole ring
    send_ack();
    #2_000_000;
    register_read(RING_ACK, ring_ack);
    register_read(RING_WRITE, ring_write);
    expect_equal("RING_ACK at the end", ring_ack, ring_write);
    expect_equal("RING_WRITE at the end", ring_write, expected_offset);
    if (link_events <= events_at_stop) fail("TEST", "no LINK_EVENT after RXC returned");
    expect_counter("RX_CLOCK_LOSSES", RX_CLOCK_LOSSES, 1, 1);
  endtask

  // ==========================================================================
  // SDRAM read after write
  // ==========================================================================

  // Every READ that follows a WRITE, by region: the least spacing in clocks
  // and how often the controller's shortest (a READ to an open row, taken in
  // the cycle after the WRITE's last word) was seen. Trace rows have the top
  // row bit set.
  localparam int SDRAM_SHORTEST_READ = 4;

  int ring_after_ring_least = -1, ring_after_trace_least = -1;
  int ring_after_ring_shortest = 0, ring_after_trace_shortest = 0;

  always @(sdram.reads_after_write)
    if (!sdram.read_row[12]) begin
      if (sdram.write_row[12]) begin
        if (ring_after_trace_least < 0 || sdram.write_to_read < ring_after_trace_least)
          ring_after_trace_least = sdram.write_to_read;
        if (sdram.write_to_read == SDRAM_SHORTEST_READ) ring_after_trace_shortest++;
      end else begin
        if (ring_after_ring_least < 0 || sdram.write_to_read < ring_after_ring_least)
          ring_after_ring_least = sdram.write_to_read;
        if (sdram.write_to_read == SDRAM_SHORTEST_READ) ring_after_ring_shortest++;
      end
    end

  // The ring reader fetches a record as soon as its last word is written,
  // so a ring READ follows the ring WRITE that ends each record at the
  // controller's shortest spacing. Short jobs between the stored records
  // add trace records. A ring READ right after a trace WRITE is reported
  // but not required, because it comes only by chance.
  task automatic test_sdram_turnaround();
    bring_up();
    for (int n = 0; n < 10; n++) begin
      void'(add_job(4096, 2));
      for (int k = 0; k < 4; k++) void'(add_job(1 + $urandom_range(30), k % 3));
    end
    wait_records(3_000);
    $display("[%0t] ring READ after a ring WRITE at %0d clocks at least (%0d at %0d), after a trace WRITE at %0d (%0d at %0d); DQ idle %0.1f ns at least before read data",
             $time, ring_after_ring_least, ring_after_ring_shortest, SDRAM_SHORTEST_READ, ring_after_trace_least,
             ring_after_trace_shortest, SDRAM_SHORTEST_READ, sdram.read_gap / 1000.0);
    if (ring_after_ring_least != SDRAM_SHORTEST_READ)
      fail("TEST", $sformatf("ring READ at %0d clocks at least after a ring WRITE, the shortest is %0d",
                             ring_after_ring_least, SDRAM_SHORTEST_READ));
    if (sdram.conflicts != 0) fail("TEST", $sformatf("%0d DQ conflicts", sdram.conflicts));
  endtask

  // Each test is forked, so that Verilator makes it a C++ function of its
  // own. The tasks a process calls are inlined into its function, and the
  // compile time of one function holding every test grows much faster
  // than its size.
  task automatic run_test(input string name);
    case (name)
      "smoke":               fork test_smoke();              join
      "short":               fork test_short();              join
      "core_reset":          fork test_core_reset();         join
      "rx_reset":            fork test_rx_reset();           join
      "full_reset":          fork test_full_reset();         join
      "lost_result":         fork test_lost_result();        join
      "parity_abort":        fork test_parity_abort();       join
      "ring_full":           fork test_ring_full();          join
`ifndef NETLIST
      "trace":               fork test_trace();              join
      "trace_read":          fork test_trace_read();         join
      "run_restart":         fork test_run_restart();        join
      "repeat_restart":      fork test_repeat_restart();     join
`endif
      "link_loss":           fork test_link_loss();          join
      "job_overtake":        fork test_job_overtake();       join
      "result_overtake":     fork test_result_overtake();    join
      "stale_ack":           fork test_stale_ack();          join
      "lost_ack":            fork test_lost_ack();           join
      "repeat_write":        fork test_repeat_write();       join
      "ack_after_restart":   fork test_ack_after_restart();  join
      "line_rate":           fork test_line_rate(24);        join
      "line_rate_long":      fork test_line_rate(300);       join
      "zlib_mix":            fork test_zlib_mix();           join
      "zlib_smoke":          fork test_zlib_smoke();         join
      "zlib_line_rate":      fork test_line_rate(24, 1);     join
      "zlib_line_rate_long": fork test_line_rate(300, 1);    join
      "sdram_turnaround":    fork test_sdram_turnaround();   join
      default:               fail("BENCH", $sformatf("unknown test %s", name));
    endcase
  endtask
