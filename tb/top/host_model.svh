// ============================================================================
// host_model.svh
// Link protocol host: jobs, results, acknowledgements, registers
// ============================================================================

  import "DPI-C" function int  tb_job_create(input int id, input int cls, input int seed,
                                              input int index, input int length);
  import "DPI-C" function int  tb_job_byte(input int id, input int index);
  import "DPI-C" function void tb_job_zlib(input int id);
  import "DPI-C" function void tb_job_expect(input int id, input int outcome_kind);
  import "DPI-C" function int  tb_job_records(input int id);
  import "DPI-C" function int  tb_job_owed(input int id);
  import "DPI-C" function void tb_stream_reset();
  import "DPI-C" function int  tb_job_record_bytes(input int id);
  import "DPI-C" function void tb_plant_record(input int number);
  import "DPI-C" function void tb_stream_byte(input int value);
  import "DPI-C" function int  tb_record_failures();
  import "DPI-C" function int  tb_records_checked();
  import "DPI-C" function int  tb_records_of_type(input int record_type);
  import "DPI-C" function int  tb_records_missing();
  import "DPI-C" function int  tb_stream_partial();

  localparam logic [47:0] HOST_MAC  = 48'h02_00_00_00_00_0A;
  localparam logic [47:0] BOARD_MAC = 48'h02_54_56_00_00_01;

  localparam int EXPECT_MODEL    = 0;
  localparam int EXPECT_OPTIONAL = 1;
  localparam int EXPECT_PARITY   = 2;
  localparam int EXPECT_RETRY    = 3;

  // Register addresses
  localparam int SYS_ID             = 'h0000;
  localparam int SYS_CONTROL        = 'h0001;
  localparam int SYS_STATUS         = 'h0002;
  localparam int SYS_REPLAY_TIMEOUT = 'h0005;
  localparam int RING_WRITE         = 'h0006;
  localparam int RING_ACK           = 'h0007;
  localparam int RING_SEND          = 'h0008;
  localparam int JOB_SEQUENCE       = 'h0009;
  localparam int DROPPED_FRAMES     = 'h000A;
  localparam int DUPLICATE_CHUNKS   = 'h000B;
  localparam int DROPPED_CHUNKS     = 'h000C;
  localparam int TRACE_ADDRESS      = 'h000D;
  localparam int TRACE_DATA         = 'h000E;
  localparam int TRACE_WRITE        = 'h000F;
  localparam int RX_CLOCK_LOSSES    = 'h0010;
  localparam int BUILD_ID_LOW       = 'h0011;
  localparam int BUILD_ID_HIGH      = 'h0012;
  localparam int SYS_RUN            = 'h0013;
  localparam int CORE_ID            = 'h1000;
  localparam int CORE_FAULT_ARM     = 'h1009;

  localparam int STATUS_OK           = 0;
  localparam int STATUS_DOMAIN_RESET = 1;
  localparam int STATUS_BAD_ADDRESS  = 2;

  // ==========================================================================
  // Host state
  // ==========================================================================

  // Board's view as last reported, and the host's own
  int          board_accepted = 0;
  int          board_credit   = 0;
  logic [31:0] board_status   = '0;
  logic [31:0] board_next_offset = '0;
  int          frames_seen    = 0;
  int          result_frames  = 0;
  int          status_frames  = 0;
  int          link_events    = 0;
  bit          board_knows_host = 0;
  bit          verbose        = 0;
  logic [31:0] expected_offset = '0;
  logic [31:0] acked_offset    = '0;
  bit          gap_pending     = 0;
  bit          gap_sent        = 0;
  int          gaps_sent       = 0;
  int          result_bytes    = 0;
  int          duplicate_bytes = 0;
  int          drop_result_frames = 0;
  int          results_dropped = 0;
  bit          host_paused     = 0;
  bit          host_model_off  = 0;  // frames go to the host program's socket
  int          ring_bytes_limit = 0;

  // Reordering and loss made on purpose: a RESULT_DATA frame held back and
  // handed on after the next one, an acknowledgement offset sent in place of
  // the host's own, and ACK frames lost
  int          overtake_results  = 0;
  int          results_overtaken = 0;
  longint      ack_override      = -1;
  logic [31:0] acks_sent [$];
  int          drop_acks         = 0;
  int          acks_dropped      = 0;

  // Every RESULT_DATA frame is answered, a duplicate too, because the
  // acknowledgement that answered its first copy may have been lost.
  // +plant_host_ack answers only frames that move the expected offset.
  bit          ack_owed          = 0;
  bit          plant_host_ack    = 0;

  // With ack_at_once every RESULT_DATA frame is answered at once by an ACK
  // that goes ahead of the queued job chunks. A chunk carries the offset of
  // the time it was queued, up to four chunk times before it reaches the
  // board.
  bit          ack_at_once       = 0;

  // Jobs by absolute number; the number on the wire restarts at 1 after a
  // full reset, and sequence_base holds the jobs before it
  int          job_id [int];
  int          job_length [int];
  int          job_bad_chunk [int];
  bit          job_zlib [int];
  realtime     job_sent [int];
  int          jobs_total   = 0;
  int          sequence_base = 0;
  int          send_pointer = 1;
  int          job_resends  = 0;
  int          resend_timeout_ns = 400_000;
  int          next_job_id  = 'h100;
  int          pause_after_job = 0;
  bit          link_resend_due = 0;
  int          link_resends = 0;
  realtime     link_up_at = 0;

  initial forever @(posedge phy.link_up) link_up_at = $realtime;

  // Register responses
  int          reg_sequence = 0;
  bit          response_valid = 0;
  int          response_sequence;
  int          response_address;
  logic [31:0] response_data;
  int          response_status;
  int          responses[$];

  // Trace read answers. +plant_trace=word changes region words 1 and 500
  // in every answer that holds them, short loses the last word of each
  // answer, and drop loses every answer.
  bit          trace_valid = 0;
  int          trace_sequence;
  logic [31:0] trace_first;
  logic [31:0] trace_words[$];
  realtime     trace_arrival;
  string       plant_trace = "";

  initial void'($value$plusargs("plant_trace=%s", plant_trace));

  function automatic int wrap16(int value);
    return value & 'hFFFF;
  endfunction

  // Signed distance a - b modulo 2^16
  function automatic int distance16(int a, int b);
    int d;
    d = (a - b) & 'hFFFF;
    return d >= 'h8000 ? d - 'h10000 : d;
  endfunction

  // ==========================================================================
  // Frames to the board
  // ==========================================================================

  task automatic send_frame(input int frame_type, input int number, input int field_8,
                            input int field_10, input logic [31:0] field_12,
                            input byte unsigned payload[$], input bit bad_fcs = 0, input bit zlib = 0,
                            input bit ahead = 0);
    byte unsigned frame[$];
    logic [31:0]  crc;
    logic [7:0]   flags;
    logic [31:0]  ack;

    flags = {6'b0, zlib, gap_pending};
    if (gap_pending) begin
      gap_pending = 0;
      gap_sent    = 1;
      gaps_sent++;
    end
    if (ack_override >= 0)
      ack = 32'(ack_override);
    else begin
      ack = expected_offset;
      acked_offset = expected_offset;
      ack_owed = 0;
      if (acks_sent.size() == 0 || acks_sent[$] != ack) acks_sent.push_back(ack);
    end

    for (int i = 5; i >= 0; i--) frame.push_back(BOARD_MAC[8*i +: 8]);
    for (int i = 5; i >= 0; i--) frame.push_back(HOST_MAC[8*i +: 8]);
    frame.push_back(8'h88);
    frame.push_back(8'hB5);
    frame.push_back(8'(frame_type));
    frame.push_back(flags);
    frame.push_back(8'(number >> 8));
    frame.push_back(8'(number));
    for (int i = 3; i >= 0; i--) frame.push_back(ack[8*i +: 8]);
    frame.push_back(8'(field_8 >> 8));
    frame.push_back(8'(field_8));
    frame.push_back(8'(field_10 >> 8));
    frame.push_back(8'(field_10));
    for (int i = 3; i >= 0; i--) frame.push_back(field_12[8*i +: 8]);
    foreach (payload[i]) frame.push_back(payload[i]);
    while (frame.size() < 60) frame.push_back(8'h00);

    crc = 32'hFFFF_FFFF;
    foreach (frame[i]) crc = crc32_byte(crc, frame[i]);
    crc = ~crc;
    if (bad_fcs) crc = crc ^ 32'h0000_0100;
    for (int i = 0; i < 4; i++) frame.push_back(crc[8*i +: 8]);
    if (frame_type == 8'h04 && drop_acks > 0) begin
      drop_acks--;
      acks_dropped++;
    end else if (ahead)
      phy.send_frame_ahead(frame);
    else
      phy.send_frame(frame);
    if (verbose)
      $display("[%0t] host: sent %02x number %0d ack %0d field %04x %04x %08x, %0d bytes%s", $time, frame_type,
               number, ack, field_8, field_10, field_12, frame.size(), bad_fcs ? ", bad FCS" : "");
  endtask

  task automatic send_ack(input bit ahead = 0);
    byte unsigned none[$];
    send_frame(8'h04, 0, 0, 0, 0, none, 0, 0, ahead);
  endtask

  task automatic send_job_chunk(input int number, input int k, input bit bad_fcs = 0);
    byte unsigned payload[$];
    int id, length, bytes;
    id     = job_id[number];
    length = job_length[number];
    bytes  = length - 1024 * k < 1024 ? length - 1024 * k : 1024;
    for (int i = 0; i < bytes; i++) payload.push_back(8'(tb_job_byte(id, 1024 * k + i)));
    send_frame(8'h01, wrap16(number - sequence_base), (k << 13) | length, bytes, 32'(id), payload, bad_fcs,
               job_zlib[number]);
  endtask

  // A job is sent whole, chunk by chunk; bad_chunk marks one chunk's FCS bad
  task automatic send_job_frames(input int number, input int bad_chunk);
    for (int k = 0; k < (job_length[number] + 1023) / 1024; k++)
      send_job_chunk(number, k, k == bad_chunk);
  endtask

  // ==========================================================================
  // Jobs
  // ==========================================================================

  // Class 0 text, 1 repetitive, 2 random
  function automatic int add_job(input int length, input int cls, input int outcome_kind = EXPECT_MODEL,
                                 input int bad_chunk = -1, input bit zlib = 0);
    int id;
    id = next_job_id++;
    void'(tb_job_create(id, cls, 7, id, length));
    if (zlib) tb_job_zlib(id);
    tb_job_expect(id, outcome_kind);
    jobs_total++;
    job_id[jobs_total]        = id;
    job_length[jobs_total]    = length;
    job_bad_chunk[jobs_total] = bad_chunk;
    job_zlib[jobs_total]      = zlib;
    return id;
  endfunction

  function automatic int accepted_total();
    return sequence_base + board_accepted;
  endfunction

  function automatic int credit_total();
    return sequence_base + board_credit;
  endfunction

  // Sends jobs as credits allow and resends after a loss from the number
  // after the last accepted one
  initial begin
    #1000;
    forever begin
      if (host_paused || !phy.link_up)
        #1000;
      else if (link_resend_due) begin
        link_resend_due = 0;
        send_pointer = accepted_total() + 1;
        job_resends++;
        link_resends++;
      end else if (job_id.exists(send_pointer) && send_pointer <= credit_total() && phy.frames_waiting() < 4) begin
        send_job_frames(send_pointer, job_bad_chunk[send_pointer]);
        job_bad_chunk[send_pointer] = -1;
        job_sent[send_pointer] = $realtime;
        if (send_pointer == pause_after_job) host_paused = 1;
        send_pointer++;
      end else if (send_pointer - 1 > accepted_total() &&
                   $realtime - job_sent[accepted_total() + 1] > real'(resend_timeout_ns) * 1000.0) begin
        send_pointer = accepted_total() + 1;
        job_resends++;
      end else
        #200;
    end
  end

  // Line time lost for want of a credit: a job is ready, the link is up and
  // nothing is queued for the line
  bit          credit_monitor     = 0;
  realtime     credit_dry_total   = 0;
  realtime     credit_dry_longest = 0;
  int          credit_dry_periods = 0;

  initial begin
    realtime dry_start;
    bit      dry = 0;
    forever begin
      bit now_dry;
      #8000;
      now_dry = credit_monitor && !host_paused && phy.link_up && job_id.exists(send_pointer) &&
                send_pointer > credit_total() && phy.frames_waiting() == 0;
      if (now_dry && !dry) begin
        dry_start = $realtime;
        credit_dry_periods++;
      end else if (!now_dry && dry) begin
        credit_dry_total += $realtime - dry_start;
        if ($realtime - dry_start > credit_dry_longest) credit_dry_longest = $realtime - dry_start;
      end
      dry = now_dry;
    end
  end

  // The board forgets every job and offset at a full reset
  task automatic host_reset_state();
    sequence_base   = jobs_total;
    send_pointer    = jobs_total + 1;
    board_accepted  = 0;
    board_credit    = 0;
    expected_offset = 0;
    acked_offset    = 0;
    gap_pending     = 0;
    gap_sent        = 0;
    board_knows_host = 0;
    tb_stream_reset();
  endtask

  // ==========================================================================
  // Frames from the board
  // ==========================================================================

  task automatic receive_frame(input byte unsigned frame[$], input bit late = 0);
    logic [47:0] destination, source;
    int          frame_type, flags, accepted, credit, count;
    logic [31:0] offset, word_12;

    frames_seen++;
    if (verbose) begin
      string text = "";
      foreach (frame[i]) if (i < 34) text = {text, $sformatf(" %02x", frame[i])};
      $display("[%0t] host: %0d bytes%s", $time, frame.size(), text);
    end
    if (frame.size() < 60) begin
      fail("HOST", $sformatf("frame of %0d bytes before the FCS", frame.size()));
      return;
    end
    for (int i = 0; i < 6; i++) begin
      destination = {destination[39:0], frame[i]};
      source      = {source[39:0], frame[6 + i]};
    end
    if (destination != HOST_MAC && !(destination == 48'hFFFF_FFFF_FFFF && !board_knows_host))
      fail("HOST", $sformatf("frame to %012x", destination));
    if (source != BOARD_MAC)
      fail("HOST", $sformatf("frame from %012x", source));
    if ({frame[12], frame[13]} != 16'h88B5) begin
      fail("HOST", $sformatf("EtherType %02x%02x", frame[12], frame[13]));
      return;
    end

    frame_type = frame[14];
    flags      = frame[15];
    accepted   = {frame[16], frame[17]};
    offset     = {frame[18], frame[19], frame[20], frame[21]};
    credit     = {frame[22], frame[23]};
    count      = {frame[24], frame[25]};
    word_12    = {frame[26], frame[27], frame[28], frame[29]};

    // Sequence numbers and credits never move back, and a register or trace
    // response carries its own number instead of the last accepted job. A
    // frame handed on late may carry older numbers, which are ignored.
    if (frame_type != 8'h82 && frame_type != 8'h84) begin
      if (distance16(accepted, board_accepted) < 0 && !late)
        fail("HOST", $sformatf("last accepted moved back from %0d to %0d", board_accepted, accepted));
      if (distance16(credit, accepted) < 0 || distance16(credit, accepted) > 2)
        fail("HOST", $sformatf("credit limit %0d with last accepted %0d", credit, accepted));
      if (!late || distance16(accepted, board_accepted) > 0)
        board_accepted = accepted;
    end
    if (distance16(credit, board_credit) < 0 && !late)
      fail("HOST", $sformatf("credit limit moved back from %0d to %0d", board_credit, credit));
    if (credit != board_credit && (!late || distance16(credit, board_credit) > 0)) begin
      board_credit = credit;
      check_ring_reservation();
    end
    // Jobs sent before the link last came up may have been lost with it, so
    // the host starts again after the last job the board accepted
    if (flags[0]) begin
      link_events++;
      if (send_pointer - 1 > accepted_total() && job_sent[accepted_total() + 1] < link_up_at)
        link_resend_due = 1;
    end

    case (frame_type)
      8'h81: begin
        result_frames++;
        board_status = word_12;
        if (count == 0 || count > 1484 || count % 4 != 0)
          fail("HOST", $sformatf("RESULT_DATA with %0d payload bytes", count));
        else if (30 + count > frame.size())
          fail("HOST", $sformatf("RESULT_DATA of %0d bytes in a frame of %0d", count, frame.size()));
        else if (drop_result_frames > 0) begin
          drop_result_frames--;
          results_dropped++;
        end else begin
          if (!plant_host_ack) ack_owed = 1;
          take_results(offset, frame, count);
          if (ack_at_once && ack_owed) send_ack(1);
        end
      end
      8'h82: begin
        board_knows_host  = 1;
        response_valid    = 1;
        response_sequence = accepted;
        response_address  = count;
        response_data     = word_12;
        response_status   = (flags >> 2) & 3;
        responses.push_back(accepted);
      end
      8'h83: begin
        status_frames++;
        board_status      = word_12;
        board_next_offset = offset;
      end
      // The answer's size is checked against the request by trace_read
      8'h84: begin
        board_knows_host = 1;
        if (plant_trace != "drop") begin
          trace_valid    = 1;
          trace_sequence = accepted;
          trace_first    = word_12;
          trace_arrival  = $realtime;
          trace_words.delete();
          for (int i = 0; i + 3 < count && 30 + i + 3 < frame.size(); i += 4)
            trace_words.push_back({frame[30 + i + 3], frame[30 + i + 2], frame[30 + i + 1], frame[30 + i]});
          if (plant_trace == "word")
            foreach (trace_words[i])
              if (word_12 + 32'(i) == 1 || word_12 + 32'(i) == 500) trace_words[i] ^= 32'h0080_0000;
          if (plant_trace == "short" && trace_words.size() != 0) void'(trace_words.pop_back());
        end
      end
      default: fail("HOST", $sformatf("frame type %02x", frame_type));
    endcase
    if (verbose)
      $display("[%0t] host: frame %02x flags %02x accepted %0d offset %0d credit %0d count %0d word %08x",
               $time, frame_type, flags, accepted, offset, credit, count, word_12);
  endtask

  task automatic take_results(input logic [31:0] offset, input byte unsigned frame[$], input int count);
    int skip;
    if (offset == expected_offset || (offset < expected_offset && offset + count > expected_offset) ||
        (offset + 32'(count) <= expected_offset && expected_offset - offset < 32'h8000_0000)) begin
      gap_sent = 0;
      skip = int'(expected_offset - offset);
      if (skip >= count) begin
        duplicate_bytes += count;
        return;
      end
      duplicate_bytes += skip;
      for (int i = skip; i < count; i++) tb_stream_byte(int'(frame[30 + i]));
      result_bytes += count - skip;
      expected_offset = offset + 32'(count);
    end else if (!gap_sent)
      gap_pending = 1;
  endtask

  // Room for a record of every credited job whose record has not reached the
  // host, besides the bytes not yet acknowledged. The part of a record
  // received so far is in both, so it is taken off once.
  function automatic void check_ring_reservation();
    longint need;
    string  jobs;
    if (ring_bytes_limit == 0) return;
    need = longint'(expected_offset - acked_offset) - longint'(tb_stream_partial());
    jobs = "";
    for (int s = sequence_base + 1; s <= credit_total(); s++)
      if (job_id.exists(s) && tb_job_owed(job_id[s])) begin
        need += tb_job_record_bytes(job_id[s]);
        jobs = {jobs, $sformatf(" %0d", s - sequence_base)};
      end
    if (need > ring_bytes_limit)
      fail("HOST", $sformatf("credit limit %0d needs %0d ring bytes of %0d (unacknowledged %0d, partial %0d, jobs%s)",
                             board_credit, need, ring_bytes_limit, expected_offset - acked_offset,
                             tb_stream_partial(), jobs));
  endfunction

  initial begin
    byte unsigned held[$];
    bit           holding = 0;
    forever begin
      byte unsigned frame[$];
      wait (frames_to_host > 0 && !host_model_off);
      frame.delete();
      while (to_host[0] != FRAME_END) frame.push_back(8'(to_host.pop_front()));
      void'(to_host.pop_front());
      frames_to_host--;
      if (overtake_results > 0 && !holding && frame.size() > 14 && frame[14] == 8'h81) begin
        held = frame;
        holding = 1;
        overtake_results--;
      end else begin
        receive_frame(frame);
        if (holding && frame.size() > 14 && frame[14] == 8'h81) begin
          holding = 0;
          results_overtaken++;
          receive_frame(held, 1);
        end
      end
    end
  end

  // Acknowledgements while results or a gap are outstanding
  int ack_interval_ns = 20_000;
  initial forever begin
    #(ack_interval_ns * 1000);
    if (!host_paused && phy.link_up && (gap_pending || ack_owed || acked_offset != expected_offset) &&
        phy.frames_waiting() == 0)
      send_ack();
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  // One request under its own register sequence number, sent again until
  // a response with that number arrives. The response of a repeated number
  // is the stored one, so its address can differ from the request's.
  task automatic register_request(input bit write, input int number, input int address, input logic [31:0] data,
                                  output int answered_address, output logic [31:0] read_data, output int status);
    byte unsigned none[$];
    int           tries;
    realtime      start;
    for (tries = 0; tries < 8; tries++) begin
      response_valid = 0;
      while (!phy.link_up) #1000;
      send_frame(write ? 8'h03 : 8'h02, number, 0, address, data, none);
      start = $realtime;
      while (!(response_valid && response_sequence == number) && $realtime - start < 100_000_000)
        #1000;
      if (response_valid && response_sequence == number) break;
    end
    if (tries == 8) begin
      fail("HOST", $sformatf("no response to register %04x", address));
      answered_address = -1;
      read_data = 'x;
      status    = -1;
      return;
    end
    answered_address = response_address;
    read_data        = response_data;
    status           = response_status;
  endtask

  task automatic register_access(input bit write, input int address, input logic [31:0] data,
                                 output logic [31:0] read_data, output int status);
    int answered;
    reg_sequence = wrap16(reg_sequence + 1);
    register_request(write, reg_sequence, address, data, answered, read_data, status);
    if (status >= 0 && answered != address)
      fail("HOST", $sformatf("response for register %04x names %04x", address, answered));
  endtask

  task automatic register_read(input int address, output logic [31:0] value);
    int status;
    register_access(0, address, 0, value, status);
    if (status != STATUS_OK)
      fail("HOST", $sformatf("read of %04x answered status %0d", address, status));
  endtask

  task automatic register_write(input int address, input logic [31:0] value);
    logic [31:0] ignored;
    int          status;
    register_access(1, address, value, ignored, status);
    if (status != STATUS_OK)
      fail("HOST", $sformatf("write of %04x answered status %0d", address, status));
  endtask

  // One TRACE_READ, sent again with the same number until TRACE_DATA
  // arrives. The round trip runs from the start of the request on the line
  // to the end of the answer, and is -1 when the request waited behind
  // another frame.
  task automatic trace_read(input int first, input int count, output logic [31:0] words[$],
                            output real round_trip_ns);
    byte unsigned none[$];
    int           tries;
    realtime      start, line_start;
    reg_sequence = wrap16(reg_sequence + 1);
    words.delete();
    round_trip_ns = -1;
    for (tries = 0; tries < 8; tries++) begin
      trace_valid = 0;
      while (!phy.link_up) #1000;
      line_start = -1;
      if (phy.frames_waiting() == 0) begin
        send_frame(8'h05, reg_sequence, count, 0, 32'(first), none);
        while (!phy.in_frame) #100;
        line_start = phy.frame_start;
      end else
        send_frame(8'h05, reg_sequence, count, 0, 32'(first), none);
      start = $realtime;
      while (!(trace_valid && trace_sequence == reg_sequence) && $realtime - start < 100_000_000)
        #1000;
      if (trace_valid && trace_sequence == reg_sequence) break;
    end
    if (tries == 8) begin
      fail("HOST", $sformatf("no TRACE_DATA for %0d words at %06x", count, first));
      return;
    end
    if (trace_first != 32'(first) || trace_words.size() != count)
      fail("HOST", $sformatf("TRACE_DATA of %0d words at %08x for %0d words at %06x", trace_words.size(),
                             trace_first, count, first));
    words = trace_words;
    if (tries == 0 && line_start >= 0)
      round_trip_ns = (trace_arrival - line_start) / 1000.0;
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================

  // Every job defined so far has its record, or the limit ends the wait
  function automatic int jobs_owed();
    int missing = 0;
    for (int s = 1; s <= jobs_total; s++)
      if (tb_job_owed(job_id[s])) missing++;
    return missing;
  endfunction

  task automatic wait_records(input int limit_us);
    realtime start;
    start = $realtime;
    forever begin
      int missing = jobs_owed();
      if (missing == 0) break;
      if ($realtime - start > real'(limit_us) * 1.0e6) begin
        fail("HOST", $sformatf("%0d jobs without a record after %0d us", missing, limit_us));
        break;
      end
      #10000;
    end
  endtask
