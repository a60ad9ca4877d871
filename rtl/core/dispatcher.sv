// ============================================================================
// dispatcher.sv
// Job port and retry feed into engine input halves
// ============================================================================

module dispatcher
  import verify_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Job port
  input  logic                          job_valid,
  output logic                          job_ready,
  input  logic [63:0]                   job_data,

  // Engine load ports
  input  logic [ENGINES-1:0]            load_ready,
  input  logic [ENGINES-1:0]            retry_ready,
  output logic [ENGINES-1:0]            load_valid,
  output logic [12:0]                   load_length,
  output logic                          load_zlib,
  output logic [31:0]                   load_job_id,
  output logic                          load_retry,
  output logic [3:0]                    load_entry,
  output logic [ENGINES-1:0]            load_word_valid,
  output logic [63:0]                   load_word,
  input  logic [ENGINES-1:0]            start_grant,

  // Retry requests
  input  logic                          retry_valid,
  input  logic [3:0]                    retry_entry,
  input  logic [2:0]                    retry_failed_engine,
  input  logic [12:0]                   retry_length,
  input  logic                          retry_zlib,
  input  logic [31:0]                   retry_job_id,
  output logic                          retry_accept,
  output logic [2:0]                    retry_engine,
  output logic                          retry_parity_error,
  output logic [3:0]                    retry_parity_entry,

  // Staging reader 1
  output logic                          read_request,
  output logic [3:0]                    read_slot,
  output logic [8:0]                    read_index,
  input  logic                          read_accept,
  input  logic                          read_data_valid,
  input  logic [63:0]                   read_data,
  input  logic                          read_parity_error,

  // Status
  output logic                          job_accepted
);

  typedef enum logic [1:0] {
    IDLE,
    JOB_WORDS,
    RETRY_WORDS,
    SETTLE
  } dispatch_state_t;

  dispatch_state_t            state;
  logic [2:0]                 target;
  logic [9:0]                 words_left;
  logic [9:0]                 reads_left;
  logic [8:0]                 next_index;
  logic [3:0]                 feed_entry;

  // --------------------------------------------------------------------------
  // Engine choice
  // --------------------------------------------------------------------------

  // An engine that holds a first attempt waiting for its entry takes only a
  // retry, so that every stopped engine keeps a half free for one.
  logic [ENGINES-1:0]         unstarted;
  logic [ENGINES-1:0]         job_ok;
  logic [ENGINES-1:0]         retry_ok;
  logic                       job_pick_valid;
  logic [2:0]                 job_pick;
  logic                       retry_pick_valid;
  logic [2:0]                 retry_pick;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      job_ok[e]   = load_ready[e] && !unstarted[e];
      retry_ok[e] = retry_ready[e] && retry_failed_engine != 3'(e);
    end
    job_pick_valid   = job_ok != '0;
    retry_pick_valid = retry_ok != '0;
    job_pick         = '0;
    retry_pick       = '0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (job_ok[e])
        job_pick = 3'(e);
      if (retry_ok[e])
        retry_pick = 3'(e);
    end
  end

  logic                       take_retry;
  logic                       take_job;
  logic [9:0]                 header_words;
  logic [9:0]                 retry_words;

  // The job port opens one cycle after reset, so it never takes a word while
  // the engines behind it are held in reset
  logic                       port_open;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      port_open <= 1'b0;
    else
      port_open <= 1'b1;

  assign take_retry   = state == IDLE && retry_valid && retry_pick_valid;
  assign take_job     = state == IDLE && port_open && !take_retry && job_valid && job_pick_valid;
  assign header_words = 10'((job_data[12:0] + 13'd7) >> 3);
  assign retry_words  = 10'((retry_length + 13'd7) >> 3);

  assign job_ready    = take_job || state == JOB_WORDS;
  assign retry_accept = take_retry;
  assign retry_engine = retry_pick;
  assign job_accepted = take_job;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      unstarted <= '0;
    else
      for (int e = 0; e < ENGINES; e++)
        if (take_job && job_pick == 3'(e))
          unstarted[e] <= 1'b1;
        else if (start_grant[e])
          unstarted[e] <= 1'b0;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state      <= IDLE;
      target     <= '0;
      words_left <= '0;
      reads_left <= '0;
      next_index <= '0;
      feed_entry <= '0;
    end else begin
      case (state)
        IDLE:
          if (take_retry) begin
            state      <= RETRY_WORDS;
            target     <= retry_pick;
            words_left <= retry_words;
            reads_left <= retry_words;
            next_index <= '0;
            feed_entry <= retry_entry;
          end else if (take_job) begin
            state      <= JOB_WORDS;
            target     <= job_pick;
            words_left <= header_words;
          end

        JOB_WORDS:
          if (job_valid) begin
            words_left <= words_left - 10'd1;
            if (words_left == 10'd1)
              state <= SETTLE;
          end

        RETRY_WORDS: begin
          if (read_request && read_accept) begin
            reads_left <= reads_left - 10'd1;
            next_index <= next_index + 9'd1;
          end
          if (read_data_valid) begin
            words_left <= words_left - 10'd1;
            if (words_left == 10'd1)
              state <= SETTLE;
          end
        end

        // One cycle for load_ready to follow the last beat
        SETTLE:
          state <= IDLE;

        default:
          state <= IDLE;
      endcase
    end

  assign read_request = state == RETRY_WORDS && reads_left != '0;
  assign read_slot    = feed_entry;
  assign read_index   = next_index;

  // --------------------------------------------------------------------------
  // Load port
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      load_valid         <= '0;
      load_length        <= '0;
      load_zlib          <= 1'b0;
      load_job_id        <= '0;
      load_retry         <= 1'b0;
      load_entry         <= '0;
      load_word_valid    <= '0;
      load_word          <= '0;
      retry_parity_error <= 1'b0;
      retry_parity_entry <= '0;
    end else begin
      load_valid      <= '0;
      load_word_valid <= '0;
      if (take_retry) begin
        load_valid[retry_pick] <= 1'b1;
        load_length            <= retry_length;
        load_zlib              <= retry_zlib;
        load_job_id            <= retry_job_id;
        load_retry             <= 1'b1;
        load_entry             <= retry_entry;
      end else if (take_job) begin
        load_valid[job_pick] <= 1'b1;
        load_length          <= job_data[12:0];
        load_zlib            <= job_data[48];
        load_job_id          <= job_data[47:16];
        load_retry           <= 1'b0;
        load_entry           <= '0;
      end
      if (state == JOB_WORDS && job_valid) begin
        load_word_valid[target] <= 1'b1;
        load_word               <= job_data;
      end else if (state == RETRY_WORDS && read_data_valid) begin
        load_word_valid[target] <= 1'b1;
        load_word               <= read_data;
      end
      retry_parity_error <= state == RETRY_WORDS && read_data_valid && read_parity_error;
      retry_parity_entry <= feed_entry;
    end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

`ifndef SYNTHESIS
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n)
    take_job |-> job_data[12:0] >= 13'd1 && job_data[12:0] <= 13'(JOB_BYTES_MAX))
    else $error("dispatcher: job length %0d outside 1 to %0d", job_data[12:0], JOB_BYTES_MAX);
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
