// ============================================================================
// back_bench.sv
// Decoder back end against a cycle reference
// ============================================================================

// The reference copies items by the rules of the copy stage, and a stand-in
// for the front end takes one word a cycle under the group credit and writes
// its group 8 cycles later. Every output, group_release and end_taken is
// compared in every cycle.
module back_bench;
  import verify_pkg::*;

  localparam int KIND_LITERAL = 0;
  localparam int KIND_MATCH   = 1;
  localparam int KIND_END     = 2;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               group_valid;
  logic [3:0]         group_count;
  logic [7:0][1:0]    item_kind;
  logic [7:0][8:0]    item_value;
  logic [7:0][11:0]   item_distance;
  logic [7:0][12:0]   item_end;
  logic [7:0][2:0]    item_matches;
  logic [7:0]         group_code;
  logic [1:0]         group_release;
  logic               end_taken;
  logic               out_valid;
  logic [7:0]         out_enable;
  logic [63:0]        out_data;
  logic [11:0]        out_position;
  logic               out_last;
  logic               verdict_valid;
  logic [7:0]         verdict_code;
  logic [12:0]        verdict_cycles;

  decoder_back dut (.*);

  always #5 clk = !clk;

  // --------------------------------------------------------------------------
  // Jobs
  // --------------------------------------------------------------------------

  // Items of the job in the front end, by job
  int          job_kind [$];
  int          job_value [$];
  int          job_distance [$];
  int          job_group_size [$];
  byte         job_bytes [$];
  int          job_code;
  string       job_mode;

  int unsigned seed = 1;
  int          jobs_wanted = 300;
  int          errors = 0;
  int          cycle = 0;

  function automatic int pick(int low, int high);
    return low + int'($urandom_range(high - low));
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 20)
      $display("FAIL cycle %0d: %s", cycle, text);
  endtask

  // Distances that reach into the current and the three previous copy cycles
  function automatic int short_distance(int position);
    int limit;
    limit = position < 24 ? position : 24;
    return pick(1, limit);
  endfunction

  function automatic void make_job(int number);
    int n;
    int position;
    int mode;
    bit failing;
    job_kind.delete();
    job_value.delete();
    job_distance.delete();
    job_group_size.delete();
    job_bytes.delete();

    mode = number < 6 ? number : pick(0, 9);
    case (mode)
      0, 6:    job_mode = "short";
      1:       job_mode = "run";
      2, 7, 8: job_mode = "mixed";
      3:       job_mode = "literal";
      4:       job_mode = "error";
      default: job_mode = "long";
    endcase
    failing = job_mode == "error";
    n = job_mode == "long" ? pick(1000, 4096) : pick(1, 900);
    if (failing) n = pick(0, 2) == 0 ? 0 : pick(1, 300);
    if (job_mode == "run") n = pick(600, 4096);

    position = 0;
    while (position < n) begin
      int room;
      bit match;
      room  = n - position;
      match = position > 0 && room >= 3;
      case (job_mode)
        "short":   match = match && pick(0, 9) < 8;
        "run":     match = match && pick(0, 19) != 0;
        "literal": match = match && pick(0, 9) == 0;
        default:   match = match && pick(0, 9) < 5;
      endcase
      if (match) begin
        int length;
        int distance;
        case (job_mode)
          "short": begin
            length   = pick(3, 10);
            distance = short_distance(position);
          end
          "run": begin
            length   = 258;
            distance = pick(0, 3) == 0 ? short_distance(position) : 1;
          end
          default: begin
            length   = pick(0, 3) == 0 ? pick(3, 258) : pick(3, 20);
            distance = pick(0, 1) == 0 ? short_distance(position)
                                       : pick(1, position < 4095 ? position : 4095);
          end
        endcase
        if (length > room) length = room;
        if (length < 3) length = 3;
        job_kind.push_back(KIND_MATCH);
        job_value.push_back(length);
        job_distance.push_back(distance);
        for (int b = 0; b < length; b++)
          job_bytes.push_back(job_bytes[position + b - distance]);
        position += length;
      end else begin
        byte value;
        value = byte'($urandom);
        job_kind.push_back(KIND_LITERAL);
        job_value.push_back(int'(value) & 255);
        job_distance.push_back(0);
        job_bytes.push_back(value);
        position += 1;
      end
    end
    job_kind.push_back(KIND_END);
    job_value.push_back(0);
    job_distance.push_back(0);
    job_code = failing ? pick(1, 11) : 0;

    // Groups of 1 to 8 items with at most 6 match_total; the end item may sit alone
    begin
      int i;
      i = 0;
      while (i < job_kind.size()) begin
        int size;
        int pairs;
        int limit;
        limit = pick(0, 3) == 0 ? pick(1, 8) : 8;
        size  = 0;
        pairs = 0;
        while (i + size < job_kind.size() && size < limit) begin
          if (job_kind[i + size] == KIND_MATCH) begin
            if (pairs == 6) break;
            pairs++;
          end
          if (job_kind[i + size] == KIND_END && size > 0 && pick(0, 3) == 0) break;
          size++;
        end
        job_group_size.push_back(size);
        i += size;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Front end stand-in
  // --------------------------------------------------------------------------

  int group_first [$];     // first item of each group of the job in front
  int front_groups;
  int front_taken;
  int loop_start;
  int job_start;
  bit front_active;
  bit front_stalls;
  int job_number;

  // Groups on their way to the queue: write cycle and contents
  int          write_cycle [$];
  int          write_first [$];
  int          write_size [$];

  int          taken_total;
  int          released_total;

  // Items and output of the job in the copy stage (one job at a time)
  int          copy_kind [$];
  int          copy_value [$];
  int          copy_distance [$];
  int          copy_end [$];
  byte         copy_bytes [$];
  int          copy_code;
  int          queue_first [$];
  int          queue_size [$];
  int          queue_usable [$];
  int          copy_next;
  int          copy_left;
  int          copy_position;
  int          first_bytes_cycle;
  int          last_bytes_cycle;

  // Expected outputs
  int          expect_cycle [$];
  int          expect_position [$];
  int          expect_count [$];
  byte         expect_data [$][8];
  int          expect_last_cycle [$];
  int          expect_verdict_cycle [$];
  int          expect_verdict_code [$];
  int          expect_verdict_cycles [$];

  // Coverage
  int covered_two_short_chain = 0;
  int covered_chain_distance [25];
  int covered_own_cycle = 0;
  int covered_through_first = 0;
  int covered_recent = 0;
  int covered_older = 0;
  int covered_oldest = 0;
  int covered_history = 0;
  int covered_run = 0;
  int covered_back_to_back = 0;
  int covered_credit_full = 0;
  int covered_third_group_end = 0;
  int covered_empty_jobs = 0;
  int covered_partial = 0;
  int bytes_total = 0;
  int jobs_done = 0;
  int cycle_starts [$];
  int last_short_pair_cycle = -10;

  task automatic start_job(int start_cycle);
    int running_end;
    int running_matches;
    make_job(job_number);
    job_number++;
    group_first.delete();
    begin
      int i;
      i = 0;
      foreach (job_group_size[g]) begin
        group_first.push_back(i);
        i += job_group_size[g];
      end
    end
    front_groups = job_group_size.size();
    front_taken  = 0;
    loop_start   = start_cycle + 12;
    job_start    = start_cycle;
    front_active = 1'b1;
    front_stalls = pick(0, 9) == 0;

    copy_kind     = job_kind;
    copy_value    = job_value;
    copy_distance = job_distance;
    copy_bytes    = job_bytes;
    copy_code     = job_code;
    copy_end.delete();
    running_end = 0;
    foreach (copy_kind[i]) begin
      if (copy_kind[i] == KIND_LITERAL) running_end += 1;
      if (copy_kind[i] == KIND_MATCH) running_end += copy_value[i];
      copy_end.push_back(running_end);
    end
    copy_next = 0;
    copy_left = 0;
    copy_position = 0;
    first_bytes_cycle = -1;
    last_bytes_cycle = -1;
    cycle_starts.delete();
  endtask

  // Items of one group driven in its write cycle
  task automatic drive_group(int first, int size);
    int running_end;
    int running_matches;
    running_end     = 0;
    running_matches = 0;
    for (int i = 0; i < first; i++) begin
      if (copy_kind[i] == KIND_MATCH) running_matches++;
    end
    running_end = first == 0 ? 0 : copy_end[first - 1];
    group_valid   = 1'b1;
    group_count   = 4'(size);
    item_kind     = 'x;
    item_value    = 'x;
    item_distance = 'x;
    item_end      = 'x;
    item_matches  = 'x;
    group_code    = 8'(copy_code);
    for (int k = 0; k < size; k++) begin
      int i;
      i = first + k;
      if (copy_kind[i] == KIND_MATCH) running_matches++;
      item_kind[k]     = 2'(copy_kind[i]);
      item_value[k]    = copy_kind[i] == KIND_END ? 'x : 9'(copy_value[i]);
      item_distance[k] = copy_kind[i] == KIND_MATCH ? 12'(copy_distance[i]) : 'x;
      item_end[k]      = 13'(copy_end[i]);
      item_matches[k]  = 3'(running_matches % 8);
    end
  endtask

  // --------------------------------------------------------------------------
  // Reference copy stage
  // --------------------------------------------------------------------------

  int  ref_released;
  bit  ref_ended;
  int  ref_bytes;

  task automatic reference_copy();
    int  match_total;
    int  start;
    int  usable;
    byte lane_data [8];
    int  short_matches;
    int  short_distance_seen [2];
    int  first_match_start;
    int  first_match_end;
    ref_released = 0;
    ref_ended    = 1'b0;
    ref_bytes    = 0;
    match_total      = 0;
    start        = copy_position;
    short_matches = 0;
    usable = 0;
    foreach (queue_usable[g])
      if (queue_usable[g] <= cycle) usable++;
    for (int g = 0; g < 2 && g < usable; g++) begin
      int group_end;
      bit stop;
      group_end = queue_first[g] + queue_size[g];
      stop = 1'b0;
      while (copy_next < group_end && !stop) begin
        int i;
        i = copy_next;
        if (copy_kind[i] == KIND_END) begin
          copy_next++;
          ref_ended = 1'b1;
        end else if (ref_bytes == 8) begin
          stop = 1'b1;
        end else if (copy_kind[i] == KIND_LITERAL) begin
          ref_bytes++;
          copy_next++;
        end else if (match_total == 2) begin
          stop = 1'b1;
        end else begin
          int take;
          if (copy_left == 0) copy_left = copy_value[i];
          take = copy_left < 8 - ref_bytes ? copy_left : 8 - ref_bytes;
          // Where each byte's source lies
          for (int b = 0; b < take; b++) begin
            int source;
            source = start + ref_bytes + b - copy_distance[i];
            if (match_total == 1 && source >= first_match_start && source < first_match_end)
              covered_through_first++;
            if (source >= start) covered_own_cycle++;
            else if (cycle_starts.size() >= 1 && source >= cycle_starts[0]) covered_recent++;
            else if (cycle_starts.size() >= 2 && source >= cycle_starts[1]) covered_older++;
            else if (cycle_starts.size() >= 3 && source >= cycle_starts[2]) covered_oldest++;
            else covered_history++;
          end
          if (copy_distance[i] <= 24) begin
            short_distance_seen[short_matches] = copy_distance[i];
            short_matches++;
          end
          if (copy_value[i] == 258 && copy_distance[i] == 1 && copy_left == 258) covered_run++;
          if (match_total == 0) begin
            first_match_start = start + ref_bytes;
            first_match_end   = start + ref_bytes + take;
          end
          ref_bytes += take;
          copy_left -= take;
          match_total++;
          if (copy_left == 0) copy_next++;
          else begin
            stop = 1'b1;
            covered_partial++;
          end
        end
      end
      if (copy_next < group_end) break;
      ref_released++;
    end
    // End item alone in the third group while the first two leave
    if (usable >= 3 && ref_released == 2 && queue_size[2] == 1 && copy_kind[queue_first[2]] == KIND_END)
      covered_third_group_end++;
    if (short_matches == 2) begin
      if (last_short_pair_cycle == cycle - 1) begin
        covered_two_short_chain++;
        covered_chain_distance[short_distance_seen[0]]++;
        covered_chain_distance[short_distance_seen[1]]++;
      end
      last_short_pair_cycle = cycle;
    end
    repeat (ref_released) begin
      void'(queue_first.pop_front());
      void'(queue_size.pop_front());
      void'(queue_usable.pop_front());
    end

    // Bytes of the cycle, in lanes by position
    if (ref_bytes > 0) begin
      foreach (lane_data[l]) lane_data[l] = 8'hxx;
      for (int b = 0; b < ref_bytes; b++)
        lane_data[(start + b) % 8] = copy_bytes[start + b];
      expect_cycle.push_back(cycle + COPY_TO_OUTPUT);
      expect_position.push_back(start);
      expect_count.push_back(ref_bytes);
      expect_data.push_back(lane_data);
      if (first_bytes_cycle < 0) first_bytes_cycle = cycle;
      last_bytes_cycle = cycle;
      bytes_total += ref_bytes;
    end
    copy_position += ref_bytes;
    cycle_starts.push_front(start);
    if (cycle_starts.size() > 3) void'(cycle_starts.pop_back());
    if (ref_ended) begin
      expect_last_cycle.push_back(cycle + COPY_TO_OUTPUT);
      expect_verdict_cycle.push_back(cycle + COPY_TO_OUTPUT + COMPARE_LATENCY);
      expect_verdict_code.push_back(copy_code);
      expect_verdict_cycles.push_back(first_bytes_cycle < 0 ? 0 : last_bytes_cycle - first_bytes_cycle + 1);
      if (first_bytes_cycle < 0) covered_empty_jobs++;
      if (copy_position != copy_bytes.size())
        fail($sformatf("reference ended at %0d of %0d bytes", copy_position, copy_bytes.size()));
    end
  endtask

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------

  task automatic check_outputs();
    bit want_valid;
    bit want_last;
    bit want_verdict;
    want_valid = expect_cycle.size() > 0 && expect_cycle[0] == cycle;
    if (expect_cycle.size() > 0 && expect_cycle[0] < cycle)
      fail("expected output never came");
    if (out_valid !== want_valid)
      fail($sformatf("out_valid %b, expected %b", out_valid, want_valid));
    if (want_valid) begin
      logic [7:0] enable;
      int         start;
      byte        lanes [8];
      start = expect_position.pop_front();
      lanes = expect_data[0];
      void'(expect_data.pop_front());
      enable = '0;
      for (int b = 0; b < expect_count[0]; b++) enable[(start + b) % 8] = 1'b1;
      void'(expect_count.pop_front());
      void'(expect_cycle.pop_front());
      if (out_enable !== enable)
        fail($sformatf("out_enable %b, expected %b", out_enable, enable));
      if (out_position !== 12'(start))
        fail($sformatf("out_position %0d, expected %0d", out_position, start));
      for (int l = 0; l < 8; l++)
        if (enable[l] && out_data[l*8 +: 8] !== lanes[l])
          fail($sformatf("lane %0d (position %0d) byte %h, expected %h", l,
                         start + ((l - start) % 8 + 8) % 8, out_data[l*8 +: 8], lanes[l]));
    end

    want_last = expect_last_cycle.size() > 0 && expect_last_cycle[0] == cycle;
    if (out_last !== want_last)
      fail($sformatf("out_last %b, expected %b", out_last, want_last));
    if (want_last) void'(expect_last_cycle.pop_front());

    want_verdict = expect_verdict_cycle.size() > 0 && expect_verdict_cycle[0] == cycle;
    if (verdict_valid !== want_verdict)
      fail($sformatf("verdict_valid %b, expected %b", verdict_valid, want_verdict));
    if (want_verdict) begin
      int code;
      int cycles;
      void'(expect_verdict_cycle.pop_front());
      code   = expect_verdict_code.pop_front();
      cycles = expect_verdict_cycles.pop_front();
      if (verdict_code !== 8'(code) || verdict_cycles !== 13'(cycles))
        fail($sformatf("verdict code %h cycles %0d, expected %h and %0d", verdict_code,
                       verdict_cycles, code, cycles));
      jobs_done++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Cycles
  // --------------------------------------------------------------------------

  int next_start = -1;
  int previous_end = -100;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("jobs=%d", jobs_wanted));
    void'($urandom(seed));
    group_valid = 1'b0;
    group_count = '0;
    item_kind = '0;
    item_value = '0;
    item_distance = '0;
    item_end = '0;
    item_matches = '0;
    group_code = '0;
    taken_total = 0;
    released_total = 0;
    job_number = 0;
    front_active = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    next_start = 5;

    forever begin
      @(negedge clk);
      cycle++;

      if (cycle == next_start) begin
        if (cycle == previous_end + 2) covered_back_to_back++;
        start_job(cycle);
        next_start = -1;
      end

      // Inputs of this cycle
      group_valid = 1'b0;
      if (write_cycle.size() > 0 && write_cycle[0] == cycle) begin
        drive_group(write_first[0], write_size[0]);
        queue_first.push_back(write_first[0]);
        queue_size.push_back(write_size[0]);
        queue_usable.push_back(cycle + 1);
        if (write_first[0] == 0 && !front_stalls && cycle + 1 != job_start + DECODER_FILL)
          fail($sformatf("first group usable %0d cycles after the start", cycle + 1 - job_start));
        void'(write_cycle.pop_front());
        void'(write_first.pop_front());
        void'(write_size.pop_front());
      end
      #1;

      // Copy stage
      reference_copy();
      if (group_release !== 2'(ref_released))
        fail($sformatf("group_release %0d, expected %0d", group_release, ref_released));
      if (end_taken !== ref_ended)
        fail($sformatf("end_taken %b, expected %b", end_taken, ref_ended));
      check_outputs();

      // Symbol loop under the credit counted at the start of the cycle
      if (front_active && cycle >= loop_start && front_taken < front_groups) begin
        if (taken_total - released_total >= GROUP_CREDIT) covered_credit_full++;
        else if (!(front_stalls && pick(0, 3) == 0)) begin
          write_cycle.push_back(cycle + 8);
          write_first.push_back(group_first[front_taken]);
          write_size.push_back(job_group_size[front_taken]);
          front_taken++;
          taken_total++;
        end
      end
      released_total += ref_released;
      if (taken_total - released_total > GROUP_CREDIT)
        fail("credit above 16");

      // The next job's grant comes 2 cycles after the end cycle, or later
      if (ref_ended) begin
        front_active = 1'b0;
        previous_end = cycle;
        if (job_number < jobs_wanted)
          next_start = cycle + 2 + (pick(0, 3) == 0 ? pick(1, 30) : 0);
      end

      if (job_number >= jobs_wanted && next_start < 0 && !front_active
          && expect_verdict_cycle.size() == 0 && expect_cycle.size() == 0)
        break;
      if (cycle > 5_000_000) begin
        fail("time-out");
        break;
      end
    end

    $display("jobs %0d, bytes %0d, cycles %0d", jobs_done, bytes_total, cycle);
    $display("two short matches in consecutive cycles %0d, partial matches %0d, runs of 258 at distance 1 %0d",
             covered_two_short_chain, covered_partial, covered_run);
    $display("sources: own cycle %0d (second match from the first %0d), previous cycle %0d, two back %0d, three back %0d, history %0d",
             covered_own_cycle, covered_through_first, covered_recent, covered_older, covered_oldest, covered_history);
    $display("back-to-back jobs %0d, credit full %0d cycles, end alone in a third group %0d, jobs without bytes %0d",
             covered_back_to_back, covered_credit_full, covered_third_group_end, covered_empty_jobs);
    for (int d = 1; d <= 24; d++)
      if (covered_chain_distance[d] == 0)
        fail($sformatf("distance %0d never in two short matches of consecutive cycles", d));
    if (jobs_done != jobs_wanted) fail($sformatf("%0d of %0d jobs gave a verdict", jobs_done, jobs_wanted));
    if (covered_two_short_chain == 0 || covered_own_cycle == 0 || covered_through_first == 0 || covered_recent == 0 || covered_older == 0
        || covered_oldest == 0 || covered_history == 0 || covered_run == 0 || covered_back_to_back == 0
        || covered_credit_full == 0 || covered_third_group_end == 0 || covered_empty_jobs == 0)
      fail("a case was not reached");
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
