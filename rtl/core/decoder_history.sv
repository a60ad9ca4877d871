// ============================================================================
// decoder_history.sv
// Output history, two copies of eight byte banks
// ============================================================================

module decoder_history
  import verify_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [1:0][7:0][8:0]   read_address,
  input  logic [1:0][7:0]        read_enable,
  output logic [1:0][7:0][7:0]   read_data,

  input  logic                   write_valid,
  input  logic [7:0]             write_enable,
  input  logic [63:0]            write_data,
  input  logic [11:0]            write_position,
  input  logic                   write_last
);

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [7:0][8:0] write_address;

  // A bank below the position's own bank takes the next row
  logic [8:0] row_next;

  assign row_next = write_position[11:3] + 9'd1;

  always_comb
    for (int bank = 0; bank < 8; bank++)
      write_address[bank] = 3'(bank) < write_position[2:0] ? row_next : write_position[11:3];

  for (genvar copy = 0; copy < 2; copy++) begin : copies
    for (genvar bank = 0; bank < 8; bank++) begin : banks
      sram_sdp #(
        .DEPTH      (512),
        .WIDTH      (8),
        .MASK_WIDTH (8)
      ) history (
        .clk           (clk),
        .write_enable  (write_valid && write_enable[bank]),
        .write_mask    (1'b1),
        .write_address (write_address[bank]),
        .write_data    (write_data[bank*8 +: 8]),
        .read_enable   (read_enable[copy][bank]),
        .read_address  (read_address[copy][bank]),
        .read_data     (read_data[copy][bank])
      );
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Every read must find a position that the current job has already written
`ifndef SYNTHESIS
  // verilator lint_off SYNCASYNCNET
  logic [12:0] filled;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      filled <= '0;
    else if (write_last)
      filled <= '0;
    else if (write_valid)
      filled <= {1'b0, write_position} + 13'($countones(write_enable));

  always_ff @(posedge clk)
    if (rst_n)
      for (int copy = 0; copy < 2; copy++)
        for (int bank = 0; bank < 8; bank++)
          if (read_enable[copy][bank])
            assert ({1'b0, read_address[copy][bank], 3'(bank)} < filled)
              else $error("decoder_history: copy %0d bank %0d reads position %0d, %0d written",
                          copy, bank, {read_address[copy][bank], 3'(bank)}, filled);
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
