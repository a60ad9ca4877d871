// ============================================================================
// tb_adler32.sv
// Both Adler-32 units against zlib's values
// ============================================================================

module tb_adler32;

  parameter string CASES    = "build/adler32/cases";
  parameter int    MAX_JOBS  = 256;
  parameter int    MAX_BYTES = 1 << 20;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  logic [7:0]  source [MAX_BYTES];
  logic [47:0] jobs   [MAX_JOBS];
  int          job_count;
  int          job_start [MAX_JOBS];

  initial begin
    for (int k = 0; k < MAX_JOBS; k++)
      jobs[k] = '0;
    $readmemh({CASES, "/bytes.hex"}, source);
    $readmemh({CASES, "/jobs.hex"}, jobs);
    job_count = 0;
    while (job_count < MAX_JOBS && jobs[job_count][47:32] != '0)
      job_count++;
    job_start[0] = 0;
    for (int k = 1; k < job_count; k++)
      job_start[k] = job_start[k - 1] + int'(jobs[k - 1][47:32]);
    if (job_count == 0) begin
      $display("FAIL: no jobs in %s", CASES);
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic        byte_valid = 1'b0;
  logic [7:0]  byte_data = '0;
  logic        byte_last = 1'b0;
  logic        byte_sum_valid;
  logic [31:0] byte_sum;

  logic        word_valid = 1'b0;
  logic [63:0] word_data = '0;
  logic [7:0]  word_enable = '0;
  logic        word_last = 1'b0;
  logic        word_sum_valid;
  logic [31:0] word_sum;

  adler32_byte byte_unit (
    .clk        (clk),
    .rst_n      (rst_n),
    .byte_valid (byte_valid),
    .byte_data  (byte_data),
    .byte_last  (byte_last),
    .sum_valid  (byte_sum_valid),
    .sum        (byte_sum)
  );

  adler32_word word_unit (
    .clk         (clk),
    .rst_n       (rst_n),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_enable (word_enable),
    .word_last   (word_last),
    .sum_valid   (word_sum_valid),
    .sum         (word_sum)
  );

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  int unsigned seed = 1;
  int unsigned first_seed;
  bit          byte_done = 1'b0;
  bit          word_done = 1'b0;

  function automatic logic [31:0] random_word();
    seed = seed * 32'd1664525 + 32'd1013904223;
    return seed;
  endfunction

  // A gap in about one cycle of eight, none on the first pass
  function automatic bit gap(int pass);
    return pass > 0 && random_word() % 8 == 5;
  endfunction

  initial begin : byte_driver
    void'($value$plusargs("seed=%d", seed));
    first_seed = seed;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    for (int pass = 0; pass < 2; pass++)
      for (int job = 0; job < job_count; job++) begin
        int length;
        length = int'(jobs[job][47:32]);
        for (int i = 0; i < length; i++) begin
          while (gap(pass)) begin
            byte_valid <= 1'b0;
            @(posedge clk);
          end
          byte_valid <= 1'b1;
          byte_data  <= source[job_start[job] + i];
          byte_last  <= i == length - 1;
          @(posedge clk);
        end
      end
    byte_valid <= 1'b0;
    byte_done  <= 1'b1;
  end

  initial begin : word_driver
    @(posedge rst_n);
    @(posedge clk);
    for (int pass = 0; pass < 2; pass++)
      for (int job = 0; job < job_count; job++) begin
        int length;
        length = int'(jobs[job][47:32]);
        for (int w = 0; w < (length + 7) / 8; w++) begin
          while (gap(pass)) begin
            word_valid <= 1'b0;
            @(posedge clk);
          end
          // Bytes past the job's end carry noise
          for (int i = 0; i < 8; i++) begin
            word_data[8*i +: 8] <= 8*w + i < length ? source[job_start[job] + 8*w + i] : 8'(random_word() >> 24);
            word_enable[i]      <= 8*w + i < length;
          end
          word_valid <= 1'b1;
          word_last  <= w == (length + 7) / 8 - 1;
          @(posedge clk);
        end
      end
    word_valid <= 1'b0;
    word_done  <= 1'b1;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int byte_results = 0;
  int word_results = 0;
  int errors = 0;

  always @(posedge clk) begin
    if (byte_sum_valid) begin
      if (byte_sum !== jobs[byte_results % job_count][31:0]) begin
        errors++;
        $display("ERROR byte unit, job %0d of %0d bytes: %08x, expected %08x", byte_results % job_count,
                 jobs[byte_results % job_count][47:32], byte_sum, jobs[byte_results % job_count][31:0]);
      end
      byte_results++;
    end
    if (word_sum_valid) begin
      if (word_sum !== jobs[word_results % job_count][31:0]) begin
        errors++;
        $display("ERROR word unit, job %0d of %0d bytes: %08x, expected %08x", word_results % job_count,
                 jobs[word_results % job_count][47:32], word_sum, jobs[word_results % job_count][31:0]);
      end
      word_results++;
    end
  end

  // Results come a fixed number of cycles after each last input
  int cycle = 0;
  int byte_lasts[$];
  int word_lasts[$];

  always @(posedge clk) begin
    cycle++;
    if (byte_valid && byte_last)
      byte_lasts.push_back(cycle);
    if (word_valid && word_last)
      word_lasts.push_back(cycle);
    if (byte_sum_valid) begin
      int last;
      last = byte_lasts.size() > 0 ? byte_lasts.pop_front() : -1000;
      if (cycle - last != 4) begin
        errors++;
        $display("ERROR byte unit result %0d cycles after the last byte, expected 4", cycle - last);
      end
    end
    if (word_sum_valid) begin
      int last;
      last = word_lasts.size() > 0 ? word_lasts.pop_front() : -1000;
      if (cycle - last != 8) begin
        errors++;
        $display("ERROR word unit result %0d cycles after the last word, expected 8", cycle - last);
      end
    end
  end

  initial begin
    wait (byte_done && word_done);
    repeat (20) @(posedge clk);
    if (byte_results != 2 * job_count || word_results != 2 * job_count) begin
      errors++;
      $display("ERROR %0d byte and %0d word results for %0d jobs", byte_results, word_results, 2 * job_count);
    end
    if (errors == 0)
      $display("PASS: %0d jobs twice through each unit, seed %0d", job_count, first_seed);
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
