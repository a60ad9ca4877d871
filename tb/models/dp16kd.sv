// ============================================================================
// dp16kd.sv
// ECP5 DP16KD block RAM, simulation model
// ============================================================================

// The model covers what the FPGA cell library and yosys memory mapping use:
// NOREG output, any write mode, both ports of one block at the same width,
// byte enables on address bits 1:0 (18 bits) or 3:0 (36 bits, port A writes
// and port B reads), clock inversion, and INITVAL contents at 9 bits and up.
// Any other setting stops the simulation. Synthesis reads this file with
// DP16KD blackboxed, so only its parameters and pins are used there.
module DP16KD #(
  parameter int    DATA_WIDTH_A        = 18,
  parameter int    DATA_WIDTH_B        = 18,
  parameter string REGMODE_A           = "NOREG",
  parameter string REGMODE_B           = "NOREG",
  parameter string RESETMODE           = "SYNC",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  parameter string CSDECODE_A          = "0b000",
  parameter string CSDECODE_B          = "0b000",
  parameter string WRITEMODE_A         = "NORMAL",
  parameter string WRITEMODE_B         = "NORMAL",
  parameter string GSR                 = "DISABLED",
  parameter string CLKAMUX             = "CLKA",
  parameter string CLKBMUX             = "CLKB",
  parameter int    WID                 = 0,
  parameter string INIT_DATA           = "STATIC",
  parameter logic [319:0] INITVAL_00 = 320'h0,
  parameter logic [319:0] INITVAL_01 = 320'h0,
  parameter logic [319:0] INITVAL_02 = 320'h0,
  parameter logic [319:0] INITVAL_03 = 320'h0,
  parameter logic [319:0] INITVAL_04 = 320'h0,
  parameter logic [319:0] INITVAL_05 = 320'h0,
  parameter logic [319:0] INITVAL_06 = 320'h0,
  parameter logic [319:0] INITVAL_07 = 320'h0,
  parameter logic [319:0] INITVAL_08 = 320'h0,
  parameter logic [319:0] INITVAL_09 = 320'h0,
  parameter logic [319:0] INITVAL_0A = 320'h0,
  parameter logic [319:0] INITVAL_0B = 320'h0,
  parameter logic [319:0] INITVAL_0C = 320'h0,
  parameter logic [319:0] INITVAL_0D = 320'h0,
  parameter logic [319:0] INITVAL_0E = 320'h0,
  parameter logic [319:0] INITVAL_0F = 320'h0,
  parameter logic [319:0] INITVAL_10 = 320'h0,
  parameter logic [319:0] INITVAL_11 = 320'h0,
  parameter logic [319:0] INITVAL_12 = 320'h0,
  parameter logic [319:0] INITVAL_13 = 320'h0,
  parameter logic [319:0] INITVAL_14 = 320'h0,
  parameter logic [319:0] INITVAL_15 = 320'h0,
  parameter logic [319:0] INITVAL_16 = 320'h0,
  parameter logic [319:0] INITVAL_17 = 320'h0,
  parameter logic [319:0] INITVAL_18 = 320'h0,
  parameter logic [319:0] INITVAL_19 = 320'h0,
  parameter logic [319:0] INITVAL_1A = 320'h0,
  parameter logic [319:0] INITVAL_1B = 320'h0,
  parameter logic [319:0] INITVAL_1C = 320'h0,
  parameter logic [319:0] INITVAL_1D = 320'h0,
  parameter logic [319:0] INITVAL_1E = 320'h0,
  parameter logic [319:0] INITVAL_1F = 320'h0,
  parameter logic [319:0] INITVAL_20 = 320'h0,
  parameter logic [319:0] INITVAL_21 = 320'h0,
  parameter logic [319:0] INITVAL_22 = 320'h0,
  parameter logic [319:0] INITVAL_23 = 320'h0,
  parameter logic [319:0] INITVAL_24 = 320'h0,
  parameter logic [319:0] INITVAL_25 = 320'h0,
  parameter logic [319:0] INITVAL_26 = 320'h0,
  parameter logic [319:0] INITVAL_27 = 320'h0,
  parameter logic [319:0] INITVAL_28 = 320'h0,
  parameter logic [319:0] INITVAL_29 = 320'h0,
  parameter logic [319:0] INITVAL_2A = 320'h0,
  parameter logic [319:0] INITVAL_2B = 320'h0,
  parameter logic [319:0] INITVAL_2C = 320'h0,
  parameter logic [319:0] INITVAL_2D = 320'h0,
  parameter logic [319:0] INITVAL_2E = 320'h0,
  parameter logic [319:0] INITVAL_2F = 320'h0,
  parameter logic [319:0] INITVAL_30 = 320'h0,
  parameter logic [319:0] INITVAL_31 = 320'h0,
  parameter logic [319:0] INITVAL_32 = 320'h0,
  parameter logic [319:0] INITVAL_33 = 320'h0,
  parameter logic [319:0] INITVAL_34 = 320'h0,
  parameter logic [319:0] INITVAL_35 = 320'h0,
  parameter logic [319:0] INITVAL_36 = 320'h0,
  parameter logic [319:0] INITVAL_37 = 320'h0,
  parameter logic [319:0] INITVAL_38 = 320'h0,
  parameter logic [319:0] INITVAL_39 = 320'h0,
  parameter logic [319:0] INITVAL_3A = 320'h0,
  parameter logic [319:0] INITVAL_3B = 320'h0,
  parameter logic [319:0] INITVAL_3C = 320'h0,
  parameter logic [319:0] INITVAL_3D = 320'h0,
  parameter logic [319:0] INITVAL_3E = 320'h0,
  parameter logic [319:0] INITVAL_3F = 320'h0
) (
  input  logic DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  logic ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  logic CEA, OCEA, CLKA, WEA, RSTA,
  input  logic CSA2, CSA1, CSA0,
  output logic DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  logic DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  logic ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  logic CEB, OCEB, CLKB, WEB, RSTB,
  input  logic CSB2, CSB1, CSB0,
  output logic DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  logic memory [18432];

  logic [17:0] data_in_a, data_in_b, data_out_a, data_out_b;
  logic [13:0] address_a, address_b;

  assign data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  assign data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  assign address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  assign address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

  // Clock select
  logic clock_a, clock_b;
  assign clock_a = (CLKAMUX == "INV") ? ~CLKA : CLKA;
  assign clock_b = (CLKBMUX == "INV") ? ~CLKB : CLKB;

  // Icarus fails on comparing a string parameter with a literal of another
  // length, so the write modes are decoded once at run time.
  bit read_first_a, read_first_b, write_through_a, write_through_b;

  function automatic bit same_text(input string left, input string right);
    return left == right;
  endfunction

  function automatic bit known_write_mode(input string mode);
    return mode == "NORMAL" || mode == "WRITETHROUGH" || mode == "READBEFOREWRITE";
  endfunction

  // Supported settings and contents
  initial begin
    logic [64*320-1:0] contents;
    contents = {
      INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
      INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
      INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
      INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
      INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
      INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
      INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
      INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
    };

    if (DATA_WIDTH_A != DATA_WIDTH_B)
      $fatal(1, "DP16KD model: mixed port widths %0d and %0d", DATA_WIDTH_A, DATA_WIDTH_B);
    if (DATA_WIDTH_A != 1 && DATA_WIDTH_A != 2 && DATA_WIDTH_A != 4 &&
        DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18 && DATA_WIDTH_A != 36)
      $fatal(1, "DP16KD model: width %0d", DATA_WIDTH_A);
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "DP16KD model: only NOREG");
    if (!known_write_mode(WRITEMODE_A) || !known_write_mode(WRITEMODE_B))
      $fatal(1, "DP16KD model: write mode %s / %s", WRITEMODE_A, WRITEMODE_B);
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD model: only CSDECODE 0b000");
    if ((CLKAMUX != "CLKA" && CLKAMUX != "INV") || (CLKBMUX != "CLKB" && CLKBMUX != "INV"))
      $fatal(1, "DP16KD model: clock select %s / %s", CLKAMUX, CLKBMUX);
    if (INIT_DATA != "STATIC")
      $fatal(1, "DP16KD model: only STATIC INIT_DATA");
    if (DATA_WIDTH_A < 9 && |contents)
      $fatal(1, "DP16KD model: INITVAL at width %0d", DATA_WIDTH_A);

    // INITVAL_nn holds 16 entries of 18 bits, each in 20 bits
    for (int entry = 0; entry < 1024; entry++)
      for (int bit_index = 0; bit_index < 18; bit_index++)
        memory[entry * 18 + bit_index] = contents[entry * 20 + bit_index];
    data_out_a = '0;
    data_out_b = '0;
    read_first_a    = same_text(WRITEMODE_A, "READBEFOREWRITE");
    read_first_b    = same_text(WRITEMODE_B, "READBEFOREWRITE");
    write_through_a = same_text(WRITEMODE_A, "WRITETHROUGH");
    write_through_b = same_text(WRITEMODE_B, "WRITETHROUGH");
  end

  // Word address by width
  function automatic int word_address(input logic [13:0] address);
    case (DATA_WIDTH_A)
      1:       return address;
      2:       return address[13:1];
      4:       return address[13:2];
      9:       return address[13:3];
      18:      return address[13:4];
      default: return address[13:5];
    endcase
  endfunction

  // Byte enables
  function automatic logic [3:0] byte_enable(input logic [13:0] address);
    case (DATA_WIDTH_A)
      18:      return {2'b00, address[1:0]};
      36:      return address[3:0];
      default: return 4'b1111;
    endcase
  endfunction

  function automatic logic [35:0] read_word(input int word);
    logic [35:0] value = '0;
    for (int bit_index = 0; bit_index < DATA_WIDTH_A; bit_index++)
      value[bit_index] = memory[word * DATA_WIDTH_A + bit_index];
    return value;
  endfunction

  task automatic write_word(input int word, input logic [35:0] value, input logic [3:0] enables);
    for (int bit_index = 0; bit_index < DATA_WIDTH_A; bit_index++)
      if (DATA_WIDTH_A < 18 || enables[bit_index / 9])
        memory[word * DATA_WIDTH_A + bit_index] = value[bit_index];
  endtask

  logic select_a, select_b;
  assign select_a = {CSA2, CSA1, CSA0} == 3'b000;
  assign select_b = {CSB2, CSB1, CSB0} == 3'b000;

  // Port A, the write side in 36-bit mode
  always @(posedge clock_a) begin
    if (CEA && select_a) begin
      if (DATA_WIDTH_A == 36) begin
        if (WEA)
          write_word(word_address(address_a), {data_in_b, data_in_a}, byte_enable(address_a));
      end else if (WEA) begin
        if (read_first_a)
          data_out_a <= read_word(word_address(address_a));
        write_word(word_address(address_a), {18'b0, data_in_a}, byte_enable(address_a));
        if (write_through_a)
          data_out_a <= read_word(word_address(address_a));
      end else begin
        data_out_a <= read_word(word_address(address_a));
      end
    end
    if (RSTA)
      $fatal(1, "DP16KD model: RSTA is not modelled");
  end

  // Port B, the read side in 36-bit mode
  always @(posedge clock_b) begin
    if (CEB && select_b) begin
      if (DATA_WIDTH_B == 36) begin
        {data_out_b, data_out_a} <= read_word(word_address(address_b));
      end else if (WEB) begin
        if (read_first_b)
          data_out_b <= read_word(word_address(address_b));
        write_word(word_address(address_b), {18'b0, data_in_b}, byte_enable(address_b));
        if (write_through_b)
          data_out_b <= read_word(word_address(address_b));
      end else begin
        data_out_b <= read_word(word_address(address_b));
      end
    end
    if (RSTB)
      $fatal(1, "DP16KD model: RSTB is not modelled");
  end

endmodule
