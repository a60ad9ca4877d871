// ============================================================================
// hif_ring_writer.sv
// Result records into the SDRAM ring
// ============================================================================

// The FIFO read side is reset asynchronously with the core side. Its outputs
// reach the SDRAM port only through the entry register and the registered
// count, and the flush arrives through a synchronizer, so the port never sees
// a word withdrawn.
module hif_ring_writer #(
  parameter int RING_BYTES = 1 << 25
) (
  input  logic        clk_sys,
  input  logic        rst_sys_n,

  // Result FIFO read side
  input  logic        flush,
  input  logic        fifo_valid,
  input  logic [65:0] fifo_data,
  input  logic [9:0]  fifo_count,
  output logic        fifo_ready,

  input  logic [31:0] ack_pointer,
  output logic [31:0] write_commit,
  output logic        record_commit,
  output logic        writer_idle,

  // SDRAM client 0
  output logic        command_valid,
  input  logic        command_ready,
  output logic        command_write,
  output logic [23:0] command_address,
  output logic [6:0]  command_words,
  output logic        write_valid,
  input  logic        write_ready,
  output logic [31:0] write_data
);

  localparam int RING_BITS = $clog2(RING_BYTES);

  typedef enum logic [2:0] {IDLE, MEASURE, PLAN, COMMAND, DATA} state_t;

  state_t      state;
  logic [31:0] write_pointer;
  logic [6:0]  words_left;
  logic        record_end, record_abort;
  logic        high_half, padding;
  logic [10:0] count, count_previous;
  logic [3:0]  quiet;
  logic [6:0]  idle_count;

  // Two entry registers used as a ring. The FIFO is popped only while one of
  // them is free, and a finished entry only moves the head, so write_ready
  // reaches no wide multiplexer.
  logic [1:0]  entries;
  logic        head, tail;
  logic [65:0] slot [2];
  logic [65:0] entry;
  logic        entry_valid;
  logic        word_taken, entry_done, entry_load;
  logic [9:0]  fifo_count_held;

  assign word_taken  = write_valid && write_ready;
  assign entry_done  = word_taken && !padding && high_half;
  assign entry_load  = fifo_valid && !flush && entries != 2'd2;
  assign entry_valid = entries != 2'd0;
  assign entry       = slot[head];
  assign fifo_ready  = entry_load;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      entries <= '0;
      head    <= 1'b0;
      tail    <= 1'b0;
      slot[0] <= '0;
      slot[1] <= '0;
      count   <= '0;
      fifo_count_held <= '0;
    end else begin
      fifo_count_held <= fifo_count;
      count           <= {1'b0, fifo_count_held} + {9'd0, entries};
      if (entry_load) begin
        slot[tail] <= fifo_data;
        tail       <= ~tail;
      end
      if (entry_done)
        head <= ~head;
      if (flush) begin
        entries <= '0;
        head    <= 1'b0;
        tail    <= 1'b0;
      end else
        entries <= entries + {1'b0, entry_load} - {1'b0, entry_done};
    end
  end

  // Burst size, from figures registered while the pointer is still. The
  // pointer arithmetic is 32 bits wide, so the sizing takes its own cycles.
  logic [31:0] used_bytes;
  logic [6:0]  space_words, available_words;
  logic [9:0]  row_words;
  logic [6:0]  plan_words, nearer_words;
  logic [1:0]  settle;
  logic [2:0]  measure;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      used_bytes      <= '0;
      space_words     <= '0;
      available_words <= '0;
      row_words       <= '0;
      nearer_words    <= '0;
      plan_words      <= '0;
    end else begin
      logic [31:0] free_bytes;

      free_bytes      = 32'(RING_BYTES) - used_bytes;
      used_bytes      <= write_pointer - {ack_pointer[31:2], 2'b00};
      space_words     <= free_bytes >= 32'd256 ? 7'd64 : {1'b0, free_bytes[7:3], 1'b0};
      available_words <= count >= 11'd32 ? 7'd64 : {count[5:0], 1'b0};
      row_words       <= 10'd512 - {1'b0, write_pointer[10:2]};
      nearer_words    <= row_words < {3'd0, available_words} ? row_words[6:0] : available_words;
      plan_words      <= space_words < nearer_words ? space_words : nearer_words;
    end
  end

  // Word stream
  assign command_write = 1'b1;
  assign write_valid   = state == DATA && (padding || entry_valid);
  assign write_data    = padding ? 32'd0 : (high_half ? entry[63:32] : entry[31:0]);
  assign writer_idle   = idle_count[6];

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      state           <= IDLE;
      write_pointer   <= '0;
      write_commit    <= '0;
      record_commit   <= 1'b0;
      record_end      <= 1'b0;
      record_abort    <= 1'b0;
      words_left      <= '0;
      high_half       <= 1'b0;
      padding         <= 1'b0;
      count_previous  <= '0;
      quiet           <= '0;
      settle          <= '0;
      measure         <= '0;
      idle_count      <= '0;
      command_valid   <= 1'b0;
      command_address <= '0;
      command_words   <= '0;
    end else begin
      record_commit <= 1'b0;
      if (settle != 0)
        settle <= settle - 1'b1;

      if (word_taken)
        idle_count <= '0;
      else if (!idle_count[6])
        idle_count <= idle_count + 1'b1;

      count_previous <= count;
      if (count != count_previous)
        quiet <= '0;
      else if (quiet != 4'hF)
        quiet <= quiet + 1'b1;

      case (state)
        // Four register stages lie between the pointer and plan_words, and
        // five between the FIFO count and plan_words
        IDLE: begin
          measure <= 3'd4;
          if (settle == 0 && (count >= 11'd32 || (count != 0 && quiet >= 4'd8)))
            state <= MEASURE;
        end

        MEASURE: begin
          measure <= measure - 1'b1;
          if (measure == 0)
            state <= PLAN;
        end

        PLAN:
          if (plan_words != 0 && !flush && settle == 0) begin
            command_valid   <= 1'b1;
            command_address <= 24'(write_pointer[RING_BITS-1:2]);
            command_words   <= plan_words;
            high_half       <= 1'b0;
            padding         <= 1'b0;
            state           <= COMMAND;
          end else
            state <= IDLE;

        // The word count is taken from the command register, so that the
        // two always agree
        COMMAND: begin
          words_left <= command_words;
          if (command_ready) begin
            command_valid <= 1'b0;
            state         <= DATA;
          end
        end

        DATA:
          if (word_taken) begin
            words_left <= words_left - 1'b1;
            high_half  <= ~high_half;
            if (!padding)
              write_pointer <= write_pointer + 32'd4;
            if (words_left == 7'd1)
              state <= IDLE;
          end

        default: state <= IDLE;
      endcase

      // Record end. The pointers move a cycle after the last word, when the
      // write pointer already points past it. An aborted record and the rest
      // of its command are written as padding beyond the returned pointer.
      record_end   <= entry_done && entry[64] && !entry[65];
      record_abort <= entry_done && entry[64] && entry[65];
      if (entry_done && entry[64] && entry[65]) begin
        padding <= 1'b1;
        settle  <= 2'd3;
      end
      if (record_end) begin
        write_commit  <= write_pointer;
        record_commit <= 1'b1;
      end
      if (record_abort)
        write_pointer <= write_commit;

      // A taken command must still receive its words
      if (flush) begin
        write_pointer <= write_commit;
        padding       <= 1'b1;
        settle        <= 2'd3;
      end
    end
  end

endmodule
