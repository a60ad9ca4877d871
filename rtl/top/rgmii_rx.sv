// ============================================================================
// rgmii_rx.sv
// RGMII receive framing and FCS check
// ============================================================================

// Every frame is written as its bytes, FCS included, then one marker word
// whose bit 0 is set when the FCS was good and nothing was lost.
module rgmii_rx (
  input  logic       clk_rx,
  input  logic       rst_rx_n,

  input  logic [3:0] data_rise,
  input  logic [3:0] data_fall,
  input  logic       control_rise,
  input  logic       control_fall,

  output logic       fifo_valid,
  output logic [8:0] fifo_data,
  input  logic       fifo_full
);

  import hif_pkg::*;

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, ENDING, DISCARD} state_t;

  state_t      state;
  logic [7:0]  rx_byte;
  logic        rx_valid, rx_error;
  logic [31:0] crc;
  logic        frame_error, marker_pending, marker_good, marker_ending;

  // Input register
  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      rx_byte  <= '0;
      rx_valid <= 1'b0;
      rx_error <= 1'b0;
    end else begin
      rx_byte  <= {data_fall, data_rise};
      rx_valid <= control_rise;
      rx_error <= control_rise ^ control_fall;
    end
  end

  // Framing
  logic data_write, marker_write;

  assign data_write   = state == DATA && rx_valid;
  assign marker_write = marker_pending && !fifo_full && !fifo_valid;

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      state          <= IDLE;
      crc            <= '1;
      frame_error    <= 1'b0;
      marker_pending <= 1'b0;
      marker_good    <= 1'b0;
      marker_ending  <= 1'b0;
      fifo_valid     <= 1'b0;
      fifo_data      <= '0;
    end else begin
      // A byte the FIFO could not take marks the frame bad
      fifo_valid <= data_write || marker_write;
      fifo_data  <= {marker_write, marker_write ? {7'd0, marker_good} : rx_byte};
      if (marker_write)
        marker_pending <= 1'b0;
      if (fifo_valid && fifo_full && !fifo_data[8])
        frame_error <= 1'b1;

      case (state)
        // Any number of preamble bytes, none included, before the SFD
        IDLE, PREAMBLE:
          if (!rx_valid)
            state <= IDLE;
          else if (rx_byte == 8'hD5) begin
            // A frame that starts before the last marker was written is lost whole
            state       <= state_t'(marker_pending ? DISCARD : DATA);
            crc         <= '1;
            frame_error <= 1'b0;
          end else if (rx_byte == 8'h55)
            state <= PREAMBLE;
          else if (state == PREAMBLE)
            state <= DISCARD;

        DATA:
          if (rx_valid) begin
            crc <= crc32_byte(crc, rx_byte);
            if (rx_error)
              frame_error <= 1'b1;
          end else begin
            state          <= ENDING;
            marker_ending  <= !frame_error && !(fifo_valid && fifo_full) && crc == CRC_RESIDUE;
          end

        ENDING: begin
          state          <= IDLE;
          marker_pending <= 1'b1;
          marker_good    <= marker_ending;
        end

        DISCARD:
          if (!rx_valid)
            state <= IDLE;

        default: state <= IDLE;
      endcase
    end
  end

endmodule
