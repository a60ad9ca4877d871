// ============================================================================
// tb_compressed_fifo.sv
// Self-checking bench of one compressed FIFO
// ============================================================================

module tb_compressed_fifo;

  parameter int STREAMS = 300;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  logic          stream_valid = 1'b0;
  logic [63:0]   stream_data = '0;
  logic          stream_half_free;
  logic          stream_start = 1'b0;
  logic          done_valid = 1'b0;
  logic          done_half;
  logic [1:0]    half_release = '0;
  logic [1:0]    half_full;
  logic          decoder_read_enable = 1'b0;
  logic          decoder_read_half = 1'b0;
  logic [8:0]    decoder_read_index = '0;
  logic [63:0]   decoder_read_data;
  logic          result_read_request = 1'b0;
  logic          result_read_half = 1'b0;
  logic [8:0]    result_read_index = '0;
  logic          result_read_accept;
  logic          result_read_valid;
  logic [63:0]   result_read_data;

  compressed_fifo dut (.*);

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  int unsigned random_state = 7;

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
  // Model
  // --------------------------------------------------------------------------

  logic [63:0] contents [2][512];
  int          half_words [2];
  bit          model_full [2];
  bit          decoder_done [2];
  bit          result_done [2];
  int          release_wait [2];
  bit          model_owned [2];
  int          open_half [$];
  bit          model_free;

  // Engine: a stream starts while the one before may still be written
  int          drive_length [$];
  int          drive_start [$];
  int          stream_written;
  int          idle = 0;
  int          streams_started = 0;
  int          streams_done = 0;
  int          overlapped_starts = 0;
  int          old_rule_cycles = 0;
  int          decoder_words = 0;
  int          result_words = 0;
  int          result_refused = 0;
  int          stall_cycles = 0;
  int          cycle = 0;
  int          errors = 0;

  // Reads in flight
  bit          decoder_expect = 1'b0;
  logic [63:0] decoder_expect_data;
  bit          result_expect = 1'b0;
  logic [63:0] result_expect_data;

  int          decoder_half = -1;
  int          decoder_next;
  int          result_half = -1;
  int          result_next;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("FAIL cycle %0d: %s", cycle, message);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed))
      random_state = seed;
    for (int h = 0; h < 2; h++) begin
      model_full[h] = 1'b0;
      model_owned[h] = 1'b0;
      release_wait[h] = -1;
    end
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    started = 1'b1;
  end

  // A reset in mid-traffic empties both halves; requests are held through it
  int          reset_cycles = 0;
  int          resets_done = 0;
  int          reset_end = 0;
  bit          started = 1'b0;

  always @(posedge clk) if (started && reset_cycles > 0) begin
    cycle++;
    if (stream_half_free !== 1'b0 || result_read_accept !== 1'b0 || result_read_valid !== 1'b0)
      fail("FIFO port active in reset");
    result_read_request <= 1'b1;
    reset_cycles--;
    if (reset_cycles == 0) begin
      rst_n <= 1'b1;
      reset_end = cycle + 1;
    end
  end

  always @(posedge clk) if (started && reset_cycles == 0 && rst_n) begin
    cycle++;

    // Outputs of this cycle
    if (half_full !== {model_full[1], model_full[0]})
      fail($sformatf("half_full %b, expected %b%b", half_full, model_full[1], model_full[0]));
    // A half is owned from the start of its stream to its release, and
    // nothing is free in the first cycle after reset
    model_free = cycle > 1 && cycle != reset_end && !(model_owned[0] && model_owned[1]);
    if (stream_half_free !== model_free)
      fail("stream_half_free differs from the model");
    if (open_half.size() == 1 && model_full[1 - open_half[0]])
      old_rule_cycles++;
    if (done_valid && (open_half.size() == 0 || done_half !== 1'(open_half[0])))
      fail($sformatf("done_half %0d, expected the half of the oldest open stream", done_half));

    if (decoder_expect && decoder_read_data !== decoder_expect_data)
      fail($sformatf("decoder word %h, expected %h", decoder_read_data, decoder_expect_data));
    if (result_read_valid !== result_expect)
      fail("result_read_valid differs from the accepted reads");
    else if (result_expect && result_read_data !== result_expect_data)
      fail($sformatf("result word %h, expected %h", result_read_data, result_expect_data));
    decoder_expect = 1'b0;
    result_expect = 1'b0;

    // Port A: a result read is taken only without a stream word
    if (result_read_request) begin
      if (result_read_accept !== (cycle > 1 && cycle != reset_end && !stream_valid))
        fail("result_read_accept wrong");
      if (result_read_accept) begin
        result_expect = 1'b1;
        result_expect_data = contents[result_read_half][result_read_index];
        result_next++;
        result_words++;
      end else
        result_refused++;
    end
    if (decoder_read_enable) begin
      decoder_expect = 1'b1;
      decoder_expect_data = contents[decoder_read_half][decoder_read_index];
      decoder_next++;
      decoder_words++;
    end

    // Starts and stream writes of this cycle. A stream takes the free half,
    // or the lower one when both are free.
    if (stream_start) begin
      int half;
      half = model_owned[0] ? 1 : 0;
      if (open_half.size() != 0)
        overlapped_starts++;
      model_owned[half] = 1'b1;
      open_half.push_back(half);
    end
    if (stream_valid) begin
      contents[open_half[0]][stream_written] = stream_data;
      stream_written++;
    end
    if (done_valid) begin
      model_full[open_half[0]]   = 1'b1;
      half_words[open_half[0]]   = stream_written;
      decoder_done[open_half[0]] = random_below(4) == 0;
      result_done[open_half[0]]  = random_below(4) == 0;
      void'(open_half.pop_front());
      stream_written = 0;
      streams_done++;
    end

    // Releases of this cycle
    for (int h = 0; h < 2; h++)
      if (half_release[h]) begin
        model_full[h]  = 1'b0;
        model_owned[h] = 1'b0;
      end

    // ------------------------------------------------------------------------
    // Engine
    // ------------------------------------------------------------------------

    stream_start <= 1'b0;
    stream_valid <= 1'b0;
    done_valid   <= 1'b0;
    if (streams_started < STREAMS) begin
      if (idle > 0)
        idle--;
      else if (cycle + 1 != reset_end && !(model_owned[0] && model_owned[1])) begin
        stream_start <= 1'b1;
        drive_length.push_back((random_below(4) == 0) ? 512 : 1 + random_below(512));
        drive_start.push_back(cycle + 1);
        streams_started++;
        idle = random_below(3) == 0 ? 0 : random_below(20);
      end else
        stall_cycles++;
    end

    // Words of the oldest stream, from the cycle after its start
    if (drive_length.size() != 0 && drive_start[0] <= cycle && !done_valid) begin
      // The done event can come with the last word or after it
      int pending;
      pending = stream_written + int'(stream_valid);
      if (pending < drive_length[0]) begin
        if (random_below(3) != 0) begin
          stream_valid <= 1'b1;
          stream_data  <= {random_word(), random_word()};
          if (pending + 1 == drive_length[0] && random_below(2) == 0) begin
            done_valid <= 1'b1;
            void'(drive_length.pop_front());
            void'(drive_start.pop_front());
          end
        end
      end else if (!(stream_valid && done_valid)) begin
        done_valid <= 1'b1;
        void'(drive_length.pop_front());
        void'(drive_start.pop_front());
      end
    end

    // ------------------------------------------------------------------------
    // Decoder and result reads of full halves, then the release
    // ------------------------------------------------------------------------

    half_release <= '0;
    decoder_read_enable <= 1'b0;
    result_read_request <= 1'b0;

    if (decoder_half < 0) begin
      for (int h = 0; h < 2; h++)
        if (decoder_half < 0 && model_full[h] && !decoder_done[h]) begin
          decoder_half = h;
          decoder_next = 0;
        end
    end else if (decoder_next >= half_words[decoder_half]) begin
      decoder_done[decoder_half] = 1'b1;
      decoder_half = -1;
    end
    if (decoder_half >= 0 && decoder_next < half_words[decoder_half] && random_below(4) != 0) begin
      decoder_read_enable <= 1'b1;
      decoder_read_half   <= 1'(decoder_half);
      decoder_read_index  <= 9'(decoder_next);
    end

    if (result_half < 0) begin
      for (int h = 0; h < 2; h++)
        if (result_half < 0 && model_full[h] && !result_done[h] && decoder_done[h]) begin
          result_half = h;
          result_next = 0;
        end
    end else if (result_next >= half_words[result_half]) begin
      result_done[result_half] = 1'b1;
      result_half = -1;
    end
    if (result_half >= 0 && result_next < half_words[result_half] && random_below(4) != 0) begin
      result_read_request <= 1'b1;
      result_read_half    <= 1'(result_half);
      result_read_index   <= 9'(result_next);
    end

    for (int h = 0; h < 2; h++)
      if (model_full[h] && decoder_done[h] && result_done[h] && decoder_half != h && result_half != h) begin
        if (release_wait[h] < 0)
          release_wait[h] = random_below(10);
        else if (release_wait[h] == 0) begin
          half_release[h] <= 1'b1;
          release_wait[h] = -1;
          decoder_done[h] = 1'b0;
          result_done[h]  = 1'b0;
        end else
          release_wait[h]--;
      end

    // ------------------------------------------------------------------------
    // Reset once, halfway, while a stream is written and a half is full
    // ------------------------------------------------------------------------

    if (resets_done == 0 && streams_done >= STREAMS / 2 && open_half.size() != 0 &&
        (model_full[0] || model_full[1])) begin
      resets_done++;
      reset_cycles = 2 + random_below(3);
      rst_n <= 1'b0;
      for (int h = 0; h < 2; h++) begin
        model_full[h]   = 1'b0;
        model_owned[h]  = 1'b0;
        release_wait[h] = -1;
        decoder_done[h] = 1'b0;
        result_done[h]  = 1'b0;
      end
      streams_started  = streams_done;
      open_half.delete();
      drive_length.delete();
      drive_start.delete();
      stream_written   = 0;
      idle             = 0;
      decoder_half     = -1;
      result_half      = -1;
      decoder_expect   = 1'b0;
      result_expect    = 1'b0;
      stream_start    <= 1'b0;
      stream_valid    <= 1'b0;
      done_valid      <= 1'b0;
      half_release    <= '0;
      decoder_read_enable <= 1'b0;
    end

    // ------------------------------------------------------------------------
    // End
    // ------------------------------------------------------------------------

    if ((streams_started >= STREAMS && streams_done == streams_started && !model_owned[0] && !model_owned[1])
        || cycle > STREAMS * 3000) begin
      $display("streams %0d, decoder words %0d, result words %0d, result reads refused %0d, engine stalls %0d",
               streams_done, decoder_words, result_words, result_refused, stall_cycles);
      $display("starts behind an open stream %0d, cycles with one stream open and the other half full %0d",
               overlapped_starts, old_rule_cycles);
      if (cycle > STREAMS * 3000)
        fail("timed out");
      if (result_refused == 0 || stall_cycles == 0)
        fail("port A contention or a full-FIFO stall was never seen");
      if (overlapped_starts == 0 || old_rule_cycles == 0)
        fail("no start behind an open stream, or no open stream beside a full half");
      if (resets_done == 0)
        fail("no reset in mid-traffic");
      if (errors != 0)
        $fatal(1, "FAIL: %0d errors", errors);
      $display("PASS");
      $finish;
    end
  end

endmodule
