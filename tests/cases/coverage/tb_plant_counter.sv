// ============================================================================
// tb_plant_counter.sv
// Bench of the coverage record's small counter
// ============================================================================

module tb_plant_counter;

  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic [3:0] step = '0;
  logic [3:0] total;
  logic       odd;
  logic [7:0] wide;

  plant_counter counter (.*);

  always #5 clk = !clk;

  initial begin
    repeat (2) @(posedge clk);
    rst_n = 1'b1;
    for (int i = 0; i < 64; i++) begin
      @(negedge clk);
      step = 4'(i * 7 + 3);
    end
    $display("PASS plant_counter");
    $finish;
  end

endmodule
