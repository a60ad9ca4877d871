// ============================================================================
// sdram_client_port.sv
// Client end of an SDRAM link with credits
// ============================================================================

// The client sees the port of the controller, with command_ready and
// write_ready taken from credits instead of from the controller. Every
// signal toward the controller leaves from a flop here, and every signal
// from it lands in a flop here, so the link may carry any number of
// pipeline stages.
module sdram_client_port #(
  parameter int COMMAND_CREDITS = 2,
  parameter int WRITE_CREDITS   = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // Client side
  input  logic        command_valid,
  output logic        command_ready,
  input  logic        command_write,
  input  logic [23:0] command_address,
  input  logic [6:0]  command_words,
  input  logic        write_valid,
  output logic        write_ready,
  input  logic [31:0] write_data,
  output logic        read_valid,
  output logic [31:0] read_data,

  // Link to the controller end
  output logic        link_command_valid,
  output logic [31:0] link_command,
  output logic        link_write_valid,
  output logic [31:0] link_write_data,
  input  logic        link_command_credit,
  input  logic        link_write_credit,
  input  logic        link_read_valid,
  input  logic [31:0] link_read_data
);

  logic [$clog2(COMMAND_CREDITS+1)-1:0] command_credits;
  logic [$clog2(WRITE_CREDITS+1)-1:0]   write_credits;
  logic                                 command_credit_back, write_credit_back;
  logic                                 command_taken, word_taken;

  assign command_ready = command_credits != 0;
  assign write_ready   = write_credits != 0;
  assign command_taken = command_valid && command_ready;
  assign word_taken    = write_valid && write_ready;

  // Outgoing registers
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      link_command_valid <= 1'b0;
      link_command       <= '0;
      link_write_valid   <= 1'b0;
      link_write_data    <= '0;
    end else begin
      link_command_valid <= command_taken;
      link_command       <= {command_write, command_words, command_address};
      link_write_valid   <= word_taken;
      link_write_data    <= write_data;
    end

  // Incoming registers and credit counts
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      command_credit_back <= 1'b0;
      write_credit_back   <= 1'b0;
      read_valid          <= 1'b0;
      read_data           <= '0;
      command_credits     <= ($bits(command_credits))'(COMMAND_CREDITS);
      write_credits       <= ($bits(write_credits))'(WRITE_CREDITS);
    end else begin
      command_credit_back <= link_command_credit;
      write_credit_back   <= link_write_credit;
      read_valid          <= link_read_valid;
      read_data           <= link_read_data;
      command_credits     <= command_credits - ($bits(command_credits))'(command_taken)
                                             + ($bits(command_credits))'(command_credit_back);
      write_credits       <= write_credits - ($bits(write_credits))'(word_taken)
                                           + ($bits(write_credits))'(write_credit_back);
    end

endmodule
