// ============================================================================
// decoder_bench.sv
// Decoder unit bench top
// ============================================================================

module decoder_bench (
  input  logic         clk,
  input  logic         rst_n,
  output logic         ready,
  input  logic         start_valid,
  input  logic [12:0]  start_length,
  input  logic [12:0]  start_stream_bytes,
  input  logic         start_zlib,
  output logic         read_enable,
  output logic [8:0]   read_index,
  input  logic [63:0]  read_data,
  output logic         out_valid,
  output logic [7:0]   out_enable,
  output logic [63:0]  out_data,
  output logic [11:0]  out_position,
  output logic         out_last,
  output logic         verdict_valid,
  output logic [7:0]   verdict_code,
  output logic [12:0]  verdict_cycles,
  output logic         credit_held
);

  decoder dut (.*);

  // Symbol loop held by the group credit
  assign credit_held = dut.front.symbols.loop.active && !dut.front.symbols.loop.stopped
                       && !dut.front.symbols.loop.failed
                       && dut.front.symbols.loop.credit >= 5'(verify_pkg::GROUP_CREDIT);

endmodule
