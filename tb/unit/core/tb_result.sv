// ============================================================================
// tb_result.sv
// Result assembly testbench: record layout and abort
// ============================================================================

module tb_result;
  import verify_pkg::*;

  int unsigned seed = 1;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #10 clk = ~clk;

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
    if (errors > 20) $fatal(1, "too many errors");
  endtask

  function automatic logic [31:0] crc32(byte data [$]);
    logic [31:0] value = '1;
    foreach (data[i])
      for (int k = 0; k < 8; k++)
        value = (value >> 1) ^ (32'hEDB88320 & {32{value[0] ^ data[i][k]}});
    return ~value;
  endfunction

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic                          record_valid = 1'b0;
  logic [3:0]                    record_entry;
  logic [7:0]                    record_type;
  logic [7:0]                    record_code;
  logic [7:0]                    record_flags;
  logic [2:0]                    record_engine;
  logic                          record_half;
  logic [12:0]                   record_length;
  logic [12:0]                   record_stream_bytes;
  logic                          record_zlib = 1'b0;
  logic [31:0]                   record_job_id;
  logic [31:0]                   record_crc;
  logic [7:0]                    record_first_code;
  logic [7:0]                    record_second_code;
  logic [12:0]                   record_cycles;
  logic                          record_done;
  logic [ENGINES-1:0]            fifo_read_request;
  logic                          fifo_read_half;
  logic [8:0]                    fifo_read_index;
  logic [ENGINES-1:0]            fifo_read_accept = '0;
  logic [ENGINES-1:0]            fifo_read_valid = '0;
  logic [ENGINES-1:0][63:0]      fifo_read_data;
  logic                          read_request;
  logic [3:0]                    read_slot;
  logic [8:0]                    read_index;
  logic                          read_accept = 1'b0;
  logic                          read_data_valid;
  logic [63:0]                   read_data;
  logic                          read_parity_error;
  logic                          res_valid, res_ready = 1'b0, res_last, res_abort;
  logic [63:0]                   res_data;

  result_assembly res (
    .clk (clk), .rst_n (rst_n),
    .record_valid (record_valid), .record_entry (record_entry), .record_type (record_type),
    .record_code (record_code), .record_flags (record_flags), .record_engine (record_engine),
    .record_half (record_half), .record_length (record_length),
    .record_stream_bytes (record_stream_bytes), .record_zlib (record_zlib), .record_job_id (record_job_id),
    .record_crc (record_crc), .record_first_code (record_first_code),
    .record_second_code (record_second_code), .record_cycles (record_cycles),
    .record_done (record_done),
    .fifo_read_request (fifo_read_request), .fifo_read_half (fifo_read_half),
    .fifo_read_index (fifo_read_index), .fifo_read_accept (fifo_read_accept),
    .fifo_read_valid (fifo_read_valid), .fifo_read_data (fifo_read_data),
    .read_request (read_request), .read_slot (read_slot), .read_index (read_index),
    .read_accept (read_accept), .read_data_valid (read_data_valid), .read_data (read_data),
    .read_parity_error (read_parity_error),
    .res_valid (res_valid), .res_ready (res_ready), .res_data (res_data),
    .res_last (res_last), .res_abort (res_abort),
    .stored_start (), .record_sent ()
  );

  // --------------------------------------------------------------------------
  // Stream and slot models
  // --------------------------------------------------------------------------

  byte         payload [$];
  int          fault_word = -1;
  bit          fault_parity;

  // Compressed FIFO port A: accepted reads answer one cycle later
  always @(negedge clk)
    for (int e = 0; e < ENGINES; e++)
      fifo_read_accept[e] = fifo_read_request[e] && $urandom_range(0, 2) != 0;

  always @(posedge clk)
    for (int e = 0; e < ENGINES; e++) begin
      fifo_read_valid[e] <= fifo_read_accept[e];
      if (fifo_read_accept[e]) begin
        if (e != record_engine || fifo_read_half != record_half)
          fail($sformatf("FIFO read from engine %0d half %0d", e, fifo_read_half));
        for (int b = 0; b < 8; b++)
          fifo_read_data[e][8*b +: 8] <= 8 * fifo_read_index + b < payload.size() ?
                                         payload[8 * fifo_read_index + b] : 8'hEE;
      end
    end

  // Staging reader 1: accepted reads answer two cycles later; bytes after the
  // job's end read as garbage, which result assembly must mask
  logic [1:0]  slot_valid_pipe = '0;
  logic [8:0]  slot_index_pipe [2];

  always @(negedge clk) read_accept = read_request && $urandom_range(0, 3) != 0;

  always @(posedge clk) begin
    slot_valid_pipe    <= {slot_valid_pipe[0], read_accept};
    slot_index_pipe[1] <= slot_index_pipe[0];
    slot_index_pipe[0] <= read_index;
    if (read_accept && read_slot != record_entry)
      fail($sformatf("staging read from slot %0d", read_slot));
  end

  always_comb begin
    read_data_valid   = slot_valid_pipe[1];
    read_parity_error = read_data_valid && fault_parity && int'(slot_index_pipe[1]) == fault_word;
    for (int b = 0; b < 8; b++)
      read_data[8*b +: 8] = 8 * slot_index_pipe[1] + b < payload.size() ?
                            payload[8 * slot_index_pipe[1] + b] : 8'hA5;
    if (read_data_valid && !fault_parity && int'(slot_index_pipe[1]) == fault_word)
      read_data[1:0] = ~read_data[1:0];
  end

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------

  logic [63:0] words [$];
  bit          word_abort [$];

  always @(negedge clk) res_ready = $urandom_range(0, 3) != 0;

  always @(posedge clk)
    if (rst_n && res_valid && res_ready) begin
      words.push_back(res_data);
      word_abort.push_back(res_abort);
      if (res_abort && !res_last) fail("res_abort without res_last");
    end

  function automatic logic [63:0] header0(int kind, int code, int flags, int engine, int entry,
                                          int payload_bytes, int length);
    return {16'(length), 16'(payload_bytes), 4'(entry), 4'(engine), 8'(flags), 8'(code), 8'(kind)};
  endfunction

  function automatic logic [31:0] adler32(byte data [$]);
    int unsigned a = 1, b = 0;
    foreach (data[i]) begin
      a = (a + int'({24'b0, data[i]})) % 65521;
      b = (b + a) % 65521;
    end
    return {16'(b), 16'(a)};
  endfunction

  // Runs one record and compares every word with the expected one. A zlib
  // stream record differs from a raw one in its type alone, and a zlib
  // stored record carries 78 01, the stored block and the source's Adler-32.
  task automatic run_record(int kind, int length, int stream_bytes, int fault, bit parity, bit zlib_job = 0);
    logic [63:0] expect_words [$];
    byte         expect_payload [$];
    byte         source [$];
    int          entry = $urandom_range(0, 15);
    int          engine = $urandom_range(0, ENGINES - 1);
    int          job = $urandom;
    logic [31:0] crc;
    int          payload_bytes;
    int          total;
    int          header_kind;
    logic [31:0] adler;

    payload.delete();
    for (int i = 0; i < (kind == 1 ? stream_bytes : length); i++)
      payload.push_back(byte'($urandom));
    source = payload;
    crc = crc32(source);
    adler = adler32(source);
    header_kind = zlib_job && kind != 3 ? kind + 3 : kind;
    fault_word   = fault;
    fault_parity = parity;

    @(negedge clk);
    record_valid        = 1'b1;
    record_entry        = 4'(entry);
    record_type         = 8'(kind);
    record_code         = kind == 3 ? CODE_MISMATCH : CODE_OK;
    record_flags        = 8'h02;
    record_engine       = 3'(engine);
    record_half         = 1'($urandom);
    record_length       = 13'(length);
    record_stream_bytes = 13'(stream_bytes);
    record_zlib         = zlib_job;
    record_job_id       = 32'(job);
    record_crc          = crc;
    record_first_code   = 8'h10;
    record_second_code  = 8'h05;
    record_cycles       = 13'd77;

    // Expected words
    payload_bytes = kind == 1 ? stream_bytes : kind == 2 ? length + (zlib_job ? 11 : 5) : 0;
    expect_words.push_back(header0(header_kind, kind == 3 ? 8'h10 : 0, 2, engine, entry, payload_bytes, length));
    expect_words.push_back({crc, 32'(job)});
    expect_words.push_back({35'b0, kind == 1 ? 13'd77 : 13'd0, 8'h05, 8'h10});
    expect_words.push_back(64'b0);
    if (kind == 1)
      expect_payload = source;
    if (kind == 2)
      expect_payload = {8'h01, byte'(length), byte'(length >> 8), byte'(~length), byte'(~length >> 8), source};
    if (kind == 2 && zlib_job)
      expect_payload = {8'h78, 8'h01, expect_payload, adler[31:24], adler[23:16], adler[15:8], adler[7:0]};
    while (expect_payload.size() % 8 != 0) expect_payload.push_back(8'h00);
    for (int w = 0; w < expect_payload.size() / 8; w++)
      expect_words.push_back({expect_payload[8*w+7], expect_payload[8*w+6], expect_payload[8*w+5],
                              expect_payload[8*w+4], expect_payload[8*w+3], expect_payload[8*w+2],
                              expect_payload[8*w+1], expect_payload[8*w]});
    total = expect_words.size();
    if (kind == 2 && fault >= 0) begin
      expect_words.push_back(header0(3, parity ? 8'h20 : 8'h21, 2, engine, entry, 0, length));
      expect_words.push_back({crc, 32'(job)});
      expect_words.push_back({35'b0, 13'd0, 8'h05, 8'h10});
      expect_words.push_back(64'b0);
    end

    // Wait for the record to be read out, then drop it from the queue
    do @(negedge clk); while (!record_done);
    record_valid = 1'b0;
    repeat (12) @(posedge clk);

    if (words.size() != expect_words.size()) begin
      fail($sformatf("type %0d length %0d stream %0d fault %0d: %0d words, expected %0d", kind, length,
                     stream_bytes, fault, words.size(), expect_words.size()));
    end else
      for (int w = 0; w < words.size(); w++) begin
        bit abort_expected = kind == 2 && fault >= 0 && w == total - 1;
        // An aborted record is void, so only its framing is checked
        if (!(kind == 2 && fault >= 0 && w >= 4 && w < total) && words[w] !== expect_words[w])
          fail($sformatf("type %0d length %0d stream %0d fault %0d: word %0d is %016h, expected %016h",
                         kind, length, stream_bytes, fault, w, words[w], expect_words[w]));
        if (word_abort[w] != abort_expected)
          fail($sformatf("type %0d length %0d fault %0d: res_abort %0d on word %0d", kind, length, fault,
                         word_abort[w], w));
      end
    words.delete();
    word_abort.delete();
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------

  int records = 0;
  int fault_lengths [7] = '{1, 5, 8, 13, 100, 4093, 4096};

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // Layout at every alignment, short and full length
    for (int n = 1; n <= 24; n++) begin
      run_record(2, n, 0, -1, 0);
      run_record(1, 4096, n, -1, 0);
      records += 2;
    end
    for (int n = 4089; n <= 4096; n++) begin
      run_record(2, n, 0, -1, 0);
      run_record(1, n, n, -1, 0);
      records += 2;
    end
    run_record(3, 100, 0, -1, 0);
    records++;

    // zlib records, the stored trailer at every alignment
    for (int n = 1; n <= 24; n++) begin
      run_record(2, n, 0, -1, 0, 1);
      records++;
    end
    for (int n = 4089; n <= 4096; n++) begin
      run_record(2, n, 0, -1, 0, 1);
      run_record(1, n, n, -1, 0, 1);
      records += 2;
    end
    run_record(3, 100, 0, -1, 0, 1);
    records++;

    // Parity and CRC-32 failures in the first, a middle and the last word
    foreach (fault_lengths[i]) begin
      automatic int n = fault_lengths[i];
      automatic int last = (n + 7) / 8 - 1;
      automatic int positions [3] = '{0, last / 2, last};
      foreach (positions[k]) begin
        run_record(2, n, 0, positions[k], 1);
        run_record(2, n, 0, positions[k], 0);
        run_record(2, n, 0, positions[k], 1, 1);
        run_record(2, n, 0, positions[k], 0, 1);
        records += 4;
      end
    end

    $display("tb_result: %0d records, errors %0d", records, errors);
    if (errors != 0) $fatal(1, "tb_result: FAIL");
    $display("tb_result: PASS");
    $finish;
  end

endmodule
