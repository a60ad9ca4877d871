// ============================================================================
// trace_capture.sv
// Boundary recorder and trace records from the core taps
// ============================================================================

// Each event kind has one holding place, and completions a queue of 16 in
// distributed RAM, because the tracker can post a completion in every cycle
// for as long as its done bus carries resolved jobs. Places are written into
// the FIFO by fixed priority. An event that finds its place full, the FIFO
// short of room or the region without room is dropped and counted, so the
// core is never held.
module trace_capture #(
  parameter int          TRACE_RECORDS = 1 << 21,
  parameter logic [31:0] BUILD_ID_LOW  = '0
) (
  input  logic         clk_core,
  input  logic         rst_n,

  // Taps
  input  logic         trace_grant_valid,
  input  logic [3:0]   trace_grant_entry,
  input  logic [2:0]   trace_grant_engine,
  input  logic [31:0]  trace_grant_job_id,
  input  logic [15:0]  trace_grant_sequence,
  input  logic         trace_complete_valid,
  input  logic [3:0]   trace_complete_entry,
  input  logic [2:0]   trace_complete_engine,
  input  logic [31:0]  trace_complete_job_id,
  input  logic [7:0]   trace_complete_code,
  input  logic         trace_complete_stored,
  input  logic         trace_complete_expanded,
  input  logic         trace_retry_valid,
  input  logic [3:0]   trace_retry_entry,
  input  logic [2:0]   trace_retry_engine,
  input  logic [31:0]  trace_retry_job_id,
  input  logic [7:0]   trace_retry_code,
  input  logic [2:0]   trace_retry_target,

  // Core boundary, as verify_core sees it
  input  logic         core_reset_n,
  input  logic         job_valid,
  input  logic [48:0]  job_header,
  input  logic         csr_request,
  input  logic         csr_write,
  input  logic [7:0]   csr_address,
  input  logic [31:0]  csr_write_data,
  input  logic         res_valid,
  input  logic         res_ready,
  input  logic         res_last,

  // Run restart from the sys registers
  input  logic         restart_toggle,
  input  logic [7:0]   run_number,

  // FIFO write side
  output logic         record_valid,
  output logic [127:0] record_data,
  input  logic         record_full,
  input  logic         record_empty,
  input  logic         record_room,

  output logic         records_lost
);

  localparam logic [7:0] EVENT_GRANT       = 8'h01;
  localparam logic [7:0] EVENT_COMPLETE    = 8'h02;
  localparam logic [7:0] EVENT_RETRY       = 8'h03;
  localparam logic [7:0] EVENT_DROPPED     = 8'h0F;
  localparam logic [7:0] EVENT_WINDOW      = 8'h10;
  localparam logic [7:0] EVENT_JOB         = 8'h11;
  localparam logic [7:0] EVENT_REGISTER    = 8'h12;
  localparam logic [7:0] EVENT_RESULT_PORT = 8'h13;
  localparam logic [7:0] EVENT_CORE_RESET  = 8'h14;

  localparam logic [21:0] WINDOW_PLACES = 22'(TRACE_RECORDS - 1);

  // A place keeps the low 8 bits of its event's cycle (its stamp), and the
  // record takes the upper bits of the cycle count when it is written. That
  // holds while every record is written within 255 cycles of its event, so
  // no event is taken once places have been busy for BUSY_LIMIT cycles in a
  // row. A record then waits at most BUSY_LIMIT cycles, plus 23 for the
  // others held, plus 31 for a span's first cycle.
  localparam int BUSY_LIMIT = 128;

  // ==========================================================================
  // Cycle count and run restart
  // ==========================================================================

  logic [47:0] cycle;
  logic        window_first;
  logic        restart_take;

  // The count is cleared synchronously, by the flops' own set and reset,
  // so its clear costs no logic. rst_n is a clk_core flop.
  always_ff @(posedge clk_core)
    if (!rst_n || restart_take)
      cycle <= '0;
    else
      cycle <= cycle + 1'b1;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n)
      window_first <= 1'b1;
    else
      window_first <= restart_take;

  // The request is taken once the core is in reset. The old window then
  // opens no new span, and the new one starts when every place is empty
  // and the FIFO has been read empty.
  (* keep *) logic restart_meta;
  logic            restart_synced, restart_seen, draining;
  logic            places_empty;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      restart_meta   <= 1'b0;
      restart_synced <= 1'b0;
      restart_seen   <= 1'b0;
      draining       <= 1'b0;
    end else begin
      restart_meta   <= restart_toggle;
      restart_synced <= restart_meta;
      if (restart_take) begin
        restart_seen <= restart_synced;
        draining     <= 1'b0;
      end else if (restart_synced != restart_seen && !core_reset_n)
        draining <= 1'b1;
    end

  // ==========================================================================
  // Events
  // ==========================================================================

  logic reset_seen_n, job_seen, csr_seen;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      reset_seen_n <= 1'b0;
      job_seen     <= 1'b0;
      csr_seen     <= 1'b0;
    end else begin
      reset_seen_n <= core_reset_n;
      job_seen     <= job_valid;
      csr_seen     <= csr_request;
    end

  // Result port spans of 32 cycles
  logic        span_open, span_start, span_close, last_ready, end_taken;
  logic [4:0]  span_count;
  logic [7:0]  span_stamp;
  logic [31:0] span_ready, span_ends;

  assign end_taken  = res_valid && res_ready && res_last;
  assign span_start = !span_open && !window_first && !draining && (res_ready != last_ready || end_taken);
  assign span_close = span_open && span_count == 5'd31;

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      span_open  <= 1'b0;
      span_count <= '0;
      span_stamp <= '0;
      last_ready <= 1'b0;
    end else begin
      if (window_first || span_close)
        last_ready <= res_ready;
      if (span_start) begin
        span_open  <= 1'b1;
        span_stamp <= cycle[7:0];
      end else if (span_close)
        span_open <= 1'b0;
      span_count <= span_start ? 5'd1 : span_count + 5'(span_open);
    end

  always_ff @(posedge clk_core)
    if (span_start || span_open) begin
      span_ready <= {res_ready, span_ready[31:1]};
      span_ends  <= {end_taken, span_ends[31:1]};
    end

  assign restart_take = draining && places_empty && !span_open && record_empty;

  // Kinds in order of priority, after the window start and with the
  // records-dropped record between SPAN and COMPLETE
  localparam int RETRY = 0, JOB = 1, REGISTER = 2, RESET = 3, GRANT = 4, SPAN = 5, COMPLETE = 6;
  localparam int KINDS = 7;

  logic [KINDS-1:0] event_now, held, full, written, fits, taken, lost;

  assign event_now[RETRY]    = trace_retry_valid;
  assign event_now[JOB]      = job_valid && !job_seen;
  assign event_now[REGISTER] = csr_request && !csr_seen;
  assign event_now[RESET]    = core_reset_n != reset_seen_n;
  assign event_now[GRANT]    = trace_grant_valid;
  assign event_now[SPAN]     = span_close;
  assign event_now[COMPLETE] = trace_complete_valid;

  // ==========================================================================
  // Room
  // ==========================================================================

  // free counts the places of the region not yet promised to a record. The
  // last one is kept for a records-dropped record while none is held, and
  // the events of one cycle are taken together or dropped together.
  logic [21:0] free;
  logic [15:0] dropped;
  logic [7:0]  busy_cycles;
  logic [2:0]  fit_count, lost_count, taken_count;
  logic [3:0]  need, free_low;
  logic        accept, drop_held, drop_written, drop_create, room_lost;

  function automatic logic [2:0] count_bits(input logic [KINDS-1:0] bits);
    count_bits = '0;
    for (int i = 0; i < KINDS; i++)
      count_bits = count_bits + 3'(bits[i]);
  endfunction

  assign fits        = event_now & (~full | written);
  assign fit_count   = count_bits(fits);
  assign drop_held   = dropped != 0;
  assign need        = 4'(fit_count) + 4'(!drop_held);
  assign free_low    = free[21:4] != 0 ? 4'hF : free[3:0];
  assign accept      = free_low >= need && record_room && busy_cycles != 8'(BUSY_LIMIT);
  assign taken       = accept ? fits : '0;
  assign taken_count = accept ? fit_count : '0;
  assign lost        = event_now & ~taken;
  assign lost_count  = count_bits(lost);
  assign room_lost   = free_low < need && fits != 0;
  assign drop_create = lost != 0 && (!drop_held || drop_written) && free_low > 4'(taken_count);

  always_ff @(posedge clk_core)
    if (!rst_n || restart_take)
      free <= WINDOW_PLACES;
    else
      free <= free - 22'(4'(taken_count) + 4'(drop_create));

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n)
      busy_cycles <= '0;
    else
      busy_cycles <= places_empty ? '0 : busy_cycles + 8'(busy_cycles != 8'(BUSY_LIMIT));

  // ==========================================================================
  // Holding places
  // ==========================================================================

  logic                window_valid, window_ready, window_in_reset;
  logic [7:0]          window_run;
  logic [COMPLETE-1:0] place_held;
  logic [4:0]          completion_count;

  logic [7:0]  retry_stamp, job_stamp, register_stamp, reset_stamp, grant_stamp, span_place_stamp;
  logic [3:0]  retry_entry, grant_entry;
  logic [2:0]  retry_engine, retry_target, grant_engine;
  logic [31:0] retry_job_id, job_id, grant_job_id, register_data;
  logic [7:0]  retry_code;
  logic [12:0] job_length;
  logic        job_zlib, register_write, reset_asserted;
  logic [7:0]  register_address;
  logic [15:0] grant_sequence;
  logic [31:0] span_place_ready, span_place_ends;

  assign held = {completion_count != 0, place_held};
  assign full = {completion_count[4], place_held};

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      window_valid <= 1'b0;
      place_held   <= '0;
    end else begin
      if (window_first)
        window_valid <= 1'b1;
      else if (!record_full)
        window_valid <= 1'b0;
      for (int k = 0; k < COMPLETE; k++)
        if (taken[k])
          place_held[k] <= 1'b1;
        else if (written[k])
          place_held[k] <= 1'b0;
    end

  always_ff @(posedge clk_core) begin
    if (window_first) begin
      window_run      <= run_number;
      window_ready    <= res_ready;
      window_in_reset <= !core_reset_n;
    end
    if (taken[RETRY]) begin
      retry_stamp  <= cycle[7:0];
      retry_entry  <= trace_retry_entry;
      retry_engine <= trace_retry_engine;
      retry_job_id <= trace_retry_job_id;
      retry_code   <= trace_retry_code;
      retry_target <= trace_retry_target;
    end
    if (taken[JOB]) begin
      job_stamp  <= cycle[7:0];
      job_id     <= job_header[47:16];
      job_length <= job_header[12:0];
      job_zlib   <= job_header[48];
    end
    if (taken[REGISTER]) begin
      register_stamp   <= cycle[7:0];
      register_write   <= csr_write;
      register_address <= csr_address;
      register_data    <= csr_write_data;
    end
    if (taken[RESET]) begin
      reset_stamp    <= cycle[7:0];
      reset_asserted <= !core_reset_n;
    end
    if (taken[GRANT]) begin
      grant_stamp    <= cycle[7:0];
      grant_entry    <= trace_grant_entry;
      grant_engine   <= trace_grant_engine;
      grant_job_id   <= trace_grant_job_id;
      grant_sequence <= trace_grant_sequence;
    end
    if (taken[SPAN]) begin
      span_place_stamp <= span_stamp;
      span_place_ready <= {res_ready, span_ready[31:1]};
      span_place_ends  <= {end_taken, span_ends[31:1]};
    end
  end

  // --------------------------------------------------------------------------
  // Completion queue
  // --------------------------------------------------------------------------

  // Stamp in bits 56:49, code 48:41, expanded 40, stored 39, engine 38:36,
  // entry 35:32, job identifier 31:0
  logic [56:0] completion_memory [16];
  logic [56:0] completion_head;
  logic [3:0]  completion_write_index, completion_read_index;

  assign completion_head = completion_memory[completion_read_index];

  always_ff @(posedge clk_core)
    if (taken[COMPLETE])
      completion_memory[completion_write_index] <= {cycle[7:0], trace_complete_code, trace_complete_expanded,
                                                    trace_complete_stored, trace_complete_engine,
                                                    trace_complete_entry, trace_complete_job_id};

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      completion_write_index <= '0;
      completion_read_index  <= '0;
      completion_count       <= '0;
    end else begin
      completion_write_index <= completion_write_index + 4'(taken[COMPLETE]);
      completion_read_index  <= completion_read_index + 4'(written[COMPLETE]);
      completion_count       <= completion_count + 5'(taken[COMPLETE]) - 5'(written[COMPLETE]);
    end

  // ==========================================================================
  // Choice of the record written this cycle
  // ==========================================================================

  logic [KINDS-1:0] select;
  logic             select_window, select_drop, drop_waits;
  logic [79:0]      window_fields, drop_fields;
  logic [79:0]      kind_fields [KINDS];
  logic [7:0]       kind_stamp [KINDS];
  logic [7:0]       drop_stamp, stamp;
  logic [79:0]      fields;
  logic [39:0]      upper;

  always_comb begin
    logic ahead;
    ahead         = window_valid;
    select_window = window_valid;
    for (int k = 0; k < KINDS; k++) begin
      select[k] = held[k] && !ahead;
      ahead     = ahead || held[k];
      if (k == SPAN) begin
        select_drop = drop_held && !drop_waits && !ahead;
        ahead       = ahead || select_drop;
      end
    end
  end

  assign record_valid = !record_full && (window_valid || held != 0 || drop_held && !drop_waits);
  assign written      = record_full ? '0 : select;
  assign drop_written = !record_full && select_drop;
  assign places_empty = !window_valid && held == 0 && !drop_held;

  // Bytes 6 to 15 of each record by table 9.3 and the recorder's table
  assign window_fields         = {BUILD_ID_LOW, 24'd0, 6'd0, window_ready, window_in_reset, window_run,
                                  EVENT_WINDOW};
  assign kind_fields[RETRY]    = {16'd0, 5'd0, retry_target, retry_code, retry_job_id,
                                  1'b0, retry_engine, retry_entry, EVENT_RETRY};
  assign kind_fields[JOB]      = {16'd0, job_zlib, 2'd0, job_length, job_id, 8'd0, EVENT_JOB};
  assign kind_fields[REGISTER] = {register_data, 24'd0, register_address, 7'd0, register_write, EVENT_REGISTER};
  assign kind_fields[RESET]    = {64'd0, 7'd0, reset_asserted, EVENT_CORE_RESET};
  assign kind_fields[GRANT]    = {grant_sequence, 16'd0, grant_job_id, 1'b0, grant_engine, grant_entry,
                                  EVENT_GRANT};
  assign kind_fields[SPAN]     = {span_place_ends, span_place_ready, 8'd0, EVENT_RESULT_PORT};
  assign kind_fields[COMPLETE] = {16'd0, 2'd0, completion_head[40:39], 4'd0, completion_head[48:41],
                                  completion_head[31:0], 1'b0, completion_head[38:32], EVENT_COMPLETE};

  assign kind_stamp[RETRY]    = retry_stamp;
  assign kind_stamp[JOB]      = job_stamp;
  assign kind_stamp[REGISTER] = register_stamp;
  assign kind_stamp[RESET]    = reset_stamp;
  assign kind_stamp[GRANT]    = grant_stamp;
  assign kind_stamp[SPAN]     = span_place_stamp;
  assign kind_stamp[COMPLETE] = completion_head[56:49];

  // The window start has stamp 0, and is written in its first cycles
  always_comb begin
    fields = select_window ? window_fields : select_drop ? drop_fields : '0;
    stamp  = select_drop ? drop_stamp : '0;
    for (int k = 0; k < KINDS; k++) begin
      fields = fields | ({80{select[k]}} & kind_fields[k]);
      stamp  = stamp | ({8{select[k]}} & kind_stamp[k]);
    end
  end

  assign upper       = cycle[47:8] - 40'(stamp > cycle[7:0]);
  assign record_data = {fields, upper, stamp};

  // ==========================================================================
  // Dropped events
  // ==========================================================================

  // A span's events begin in its first cycle, so a span dropped at its end
  // takes that cycle as the first one dropped unless an earlier drop is held.
  // The records-dropped record waits for a span that opened before its first
  // drop, since that span is still dropped at its end once the region is full.
  logic        drop_room, drop_since_span;
  logic [16:0] dropped_sum;

  assign dropped_sum = 17'(dropped) + 17'(lost_count);
  assign drop_waits  = span_open && drop_since_span;

  assign drop_fields = {dropped, 7'd0, drop_room, 8'd0, 32'd0, 8'd0, EVENT_DROPPED};

  always_ff @(posedge clk_core or negedge rst_n)
    if (!rst_n) begin
      dropped         <= '0;
      drop_stamp      <= '0;
      drop_room       <= 1'b0;
      drop_since_span <= 1'b0;
      records_lost    <= 1'b0;
    end else if (restart_take) begin
      records_lost <= 1'b0;
    end else begin
      if (lost != 0)
        records_lost <= 1'b1;

      if (drop_create) begin
        dropped    <= 16'(lost_count);
        drop_stamp <= lost[SPAN] ? span_stamp : cycle[7:0];
        drop_room  <= room_lost;
      end else if (drop_written) begin
        dropped   <= '0;
        drop_room <= 1'b0;
      end else if (drop_held) begin
        dropped   <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
        drop_room <= drop_room || room_lost;
        if (lost[SPAN] && drop_since_span)
          drop_stamp <= span_stamp;
      end

      if (drop_create)
        drop_since_span <= 1'b1;
      else if (span_start)
        drop_since_span <= 1'b0;
    end

endmodule
