// ============================================================================
// engine_xbench.sv
// Four-state engine bench with unknown checks
// ============================================================================

`timescale 1ns / 1ps

module engine_xbench;

  import verify_pkg::*;

  localparam int JOBS_MAX  = 64;
  localparam int BYTES_MAX = 65536;

  logic        clk = 1'b0;
  logic        rst_n;

  logic        load_ready;
  logic        retry_ready;
  logic        load_valid;
  logic [12:0] load_length;
  logic        load_zlib = 1'b0;
  logic        fault_adler = 1'b0;
  logic        fault_adler_taken;
  logic [31:0] load_job_id;
  logic        load_retry;
  logic [3:0]  load_entry;
  logic        load_word_valid;
  logic [63:0] load_word;
  logic        start_request;
  logic [31:0] start_job_id;
  logic [12:0] start_length;
  logic        start_zlib;
  logic        start_grant;
  logic [3:0]  start_entry;
  logic        stream_half_free;
  logic        stream_start;
  logic        stream_valid;
  logic [63:0] stream_data;
  logic        stage_valid;
  logic [3:0]  stage_entry;
  logic [8:0]  stage_index;
  logic [63:0] stage_data;
  logic        stage_ready;
  logic        done_valid;
  logic        done_retry;
  logic [3:0]  done_entry;
  logic [12:0] done_bytes;
  logic        done_expanded;
  logic [31:0] done_crc;
  logic        stalled;

  compressor_engine #(
    .ENGINE_ID (0)
  ) dut (.*);

  always #5 clk = ~clk;

  // Jobs: descriptor {retry, entry[3:0], length[12:0]} and the bytes of all
  // jobs in order
  logic [17:0] descriptor [JOBS_MAX];
  logic [7:0]  source [BYTES_MAX];
  int          job_count;
  int          job_offset [JOBS_MAX];

  int          results;
  int          unknowns = 0;
  longint      cycle = 0;
  int          next_done = 0;
  int          entry_next = 0;
  logic [7:0]  stream_bytes [$];

  // Unknown checks on every control output after reset, and on data
  // outputs while they are valid. Outputs are sampled 1 ns before the
  // rising edge, after the bench inputs have settled. Icarus returns 1 from
  // $isunknown on some concatenations of known bits, so an unknown is found
  // by reduction XOR instead.
  always @(negedge clk) begin
    #4;
    if (rst_n) begin
      cycle <= cycle + 1;
      if ((^({load_ready, retry_ready, start_request, stream_valid, stage_valid, done_valid, stalled})) === 1'bx) begin
        if (unknowns < 10) $display("engine_xbench: cycle %0d: unknown control output %b", cycle,
                                    {load_ready, retry_ready, start_request, stream_valid, stage_valid, done_valid,
                                     stalled});
        unknowns <= unknowns + 1;
      end
      if ((stream_valid && ((^(stream_data)) === 1'bx)) ||
          (stage_valid && ((^({stage_entry, stage_index})) === 1'bx)) ||
          (done_valid && ((^({done_retry, done_entry, done_expanded, done_crc})) === 1'bx)) ||
          (done_valid && !done_expanded && ((^(done_bytes)) === 1'bx)) ||
          (start_request && ((^({start_job_id, start_length})) === 1'bx))) begin
        if (unknowns < 10) $display("engine_xbench: cycle %0d: unknown data output", cycle);
        unknowns <= unknowns + 1;
      end

      if (stream_valid)
        for (int k = 0; k < 8; k++)
          stream_bytes.push_back(stream_data[k*8 +: 8]);
      if (done_valid) begin
        $fwrite(results, "done %0d %0d %0d %0d %0d %08x %0d -1 ", next_done, done_retry, done_entry,
                done_bytes, done_expanded, done_crc, cycle);
        while (stream_bytes.size() != 0)
          $fwrite(results, "%02x", stream_bytes.pop_front());
        $fwrite(results, "\n");
        next_done <= next_done + 1;
      end
    end
  end

  // Grants at once, staging and compressed FIFO always ready
  always_comb begin
    start_grant      = start_request;
    start_entry      = 4'(entry_next);
    stage_ready      = 1'b1;
    stream_half_free = 1'b1;
  end

  always @(posedge clk)
    if (start_request)
      entry_next <= (entry_next + 1) % 16;

  // Loads
  initial begin
    string jobs_path, data_path, results_path;
    int offset;
    if (!$value$plusargs("descriptors=%s", jobs_path) || !$value$plusargs("data=%s", data_path) ||
        !$value$plusargs("results=%s", results_path) || !$value$plusargs("jobs=%d", job_count)) begin
      $display("engine_xbench: +descriptors +data +results +jobs are required");
      $finish;
    end
    $readmemh(jobs_path, descriptor);
    $readmemh(data_path, source);
    results = $fopen(results_path, "w");
    offset = 0;
    for (int j = 0; j < job_count; j++) begin
      job_offset[j] = offset;
      offset += int'(descriptor[j][12:0]);
    end

    load_valid      = 1'b0;
    load_word_valid = 1'b0;
    load_length     = '0;
    load_job_id     = '0;
    load_retry      = 1'b0;
    load_entry      = '0;
    load_word       = '0;
    rst_n = 1'b1;
    #1 rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;

    for (int j = 0; j < job_count; j++) begin
      @(negedge clk);
      while (!(descriptor[j][17] ? retry_ready : load_ready)) @(negedge clk);
      load_valid  = 1'b1;
      load_length = descriptor[j][12:0];
      load_job_id = 32'(j);
      load_retry  = descriptor[j][17];
      load_entry  = descriptor[j][16:13];
      @(negedge clk);
      load_valid = 1'b0;
      for (int w = 0; w * 8 < int'(descriptor[j][12:0]); w++) begin
        for (int k = 0; k < 8; k++)
          load_word[k*8 +: 8] = w * 8 + k < int'(descriptor[j][12:0]) ? source[job_offset[j] + w * 8 + k] : 8'd0;
        load_word_valid = 1'b1;
        @(negedge clk);
        load_word_valid = 1'b0;
        if (w % 3 == 2) @(negedge clk);
      end
    end

    while (next_done < job_count && cycle < 200000) @(posedge clk);
    repeat (16) @(posedge clk);
    $fwrite(results, "cycles %0d errors %0d\n", cycle, unknowns);
    $fclose(results);
    if (next_done == job_count && unknowns == 0)
      $display("engine_xbench: PASS, %0d jobs in %0d cycles", job_count, cycle);
    else
      $display("engine_xbench: FAIL, %0d of %0d jobs done, %0d unknown outputs", next_done, job_count, unknowns);
    $finish;
  end

endmodule
