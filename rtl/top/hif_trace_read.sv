// ============================================================================
// hif_trace_read.sv
// Trace reader and TRACE_DATA payload buffer
// ============================================================================

module hif_trace_read (
  input  logic        clk_sys,
  input  logic        rst_sys_n,

  // Read request from the sys registers
  input  logic        start,
  input  logic [22:0] first_word,
  input  logic [8:0]  words,
  output logic        done,
  output logic [31:0] last_word,

  // Payload buffer, read by the transmitter
  input  logic        buffer_busy,
  input  logic [7:0]  buffer_index,
  output logic [31:0] buffer_word,

  // SDRAM client 3
  output logic        command_valid,
  input  logic        command_ready,
  output logic [23:0] command_address,
  output logic [6:0]  command_words,
  input  logic        read_valid,
  input  logic [31:0] read_data
);

  // ==========================================================================
  // Commands
  // ==========================================================================

  // A command ends at the next 64-word boundary, so it never crosses a 2 KB
  // row. The buffer holds a whole request, so every command has room for
  // its words when it is issued.
  typedef enum logic [1:0] {IDLE, MEASURE, PLAN, COMMAND} state_t;

  state_t      state;
  logic [22:0] address;
  logic [8:0]  remaining, request_end;
  logic [6:0]  boundary_words;
  logic        last_block, last_command;

  assign last_block      = request_end <= 9'd64;
  assign command_address = {1'b1, address};

  // The sums are measured a cycle ahead of the plan, so the carry chains
  // end in flops
  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      boundary_words <= '0;
      request_end    <= '0;
    end else begin
      boundary_words <= 7'd64 - {1'b0, address[5:0]};
      request_end    <= remaining + {3'd0, address[5:0]};
    end
  end

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      state           <= IDLE;
      address         <= '0;
      remaining       <= '0;
      last_command    <= 1'b0;
      command_valid   <= 1'b0;
      command_words   <= '0;
    end else begin
      case (state)
        IDLE:
          if (start) begin
            address   <= first_word;
            remaining <= words;
            state     <= MEASURE;
          end

        MEASURE:
          state <= PLAN;

        // The buffer is not written while a TRACE_DATA frame still reads it
        PLAN:
          if (!buffer_busy) begin
            command_valid <= 1'b1;
            command_words <= last_block ? remaining[6:0] : boundary_words;
            last_command  <= last_block;
            state         <= COMMAND;
          end

        COMMAND:
          if (command_ready) begin
            command_valid <= 1'b0;
            address       <= {address[22:6] + 1'b1, 6'd0};
            remaining     <= remaining - {2'b00, command_words};
            state         <= state_t'(last_command ? IDLE : MEASURE);
          end

        default: state <= IDLE;
      endcase
    end
  end

  // ==========================================================================
  // Read words
  // ==========================================================================

  logic [31:0] buffer [256];
  logic [31:0] buffer_read;
  logic [7:0]  write_index;
  logic [8:0]  outstanding;
  logic        final_word;

  // The block RAM output goes straight to a flop, because its clock to
  // output of 4.3 ns leaves no room for logic at 167 MHz. A word therefore
  // appears two cycles after its index.
  always_ff @(posedge clk_sys) begin
    if (read_valid)
      buffer[write_index] <= read_data;
    buffer_read <= buffer[buffer_index];
    buffer_word <= buffer_read;
  end

  // done marks the last word of the request, whose data is last_word
  assign done      = read_valid && final_word;
  assign last_word = read_data;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      write_index <= '0;
      outstanding <= '0;
      final_word  <= 1'b0;
    end else if (start && state == IDLE) begin
      write_index <= '0;
      outstanding <= words;
      final_word  <= words == 9'd1;
    end else if (read_valid) begin
      write_index <= write_index + 1'b1;
      outstanding <= outstanding - 1'b1;
      final_word  <= outstanding == 9'd2;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk_sys)
    if (rst_sys_n && read_valid && outstanding == 0)
      $fatal(1, "hif_trace_read: read word with no word outstanding");
`endif

endmodule
