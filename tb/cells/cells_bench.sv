// ============================================================================
// cells_bench.sv
// Icarus bench for library comparison and unknown checks
// ============================================================================

`timescale 1ns / 1ps

module cells_bench;

  import verify_pkg::*;

  // Plusargs: +jobs=N +trace=FILE +check_records +plant_flip=NAME@CYCLE
  // +plant_unknown=NAME@CYCLE +plant_format
  int          job_count;
  bit          check_records;
  bit          plant_format;
  int          trace_fd;
  string       trace_file;
  string       flip_name, unknown_name;
  longint      flip_cycle, unknown_cycle;

  localparam int  RESET_CYCLES  = 12;
  localparam int  STALL_PERCENT = 30;
  localparam int  GAP_PERCENT   = 10;
  localparam longint CYCLE_LIMIT = 400000;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        job_valid;
  logic [63:0] job_data;
  logic        res_ready;
  longint      cycle = 0;

  function automatic bit plant_flip(input string name, input longint at);
    return name == flip_name && at == flip_cycle;
  endfunction

  function automatic bit plant_unknown(input string name, input longint at);
    return name == unknown_name && at == unknown_cycle;
  endfunction

  `include "boundary.svh"

  always #10 clk = ~clk;

  // Job contents
  function automatic logic [31:0] mix(input logic [31:0] value);
    logic [31:0] v;
    v = value;
    v = v ^ (v >> 16);
    v = v * 32'h7FEB352D;
    v = v ^ (v >> 15);
    v = v * 32'h846CA68B;
    v = v ^ (v >> 16);
    return v;
  endfunction

  function automatic int job_length(input int index);
    case (index % 12)
      0:       return 1;
      1:       return 9;
      2:       return 300;
      3:       return 4096;
      4:       return 64;
      5:       return 259;
      6:       return 1000;
      7:       return 4096;
      8:       return 3;
      9:       return 517;
      10:      return 2048;
      default: return 4095;
    endcase
  endfunction

  function automatic logic [7:0] job_byte(input int index, input int position);
    logic [31:0] h;
    h = mix(32'(index) * 32'h9E3779B1 ^ 32'(position));
    case (index % 4)
      0:       return h[7:0];
      1:       return 8'(mix(32'(index) + 32'(position % 5)));
      2:       return (position < 300) ? 8'h61 : h[7:0];
      default: return 8'h61 + 8'(h[7:0] % 6);
    endcase
  endfunction

  // Odd jobs are zlib in the first twelve and even ones in the next, so every
  // length and class of the cycle of twelve is sent in both formats
  function automatic bit job_zlib(input int index);
    return ((index + index / 12) % 2) == 1;
  endfunction

  function automatic logic [31:0] job_identifier(input int index);
    return mix(32'(index) + 32'h1234);
  endfunction

  function automatic logic [63:0] job_word(input int index, input int word);
    logic [63:0] w;
    w = '0;
    if (word == 0)
      return 64'(job_length(index)) | (64'(job_identifier(index)) << 16) |
             (64'(job_zlib(index) && !plant_format) << 48);
    for (int b = 0; b < 8; b++)
      if ((word - 1) * 8 + b < job_length(index))
        w[8*b +: 8] = job_byte(index, (word - 1) * 8 + b);
    return w;
  endfunction

  // Job port
  // Icarus 13 crashes on function calls in continuous assignments here, so the
  // stimulus words are computed in the clocked process.
  int          job_index = 0;
  int          word_index = 0;
  logic [31:0] stimulus_state = 32'h1;
  logic        gap = 1'b0;
  logic        stall = 1'b0;
  logic [63:0] next_word;
  int          records = 0;
  int          xerrors = 0;

  assign job_valid = rst_n && job_index < job_count && !gap;
  assign job_data  = job_valid ? next_word : '0;
  assign res_ready = rst_n && !stall;

  initial next_word = job_word(0, 0);

  always @(posedge clk) begin
    int index, word;
    logic [31:0] gap_draw, stall_draw;
    index = job_index;
    word  = word_index;
    if (job_valid && job_ready) begin
      if (word == (job_length(index) + 7) / 8) begin
        word  = 0;
        index = index + 1;
      end else begin
        word = word + 1;
      end
    end
    job_index  <= index;
    word_index <= word;
    next_word  <= job_word(index, word);

    gap_draw   = mix(stimulus_state);
    stall_draw = mix(stimulus_state ^ 32'hA5A5);
    gap   <= gap_draw[6:0] < GAP_PERCENT;
    stall <= stall_draw[6:0] < STALL_PERCENT;
    stimulus_state <= stimulus_state + 1;

    if (res_valid && res_ready && res_last && !res_abort)
      records <= records + 1;
  end

  // Record types against the job's format
  int          record_word = 0;
  logic [63:0] record_header;
  logic [31:0] record_identifier;
  int          type_count [1:5];
  int          record_errors = 0;

  initial foreach (type_count[t]) type_count[t] = 0;

  always @(posedge clk)
    if (rst_n && res_valid && res_ready) begin
      check_data(res_data);
      if (record_word == 0) record_header = res_data;
      if (record_word == 1) record_identifier = res_data[31:0];
      record_word <= res_last ? 0 : record_word + 1;
      if (res_last && !res_abort && check_records)
        check_record(record_header, record_identifier);
    end

  // A planted unknown goes into the first record word at or after its cycle
  bit data_planted = 1'b0;

  task automatic check_data(input logic [63:0] data);
    string note;
    note = "";
    if (unknown_name == "res_data" && cycle >= unknown_cycle && !data_planted) begin
      data_planted = 1'b1;
      data[0] = 1'bx;
      note = " (planted)";
    end
    if ($isunknown(data)) begin
      xerrors++;
      if (xerrors <= 20) $display("xcheck: FAIL cycle %0d: res_data is %h in record word %0d%s", cycle, data, record_word, note);
    end
  endtask

  task automatic check_record(input logic [63:0] header, input logic [31:0] identifier);
    int          index, kind, length, payload, expected_payload;
    bit          zlib;
    string       problem;
    index = -1;
    for (int j = 0; j < job_count; j++)
      if (job_identifier(j) == identifier) index = j;
    kind    = header[7:0];
    payload = header[47:32];
    length  = header[63:48];
    problem = "";
    if (index < 0) begin
      problem = $sformatf("identifier %08x is no job's", identifier);
    end else begin
      zlib = job_zlib(index);
      expected_payload = kind == 2 ? length + 5 : kind == 5 ? length + 11 : payload;
      if (!(zlib ? kind == 4 || kind == 5 : kind == 1 || kind == 2))
        problem = $sformatf("type %02x for a %s job", 8'(kind), zlib ? "zlib" : "raw");
      else if (length != job_length(index))
        problem = $sformatf("job length %0d, sent %0d", length, job_length(index));
      else if (payload != expected_payload)
        problem = $sformatf("type %02x with %0d payload bytes, expected %0d", 8'(kind), payload, expected_payload);
    end
    if (kind >= 1 && kind <= 5) type_count[kind]++;
    if (problem != "") begin
      record_errors++;
      if (record_errors <= 10) $display("cells_bench: FAIL record of job %0d: %s", index, problem);
    end
  endtask

  // Sample between edges so both builds are read after their outputs settle
  always @(negedge clk) begin
    if (trace_fd != 0) dump_outputs(trace_fd, cycle);
    if (rst_n) check_controls(cycle, xerrors);
    cycle <= cycle + 1;
  end

  initial begin
    string plant;
    if (!$value$plusargs("jobs=%d", job_count)) job_count = 8;
    check_records = $test$plusargs("check_records");
    plant_format  = $test$plusargs("plant_format");
    flip_name = "";
    unknown_name = "";
    if ($value$plusargs("plant_flip=%s", plant)) split_plant(plant, flip_name, flip_cycle);
    if ($value$plusargs("plant_unknown=%s", plant)) split_plant(plant, unknown_name, unknown_cycle);
    trace_fd = 0;
    if ($value$plusargs("trace=%s", trace_file)) begin
      trace_fd = $fopen(trace_file, "w");
      dump_names(trace_fd);
    end

    // A falling edge on rst_n, so that asynchronous resets act at once
    rst_n = 1'b1;
    #1 rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #1 rst_n = 1'b1;

    while (records < job_count && cycle < CYCLE_LIMIT) @(posedge clk);
    repeat (32) @(posedge clk);

    if (trace_fd != 0) begin
      $fwrite(trace_fd, "END records %0d of %0d cycles %0d\n", records, job_count, cycle);
      $fclose(trace_fd);
    end
    $display("cells_bench: %0d of %0d records in %0d cycles, %0d unknown values (%0d controls: %s; res_data of record words)",
             records, job_count, cycle, xerrors, CONTROL_COUNT, CONTROL_NAMES);

    // The job cycle gives every record type but 03 from its first four jobs
    if (check_records) begin
      $display("cells_bench: record types 01 %0d, 02 %0d, 03 %0d, 04 %0d, 05 %0d, %0d wrong",
               type_count[1], type_count[2], type_count[3], type_count[4], type_count[5], record_errors);
      for (int t = 1; t <= 5; t++)
        if (t != 3 && type_count[t] == 0) begin
          record_errors++;
          $display("cells_bench: FAIL no record of type %02x", 8'(t));
        end
    end
    if (records == job_count && xerrors == 0 && record_errors == 0)
      $display("cells_bench: PASS");
    else
      $display("cells_bench: FAIL");
    $finish;
  end

  task automatic split_plant(input string text, output string name, output longint at);
    int sep = -1;
    string number;
    for (int i = 0; i < text.len(); i++)
      if (text[i] == "@") sep = i;
    name = text.substr(0, sep - 1);
    number = text.substr(sep + 1, text.len() - 1);
    at = number.atoi();
  endtask

endmodule
