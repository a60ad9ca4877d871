// ============================================================================
// staging.sv
// Source staging banks, writer crossbar and compare
// ============================================================================

module staging
  import verify_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Engine writers
  input  logic [ENGINES-1:0]            stage_valid,
  input  logic [ENGINES-1:0][3:0]       stage_entry,
  input  logic [ENGINES-1:0][8:0]       stage_index,
  input  logic [ENGINES-1:0][63:0]      stage_data,
  output logic [ENGINES-1:0]            stage_ready,

  // Compare
  input  logic                          compare_start,
  input  logic [3:0]                    compare_slot,
  input  logic [12:0]                   compare_length,
  input  logic                          out_valid,
  input  logic [7:0]                    out_enable,
  input  logic [63:0]                   out_data,
  input  logic [11:0]                   out_position,
  input  logic                          out_last,
  output logic                          compare_valid,
  output logic                          compare_mismatch,
  output logic                          compare_parity_error,

  // Reader 1
  input  logic                          read1_request,
  input  logic [3:0]                    read1_slot,
  input  logic [8:0]                    read1_index,
  input  logic                          read1_stored,
  output logic                          read1_accept,
  output logic                          read1_valid,
  output logic [63:0]                   read1_data,
  output logic                          read1_parity_error,

  // Fault injection
  input  logic [3:0]                    fault_slot,
  input  logic                          fault_compare_parity,
  input  logic                          fault_retry_parity,
  input  logic                          fault_stored_parity,
  input  logic                          fault_even_corruption,
  output logic [3:0]                    fault_taken
);

  // --------------------------------------------------------------------------
  // Fault requests
  // --------------------------------------------------------------------------

  // A request is taken once and must fall before it can be taken again
  logic [3:0]                 fault_request;
  logic [3:0]                 fault_spent;
  logic [3:0]                 fault_enable;

  assign fault_request = {fault_even_corruption, fault_stored_parity, fault_retry_parity, fault_compare_parity};
  assign fault_enable  = fault_request & ~fault_spent;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      fault_spent <= '0;
    else
      fault_spent <= (fault_spent | fault_taken) & fault_request;

  // --------------------------------------------------------------------------
  // Writer crossbar
  // --------------------------------------------------------------------------

  logic [3:0]                 write_valid;
  logic [3:0][10:0]           write_address;
  logic [3:0][71:0]           write_data;
  logic [ENTRIES-1:0]         slot_pending;

  staging_crossbar crossbar (
    .clk            (clk),
    .rst_n          (rst_n),
    .stage_valid    (stage_valid),
    .stage_entry    (stage_entry),
    .stage_index    (stage_index),
    .stage_data     (stage_data),
    .stage_ready    (stage_ready),
    .write_valid    (write_valid),
    .write_address  (write_address),
    .write_data     (write_data),
    .slot_pending   (slot_pending),
    .corrupt_enable (fault_enable[3]),
    .corrupt_slot   (fault_slot),
    .corrupt_taken  (fault_taken[3])
  );

  // --------------------------------------------------------------------------
  // Reader 0 and compare
  // --------------------------------------------------------------------------

  logic                       read0_enable;
  logic [1:0]                 read0_group;
  logic [10:0]                read0_address;
  logic [1:0]                 read0_group_held;
  logic [3:0][71:0]           group_read_data;

  staging_compare compare (
    .clk                  (clk),
    .rst_n                (rst_n),
    .compare_start        (compare_start),
    .compare_slot         (compare_slot),
    .compare_length       (compare_length),
    .out_valid            (out_valid),
    .out_enable           (out_enable),
    .out_data             (out_data),
    .out_position         (out_position),
    .out_last             (out_last),
    .compare_valid        (compare_valid),
    .compare_mismatch     (compare_mismatch),
    .compare_parity_error (compare_parity_error),
    .read_enable          (read0_enable),
    .read_group           (read0_group),
    .read_address         (read0_address),
    .read_data            (group_read_data[read0_group_held]),
    .slot_pending         (slot_pending),
    .fault_enable         (fault_enable[0]),
    .fault_slot           (fault_slot),
    .fault_taken          (fault_taken[0])
  );

  // --------------------------------------------------------------------------
  // Reader 1
  // --------------------------------------------------------------------------

  // No request is accepted in reset or in its first cycle after
  logic                       running;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      running <= 1'b0;
    else
      running <= 1'b1;

  logic                       read1_fault;
  logic                       read1_arrive;
  logic                       read1_arrive_fault;
  logic [1:0]                 read1_group_held;

  assign read1_accept = running && read1_request && !(read0_enable && read0_group == read1_slot[1:0]) &&
                        !slot_pending[read1_slot];
  assign read1_fault  = read1_accept && read1_slot == fault_slot &&
                        (read1_stored ? fault_enable[2] : fault_enable[1]);
  assign fault_taken[1] = read1_fault && !read1_stored;
  assign fault_taken[2] = read1_fault && read1_stored;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read1_arrive       <= 1'b0;
      read1_arrive_fault <= 1'b0;
      read1_group_held   <= '0;
      read0_group_held   <= '0;
    end else begin
      read1_arrive       <= read1_accept;
      read1_arrive_fault <= read1_fault;
      read1_group_held   <= read1_slot[1:0];
      read0_group_held   <= read0_group;
    end

  logic [71:0]                read1_word;

  assign read1_word = group_read_data[read1_group_held] ^ {63'b0, read1_arrive_fault, 8'b0};

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read1_valid        <= 1'b0;
      read1_parity_error <= 1'b0;
    end else begin
      read1_valid        <= read1_arrive;
      read1_parity_error <= 1'b0;
      if (read1_arrive)
        for (int lane = 0; lane < 8; lane++)
          if (^read1_word[lane*9 +: 9])
            read1_parity_error <= 1'b1;
    end

  always_ff @(posedge clk)
    if (read1_arrive)
      for (int lane = 0; lane < 8; lane++)
        read1_data[lane*8 +: 8] <= read1_word[lane*9 +: 8];

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  for (genvar group = 0; group < 4; group++) begin : groups
    logic        read_enable;
    logic [10:0] read_address;

    // Reader 0 has the port whenever it reads this group
    assign read_enable  = (read0_enable && read0_group == 2'(group)) ||
                          (read1_accept && read1_slot[1:0] == 2'(group));
    assign read_address = (read0_enable && read0_group == 2'(group)) ? read0_address :
                          {read1_slot[3:2], read1_index};

    for (genvar bank = 0; bank < 8; bank++) begin : banks
      logic [8:0] unused_read;

      sram_tdp #(
        .DEPTH      (2048),
        .WIDTH      (9),
        .MASK_WIDTH (9)
      ) ram (
        .clk          (clk),
        .a_enable     (write_valid[group]),
        .a_write      (1'b1),
        .a_mask       (1'b1),
        .a_address    (write_address[group]),
        .a_write_data (write_data[group][bank*9 +: 9]),
        .a_read_data  (unused_read),
        .b_enable     (read_enable),
        .b_write      (1'b0),
        .b_mask       (1'b0),
        .b_address    (read_address),
        .b_write_data (9'b0),
        .b_read_data  (group_read_data[group][bank*9 +: 9])
      );
    end
  end

endmodule
