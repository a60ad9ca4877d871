// ============================================================================
// tracker.sv
// Completion tracker, retry queue and decoder arbiter
// ============================================================================

module tracker
  import verify_pkg::*;
#(
  parameter int VERDICT_WAIT = 3
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Entry allocation
  input  logic [ENGINES-1:0]            start_request,
  input  logic [ENGINES-1:0][31:0]      start_job_id,
  input  logic [ENGINES-1:0][12:0]      start_length,
  input  logic [ENGINES-1:0]            start_zlib,
  output logic [ENGINES-1:0]            start_grant,
  output logic [3:0]                    start_entry,

  // Engine done events
  input  logic [ENGINES-1:0]            done_valid,
  input  logic [ENGINES-1:0]            done_retry,
  input  logic [ENGINES-1:0][3:0]       done_entry,
  input  logic [ENGINES-1:0][12:0]      done_bytes,
  input  logic [ENGINES-1:0]            done_expanded,
  input  logic [ENGINES-1:0][31:0]      done_crc,
  input  logic [ENGINES-1:0]            done_half,

  // Compressed FIFO halves
  output logic [ENGINES-1:0][1:0]       half_release,
  output logic [ENGINES-1:0]            stream_read_enable,
  output logic                          stream_read_half,
  output logic [8:0]                    stream_read_index,
  input  logic [ENGINES-1:0][63:0]      stream_read_data,

  // Decoder
  input  logic                          decoder_ready,
  output logic                          decoder_start_valid,
  output logic [12:0]                   decoder_start_length,
  output logic [12:0]                   decoder_start_stream_bytes,
  output logic                          decoder_start_zlib,
  input  logic                          decoder_read_enable,
  input  logic [8:0]                    decoder_read_index,
  output logic [63:0]                   decoder_read_data,
  input  logic                          verdict_valid,
  input  logic [7:0]                    verdict_code,
  input  logic [12:0]                   verdict_cycles,

  // Compare
  output logic                          compare_start,
  output logic [3:0]                    compare_slot,
  output logic [12:0]                   compare_length,
  input  logic                          compare_valid,
  input  logic                          compare_mismatch,
  input  logic                          compare_parity_error,

  // Retry requests to the dispatcher
  output logic                          retry_valid,
  output logic [3:0]                    retry_entry,
  output logic [2:0]                    retry_failed_engine,
  output logic [12:0]                   retry_length,
  output logic                          retry_zlib,
  output logic [31:0]                   retry_job_id,
  input  logic                          retry_accept,
  input  logic [2:0]                    retry_engine,
  input  logic                          retry_parity_error,
  input  logic [3:0]                    retry_parity_entry,

  // Records to result assembly
  output logic                          record_valid,
  output logic [3:0]                    record_entry,
  output logic [7:0]                    record_type,
  output logic [7:0]                    record_code,
  output logic [7:0]                    record_flags,
  output logic [2:0]                    record_engine,
  output logic                          record_half,
  output logic [12:0]                   record_length,
  output logic [12:0]                   record_stream_bytes,
  output logic                          record_zlib,
  output logic [31:0]                   record_job_id,
  output logic [31:0]                   record_crc,
  output logic [7:0]                    record_first_code,
  output logic [7:0]                    record_second_code,
  output logic [12:0]                   record_cycles,
  input  logic                          record_done,

  // Fault injection
  input  logic                          fault_stream_flip,
  input  logic [8:0]                    fault_stream_word,
  input  logic [5:0]                    fault_stream_bit,
  output logic                          fault_stream_taken,
  input  logic                          fault_mismatch,
  output logic                          fault_mismatch_taken,

  // Trace taps
  output logic                          trace_grant_valid,
  output logic [3:0]                    trace_grant_entry,
  output logic [2:0]                    trace_grant_engine,
  output logic [31:0]                   trace_grant_job_id,
  output logic [15:0]                   trace_grant_sequence,
  output logic                          trace_complete_valid,
  output logic [3:0]                    trace_complete_entry,
  output logic [2:0]                    trace_complete_engine,
  output logic [31:0]                   trace_complete_job_id,
  output logic [7:0]                    trace_complete_code,
  output logic                          trace_complete_stored,
  output logic                          trace_complete_expanded,
  output logic                          trace_retry_valid,
  output logic [3:0]                    trace_retry_entry,
  output logic [2:0]                    trace_retry_engine,
  output logic [31:0]                   trace_retry_job_id,
  output logic [7:0]                    trace_retry_code,
  output logic [2:0]                    trace_retry_target,

  // Host status query
  input  logic [31:0]                   query_job_id,
  output logic                          query_found,
  output logic [3:0]                    query_entry,
  output logic [2:0]                    query_state,
  output logic [2:0]                    query_engine,
  output logic                          query_retried,

  // Status
  output logic [4:0]                    entries_used,
  output logic                          retry_pending,
  output logic                          retry_event,
  output logic                          stored_event,
  output logic                          error_event
);

  // --------------------------------------------------------------------------
  // Entry table
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    ENTRY_FREE,
    ENTRY_RUN,
    ENTRY_WAIT,
    ENTRY_DECODE,
    ENTRY_RETRY,
    ENTRY_RESOLVED,
    ENTRY_RECORD
  } entry_state_t;

  localparam logic [1:0] KIND_DEFLATE = 2'd1;
  localparam logic [1:0] KIND_STORED  = 2'd2;
  localparam logic [1:0] KIND_ERROR   = 2'd3;

  entry_state_t               state          [ENTRIES];
  logic [31:0]                job_id         [ENTRIES];
  logic [12:0]                length         [ENTRIES];
  logic                       zlib           [ENTRIES];
  logic [2:0]                 engine         [ENTRIES];
  logic [2:0]                 first_engine   [ENTRIES];
  logic                       half           [ENTRIES];
  logic                       retried        [ENTRIES];
  logic                       expanded       [ENTRIES];
  logic                       fallback       [ENTRIES];
  logic                       poisoned       [ENTRIES];
  logic [31:0]                crc            [ENTRIES];
  logic [12:0]                stream_bytes   [ENTRIES];
  logic [7:0]                 first_code     [ENTRIES];
  logic [7:0]                 second_code    [ENTRIES];
  logic [7:0]                 error_code     [ENTRIES];
  logic [1:0]                 kind           [ENTRIES];
  logic [12:0]                cycles         [ENTRIES];

  logic [ENTRIES-1:0]         free_mask;
  logic [ENTRIES-1:0]         wait_mask;
  logic [ENTRIES-1:0]         resolved_mask;
  logic [ENTRIES-1:0]         pending_mask;
  logic [ENTRIES-1:0]         retried_mask;
  logic [ENTRIES-1:0]         poisoned_mask;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      free_mask[i]     = state[i] == ENTRY_FREE;
      wait_mask[i]     = state[i] == ENTRY_WAIT;
      resolved_mask[i] = state[i] == ENTRY_RESOLVED;
      retried_mask[i]  = retried[i];
      poisoned_mask[i] = poisoned[i];
    end
    pending_mask = wait_mask | resolved_mask;
  end

  // --------------------------------------------------------------------------
  // Allocation
  // --------------------------------------------------------------------------

  logic                       allocate;
  logic [2:0]                 allocate_engine;
  logic [3:0]                 allocate_entry;

  always_comb begin
    allocate        = 1'b0;
    allocate_engine = '0;
    allocate_entry  = '0;
    for (int e = ENGINES - 1; e >= 0; e--)
      if (start_request[e]) begin
        allocate        = 1'b1;
        allocate_engine = 3'(e);
      end
    for (int i = ENTRIES - 1; i >= 0; i--)
      if (free_mask[i])
        allocate_entry = 4'(i);
    if (free_mask == '0)
      allocate = 1'b0;
  end

  always_comb begin
    start_grant = '0;
    start_grant[allocate_engine] = allocate;
  end
  assign start_entry = allocate_entry;

  // --------------------------------------------------------------------------
  // Done events
  // --------------------------------------------------------------------------

  // Done events are held per engine and passed to the table one per cycle,
  // oldest first, with ties taken by engine number. This keeps the entry match
  // on one shared bus instead of a six-way select in every entry.
  // Each engine has two places, 2e and 2e + 1, because its next done event can
  // come 2 cycles after the last while the last waits up to 5 cycles behind
  // the other engines. A third cannot come while both are held, since the
  // engine has only two FIFO halves.
  localparam int PLACES = 2 * ENGINES;

  logic [PLACES-1:0]          held_valid;
  logic [PLACES-1:0]          held_half;
  logic [PLACES-1:0]          held_retry;
  logic [PLACES-1:0][3:0]     held_entry;
  logic [PLACES-1:0][12:0]    held_bytes;
  logic [PLACES-1:0]          held_expanded;
  logic [PLACES-1:0][31:0]    held_crc;
  logic [PLACES-1:0]          held_older [PLACES];
  logic [PLACES-1:0]          held_pick;
  logic [PLACES-1:0]          held_stay;
  logic [PLACES-1:0]          held_arrive;
  logic [ENGINES-1:0]         held_second;
  logic [3:0]                 held_pick_place;

  always_comb begin
    held_pick_place = '0;
    for (int p = 0; p < PLACES; p++)
      held_pick[p] = held_valid[p] && (held_older[p] & held_valid) == '0;
    for (int p = PLACES - 1; p >= 0; p--)
      if (held_pick[p])
        held_pick_place = 4'(p);
    held_stay = held_valid & ~held_pick;
    for (int e = 0; e < ENGINES; e++) begin
      held_second[e]       = held_stay[2*e];
      held_arrive[2*e]     = done_valid[e] && !held_second[e];
      held_arrive[2*e + 1] = done_valid[e] && held_second[e];
    end
  end

  // A picked place leaves every age row, so that a new event in it is younger
  // than all events still held
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      held_valid    <= '0;
      held_half     <= '0;
      held_retry    <= '0;
      held_entry    <= '0;
      held_bytes    <= '0;
      held_expanded <= '0;
      held_crc      <= '0;
      for (int p = 0; p < PLACES; p++)
        held_older[p] <= '0;
    end else begin
      held_valid <= held_stay | held_arrive;
      for (int p = 0; p < PLACES; p++)
        if (held_arrive[p]) begin
          held_half[p]     <= done_half[p/2];
          held_retry[p]    <= done_retry[p/2];
          held_entry[p]    <= done_entry[p/2];
          held_bytes[p]    <= done_bytes[p/2];
          held_expanded[p] <= done_expanded[p/2];
          held_crc[p]      <= done_crc[p/2];
          for (int q = 0; q < PLACES; q++)
            held_older[p][q] <= held_stay[q] || (held_arrive[q] && q/2 < p/2);
        end else begin
          held_older[p] <= held_older[p] & ~held_pick;
        end
    end

  // Done bus
  logic                       done_bus_valid;
  logic [2:0]                 done_bus_engine;
  logic                       done_bus_half;
  logic                       done_bus_retry;
  logic [3:0]                 done_bus_entry;
  logic [12:0]                done_bus_bytes;
  logic                       done_bus_expanded;
  logic [31:0]                done_bus_crc;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      done_bus_valid    <= 1'b0;
      done_bus_engine   <= '0;
      done_bus_half     <= 1'b0;
      done_bus_retry    <= 1'b0;
      done_bus_entry    <= '0;
      done_bus_bytes    <= '0;
      done_bus_expanded <= 1'b0;
      done_bus_crc      <= '0;
    end else begin
      done_bus_valid    <= held_valid != '0;
      done_bus_engine   <= held_pick_place[3:1];
      done_bus_half     <= held_half[held_pick_place];
      done_bus_retry    <= held_retry[held_pick_place];
      done_bus_entry    <= held_entry[held_pick_place];
      done_bus_bytes    <= held_bytes[held_pick_place];
      done_bus_expanded <= held_expanded[held_pick_place];
      done_bus_crc      <= held_crc[held_pick_place];
    end

  // The engine's own entry number selects the entry, because a job that
  // starts on the same engine can already be running when the bus arrives.
  logic [ENTRIES-1:0]         done_hit;
  logic [ENTRIES-1:0]         poison_hit;
  logic [ENTRIES-1:0]         crc_equal;

  always_comb
    for (int i = 0; i < ENTRIES; i++) begin
      done_hit[i]   = done_bus_valid && done_bus_entry == 4'(i);
      poison_hit[i] = retry_parity_error && retry_parity_entry == 4'(i);
      crc_equal[i]  = crc[i] == done_bus_crc;
    end

  // --------------------------------------------------------------------------
  // Done order
  // --------------------------------------------------------------------------

  // older[i][j] is set when entry j finished before entry i. A row is written
  // when its entry finishes, and the entry's column is cleared at the same time
  // so that a stale bit from an earlier job cannot hide it.
  logic [ENTRIES-1:0]         older [ENTRIES];
  logic [ENTRIES-1:0]         grant_candidate;
  logic [ENTRIES-1:0]         resolve_candidate;
  logic [ENTRIES-1:0]         resolved_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++)
        older[i] <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++)
        for (int k = 0; k < ENTRIES; k++)
          if (done_hit[i])
            older[i][k] <= pending_mask[k];
          else if (done_hit[k])
            older[i][k] <= 1'b0;
    end

  always_comb
    for (int i = 0; i < ENTRIES; i++) begin
      grant_candidate[i]   = wait_mask[i]     && (older[i] & wait_mask) == '0;
      resolve_candidate[i] = resolved_ready[i] && (older[i] & resolved_ready) == '0;
    end

  // --------------------------------------------------------------------------
  // Arbiter
  // --------------------------------------------------------------------------

  logic                       grant;
  logic [3:0]                 grant_pick;
  logic [3:0]                 grant_entry;
  logic [2:0]                 grant_engine;
  logic                       grant_half;
  logic [15:0]                grant_sequence;

  always_comb begin
    grant_pick = '0;
    for (int i = ENTRIES - 1; i >= 0; i--)
      if (grant_candidate[i])
        grant_pick = 4'(i);
  end

  assign grant = decoder_ready && !decoder_start_valid && grant_candidate != '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      decoder_start_valid        <= 1'b0;
      decoder_start_length       <= '0;
      decoder_start_stream_bytes <= '0;
      decoder_start_zlib         <= 1'b0;
      grant_entry                <= '0;
      grant_engine               <= '0;
      grant_half                 <= 1'b0;
      grant_sequence             <= '0;
    end else begin
      decoder_start_valid <= grant;
      if (grant) begin
        decoder_start_length       <= length[grant_pick];
        decoder_start_stream_bytes <= stream_bytes[grant_pick];
        decoder_start_zlib         <= zlib[grant_pick];
        grant_entry                <= grant_pick;
        grant_engine               <= engine[grant_pick];
        grant_half                 <= half[grant_pick];
        grant_sequence             <= grant_sequence + 16'd1;
      end
    end

  assign compare_start  = decoder_start_valid;
  assign compare_slot   = grant_entry;
  assign compare_length = decoder_start_length;

  // Stream reads
  logic [8:0]                 read_index_delayed;
  logic                       read_enable_delayed;
  logic [63:0]                flip_mask;

  always_comb begin
    stream_read_enable = '0;
    stream_read_enable[grant_engine] = decoder_read_enable;
  end
  assign stream_read_half  = grant_half;
  assign stream_read_index = decoder_read_index;

  logic                       flip_job;
  logic [8:0]                 flip_word;
  logic [5:0]                 flip_bit;

  assign fault_stream_taken = grant && fault_stream_flip;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      flip_job  <= 1'b0;
      flip_word <= '0;
      flip_bit  <= '0;
    end else if (grant) begin
      flip_job  <= fault_stream_flip;
      flip_word <= fault_stream_word;
      flip_bit  <= fault_stream_bit;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_enable_delayed <= 1'b0;
      read_index_delayed  <= '0;
      decoder_read_data   <= '0;
    end else begin
      read_enable_delayed <= decoder_read_enable;
      read_index_delayed  <= decoder_read_index;
      decoder_read_data   <= stream_read_data[grant_engine] ^ flip_mask;
    end

  always_comb begin
    flip_mask = '0;
    if (flip_job && read_enable_delayed && read_index_delayed == flip_word)
      flip_mask[flip_bit] = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Verdicts
  // --------------------------------------------------------------------------

  localparam logic [7:0]      CODE_ADLER = 8'h0F;

  logic [VERDICT_WAIT-1:0]    verdict_pipe;
  logic [7:0]                 verdict_held_code;
  logic [12:0]                verdict_held_cycles;
  logic [2:0]                 verdict_engine;
  logic                       verdict_half;
  logic                       mismatch_seen;
  logic                       parity_seen;
  logic                       verdict_mismatch;
  logic                       verdict_parity;
  logic                       resolve;
  logic [ENTRIES-1:0]         resolve_hit;
  logic                       retried_at_resolve;

  assign resolve = verdict_pipe[VERDICT_WAIT-1];

  assign fault_mismatch_taken = resolve && fault_mismatch && !retried_at_resolve;

  // The decoder takes its next grant before the previous verdict, so the
  // engine and half of each grant wait in a queue of two
  logic [1:0][3:0]            granted;
  logic [1:0]                 granted_count;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      granted       <= '0;
      granted_count <= '0;
    end else begin
      case ({decoder_start_valid, verdict_valid})
        2'b10: begin
          granted[granted_count[0]] <= {grant_engine, grant_half};
          granted_count             <= granted_count + 2'd1;
        end
        2'b01: begin
          granted[0]    <= granted[1];
          granted_count <= granted_count - 2'd1;
        end
        2'b11: begin
          granted[0] <= granted_count == 2'd1 ? {grant_engine, grant_half} : granted[1];
          granted[1] <= {grant_engine, grant_half};
        end
        default: ;
      endcase
    end

  // Compare results up to and including the verdict cycle are the job's.
  // A zlib output that differs from staging also fails its Adler-32 check,
  // so ADLER with a compare difference is held as MISMATCH, here for the
  // compare and at the resolve for the forced mismatch. Every other decoder
  // code comes first in stream order and is kept.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      verdict_pipe        <= '0;
      verdict_held_code   <= '0;
      verdict_held_cycles <= '0;
      verdict_engine      <= '0;
      verdict_half        <= 1'b0;
      mismatch_seen       <= 1'b0;
      parity_seen         <= 1'b0;
      verdict_mismatch    <= 1'b0;
      verdict_parity      <= 1'b0;
    end else begin
      verdict_pipe <= {verdict_pipe[VERDICT_WAIT-2:0], verdict_valid};
      if (verdict_valid) begin
        verdict_held_code   <= verdict_code == CODE_ADLER && (mismatch_seen || (compare_valid && compare_mismatch))
                             ? CODE_MISMATCH : verdict_code;
        verdict_held_cycles <= verdict_cycles;
        {verdict_engine, verdict_half} <= granted[0];
        verdict_mismatch    <= mismatch_seen || (compare_valid && compare_mismatch);
        verdict_parity      <= parity_seen || (compare_valid && compare_parity_error);
        mismatch_seen       <= 1'b0;
        parity_seen         <= 1'b0;
      end else begin
        mismatch_seen <= mismatch_seen | (compare_valid && compare_mismatch);
        parity_seen   <= parity_seen | (compare_valid && compare_parity_error);
      end
    end

`ifndef SYNTHESIS
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) verdict_valid |-> granted_count != 2'd0)
    else $error("tracker: verdict with no grant outstanding");
  assert property (@(posedge clk) disable iff (!rst_n)
                   decoder_start_valid && !verdict_valid |-> granted_count != 2'd2)
    else $error("tracker: third grant before a verdict");
  assert property (@(posedge clk) disable iff (!rst_n) verdict_valid |-> verdict_pipe == '0)
    else $error("tracker: verdict while another resolves");
  // verilator lint_on SYNCASYNCNET
`endif

  // Verdicts find their entry by engine and FIFO half
  always_comb
    for (int i = 0; i < ENTRIES; i++)
      resolve_hit[i] = resolve && state[i] == ENTRY_DECODE &&
                       engine[i] == verdict_engine && half[i] == verdict_half;

  logic [3:0]                 resolve_entry;

  always_comb begin
    resolve_entry = '0;
    for (int i = 0; i < ENTRIES; i++)
      if (resolve_hit[i])
        resolve_entry = resolve_entry | 4'(i);
    retried_at_resolve = retried[resolve_entry];
  end

  logic                       mismatch_final;
  logic                       parity_final;
  logic [7:0]                 fail_code;
  logic                       resolve_fail;

  always_comb begin
    mismatch_final = verdict_mismatch || (fault_mismatch && !retried_at_resolve);
    parity_final   = verdict_parity;
    fail_code      = verdict_held_code == CODE_OK ||
                     (verdict_held_code == CODE_ADLER && fault_mismatch && !retried_at_resolve)
                   ? CODE_MISMATCH : verdict_held_code;
    resolve_fail   = verdict_held_code != CODE_OK || mismatch_final;
  end

  // --------------------------------------------------------------------------
  // Retry queue
  // --------------------------------------------------------------------------

  logic [3:0]                 retry_queue [ENTRIES];
  logic [4:0]                 retry_count;
  logic [3:0]                 retry_tail;
  logic                       retry_push;

  assign retry_tail = 4'(retry_count - 5'(retry_accept));

  assign retry_push = resolve && resolve_hit != '0 && !parity_final && resolve_fail &&
                      !retried_at_resolve;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      retry_count <= '0;
      for (int q = 0; q < ENTRIES; q++)
        retry_queue[q] <= '0;
    end else begin
      for (int q = 0; q < ENTRIES; q++)
        if (retry_accept && q < ENTRIES - 1)
          retry_queue[q] <= retry_queue[q + 1];
      if (retry_push)
        retry_queue[retry_tail] <= resolve_entry;
      retry_count <= retry_count + 5'(retry_push) - 5'(retry_accept);
    end

  assign retry_valid         = retry_count != '0;
  assign retry_entry         = retry_queue[0];
  assign retry_failed_engine = engine[retry_queue[0]];
  assign retry_length        = length[retry_queue[0]];
  assign retry_zlib          = zlib[retry_queue[0]];
  assign retry_job_id        = job_id[retry_queue[0]];
  assign retry_pending       = retry_valid;

  // --------------------------------------------------------------------------
  // Record queue
  // --------------------------------------------------------------------------

  logic [3:0]                 record_queue [ENTRIES];
  logic [4:0]                 record_count;
  logic [3:0]                 record_tail;
  logic                       verdict_push;
  logic                       resolved_push;
  logic [3:0]                 resolved_pick;
  logic                       record_push;
  logic [3:0]                 record_push_entry;

  // Outcomes fixed at a done event are picked a cycle ahead of their push, so
  // the age search stays off the verdict path. A pick that loses its cycle to
  // a verdict is held, and the held entry is left out of the next search.
  logic                       resolved_pick_valid;
  logic [3:0]                 resolved_next;

  always_comb begin
    resolved_ready = resolved_mask;
    if (resolved_pick_valid)
      resolved_ready[resolved_pick] = 1'b0;
    resolved_next = '0;
    for (int i = ENTRIES - 1; i >= 0; i--)
      if (resolve_candidate[i])
        resolved_next = 4'(i);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      resolved_pick_valid <= 1'b0;
      resolved_pick       <= '0;
    end else if (!resolved_pick_valid || resolved_push) begin
      resolved_pick_valid <= resolve_candidate != '0;
      resolved_pick       <= resolved_next;
    end

  assign verdict_push      = resolve && resolve_hit != '0 && !retry_push;
  assign resolved_push     = !verdict_push && resolved_pick_valid;
  assign record_push       = verdict_push || resolved_push;
  assign record_push_entry = verdict_push ? resolve_entry : resolved_pick;

  assign record_tail = 4'(record_count - 5'(record_done));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      record_count <= '0;
      for (int q = 0; q < ENTRIES; q++)
        record_queue[q] <= '0;
    end else begin
      for (int q = 0; q < ENTRIES; q++)
        if (record_done && q < ENTRIES - 1)
          record_queue[q] <= record_queue[q + 1];
      if (record_push)
        record_queue[record_tail] <= record_push_entry;
      record_count <= record_count + 5'(record_push) - 5'(record_done);
    end

  // Record offer
  // The head record is offered to result assembly from registers, and
  // record_done comes back from a register there, because the two units are
  // placed apart. A done record's successor is loaded in the same cycle as
  // the pop when it was already queued, so back-to-back records lose one cycle.
  logic [3:0]                 offer_index;
  logic                       offer_load;
  logic                       offer_keep;

  assign offer_index = record_done ? record_queue[1] : record_queue[0];
  assign offer_load  = record_done ? record_count > 5'd1 : !record_valid && record_count != '0;
  assign offer_keep  = record_valid && !record_done;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      record_valid        <= 1'b0;
      record_entry        <= '0;
      record_type         <= '0;
      record_code         <= '0;
      record_flags        <= '0;
      record_engine       <= '0;
      record_half         <= 1'b0;
      record_length       <= '0;
      record_stream_bytes <= '0;
      record_zlib         <= 1'b0;
      record_job_id       <= '0;
      record_crc          <= '0;
      record_first_code   <= '0;
      record_second_code  <= '0;
      record_cycles       <= '0;
    end else begin
      record_valid <= offer_load || offer_keep;
      if (offer_load) begin
        record_entry                <= offer_index;
        record_type                 <= kind[offer_index] == KIND_DEFLATE ? RECORD_DEFLATE :
                                       kind[offer_index] == KIND_STORED  ? RECORD_STORED  : RECORD_ERROR;
        record_code                 <= kind[offer_index] == KIND_ERROR ? error_code[offer_index] : CODE_OK;
        record_flags                <= '0;
        record_flags[FLAG_RETRIED]  <= retried[offer_index];
        record_flags[FLAG_EXPANDED] <= expanded[offer_index];
        record_flags[FLAG_FALLBACK] <= fallback[offer_index];
        record_engine               <= kind[offer_index] == KIND_DEFLATE ? engine[offer_index]
                                                                         : first_engine[offer_index];
        record_half                 <= half[offer_index];
        record_length               <= length[offer_index];
        record_stream_bytes         <= stream_bytes[offer_index];
        record_zlib                 <= zlib[offer_index];
        record_job_id               <= job_id[offer_index];
        record_crc                  <= crc[offer_index];
        record_first_code           <= first_code[offer_index];
        record_second_code          <= second_code[offer_index];
        record_cycles               <= kind[offer_index] == KIND_DEFLATE ? cycles[offer_index] : '0;
      end
    end

  // --------------------------------------------------------------------------
  // Entry update
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        state[i]        <= ENTRY_FREE;
        job_id[i]       <= '0;
        length[i]       <= '0;
        zlib[i]         <= 1'b0;
        engine[i]       <= '0;
        first_engine[i] <= '0;
        half[i]         <= 1'b0;
        retried[i]      <= 1'b0;
        expanded[i]     <= 1'b0;
        fallback[i]     <= 1'b0;
        poisoned[i]     <= 1'b0;
        crc[i]          <= '0;
        stream_bytes[i] <= '0;
        first_code[i]   <= '0;
        second_code[i]  <= '0;
        error_code[i]   <= '0;
        kind[i]         <= '0;
        cycles[i]       <= '0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin

        // First attempt starts
        if (allocate && allocate_entry == 4'(i)) begin
          state[i]        <= ENTRY_RUN;
          job_id[i]       <= start_job_id[allocate_engine];
          length[i]       <= start_length[allocate_engine];
          zlib[i]         <= start_zlib[allocate_engine];
          engine[i]       <= allocate_engine;
          first_engine[i] <= allocate_engine;
          retried[i]      <= 1'b0;
          expanded[i]     <= 1'b0;
          fallback[i]     <= 1'b0;
          poisoned[i]     <= 1'b0;
          first_code[i]   <= '0;
          second_code[i]  <= '0;
          error_code[i]   <= '0;
          cycles[i]       <= '0;
        end

        // Retry feed parity error
        if (poison_hit[i])
          poisoned[i] <= 1'b1;

        // Engine done
        if (done_hit[i]) begin
          half[i]         <= done_bus_half;
          stream_bytes[i] <= done_bus_bytes;
          expanded[i]     <= done_bus_expanded;
          if (!retried[i]) begin
            crc[i]   <= done_bus_crc;
            if (done_bus_expanded)
              state[i] <= ENTRY_RESOLVED;
            else
              state[i] <= ENTRY_WAIT;
            kind[i]  <= KIND_STORED;
          end else if (poisoned[i] || poison_hit[i]) begin
            state[i]      <= ENTRY_RESOLVED;
            kind[i]       <= KIND_ERROR;
            error_code[i] <= CODE_PARITY;
          end else if (!crc_equal[i]) begin
            state[i]      <= ENTRY_RESOLVED;
            kind[i]       <= KIND_ERROR;
            error_code[i] <= CODE_CRC;
          end else begin
            if (done_bus_expanded)
              state[i] <= ENTRY_RESOLVED;
            else
              state[i] <= ENTRY_WAIT;
            kind[i]  <= KIND_STORED;
          end
        end

        // Decoder grant
        if (grant && grant_pick == 4'(i))
          state[i] <= ENTRY_DECODE;

        // Verdict
        if (resolve_hit[i]) begin
          cycles[i] <= verdict_held_cycles;
          if (parity_final) begin
            state[i]      <= ENTRY_RECORD;
            kind[i]       <= KIND_ERROR;
            error_code[i] <= CODE_PARITY;
          end else if (!resolve_fail) begin
            state[i] <= ENTRY_RECORD;
            kind[i]  <= KIND_DEFLATE;
          end else if (!retried[i]) begin
            state[i]      <= ENTRY_RETRY;
            first_code[i] <= fail_code;
          end else begin
            state[i]       <= ENTRY_RECORD;
            kind[i]        <= KIND_STORED;
            fallback[i]    <= 1'b1;
            second_code[i] <= fail_code;
          end
        end

        // Outcome fixed at the done event
        if (resolved_push && resolved_pick == 4'(i))
          state[i] <= ENTRY_RECORD;

        // Retry dispatched
        if (retry_accept && retry_queue[0] == 4'(i)) begin
          state[i]   <= ENTRY_RUN;
          engine[i]  <= retry_engine;
          retried[i] <= 1'b1;
        end

        // Record has left
        if (record_done && record_entry == 4'(i))
          state[i] <= ENTRY_FREE;
      end
    end

  // --------------------------------------------------------------------------
  // FIFO half release
  // --------------------------------------------------------------------------

  // A half is freed when its stream is no longer needed: at the done event of
  // an expanded or rejected attempt, at a failing verdict, or when a Deflate
  // record has left.
  logic                       release_done;
  logic                       release_verdict;
  logic                       release_record;
  logic [2:0]                 record_release_engine;
  logic                       record_release_half;

  assign release_done          = (done_hit & (retried_mask & (poisoned_mask | poison_hit | ~crc_equal))) != '0 ||
                                 (done_bus_valid && done_bus_expanded);
  assign release_verdict       = resolve && resolve_hit != '0 && (parity_final || resolve_fail);
  assign release_record        = record_done && record_type == RECORD_DEFLATE;
  assign record_release_engine = record_engine;
  assign record_release_half   = record_half;

  logic [2*ENGINES-1:0]       release_next;

  always_comb
    for (int k = 0; k < 2 * ENGINES; k++)
      release_next[k] =
        (release_done    && {done_bus_engine, done_bus_half}             == 4'(k)) ||
        (release_verdict && {verdict_engine, verdict_half}               == 4'(k)) ||
        (release_record  && {record_release_engine, record_release_half} == 4'(k));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      half_release <= '0;
    else
      half_release <= release_next;

  // --------------------------------------------------------------------------
  // Trace taps
  // --------------------------------------------------------------------------

  // Completions are reported one cycle after their push, so the job
  // identifier is read through a registered entry number.
  logic                       complete_valid;
  logic [3:0]                 complete_entry;
  logic [2:0]                 complete_engine;
  logic [7:0]                 complete_code;
  logic                       complete_stored;
  logic                       complete_expanded;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      trace_grant_valid       <= 1'b0;
      trace_grant_entry       <= '0;
      trace_grant_engine      <= '0;
      trace_grant_job_id      <= '0;
      trace_grant_sequence    <= '0;
      trace_complete_valid    <= 1'b0;
      trace_complete_entry    <= '0;
      trace_complete_engine   <= '0;
      trace_complete_job_id   <= '0;
      trace_complete_code     <= '0;
      trace_complete_stored   <= 1'b0;
      trace_complete_expanded <= 1'b0;
      trace_retry_valid       <= 1'b0;
      complete_valid          <= 1'b0;
      complete_entry          <= '0;
      complete_engine         <= '0;
      complete_code           <= '0;
      complete_stored         <= 1'b0;
      complete_expanded       <= 1'b0;
      trace_retry_entry       <= '0;
      trace_retry_engine      <= '0;
      trace_retry_job_id      <= '0;
      trace_retry_code        <= '0;
      trace_retry_target      <= '0;
    end else begin
      trace_grant_valid <= grant;
      if (grant) begin
        trace_grant_entry    <= grant_pick;
        trace_grant_engine   <= engine[grant_pick];
        trace_grant_job_id   <= job_id[grant_pick];
        trace_grant_sequence <= grant_sequence;
      end

      complete_valid <= record_push;
      if (record_push)
        complete_entry <= record_push_entry;
      if (verdict_push) begin
        complete_engine   <= verdict_engine;
        complete_code     <= parity_final ? CODE_PARITY : resolve_fail ? fail_code : CODE_OK;
        complete_stored   <= !parity_final && resolve_fail;
        complete_expanded <= 1'b0;
      end else if (resolved_push) begin
        complete_engine   <= engine[resolved_pick];
        complete_code     <= kind[resolved_pick] == KIND_ERROR ? error_code[resolved_pick] : CODE_OK;
        complete_stored   <= kind[resolved_pick] == KIND_STORED;
        complete_expanded <= expanded[resolved_pick];
      end

      trace_complete_valid <= complete_valid;
      if (complete_valid) begin
        trace_complete_entry    <= complete_entry;
        trace_complete_engine   <= complete_engine;
        trace_complete_job_id   <= job_id[complete_entry];
        trace_complete_code     <= complete_code;
        trace_complete_stored   <= complete_stored;
        trace_complete_expanded <= complete_expanded;
      end

      trace_retry_valid <= retry_accept;
      if (retry_accept) begin
        trace_retry_entry  <= retry_queue[0];
        trace_retry_engine <= engine[retry_queue[0]];
        trace_retry_job_id <= job_id[retry_queue[0]];
        trace_retry_code   <= first_code[retry_queue[0]];
        trace_retry_target <= retry_engine;
      end
    end

  // --------------------------------------------------------------------------
  // Host status query
  // --------------------------------------------------------------------------

  // The lowest entry in use that holds the identifier answers, registered
  logic [ENTRIES-1:0]         query_hit;
  logic [3:0]                 query_pick;

  always_comb begin
    query_pick = '0;
    for (int i = 0; i < ENTRIES; i++)
      query_hit[i] = !free_mask[i] && job_id[i] == query_job_id;
    for (int i = ENTRIES - 1; i >= 0; i--)
      if (query_hit[i])
        query_pick = 4'(i);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      query_found   <= 1'b0;
      query_entry   <= '0;
      query_state   <= '0;
      query_engine  <= '0;
      query_retried <= 1'b0;
    end else begin
      query_found   <= query_hit != '0;
      query_entry   <= query_pick;
      query_state   <= state[query_pick];
      query_engine  <= engine[query_pick];
      query_retried <= retried[query_pick];
    end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      entries_used  <= '0;
      retry_event   <= 1'b0;
      stored_event  <= 1'b0;
      error_event   <= 1'b0;
    end else begin
      entries_used  <= 5'($countones(~free_mask));
      retry_event   <= retry_accept;
      stored_event  <= record_push && (verdict_push ? (!parity_final && resolve_fail)
                                                    : kind[resolved_pick] == KIND_STORED);
      error_event   <= record_push && (verdict_push ? parity_final
                                                    : kind[resolved_pick] == KIND_ERROR);
    end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // verilator lint_off SYNCASYNCNET
  for (genvar p = 0; p < PLACES; p++) begin : check
    assert property (@(posedge clk) disable iff (!rst_n)
      held_arrive[p] |-> !held_stay[p])
      else $error("tracker: done event of engine %0d overruns its holding register", p / 2);
  end
  assert property (@(posedge clk) disable iff (!rst_n)
    held_valid != '0 |-> $onehot(held_pick))
    else $error("tracker: held done events are not in one age order");
  assert property (@(posedge clk) disable iff (!rst_n)
    done_bus_valid |-> state[done_bus_entry] == ENTRY_RUN && engine[done_bus_entry] == done_bus_engine &&
                       done_bus_retry == retried[done_bus_entry])
    else $error("tracker: done event of engine %0d does not match entry %0d", done_bus_engine, done_bus_entry);
  assert property (@(posedge clk) disable iff (!rst_n)
    record_done |-> record_valid && state[record_entry] == ENTRY_RECORD && record_entry == record_queue[0])
    else $error("tracker: record_done with no record offered");
  assert property (@(posedge clk) disable iff (!rst_n)
    record_valid |-> record_entry == record_queue[0] && record_count != '0)
    else $error("tracker: offered record %0d is not the queue head", record_entry);
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
