// ============================================================================
// tb_core_smoke.sv
// Whole-core smoke run with register-port faults
// ============================================================================

module tb_core_smoke;
  import verify_pkg::*;

  int unsigned jobs_total = 48;
  int unsigned seed       = 1;
  bit          zlib_run   = 0;
  string       dump_name  = "records.txt";
  int          dump;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = ~clk;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic        job_valid = 1'b0;
  logic        job_ready;
  logic [63:0] job_data = '0;
  logic        res_valid, res_ready, res_last, res_abort;
  logic [63:0] res_data;
  logic        csr_phase, csr_request = 1'b0, csr_write = 1'b0, csr_ack, csr_error;
  logic [7:0]  csr_address = '0;
  logic [31:0] csr_write_data = '0, csr_read_data;
  logic        trace_retry_valid;
  logic [4:0]  entries_used;

  verify_core dut (
    .clk_core (clk), .rst_core_n (rst_n),
    .job_valid (job_valid), .job_ready (job_ready), .job_data (job_data),
    .res_valid (res_valid), .res_ready (res_ready), .res_data (res_data),
    .res_last (res_last), .res_abort (res_abort),
    .csr_phase (csr_phase), .csr_request (csr_request), .csr_write (csr_write),
    .csr_address (csr_address), .csr_write_data (csr_write_data), .csr_ack (csr_ack),
    .csr_error (csr_error), .csr_read_data (csr_read_data),
    .trace_grant_valid (), .trace_grant_entry (), .trace_grant_engine (), .trace_grant_job_id (),
    .trace_grant_sequence (), .trace_complete_valid (), .trace_complete_entry (),
    .trace_complete_engine (), .trace_complete_job_id (), .trace_complete_code (),
    .trace_complete_stored (), .trace_complete_expanded (),
    .trace_retry_valid (trace_retry_valid), .trace_retry_entry (), .trace_retry_engine (),
    .trace_retry_job_id (), .trace_retry_code (), .trace_retry_target (),
    .entries_used (entries_used), .core_busy ()
  );

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------

  // Core cycles that a register access may wait for each edge of csr_ack, and
  // reads of FAULT_ARM while a fault waits for its job
  localparam int ACK_CYCLES  = 64;
  localparam int FAULT_READS = 2000;

  // Inputs change on the falling edge of the core cycle after a csr_clk edge,
  // so they are stable when the divided clock samples them
  task automatic register_access(input bit write, input logic [7:0] address,
                                 input logic [31:0] data, output logic [31:0] value);
    do @(negedge clk); while (csr_phase);
    csr_request    = 1'b1;
    csr_write      = write;
    csr_address    = address;
    csr_write_data = data;
    wait_ack(address, 1'b1);
    value = csr_read_data;
    if (csr_error) $fatal(1, "register access to %02h ended with an error", address);
    csr_request = 1'b0;
    wait_ack(address, 1'b0);
  endtask

  task automatic wait_ack(input logic [7:0] address, input bit level);
    for (int cycles = 1; ; cycles++) begin
      @(negedge clk);
      if (!csr_phase && csr_ack == level) return;
      if (cycles == ACK_CYCLES)
        $fatal(1, "register access to %02h: csr_ack not %0d after %0d cycles", address, level, ACK_CYCLES);
    end
  endtask

  task automatic wait_fault_taken();
    logic [31:0] value;
    for (int reads = 1; reads <= FAULT_READS; reads++) begin
      register_access(0, 8'h24, 0, value);
      if (value == 0) return;
    end
    $fatal(1, "FAULT_ARM still %08h after %0d reads", value, FAULT_READS);
  endtask

  // --------------------------------------------------------------------------
  // Jobs
  // --------------------------------------------------------------------------

  byte source [$];

  // Inputs change on the falling edge and the word is taken at the next
  // rising edge with job_ready high
  task automatic present(input logic [63:0] word);
    @(negedge clk);
    job_valid = 1'b1;
    job_data  = word;
    #1;
    while (!job_ready) begin
      @(negedge clk);
      #1;
    end
  endtask

  // Text-like jobs compress, random jobs expand
  task automatic send_job(int id, int length, bit random_bytes, bit zlib_job = 0);
    string words [8] = '{"core ", "engine ", "stream ", "verify ", "block ", "the ", "match ", "of "};
    source.delete();
    while (source.size() < length) begin
      if (random_bytes)
        source.push_back(byte'($urandom));
      else begin
        string w = words[$urandom_range(0, 7)];
        for (int i = 0; i < w.len() && source.size() < length; i++)
          source.push_back(byte'(w[i]));
      end
    end
    $fdisplay(dump, "job %0d %0d %0d", id, length, zlib_job);
    for (int i = 0; i < length; i++) $fwrite(dump, "%02x", source[i]);
    $fdisplay(dump, "");
    present({15'h0, zlib_job, 32'(id), 3'b0, 13'(length)});
    for (int w = 0; w < (length + 7) / 8; w++) begin
      logic [63:0] word;
      word = '0;
      for (int b = 0; b < 8; b++)
        if (8*w + b < length) word[8*b +: 8] = source[8*w + b];
      present(word);
    end
    @(negedge clk);
    job_valid = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  int records = 0;
  int retries = 0;

  always @(negedge clk) res_ready = $urandom_range(0, 3) != 0;

  logic [63:0] record_words [$];

  always @(posedge clk)
    if (rst_n && res_valid && res_ready) begin
      record_words.push_back(res_data);
      if (res_last) begin
        foreach (record_words[i]) $fwrite(dump, "%016x ", record_words[i]);
        $fdisplay(dump, "%s", res_abort ? "abort" : "end");
        record_words.delete();
        if (!res_abort) records++;
      end
    end

  always @(posedge clk) if (rst_n && trace_retry_valid) retries++;

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  task automatic drain(int count);
    for (int t = 0; t < 400000 && records != count; t++)
      @(posedge clk);
  endtask

  task automatic wait_entries(int count);
    for (int t = 0; entries_used != 5'(count); t++) begin
      if (t == 1000) $fatal(1, "%0d entries in use, not %0d, after 1000 cycles", entries_used, count);
      @(negedge clk);
    end
  endtask

  initial begin
    logic [31:0] value;
    int next_id = 0;
    void'($value$plusargs("jobs=%d", jobs_total));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("dump=%s", dump_name));
    zlib_run = $test$plusargs("zlib");
    void'($urandom(seed));
    dump = $fopen(dump_name, "w");
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    register_access(0, 8'h00, 0, value);
    if (value != 32'h5456_0001) $fatal(1, "identification register reads %08h", value);

    // Plain traffic, every other job zlib in a zlib run, and zlib jobs with
    // every length modulo 8
    for (int j = 0; j < int'(jobs_total); j++)
      send_job(next_id++, $urandom_range(1, 4096), j % 5 == 4, zlib_run && j % 2 == 1);
    if (zlib_run)
      for (int k = 0; k < 8; k++)
        send_job(next_id++, 1000 + k, k == 5, 1);

    // Each fault waits for an idle core, so it lands on the job sent after it
    drain(next_id);

    // A forced mismatch gives one retry; the job is found by its identifier
    // while it runs, and no longer after its record has left
    register_access(1, 8'h24, 32'h20, value);
    send_job(next_id++, 2000, 0, zlib_run);
    register_access(1, 8'h2C, 32'(next_id - 1), value);
    register_access(0, 8'h30, 0, value);
    if (!value[31]) $fatal(1, "job %0d not found by the status query (%08h)", next_id - 1, value);
    drain(next_id);

    // The entry is FREE from the third cycle after the record's last word
    repeat (3) @(posedge clk);
    register_access(0, 8'h30, 0, value);
    if (value[31]) $fatal(1, "job %0d still found after its record (%08h)", next_id - 1, value);

    // A flipped stream bit fails the next granted attempt
    register_access(1, 8'h28, 32'h0003_0002, value);
    register_access(1, 8'h24, 32'h10, value);
    send_job(next_id++, 1500, 0, zlib_run);
    drain(next_id);

    // A mismatch, then a flipped bit in the retry, gives a stored block
    register_access(1, 8'h24, 32'h20, value);
    send_job(next_id++, 900, 0, zlib_run);
    wait_fault_taken();
    register_access(1, 8'h24, 32'h10, value);
    drain(next_id);

    // An idle core loads the next job on engine 0, whose slice then gives
    // the zlib first attempt a wrong Adler-32, and the fault is taken once
    if (zlib_run) begin
      register_access(1, 8'h34, 32'h0, value);
      register_access(1, 8'h24, 32'h40, value);
      send_job(next_id++, 1700, 0, 1);
      drain(next_id);
      register_access(0, 8'h24, 0, value);
      if (value != 0) $fatal(1, "Adler-32 fault still armed after its job (%08h)", value);
      send_job(next_id++, 1300, 0, 1);
      drain(next_id);
    end

    // An even corruption armed while entry 0 is held lands on the next job
    // allocated, which takes entry 0 once its record has left, and not on
    // entry 1, the lowest free entry when the fault was armed
    send_job(next_id++, 1200, 0, zlib_run);
    wait_entries(1);
    register_access(1, 8'h24, 32'h08, value);
    drain(next_id);
    wait_entries(0);
    send_job(next_id++, 2000, 0, zlib_run);
    send_job(next_id++, 2000, 0, zlib_run);
    drain(next_id);
    wait_fault_taken();

    repeat (50) @(posedge clk);
    register_access(0, 8'h0C, 0, value);
    $display("tb_core_smoke: %0d jobs, %0d records, %0d retries, RECORDS_OUT %0d", next_id, records,
             retries, value);
    if (records != next_id || value != 32'(records)) $fatal(1, "tb_core_smoke: FAIL");
    $fclose(dump);
    $finish;
  end

endmodule
