// ============================================================================
// staging_compare.sv
// Staging reader 0 and the output compare
// ============================================================================

module staging_compare
  import verify_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Grant
  input  logic                          compare_start,
  input  logic [3:0]                    compare_slot,
  input  logic [12:0]                   compare_length,

  // Decoder output
  input  logic                          out_valid,
  input  logic [7:0]                    out_enable,
  input  logic [63:0]                   out_data,
  input  logic [11:0]                   out_position,
  input  logic                          out_last,

  // Result
  output logic                          compare_valid,
  output logic                          compare_mismatch,
  output logic                          compare_parity_error,

  // Port B reads, data one cycle after the read
  output logic                          read_enable,
  output logic [1:0]                    read_group,
  output logic [10:0]                   read_address,
  input  logic [71:0]                   read_data,
  input  logic [ENTRIES-1:0]            slot_pending,

  // Parity fault on the next read of one slot
  input  logic                          fault_enable,
  input  logic [3:0]                    fault_slot,
  output logic                          fault_taken
);

  localparam int BUFFER_WORDS = 8;

  logic                       check_valid;

  // --------------------------------------------------------------------------
  // Jobs
  // --------------------------------------------------------------------------

  // The decoder takes its next grant before the current job's last bytes
  // reach the compare, so a grant may arrive while a job is still compared.
  // Words are numbered across jobs by a running sequence, and each job keeps
  // the sequence number of its word 0.
  logic                       current_valid;
  logic [3:0]                 current_slot;
  logic [8:0]                 current_last;
  logic [9:0]                 current_base;
  logic                       next_valid;
  logic [3:0]                 next_slot;
  logic [8:0]                 next_last;
  logic [9:0]                 next_base;

  logic                       reading;
  logic                       reading_next;
  logic [9:0]                 next_word;
  logic [9:0]                 read_sequence;
  logic [9:0]                 head_sequence;
  logic [3:0]                 read_slot;
  logic [8:0]                 read_last;

  assign read_slot    = reading_next ? next_slot : current_slot;
  assign read_last    = reading_next ? next_last : current_last;
  assign read_enable  = reading && !compare_start && 10'(read_sequence - head_sequence) < 10'(BUFFER_WORDS) &&
                        !slot_pending[read_slot];
  assign read_group   = read_slot[1:0];
  assign read_address = {read_slot[3:2], next_word[8:0]};
  assign fault_taken  = read_enable && fault_enable && read_slot == fault_slot;

  logic                       read_done;
  logic                       switch_job;
  logic                       start_current;
  logic                       start_next;

  assign read_done     = read_enable && next_word[8:0] == read_last;
  assign switch_job    = out_last && current_valid;
  assign start_current = compare_start && (!current_valid || (switch_job && !next_valid));
  assign start_next    = compare_start && !start_current;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_slot  <= '0;
      current_last  <= '0;
      current_base  <= '0;
      next_valid    <= 1'b0;
      next_slot     <= '0;
      next_last     <= '0;
      next_base     <= '0;
      reading       <= 1'b0;
      reading_next  <= 1'b0;
      next_word     <= '0;
      read_sequence <= '0;
      head_sequence <= '0;
    end else begin
      if (read_enable) begin
        next_word     <= next_word + 10'd1;
        read_sequence <= read_sequence + 10'd1;
      end
      if (out_valid)
        head_sequence <= current_base + 10'(out_position[11:3]);

      // Reader moves on to the next job after the current one's last word
      if (read_done && !reading_next) begin
        if (next_valid) begin
          reading_next <= 1'b1;
          next_word    <= '0;
          next_base    <= read_sequence + 10'd1;
        end else
          reading <= 1'b0;
      end else if (read_done)
        reading <= 1'b0;

      // out_last ends the current job, and the words left of it are dropped
      if (switch_job) begin
        current_valid <= next_valid;
        current_slot  <= next_slot;
        current_last  <= next_last;
        next_valid    <= 1'b0;
        if (reading_next) begin
          current_base <= next_base;
          head_sequence <= next_base;
          reading_next <= 1'b0;
        end else if (next_valid) begin
          current_base  <= read_sequence + 10'(read_enable);
          head_sequence <= read_sequence + 10'(read_enable);
          reading       <= 1'b1;
          reading_next  <= 1'b0;
          next_word     <= '0;
        end else begin
          reading       <= 1'b0;
          head_sequence <= read_sequence + 10'(read_enable);
        end
      end

      if (start_current) begin
        current_valid <= 1'b1;
        current_slot  <= compare_slot;
        current_last  <= 9'((compare_length - 13'd1) >> 3);
        current_base  <= read_sequence;
        head_sequence <= read_sequence;
        reading       <= 1'b1;
        reading_next  <= 1'b0;
        next_word     <= '0;
      end
      if (start_next) begin
        next_valid <= 1'b1;
        next_slot  <= compare_slot;
        next_last  <= 9'((compare_length - 13'd1) >> 3);
        if (!reading) begin
          reading      <= 1'b1;
          reading_next <= 1'b1;
          next_word    <= '0;
          next_base    <= read_sequence;
        end
      end
    end

  // --------------------------------------------------------------------------
  // Buffer
  // --------------------------------------------------------------------------

  logic                       fill_valid;
  logic [2:0]                 fill_entry;
  logic                       fill_fault;
  logic [71:0]                buffer [BUFFER_WORDS];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      fill_valid <= 1'b0;
      fill_entry <= '0;
      fill_fault <= 1'b0;
    end else begin
      fill_valid <= read_enable;
      fill_entry <= read_sequence[2:0];
      fill_fault <= fault_taken;
    end

  always_ff @(posedge clk)
    if (fill_valid)
      buffer[fill_entry] <= read_data ^ {63'b0, fill_fault, 8'b0};

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  logic [9:0]                 check_sequence;
  logic [7:0]                 check_enable;
  logic [63:0]                check_data;
  logic [7:0][2:0]            check_entry;

  // Lanes below the start lane hold bytes of the next word
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      check_valid <= 1'b0;
    else
      check_valid <= out_valid;

  always_ff @(posedge clk)
    if (out_valid) begin
      check_enable <= out_enable;
      check_data   <= out_data;
      check_sequence <= current_base + 10'(out_position[11:3]);
      for (int lane = 0; lane < 8; lane++)
        check_entry[lane] <= current_base[2:0] + out_position[5:3] + 3'(lane < int'(out_position[2:0]));
    end

  logic [7:0]                 lane_mismatch;
  logic [7:0]                 lane_parity_error;

  always_comb
    for (int lane = 0; lane < 8; lane++) begin
      logic [8:0] stored;
      stored                  = buffer[check_entry[lane]][lane*9 +: 9];
      lane_mismatch[lane]     = check_enable[lane] && stored[7:0] != check_data[lane*8 +: 8];
      lane_parity_error[lane] = check_enable[lane] && ^stored;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      compare_valid        <= 1'b0;
      compare_mismatch     <= 1'b0;
      compare_parity_error <= 1'b0;
    end else begin
      compare_valid        <= check_valid;
      compare_mismatch     <= check_valid && lane_mismatch != '0;
      compare_parity_error <= check_valid && lane_parity_error != '0;
    end

`ifndef SYNTHESIS
  // --------------------------------------------------------------------------
  // Every word the compare uses is in the buffer, and no third job arrives
  // --------------------------------------------------------------------------

  logic [9:0] filled_sequence;
  logic [7:0] next_word_lanes;

  always_comb
    for (int lane = 0; lane < 8; lane++)
      next_word_lanes[lane] = check_entry[lane] != check_sequence[2:0];

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      filled_sequence <= '0;
    else begin
      if (fill_valid)
        filled_sequence <= filled_sequence + 10'd1;
      if (check_valid) begin
        assert (10'(filled_sequence - check_sequence - 10'd1) < 10'(BUFFER_WORDS))
          else $error("staging: compare word %0d not yet read", check_sequence);
        assert ((check_enable & next_word_lanes) == '0 ||
                10'(filled_sequence - check_sequence - 10'd2) < 10'(BUFFER_WORDS))
          else $error("staging: compare word %0d not yet read", check_sequence + 10'd1);
      end
      if (compare_start)
        assert (!next_valid || switch_job)
          else $error("staging: a third job granted before the current job's out_last");
      if (out_valid)
        assert (current_valid) else $error("staging: decoder output with no job");
    end
`endif

endmodule
