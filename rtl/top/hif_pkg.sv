// ============================================================================
// hif_pkg.sv
// Host interface constants and Ethernet CRC
// ============================================================================

package hif_pkg;

  // Frame format
  localparam logic [15:0] ETHERTYPE       = 16'h88B5;
  localparam int          RESULT_PAYLOAD  = 1484;
  localparam int          RECORD_RESERVE  = 4144;

  // Frame types
  localparam logic [7:0] TYPE_JOB_CHUNK    = 8'h01;
  localparam logic [7:0] TYPE_REG_READ     = 8'h02;
  localparam logic [7:0] TYPE_REG_WRITE    = 8'h03;
  localparam logic [7:0] TYPE_ACK          = 8'h04;
  localparam logic [7:0] TYPE_TRACE_READ   = 8'h05;
  localparam logic [7:0] TYPE_RESULT_DATA  = 8'h81;
  localparam logic [7:0] TYPE_REG_RESPONSE = 8'h82;
  localparam logic [7:0] TYPE_STATUS       = 8'h83;
  localparam logic [7:0] TYPE_TRACE_DATA   = 8'h84;

  // Register response status
  localparam logic [1:0] STATUS_OK           = 2'd0;
  localparam logic [1:0] STATUS_DOMAIN_RESET = 2'd1;
  localparam logic [1:0] STATUS_BAD_ADDRESS  = 2'd2;

  // Sys register addresses
  localparam logic [15:0] REG_SYS_ID             = 16'h0000;
  localparam logic [15:0] REG_SYS_CONTROL        = 16'h0001;
  localparam logic [15:0] REG_SYS_STATUS         = 16'h0002;
  localparam logic [15:0] REG_SYS_MAC_HIGH       = 16'h0003;
  localparam logic [15:0] REG_SYS_MAC_LOW        = 16'h0004;
  localparam logic [15:0] REG_SYS_REPLAY_TIMEOUT = 16'h0005;
  localparam logic [15:0] REG_RING_WRITE         = 16'h0006;
  localparam logic [15:0] REG_RING_ACK           = 16'h0007;
  localparam logic [15:0] REG_RING_SEND          = 16'h0008;
  localparam logic [15:0] REG_JOB_SEQUENCE       = 16'h0009;
  localparam logic [15:0] REG_DROPPED_FRAMES     = 16'h000A;
  localparam logic [15:0] REG_DUPLICATE_CHUNKS   = 16'h000B;
  localparam logic [15:0] REG_DROPPED_CHUNKS     = 16'h000C;
  localparam logic [15:0] REG_TRACE_ADDRESS      = 16'h000D;
  localparam logic [15:0] REG_TRACE_DATA         = 16'h000E;
  localparam logic [15:0] REG_TRACE_WRITE        = 16'h000F;
  localparam logic [15:0] REG_RX_CLOCK_LOSSES    = 16'h0010;
  localparam logic [15:0] REG_BUILD_ID_LOW       = 16'h0011;
  localparam logic [15:0] REG_BUILD_ID_HIGH      = 16'h0012;
  localparam logic [15:0] REG_SYS_RUN            = 16'h0013;

  localparam logic [31:0] SYS_ID_VALUE    = 32'h5456_0100;
  localparam logic [47:0] SYS_MAC_DEFAULT = 48'h02_54_56_00_00_01;
  localparam logic [31:0] REPLAY_DEFAULT  = 32'd125_000;

  // Reflected CRC-32, one byte
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      value = (value >> 1) ^ ((value[0] ^ data[bit_index]) ? 32'hEDB8_8320 : 32'h0);
    return value;
  endfunction

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;

endpackage
