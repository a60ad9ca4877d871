// ============================================================================
// hif_frame_tx.sv
// Ring reader, replay and frames to the host
// ============================================================================

module hif_frame_tx #(
  parameter int RING_BYTES = 1 << 25
) (
  input  logic        clk_sys,
  input  logic        rst_sys_n,

  // Ring state
  input  logic [31:0] write_commit,
  input  logic        writer_idle,
  output logic [31:0] ack_pointer,
  output logic [31:0] send_pointer,

  // Host acknowledgement and replay events
  input  logic        ack_valid,
  input  logic [31:0] ack_offset,
  input  logic        ack_gap,
  input  logic        link_up_event,
  input  logic        rx_return_event,
  input  logic [31:0] replay_timeout,

  // Header contents
  input  logic [47:0] sys_mac,
  input  logic [47:0] host_mac,
  input  logic [15:0] last_accepted,
  input  logic [15:0] credit_limit,
  input  logic [31:0] sys_status,
  input  logic        status_request,

  // Register or trace response
  input  logic        response_pending,
  input  logic        response_trace,
  input  logic [15:0] response_sequence,
  input  logic [1:0]  response_status,
  input  logic [15:0] response_address,
  input  logic [31:0] response_data,
  output logic        response_sent,

  // TRACE_DATA payload buffer
  output logic        buffer_busy,
  output logic [7:0]  buffer_index,
  input  logic [31:0] buffer_word,

  // SDRAM client 1
  output logic        command_valid,
  input  logic        command_ready,
  output logic        command_write,
  output logic [23:0] command_address,
  output logic [6:0]  command_words,
  input  logic        read_valid,
  input  logic [31:0] read_data,

  // MAC
  output logic        frame_valid,
  output logic [7:0]  frame_data,
  output logic        frame_last,
  input  logic        frame_ready
);

  import hif_pkg::*;

  localparam int RING_BITS = $clog2(RING_BYTES);

  // ==========================================================================
  // Acknowledgement and replay
  // ==========================================================================

  // The acknowledgement is measured, compared and applied in three cycles.
  // A replay waits for all three, so the send pointer never moves back
  // under the compare. An acknowledgement is taken up to the furthest byte
  // sent since the reset, because after a restart the host can hold bytes
  // beyond the next byte to send. One that passes the next byte to send
  // starts a replay from itself.
  logic        replay_pending, replay_apply, ack_progress, ack_passes_send;
  logic        ack_check, ack_gap_check, ack_gap_apply, ack_moved;
  logic [31:0] ack_candidate, ack_distance, send_distance, sent_distance, ack_target;
  logic [31:0] sent_high;
  logic [31:0] timeout_count;
  logic        timed_out, unacknowledged;
  logic [31:0] fetch_pointer;
  logic        link_event_pending;

  // The link events come from the management block and the receive clock
  // monitor, placed by the PHY pins. They are registered here and act a
  // cycle later, so that no path runs from those blocks into the replay
  // decision and back.
  logic        link_event;

  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n)
      link_event <= 1'b0;
    else
      link_event <= link_up_event || rx_return_event;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      ack_check       <= 1'b0;
      ack_gap_check   <= 1'b0;
      ack_gap_apply   <= 1'b0;
      ack_progress    <= 1'b0;
      ack_passes_send <= 1'b0;
      ack_target      <= '0;
      ack_candidate   <= '0;
      ack_distance    <= '0;
      ack_moved       <= 1'b0;
      send_distance   <= '0;
      sent_distance   <= '0;
      ack_pointer     <= '0;
      replay_pending  <= 1'b0;
      timeout_count   <= '0;
      timed_out       <= 1'b0;
      unacknowledged  <= 1'b0;
    end else begin
      timed_out       <= timeout_count >= replay_timeout;
      unacknowledged  <= ack_pointer != send_pointer;

      ack_check       <= ack_valid;
      ack_gap_check   <= ack_valid && ack_gap;
      ack_candidate   <= ack_offset;
      ack_distance    <= ack_offset - ack_pointer;
      ack_moved       <= ack_offset != ack_pointer;
      send_distance   <= send_pointer - ack_pointer;
      sent_distance   <= sent_high - ack_pointer;
      ack_progress    <= ack_check && ack_moved && ack_distance <= sent_distance;
      ack_passes_send <= ack_check && ack_moved && ack_distance <= sent_distance
                         && ack_distance > send_distance;
      ack_gap_apply   <= ack_gap_check;
      ack_target      <= ack_candidate;

      if (ack_progress)
        ack_pointer <= ack_target;

      if (ack_progress || replay_apply || !unacknowledged)
        timeout_count <= '0;
      else
        timeout_count <= timeout_count + 1'b1;

      if (replay_apply)
        replay_pending <= 1'b0;
      if (ack_gap_apply || link_event || ack_passes_send
          || (timed_out && unacknowledged && !replay_apply && timeout_count != 0))
        replay_pending <= 1'b1;
    end
  end

  // ==========================================================================
  // Ring reader and prefetch
  // ==========================================================================

  // A read is measured, sized and issued in separate cycles, because the
  // pointer arithmetic is 32 bits wide. The replay bars READ_PLAN and
  // returns the reader to READ_IDLE, so every plan is measured afresh.
  typedef enum logic [1:0] {READ_IDLE, READ_MEASURE, READ_PLAN, READ_COMMAND} read_state_t;

  read_state_t read_state;
  logic [9:0]  prefetch_count;
  logic [9:0]  outstanding, discard;
  logic        prefetch_pop, prefetch_valid, prefetch_push;
  logic [31:0] prefetch_data;
  logic [31:0] available_bytes;
  logic [6:0]  available_words;
  logic [9:0]  free_words, row_words, used_words;
  logic [6:0]  plan_words, nearer_words;
  logic [1:0]  measure;

  // Read words are registered on arrival, because the SDRAM controller can
  // be placed far from the prefetch FIFO. The reader counts them one cycle
  // later in every use, as if the SDRAM latency were a cycle longer.
  logic        word_valid;
  logic [31:0] word_data;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      word_valid <= 1'b0;
      word_data  <= '0;
    end else begin
      word_valid <= read_valid;
      word_data  <= read_data;
    end
  end

  assign command_write = 1'b0;

`ifndef SYNTHESIS
  always @(posedge clk_sys)
    if (rst_sys_n && prefetch_push != (word_valid && discard == 0))
      $fatal(1, "hif_frame_tx: registered push differs from the word register and discard count");

  always @(posedge clk_sys)
    if (rst_sys_n && settled != (settle == 0))
      $fatal(1, "hif_frame_tx: settled flag differs from the settle count %0d", settle);
`endif

  hif_fifo #(.WIDTH(32), .ADDR_BITS(9)) prefetch (
    .clk         (clk_sys),
    .rst_n       (rst_sys_n),
    .clear       (replay_apply),
    .write_valid (prefetch_push),
    .write_data  (word_data),
    .read_valid  (prefetch_valid),
    .read_data   (prefetch_data),
    .read_ready  (prefetch_pop),
    .count       (prefetch_count)
  );

  // The push is registered a cycle ahead, so that the prefetch FIFO's count
  // logic starts at a flop. It equals the word register's valid with a zero
  // discard count. A replay is applied only with the reader idle, so no
  // command adds to the outstanding count in that cycle, and the count left
  // to discard is zero exactly when the outstanding count equals the word
  // leaving now.
  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      read_state      <= READ_IDLE;
      fetch_pointer   <= '0;
      outstanding     <= '0;
      discard         <= '0;
      prefetch_push   <= 1'b0;
      available_bytes <= '0;
      available_words <= '0;
      free_words      <= '0;
      used_words      <= '0;
      row_words       <= '0;
      nearer_words    <= '0;
      plan_words      <= '0;
      measure         <= '0;
      command_valid   <= 1'b0;
      command_address <= '0;
      command_words   <= '0;
    end else begin
      logic [9:0] outstanding_next, discard_next;

      outstanding_next = outstanding - {9'd0, word_valid};
      discard_next     = discard;
      if (word_valid && discard != 0)
        discard_next = discard - 1'b1;

      available_bytes <= write_commit - fetch_pointer;
      available_words <= available_bytes[31:8] != 0 ? 7'd64 : available_bytes[8:2];
      used_words      <= prefetch_count + outstanding;
      free_words      <= 10'd512 - used_words;
      row_words       <= 10'd512 - {1'b0, fetch_pointer[10:2]};
      nearer_words    <= row_words < {3'd0, available_words} ? row_words[6:0] : available_words;
      plan_words      <= free_words < {3'd0, nearer_words} ? 7'd0 : nearer_words;

      // Four register stages lie between the pointer and plan_words
      case (read_state)
        READ_IDLE: begin
          measure <= 2'd3;
          if (available_bytes != 0 && !replay_pending)
            read_state <= READ_MEASURE;
        end

        READ_MEASURE: begin
          measure <= measure - 1'b1;
          if (measure == 0)
            read_state <= READ_PLAN;
        end

        READ_PLAN:
          if (plan_words != 0 && !replay_pending) begin
            command_valid   <= 1'b1;
            command_address <= 24'(fetch_pointer[RING_BITS-1:2]);
            command_words   <= plan_words;
            read_state      <= READ_COMMAND;
          end else
            read_state <= READ_IDLE;

        READ_COMMAND:
          if (command_ready) begin
            command_valid    <= 1'b0;
            fetch_pointer    <= fetch_pointer + {23'd0, command_words, 2'b00};
            outstanding_next = outstanding_next + {3'd0, command_words};
            read_state       <= READ_IDLE;
          end

        default: read_state <= READ_IDLE;
      endcase

      // Words of reads already issued arrive after a replay and are dropped
      if (replay_apply) begin
        fetch_pointer <= {ack_pointer[31:2], 2'b00};
        discard_next  = outstanding_next;
        read_state    <= READ_IDLE;
      end

      outstanding   <= outstanding_next;
      discard       <= discard_next;
      prefetch_push <= read_valid && (replay_apply ? outstanding == {9'd0, word_valid}
                                                   : discard == 0 || (word_valid && discard == 10'd1));
    end
  end

  // ==========================================================================
  // Frame choice
  // ==========================================================================

  // The choice is made from registered figures, four stages behind the send
  // pointer, so the choice waits five cycles after the pointer moves.
  typedef enum logic [0:0] {FRAME_IDLE, FRAME_SEND} frame_state_t;

  frame_state_t frame_state;
  logic [239:0] header;
  logic [4:0]   header_index;
  logic         in_payload;
  logic [10:0]  payload_index, payload_bytes;
  logic [31:0]  waiting_bytes;
  logic [10:0]  result_bytes;
  logic         result_full, result_ready, status_due;
  logic         status_wanted;
  logic [15:0]  sent_accepted, sent_credit;
  logic [31:0]  quiet_count;
  logic         quiet_due;
  logic [2:0]   settle;
  logic         settled;
  logic         choose;
  logic [31:0]  payload_word, trace_payload;
  logic         word_load, payload_take, trace_load;
  logic         want_frame, want_response, want_result, want_trace;
  logic         frame_trace, load_due, first_load;
  logic [10:0]  frame_bytes;
  logic [8:0]   words_left;
  logic [10:0]  payload_last, payload_penultimate;

  // The payload leaves from a fabric register, not from the block RAM
  // output. The first word is loaded two cycles after the choice, when
  // frame_trace names its source and the trace buffer, which answers two
  // cycles after its index, shows word 0.
  assign payload_take = frame_state == FRAME_SEND && in_payload && frame_ready;
  assign word_load    = first_load || (payload_take && payload_index[1:0] == 2'd3 && words_left != 0);

  // The trace side loads after the last word too, which is harmless because
  // the frame ends there, so its load needs no count of words left
  assign trace_load   = first_load || (payload_take && payload_index[1:0] == 2'd3);

  assign frame_bytes = want_trace ? response_address[10:0] : result_bytes;
  assign buffer_busy = frame_trace && frame_state == FRAME_SEND;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      load_due      <= 1'b0;
      first_load    <= 1'b0;
      frame_trace   <= 1'b0;
      buffer_index  <= '0;
      trace_payload <= '0;
    end else begin
      load_due   <= choose && (want_result || want_trace);
      first_load <= load_due;
      if (choose)
        frame_trace <= want_trace;

      // The index returns to 0 with the last byte of every frame, so the
      // buffer's registered word is word 0 when the next frame is chosen
      if (frame_state == FRAME_SEND && frame_ready && frame_last)
        buffer_index <= '0;
      else if (trace_load)
        buffer_index <= buffer_index + 1'b1;

      // Trace words have a register of their own that shifts a byte out at
      // a time, so the prefetch output keeps its single multiplexer
      if (trace_load)
        trace_payload <= buffer_word;
      else if (payload_take)
        trace_payload <= trace_payload >> 8;
    end
  end

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      payload_word        <= '0;
      words_left          <= '0;
      payload_last        <= '0;
      payload_penultimate <= '0;
    end else begin
      if (word_load)
        payload_word <= prefetch_data;
      if (choose) begin
        words_left          <= 9'(frame_bytes >> 2);
        payload_last        <= frame_bytes - 1'b1;
        payload_penultimate <= frame_bytes - 11'd2;
      end else if (word_load)
        words_left <= words_left - 1'b1;
    end
  end

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      waiting_bytes <= '0;
      result_bytes  <= '0;
      result_full   <= 1'b0;
      result_ready  <= 1'b0;
      status_due    <= 1'b0;
      quiet_due     <= 1'b0;
      want_frame    <= 1'b0;
      want_response <= 1'b0;
      want_result   <= 1'b0;
      want_trace    <= 1'b0;
    end else begin
      waiting_bytes <= write_commit - send_pointer;
      result_full   <= waiting_bytes >= 32'(RESULT_PAYLOAD);
      result_bytes  <= waiting_bytes >= 32'(RESULT_PAYLOAD) ? 11'(RESULT_PAYLOAD) : waiting_bytes[10:0];
      result_ready  <= result_bytes != 0 && (result_full || writer_idle)
                       && {prefetch_count, 2'b00} >= {1'b0, result_bytes};
      // The quiet compare has a flop of its own, since its carry chain
      // starts at SYS_REPLAY_TIMEOUT across the block. A STATUS frame falls
      // due a cycle later, within the five cycles the choice settles.
      quiet_due     <= quiet_count >= replay_timeout;
      status_due    <= status_wanted || link_event_pending || sent_accepted != last_accepted
                       || sent_credit != credit_limit || quiet_due;
      want_frame    <= response_pending || result_ready || status_due;
      want_response <= response_pending;
      want_result   <= !response_pending && result_ready;
      want_trace    <= response_pending && response_trace;
    end
  end

  // settled is settle == 0 held in a flop, so choose is one LUT of flops
  assign choose = frame_state == FRAME_IDLE && settled && !replay_pending && want_frame;

  // Furthest byte sent. Whether a frame reaches past it is measured while
  // the choice settles, and the new send pointer is taken a cycle after the
  // choice. The acknowledgement compare meanwhile sees the older value,
  // which can only refuse bytes of the frame just started.
  logic [31:0] sent_lead;
  logic        frame_passes_high, raise_high;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      sent_high         <= '0;
      sent_lead         <= '0;
      frame_passes_high <= 1'b0;
      raise_high        <= 1'b0;
    end else begin
      sent_lead         <= sent_high - send_pointer;
      frame_passes_high <= sent_lead[31:11] == '0 && sent_lead[10:0] < result_bytes;
      raise_high        <= choose && want_result && frame_passes_high;
      if (raise_high)
        sent_high <= send_pointer;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk_sys)
    if (rst_sys_n && !raise_high && (sent_high - send_pointer > 32'(RING_BYTES)
                                     || sent_high - ack_pointer > 32'(RING_BYTES)))
      $fatal(1, "hif_frame_tx: send pointer %0d or acknowledgement %0d beyond the furthest byte sent %0d",
             send_pointer, ack_pointer, sent_high);

  always @(posedge clk_sys)
    if (rst_sys_n && choose && want_result
        && frame_passes_high != ({21'd0, result_bytes} > sent_high - send_pointer))
      $fatal(1, "hif_frame_tx: furthest-byte compare not settled at the frame choice");
`endif

  // The replay is decided a cycle ahead, because replay_apply reaches the
  // pointers, the reader and the prefetch FIFO across the block. A pending
  // replay holds the frame choice and the reader in their idle states, and
  // no acknowledgement can be at the compare or apply stage in the next
  // cycle, so the conditions still hold when the replay is applied.
  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n)
      replay_apply <= 1'b0;
    else
      replay_apply <= replay_pending && !replay_apply && frame_state == FRAME_IDLE
                      && read_state == READ_IDLE && !ack_valid && !ack_check;
  end

  function automatic logic [239:0] build_header(
    input logic [47:0] destination, input logic [47:0] source, input logic [7:0] frame_type,
    input logic [7:0] flags, input logic [15:0] sequence_number, input logic [31:0] offset,
    input logic [15:0] credit, input logic [15:0] field_10, input logic [31:0] field_12);
    return {destination, source, ETHERTYPE, frame_type, flags, sequence_number, offset,
            credit, field_10, field_12};
  endfunction

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      frame_state        <= FRAME_IDLE;
      frame_last         <= 1'b0;
      header             <= '0;
      header_index       <= '0;
      in_payload         <= 1'b0;
      payload_index      <= '0;
      payload_bytes      <= '0;
      send_pointer       <= '0;
      status_wanted      <= 1'b0;
      link_event_pending <= 1'b0;
      sent_accepted      <= '0;
      sent_credit        <= '0;
      quiet_count        <= '0;
      response_sent      <= 1'b0;
      settle             <= '0;
      settled            <= 1'b1;
    end else begin
      logic [7:0] flags;

      response_sent <= 1'b0;
      flags         = {7'd0, link_event_pending};
      if (quiet_count != 32'hFFFF_FFFF)
        quiet_count <= quiet_count + 1'b1;
      if (settle != 0)
        settle <= settle - 1'b1;
      settled <= settle <= 3'd1 && !replay_apply && !choose;
      if (status_request)
        status_wanted <= 1'b1;
      if (link_event)
        link_event_pending <= 1'b1;

      if (replay_apply) begin
        send_pointer <= {ack_pointer[31:2], 2'b00};
        settle       <= 3'd5;
      end

      if (choose) begin
        header_index       <= '0;
        in_payload         <= 1'b0;
        payload_index      <= '0;
        frame_state        <= FRAME_SEND;
        frame_last         <= 1'b0;
        settle             <= 3'd5;
        link_event_pending <= 1'b0;
        status_wanted      <= 1'b0;
        sent_credit        <= credit_limit;
        quiet_count        <= '0;
        // TRACE_DATA differs from REG_RESPONSE in its type and payload
        // alone, because a trace response always has status OK
        if (want_response) begin
          header <= build_header(host_mac, sys_mac, want_trace ? TYPE_TRACE_DATA : TYPE_REG_RESPONSE,
                                 {4'd0, response_status, 1'b0, flags[0]}, response_sequence,
                                 send_pointer, credit_limit, response_address, response_data);
          payload_bytes <= want_trace ? response_address[10:0] : 11'd0;
          response_sent <= 1'b1;
        end else if (want_result) begin
          header <= build_header(host_mac, sys_mac, TYPE_RESULT_DATA, flags, last_accepted,
                                 send_pointer, credit_limit, {5'd0, result_bytes}, sys_status);
          payload_bytes <= result_bytes;
          send_pointer  <= send_pointer + {21'd0, result_bytes};
          sent_accepted <= last_accepted;
        end else begin
          header <= build_header(host_mac, sys_mac, TYPE_STATUS, flags, last_accepted,
                                 send_pointer, credit_limit, 16'd0, sys_status);
          payload_bytes <= '0;
          sent_accepted <= last_accepted;
        end
      end

      // frame_last is set for the byte after the one taken, so the
      // transmitter's state sees a flop and not the payload compare
      if (frame_state == FRAME_SEND && frame_ready) begin
        if (!in_payload) begin
          header       <= header << 8;
          header_index <= header_index + 1'b1;
          frame_last   <= header_index == 5'd29 ? payload_last == 11'd0
                                                : header_index == 5'd28 && payload_bytes == 0;
          if (header_index == 5'd29) begin
            in_payload <= 1'b1;
            if (payload_bytes == 0)
              frame_state <= FRAME_IDLE;
          end
        end else begin
          payload_index <= payload_index + 1'b1;
          frame_last    <= payload_index == payload_penultimate;
          if (frame_last)
            frame_state <= FRAME_IDLE;
        end
      end
    end
  end

  assign frame_valid  = frame_state == FRAME_SEND;
  assign frame_data   = !in_payload ? header[239:232] :
                        frame_trace ? trace_payload[7:0] : payload_word[8*payload_index[1:0] +: 8];

  // The head is popped a cycle after it was loaded, and the next load is
  // at least four cycles later
  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n)
      prefetch_pop <= 1'b0;
    else
      prefetch_pop <= word_load && !frame_trace;
  end

endmodule
