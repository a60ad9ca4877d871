// ============================================================================
// result_slice.sv
// Engine slice of result assembly: source Adler-32
// ============================================================================

module result_slice (
  input  logic        clk,
  input  logic        rst_n,

  // Source bytes as the engine takes them
  input  logic        take_valid,
  input  logic [7:0]  take_byte,
  input  logic        take_last,

  // Sum of each job, final for one cycle
  output logic        trailer_valid,
  output logic [31:0] trailer_sum
);

  // The strobe is registered once, because the slice is placed at the write
  // side of the compressed FIFO, away from the engine's byte select.
  logic       byte_valid;
  logic [7:0] byte_data;
  logic       byte_last;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      byte_valid <= 1'b0;
    else
      byte_valid <= take_valid;

  always_ff @(posedge clk) begin
    byte_data <= take_byte;
    byte_last <= take_last;
  end

  adler32_byte adler (
    .clk        (clk),
    .rst_n      (rst_n),
    .byte_valid (byte_valid),
    .byte_data  (byte_data),
    .byte_last  (byte_last),
    .sum_valid  (trailer_valid),
    .sum        (trailer_sum)
  );

endmodule
