// ============================================================================
// sdram_controller_port.sv
// Controller end of an SDRAM link with credits
// ============================================================================

// Commands and write words land in flops and wait in queues as deep as the
// client end's credits. A credit goes back for every entry the controller
// takes, so the queues never overflow, whatever the link's latency.
module sdram_controller_port #(
  parameter int COMMAND_DEPTH = 2,
  parameter int WRITE_DEPTH   = 16
) (
  input  logic        clk,
  input  logic        rst_n,

  // Link from the client end
  input  logic        link_command_valid,
  input  logic [31:0] link_command,
  input  logic        link_write_valid,
  input  logic [31:0] link_write_data,
  output logic        link_command_credit,
  output logic        link_write_credit,

  // Controller side
  output logic        command_valid,
  input  logic        command_ready,
  output logic        command_write,
  output logic [23:0] command_address,
  output logic [6:0]  command_words,
  output logic        write_valid,
  input  logic        write_ready,
  output logic [31:0] write_data
);

  localparam int COMMAND_BITS = $clog2(COMMAND_DEPTH);
  localparam int WRITE_BITS   = $clog2(WRITE_DEPTH);

  // Incoming registers
  logic        command_arrived, word_arrived;
  logic [31:0] command_in, word_in;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      command_arrived <= 1'b0;
      command_in      <= '0;
      word_arrived    <= 1'b0;
      word_in         <= '0;
    end else begin
      command_arrived <= link_command_valid;
      command_in      <= link_command;
      word_arrived    <= link_write_valid;
      word_in         <= link_write_data;
    end

  // Queues
  logic [31:0]             commands [COMMAND_DEPTH];
  logic [31:0]             words [WRITE_DEPTH];
  logic [COMMAND_BITS-1:0] command_head, command_tail;
  logic [COMMAND_BITS:0]   command_count;
  logic [WRITE_BITS-1:0]   word_head, word_tail;
  logic [WRITE_BITS:0]     word_count;
  logic                    command_taken, word_taken;

  // The valid outputs are flops, set from the next counts, because the
  // controller decides its command and column cycle from them
  assign command_taken = command_valid && command_ready;
  assign word_taken    = write_valid && write_ready;

  assign {command_write, command_words, command_address} = commands[command_head];
  assign write_data = words[word_head];

  always_ff @(posedge clk) begin
    if (command_arrived)
      commands[command_tail] <= command_in;
    if (word_arrived)
      words[word_tail] <= word_in;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      command_head        <= '0;
      command_tail        <= '0;
      command_count       <= '0;
      word_head           <= '0;
      word_tail           <= '0;
      word_count          <= '0;
      command_valid       <= 1'b0;
      write_valid         <= 1'b0;
      link_command_credit <= 1'b0;
      link_write_credit   <= 1'b0;
    end else begin
      logic [COMMAND_BITS:0] command_count_next;
      logic [WRITE_BITS:0]   word_count_next;

      command_count_next = command_count + ($bits(command_count))'(command_arrived)
                                         - ($bits(command_count))'(command_taken);
      word_count_next    = word_count + ($bits(word_count))'(word_arrived) - ($bits(word_count))'(word_taken);

      if (command_arrived)
        command_tail <= command_tail + 1'b1;
      if (command_taken)
        command_head <= command_head + 1'b1;
      command_count <= command_count_next;
      command_valid <= command_count_next != 0;

      if (word_arrived)
        word_tail <= word_tail + 1'b1;
      if (word_taken)
        word_head <= word_head + 1'b1;
      word_count  <= word_count_next;
      write_valid <= word_count_next != 0;

      link_command_credit <= command_taken;
      link_write_credit   <= word_taken;
    end

`ifndef SYNTHESIS
  // Credits bound the queues; an arrival at a full queue is a link fault
  always @(posedge clk)
    if (rst_n && ((command_arrived && command_count == (COMMAND_BITS + 1)'(COMMAND_DEPTH))
                  || (word_arrived && word_count == (WRITE_BITS + 1)'(WRITE_DEPTH))))
      $fatal(1, "sdram_controller_port: arrival at a full queue");
`endif

endmodule
