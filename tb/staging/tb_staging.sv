// ============================================================================
// tb_staging.sv
// Self-checking staging bench with engines, decoder and reader 1
// ============================================================================

module tb_staging;
  import verify_pkg::*;

  parameter int SEED   = 1;
  parameter int JOBS   = 400;
  parameter int PLANT  = 0;

  // --------------------------------------------------------------------------
  // Clock, reset and the unit
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic [ENGINES-1:0]         stage_valid = '0;
  logic [ENGINES-1:0][3:0]    stage_entry = '0;
  logic [ENGINES-1:0][8:0]    stage_index = '0;
  logic [ENGINES-1:0][63:0]   stage_data = '0;
  logic [ENGINES-1:0]         stage_ready;
  logic                       compare_start = 1'b0;
  logic [3:0]                 compare_slot = '0;
  logic [12:0]                compare_length = '0;
  logic                       out_valid = 1'b0;
  logic [7:0]                 out_enable = '0;
  logic [63:0]                out_data = '0;
  logic [11:0]                out_position = '0;
  logic                       out_last = 1'b0;
  logic                       compare_valid, compare_mismatch, compare_parity_error;
  logic                       read1_request = 1'b0;
  logic [3:0]                 read1_slot = '0;
  logic [8:0]                 read1_index = '0;
  logic                       read1_stored = 1'b0;
  logic                       read1_accept, read1_valid, read1_parity_error;
  logic [63:0]                read1_data;
  logic [3:0]                 fault_slot = '0;
  logic                       fault_compare_parity = 1'b0;
  logic                       fault_retry_parity = 1'b0;
  logic                       fault_stored_parity = 1'b0;
  logic                       fault_even_corruption = 1'b0;
  logic [3:0]                 fault_taken;

  staging dut (.*);

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  int unsigned random_state = SEED;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_word() % limit);
  endfunction

  // --------------------------------------------------------------------------
  // Reference contents and slot states
  // --------------------------------------------------------------------------

  typedef enum int { SLOT_FREE, SLOT_WRITING, SLOT_WRITTEN, SLOT_GRANTED, SLOT_COMPARED } slot_state_t;

  logic [63:0]   reference [ENTRIES][512];
  slot_state_t   slot_state [ENTRIES];
  int            slot_length [ENTRIES];
  int            slot_ready_cycle [ENTRIES];
  int            slot_order [ENTRIES];
  int            slot_fault [ENTRIES];      // planted fault kind, -1 none
  bit            slot_read1_done [ENTRIES];
  bit            slot_corrupt [ENTRIES];    // word 0 byte 0 holds two flipped bits
  int            order_next = 0;

  localparam int FAULT_COMPARE = 0;
  localparam int FAULT_RETRY   = 1;
  localparam int FAULT_STORED  = 2;
  localparam int FAULT_EVEN    = 3;

  int cycle = 0;
  int errors = 0;

  // Phases: 0 mixed slots, 1 groups 0 and 1 only, 2 bursts, 3 faults
  int phase = 0;
  int jobs_started = 0;
  int jobs_compared = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  // --------------------------------------------------------------------------
  // Engines
  // --------------------------------------------------------------------------

  bit  engine_busy [ENGINES];
  int  engine_slot [ENGINES];
  int  engine_words [ENGINES];
  int  engine_next [ENGINES];
  int  engine_countdown [ENGINES];
  int  engine_wait [ENGINES];
  int  engine_wait_max = 0;
  bit  engine_burst [ENGINES];

  function automatic int pick_length();
    case (random_below(6))
      0:       return 1 + random_below(16);
      1:       return 4096;
      2:       return 4089 + random_below(8);
      default: return 1 + random_below(4096);
    endcase
  endfunction

  function automatic int pick_free_slot();
    int candidates [ENTRIES];
    int count;
    count = 0;
    for (int s = 0; s < ENTRIES; s++)
      if (slot_state[s] == SLOT_FREE && (phase != 1 || s % 4 < 2))
        candidates[count++] = s;
    if (count == 0)
      return -1;
    return candidates[random_below(count)];
  endfunction

  task automatic start_job(input int e, input int s);
    int length;
    length = (phase == 3) ? 64 + random_below(512) : pick_length();
    slot_state[s]      = SLOT_WRITING;
    slot_length[s]     = length;
    slot_read1_done[s] = 1'b0;
    slot_corrupt[s]    = slot_fault[s] == FAULT_EVEN;
    if (slot_corrupt[s])
      slot_fault[s] = -1;
    for (int w = 0; w < (length + 7) / 8; w++)
      reference[s][w] = {random_word(), random_word()};
    engine_busy[e]      = 1'b1;
    engine_slot[e]      = s;
    engine_words[e]     = (length + 7) / 8;
    engine_next[e]      = 0;
    engine_countdown[e] = random_below(8);
    engine_burst[e]     = phase == 2 && random_below(2) == 0;
    jobs_started++;
  endtask

  // --------------------------------------------------------------------------
  // Decoder model
  // --------------------------------------------------------------------------

  bit  decoding = 1'b0;
  int  decode_slot = -1;
  int  decode_position;
  int  decode_stop;
  int  decode_wait;
  int  idle_after = 0;
  int  end_delay = 0;

  // Decoder back end: a copy cycle's bytes reach out_valid OUTPUT_DELAY
  // cycles later, and the next job may be granted before they do
  localparam int OUTPUT_DELAY = 4;
  bit           pipe_valid [OUTPUT_DELAY];
  bit           pipe_last [OUTPUT_DELAY];
  int           pipe_slot [OUTPUT_DELAY];
  logic [7:0]   pipe_enable [OUTPUT_DELAY];
  logic [63:0]  pipe_data [OUTPUT_DELAY];
  int           pipe_position [OUTPUT_DELAY];
  bit           pipe_mismatch [OUTPUT_DELAY];
  bit           pipe_parity [OUTPUT_DELAY];
  int           overlapped_grants = 0;
  int           out_last_cycle [ENTRIES];
  int           lone_lasts = 0;
  int           grants_with_last = 0;
  bit           last_driven;

  // Expected compare results by cycle
  bit  expect_valid [8];
  bit  expect_mismatch [8];
  bit  expect_parity [8];
  int  compares = 0;
  int  mismatches_planted = 0;
  int  alignment_seen [8][9];

  function automatic int oldest_written_slot();
    int best, best_order;
    best = -1;
    best_order = 0;
    for (int s = 0; s < ENTRIES; s++)
      if (slot_state[s] == SLOT_WRITTEN && slot_ready_cycle[s] <= cycle &&
          (best < 0 || slot_order[s] < best_order)) begin
        best = s;
        best_order = slot_order[s];
      end
    return best;
  endfunction

  // --------------------------------------------------------------------------
  // Reader 1 client
  // --------------------------------------------------------------------------

  bit  reader_busy = 1'b0;
  int  reader_slot;
  int  reader_next;
  int  reader_last;
  bit  reader_stored;
  bit  reader_pending = 1'b0;
  int            reader_expect_cycle [$];
  int            reader_expect_slot [$];
  int            reader_expect_word [$];
  logic [63:0]   reader_expect_data [$];
  int            reader_expect_fault [$];    // fault kind, -1 none
  int  reader_words = 0;
  int  reader_refused = 0;
  int  reader_refused_by_compare = 0;

  // --------------------------------------------------------------------------
  // Faults
  // --------------------------------------------------------------------------

  int  faults_planted [4];
  int  faults_caught [4];
  int  even_taken = 0;
  bit  faults_pending;
  bit  all_kinds_planted;
  bit  drained;

  // --------------------------------------------------------------------------
  // Cycle process
  // --------------------------------------------------------------------------

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      random_state = seed;
    for (int s = 0; s < ENTRIES; s++) begin
      slot_state[s] = SLOT_FREE;
      slot_fault[s] = -1;
    end
    for (int e = 0; e < ENGINES; e++)
      engine_busy[e] = 1'b0;
    for (int i = 0; i < 8; i++)
      expect_valid[i] = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    started = 1'b1;
  end

  // A reset in mid-traffic drops every job in flight, and requests are
  // presented through it and in the first cycle after it
  int  reset_cycles = 0;
  int  resets_done = 0;
  int  after_reset = 0;

  task automatic drop_all();
    for (int s = 0; s < ENTRIES; s++) begin
      slot_state[s] = SLOT_FREE;
      slot_read1_done[s] = 1'b0;
      slot_corrupt[s] = 1'b0;
    end
    for (int e = 0; e < ENGINES; e++) begin
      engine_busy[e] = 1'b0;
      engine_wait[e] = 0;
      engine_countdown[e] = 0;
    end
    for (int i = 0; i < 8; i++)
      expect_valid[i] = 1'b0;
    decoding = 1'b0;
    idle_after = 0;
    end_delay = 0;
    for (int k = 0; k < OUTPUT_DELAY; k++) begin
      pipe_valid[k] = 1'b0;
      pipe_last[k]  = 1'b0;
    end
    reader_busy = 1'b0;
    reader_expect_cycle.delete();
    reader_expect_slot.delete();
    reader_expect_word.delete();
    reader_expect_data.delete();
    reader_expect_fault.delete();
  endtask

  bit  started = 1'b0;

  always @(posedge clk) if (started && reset_cycles > 0) begin
    cycle++;
    if (stage_ready !== '0)
      fail("stage_ready high in reset");
    if (read1_request && read1_accept !== 1'b0)
      fail("read1_accept high in reset");
    if (compare_valid || read1_valid)
      fail("result valid in reset");
    stage_valid   <= '1;
    read1_request <= 1'b1;
    compare_start <= 1'b0;
    out_valid     <= 1'b0;
    out_last      <= 1'b0;
    reset_cycles--;
    if (reset_cycles == 0) begin
      rst_n <= 1'b1;
      after_reset = 1;
    end
  end

  always @(posedge clk) if (started && reset_cycles == 0 && rst_n) begin
    cycle++;

    // First cycles after a reset: nothing taken in the first, all free in the second
    if (after_reset == 1) begin
      if (stage_ready !== '0 || read1_accept !== 1'b0)
        fail("request accepted in the first cycle after reset");
      after_reset = 2;
    end else if (after_reset == 2) begin
      if (stage_ready !== '1)
        fail("holding registers not free after reset");
      after_reset = 0;
    end

    // Phase by progress
    phase = (jobs_started * 5) / JOBS;
    if (phase > 3)
      phase = 3;

    // ------------------------------------------------------------------------
    // Compare results of this cycle
    // ------------------------------------------------------------------------

    if (compare_valid !== expect_valid[cycle % 8])
      fail($sformatf("compare_valid %0b, expected %0b", compare_valid, expect_valid[cycle % 8]));
    else if (compare_valid) begin
      compares++;
      if (compare_mismatch !== expect_mismatch[cycle % 8])
        fail($sformatf("compare_mismatch %0b, expected %0b", compare_mismatch, expect_mismatch[cycle % 8]));
      if (compare_parity_error !== expect_parity[cycle % 8])
        fail($sformatf("compare_parity_error %0b, expected %0b", compare_parity_error, expect_parity[cycle % 8]));
      if (compare_parity_error && expect_parity[cycle % 8])
        faults_caught[FAULT_COMPARE]++;
    end
    expect_valid[cycle % 8] = 1'b0;

    // ------------------------------------------------------------------------
    // Reader 1 results
    // ------------------------------------------------------------------------

    if (reader_expect_cycle.size() > 0 && reader_expect_cycle[0] == cycle) begin
      int s, w, fault;
      logic [63:0] expected;
      s = reader_expect_slot.pop_front();
      w = reader_expect_word.pop_front();
      expected = reader_expect_data.pop_front();
      fault = reader_expect_fault.pop_front();
      void'(reader_expect_cycle.pop_front());
      if (read1_valid !== 1'b1)
        fail("read1_valid missing");
      else begin
        reader_words++;
        if (read1_data !== expected)
          fail($sformatf("reader 1 slot %0d word %0d data %h, expected %h", s, w, read1_data, expected));
        if (read1_parity_error !== (fault >= 0))
          fail($sformatf("reader 1 slot %0d word %0d parity flag %0b, expected %0b", s, w, read1_parity_error, fault >= 0));
        if (fault >= 0 && read1_parity_error)
          faults_caught[fault]++;
      end
    end else if (read1_valid)
      fail("unexpected read1_valid");

    // Accepted requests
    if (read1_request) begin
      if (read1_accept) begin
        int kind, fault;
        logic [63:0] expected;
        kind = read1_stored ? FAULT_STORED : FAULT_RETRY;
        fault = -1;
        if (slot_fault[read1_slot] == kind) begin
          fault = kind;
          slot_fault[read1_slot] = -1;
        end
        if (fault_taken[kind] !== (fault >= 0))
          fail($sformatf("reader 1 fault_taken %0b, expected %0b", fault_taken[kind], fault >= 0));
        expected = reference[read1_slot][read1_index];
        if (read1_index == 0 && slot_corrupt[read1_slot])
          expected[1:0] = ~expected[1:0];
        reader_expect_cycle.push_back(cycle + 2);
        reader_expect_slot.push_back(read1_slot);
        reader_expect_word.push_back(read1_index);
        reader_expect_data.push_back(expected);
        reader_expect_fault.push_back(fault);
        reader_next++;
      end else begin
        reader_refused++;
        if (decoding && decode_slot % 4 == read1_slot % 4)
          reader_refused_by_compare++;
      end
    end
    if (fault_taken[1] || fault_taken[2])
      if (!(read1_request && read1_accept))
        fail("reader 1 fault taken without an accepted read");

    // ------------------------------------------------------------------------
    // Engines: words taken in this cycle
    // ------------------------------------------------------------------------

    for (int e = 0; e < ENGINES; e++) begin
      if (stage_valid[e] && !stage_ready[e]) begin
        engine_wait[e]++;
        if (engine_wait[e] > engine_wait_max)
          engine_wait_max = engine_wait[e];
        if (engine_wait[e] >= 8)
          fail($sformatf("engine %0d word waited %0d cycles", e, engine_wait[e]));
      end
      if (stage_valid[e] && stage_ready[e]) begin
        int s;
        s = engine_slot[e];
        engine_wait[e] = 0;
        engine_next[e]++;
        engine_countdown[e] = engine_burst[e] ? 0 : 7;
        if (engine_next[e] == engine_words[e]) begin
          engine_busy[e]      = 1'b0;
          slot_state[s]       = SLOT_WRITTEN;
          slot_order[s]       = order_next++;
          slot_ready_cycle[s] = cycle + (random_below(3) == 0 ? 0 : random_below(40));
          engine_countdown[e] = random_below(16);
        end
      end
    end

    // Even corruption lands on word 0 of the next job on its slot
    if (fault_taken[3]) begin
      fault_even_corruption <= 1'b0;
      even_taken++;
    end
    if (fault_taken[0])
      fault_compare_parity <= 1'b0;
    if (fault_taken[1])
      fault_retry_parity <= 1'b0;
    if (fault_taken[2])
      fault_stored_parity <= 1'b0;

    // Next words
    for (int e = 0; e < ENGINES; e++) begin
      if (!engine_busy[e]) begin
        stage_valid[e] <= 1'b0;
        if (engine_countdown[e] > 0)
          engine_countdown[e]--;
        else if (jobs_started < JOBS || (faults_pending && jobs_started < 2 * JOBS)) begin
          int s;
          s = pick_free_slot();
          if (s >= 0)
            start_job(e, s);
        end
      end
      if (engine_busy[e]) begin
        if (stage_valid[e] && !stage_ready[e])
          ;
        else if (engine_countdown[e] > 0) begin
          engine_countdown[e]--;
          stage_valid[e] <= 1'b0;
        end else begin
          stage_valid[e] <= 1'b1;
          stage_entry[e] <= 4'(engine_slot[e]);
          stage_index[e] <= 9'(engine_next[e]);
          stage_data[e]  <= reference[engine_slot[e]][engine_next[e]];
        end
      end
    end

    // ------------------------------------------------------------------------
    // Decoder
    // ------------------------------------------------------------------------

    compare_start <= 1'b0;
    out_valid     <= 1'b0;
    out_last      <= 1'b0;

    // Output of the back end
    last_driven = pipe_last[OUTPUT_DELAY-1];
    if (pipe_valid[OUTPUT_DELAY-1]) begin
      out_valid    <= 1'b1;
      out_enable   <= pipe_enable[OUTPUT_DELAY-1];
      out_data     <= pipe_data[OUTPUT_DELAY-1];
      out_position <= 12'(pipe_position[OUTPUT_DELAY-1]);
      expect_valid[(cycle + 3) % 8]    = 1'b1;
      expect_mismatch[(cycle + 3) % 8] = pipe_mismatch[OUTPUT_DELAY-1];
      expect_parity[(cycle + 3) % 8]   = pipe_parity[OUTPUT_DELAY-1];
    end
    if (pipe_last[OUTPUT_DELAY-1]) begin
      out_last <= 1'b1;
      slot_state[pipe_slot[OUTPUT_DELAY-1]] = SLOT_COMPARED;
      out_last_cycle[pipe_slot[OUTPUT_DELAY-1]] = cycle;
      jobs_compared++;
      if (!pipe_valid[OUTPUT_DELAY-1])
        lone_lasts++;
    end
    for (int k = OUTPUT_DELAY - 1; k > 0; k--) begin
      pipe_valid[k]    = pipe_valid[k-1];
      pipe_last[k]     = pipe_last[k-1];
      pipe_slot[k]     = pipe_slot[k-1];
      pipe_enable[k]   = pipe_enable[k-1];
      pipe_data[k]     = pipe_data[k-1];
      pipe_position[k] = pipe_position[k-1];
      pipe_mismatch[k] = pipe_mismatch[k-1];
      pipe_parity[k]   = pipe_parity[k-1];
    end
    pipe_valid[0] = 1'b0;
    pipe_last[0]  = 1'b0;
    pipe_slot[0]  = decode_slot;

    // Copy cycles of the job in the front end; its end item may come with
    // its last bytes or in a later cycle of its own
    if (decoding) begin
      if (decode_wait > 0)
        decode_wait--;
      else if (decode_position >= decode_stop) begin
        if (end_delay > 0)
          end_delay--;
        else begin
          decoding = 1'b0;
          pipe_last[0] = 1'b1;
          idle_after = random_below(3) == 0 ? 0 : random_below(6);
        end
      end else if (random_below(8) == 0) begin
        // Gap in the output
      end else begin
        int count, offset;
        logic [7:0] enable;
        logic [63:0] data;
        bit mismatch, parity;
        mismatch = 1'b0;
        parity = 1'b0;
        count = (random_below(3) == 0) ? 1 + random_below(8) : 8;
        if (count > decode_stop - decode_position)
          count = decode_stop - decode_position;
        offset = decode_position % 8;
        enable = '0;
        data = '0;
        for (int k = 0; k < count; k++) begin
          int position, lane;
          position = decode_position + k;
          lane = position % 8;
          enable[lane] = 1'b1;
          data[lane*8 +: 8] = reference[decode_slot][position / 8][lane*8 +: 8];
          if (position == 0 && slot_fault[decode_slot] == FAULT_COMPARE)
            parity = 1'b1;
          if (position == 0 && slot_corrupt[decode_slot]) begin
            mismatch = 1'b1;
            faults_caught[FAULT_EVEN]++;
          end
        end
        // Random lanes outside the enables carry junk
        for (int lane = 0; lane < 8; lane++)
          if (!enable[lane])
            data[lane*8 +: 8] = 8'(random_word());
        if (random_below(200) == 0 && !mismatch) begin
          int lane;
          lane = (offset + random_below(count)) % 8;
          data[lane*8 +: 8] = data[lane*8 +: 8] ^ 8'(1 << random_below(8));
          mismatch = 1'b1;
          mismatches_planted++;
        end
        alignment_seen[offset][count]++;
        pipe_valid[0]    = 1'b1;
        pipe_enable[0]   = enable;
        pipe_data[0]     = data;
        pipe_position[0] = decode_position;
        pipe_mismatch[0] = mismatch;
        pipe_parity[0]   = parity;
        if (parity)
          slot_fault[decode_slot] = -1;
        decode_position += count;
        if (decode_position >= decode_stop) begin
          end_delay = random_below(4) == 0 ? 1 + random_below(2) : 0;
          if (end_delay == 0) begin
            decoding = 1'b0;
            pipe_last[0] = 1'b1;
            idle_after = random_below(3) == 0 ? 0 : random_below(6);
          end
        end
      end
    end else if (idle_after > 0) begin
      idle_after--;
    end else begin
      int s;
      s = oldest_written_slot();
      if (s >= 0) begin
        decoding        = 1'b1;
        decode_slot     = s;
        decode_position = 0;
        decode_stop     = (random_below(10) == 0 && slot_fault[s] != FAULT_COMPARE && !slot_corrupt[s]) ?
                          random_below(slot_length[s]) : slot_length[s];
        decode_wait     = DECODER_LATENCY - OUTPUT_DELAY - 1;
        end_delay       = 0;
        slot_state[s]   = SLOT_GRANTED;
        if (last_driven)
          grants_with_last++;
        for (int k = 0; k < OUTPUT_DELAY; k++)
          if (pipe_valid[k] || pipe_last[k]) begin
            overlapped_grants++;
            break;
          end
        compare_start  <= 1'b1;
        compare_slot   <= 4'(s);
        compare_length <= 13'(slot_length[s]);
      end
    end

    // ------------------------------------------------------------------------
    // Reader 1 requests
    // ------------------------------------------------------------------------

    if (reader_busy && reader_next > reader_last) begin
      reader_busy = 1'b0;
      slot_read1_done[reader_slot] = 1'b1;
    end
    if (!reader_busy) begin
      // Any written slot, often the one in the compare's group
      int candidates [ENTRIES];
      int count;
      count = 0;
      for (int s = 0; s < ENTRIES; s++)
        if (slot_state[s] != SLOT_FREE && slot_state[s] != SLOT_WRITING && !slot_read1_done[s] &&
            slot_ready_cycle[s] <= cycle)
          candidates[count++] = s;
      if (count > 0) begin
        reader_busy   = 1'b1;
        reader_slot   = candidates[random_below(count)];
        reader_next   = 0;
        reader_last   = (slot_length[reader_slot] - 1) / 8;
        reader_stored = random_below(2) == 0;
        if (slot_fault[reader_slot] == FAULT_RETRY || slot_fault[reader_slot] == FAULT_STORED)
          reader_stored = slot_fault[reader_slot] == FAULT_STORED;
        if (random_below(2) == 0) begin
          reader_next = random_below(reader_last + 1);
          reader_last = reader_next + random_below(reader_last - reader_next + 1);
        end
      end
    end
    if (reader_busy && random_below(4) != 0) begin
      read1_request <= 1'b1;
      read1_slot    <= 4'(reader_slot);
      read1_index   <= 9'(reader_next);
      read1_stored  <= reader_stored;
    end else
      read1_request <= 1'b0;

    // Compared and read slots are freed
    for (int s = 0; s < ENTRIES; s++)
      if (slot_state[s] == SLOT_COMPARED && slot_read1_done[s] && !(reader_busy && reader_slot == s))
        slot_state[s] = SLOT_FREE;

    // ------------------------------------------------------------------------
    // Fault plants in the last phase, each on an idle slot
    // ------------------------------------------------------------------------

    // Jobs go on past JOBS until every kind of fault has been planted once
    all_kinds_planted = faults_planted[0] > 0 && faults_planted[1] > 0 && faults_planted[2] > 0 &&
                        faults_planted[3] > 0;
    if (phase == 3 && (jobs_started < JOBS || !all_kinds_planted)) begin
      int kind, s;
      kind = (faults_planted[0] + faults_planted[1] + faults_planted[2] + faults_planted[3]) % 4;
      s = -1;
      for (int t = 0; t < ENTRIES; t++)
        // Reader 0 leaves a job's slot in the cycle after its out_last
        if (slot_state[t] == SLOT_FREE && t != decode_slot && !slot_corrupt[t] &&
            !(reader_busy && reader_slot == t) && cycle > out_last_cycle[t] + 2)
          s = t;
      if (s >= 0 &&
          !fault_compare_parity && !fault_retry_parity && !fault_stored_parity && !fault_even_corruption) begin
        bit planted;
        planted = 1'b1;
        for (int t = 0; t < ENTRIES; t++)
          if (slot_fault[t] >= 0)
            planted = 1'b0;
        if (planted) begin
          slot_fault[s] = kind;
          fault_slot   <= 4'(s);
          faults_planted[kind]++;
          case (kind)
            FAULT_COMPARE: fault_compare_parity  <= 1'b1;
            FAULT_RETRY:   fault_retry_parity    <= 1'b1;
            FAULT_STORED:  fault_stored_parity   <= 1'b1;
            default:       fault_even_corruption <= 1'b1;
          endcase
        end
      end
    end

    // ------------------------------------------------------------------------
    // Reset in mid-traffic, once in the burst phase
    // ------------------------------------------------------------------------

    if (phase == 2 && resets_done == 0 && decoding && reader_busy) begin
      resets_done++;
      reset_cycles = 2 + random_below(4);
      rst_n <= 1'b0;
      drop_all();
    end

    // ------------------------------------------------------------------------
    // End
    // ------------------------------------------------------------------------

    faults_pending = fault_compare_parity || fault_retry_parity || fault_stored_parity || fault_even_corruption ||
                     !all_kinds_planted;
    for (int t = 0; t < ENTRIES; t++)
      if (slot_fault[t] >= 0)
        faults_pending = 1'b1;
    drained = !decoding;
    for (int t = 0; t < ENTRIES; t++)
      if (slot_state[t] == SLOT_WRITING || slot_state[t] == SLOT_WRITTEN || slot_state[t] == SLOT_GRANTED)
        drained = 1'b0;
    for (int i = 0; i < 8; i++)
      if (expect_valid[i])
        drained = 1'b0;
    if ((jobs_started >= JOBS && drained && !reader_busy && !faults_pending &&
         reader_expect_cycle.size() == 0) || cycle > JOBS * 2000) begin
      int covered;
      covered = 0;
      for (int offset = 0; offset < 8; offset++)
        for (int count = 1; count <= 8; count++)
          if (alignment_seen[offset][count] > 0)
            covered++;
      $display("jobs %0d, compares %0d, planted mismatches %0d, reader 1 words %0d",
               jobs_compared, compares, mismatches_planted, reader_words);
      $display("reader 1 refused %0d cycles, %0d of them by reader 0 on its group",
               reader_refused, reader_refused_by_compare);
      $display("longest engine wait %0d cycles, alignments covered %0d of 64, resets %0d",
               engine_wait_max, covered, resets_done);
      $display("grants before the previous job's out_last %0d (%0d in its cycle), out_last without bytes %0d",
               overlapped_grants, grants_with_last, lone_lasts);
      $display("faults planted/caught: compare %0d/%0d, retry %0d/%0d, stored %0d/%0d, even %0d/%0d (taken %0d)",
               faults_planted[0], faults_caught[0], faults_planted[1], faults_caught[1],
               faults_planted[2], faults_caught[2], faults_planted[3], faults_caught[3], even_taken);
      if (cycle > JOBS * 2000)
        fail("timed out");
      if (covered != 64)
        fail("not every alignment was compared");
      if (reader_refused_by_compare == 0)
        fail("reader 1 never met reader 0");
      if (resets_done == 0)
        fail("no reset in mid-traffic");
      if (overlapped_grants == 0 || grants_with_last == 0 || lone_lasts == 0)
        fail("no grant overlapped a job's last bytes, or no out_last came alone");
      for (int kind = 0; kind < 4; kind++)
        if (faults_caught[kind] == 0 || faults_caught[kind] != faults_planted[kind])
          fail($sformatf("fault kind %0d planted %0d times, caught %0d times", kind,
                         faults_planted[kind], faults_caught[kind]));
      if (even_taken != faults_planted[FAULT_EVEN])
        fail("even corruption taken a different number of times than planted");
      if (errors != 0)
        $fatal(1, "FAIL: %0d errors", errors);
      $display("PASS");
      $finish;
    end
  end

endmodule
