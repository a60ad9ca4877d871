// ============================================================================
// result_assembly.sv
// Result records from compressed FIFOs and staging
// ============================================================================

module result_assembly
  import verify_pkg::*;
#(
  parameter int BUFFER_DEPTH = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Record queue head
  input  logic                          record_valid,
  input  logic [3:0]                    record_entry,
  input  logic [7:0]                    record_type,
  input  logic [7:0]                    record_code,
  input  logic [7:0]                    record_flags,
  input  logic [2:0]                    record_engine,
  input  logic                          record_half,
  input  logic [12:0]                   record_length,
  input  logic [12:0]                   record_stream_bytes,
  input  logic                          record_zlib,
  input  logic [31:0]                   record_job_id,
  input  logic [31:0]                   record_crc,
  input  logic [7:0]                    record_first_code,
  input  logic [7:0]                    record_second_code,
  input  logic [12:0]                   record_cycles,
  output logic                          record_done,

  // Compressed FIFO port A reads
  output logic [ENGINES-1:0]            fifo_read_request,
  output logic                          fifo_read_half,
  output logic [8:0]                    fifo_read_index,
  input  logic [ENGINES-1:0]            fifo_read_accept,
  input  logic [ENGINES-1:0]            fifo_read_valid,
  input  logic [ENGINES-1:0][63:0]      fifo_read_data,

  // Staging reader 1
  output logic                          read_request,
  output logic [3:0]                    read_slot,
  output logic [8:0]                    read_index,
  input  logic                          read_accept,
  input  logic                          read_data_valid,
  input  logic [63:0]                   read_data,
  input  logic                          read_parity_error,

  // Result port
  output logic                          res_valid,
  input  logic                          res_ready,
  output logic [63:0]                   res_data,
  output logic                          res_last,
  output logic                          res_abort,

  // Status
  output logic                          stored_start,
  output logic                          record_sent
);

  // --------------------------------------------------------------------------
  // CRC-32 over the first bytes of a word
  // --------------------------------------------------------------------------

  function automatic logic [31:0] crc_update(logic [31:0] crc, logic [63:0] data, int bytes);
    logic [31:0] value;
    value = crc;
    for (int b = 0; b < 8; b++)
      if (b < bytes)
        for (int k = 0; k < 8; k++)
          value = (value >> 1) ^ (32'hEDB88320 & {32{value[0] ^ data[8*b + k]}});
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------

  localparam int COUNT_BITS = $clog2(BUFFER_DEPTH + 1);
  localparam int INDEX_BITS = $clog2(BUFFER_DEPTH);

  logic [65:0]                buffer [BUFFER_DEPTH];
  logic [INDEX_BITS-1:0]      buffer_read;
  logic [INDEX_BITS-1:0]      buffer_write;
  logic [COUNT_BITS-1:0]      buffer_count;
  logic                       push;
  logic [63:0]                push_data;
  logic                       push_last;
  logic                       push_abort;
  logic                       pop;

  assign pop = res_valid && res_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      buffer_read  <= '0;
      buffer_write <= '0;
      buffer_count <= '0;
    end else begin
      if (push) begin
        buffer_write <= buffer_write + 1'b1;
      end
      if (pop)
        buffer_read <= buffer_read + 1'b1;
      buffer_count <= buffer_count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end

  // Reset keeps the buffer in flip-flops and res_data known after reset
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int k = 0; k < BUFFER_DEPTH; k++)
        buffer[k] <= '0;
    end else if (push)
      buffer[buffer_write] <= {push_abort, push_last, push_data};

  assign res_valid = buffer_count != '0;
  assign res_data  = buffer[buffer_read][63:0];
  assign res_last  = res_valid && buffer[buffer_read][64];
  assign res_abort = res_valid && buffer[buffer_read][65];

  // --------------------------------------------------------------------------
  // Record sequence
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    HEADER,
    PAYLOAD,
    TAIL,
    ERROR_HEADER,
    FINISH
  } assembly_state_t;

  assembly_state_t            state;
  logic [1:0]                 header_word;
  logic [7:0]                 type_held;
  logic [7:0]                 code_held;
  logic [7:0]                 flags_held;
  logic [2:0]                 engine_held;
  logic                       half_held;
  logic [3:0]                 entry_held;
  logic [12:0]                length_held;
  logic [12:0]                stream_bytes_held;
  logic                       zlib_held;
  logic [31:0]                job_id_held;
  logic [31:0]                crc_held;
  logic [7:0]                 first_code_held;
  logic [7:0]                 second_code_held;
  logic [12:0]                cycles_held;
  logic [15:0]                payload_bytes;
  logic                       stored;
  logic                       deflate;

  assign stored  = type_held == RECORD_STORED;
  assign deflate = type_held == RECORD_DEFLATE;

  // A zlib record keeps its kind in type_held and is given type 04 or 05 in
  // the header only
  logic [7:0]                 header_type;

  always_comb
    if (zlib_held && deflate)
      header_type = RECORD_ZLIB;
    else if (zlib_held && stored)
      header_type = RECORD_ZLIB_STORED;
    else
      header_type = type_held;

  // Payload layout
  logic [9:0]                 source_words;
  logic [3:0]                 last_bytes;
  logic                       extra_word;
  logic                       second_tail;
  logic [12:0]                source_bytes;

  assign source_bytes  = stored ? length_held : stream_bytes_held;
  assign source_words  = 10'((source_bytes + 13'd7) >> 3);
  assign last_bytes    = source_bytes[2:0] == 3'd0 ? 4'd8 : {1'b0, source_bytes[2:0]};
  assign extra_word    = stored && (zlib_held || source_bytes[2:0] == 3'd0 || source_bytes[2:0] > 3'd3);
  assign second_tail   = stored && zlib_held && (source_bytes[2:0] == 3'd0 || source_bytes[2:0] > 3'd5);

  always_comb
    case (type_held)
      RECORD_DEFLATE: payload_bytes = {3'b0, stream_bytes_held};
      RECORD_STORED:  payload_bytes = {3'b0, length_held} + (zlib_held ? 16'd11 : 16'd5);
      default:        payload_bytes = '0;
    endcase

  // Header words of table 9.1
  logic [63:0]                header_data;

  always_comb
    case (header_word)
      2'd0:    header_data = {3'b0, length_held, payload_bytes, entry_held, 1'b0, engine_held,
                              flags_held, code_held, header_type};
      2'd1:    header_data = {crc_held, job_id_held};
      2'd2:    header_data = {35'b0, (type_held == RECORD_DEFLATE ? cycles_held : 13'd0),
                              second_code_held, first_code_held};
      default: header_data = '0;
    endcase

  // --------------------------------------------------------------------------
  // Payload reads
  // --------------------------------------------------------------------------

  // Reads are issued only while the buffer has room for every word in
  // flight, because neither source can be stalled once a read is accepted.
  logic [9:0]                 reads_issued;
  logic [9:0]                 reads_returned;
  logic [COUNT_BITS:0]        in_flight;
  logic                       room;
  logic                       read_wanted;
  logic                       read_taken;
  logic                       return_valid;
  logic [63:0]                return_data;
  logic                       arrive_valid;
  logic [63:0]                arrive_data;
  logic                       arrive_last;
  logic                       arrive_first;
  logic                       arrive_parity;
  logic                       stage_valid;
  logic [63:0]                stage_data;
  logic                       stage_last;
  logic                       stage_first;
  logic                       return_parity;
  logic                       return_last;
  logic [63:0]                return_mask;

  assign in_flight   = (COUNT_BITS + 1)'(reads_issued - reads_returned) + (COUNT_BITS + 1)'(arrive_valid) +
                       (COUNT_BITS + 1)'(stage_valid);
  assign room        = (COUNT_BITS + 1)'(buffer_count) + in_flight < (COUNT_BITS + 1)'(BUFFER_DEPTH - 2);
  assign read_wanted = state == PAYLOAD && reads_issued != source_words && room;

  always_comb begin
    fifo_read_request = '0;
    fifo_read_request[engine_held] = read_wanted && deflate;
  end
  assign fifo_read_half  = half_held;
  assign fifo_read_index = reads_issued[8:0];

  assign read_request = read_wanted && stored;
  assign read_slot    = entry_held;
  assign read_index   = reads_issued[8:0];

  assign read_taken    = stored ? read_request && read_accept : fifo_read_accept[engine_held] && read_wanted;
  assign return_valid  = state == PAYLOAD && (stored ? read_data_valid : fifo_read_valid[engine_held]);
  assign return_data   = stored ? read_data : fifo_read_data[engine_held];
  assign return_parity = stored && read_parity_error;
  assign return_last   = reads_returned == source_words - 10'd1;

  always_comb begin
    return_mask = '1;
    if (return_last)
      for (int b = 0; b < 8; b++)
        if (4'(b) >= last_bytes)
          return_mask[8*b +: 8] = 8'h00;
  end

  // --------------------------------------------------------------------------
  // Payload words
  // --------------------------------------------------------------------------

  logic [55:0]                carry;
  logic [31:0]                crc_state;
  logic [31:0]                crc_next;
  logic                       parity_seen;
  logic                       stored_bad;

  // Returned words are registered before the CRC-32 and the packing, because
  // the compressed FIFO's block RAM drives them without an output register
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      arrive_valid  <= 1'b0;
      arrive_data   <= '0;
      arrive_last   <= 1'b0;
      arrive_first  <= 1'b0;
      arrive_parity <= 1'b0;
    end else begin
      arrive_valid <= return_valid;
      if (return_valid) begin
        arrive_data   <= return_data & return_mask;
        arrive_last   <= return_last;
        arrive_first  <= reads_returned == '0;
        arrive_parity <= return_parity;
      end
    end

  always_comb
    case (arrive_last ? last_bytes : 4'd8)
      4'd1:    crc_next = crc_update(crc_state, arrive_data, 1);
      4'd2:    crc_next = crc_update(crc_state, arrive_data, 2);
      4'd3:    crc_next = crc_update(crc_state, arrive_data, 3);
      4'd4:    crc_next = crc_update(crc_state, arrive_data, 4);
      4'd5:    crc_next = crc_update(crc_state, arrive_data, 5);
      4'd6:    crc_next = crc_update(crc_state, arrive_data, 6);
      4'd7:    crc_next = crc_update(crc_state, arrive_data, 7);
      default: crc_next = crc_update(crc_state, arrive_data, 8);
    endcase

  assign stored_bad = parity_seen || ~crc_state != crc_held;

  // --------------------------------------------------------------------------
  // Adler-32 of a zlib stored record
  // --------------------------------------------------------------------------

  // The sum is taken over the staging words as they arrive, which are aligned
  // to the slot, and its bytes follow the last source byte, most significant
  // first. The one or two tail words that hold them wait for it.
  logic                       adler_valid;
  logic [31:0]                adler_sum;
  logic                       trailer_ready;
  logic [31:0]                trailer_held;
  logic [31:0]                trailer_bytes;
  logic [127:0]               tail_bits;
  logic                       tail_word;
  logic [7:0]                 arrive_enable;

  assign arrive_enable = arrive_last ? 8'((9'd1 << last_bytes) - 9'd1) : 8'hFF;

  adler32_word adler (
    .clk         (clk),
    .rst_n       (rst_n),
    .word_valid  (arrive_valid && stored && zlib_held),
    .word_data   (arrive_data),
    .word_enable (arrive_enable),
    .word_last   (arrive_last),
    .sum_valid   (adler_valid),
    .sum         (adler_sum)
  );

  assign trailer_bytes = {trailer_held[7:0], trailer_held[15:8], trailer_held[23:16], trailer_held[31:24]};
  assign tail_bits     = {72'b0, carry} | (128'(trailer_bytes) << {3'(last_bytes - 4'd1), 3'b000});

  always_comb begin
    push       = 1'b0;
    push_data  = '0;
    push_last  = 1'b0;
    push_abort = 1'b0;
    case (state)
      HEADER: begin
        push      = buffer_count < COUNT_BITS'(BUFFER_DEPTH);
        push_data = header_data;
        push_last = header_word == 2'd3 && payload_bytes == '0;
      end
      ERROR_HEADER: begin
        push      = buffer_count < COUNT_BITS'(BUFFER_DEPTH);
        push_data = header_data;
        push_last = header_word == 2'd3;
      end
      PAYLOAD: begin
        push = stage_valid;
        if (!stored)
          push_data = stage_data;
        else if (stage_first && zlib_held)
          push_data = {stage_data[7:0], ~{3'b0, length_held[12:8]}, ~length_held[7:0],
                       3'b0, length_held[12:8], length_held[7:0], 8'h01, 8'h01, 8'h78};
        else if (stage_first)
          push_data = {stage_data[23:0], ~{3'b0, length_held[12:8]}, ~length_held[7:0],
                       3'b0, length_held[12:8], length_held[7:0], 8'h01};
        else if (zlib_held)
          push_data = {stage_data[7:0], carry};
        else
          push_data = {stage_data[23:0], carry[39:0]};
        push_last  = stage_last && !extra_word;
        push_abort = stage_last && !extra_word && stored && stored_bad;
      end
      TAIL: begin
        push       = buffer_count < COUNT_BITS'(BUFFER_DEPTH) && (!zlib_held || trailer_ready);
        push_data  = zlib_held ? tail_bits[64*tail_word +: 64] : {24'b0, carry[39:0]};
        push_last  = !second_tail || tail_word;
        push_abort = push_last && stored_bad;
      end
      default: ;
    endcase
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state             <= IDLE;
      header_word       <= '0;
      type_held         <= '0;
      code_held         <= '0;
      flags_held        <= '0;
      engine_held       <= '0;
      half_held         <= 1'b0;
      entry_held        <= '0;
      length_held       <= '0;
      stream_bytes_held <= '0;
      job_id_held       <= '0;
      crc_held          <= '0;
      first_code_held   <= '0;
      second_code_held  <= '0;
      cycles_held       <= '0;
      reads_issued      <= '0;
      reads_returned    <= '0;
      stage_valid       <= 1'b0;
      stage_data        <= '0;
      stage_last        <= 1'b0;
      stage_first       <= 1'b0;
      carry             <= '0;
      crc_state         <= '1;
      parity_seen       <= 1'b0;
      zlib_held         <= 1'b0;
      trailer_ready     <= 1'b0;
      trailer_held      <= '0;
      tail_word         <= 1'b0;
    end else begin
      stage_valid <= 1'b0;

      if (adler_valid) begin
        trailer_ready <= 1'b1;
        trailer_held  <= adler_sum;
      end

      case (state)
        IDLE:
          if (record_valid && !record_done) begin
            state             <= HEADER;
            header_word       <= '0;
            type_held         <= record_type;
            code_held         <= record_code;
            flags_held        <= record_flags;
            engine_held       <= record_engine;
            half_held         <= record_half;
            entry_held        <= record_entry;
            length_held       <= record_length;
            stream_bytes_held <= record_stream_bytes;
            zlib_held         <= record_zlib;
            trailer_ready     <= 1'b0;
            tail_word         <= 1'b0;
            job_id_held       <= record_job_id;
            crc_held          <= record_crc;
            first_code_held   <= record_first_code;
            second_code_held  <= record_second_code;
            cycles_held       <= record_cycles;
            reads_issued      <= '0;
            reads_returned    <= '0;
            crc_state         <= '1;
            parity_seen       <= 1'b0;
          end

        HEADER:
          if (push) begin
            header_word <= header_word + 2'd1;
            if (header_word == 2'd3)
              if (payload_bytes == '0)
                state <= FINISH;
              else
                state <= PAYLOAD;
          end

        PAYLOAD: begin
          if (read_taken)
            reads_issued <= reads_issued + 10'd1;
          if (return_valid)
            reads_returned <= reads_returned + 10'd1;
          if (arrive_valid) begin
            stage_valid    <= 1'b1;
            stage_data     <= arrive_data;
            stage_last     <= arrive_last;
            stage_first    <= arrive_first;
            crc_state      <= crc_next;
            parity_seen    <= parity_seen | arrive_parity;
          end
          if (stage_valid && stored)
            carry <= zlib_held ? stage_data[63:8] : {16'b0, stage_data[63:24]};
          if (stage_valid && stage_last)
            if (extra_word)
              state <= TAIL;
            else if (stored && stored_bad)
              state <= ERROR_HEADER;
            else
              state <= FINISH;
        end

        TAIL:
          if (push && !push_last)
            tail_word <= 1'b1;
          else if (push && stored_bad)
            state <= ERROR_HEADER;
          else if (push)
            state <= FINISH;

        default: ;
      endcase

      // Error record after an aborted stored block
      if ((state == PAYLOAD && stage_valid && stage_last && !extra_word && stored_bad && stored) ||
          (state == TAIL && push && push_last && stored_bad)) begin
        type_held   <= RECORD_ERROR;
        code_held   <= parity_seen ? CODE_PARITY : CODE_CRC;
        header_word <= '0;
      end

      if (state == ERROR_HEADER && push && header_word == 2'd3)
        state <= FINISH;
      else if (state == ERROR_HEADER && push)
        header_word <= header_word + 2'd1;

      if (state == FINISH && buffer_count == '0)
        state <= IDLE;
    end

  // The entry is freed only when the record's last word has left the port.
  // record_done is registered for the tracker, which is placed apart, and the
  // offer it still shows in that cycle is not taken again.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      record_done <= 1'b0;
    else
      record_done <= state == FINISH && buffer_count == '0;

  assign stored_start   = state == IDLE && record_valid && !record_done && record_type == RECORD_STORED;
  assign record_sent    = pop && res_last && !res_abort;

`ifndef SYNTHESIS
  // verilator lint_off SYNCASYNCNET
  assert property (@(posedge clk) disable iff (!rst_n) record_done |-> $past(pop && res_last, 2))
    else $error("result_assembly: record_done not two cycles after the record's last word");
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
