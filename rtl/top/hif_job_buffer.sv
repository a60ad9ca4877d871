// ============================================================================
// hif_job_buffer.sv
// Job buffers and core job port
// ============================================================================

// A job stays in its buffer until its last word has been taken by the core.
// A handshake reset in between sends the job again from its header. The sys
// end is cleared synchronously by core_ready, which is the handshake reset
// taken through a synchronizer, so the buffer release never meets an
// asynchronous edge.
module hif_job_buffer (
  input  logic        clk_sys,
  input  logic        rst_sys_n,
  input  logic        core_ready,

  input  logic        buffer_write,
  input  logic [9:0]  buffer_address,
  input  logic [63:0] buffer_data,
  input  logic [1:0]  buffer_full,
  input  logic [12:0] buffer_length [2],
  input  logic [31:0] buffer_job_id [2],
  input  logic        buffer_zlib [2],
  output logic        buffer_release,
  output logic        buffer_release_index,

  input  logic        clk_core,
  input  logic        core_handshake_rst_n,
  output logic        job_valid,
  input  logic        job_ready,
  output logic [63:0] job_data
);

  logic [63:0] memory [1024];

  always_ff @(posedge clk_sys) begin
    if (buffer_write)
      memory[buffer_address] <= buffer_data;
  end

  // ==========================================================================
  // Sys side
  // ==========================================================================

  logic        drain_buffer;
  logic        request_toggle, acknowledge_synced, waiting;
  logic        request_buffer;
  logic [12:0] request_length;
  logic [31:0] request_id;
  logic        request_zlib;
  logic        acknowledge_toggle;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      drain_buffer   <= 1'b0;
      request_buffer <= 1'b0;
      request_length <= '0;
      request_id     <= '0;
      request_zlib   <= 1'b0;
    end else begin
      if (!waiting && buffer_full[drain_buffer]) begin
        request_buffer <= drain_buffer;
        request_length <= buffer_length[drain_buffer];
        request_id     <= buffer_job_id[drain_buffer];
        request_zlib   <= buffer_zlib[drain_buffer];
      end
      if (buffer_release)
        drain_buffer <= ~drain_buffer;
    end
  end

  hif_sync acknowledge_sync (
    .clk      (clk_sys),
    .rst_n    (rst_sys_n),
    .async_in (acknowledge_toggle),
    .sync_out (acknowledge_synced)
  );

  // The request fields are loaded a cycle before the toggle moves
  logic issue_next;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      request_toggle       <= 1'b0;
      waiting              <= 1'b0;
      issue_next           <= 1'b0;
      buffer_release       <= 1'b0;
      buffer_release_index <= 1'b0;
    end else if (!core_ready) begin
      request_toggle       <= 1'b0;
      waiting              <= 1'b0;
      issue_next           <= 1'b0;
      buffer_release       <= 1'b0;
    end else begin
      buffer_release <= 1'b0;
      issue_next     <= !waiting && !issue_next && !buffer_release && buffer_full[drain_buffer];
      if (issue_next) begin
        request_toggle <= ~request_toggle;
        waiting        <= 1'b1;
      end else if (waiting && acknowledge_synced == request_toggle) begin
        waiting              <= 1'b0;
        buffer_release       <= 1'b1;
        buffer_release_index <= request_buffer;
      end
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  typedef enum logic [1:0] {IDLE, HEADER, DATA} state_t;

  state_t      state;
  logic        request_synced, request_seen;
  logic        current_buffer;
  logic [12:0] job_length;
  logic [31:0] job_id;
  logic        job_zlib;
  logic [8:0]  word_index, last_word;
  logic [63:0] read_word;
  logic        word_taken;

  hif_sync request_sync (
    .clk      (clk_core),
    .rst_n    (core_handshake_rst_n),
    .async_in (request_toggle),
    .sync_out (request_synced)
  );

  assign word_taken = state == DATA && job_ready;

  // Read address moves with the word taken, so a word is ready every cycle
  always_ff @(posedge clk_core) begin
    read_word <= memory[{current_buffer, word_taken ? word_index + 1'b1 : word_index}];
  end

  always_ff @(posedge clk_core or negedge core_handshake_rst_n) begin
    if (!core_handshake_rst_n) begin
      state              <= IDLE;
      request_seen       <= 1'b0;
      acknowledge_toggle <= 1'b0;
      current_buffer         <= 1'b0;
      job_length         <= '0;
      job_id             <= '0;
      job_zlib           <= 1'b0;
      word_index         <= '0;
      last_word          <= '0;
    end else begin
      case (state)
        IDLE:
          if (request_synced != request_seen) begin
            request_seen <= request_synced;
            current_buffer   <= request_buffer;
            job_length   <= request_length;
            job_id       <= request_id;
            job_zlib     <= request_zlib;
            last_word    <= 9'((request_length - 1'b1) >> 3);
            word_index   <= '0;
            state        <= HEADER;
          end

        HEADER:
          if (job_ready)
            state <= DATA;

        DATA:
          if (job_ready) begin
            word_index <= word_index + 1'b1;
            if (word_index == last_word) begin
              acknowledge_toggle <= request_seen;
              state              <= IDLE;
            end
          end

        default: state <= IDLE;
      endcase
    end
  end

  assign job_valid = state == HEADER || state == DATA;
  assign job_data  = state == HEADER ? {15'd0, job_zlib, job_id, 3'd0, job_length} : read_word;

endmodule
