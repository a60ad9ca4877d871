// ============================================================================
// compressor_engine.sv
// Compressor engine with ping-pong input buffer
// ============================================================================

module compressor_engine
  import verify_pkg::*;
#(
  parameter int ENGINE_ID = 0,
  parameter int MATCH_MIN = MIN_MATCH
) (
  input  logic        clk,
  input  logic        rst_n,

  // Load port
  output logic        load_ready,
  output logic        retry_ready,
  input  logic        load_valid,
  input  logic [12:0] load_length,
  input  logic        load_zlib,
  input  logic [31:0] load_job_id,
  input  logic        load_retry,
  input  logic [3:0]  load_entry,
  input  logic        load_word_valid,
  input  logic [63:0] load_word,

  // Entry request
  output logic        start_request,
  output logic [31:0] start_job_id,
  output logic [12:0] start_length,
  output logic        start_zlib,
  input  logic        start_grant,
  input  logic [3:0]  start_entry,

  // Compressed FIFO
  input  logic        stream_half_free,
  output logic        stream_start,
  output logic        stream_valid,
  output logic [63:0] stream_data,

  // Staging writer
  output logic        stage_valid,
  output logic [3:0]  stage_entry,
  output logic [8:0]  stage_index,
  output logic [63:0] stage_data,
  input  logic        stage_ready,

  // Job done
  output logic        done_valid,
  output logic        done_retry,
  output logic [3:0]  done_entry,
  output logic [12:0] done_bytes,
  output logic        done_expanded,
  output logic [31:0] done_crc,

  output logic        stalled,

  // Adler-32 fault on the next zlib first attempt
  input  logic        fault_adler,
  output logic        fault_adler_taken
);

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Halves and unstarted jobs
  // --------------------------------------------------------------------------

  logic [1:0]  half_busy;
  logic        load_take;
  logic        load_half;
  logic        load_to_retry;
  logic [9:0]  load_words_left;
  logic [8:0]  load_index;
  logic        load_last;

  logic        first_valid;
  logic        first_loaded;
  logic        first_half;
  logic [12:0] first_length;
  logic        first_zlib;
  logic [31:0] first_job_id;
  logic        first_granted;
  logic [3:0]  first_entry;

  logic        retry_valid;
  logic        retry_loaded;
  logic        retry_half;
  logic [12:0] retry_length;
  logic        retry_zlib;
  logic [3:0]  retry_entry;

  logic        next_retry;
  logic        next_valid;
  logic        next_loaded;
  logic        next_half;
  logic [12:0] next_length;
  logic        next_zlib;

  logic        retire_valid;
  logic        retire_half;
  logic        start_now;

  // A retry may join a first attempt that has not started, so that an engine
  // stopped for want of an entry still takes a retry into its free half.
  assign load_ready  = !first_valid && !retry_valid && half_busy != 2'b11;
  assign retry_ready = !retry_valid && (!first_valid || first_loaded) && half_busy != 2'b11;
  assign load_take   = load_valid && (load_retry ? retry_ready : load_ready);
  assign load_last   = load_word_valid && load_words_left == 10'd1;

  // A loaded retry goes ahead of a first attempt, which keeps its entry if
  // one was granted meanwhile
  assign next_retry  = retry_valid && (retry_loaded || !first_valid);
  assign next_valid  = first_valid || retry_valid;
  assign next_loaded = next_retry ? retry_loaded : first_loaded;
  assign next_half   = next_retry ? retry_half : first_half;
  assign next_length = next_retry ? retry_length : first_length;
  assign next_zlib   = next_retry ? retry_zlib : first_zlib;

  // Load
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      half_busy       <= '0;
      load_half       <= 1'b0;
      load_to_retry   <= 1'b0;
      load_words_left <= '0;
      load_index      <= '0;
    end else begin
      if (retire_valid)
        half_busy[retire_half] <= 1'b0;

      if (load_take) begin
        half_busy[half_busy[0]] <= 1'b1;
        load_half       <= half_busy[0];
        load_to_retry   <= load_retry;
        load_words_left <= 10'((load_length + 13'd7) >> 3);
        load_index      <= '0;
      end else if (load_word_valid) begin
        load_words_left <= load_words_left - 10'd1;
        load_index      <= load_index + 9'd1;
      end
    end

  // First attempt
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      first_valid   <= 1'b0;
      first_loaded  <= 1'b0;
      first_half    <= 1'b0;
      first_length  <= '0;
      first_zlib    <= 1'b0;
      first_job_id  <= '0;
      first_granted <= 1'b0;
      first_entry   <= '0;
    end else if (load_take && !load_retry) begin
      first_valid   <= 1'b1;
      first_loaded  <= 1'b0;
      first_half    <= half_busy[0];
      first_length  <= load_length;
      first_zlib    <= load_zlib;
      first_job_id  <= load_job_id;
      first_granted <= 1'b0;
    end else begin
      if (load_last && !load_to_retry)
        first_loaded <= 1'b1;
      if (start_now && !next_retry)
        first_valid <= 1'b0;
      else if (start_request && start_grant) begin
        first_granted <= 1'b1;
        first_entry   <= start_entry;
      end
    end

  // Retry
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      retry_valid  <= 1'b0;
      retry_loaded <= 1'b0;
      retry_half   <= 1'b0;
      retry_length <= '0;
      retry_zlib   <= 1'b0;
      retry_entry  <= '0;
    end else if (load_take && load_retry) begin
      retry_valid  <= 1'b1;
      retry_loaded <= 1'b0;
      retry_half   <= half_busy[0];
      retry_length <= load_length;
      retry_zlib   <= load_zlib;
      retry_entry  <= load_entry;
    end else begin
      if (load_last && load_to_retry)
        retry_loaded <= 1'b1;
      if (start_now && next_retry)
        retry_valid <= 1'b0;
    end

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------

  // Four banks of 16 bits, bank k holding bytes 2k and 2k+1 of every word.
  // Port A takes the load, and port B reads either a whole source word or
  // eight bytes from any even byte address for the matcher.
  logic [3:0][9:0]  read_address;
  logic             read_enable;
  logic [63:0]      read_data;
  logic [3:0][15:0] unused_load;

  for (genvar bank = 0; bank < 4; bank++) begin : banks
    sram_tdp #(
      .DEPTH      (1024),
      .WIDTH      (16),
      .MASK_WIDTH (16)
    ) input_bank (
      .clk          (clk),
      .a_enable     (load_word_valid),
      .a_write      (1'b1),
      .a_mask       (1'b1),
      .a_address    ({load_half, load_index}),
      .a_write_data (load_word[bank*16 +: 16]),
      .a_read_data  (unused_load[bank]),
      .b_enable     (read_enable),
      .b_write      (1'b0),
      .b_mask       (1'b1),
      .b_address    (read_address[bank]),
      .b_write_data ('0),
      .b_read_data  (read_data[bank*16 +: 16])
    );
  end

  // --------------------------------------------------------------------------
  // Source fetch
  // --------------------------------------------------------------------------

  logic        ext_read;
  logic        ext_half;
  logic [10:0] ext_halfword;

  logic        fetch_half;
  logic [8:0]  fetch_index;
  logic [9:0]  fetch_left;
  logic        fetch_read;
  logic        fetch_return;
  logic        fetched;
  logic        fetched_retry;
  logic        next_fetched;
  logic        fetch_flush;

  // Three words, so that byte 0 of the next job is in even when the last
  // word of the running job holds a single byte
  logic [2:0][63:0] source_word;
  logic [1:0]       source_count;
  logic             source_pop;

  assign fetch_read  = !ext_read && fetch_left != '0 &&
                       3'(source_count) + 3'(fetch_return) < 3'd3;
  assign read_enable = ext_read || fetch_read;

  // Bank k reads the first halfword at or after ext_halfword that it holds
  always_comb
    for (int bank = 0; bank < 4; bank++)
      if (ext_read)
        read_address[bank] = {ext_half,
                              ext_halfword[10:2] + 9'(2'(bank) < ext_halfword[1:0])};
      else
        read_address[bank] = {fetch_half, fetch_index};

  // A first attempt's words are dropped when a retry is loaded ahead of it.
  // The engine is idle then, because the retry has taken the other half.
  assign next_fetched = fetched && (fetched_retry || !next_retry);
  assign fetch_flush  = fetched && !next_fetched;

  // Words of the next job are fetched once those of the running job are
  // all in, so that byte 0 is ready in the cycle after the last byte.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fetch_half    <= 1'b0;
      fetch_index   <= '0;
      fetch_left    <= '0;
      fetch_return  <= 1'b0;
      fetched       <= 1'b0;
      fetched_retry <= 1'b0;
    end else begin
      fetch_return <= fetch_read && !fetch_flush;
      if (fetch_flush) begin
        fetch_left <= '0;
        fetched    <= 1'b0;
      end else if (fetch_read) begin
        fetch_index <= fetch_index + 9'd1;
        fetch_left  <= fetch_left - 10'd1;
      end else if (fetch_left == '0 && next_valid && next_loaded && !fetched) begin
        fetch_half    <= next_half;
        fetch_index   <= '0;
        fetch_left    <= 10'((next_length + 13'd7) >> 3);
        fetched       <= 1'b1;
        fetched_retry <= next_retry;
      end
      if (start_now)
        fetched <= 1'b0;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      source_count <= '0;
    else if (fetch_flush)
      source_count <= '0;
    else
      source_count <= source_count + 2'(fetch_return) - 2'(source_pop);

  always_ff @(posedge clk) begin
    if (source_pop) begin
      source_word[0] <= source_word[1];
      source_word[1] <= source_word[2];
    end
    if (fetch_return)
      source_word[source_count - 2'(source_pop)] <= read_data;
  end

  // --------------------------------------------------------------------------
  // Take, one source byte a cycle
  // --------------------------------------------------------------------------

  logic        run_active;
  logic        run_last;
  logic        run_half;
  logic [11:0] run_index;
  logic [12:0] run_length;
  logic        run_retry;
  logic [31:0] crc;

  logic        take_valid;
  logic [11:0] take_index;
  logic        take_half;
  logic [12:0] take_length;
  logic        take_retry;
  logic        take_last;
  logic [7:0]  take_byte;
  logic [31:0] crc_next;

  logic        stage_spare_valid;
  logic        entry_ok;

  assign entry_ok  = next_retry || first_granted || start_grant;
  assign start_now = !run_active && next_fetched && source_count != '0 &&
                     entry_ok && stream_half_free && (next_retry || !stage_spare_valid);

  assign stream_start  = start_now;
  assign start_request = first_valid && first_loaded && !first_granted && (!run_active || run_last);
  assign start_job_id  = first_job_id;
  assign start_length  = first_length;
  assign start_zlib    = first_zlib;
  assign stalled       = !run_active && next_valid && next_loaded && !start_now;

  assign take_valid  = run_active || start_now;
  assign take_index  = run_active ? run_index : '0;
  assign take_half   = run_active ? run_half : next_half;
  assign take_length = run_active ? run_length : next_length;
  assign take_retry  = run_active ? run_retry : next_retry;
  assign take_last   = take_valid && 13'(take_index) == take_length - 13'd1;
  assign take_byte   = source_word[0][take_index[2:0]*8 +: 8];
  assign source_pop  = take_valid && (take_index[2:0] == 3'd7 || take_last);
  assign crc_next    = crc_byte(run_active ? crc : 32'hFFFFFFFF, take_byte);

  // run_last is registered because start_request feeds the tracker's
  // allocation, whose grant comes back in the same cycle.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      run_active <= 1'b0;
      run_last   <= 1'b0;
      run_half   <= 1'b0;
      run_index  <= '0;
      run_length <= '0;
      run_retry  <= 1'b0;
      crc        <= '0;
    end else if (take_valid) begin
      run_active <= !take_last;
      run_last   <= 13'(take_index) + 13'd2 == take_length;
      run_half   <= take_half;
      run_index  <= take_index + 12'd1;
      run_length <= take_length;
      run_retry  <= take_retry;
      crc        <= crc_next;
    end

  // --------------------------------------------------------------------------
  // Jobs in flight
  // --------------------------------------------------------------------------

  // Job records are written at start, completed at the last byte and at the
  // end of packing, and read at done, all in job order.
  localparam int SLOTS = 4;

  logic [SLOTS-1:0][12:0] slot_length;
  logic [SLOTS-1:0]       slot_zlib;
  logic [SLOTS-1:0]       slot_retry;
  logic [SLOTS-1:0][3:0]  slot_entry;
  logic [SLOTS-1:0][31:0] slot_crc;
  logic [SLOTS-1:0][12:0] slot_bytes;
  logic [SLOTS-1:0]       slot_expanded;
  logic [1:0]             slot_start;
  logic [1:0]             slot_take;
  logic [1:0]             slot_pack;
  logic [1:0]             slot_done;
  logic [2:0]             slots_used;

  logic        pack_end;
  logic [12:0] pack_bytes;
  logic        pack_expanded;
  logic        job_done;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot_start <= '0;
      slot_take  <= '0;
      slot_pack  <= '0;
      slot_done  <= '0;
      slots_used <= '0;
    end else begin
      slot_start <= slot_start + 2'(start_now);
      slot_take  <= slot_take + 2'(take_last);
      slot_pack  <= slot_pack + 2'(pack_end);
      slot_done  <= slot_done + 2'(job_done);
      slots_used <= slots_used + 3'(start_now) - 3'(job_done);
    end

  always_ff @(posedge clk) begin
    if (start_now) begin
      slot_length[slot_start] <= next_length;
      slot_zlib[slot_start]   <= next_zlib;
      slot_retry[slot_start]  <= next_retry;
      slot_entry[slot_start]  <= next_retry ? retry_entry : first_granted ? first_entry : start_entry;
    end
    if (take_last)
      slot_crc[slot_take] <= ~crc_next;
    if (pack_end) begin
      slot_bytes[slot_pack]    <= pack_bytes;
      slot_expanded[slot_pack] <= pack_expanded;
    end
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      done_valid <= 1'b0;
    else
      done_valid <= job_done;

  always_ff @(posedge clk) begin
    done_retry    <= slot_retry[slot_done];
    done_entry    <= slot_entry[slot_done];
    done_bytes    <= slot_bytes[slot_done];
    done_expanded <= slot_expanded[slot_done];
    done_crc      <= slot_crc[slot_done];
  end

  // --------------------------------------------------------------------------
  // Staging words
  // --------------------------------------------------------------------------

  // A word is formed when its first byte is taken. The word after a short
  // job can follow within fewer than 8 cycles, so it waits in a spare
  // register, and a first attempt starts only while the spare is empty.
  logic [3:0]  run_entry;
  logic        form;
  logic [3:0]  form_entry;

  always_ff @(posedge clk)
    if (start_now)
      run_entry <= first_granted ? first_entry : start_entry;

  assign form       = take_valid && take_index[2:0] == 3'd0 && !take_retry;
  assign form_entry = run_active ? run_entry : (first_granted ? first_entry : start_entry);

  logic        stage_spare_take;
  logic [3:0]  stage_spare_entry;
  logic [8:0]  stage_spare_index;
  logic [63:0] stage_spare_data;
  logic        stage_free;

  assign stage_free       = !stage_valid || stage_ready;
  assign stage_spare_take = stage_spare_valid && stage_free;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      stage_valid       <= 1'b0;
      stage_spare_valid <= 1'b0;
    end else begin
      if (stage_free)
        stage_valid <= stage_spare_valid || form;
      if (form && !(stage_free && !stage_spare_valid))
        stage_spare_valid <= 1'b1;
      else if (stage_spare_take)
        stage_spare_valid <= 1'b0;
    end

  always_ff @(posedge clk) begin
    if (stage_spare_take) begin
      stage_entry <= stage_spare_entry;
      stage_index <= stage_spare_index;
      stage_data  <= stage_spare_data;
    end else if (form && stage_free) begin
      stage_entry <= form_entry;
      stage_index <= take_index[11:3];
      stage_data  <= source_word[0];
    end
    if (form && !(stage_free && !stage_spare_valid)) begin
      stage_spare_entry <= form_entry;
      stage_spare_index <= take_index[11:3];
      stage_spare_data  <= source_word[0];
    end
  end

  // --------------------------------------------------------------------------
  // Adler-32 slice and trailer queue
  // --------------------------------------------------------------------------

  logic        trailer_valid;
  logic [31:0] trailer_sum;

  result_slice slice (
    .clk           (clk),
    .rst_n         (rst_n),
    .take_valid    (take_valid),
    .take_byte     (take_byte),
    .take_last     (take_last),
    .trailer_valid (trailer_valid),
    .trailer_sum   (trailer_sum)
  );

  // The next job can end before this job's last item reaches the packer, so
  // two sums are held in the order of the jobs' last bytes. The packer takes
  // the oldest with the last item of every job and drops it for a raw job.
  logic [1:0][31:0] trailer_queue;
  logic [1:0]       trailer_count;
  logic             trailer_slot;

  assign trailer_slot = trailer_count[0] ^ pack_end;

  // A test fault inverts bit 0 of the sum that goes into the trailer
  assign fault_adler_taken = fault_adler && pack_end && slot_zlib[slot_pack] && !slot_retry[slot_pack];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      trailer_count <= '0;
    else
      trailer_count <= trailer_count + 2'(trailer_valid) - 2'(pack_end);

  always_ff @(posedge clk) begin
    if (pack_end)
      trailer_queue[0] <= trailer_queue[1];
    if (trailer_valid)
      trailer_queue[trailer_slot] <= trailer_sum;
  end

  // --------------------------------------------------------------------------
  // Matcher and coder
  // --------------------------------------------------------------------------

  logic        symbol_valid;
  logic        symbol_match;
  logic [7:0]  symbol_literal;
  logic [8:0]  symbol_length;
  logic [11:0] symbol_distance;
  logic        symbol_first;
  logic        symbol_last;

  engine_matcher #(
    .MATCH_MIN (MATCH_MIN)
  ) matcher (
    .clk             (clk),
    .rst_n           (rst_n),
    .take_valid      (take_valid),
    .take_byte       (take_byte),
    .take_index      (take_index),
    .take_half       (take_half),
    .take_first      (!run_active),
    .take_last       (take_last),
    .take_insert     (13'(take_index) + 13'd3 <= take_length),
    .take_long       (13'(take_index) + 13'(MATCH_MIN) <= take_length),
    .take_word_start (take_index[2:0] == 3'd0),
    .take_word       (source_word[0]),
    .ext_read        (ext_read),
    .ext_half        (ext_half),
    .ext_halfword    (ext_halfword),
    .ext_data        (read_data),
    .symbol_valid    (symbol_valid),
    .symbol_match    (symbol_match),
    .symbol_literal  (symbol_literal),
    .symbol_length   (symbol_length),
    .symbol_distance (symbol_distance),
    .symbol_first    (symbol_first),
    .symbol_last     (symbol_last),
    .retire_valid    (retire_valid),
    .retire_half     (retire_half)
  );

  engine_coder coder (
    .clk             (clk),
    .rst_n           (rst_n),
    .symbol_valid    (symbol_valid),
    .symbol_match    (symbol_match),
    .symbol_literal  (symbol_literal),
    .symbol_length   (symbol_length),
    .symbol_distance (symbol_distance),
    .symbol_first    (symbol_first),
    .symbol_last     (symbol_last),
    .job_length      (slot_length[slot_pack]),
    .job_zlib        (slot_zlib[slot_pack]),
    .next_zlib       (slot_zlib[slot_pack + 2'd1]),
    .trailer         (trailer_queue[0] ^ {31'd0, fault_adler_taken}),
    .pack_end        (pack_end),
    .pack_bytes      (pack_bytes),
    .pack_expanded   (pack_expanded),
    .stream_valid    (stream_valid),
    .stream_data     (stream_data),
    .job_done        (job_done)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n)
    load_valid && !load_retry |-> load_ready)
    else $error("engine %0d: first attempt while load_ready is low", ENGINE_ID);
  assert property (@(posedge clk) disable iff (!rst_n)
    load_valid && load_retry |-> retry_ready)
    else $error("engine %0d: retry while retry_ready is low", ENGINE_ID);
  assert property (@(posedge clk) disable iff (!rst_n)
    load_word_valid |-> !load_valid && load_words_left != '0)
    else $error("engine %0d: data word without a descriptor", ENGINE_ID);
  assert property (@(posedge clk) disable iff (!rst_n)
    first_valid && retry_valid |-> !run_active && half_busy == 2'b11)
    else $error("engine %0d: retry and first attempt held beside a running job", ENGINE_ID);
  assert property (@(posedge clk) disable iff (!rst_n)
    fetch_flush |-> !take_valid && !ext_read)
    else $error("engine %0d: source words dropped while a job runs", ENGINE_ID);
  assert property (@(posedge clk) disable iff (!rst_n)
    form && stage_spare_valid && !stage_spare_take |-> 1'b0)
    else $error("engine %0d: staging word formed while two are held", ENGINE_ID);
  assert property (@(posedge clk) disable iff (!rst_n)
    take_valid |-> source_count != '0)
    else $error("engine %0d: source word missing", ENGINE_ID);
  assert property (@(posedge clk) disable iff (!rst_n)
    slots_used + 3'(start_now) <= 3'(SLOTS))
    else $error("engine %0d: job records overflow", ENGINE_ID);
  assert property (@(posedge clk) disable iff (!rst_n)
    !(trailer_valid && !pack_end && trailer_count == 2'd2))
    else $error("engine %0d: trailer queue overflow", ENGINE_ID);
  assert property (@(posedge clk) disable iff (!rst_n)
    pack_end |-> trailer_count != '0)
    else $error("engine %0d: trailer queue empty at a job end", ENGINE_ID);
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
