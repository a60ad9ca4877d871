// ============================================================================
// trace_fifo.sv
// Dual-clock trace record FIFO, core to sys
// ============================================================================

// Both sides take resets bridged from the same chip reset, so a reset
// empties the FIFO on both sides before either side is released.
module trace_fifo #(
  parameter int WIDTH       = 128,
  parameter int ADDR_BITS   = 10,
  parameter int ROOM_MARGIN = 32
) (
  input  logic                 write_clk,
  input  logic                 write_rst_n,
  input  logic                 write_valid,
  input  logic [WIDTH-1:0]     write_data,
  output logic                 write_full,
  output logic                 write_empty,
  output logic                 write_room,

  input  logic                 read_clk,
  input  logic                 read_rst_n,
  output logic                 read_valid,
  output logic [WIDTH-1:0]     read_data,
  input  logic                 read_ready,
  output logic [ADDR_BITS:0]   read_count
);

  logic [WIDTH-1:0] memory [2**ADDR_BITS];

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] value);
    logic [ADDR_BITS:0] result;
    result[ADDR_BITS] = value[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------

  logic [ADDR_BITS:0] write_pointer, write_gray;
  (* keep *) logic [ADDR_BITS:0] read_gray_meta;
  logic [ADDR_BITS:0] read_gray_synced;
  logic [ADDR_BITS:0] read_gray;

  assign write_full = write_gray == {~read_gray_synced[ADDR_BITS:ADDR_BITS-1], read_gray_synced[ADDR_BITS-2:0]};

  // Every record written has been fetched by the read side, as the write side
  // sees the read pointer; the output slots may still hold up to three
  assign write_empty = write_gray == read_gray_synced;

  // More than ROOM_MARGIN places free. The count is registered and read
  // pointers arrive late, so it can only be high by records already read.
  logic [ADDR_BITS:0] read_pointer_seen;

  always_ff @(posedge write_clk or negedge write_rst_n)
    if (!write_rst_n) begin
      read_pointer_seen <= '0;
      write_room        <= 1'b1;
    end else begin
      read_pointer_seen <= from_gray(read_gray_synced);
      write_room        <= write_pointer - read_pointer_seen < (ADDR_BITS + 1)'(2**ADDR_BITS - ROOM_MARGIN);
    end

  always_ff @(posedge write_clk)
    if (write_valid && !write_full)
      memory[write_pointer[ADDR_BITS-1:0]] <= write_data;

  always_ff @(posedge write_clk or negedge write_rst_n)
    if (!write_rst_n) begin
      write_pointer    <= '0;
      write_gray       <= '0;
      read_gray_meta   <= '0;
      read_gray_synced <= '0;
    end else begin
      read_gray_meta   <= read_gray;
      read_gray_synced <= read_gray_meta;
      if (write_valid && !write_full) begin
        write_pointer <= write_pointer + 1'b1;
        write_gray    <= to_gray(write_pointer + 1'b1);
      end
    end

  // --------------------------------------------------------------------------
  // Read side, first word shown ahead
  // --------------------------------------------------------------------------

  // The block RAM's read word goes straight into one of two output slots, so
  // the 4 ns clock-to-out of the block RAM and the route to the trace
  // writer's SDRAM link fall in different cycles. The block RAM side sees
  // only the slot count, so read_ready from the writer's SDRAM credits ends
  // at the slot pointers and never reaches the block RAM enable.
  logic [ADDR_BITS:0] read_pointer;
  (* keep *) logic [ADDR_BITS:0] write_gray_meta;
  logic [ADDR_BITS:0] write_gray_synced, write_pointer_synced;
  logic               fetch, waiting;
  logic               fetched_valid;
  logic [WIDTH-1:0]   fetched_data;
  logic               advance;
  logic               taken;
  logic [1:0]         held;
  logic               fill_slot, drain_slot;
  logic [WIDTH-1:0]   slot_data_0, slot_data_1;

  assign advance    = fetched_valid && held != 2'd2;
  assign fetch      = waiting && (!fetched_valid || advance);
  assign read_valid = held != 2'd0;
  assign read_data  = drain_slot ? slot_data_1 : slot_data_0;
  assign taken      = read_valid && read_ready;

  always_ff @(posedge read_clk)
    if (fetch)
      fetched_data <= memory[read_pointer[ADDR_BITS-1:0]];

  always_ff @(posedge read_clk) begin
    if (advance && !fill_slot)
      slot_data_0 <= fetched_data;
    if (advance && fill_slot)
      slot_data_1 <= fetched_data;
  end

  always_ff @(posedge read_clk or negedge read_rst_n)
    if (!read_rst_n) begin
      read_pointer         <= '0;
      read_gray            <= '0;
      fetched_valid        <= 1'b0;
      held                 <= '0;
      fill_slot            <= 1'b0;
      drain_slot           <= 1'b0;
      write_gray_meta      <= '0;
      write_gray_synced    <= '0;
      write_pointer_synced <= '0;
      read_count           <= '0;
      waiting              <= 1'b0;
    end else begin
      write_gray_meta      <= write_gray;
      write_gray_synced    <= write_gray_meta;
      write_pointer_synced <= from_gray(write_gray_synced);
      read_count           <= write_pointer_synced - read_pointer + (ADDR_BITS + 1)'(fetched_valid) +
                              (ADDR_BITS + 1)'(held);
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray    <= to_gray(read_pointer + 1'b1);
      end

      // The pointer compare is taken from the next pointer values into a
      // flop, because fetch drives block RAM enables that can be placed
      // across the die from the pointers
      waiting <= (fetch ? to_gray(read_pointer + 1'b1) : read_gray) != write_gray_meta;

      if (fetch)
        fetched_valid <= 1'b1;
      else if (advance)
        fetched_valid <= 1'b0;

      // Output slots
      held       <= held + 2'(advance) - 2'(taken);
      fill_slot  <= fill_slot ^ advance;
      drain_slot <= drain_slot ^ taken;
    end

`ifndef SYNTHESIS
  always @(posedge read_clk)
    if (read_rst_n && waiting != (read_gray != write_gray_synced))
      $fatal(1, "trace_fifo: registered compare differs from the pointer compare");
`endif

endmodule
