// ============================================================================
// hif_fifo.sv
// Single-clock FIFO with clear
// ============================================================================

module hif_fifo #(
  parameter int WIDTH     = 32,
  parameter int ADDR_BITS = 9
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,

  input  logic                 write_valid,
  input  logic [WIDTH-1:0]     write_data,

  output logic                 read_valid,
  output logic [WIDTH-1:0]     read_data,
  input  logic                 read_ready,
  output logic [ADDR_BITS:0]   count
);

  logic [WIDTH-1:0]   memory [2**ADDR_BITS];
  logic [ADDR_BITS:0] write_pointer, read_pointer, stored;
  logic               has_data, single, fetch;

  // has_data is kept as a flop, so a pop reaches the read pointer through
  // two gates and the count through a multiplexer
  assign fetch = has_data && (!read_valid || read_ready);

  always_ff @(posedge clk) begin
    if (write_valid)
      memory[write_pointer[ADDR_BITS-1:0]] <= write_data;
    if (fetch)
      read_data <= memory[read_pointer[ADDR_BITS-1:0]];
  end

  // Writers never exceed the space they reserved, so there is no full flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      has_data      <= 1'b0;
      single        <= 1'b0;
      read_valid    <= 1'b0;
      count         <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      has_data      <= 1'b0;
      single        <= 1'b0;
      read_valid    <= 1'b0;
      count         <= '0;
    end else begin
      logic [ADDR_BITS:0] stored_next;

      // Both neighbours of the count are ready before the pop is known
      case ({write_valid, fetch})
        2'b10:   stored_next = stored + 1'b1;
        2'b01:   stored_next = stored - 1'b1;
        default: stored_next = stored;
      endcase
      stored <= stored_next;

      // The flags are taken from the flags and a compare on the held count,
      // not from stored_next, because the fetch's route can cross the host
      // region on the full device.
      has_data <= write_valid || (fetch ? !single : has_data);
      case ({write_valid, fetch})
        2'b10:   single <= !has_data;
        2'b01:   single <= stored == 2;
        default: ;
      endcase

      // Entries held, the output register included, as a register
      case ({write_valid, read_valid && read_ready})
        2'b10:   count <= count + 1'b1;
        2'b01:   count <= count - 1'b1;
        default: ;
      endcase
      if (write_valid)
        write_pointer <= write_pointer + 1'b1;
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
        read_valid   <= 1'b1;
      end else if (read_ready) begin
        read_valid <= 1'b0;
      end
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (rst_n && (has_data != (stored != 0) || single != (stored == 1)))
      $fatal(1, "hif_fifo: occupancy flags differ from the stored count %0d", stored);
`endif

endmodule
