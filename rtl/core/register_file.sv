// ============================================================================
// register_file.sv
// Core registers and fault injection on the divided clock
// ============================================================================

module register_file
  import verify_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Register port, on csr_clk edges
  output logic                          csr_phase,
  input  logic                          csr_request,
  input  logic                          csr_write,
  input  logic [7:0]                    csr_address,
  input  logic [31:0]                   csr_write_data,
  output logic                          csr_ack,
  output logic                          csr_error,
  output logic [31:0]                   csr_read_data,

  // Events, one core cycle each
  input  logic                          job_accepted,
  input  logic                          record_sent,
  input  logic                          retry_event,
  input  logic                          stored_event,
  input  logic                          error_event,
  input  logic [ENGINES-1:0]            engine_stalled,
  input  logic                          decoder_busy,

  // Host status query
  output logic [31:0]                   query_job_id,
  input  logic                          query_found,
  input  logic [3:0]                    query_entry,
  input  logic [2:0]                    query_state,
  input  logic [2:0]                    query_engine,
  input  logic                          query_retried,

  // Status
  input  logic [4:0]                    entries_used,
  input  logic                          retry_pending,
  input  logic                          core_busy,

  // Fault injection
  output logic                          fault_compare_parity,
  output logic                          fault_retry_parity,
  output logic                          fault_stored_parity,
  output logic                          fault_even_corruption,
  output logic                          fault_stream_flip,
  output logic                          fault_mismatch,
  output logic [8:0]                    fault_stream_word,
  output logic [5:0]                    fault_stream_bit,
  output logic                          fault_adler,
  output logic [2:0]                    fault_adler_engine,
  input  logic                          fault_compare_parity_taken,
  input  logic                          fault_retry_parity_taken,
  input  logic                          fault_stored_parity_taken,
  input  logic                          fault_even_corruption_taken,
  input  logic                          fault_stream_flip_taken,
  input  logic                          fault_mismatch_taken,
  input  logic                          fault_adler_taken
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [7:0]  ADDRESS_ID             = 8'h00;
  localparam logic [7:0]  ADDRESS_STATUS         = 8'h04;
  localparam logic [7:0]  ADDRESS_JOBS_IN        = 8'h08;
  localparam logic [7:0]  ADDRESS_RECORDS_OUT    = 8'h0C;
  localparam logic [7:0]  ADDRESS_RETRIES        = 8'h10;
  localparam logic [7:0]  ADDRESS_STORED         = 8'h14;
  localparam logic [7:0]  ADDRESS_ERRORS         = 8'h18;
  localparam logic [7:0]  ADDRESS_ENGINE_STALLS  = 8'h1C;
  localparam logic [7:0]  ADDRESS_DECODER_BUSY   = 8'h20;
  localparam logic [7:0]  ADDRESS_FAULT_ARM      = 8'h24;
  localparam logic [7:0]  ADDRESS_FAULT_STREAM   = 8'h28;
  localparam logic [7:0]  ADDRESS_JOB_QUERY      = 8'h2C;
  localparam logic [7:0]  ADDRESS_JOB_STATUS     = 8'h30;
  localparam logic [7:0]  ADDRESS_FAULT_ENGINE   = 8'h34;

  localparam logic [31:0] CORE_ID                = 32'h5456_0001;

  // --------------------------------------------------------------------------
  // Divided clock
  // --------------------------------------------------------------------------

  logic                       csr_clk;
  logic                       csr_enable;

  cell_clock_divider divider (
    .clk           (clk),
    .rst_n         (rst_n),
    .divided_clock (csr_clk),
    .clock_enable  (csr_enable),
    .phase         (csr_phase)
  );

  // --------------------------------------------------------------------------
  // Event collection
  // --------------------------------------------------------------------------

  // Events of the core cycle before a csr_clk edge wait in these flops; the
  // edge then adds them together with the events of its own cycle.
  localparam int EVENTS = 14;

  logic [EVENTS-1:0][2:0]     event_now;
  logic [EVENTS-1:0][2:0]     event_held;
  logic [EVENTS-1:0][3:0]     event_sum;

  always_comb begin
    event_now     = '0;
    event_now[0]  = 3'(job_accepted);
    event_now[1]  = 3'(record_sent);
    event_now[2]  = 3'(retry_event);
    event_now[3]  = 3'(stored_event);
    event_now[4]  = 3'(error_event);
    event_now[5]  = 3'($countones(engine_stalled));
    event_now[6]  = 3'(decoder_busy);
    event_now[7]  = 3'(fault_compare_parity_taken);
    event_now[8]  = 3'(fault_retry_parity_taken);
    event_now[9]  = 3'(fault_stored_parity_taken);
    event_now[10] = 3'(fault_even_corruption_taken);
    event_now[11] = 3'(fault_stream_flip_taken);
    event_now[12] = 3'(fault_mismatch_taken);
    event_now[13] = 3'(fault_adler_taken);
    for (int k = 0; k < EVENTS; k++)
      event_sum[k] = 4'(event_held[k]) + 4'(event_now[k]);
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      event_held <= '0;
    else
      for (int k = 0; k < EVENTS; k++)
        event_held[k] <= csr_phase ? 3'd0 : event_now[k];

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic [31:0]                jobs_in;
  logic [31:0]                records_out;
  logic [31:0]                retries;
  logic [31:0]                stored;
  logic [31:0]                errors;
  logic [31:0]                engine_stalls;
  logic [31:0]                decoder_busy_cycles;
  logic [6:0]                 fault_arm;
  logic [8:0]                 stream_word;
  logic [5:0]                 stream_bit;
  logic [2:0]                 adler_engine;
  logic                       execute;
  logic                       address_valid;
  logic [31:0]                read_value;
  logic [6:0]                 fault_taken;

  assign execute = csr_request && !csr_ack;

  always_comb begin
    address_valid = 1'b1;
    read_value    = '0;
    case (csr_address)
      ADDRESS_ID:            read_value = CORE_ID;
      ADDRESS_STATUS:        read_value = {21'b0, decoder_busy, retry_pending, core_busy, 3'b0, entries_used};
      ADDRESS_JOBS_IN:       read_value = jobs_in;
      ADDRESS_RECORDS_OUT:   read_value = records_out;
      ADDRESS_RETRIES:       read_value = retries;
      ADDRESS_STORED:        read_value = stored;
      ADDRESS_ERRORS:        read_value = errors;
      ADDRESS_ENGINE_STALLS: read_value = engine_stalls;
      ADDRESS_DECODER_BUSY:  read_value = decoder_busy_cycles;
      ADDRESS_FAULT_ARM:     read_value = {25'b0, fault_arm};
      ADDRESS_FAULT_STREAM:  read_value = {10'b0, stream_bit, 7'b0, stream_word};
      ADDRESS_JOB_QUERY:     read_value = query_job_id;
      ADDRESS_JOB_STATUS:    read_value = {query_found, 19'b0, query_retried, query_engine,
                                           1'b0, query_state, query_entry};
      ADDRESS_FAULT_ENGINE:  read_value = {29'b0, adler_engine};
      default:               address_valid = 1'b0;
    endcase
  end

  always_comb
    for (int k = 0; k < 7; k++)
      fault_taken[k] = event_sum[7 + k] != '0;

  always_ff @(posedge csr_clk or negedge rst_n)
    if (!rst_n) begin
      csr_ack             <= 1'b0;
      csr_error           <= 1'b0;
      csr_read_data       <= '0;
      jobs_in             <= '0;
      records_out         <= '0;
      retries             <= '0;
      stored              <= '0;
      errors              <= '0;
      engine_stalls       <= '0;
      decoder_busy_cycles <= '0;
      fault_arm           <= '0;
      stream_word         <= '0;
      stream_bit          <= '0;
      adler_engine        <= '0;
      query_job_id        <= '0;
    end else if (csr_enable) begin
      csr_ack <= csr_request;
      if (execute) begin
        csr_error     <= !address_valid || (csr_write && csr_address != ADDRESS_FAULT_ARM &&
                                            csr_address != ADDRESS_FAULT_STREAM &&
                                            csr_address != ADDRESS_JOB_QUERY &&
                                            csr_address != ADDRESS_FAULT_ENGINE);
        csr_read_data <= csr_write ? 32'b0 : read_value;
      end

      jobs_in             <= jobs_in             + 32'(event_sum[0]);
      records_out         <= records_out         + 32'(event_sum[1]);
      retries             <= retries             + 32'(event_sum[2]);
      stored              <= stored              + 32'(event_sum[3]);
      errors              <= errors              + 32'(event_sum[4]);
      engine_stalls       <= engine_stalls       + 32'(event_sum[5]);
      decoder_busy_cycles <= decoder_busy_cycles + 32'(event_sum[6]);

      // Arming wins over a fault taken in the same cycle
      fault_arm <= fault_arm & ~fault_taken;
      if (execute && csr_write && csr_address == ADDRESS_FAULT_ARM) begin
        if (csr_write_data[31])
          fault_arm <= '0;
        else
          fault_arm <= (fault_arm & ~fault_taken) | csr_write_data[6:0];
      end
      if (execute && csr_write && csr_address == ADDRESS_JOB_QUERY)
        query_job_id <= csr_write_data;
      if (execute && csr_write && csr_address == ADDRESS_FAULT_STREAM) begin
        stream_word <= csr_write_data[8:0];
        stream_bit  <= csr_write_data[21:16];
      end
      if (execute && csr_write && csr_address == ADDRESS_FAULT_ENGINE)
        adler_engine <= csr_write_data[2:0];
    end

  // --------------------------------------------------------------------------
  // Fault controls
  // --------------------------------------------------------------------------

  // A fault taken in the cycle before a csr_clk edge is still armed until the
  // edge, so it is masked here to avoid injecting it twice.
  logic [6:0]                 fault_live;

  always_comb
    for (int k = 0; k < 7; k++)
      fault_live[k] = fault_arm[k] && event_held[7 + k] == '0;

  assign fault_compare_parity  = fault_live[0];
  assign fault_retry_parity    = fault_live[1];
  assign fault_stored_parity   = fault_live[2];
  assign fault_even_corruption = fault_live[3];
  assign fault_stream_flip     = fault_live[4];
  assign fault_mismatch        = fault_live[5];
  assign fault_stream_word     = stream_word;
  assign fault_stream_bit      = stream_bit;
  assign fault_adler           = fault_live[6];
  assign fault_adler_engine    = adler_engine;

endmodule
