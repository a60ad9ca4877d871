// ============================================================================
// hif_registers.sv
// Sys registers, stored response and register bridge
// ============================================================================

module hif_registers #(
  parameter logic [63:0] BUILD_ID = '0
) (
  input  logic        clk_sys,
  input  logic        rst_sys_n,
  input  logic        core_ready,

  // Requests and responses
  input  logic        register_request,
  input  logic        register_write,
  input  logic [15:0] register_sequence,
  input  logic [15:0] register_address,
  input  logic [31:0] register_data,
  input  logic        register_trace,
  input  logic [8:0]  register_words,
  output logic        response_pending,
  output logic        response_trace,
  output logic [15:0] response_sequence,
  output logic [1:0]  response_status,
  output logic [15:0] response_address,
  output logic [31:0] response_data,
  input  logic        response_sent,

  // State to report
  input  logic        link_up,
  input  logic        rx_hold,
  input  logic        rx_lost_event,
  input  logic [31:0] write_commit,
  input  logic [31:0] ack_pointer,
  input  logic [31:0] send_pointer,
  input  logic [15:0] last_accepted,
  input  logic [15:0] credit_limit,
  input  logic        dropped_frame,
  input  logic        duplicate_chunk,
  input  logic        dropped_chunk,
  input  logic [22:0] trace_write_pointer,
  input  logic        trace_region_full,

  // Controls
  output logic        core_reset_request,
  output logic        trace_restart_toggle,
  output logic        trace_restart_waiting,
  output logic [7:0]  run_number,
  input  logic        trace_restart_done,
  output logic [47:0] sys_mac,
  output logic [31:0] replay_timeout,
  output logic [31:0] sys_status,

  // Bridge to the core side
  output logic        bridge_request_toggle,
  output logic        bridge_write,
  output logic [11:0] bridge_address,
  output logic [31:0] bridge_write_data,
  input  logic        bridge_acknowledge_toggle,
  input  logic [31:0] bridge_read_data,
  input  logic        bridge_error,

  // Trace reader
  output logic        trace_start,
  output logic [22:0] trace_first_word,
  output logic [8:0]  trace_words,
  input  logic        trace_done,
  input  logic [31:0] trace_last_word
);

  import hif_pkg::*;

  // ==========================================================================
  // Registers and counters
  // ==========================================================================

  logic        rx_clock_lost, core_reset_bit, restart_load;
  logic [31:0] dropped_frames, duplicate_chunks, dropped_chunks, rx_clock_losses;
  logic [22:0] trace_address;

  assign sys_status = {28'd0, !rx_hold, !core_ready, rx_clock_lost, link_up};

  // The request is latched with its address decoded to one bit per
  // register, and executed in the next cycle
  localparam int SYS_REGISTERS = 20;

  logic        request_write, request_trace;
  logic [8:0]  request_words;
  logic [15:0] request_sequence, request_address;
  logic [31:0] request_data;
  logic [SYS_REGISTERS-1:0] select;
  logic [31:0] register_value [SYS_REGISTERS];
  logic [31:0] read_value;

  assign register_value[5'(REG_SYS_ID)]             = SYS_ID_VALUE;
  assign register_value[5'(REG_SYS_CONTROL)]        = {30'd0, trace_restart_waiting, core_reset_bit};
  assign register_value[5'(REG_SYS_STATUS)]         = sys_status;
  assign register_value[5'(REG_SYS_MAC_HIGH)]       = {16'd0, sys_mac[47:32]};
  assign register_value[5'(REG_SYS_MAC_LOW)]        = sys_mac[31:0];
  assign register_value[5'(REG_SYS_REPLAY_TIMEOUT)] = replay_timeout;
  assign register_value[5'(REG_RING_WRITE)]         = write_commit;
  assign register_value[5'(REG_RING_ACK)]           = ack_pointer;
  assign register_value[5'(REG_RING_SEND)]          = send_pointer;
  assign register_value[5'(REG_JOB_SEQUENCE)]       = {credit_limit, last_accepted};
  assign register_value[5'(REG_DROPPED_FRAMES)]     = dropped_frames;
  assign register_value[5'(REG_DUPLICATE_CHUNKS)]   = duplicate_chunks;
  assign register_value[5'(REG_DROPPED_CHUNKS)]     = dropped_chunks;
  assign register_value[5'(REG_TRACE_ADDRESS)]      = {9'd0, trace_address};
  assign register_value[5'(REG_TRACE_DATA)]         = '0;
  assign register_value[5'(REG_TRACE_WRITE)]        = {trace_region_full, 8'd0, trace_write_pointer};
  assign register_value[5'(REG_RX_CLOCK_LOSSES)]    = rx_clock_losses;
  assign register_value[5'(REG_BUILD_ID_LOW)]       = BUILD_ID[31:0];
  assign register_value[5'(REG_BUILD_ID_HIGH)]      = BUILD_ID[63:32];
  assign register_value[5'(REG_SYS_RUN)]            = {24'd0, run_number};

  always_comb begin
    read_value = '0;
    for (int i = 0; i < SYS_REGISTERS; i++)
      if (select[i])
        read_value = read_value | register_value[i];
  end

  logic [31:0] read_held;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n)
      read_held <= '0;
    else
      read_held <= read_value;
  end

  // ==========================================================================
  // Request execution
  // ==========================================================================

  typedef enum logic [2:0] {IDLE, DECIDE, EXECUTE, RESPOND, BRIDGE_LOAD, BRIDGE_WAIT, TRACE_WAIT} state_t;

  state_t      state;
  logic        stored_valid;
  logic        acknowledge_synced;
  logic        complete;
  logic [1:0]  complete_status;
  logic [31:0] complete_data;
  logic        act_repeat, act_core, act_bad, act_trace, act_burst, act_local;
  logic        trace_burst;
  logic [SYS_REGISTERS-1:0] write_select;
  logic        bridge_issue;
  logic        bridge_answered;
  logic        sequence_match, low_page;

  // A TRACE_DATA register read is a trace read of one word. The request
  // fields hold still until the read is done.
  assign trace_start      = state == EXECUTE && (act_trace || act_burst);
  assign trace_first_word = act_burst ? request_data[22:0] : trace_address;
  assign trace_words      = act_burst ? request_words : 9'd1;

  hif_sync acknowledge_sync (
    .clk      (clk_sys),
    .rst_n    (rst_sys_n),
    .async_in (bridge_acknowledge_toggle),
    .sync_out (acknowledge_synced)
  );

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n)
      bridge_request_toggle <= 1'b0;
    else if (!core_ready)
      bridge_request_toggle <= 1'b0;
    else if (bridge_issue)
      bridge_request_toggle <= ~bridge_request_toggle;
  end

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      state                 <= IDLE;
      stored_valid          <= 1'b0;
      response_pending      <= 1'b0;
      response_trace        <= 1'b0;
      response_sequence     <= '0;
      response_status       <= '0;
      response_address      <= '0;
      response_data         <= '0;
      bridge_issue          <= 1'b0;
      bridge_write          <= 1'b0;
      bridge_address        <= '0;
      bridge_write_data     <= '0;
      trace_burst           <= 1'b0;
      sys_mac               <= SYS_MAC_DEFAULT;
      replay_timeout        <= REPLAY_DEFAULT;
      trace_address         <= '0;
      rx_clock_lost         <= 1'b0;
      request_write         <= 1'b0;
      request_trace         <= 1'b0;
      request_words         <= '0;
      request_sequence      <= '0;
      request_address       <= '0;
      request_data          <= '0;
      sequence_match        <= 1'b0;
      low_page              <= 1'b0;
      select                <= '0;
      write_select          <= '0;
      act_repeat            <= 1'b0;
      act_core              <= 1'b0;
      act_bad               <= 1'b0;
      act_trace             <= 1'b0;
      act_burst             <= 1'b0;
      act_local             <= 1'b0;
    end else begin
      bridge_issue <= 1'b0;

      if (response_sent)
        response_pending <= 1'b0;
      if (rx_lost_event)
        rx_clock_lost <= 1'b1;

      case (state)
        // A request that meets an unsent response is dropped, and the
        // host's repeat then finds the stored response.
        IDLE:
          if (register_request && !response_pending && !complete) begin
            request_write    <= register_write;
            request_trace    <= register_trace;
            request_words    <= register_words;
            request_sequence <= register_sequence;
            request_address  <= register_address;
            request_data     <= register_data;
            sequence_match   <= register_sequence == response_sequence;
            low_page         <= register_address[15:5] == '0;
            state            <= DECIDE;
          end

        // The outcome is chosen a cycle after the latch, one flag per
        // action. The sequence compare and the upper address bits end at
        // flops of their own, so each flag is a short function of flops.
        DECIDE: begin
          logic repeating, core, known, trace;

          repeating = stored_valid && sequence_match;
          core      = request_address[15:12] == 4'h1;
          known     = low_page && request_address[4:0] < 5'(SYS_REGISTERS);
          trace     = low_page && request_address[4:0] == 5'(REG_TRACE_DATA) && !request_write;

          // A repeat writes nothing, and a trace read is never a write
          for (int i = 0; i < SYS_REGISTERS; i++) begin
            select[i]       <= low_page && request_address[4:0] == 5'(i);
            write_select[i] <= !repeating && !request_trace && low_page && request_address[4:0] == 5'(i)
                               && request_write;
          end
          act_repeat <= repeating;
          act_core   <= !repeating && !request_trace && core;
          act_bad    <= !repeating && !request_trace && !core && !known;
          act_trace  <= !repeating && !request_trace && trace;
          act_burst  <= !repeating && request_trace;
          act_local  <= !repeating && !request_trace && !core && known && !trace;
          state      <= EXECUTE;
        end

        EXECUTE: begin
          state <= IDLE;
          if (!act_repeat) begin
            response_trace    <= request_trace;
            response_sequence <= request_sequence;
            response_address  <= request_trace ? {5'd0, request_words, 2'b00} : request_address;
          end
          if (act_repeat)
            response_pending <= 1'b1;

          if (act_core && core_ready) begin
            bridge_write      <= request_write;
            bridge_address    <= request_address[11:0];
            bridge_write_data <= request_data;
            state             <= BRIDGE_LOAD;
          end
          if (act_trace || act_burst) begin
            trace_burst <= act_burst;
            state       <= TRACE_WAIT;
          end

          // A local read answers a cycle later, from the registered value
          if (act_local)
            state <= RESPOND;

          if (write_select[5'(REG_SYS_STATUS)] && request_data[1])
            rx_clock_lost <= 1'b0;
          if (write_select[5'(REG_SYS_MAC_HIGH)])
            sys_mac[47:32] <= request_data[15:0];
          if (write_select[5'(REG_SYS_MAC_LOW)])
            sys_mac[31:0] <= request_data;
          if (write_select[5'(REG_SYS_REPLAY_TIMEOUT)])
            replay_timeout <= request_data;
          if (write_select[5'(REG_TRACE_ADDRESS)])
            trace_address <= request_data[22:0];
        end

        RESPOND:
          state <= IDLE;

        BRIDGE_LOAD: begin
          bridge_issue <= 1'b1;
          state        <= BRIDGE_WAIT;
          if (!core_ready) begin
            bridge_issue <= 1'b0;
            state        <= IDLE;
          end
        end

        BRIDGE_WAIT:
          if (!core_ready || bridge_answered)
            state <= IDLE;

        TRACE_WAIT:
          if (trace_done) begin
            if (!trace_burst)
              trace_address <= trace_address + 1'b1;
            state <= IDLE;
          end

        default: state <= IDLE;
      endcase

      if (complete) begin
        stored_valid     <= 1'b1;
        response_pending <= 1'b1;
        response_status  <= complete_status;
        response_data    <= complete_data;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------

  // The core's answer is seen one cycle after the acknowledgement matches,
  // so the toggle compare ends in bridge_answered alone. Each completion
  // field is a short function of the state and of flops, and is used only in
  // the cycle after complete is set.
  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      bridge_answered <= 1'b0;
      complete        <= 1'b0;
      complete_status <= '0;
      complete_data   <= '0;
    end else begin
      bridge_answered <= state == BRIDGE_WAIT && !bridge_answered && !bridge_issue &&
                         acknowledge_synced == bridge_request_toggle;

      case (state)
        EXECUTE:     complete <= (act_core && !core_ready) || act_bad;
        RESPOND:     complete <= 1'b1;
        BRIDGE_LOAD: complete <= !core_ready;
        BRIDGE_WAIT: complete <= !core_ready || bridge_answered;
        TRACE_WAIT:  complete <= trace_done;
        default:     complete <= 1'b0;
      endcase

      case (state)
        EXECUTE:     complete_status <= act_bad ? STATUS_BAD_ADDRESS : STATUS_DOMAIN_RESET;
        BRIDGE_LOAD: complete_status <= STATUS_DOMAIN_RESET;
        BRIDGE_WAIT: complete_status <= !core_ready  ? STATUS_DOMAIN_RESET :
                                        bridge_error ? STATUS_BAD_ADDRESS : STATUS_OK;
        default:     complete_status <= STATUS_OK;
      endcase

      complete_data <= ({32{state == RESPOND}} & read_held) |
                       ({32{state == BRIDGE_WAIT && core_ready}} & bridge_read_data) |
                       ({32{state == TRACE_WAIT && !trace_burst}} & trace_last_word) |
                       ({32{state == TRACE_WAIT && trace_burst}} & {9'd0, request_data[22:0]});
    end
  end

  // --------------------------------------------------------------------------
  // Core reset and run restart
  // --------------------------------------------------------------------------

  // A run restart holds the core in reset until the trace writer has put the
  // window start record at word 0. The run number is loaded a cycle before
  // the restart toggle moves and held until the restart ends, and a write of
  // RUN_RESTART during a restart is ignored.

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      core_reset_bit        <= 1'b0;
      trace_restart_waiting <= 1'b0;
      trace_restart_toggle  <= 1'b0;
      restart_load          <= 1'b0;
      run_number            <= '0;
      core_reset_request    <= 1'b0;
    end else begin
      restart_load <= 1'b0;
      if (state == EXECUTE && write_select[5'(REG_SYS_CONTROL)]) begin
        core_reset_bit <= request_data[0];
        if (request_data[1] && !trace_restart_waiting) begin
          trace_restart_waiting <= 1'b1;
          restart_load          <= 1'b1;
          run_number            <= run_number + 1'b1;
        end
      end
      if (restart_load)
        trace_restart_toggle <= ~trace_restart_toggle;
      if (trace_restart_done)
        trace_restart_waiting <= 1'b0;
      core_reset_request <= core_reset_bit || trace_restart_waiting;
    end
  end

  // Counters
  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      dropped_frames   <= '0;
      duplicate_chunks <= '0;
      dropped_chunks   <= '0;
      rx_clock_losses  <= '0;
    end else begin
      dropped_frames   <= dropped_frames + {31'd0, dropped_frame};
      duplicate_chunks <= duplicate_chunks + {31'd0, duplicate_chunk};
      dropped_chunks   <= dropped_chunks + {31'd0, dropped_chunk};
      rx_clock_losses  <= rx_clock_losses + {31'd0, rx_lost_event};
    end
  end

endmodule
