// ============================================================================
// host_socket.svh
// Lock-step service of the host program's simulation transport
// ============================================================================

  import "DPI-C" function int  host_socket_listen(input string path);
  import "DPI-C" function int  host_socket_accept(input string bench, input longint now);
  import "DPI-C" function void host_socket_unlisten();
  import "DPI-C" function int  host_socket_next(output longint deadline);
  import "DPI-C" function int  host_socket_frame_bytes();
  import "DPI-C" function int  host_socket_frame_byte(input int index);
  import "DPI-C" function void host_socket_put_byte(input int value);
  import "DPI-C" function int  host_socket_send_frame(input longint now);
  import "DPI-C" function int  host_socket_send_time(input longint now);
  import "DPI-C" function void host_socket_close();

  localparam int SOCKET_SEND = 1;
  localparam int SOCKET_RUN  = 2;
  localparam int SOCKET_QUIT = 3;

  string host_socket_path = "";
  int    socket_frames_in = 0;
  int    socket_frames_out = 0;
  int    socket_frames_link_down = 0;

  // Planted: one payload byte of the n-th board frame of one type
  // (RESULT_DATA unless given) inverted after the FCS check, so the program
  // must report a wrong record or trace word
  int     plant_result = 0;
  int     plant_byte   = 9;
  int     plant_type   = 'h81;
  int     result_frames_out = 0;

  // Scripted link loss: the PHY's link bit falls and RXC stops briefly, which
  // cuts the frame on the line, as in the link_loss test
  longint link_loss_at_us = -1;
  int     link_loss_us    = 100;

  initial begin
    if ($value$plusargs("link_loss_at_us=%d", link_loss_at_us) && link_loss_at_us >= 0) begin
      void'($value$plusargs("link_loss_us=%d", link_loss_us));
      #(link_loss_at_us * 1_000_000);
      $display("[%0t] host socket: link loss for %0d us", $time, link_loss_us);
      phy.link_up = 0;
      phy.stop_clock(100, phy.ppm, 0);
      #(longint'(link_loss_us) * 1_000_000);
      phy.link_up = 1;
      $display("[%0t] host socket: link up", $time);
    end
  end

  // Link loss placed by the traffic (+link_loss_at_frame=N): once the
  // program has sent N frames, the link falls at the first moment when a
  // JOB_CHUNK is on the line to the board and a RESULT_DATA frame on the
  // line to the host, so both directions lose a frame of the run
  int link_loss_at_frame = 0;

  initial begin
    if ($value$plusargs("link_loss_at_frame=%d", link_loss_at_frame) && link_loss_at_frame > 0) begin
      void'($value$plusargs("link_loss_us=%d", link_loss_us));
      wait (socket_frames_in >= link_loss_at_frame);
      while (!(phy.in_frame && phy.frame_type == 'h01 && phy.tx_active && phy.tx_bytes.size() > 22 &&
               phy.tx_bytes[22] == 8'h81))
        #1000;
      $display("[%0t] host socket: link loss for %0d us after %0d frames from the program, with a JOB_CHUNK and a RESULT_DATA frame on the line",
               $time, link_loss_us, socket_frames_in);
      phy.link_up = 0;
      phy.stop_clock(100, phy.ppm, 0);
      #(longint'(link_loss_us) * 1_000_000);
      phy.link_up = 1;
      $display("[%0t] host socket: link up", $time);
    end
  end

  // Core reset alone against a job's last word (+reset_phases, with
  // +reset_anchor_words=m). In connection c the core reset request rises on
  // a clk_sys edge chosen by its phase against clk_core, counted from the
  // clk_core edge that takes word m before the last of the window's first
  // job: the edge of phase rank (c - 1) mod 5 among the five edges of round
  // (c - 1) / 5. Five connections in a row put the request on each clk_sys
  // phase once. The request flop is forced for +reset_hold_ns, since a
  // register write cannot be placed on one clk_sys edge from the link, so
  // SYS_CONTROL itself never shows the reset.
  int          socket_connection = 0;

`ifndef NETLIST
  bit          reset_phases       = 0;
  int          reset_anchor_words = 0;
  int          reset_hold_ns      = 2000;
  bit          reset_armed        = 0;
  bit          reset_watch        = 0;
  int          reset_words_left   = -1;
  logic [31:0] reset_job;
  longint      core_edge_first    = -1;
  longint      core_period        = 0;
  logic        reset_job_seen     = 1'b0;

  always @(posedge dut.clk_core) begin
    if (core_edge_first < 0)
      core_edge_first = $time;
    else if (core_period == 0)
      core_period = $time - core_edge_first;

    if (reset_phases && dut.trace.window_first && socket_connection > 0) begin
      reset_armed      = 1;
      reset_watch      = 0;
      reset_words_left = -1;
    end else if (reset_armed && dut.job_valid && dut.job_ready) begin
      if (reset_words_left < 0) begin
        reset_words_left = (int'(dut.job_data[12:0]) + 7) / 8;
        reset_job        = dut.job_data[47:16];
      end else if (--reset_words_left == reset_anchor_words) begin
        reset_armed = 0;
        fork
          reset_at_phase($time, (socket_connection - 1) % 5, (socket_connection - 1) / 5, reset_job);
        join_none
      end
    end

    if (reset_watch && dut.job_valid && !reset_job_seen) begin
      reset_watch = 0;
      $display("[%0t] host socket: first job after the core reset %08x, %s", $time, dut.job_data[47:16],
               dut.job_data[47:16] == reset_job ? "the job of the anchor word again" : "another job");
    end
    reset_job_seen = dut.job_valid;
  end

  // Phase of a time against clk_core, from the first clk_core edge, and
  // the distance of two phases
  function automatic longint core_phase(input longint at);
    return (at - core_edge_first) % core_period;
  endfunction

  function automatic longint phase_distance(input longint a, input longint b);
    longint difference;
    difference = a > b ? a - b : b - a;
    return difference < core_period - difference ? difference : core_period - difference;
  endfunction

  task automatic reset_at_phase(input longint anchor, input int rank, input int round, input logic [31:0] job);
    longint phases [5];
    longint target, first;
    int     edge_count;

    #1;
    repeat (5 * round) @(posedge dut.clk_sys);
    @(posedge dut.clk_sys);
    first = core_phase($time);
    foreach (phases[j]) phases[j] = (first + j * (core_period * 2 / 5)) % core_period;
    phases.sort();
    target = phases[rank];
    edge_count = 5 * round + 1;
    while (phase_distance(core_phase($time), target) > 500) begin
      @(posedge dut.clk_sys);
      edge_count++;
    end
    force dut.core_reset_request = 1'b1;
    $display("[%0t] host socket: core reset request at clk_sys edge %0d after word %0d before the last of job %08x, %0d ps after that clk_core edge, phase %0d ps of %0d",
             $time, edge_count, reset_anchor_words, job, $time - anchor, core_phase($time), core_period);
    #(longint'(reset_hold_ns) * 1000);
    release dut.core_reset_request;
    reset_watch = 1;
    $display("[%0t] host socket: core reset request released", $time);
  endtask
`endif

  // Scripted write of SYS_CONTROL.CORE_RESET from the host's address, as
  // another process on the host makes it while the program sends jobs. The
  // acknowledgement offset of 0 is below the ring's and is ignored.
  longint core_reset_at_us = -1;

  initial begin
    if ($value$plusargs("socket_core_reset_at_us=%d", core_reset_at_us) && core_reset_at_us >= 0) begin
      byte unsigned frame[$];
      logic [31:0]  crc;
      #(core_reset_at_us * 1_000_000);
      for (int i = 5; i >= 0; i--) frame.push_back(BOARD_MAC[8*i +: 8]);
      for (int i = 5; i >= 0; i--) frame.push_back(HOST_MAC[8*i +: 8]);
      frame = {frame, 8'h88, 8'hB5, 8'h03, 8'h00, 8'hFF, 8'hFF, 8'h00, 8'h00, 8'h00, 8'h00,
               8'h00, 8'h00, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h01};
      while (frame.size() < 60) frame.push_back(8'h00);
      crc = 32'hFFFF_FFFF;
      foreach (frame[i]) crc = crc32_byte(crc, frame[i]);
      crc = ~crc;
      for (int i = 0; i < 4; i++) frame.push_back(crc[8*i +: 8]);
      $display("[%0t] host socket: REG_WRITE of SYS_CONTROL.CORE_RESET from the host address", $time);
      phy.send_frame(frame);
    end
  end

  task automatic host_socket_frame_to_board();
    byte unsigned frame[$];
    logic [31:0]  crc;
    for (int i = 0; i < host_socket_frame_bytes(); i++) frame.push_back(8'(host_socket_frame_byte(i)));
    crc = 32'hFFFF_FFFF;
    foreach (frame[i]) crc = crc32_byte(crc, frame[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++) frame.push_back(crc[8*i +: 8]);
    socket_frames_in++;
    if (frame.size() >= 22) host_ack_offset = {frame[18], frame[19], frame[20], frame[21]};
    if (phy.link_up)
      phy.send_frame(frame);
    else
      socket_frames_link_down++;
  endtask

  // The board's good frames, FCS removed by the PHY model; frames with a
  // bad FCS never reach to_host and are counted there
  task automatic host_socket_run(input longint unsigned deadline);
    forever begin
      while (frames_to_host == 0 && $time < deadline) begin
        longint unsigned step;
        step = deadline - $time;
        #(step > 8000 ? 8000 : step);
      end
      if (frames_to_host == 0 || !bench_answer()) break;
    end
    if (frames_to_host > 0) begin
      int position = 0;
      bit planted  = 0;
      if (to_host.size() > 14 && to_host[14] == plant_type) begin
        result_frames_out++;
        planted = result_frames_out == plant_result;
      end
      while (to_host[0] != FRAME_END) begin
        int value = to_host.pop_front();
        if (planted && position == 30 + plant_byte) value = value ^ 'hFF;
        host_socket_put_byte(value);
        position++;
      end
      void'(to_host.pop_front());
      frames_to_host--;
      socket_frames_out++;
      if (host_socket_send_frame($time) != 0) fail("BENCH", "host socket closed in a RUN");
    end else if (host_socket_send_time($time) != 0)
      fail("BENCH", "host socket closed in a RUN");
  endtask

  // ==========================================================================
  // Requests of the bench's own
  // ==========================================================================

  // The bench sends register requests from the host's address, as a second
  // process on the host does, with sequence numbers the program never
  // reaches. Their responses are taken off the line before the program
  // sees them. Each carries the program's last acknowledgement offset.
  logic [15:0] bench_sequence  = 16'hC000;
  bit          bench_answered  = 1;
  logic [31:0] host_ack_offset = '0;

  function automatic void bench_request(input bit write, input logic [15:0] address, input logic [31:0] data);
    byte unsigned frame[$];
    logic [31:0]  crc;
    bench_sequence++;
    bench_answered = 0;
    for (int i = 5; i >= 0; i--) frame.push_back(BOARD_MAC[8*i +: 8]);
    for (int i = 5; i >= 0; i--) frame.push_back(HOST_MAC[8*i +: 8]);
    frame = {frame, 8'h88, 8'hB5, write ? 8'h03 : 8'h02, 8'h00, bench_sequence[15:8], bench_sequence[7:0],
             host_ack_offset[31:24], host_ack_offset[23:16], host_ack_offset[15:8], host_ack_offset[7:0],
             8'h00, 8'h00, address[15:8], address[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
    while (frame.size() < 60) frame.push_back(8'h00);
    crc = 32'hFFFF_FFFF;
    foreach (frame[i]) crc = crc32_byte(crc, frame[i]);
    crc = ~crc;
    for (int i = 0; i < 4; i++) frame.push_back(crc[8*i +: 8]);
    phy.send_frame(frame);
  endfunction

  // The frame at the head of to_host, taken off when it answers the bench
  function automatic bit bench_answer();
    if (to_host.size() < 18 || to_host[14] != 'h82 || {8'(to_host[16]), 8'(to_host[17])} != bench_sequence ||
        bench_answered)
      return 0;
    while (to_host[0] != FRAME_END) void'(to_host.pop_front());
    void'(to_host.pop_front());
    frames_to_host--;
    bench_answered = 1;
    return 1;
  endfunction

`ifndef NETLIST
  // ==========================================================================
  // Coincidence of a register poll, a grant, a completion, a retry and a
  // one-word job
  // ==========================================================================

  // With +coincide the program's jobs come in episodes of five: a long
  // decoded job, a short decoded job, then three of one word. The bench
  // holds every job and its own CORE_STATUS poll in the host interface, on
  // the core side of their crossings, and lets each go in a chosen cycle, as
  // a slower synchronizer would. Nothing is held at the core boundary, so
  // trace capture records what the core sees.
  //
  // The first episode measures, each job alone, the long job's cycles from
  // grant to completion, the short job's from job to grant and the fourth
  // job's from job to completion. Each later episode arms MISMATCH from the
  // bench while the core is idle, lets the long job go, and from its grant
  // at g places the meeting cycle M at g plus its decode, so its retry falls
  // in M. The short job's grant, the fourth job's completion, the fifth
  // job's rise and the poll's csr_request rise are then placed in M. A miss
  // corrects the measured figures and the next episode tries again, up to
  // +coincide_episodes in all. The program fails the record of every job
  // that a bench fault retried.
  bit          coincide          = 0;
  int          coincide_episodes = 5;
  logic [31:0] coincide_base;
  longint      seen_grant    [int unsigned];
  longint      seen_complete [int unsigned];
  longint      seen_retry    [int unsigned];
  longint      seen_job      [int unsigned];
  longint      seen_register    = -1;
  logic        seen_job_valid   = 1'b0;
  logic        seen_csr_request = 1'b0;

  always @(posedge dut.clk_core)
    if (coincide) begin
      longint now;
      now = longint'(dut.trace.cycle);
      if (dut.trace_grant_valid && !seen_grant.exists(dut.trace_grant_job_id)) seen_grant[dut.trace_grant_job_id] = now;
      if (dut.trace_complete_valid) seen_complete[dut.trace_complete_job_id] = now;
      if (dut.trace_retry_valid) seen_retry[dut.trace_retry_job_id] = now;
      if (dut.job_valid && !seen_job_valid) seen_job[dut.job_data[47:16]] = now;
      if (dut.core_csr_request && !seen_csr_request) seen_register = now;
      seen_job_valid   = dut.job_valid;
      seen_csr_request = dut.core_csr_request;
    end

  function automatic longint cycle_now();
    return longint'(dut.trace.cycle);
  endfunction

  function automatic bit job_pending();
    return dut.host.logic_block.job_buffer.waiting &&
           dut.host.logic_block.job_buffer.request_toggle != dut.host.logic_block.job_buffer.request_seen;
  endfunction

  function automatic bit register_pending();
    return dut.host.logic_block.registers.bridge_request_toggle != dut.host.logic_block.csr_bridge.request_seen;
  endfunction

  // The bench's poll, once its request has crossed to the core side
  task automatic wait_register(output bit late);
    longint limit;
    limit = cycle_now() + 5_000;
    while (!register_pending() && cycle_now() < limit) @(negedge dut.clk_core);
    repeat (4) @(negedge dut.clk_core);
    late = !register_pending();
    if (late) $display("[%0t] coincide: the bench's poll is not pending by cycle %0d", $time, cycle_now());
  endtask

  task automatic hold_jobs();
    force dut.host.logic_block.job_buffer.request_synced = dut.host.logic_block.job_buffer.request_seen;
  endtask

  task automatic wait_cycle(input longint at);
    while (cycle_now() < at) @(negedge dut.clk_core);
  endtask

  task automatic wait_idle();
    int quiet = 0;
    while (quiet < 64) begin
      @(negedge dut.clk_core);
      quiet = dut.core.core_busy ? 0 : quiet + 1;
    end
  endtask

  // The pending job, once its request has crossed to the core side
  task automatic wait_job(input logic [31:0] job, output bit late);
    longint limit;
    limit = cycle_now() + 20_000;
    while (!(job_pending() && dut.host.logic_block.job_buffer.request_id == job) && cycle_now() < limit)
      @(negedge dut.clk_core);
    repeat (4) @(negedge dut.clk_core);
    late = !(job_pending() && dut.host.logic_block.job_buffer.request_id == job);
    if (late) $display("[%0t] coincide: job %08x not pending by cycle %0d", $time, job, cycle_now());
  endtask

  // Job rise of the pending job in cycle at. The hold is let go job_lead
  // cycles ahead and put back once job_valid has risen. The lead starts at
  // one cycle, the synchronizer's last stage, and follows what each release
  // gives, since a released force can leave the stage its forced value for
  // a cycle.
  int job_lead      = 1;
  int register_lead = 1;

  task automatic let_job_go(input logic [31:0] job, input longint at, output bit late);
    longint released, risen;
    if (!job_pending() || dut.host.logic_block.job_buffer.request_id != job || cycle_now() >= at - job_lead) begin
      late = 1;
      $display("[%0t] coincide: job %08x not pending by cycle %0d (now %0d)", $time, job, at - job_lead, cycle_now());
      return;
    end
    late = 0;
    wait_cycle(at - job_lead);
    released = cycle_now();
    release dut.host.logic_block.job_buffer.request_synced;
    while ((!seen_job.exists(job) || seen_job[job] < released) && cycle_now() < released + 64)
      @(negedge dut.clk_core);
    hold_jobs();
    if (!seen_job.exists(job) || seen_job[job] < released) begin
      late = 1;
      $display("[%0t] coincide: job %08x did not rise within 64 cycles of its release", $time, job);
      return;
    end
    risen = seen_job[job];
    if (risen != at) begin
      $display("[%0t] coincide: job %08x rose in cycle %0d, aimed at %0d", $time, job, risen, at);
      job_lead += int'(risen - at);
    end
  endtask

  task automatic wait_bench_answer();
    longint limit;
    limit = cycle_now() + 5_000;
    while (!bench_answered && cycle_now() < limit) @(negedge dut.clk_core);
    if (!bench_answered) fail("BENCH", "no REG_RESPONSE to the bench's own request");
  endtask

  task automatic coincide_run();
    longint      grant, compress_retried, decode_retried, compress_granted, complete_stored, meet, start;
    logic [31:0] retried, granted, holder, stored, rising;
    bit          late, met;

    // The program's run starts with its run restart
    wait (socket_connection > 0 && dut.trace.window_first);
    @(negedge dut.clk_core);
    wait (!dut.trace.window_first);
    hold_jobs();
    while (!job_pending()) @(negedge dut.clk_core);
    coincide_base = dut.host.logic_block.job_buffer.request_id;
    $display("[%0t] coincide: episodes of five jobs from job %08x", $time, coincide_base);

    met = 0;
    for (int episode = 0; episode < coincide_episodes && !met; episode++) begin
      retried = coincide_base + 5 * episode;
      granted = retried + 1;
      holder  = retried + 2;
      stored  = retried + 3;
      rising  = retried + 4;
      wait_idle();

      // Each job alone on an idle core, then the bench's poll alone
      if (episode == 0) begin
        wait_job(retried, late);
        let_job_go(retried, cycle_now() + 8, late);
        while (!seen_complete.exists(retried)) @(negedge dut.clk_core);
        grant            = seen_grant.exists(retried) ? seen_grant[retried] : -1;
        compress_retried = grant - seen_job[retried];
        decode_retried   = seen_complete[retried] - grant;
        wait_idle();
        wait_job(granted, late);
        let_job_go(granted, cycle_now() + 8, late);
        while (!seen_grant.exists(granted)) @(negedge dut.clk_core);
        compress_granted = seen_grant[granted] - seen_job[granted];
        wait_idle();
        wait_job(holder, late);
        let_job_go(holder, cycle_now() + 8, late);
        wait_idle();
        wait_job(stored, late);
        let_job_go(stored, cycle_now() + 8, late);
        while (!seen_complete.exists(stored)) @(negedge dut.clk_core);
        complete_stored = seen_complete[stored] - seen_job[stored];
        wait_idle();
        wait_job(rising, late);
        let_job_go(rising, cycle_now() + 8, late);
        wait_idle();
        force dut.host.logic_block.csr_bridge.request_synced = dut.host.logic_block.csr_bridge.request_seen;
        bench_request(0, 16'h1001, 32'h0);
        wait_register(late);
        start = cycle_now() + 8;
        if (dut.csr_phase != ((start - 1 - cycle_now()) % 2 == 0)) start++;
        wait_cycle(start - register_lead);
        release dut.host.logic_block.csr_bridge.request_synced;
        wait_bench_answer();
        if (seen_register != start) begin
          $display("[%0t] coincide: register request rose in cycle %0d, aimed at %0d", $time, seen_register, start);
          register_lead += int'(seen_register - start);
        end
        $display("[%0t] coincide: measured alone, job %08x %0d cycles from job to grant and %0d from grant to completion, job %08x %0d from job to grant, job %08x %0d from job to completion",
                 $time, retried, compress_retried, decode_retried, granted, compress_granted, stored, complete_stored);
        if (grant < 0 || decode_retried < compress_granted + 64 || compress_granted < 160 || complete_stored < 8) begin
          fail("BENCH", "coincide: the episode's jobs cannot meet (the first needs a decode 64 cycles longer than the second's compression of 160 cycles or more)");
          break;
        end
        continue;
      end

      // MISMATCH from the bench, with the core idle, hits the first job's
      // compare. The first job goes in the cycle that puts the meeting after
      // a cycle with csr_phase high, since csr_request rises only after a
      // csr_clk edge.
      bench_request(1, 16'h1009, 32'h0000_0020);
      wait_bench_answer();
      wait_job(retried, late);
      start = cycle_now() + 8;
      if (dut.csr_phase != ((start + compress_retried + decode_retried - 1 - cycle_now()) % 2 == 0)) start++;
      let_job_go(retried, start, late);
      while (!seen_grant.exists(retried)) @(negedge dut.clk_core);
      grant = seen_grant[retried];
      meet  = grant + decode_retried;
      if (dut.csr_phase != ((meet - 1 - cycle_now()) % 2 == 0))
        $display("[%0t] coincide: cycle %0d follows a cycle with csr_phase low", $time, meet);
      force dut.host.logic_block.csr_bridge.request_synced = dut.host.logic_block.csr_bridge.request_seen;
      bench_request(0, 16'h1001, 32'h0);

      // The third job waits in the granted job's engine, so the stored job
      // takes an engine of its own and completes unhindered
      wait_job(granted, late);
      if (!late) let_job_go(granted, meet - compress_granted, late);
      if (!late) wait_job(holder, late);
      if (!late) let_job_go(holder, cycle_now() + 4, late);
      if (!late) wait_job(stored, late);
      if (!late) let_job_go(stored, meet - complete_stored, late);
      if (!late) wait_job(rising, late);
      if (!late) wait_register(late);
      if (!late) begin
        fork
          let_job_go(rising, meet, late);
          begin
            wait_cycle(meet - register_lead);
            release dut.host.logic_block.csr_bridge.request_synced;
          end
        join
      end else
        release dut.host.logic_block.csr_bridge.request_synced;
      wait_bench_answer();
      repeat (4) @(negedge dut.clk_core);

      met = !late && seen_retry.exists(retried) && seen_retry[retried] == meet && seen_grant.exists(granted) &&
            seen_grant[granted] == meet && seen_complete.exists(stored) && seen_complete[stored] == meet &&
            seen_job.exists(rising) && seen_job[rising] == meet && seen_register == meet;
      $display("[%0t] coincide: episode %0d aimed at cycle %0d: retry of %08x in %0d, grant of %08x in %0d, completion of %08x in %0d, job %08x in %0d, register in %0d",
               $time, episode, meet, retried, seen_retry.exists(retried) ? seen_retry[retried] : -1, granted,
               seen_grant.exists(granted) ? seen_grant[granted] : -1, stored,
               seen_complete.exists(stored) ? seen_complete[stored] : -1, rising,
               seen_job.exists(rising) ? seen_job[rising] : -1, seen_register);
      if (met)
        $display("[%0t] coincide: met in window cycle %0d: register, grant of %08x, completion of %08x, retry of %08x, job %08x",
                 $time, meet, granted, stored, retried, rising);
      else begin
        if (!late) register_lead += int'(seen_register - meet);
        if (seen_retry.exists(retried)) decode_retried = seen_retry[retried] - grant;
        if (seen_grant.exists(granted)) compress_granted = seen_grant[granted] - seen_job[granted];
        if (seen_complete.exists(stored)) complete_stored = seen_complete[stored] - seen_job[stored];
      end
    end

    release dut.host.logic_block.job_buffer.request_synced;
    if (!met) $display("[%0t] coincide: not met", $time);
  endtask
`endif

  task automatic serve_host_socket();
    longint deadline;
    int     kind;
    int     connections = 1;
    host_model_off = 1;
    void'($value$plusargs("socket_plant_result=%d", plant_result));
    void'($value$plusargs("socket_plant_byte=%d", plant_byte));
    void'($value$plusargs("socket_plant_type=%h", plant_type));
    void'($value$plusargs("host_connections=%d", connections));
`ifndef NETLIST
    reset_phases = $test$plusargs("reset_phases");
    void'($value$plusargs("reset_anchor_words=%d", reset_anchor_words));
    void'($value$plusargs("reset_hold_ns=%d", reset_hold_ns));
    coincide = $test$plusargs("coincide");
    void'($value$plusargs("coincide_episodes=%d", coincide_episodes));
    if (coincide)
      fork
        coincide_run();
      join_none
`endif
    button_n = 0;
    #2_000_000;
    button_n = 1;
    if (host_socket_listen(host_socket_path) != 0) begin
      fail("BENCH", "host socket not opened");
      return;
    end

    // Connections one after the other, with simulated time held between them
    for (int connection = 1; connection <= connections; connection++) begin
      socket_connection = connection;
      if (host_socket_accept($sformatf("tb_top, ring of %0d bytes", RING_BYTES), $time) != 0) begin
        fail("BENCH", "host socket connection not taken");
        break;
      end
      if (connection == connections) host_socket_unlisten();
      forever begin
        kind = host_socket_next(deadline);
        if (kind == SOCKET_SEND)
          host_socket_frame_to_board();
        else if (kind == SOCKET_RUN)
          host_socket_run(deadline);
        else if (kind == SOCKET_QUIT)
          break;
        else begin
          fail("BENCH", "host socket connection lost");
          break;
        end
      end
      host_socket_close();
      if (kind != SOCKET_QUIT) break;
      if (connections > 1) $display("[%0t] host socket: connection %0d of %0d ended", $time, connection, connections);
    end
    host_socket_unlisten();
    $display("[%0t] host socket: %0d frames to the board (%0d lost with the link down), %0d to the host",
             $time, socket_frames_in, socket_frames_link_down, socket_frames_out);
    $display("[%0t] host socket: %0d board frames lost with the link down, %0d result bytes sent again by the board",
             $time, phy.frames_lost, phy.result_bytes_again);
  endtask
