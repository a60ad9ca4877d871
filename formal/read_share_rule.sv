// ============================================================================
// read_share_rule.sv
// Formal check of reader 1's share between the retry feed and stored blocks
// ============================================================================
//
// The rule is the one of Interfaces, table 4.1 (staging reader 1): with no
// read in flight the retry feed is served first, and otherwise the side that
// issued the reads in flight keeps reader 1 until their words have returned.
// A reference of that rule is kept here from the inputs and the accepts, and
// read_share's outputs are compared with it in every cycle. Staging is
// modelled as the specification gives it: a request is accepted in any cycle
// in which its slot is free (a free input per slot and cycle), and the word
// returns READ1_LATENCY cycles after the accept.

module read_share_rule (
  input  logic                          clk,
  input  logic                          feed_request,
  input  logic [3:0]                    feed_slot,
  input  logic [8:0]                    feed_index,
  input  logic                          block_request,
  input  logic [3:0]                    block_slot,
  input  logic [8:0]                    block_index,
  input  logic [15:0]                   slot_free,
  input  logic [63:0]                   read_data,
  input  logic                          read_parity_error
);

  localparam int READ1_LATENCY = 2;

  logic rst_n = 1'b0;

  always_ff @(posedge clk)
    rst_n <= 1'b1;

  logic                       feed_accept;
  logic                       feed_data_valid;
  logic                       feed_parity_error;
  logic                       block_accept;
  logic                       block_data_valid;
  logic                       block_parity_error;
  logic [63:0]                data;
  logic                       read_request;
  logic [3:0]                 read_slot;
  logic [8:0]                 read_index;
  logic                       read_stored;
  logic                       read_accept;
  logic                       read_data_valid;

  read_share dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .feed_request       (feed_request),
    .feed_slot          (feed_slot),
    .feed_index         (feed_index),
    .feed_accept        (feed_accept),
    .feed_data_valid    (feed_data_valid),
    .feed_parity_error  (feed_parity_error),
    .block_request      (block_request),
    .block_slot         (block_slot),
    .block_index        (block_index),
    .block_accept       (block_accept),
    .block_data_valid   (block_data_valid),
    .block_parity_error (block_parity_error),
    .data               (data),
    .read_request       (read_request),
    .read_slot          (read_slot),
    .read_index         (read_index),
    .read_stored        (read_stored),
    .read_accept        (read_accept),
    .read_data_valid    (read_data_valid),
    .read_data          (read_data),
    .read_parity_error  (read_parity_error)
  );

  // Staging: accept a request whose slot is free, return its word later
  logic [READ1_LATENCY-1:0]   word_valid;
  logic [READ1_LATENCY-1:0]   word_block;

  assign read_accept     = read_request && slot_free[read_slot];
  assign read_data_valid = word_valid[READ1_LATENCY-1];

  always_ff @(posedge clk)
    if (!rst_n) begin
      word_valid <= '0;
      word_block <= '0;
    end else begin
      word_valid <= {word_valid[READ1_LATENCY-2:0], read_accept};
      word_block <= {word_block[READ1_LATENCY-2:0], read_stored};
    end

  // Reference of the rule
  logic [3:0]                 rule_in_flight;
  logic                       rule_owner_block;
  logic                       rule_block;
  logic                       rule_request;
  logic                       rule_accept;

  assign rule_block   = rule_in_flight == '0 ? block_request && !feed_request : rule_owner_block;
  assign rule_request = rule_block ? block_request : feed_request;
  assign rule_accept  = rule_request && slot_free[rule_block ? block_slot : feed_slot];

  always_ff @(posedge clk)
    if (!rst_n) begin
      rule_in_flight   <= '0;
      rule_owner_block <= 1'b0;
    end else begin
      rule_in_flight <= rule_in_flight + 4'(rule_accept) - 4'(read_data_valid);
      if (rule_accept)
        rule_owner_block <= rule_block;
    end

  logic [3:0]                 words_in_flight;

  always_comb begin
    words_in_flight = '0;
    for (int k = 0; k < READ1_LATENCY; k++)
      words_in_flight = words_in_flight + 4'(word_valid[k]);
  end

  always_comb
    if (rst_n) begin
      // The request presented is the one the rule serves
      served_request: assert (read_request == rule_request);
      served_side:    assert (!read_request || read_stored == rule_block);
      served_address: assert (!read_request ||
                              (rule_block ? read_slot == block_slot && read_index == block_index
                                          : read_slot == feed_slot && read_index == feed_index));
      served_accept:  assert (feed_accept == (read_accept && !rule_block) &&
                              block_accept == (read_accept && rule_block));
      // Every returned word goes to the side that issued its read
      word_owner:     assert (feed_data_valid == (read_data_valid && !word_block[READ1_LATENCY-1]) &&
                              block_data_valid == (read_data_valid && word_block[READ1_LATENCY-1]));
      word_parity:    assert (feed_parity_error == (feed_data_valid && read_parity_error) &&
                              block_parity_error == (block_data_valid && read_parity_error));
      word_data:      assert (data == read_data);
      // Invariants that make the proof inductive
      count_rule:     assert (rule_in_flight == words_in_flight);
      count_dut:      assert (dut.in_flight == words_in_flight);
      owner_dut:      assert (dut.in_flight == '0 || dut.owner_block == rule_owner_block);
    end

  for (genvar k = 0; k < READ1_LATENCY; k++) begin : words
    always_comb
      if (rst_n)
        owner_rule: assert (!word_valid[k] || word_block[k] == rule_owner_block);
  end

  // Both sides are served, and reader 1 passes from one to the other
  logic                       block_served_before;

  always_ff @(posedge clk)
    if (!rst_n)
      block_served_before <= 1'b0;
    else if (block_accept)
      block_served_before <= 1'b1;

  always_comb
    if (rst_n) begin
      feed_served:      cover (feed_accept);
      block_served:     cover (block_accept);
      feed_after_block: cover (feed_accept && block_served_before && block_request);
    end

endmodule
