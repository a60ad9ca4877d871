// ============================================================================
// decoder_loop.sv
// Word buffer, symbol loop and group credit
// ============================================================================

// Word k of a job is kept in slot k mod 16 from its decode to the loop. At
// most 16 words are requested and not yet taken, so a slot is never written
// before its word is taken. Both buffers read without a clock, so the loop
// selects straight from the slot at the read pointer.
module decoder_loop
  import verify_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               start_valid,
  input  logic               start_zlib,

  input  logic               word_valid,
  input  logic [3:0]         word_slot,
  input  logic [63:0][6:0]   word_ends,
  input  logic [94:0]        word_bits,
  input  logic [6:0]         word_left,
  input  logic               word_first,
  input  logic [7:0]         word_header,

  input  logic               table_valid,
  input  logic [3:0]         table_slot,
  input  logic [31:0][5:0]   table_exit,

  input  logic               failed,
  input  logic [1:0]         release_count,
  input  logic               drop,

  output logic               take,
  output logic               stopped,

  output logic               group_valid,
  output logic [4:0]         group_entry,
  output logic [63:0][6:0]   group_next,
  output logic [94:0]        group_bits,
  output logic [6:0]         group_left,
  output logic               group_first,
  output logic [7:0]         group_header
);

  localparam int WORD_WIDTH = 64 * 7 + 95 + 7 + 1 + 8;

  // --------------------------------------------------------------------------
  // Buffers
  // --------------------------------------------------------------------------

  logic [WORD_WIDTH-1:0] word_buffer [16];
  logic [191:0]          exit_buffer [16];
  logic [3:0]            read_slot;
  logic [WORD_WIDTH-1:0] word_read;
  logic [31:0][5:0]      exit_read;

  always_ff @(posedge clk) begin
    if (word_valid)
      word_buffer[word_slot] <= {word_header, word_first, word_left, word_bits, word_ends};
    if (table_valid)
      exit_buffer[table_slot] <= table_exit;
  end

  assign word_read = word_buffer[read_slot];
  assign exit_read = exit_buffer[read_slot];

  // --------------------------------------------------------------------------
  // Loop
  // --------------------------------------------------------------------------

  logic [4:0] entry;
  logic [4:0] ready_words;
  logic [4:0] credit;
  logic       active;
  logic [5:0] chosen;

  assign take   = active && !stopped && !failed && ready_words != '0 && credit < 5'(GROUP_CREDIT);
  assign chosen = exit_read[entry];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      active      <= 1'b0;
      stopped     <= 1'b0;
      entry       <= '0;
      read_slot   <= '0;
      ready_words <= '0;
      credit      <= '0;
    end else if (start_valid) begin
      active      <= 1'b1;
      stopped     <= 1'b0;
      entry       <= start_zlib ? 5'd19 : 5'd3;
      read_slot   <= '0;
      ready_words <= '0;
      credit      <= '0;
    end else begin
      if (take) begin
        entry     <= chosen[4:0];
        stopped   <= chosen[5];
        read_slot <= read_slot + 4'd1;
      end
      ready_words <= ready_words + 5'(table_valid) - 5'(take);
      credit      <= credit + 5'(take) - 5'(release_count) - 5'(drop);
    end

  // --------------------------------------------------------------------------
  // Group to the walk
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      group_valid <= 1'b0;
    else
      group_valid <= take && !start_valid;

  // The walk steps from start to start, and the end of each symbol is the
  // next start. A stop keeps its reason, which is below 7.
  always_ff @(posedge clk) begin
    group_entry <= entry;
    {group_header, group_first, group_left, group_bits, group_next} <= word_read;
  end

`ifndef SYNTHESIS
  // verilator lint_off SYNCASYNCNET
  logic word_taken;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      word_taken <= 1'b0;
    else if (start_valid)
      word_taken <= 1'b0;
    else if (take)
      word_taken <= 1'b1;

  assert property (@(posedge clk) disable iff (!rst_n || start_valid) credit <= 5'(GROUP_CREDIT))
    else $error("decoder: group credit above %0d", GROUP_CREDIT);
  assert property (@(posedge clk) disable iff (!rst_n || start_valid)
                   5'(release_count) + 5'(drop) <= credit + 5'(take))
    else $error("decoder: group credit below zero");
  assert property (@(posedge clk) disable iff (!rst_n || start_valid)
                   !active || !word_taken || stopped || failed || credit >= 5'(GROUP_CREDIT)
                   || ready_words != '0)
    else $error("decoder: symbol loop waits for a word after word 0");
  assert property (@(posedge clk) disable iff (!rst_n || start_valid) ready_words <= 5'd16)
    else $error("decoder: word buffer above 16 words");
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
