// ============================================================================
// trace_writer.sv
// Trace FIFO drain into the SDRAM trace region
// ============================================================================

// The region is written from word 0 and never wraps. Once its last word is
// written, records are taken from the FIFO and discarded until a window start
// record comes to the head, which is written at word 0.
module trace_writer #(
  parameter int FLUSH_CYCLES = 4096,
  parameter int REGION_WORDS = 1 << 23
) (
  input  logic         clk_sys,
  input  logic         rst_sys_n,

  // FIFO read side
  input  logic         record_valid,
  input  logic [127:0] record_data,
  output logic         record_ready,
  input  logic [10:0]  record_count,

  // Run restart from the sys registers
  input  logic         restart_waiting,
  output logic         restart_done,

  // SDRAM client 2
  output logic         command_valid,
  input  logic         command_ready,
  output logic         command_write,
  output logic [23:0]  command_address,
  output logic [6:0]   command_words,
  output logic         write_valid,
  input  logic         write_ready,
  output logic [31:0]  write_data,

  output logic [22:0]  trace_write_pointer,
  output logic         region_full
);

  localparam logic [7:0] EVENT_WINDOW = 8'h10;

  typedef enum logic [2:0] {IDLE, MEASURE, PLAN, COMMAND, DATA, DISCARD} state_t;

  state_t      state;
  logic [12:0] age;
  logic [22:0] pointer;
  logic [4:0]  records;
  logic [7:0]  row_records;
  logic [1:0]  word;
  logic [6:0]  words_left;
  logic        word_taken;
  logic        flush, window_head, window_at_head;
  logic        head_valid, head_window;

  assign command_write  = 1'b1;
  assign write_valid    = state == DATA && record_valid;
  assign write_data     = record_data[word*32 +: 32];
  assign word_taken     = write_valid && write_ready;
  assign record_ready   = (word_taken && word == 2'd3) || (state == DISCARD && record_valid);
  assign window_at_head = record_valid && record_data[55:48] == EVENT_WINDOW;

  // The plan sees the head through flops, because the FIFO's output
  // multiplexer and the window compare would otherwise reach the pointer
  // clear and every plan register across the device. No record is taken
  // outside DATA and DISCARD, so the flags a cycle late still describe the
  // head that PLAN acts on, and PLAN at worst waits a cycle for it.
  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      head_valid  <= 1'b0;
      head_window <= 1'b0;
    end else begin
      head_valid  <= record_valid;
      head_window <= window_at_head;
    end

  // The pointer is cleared synchronously, by the flops' own reset
  logic pointer_clear;

  assign pointer_clear = state == PLAN && head_window && !window_head;

  always_ff @(posedge clk_sys)
    if (!rst_sys_n || pointer_clear)
      pointer <= '0;
    else if (state == DATA && word_taken)
      pointer <= pointer + 1'b1;

  // The count trails a pop by a cycle, so it is read two cycles after the
  // last command and can never include a record already taken. While a run
  // restart waits, records go one to a command, so that the window start
  // record always heads its own.
  always_ff @(posedge clk_sys or negedge rst_sys_n)
    if (!rst_sys_n) begin
      state               <= IDLE;
      age                 <= '0;
      flush               <= 1'b0;
      records             <= '0;
      row_records         <= '0;
      word                <= '0;
      words_left          <= '0;
      window_head         <= 1'b0;
      command_valid       <= 1'b0;
      command_address     <= '0;
      command_words       <= '0;
      trace_write_pointer <= '0;
      region_full         <= 1'b0;
      restart_done        <= 1'b0;
    end else begin
      flush        <= restart_waiting;
      restart_done <= 1'b0;

      if (record_count == 0 || state != IDLE)
        age <= '0;
      else if (age != 13'(FLUSH_CYCLES))
        age <= age + 1'b1;

      case (state)
        IDLE:
          if (record_count >= 11'd16 || age == 13'(FLUSH_CYCLES) || (flush && record_count != 0))
            state <= MEASURE;

        MEASURE: begin
          records     <= flush ? 5'd1 : record_count >= 11'd16 ? 5'd16 : 5'(record_count);
          row_records <= 8'd128 - 8'(pointer[8:2]);
          window_head <= 1'b0;
          state       <= PLAN;
        end

        // The head must be in the FIFO's output slots to be told apart. A
        // window start record moves the pointer to word 0 and is planned
        // again from there.
        PLAN:
          if (head_window && !window_head) begin
            row_records <= 8'd128;
            region_full <= 1'b0;
            window_head <= 1'b1;
          end else if (head_valid && region_full) begin
            state <= DISCARD;
          end else if (head_valid) begin
            command_valid   <= 1'b1;
            command_address <= {1'b1, pointer};
            command_words   <= 8'(records) > row_records ? 7'(row_records * 4) : 7'(records * 4);
            state           <= COMMAND;
          end

        COMMAND: begin
          words_left <= command_words;
          word       <= '0;
          if (command_ready) begin
            command_valid <= 1'b0;
            state         <= DATA;
          end
        end

        // A command never crosses a row, and the region ends on a row
        DATA:
          if (word_taken) begin
            word       <= word + 1'b1;
            words_left <= words_left - 1'b1;
            if (words_left == 7'd1) begin
              trace_write_pointer <= pointer + 1'b1;
              if (pointer == 23'(REGION_WORDS - 1))
                region_full <= 1'b1;
              restart_done <= window_head;
              state        <= IDLE;
            end
          end

        DISCARD:
          if (record_valid) begin
            records <= records - 1'b1;
            if (records == 5'd1)
              state <= IDLE;
          end

        default:
          state <= IDLE;
      endcase
    end

`ifndef SYNTHESIS
  always @(posedge clk_sys)
    if (rst_sys_n && state == PLAN && head_valid && (!record_valid || head_window != window_at_head))
      $fatal(1, "trace_writer: registered head flags differ from the FIFO head in PLAN");
`endif

endmodule
