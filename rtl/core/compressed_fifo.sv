// ============================================================================
// compressed_fifo.sv
// Double-buffered compressed stream memory of one engine
// ============================================================================

module compressed_fifo (
  input  logic          clk,
  input  logic          rst_n,

  // Engine
  output logic          stream_half_free,
  input  logic          stream_start,
  input  logic          stream_valid,
  input  logic [63:0]   stream_data,
  input  logic          done_valid,
  output logic          done_half,

  // Tracker
  input  logic [1:0]    half_release,
  output logic [1:0]    half_full,

  // Decoder reads through the tracker
  input  logic          decoder_read_enable,
  input  logic          decoder_read_half,
  input  logic [8:0]    decoder_read_index,
  output logic [63:0]   decoder_read_data,

  // Result assembly reads
  input  logic          result_read_request,
  input  logic          result_read_half,
  input  logic [8:0]    result_read_index,
  output logic          result_read_accept,
  output logic          result_read_valid,
  output logic [63:0]   result_read_data
);

  // --------------------------------------------------------------------------
  // Halves
  // --------------------------------------------------------------------------

  logic                 write_half;
  logic [9:0]           write_count;

  // No transfer is accepted in reset or in its first cycle after
  logic                 running;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      running <= 1'b0;
    else
      running <= 1'b1;

  // A half belongs to a job from its start until the tracker releases it.
  // The engine starts a job while the one before still writes its stream, so
  // each job is given its half at the start and up to two streams are open.
  logic [1:0]           half_owned;
  logic [1:0]           streams_open;
  logic                 start_half;
  logic                 second_half;

  assign start_half       = half_owned[0];
  assign stream_half_free = running && half_owned != 2'b11;
  assign done_half        = write_half;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_half   <= 1'b0;
      second_half  <= 1'b0;
      write_count  <= '0;
      half_owned   <= '0;
      half_full    <= '0;
      streams_open <= '0;
    end else begin
      if (stream_start && streams_open == 2'(done_valid))
        write_half <= start_half;
      else if (done_valid)
        write_half <= second_half;
      if (stream_start)
        second_half <= start_half;

      if (done_valid)
        write_count <= '0;
      else if (stream_valid)
        write_count <= write_count + 10'd1;

      streams_open <= streams_open + 2'(stream_start) - 2'(done_valid);
      half_owned   <= (half_owned & ~half_release) | (stream_start ? 2'(1) << start_half : 2'b0);
      half_full    <= (half_full & ~half_release) | (done_valid ? 2'(1) << write_half : 2'b0);
    end

  // --------------------------------------------------------------------------
  // Memory
  // --------------------------------------------------------------------------

  // Stream writes have port A, result reads take the cycles between them
  logic                 port_a_write;
  logic [9:0]           port_a_address;
  logic [71:0]          port_a_read_data;
  logic [71:0]          port_b_read_data;

  assign result_read_accept = running && result_read_request && !stream_valid;
  assign port_a_write       = stream_valid;
  assign port_a_address     = stream_valid ? {write_half, write_count[8:0]} : {result_read_half, result_read_index};

  sram_tdp #(
    .DEPTH      (1024),
    .WIDTH      (72),
    .MASK_WIDTH (72)
  ) ram (
    .clk          (clk),
    .a_enable     (stream_valid || result_read_request),
    .a_write      (port_a_write),
    .a_mask       (1'b1),
    .a_address    (port_a_address),
    .a_write_data ({8'b0, stream_data}),
    .a_read_data  (port_a_read_data),
    .b_enable     (decoder_read_enable),
    .b_write      (1'b0),
    .b_mask       (1'b0),
    .b_address    ({decoder_read_half, decoder_read_index}),
    .b_write_data (72'b0),
    .b_read_data  (port_b_read_data)
  );

  logic [7:0]           unused_port_a_high;
  logic [7:0]           unused_port_b_high;

  assign {unused_port_b_high, decoder_read_data} = port_b_read_data;
  assign {unused_port_a_high, result_read_data}  = port_a_read_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      result_read_valid <= 1'b0;
    else
      result_read_valid <= result_read_accept;

`ifndef SYNTHESIS
  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n)
    if (rst_n) begin
      assert (!(stream_valid && write_count >= 10'd512))
        else $error("compressed_fifo: stream passes 512 words");
      assert (!(stream_valid && half_full[write_half]))
        else $error("compressed_fifo: stream written into a full half");
      assert (!(stream_start && !stream_half_free))
        else $error("compressed_fifo: job started without a free half");
      assert (!((stream_valid || done_valid) && streams_open == '0))
        else $error("compressed_fifo: stream word or done event without a started job");
      assert ((half_release & ~half_full) == '0)
        else $error("compressed_fifo: release of a half that is not full");
    end
`endif

endmodule
