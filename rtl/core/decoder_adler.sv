// ============================================================================
// decoder_adler.sv
// Adler-32 of the output and the zlib verdict
// ============================================================================

// Output lanes are output positions modulo 8, so one cycle can complete a
// word and begin the next. Word k of a job is collected in bank k mod 2.
// Every word but the job's last goes to the unit in the cycle after its lane
// 7 is written, and the last word, whole or partial, goes once, in the second
// cycle after out_last, so a whole last word is never added twice.
module decoder_adler
  import verify_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         start_valid,
  input  logic         start_zlib,
  input  logic [12:0]  start_length,
  input  logic         end_taken,
  input  logic [31:0]  trailer,

  input  logic         out_valid,
  input  logic [7:0]   out_enable,
  input  logic [63:0]  out_data,
  input  logic [11:0]  out_position,
  input  logic         out_last,

  input  logic         check_valid,
  input  logic [7:0]   check_code,
  input  logic [12:0]  check_cycles,

  output logic         verdict_valid,
  output logic [7:0]   verdict_code,
  output logic [12:0]  verdict_cycles
);

  localparam logic [7:0] CODE_ADLER = 8'h0F;

  // --------------------------------------------------------------------------
  // Jobs from start_valid to out_last
  // --------------------------------------------------------------------------

  // At most two jobs are in the decoder at once, and their out_last pulses
  // come in grant order
  logic [1:0]       job_zlib;
  logic [1:0][8:0]  job_last_word;
  logic             write_slot;
  logic             read_slot;
  logic             zlib;
  logic [8:0]       last_word;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      job_zlib      <= '0;
      job_last_word <= '0;
      write_slot    <= 1'b0;
      read_slot     <= 1'b0;
    end else begin
      if (start_valid) begin
        job_zlib[write_slot]      <= start_zlib;
        job_last_word[write_slot] <= 9'((start_length - 13'd1) >> 3);
        write_slot                <= !write_slot;
      end
      if (out_last)
        read_slot <= !read_slot;
    end

  assign zlib      = job_zlib[read_slot];
  assign last_word = job_last_word[read_slot];

  // --------------------------------------------------------------------------
  // Output words by bank
  // --------------------------------------------------------------------------

  logic [63:0]          even_bank;
  logic [63:0]          odd_bank;
  logic [7:0]           wrapped;
  logic                 complete;
  logic                 holding;
  logic                 open_bank;
  logic [7:0]           open_enable;

  // Bytes below the cycle's first lane belong to the next word
  always_comb
    for (int lane = 0; lane < 8; lane++)
      wrapped[lane] = out_enable[lane] && 3'(lane) < out_position[2:0];

  assign complete = out_valid && out_enable[7];
  assign holding  = out_position[11:3] == last_word;

  always_ff @(posedge clk)
    for (int lane = 0; lane < 8; lane++) begin
      if (out_enable[lane] && out_position[3] == wrapped[lane])
        even_bank[8*lane +: 8] <= out_data[8*lane +: 8];
      if (out_enable[lane] && out_position[3] != wrapped[lane])
        odd_bank[8*lane +: 8] <= out_data[8*lane +: 8];
    end

  // --------------------------------------------------------------------------
  // Words to the unit
  // --------------------------------------------------------------------------

  logic       pass_whole;
  logic       pass_bank;
  logic [1:0] last_delay;
  logic       last_zlib;
  logic       pass_last;
  logic [7:0] word_enable;
  logic       sum_valid;
  logic [31:0] sum;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      pass_whole  <= 1'b0;
      pass_bank   <= 1'b0;
      open_bank   <= 1'b0;
      open_enable <= '0;
      last_delay  <= '0;
      last_zlib   <= 1'b0;
    end else begin
      pass_whole <= complete && !holding && zlib;
      if (complete)
        pass_bank <= out_position[3];
      else if (last_delay[0])
        pass_bank <= open_bank;

      if (out_valid) begin
        open_bank   <= out_position[3] ^ (complete && !holding);
        open_enable <= complete && !holding ? wrapped : open_enable | out_enable;
      end else if (last_delay[1]) begin
        open_enable <= '0;
      end

      last_delay <= {last_delay[0], out_last};
      if (out_last)
        last_zlib <= zlib;
    end

  assign pass_last = last_delay[1] && last_zlib;

  // A job whose output stops at a word's end, which only a failing job can,
  // still sends a last word so that the unit starts the next job from its
  // initial sums. One enable keeps the unit's prefix rule, and the sum is
  // not used.
  assign word_enable = !pass_last ? 8'hFF : open_enable == '0 ? 8'h01 : open_enable;

  adler32_word sum_unit (
    .clk         (clk),
    .rst_n       (rst_n),
    .word_valid  (pass_whole || pass_last),
    .word_data   (pass_bank ? odd_bank : even_bank),
    .word_enable (word_enable),
    .word_last   (pass_last),
    .sum_valid   (sum_valid),
    .sum         (sum)
  );

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  // The front end takes its next job two cycles after the end cycle at the
  // earliest, so the trailer is held from the cycle after the end cycle.
  // A raw verdict keeps its cycle, two after out_last, and a zlib verdict
  // follows the unit's sum.
  logic        ended;
  logic [31:0] held_trailer;
  logic [7:0]  held_code;
  logic [12:0] held_cycles;
  logic [7:0]  zlib_code;
  logic [12:0] zlib_cycles;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ended         <= 1'b0;
      held_trailer  <= '0;
      held_code     <= '0;
      held_cycles   <= '0;
      verdict_valid <= 1'b0;
      zlib_code     <= '0;
      zlib_cycles   <= '0;
    end else begin
      ended <= end_taken;
      if (ended)
        held_trailer <= trailer;
      if (check_valid) begin
        held_code   <= check_code;
        held_cycles <= check_cycles;
      end

      verdict_valid <= last_delay[0] && !last_zlib || sum_valid;
      zlib_code     <= !sum_valid ? CODE_OK
                     : held_code != CODE_OK ? held_code
                     : sum != held_trailer ? CODE_ADLER : CODE_OK;
      zlib_cycles   <= sum_valid ? held_cycles : '0;
    end

  assign verdict_code   = zlib_code | (last_zlib ? CODE_OK : check_code);
  assign verdict_cycles = zlib_cycles | (last_zlib ? 13'd0 : check_cycles);

`ifndef SYNTHESIS
  // verilator lint_off SYNCASYNCNET
  always_ff @(posedge clk)
    if (rst_n) begin
      assert (check_valid == last_delay[1])
        else $error("decoder_adler: check result not two cycles after out_last");
      assert (!(pass_whole && pass_last))
        else $error("decoder_adler: a whole word and the last word in one cycle");
      assert (!sum_valid || last_zlib)
        else $error("decoder_adler: checksum of a raw job");
    end
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
