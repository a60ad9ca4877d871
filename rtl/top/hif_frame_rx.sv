// ============================================================================
// hif_frame_rx.sv
// Host frame parser, job assembly and credits
// ============================================================================

module hif_frame_rx #(
  parameter int RING_BYTES = 1 << 25
) (
  input  logic        clk_sys,
  input  logic        rst_sys_n,

  // Receive FIFO, flushed while the rx domain is in reset
  input  logic        rx_flush,
  input  logic        fifo_valid,
  input  logic [8:0]  fifo_data,

  input  logic [47:0] sys_mac,
  input  logic        link_down_event,

  // Job buffer fill side
  output logic        buffer_write,
  output logic [9:0]  buffer_address,
  output logic [63:0] buffer_data,
  output logic [1:0]  buffer_full,
  output logic [12:0] buffer_length [2],
  output logic [31:0] buffer_job_id [2],
  output logic        buffer_zlib [2],
  input  logic        buffer_release,
  input  logic        buffer_release_index,

  // Ring occupancy and record completion
  input  logic [31:0] ring_used,
  input  logic        record_commit,
  input  logic        core_flush,

  // Protocol state
  output logic [15:0] last_accepted,
  output logic [15:0] credit_limit,
  output logic [47:0] host_mac,
  output logic        ack_valid,
  output logic [31:0] ack_offset,
  output logic        ack_gap,
  output logic        status_request,

  // Register requests
  output logic        register_request,
  output logic        register_write,
  output logic [15:0] register_sequence,
  output logic [15:0] register_address,
  output logic [31:0] register_data,
  output logic        register_trace,
  output logic [8:0]  register_words,

  // Counters
  output logic        dropped_frame,
  output logic        duplicate_chunk,
  output logic        dropped_chunk
);

  import hif_pkg::*;

  // ==========================================================================
  // Frame bytes
  // ==========================================================================

  // Fields are shifted in by region, so no byte is placed by a computed index
  typedef enum logic [2:0] {DESTINATION, SOURCE, ETHERTYPE_FIELD, HEADER, PAYLOAD} region_t;

  region_t      region;
  logic [10:0]  byte_count;
  logic [127:0] header_bits;
  logic [47:0]  source_mac, expected_mac;
  logic         destination_me, destination_broadcast, addressed;
  logic [15:0]  ethertype;
  logic         marker, frame_good;
  logic [7:0]   data;

  assign marker     = fifo_valid && fifo_data[8];
  assign frame_good = fifo_data[0];
  assign data       = fifo_data[7:0];

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      region                <= DESTINATION;
      byte_count            <= '0;
      header_bits           <= '0;
      source_mac            <= '0;
      expected_mac          <= SYS_MAC_DEFAULT;
      destination_me        <= 1'b1;
      destination_broadcast <= 1'b1;
      ethertype             <= '0;
    end else if (rx_flush || marker) begin
      region                <= DESTINATION;
      byte_count            <= '0;
      expected_mac          <= sys_mac;
      destination_me        <= 1'b1;
      destination_broadcast <= 1'b1;
    end else if (fifo_valid) begin
      if (byte_count != 11'h7FF)
        byte_count <= byte_count + 1'b1;

      case (region)
        DESTINATION: begin
          if (data != expected_mac[47:40])
            destination_me <= 1'b0;
          if (data != 8'hFF)
            destination_broadcast <= 1'b0;
          expected_mac <= expected_mac << 8;
          if (byte_count == 11'd5)
            region <= SOURCE;
        end
        SOURCE: begin
          source_mac <= {source_mac[39:0], data};
          if (byte_count == 11'd11)
            region <= ETHERTYPE_FIELD;
        end
        ETHERTYPE_FIELD: begin
          ethertype <= {ethertype[7:0], data};
          if (byte_count == 11'd13)
            region <= HEADER;
        end
        HEADER: begin
          header_bits <= {header_bits[119:0], data};
          if (byte_count == 11'd29)
            region <= PAYLOAD;
        end
        default: ;
      endcase
    end
  end

  // ==========================================================================
  // Header fields
  // ==========================================================================

  logic [7:0]  header [16];
  logic [7:0]  frame_type;
  logic [15:0] sequence_number, chunk_word, payload_bytes;
  logic [12:0] job_length;
  logic [2:0]  chunk_index;
  logic [31:0] job_id;
  logic        job_zlib;
  logic [1:0]  last_chunk;

  for (genvar i = 0; i < 16; i++) begin : header_byte
    assign header[i] = header_bits[127 - 8*i -: 8];
  end

  assign frame_type      = header[0];
  assign sequence_number = {header[2], header[3]};
  assign chunk_word      = {header[8], header[9]};
  assign payload_bytes   = {header[10], header[11]};
  assign job_length      = chunk_word[12:0];
  assign chunk_index     = chunk_word[15:13];
  assign job_id          = {header[12], header[13], header[14], header[15]};
  assign job_zlib        = header[1][1];

  // The last chunk holds n mod 1024 bytes, or 1024 when that is zero
  assign last_chunk = job_length[9:0] == 10'd0 ? 2'(job_length[12:10] - 1'b1) : job_length[11:10];

  // ==========================================================================
  // Chunk checks
  // ==========================================================================

  logic        assembling;
  logic [15:0] assembly_sequence;
  logic [12:0] assembly_length;
  logic [31:0] assembly_id;
  logic        assembly_zlib;
  logic [1:0]  next_chunk;
  logic        fill_buffer;

  // The checks take three register stages from the complete header (byte
  // count 30), so the verdict also holds still if the credit limit moves
  // during the frame. A frame with a header is at least 34 bytes long with
  // its FCS, so the verdict is ready before the marker.
  logic [15:0] distance;
  logic        length_ok, last_is_full, payload_full, payload_tail, credit_ok;
  logic        sequence_match, length_match, id_match, zlib_match;
  logic [1:0]  last_chunk_held;
  logic        ethertype_ok, type_known, is_job, is_register, is_trace;
  logic [15:0] payload_end, payload_last;

  logic        duplicate_held, next_expected_held, length_ok_held, index_ok_held;
  logic        payload_ok_held, credit_ok_held, starts_held, continues_held, is_last_held;
  logic        chunk_ok_held, write_ok;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      distance           <= '0;
      length_ok          <= 1'b0;
      last_is_full       <= 1'b0;
      payload_full       <= 1'b0;
      payload_tail       <= 1'b0;
      credit_ok          <= 1'b0;
      sequence_match     <= 1'b0;
      length_match       <= 1'b0;
      id_match           <= 1'b0;
      zlib_match         <= 1'b0;
      last_chunk_held    <= '0;
      ethertype_ok       <= 1'b0;
      type_known         <= 1'b0;
      is_job             <= 1'b0;
      is_register        <= 1'b0;
      is_trace           <= 1'b0;
      payload_end        <= '0;
      payload_last       <= '0;
      duplicate_held     <= 1'b0;
      next_expected_held <= 1'b0;
      length_ok_held     <= 1'b0;
      index_ok_held      <= 1'b0;
      payload_ok_held    <= 1'b0;
      credit_ok_held     <= 1'b0;
      starts_held        <= 1'b0;
      continues_held     <= 1'b0;
      is_last_held       <= 1'b0;
      chunk_ok_held      <= 1'b0;
      write_ok           <= 1'b0;
    end else begin
      // Stage 1, fields against constants and state
      if (byte_count == 11'd30) begin
        distance        <= sequence_number - last_accepted;
        length_ok       <= job_length != 13'd0 && job_length <= 13'd4096;
        last_is_full    <= job_length[9:0] == 10'd0;
        payload_full    <= payload_bytes == 16'd1024;
        payload_tail    <= payload_bytes == {6'd0, job_length[9:0]};
        credit_ok       <= credit_limit != last_accepted;
        sequence_match  <= sequence_number == assembly_sequence;
        length_match    <= job_length == assembly_length;
        id_match        <= job_id == assembly_id;
        zlib_match      <= job_zlib == assembly_zlib;
        last_chunk_held <= last_chunk;
        ethertype_ok    <= ethertype == ETHERTYPE;
        is_job          <= frame_type == TYPE_JOB_CHUNK;
        is_register     <= frame_type == TYPE_REG_READ || frame_type == TYPE_REG_WRITE ||
                           frame_type == TYPE_TRACE_READ;
        is_trace        <= frame_type == TYPE_TRACE_READ;

        // A trace read of no words or of more than the buffer is dropped
        type_known      <= frame_type == TYPE_JOB_CHUNK || frame_type == TYPE_REG_READ ||
                           frame_type == TYPE_REG_WRITE || frame_type == TYPE_ACK ||
                           (frame_type == TYPE_TRACE_READ && chunk_word != 16'd0 && chunk_word <= 16'd256);
        payload_end     <= payload_bytes + 16'd33;
        payload_last    <= payload_bytes - 16'd1;
      end

      // Stage 2, the rules of the chunk table
      if (byte_count == 11'd31) begin
        duplicate_held     <= distance == 16'd0 || distance[15];
        next_expected_held <= distance == 16'd1;
        length_ok_held     <= length_ok;
        index_ok_held      <= chunk_index <= {1'b0, last_chunk_held};
        payload_ok_held    <= (chunk_index[1:0] != last_chunk_held || last_is_full) ? payload_full : payload_tail;
        credit_ok_held     <= credit_ok;
        starts_held        <= chunk_index == 3'd0;
        continues_held     <= assembling && chunk_index != 3'd0 && chunk_index == {1'b0, next_chunk}
                              && sequence_match && length_match && id_match && zlib_match;
        is_last_held       <= chunk_index[1:0] == last_chunk_held;
      end

      // Stage 3, the verdict and the write enable for the payload
      if (rx_flush || marker)
        write_ok <= 1'b0;
      else if (byte_count == 11'd32) begin
        chunk_ok_held <= next_expected_held && length_ok_held && index_ok_held && payload_ok_held
                         && credit_ok_held && (starts_held || continues_held);
        write_ok      <= addressed && ethertype_ok && is_job && next_expected_held && length_ok_held
                         && index_ok_held && payload_ok_held && credit_ok_held
                         && (starts_held || continues_held);
      end
    end
  end

  // Length checks, registered byte by byte
  logic header_complete, payload_in, payload_complete;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      header_complete <= 1'b0;
      payload_in      <= 1'b0;
    end else if (rx_flush || marker) begin
      header_complete <= 1'b0;
      payload_in      <= 1'b0;
    end else if (fifo_valid) begin
      if (byte_count == 11'd33)
        header_complete <= 1'b1;
      if (region == PAYLOAD && byte_count != 11'd30 && {5'd0, byte_count} >= payload_end)
        payload_in <= 1'b1;
    end
  end

  assign addressed        = destination_me || destination_broadcast;
  assign payload_complete = !is_job || payload_in;

  // ==========================================================================
  // Payload into the fill buffer
  // ==========================================================================

  // Payload bytes reach the buffer four cycles behind the FIFO, after the
  // verdict and its registered write enable
  logic        payload_valid, payload_ready, payload_take;
  logic [7:0]  payload_byte, payload_data, payload_value;
  logic [10:0] payload_index, payload_position, payload_offset;
  logic        payload_final;
  logic [63:0] word;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      payload_valid    <= 1'b0;
      payload_byte     <= '0;
      payload_index    <= '0;
      payload_ready    <= 1'b0;
      payload_data     <= '0;
      payload_position <= '0;
      payload_take     <= 1'b0;
      payload_value    <= '0;
      payload_offset   <= '0;
      payload_final    <= 1'b0;
      word             <= '0;
      buffer_write     <= 1'b0;
      buffer_address   <= '0;
      buffer_data      <= '0;
    end else begin
      payload_valid    <= fifo_valid && !marker && !rx_flush && byte_count >= 11'd30;
      payload_byte     <= data;
      payload_index    <= byte_count - 11'd30;
      payload_ready    <= payload_valid && {5'd0, payload_index} < payload_bytes;
      payload_data     <= payload_byte;
      payload_position <= payload_index;
      payload_take     <= payload_ready;
      payload_value    <= payload_data;
      payload_offset   <= payload_position;
      payload_final    <= payload_position[2:0] == 3'd7 || {5'd0, payload_position} == payload_last;
      buffer_write     <= 1'b0;

      if (payload_take && write_ok) begin
        if (payload_final) begin
          buffer_write   <= 1'b1;
          buffer_address <= {fill_buffer, chunk_index[1:0], payload_offset[9:3]};
          buffer_data    <= word | ({56'd0, payload_value} << (8 * payload_offset[2:0]));
          word           <= '0;
        end else
          word[8*payload_offset[2:0] +: 8] <= payload_value;
      end else if (rx_flush || marker)
        word <= '0;
    end
  end

  // ==========================================================================
  // Frame end
  // ==========================================================================

  // The verdict on a frame is registered at its marker and acted on in the
  // next cycle. The header fields stay in place until the next frame's
  // bytes arrive, at least 20 cycles later.
  logic frame_good_end;
  logic frame_accepted, job_accepted, chunk_taken, chunk_duplicate, chunk_dropped;
  logic first_chunk_lost;

  assign frame_good_end = marker && frame_good && addressed && ethertype_ok
                          && header_complete && type_known && payload_complete && !rx_flush;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      frame_accepted   <= 1'b0;
      chunk_taken      <= 1'b0;
      chunk_duplicate  <= 1'b0;
      chunk_dropped    <= 1'b0;
      job_accepted     <= 1'b0;
      first_chunk_lost <= 1'b0;
    end else begin
      frame_accepted   <= frame_good_end;
      chunk_taken      <= frame_good_end && is_job && !duplicate_held && chunk_ok_held;
      chunk_duplicate  <= frame_good_end && is_job && duplicate_held;
      chunk_dropped    <= frame_good_end && is_job && !duplicate_held && !chunk_ok_held;
      job_accepted     <= frame_good_end && is_job && !duplicate_held && chunk_ok_held && is_last_held;

      // A chunk 0 that was written over the partial job's first chunk and
      // then not taken leaves that job without its data, so the job is dropped
      first_chunk_lost <= marker && write_ok && chunk_index == 3'd0 && assembling
                          && !(frame_good_end && chunk_ok_held && !duplicate_held);
    end
  end

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      host_mac          <= 48'hFF_FF_FF_FF_FF_FF;
      ack_valid         <= 1'b0;
      ack_offset        <= '0;
      ack_gap           <= 1'b0;
      register_request  <= 1'b0;
      register_write    <= 1'b0;
      register_sequence <= '0;
      register_address  <= '0;
      register_data     <= '0;
      register_trace    <= 1'b0;
      register_words    <= '0;
      dropped_frame     <= 1'b0;
      duplicate_chunk   <= 1'b0;
      dropped_chunk     <= 1'b0;
      status_request    <= 1'b0;
    end else begin
      ack_valid        <= frame_accepted;
      register_request <= frame_accepted && is_register;
      dropped_frame    <= marker && !rx_flush && (!frame_good || (addressed && !(ethertype_ok
                          && header_complete && type_known && payload_complete)));
      duplicate_chunk  <= chunk_duplicate;
      dropped_chunk    <= chunk_dropped;
      status_request   <= chunk_duplicate || chunk_dropped;

      if (frame_accepted) begin
        host_mac          <= source_mac;
        ack_offset        <= {header[4], header[5], header[6], header[7]};
        ack_gap           <= header[1][0];
        register_write    <= frame_type == TYPE_REG_WRITE;
        register_sequence <= sequence_number;
        register_address  <= payload_bytes;
        register_data     <= job_id;
        register_trace    <= is_trace;
        register_words    <= chunk_word[8:0];
      end
    end
  end

  // ==========================================================================
  // Job assembly and buffers
  // ==========================================================================

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      assembling        <= 1'b0;
      assembly_sequence <= '0;
      assembly_length   <= '0;
      assembly_id       <= '0;
      assembly_zlib     <= 1'b0;
      next_chunk        <= '0;
      fill_buffer       <= 1'b0;
      last_accepted     <= '0;
      buffer_full       <= '0;
      buffer_length[0]  <= '0;
      buffer_length[1]  <= '0;
      buffer_job_id[0]  <= '0;
      buffer_job_id[1]  <= '0;
      buffer_zlib[0]    <= 1'b0;
      buffer_zlib[1]    <= 1'b0;
    end else begin
      if (rx_flush || link_down_event || chunk_dropped || first_chunk_lost)
        assembling <= 1'b0;
      else if (chunk_taken) begin
        assembling        <= !job_accepted;
        assembly_sequence <= sequence_number;
        assembly_length   <= job_length;
        assembly_id       <= job_id;
        assembly_zlib     <= job_zlib;
        next_chunk        <= chunk_index[1:0] + 1'b1;
      end

      if (job_accepted) begin
        last_accepted              <= sequence_number;
        buffer_full[fill_buffer]   <= 1'b1;
        buffer_length[fill_buffer] <= job_length;
        buffer_job_id[fill_buffer] <= job_id;
        buffer_zlib[fill_buffer]   <= job_zlib;
        fill_buffer                <= ~fill_buffer;
      end

      if (buffer_release)
        buffer_full[buffer_release_index] <= 1'b0;
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  // Reserved jobs are those credited or accepted whose record has not
  // reached the ring. Every figure of the decision is registered in up to
  // three steps, so no credit is given for four cycles after any event that
  // moves one of them.
  function automatic logic [31:0] reserve_bytes(input logic [11:0] jobs);
    return ({20'd0, jobs} << 12) + ({20'd0, jobs} << 5) + ({20'd0, jobs} << 4);
  endfunction

  logic [11:0] reserved_jobs, jobs_in_core;
  logic [31:0] reserve_needed, ring_used_held, ring_free;
  logic [2:0]  credit_wait;
  logic [15:0] credited;
  logic [1:0]  free_buffers;
  logic        advance, buffer_room, ring_room;

  assign free_buffers = 2'(!buffer_full[0]) + 2'(!buffer_full[1]);

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      credit_limit   <= '0;
      reserved_jobs  <= '0;
      jobs_in_core   <= '0;
      reserve_needed <= 32'(RECORD_RESERVE);
      ring_used_held <= '0;
      ring_free      <= '0;
      credit_wait    <= 3'd4;
      advance        <= 1'b0;
      credited       <= '0;
      buffer_room    <= 1'b0;
      ring_room      <= 1'b0;
    end else begin
      logic [11:0] reserved_next, core_next, core_step;
      logic        core_done;

      credited    <= credit_limit - last_accepted;
      buffer_room <= credited < {14'd0, free_buffers};
      ring_room   <= ring_free >= reserve_needed;
      advance     <= !advance && credit_wait == 0 && buffer_room && ring_room;

      // The release and the record step jobs_in_core by -1, 0 or +1 in one
      // adder, because buffer_release comes from the job buffer's side of
      // the block and had two carry chains to pass
      core_done     = record_commit && jobs_in_core != 0;
      core_step     = {{11{core_done && !buffer_release}}, buffer_release ^ core_done};
      reserved_next = reserved_jobs + {11'd0, advance};
      core_next     = jobs_in_core + core_step;
      if (core_flush) begin
        reserved_next = reserved_next - jobs_in_core;
        core_next     = '0;
      end else if (core_done)
        reserved_next = reserved_next - 1'b1;

      if (advance)
        credit_limit <= credit_limit + 1'b1;
      reserved_jobs  <= reserved_next;
      jobs_in_core   <= core_next;
      reserve_needed <= reserve_bytes(reserved_jobs + 1'b1);
      ring_used_held <= ring_used;
      ring_free      <= 32'(RING_BYTES) - ring_used_held;

      if (advance || record_commit || buffer_release || job_accepted || core_flush)
        credit_wait <= 3'd4;
      else if (credit_wait != 0)
        credit_wait <= credit_wait - 1'b1;
    end
  end

endmodule
