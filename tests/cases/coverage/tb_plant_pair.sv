// ============================================================================
// tb_plant_pair.sv
// Bench of the coverage record's flag pair
// ============================================================================

module tb_plant_pair;

  import "DPI-C" function void coverage_per_instance();

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       pause = 1'b0;
  logic [3:0] step = '0;
  logic [3:0] total;
  logic       carry;
  logic       stuck;

  plant_pair pair (.*);

  always #5 clk = !clk;

  // +combined leaves Verilator's own write, which adds up the two flags
  initial
    if (!$test$plusargs("combined"))
      coverage_per_instance();

  initial begin
    repeat (2) @(posedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < 64; i++) begin
      @(negedge clk);
      step = 4'(i * 7 + 3);
    end
    $display("PASS plant_pair");
    $finish;
  end

endmodule
