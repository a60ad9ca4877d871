// ============================================================================
// read_share.sv
// Staging reader 1 shared by retry feed and stored blocks
// ============================================================================

module read_share (
  input  logic                          clk,
  input  logic                          rst_n,

  // Retry feed
  input  logic                          feed_request,
  input  logic [3:0]                    feed_slot,
  input  logic [8:0]                    feed_index,
  output logic                          feed_accept,
  output logic                          feed_data_valid,
  output logic                          feed_parity_error,

  // Stored blocks
  input  logic                          block_request,
  input  logic [3:0]                    block_slot,
  input  logic [8:0]                    block_index,
  output logic                          block_accept,
  output logic                          block_data_valid,
  output logic                          block_parity_error,

  // Shared data
  output logic [63:0]                   data,

  // Staging reader 1
  output logic                          read_request,
  output logic [3:0]                    read_slot,
  output logic [8:0]                    read_index,
  output logic                          read_stored,
  input  logic                          read_accept,
  input  logic                          read_data_valid,
  input  logic [63:0]                   read_data,
  input  logic                          read_parity_error
);

  // The owner changes only with no read in flight, so every returned word
  // belongs to the owner that issued it. With no read in flight the retry
  // feed owns reader 1 when it requests and the stored block owns it
  // otherwise, whether the block requests or not. The choice therefore does
  // not wait for block_request, which result assembly derives from its
  // buffer room late in the cycle: that request reaches staging's accept
  // and the bank read enables through read_request alone, while the slot,
  // index and stored flag are settled early. With neither side requesting
  // nothing is accepted, so which side is chosen then is not seen.
  logic                       owner_block;
  logic [3:0]                 in_flight;
  logic                       switch_allowed;
  logic                       use_block;

  assign switch_allowed = in_flight == '0;
  assign use_block      = switch_allowed ? !feed_request : owner_block;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      owner_block <= 1'b0;
      in_flight   <= '0;
    end else begin
      owner_block <= use_block;
      in_flight   <= in_flight + 4'(read_request && read_accept) - 4'(read_data_valid);
    end

  assign read_request = use_block ? block_request : feed_request;
  assign read_slot    = use_block ? block_slot    : feed_slot;
  assign read_index   = use_block ? block_index   : feed_index;
  assign read_stored  = use_block;
  assign feed_accept  = !use_block && read_accept;
  assign block_accept = use_block && read_accept;

  // Returned words
  logic                       feed_word;
  logic                       block_word;

  assign feed_word  = read_data_valid && !owner_block;
  assign block_word = read_data_valid && owner_block;

  assign feed_data_valid    = feed_word;
  assign block_data_valid   = block_word;
  assign feed_parity_error  = feed_word && read_parity_error;
  assign block_parity_error = block_word && read_parity_error;
  assign data               = read_data;

endmodule
