// ============================================================================
// rgmii_tx.sv
// RGMII transmit framing, padding and FCS
// ============================================================================

// The frame source must present a byte in every cycle of frame_ready once
// the frame has started, because the line cannot be held.
module rgmii_tx (
  input  logic       clk_sys,
  input  logic       rst_sys_n,

  input  logic       frame_valid,
  input  logic [7:0] frame_data,
  input  logic       frame_last,
  output logic       frame_ready,

  output logic [7:0] tx_data,
  output logic       tx_enable
);

  import hif_pkg::*;

  localparam int MIN_DATA = 60;
  localparam int GAP      = 12;

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP_WAIT} state_t;

  state_t      state;
  logic [3:0]  count;
  logic [6:0]  length;
  logic [31:0] crc, crc_next;
  logic        crc_enable;

  // The CRC takes each byte from tx_data a cycle after it is chosen, so the
  // source multiplexer and the CRC are not in one cycle
  assign crc_next    = crc32_byte(crc, tx_data);
  assign frame_ready = state == DATA;

  always_ff @(posedge clk_sys or negedge rst_sys_n) begin
    if (!rst_sys_n) begin
      state      <= IDLE;
      count      <= '0;
      length     <= '0;
      crc        <= '1;
      crc_enable <= 1'b0;
      tx_data    <= '0;
      tx_enable  <= 1'b0;
    end else begin
      if (crc_enable)
        crc <= crc_next;
      crc_enable <= 1'b0;

      case (state)
        IDLE: begin
          tx_enable <= 1'b0;
          tx_data   <= '0;
          if (frame_valid) begin
            state <= PREAMBLE;
            count <= '0;
          end
        end

        PREAMBLE: begin
          tx_enable <= 1'b1;
          tx_data   <= count == 4'd7 ? 8'hD5 : 8'h55;
          count     <= count + 1'b1;
          crc       <= '1;
          length    <= '0;
          if (count == 4'd7)
            state <= DATA;
        end

        DATA: begin
          tx_data    <= frame_data;
          crc_enable <= 1'b1;
          if (length != 7'(MIN_DATA))
            length <= length + 1'b1;
          if (frame_last) begin
            count <= '0;
            state <= state_t'((length >= 7'(MIN_DATA - 1)) ? FCS : PAD);
          end
        end

        PAD: begin
          tx_data    <= 8'h00;
          crc_enable <= 1'b1;
          length     <= length + 1'b1;
          if (length == 7'(MIN_DATA - 1))
            state <= FCS;
        end

        // The first FCS byte meets the last data byte still in the CRC
        FCS: begin
          tx_data <= count == 4'd0 ? ~crc_next[7:0] : ~crc[8*count[1:0] +: 8];
          count   <= count + 1'b1;
          if (count == 4'd3) begin
            state <= GAP_WAIT;
            count <= '0;
          end
        end

        // The IDLE cycle is the last gap byte
        GAP_WAIT: begin
          tx_enable <= 1'b0;
          tx_data   <= '0;
          count     <= count + 1'b1;
          if (count == 4'(GAP - 2))
            state <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
