// DP16KD simulation stand-in

module DP16KD (
  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input CEA, OCEA, CLKA, WEA, RSTA,
  input CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input CEB, OCEB, CLKB, WEB, RSTB,
  input CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter INITVAL_00 = 320'h0;
  parameter INITVAL_01 = 320'h0;
  parameter INITVAL_02 = 320'h0;
  parameter INITVAL_03 = 320'h0;
  parameter INITVAL_04 = 320'h0;
  parameter INITVAL_05 = 320'h0;
  parameter INITVAL_06 = 320'h0;
  parameter INITVAL_07 = 320'h0;
  parameter INITVAL_08 = 320'h0;
  parameter INITVAL_09 = 320'h0;
  parameter INITVAL_0A = 320'h0;
  parameter INITVAL_0B = 320'h0;
  parameter INITVAL_0C = 320'h0;
  parameter INITVAL_0D = 320'h0;
  parameter INITVAL_0E = 320'h0;
  parameter INITVAL_0F = 320'h0;
  parameter INITVAL_10 = 320'h0;
  parameter INITVAL_11 = 320'h0;
  parameter INITVAL_12 = 320'h0;
  parameter INITVAL_13 = 320'h0;
  parameter INITVAL_14 = 320'h0;
  parameter INITVAL_15 = 320'h0;
  parameter INITVAL_16 = 320'h0;
  parameter INITVAL_17 = 320'h0;
  parameter INITVAL_18 = 320'h0;
  parameter INITVAL_19 = 320'h0;
  parameter INITVAL_1A = 320'h0;
  parameter INITVAL_1B = 320'h0;
  parameter INITVAL_1C = 320'h0;
  parameter INITVAL_1D = 320'h0;
  parameter INITVAL_1E = 320'h0;
  parameter INITVAL_1F = 320'h0;
  parameter INITVAL_20 = 320'h0;
  parameter INITVAL_21 = 320'h0;
  parameter INITVAL_22 = 320'h0;
  parameter INITVAL_23 = 320'h0;
  parameter INITVAL_24 = 320'h0;
  parameter INITVAL_25 = 320'h0;
  parameter INITVAL_26 = 320'h0;
  parameter INITVAL_27 = 320'h0;
  parameter INITVAL_28 = 320'h0;
  parameter INITVAL_29 = 320'h0;
  parameter INITVAL_2A = 320'h0;
  parameter INITVAL_2B = 320'h0;
  parameter INITVAL_2C = 320'h0;
  parameter INITVAL_2D = 320'h0;
  parameter INITVAL_2E = 320'h0;
  parameter INITVAL_2F = 320'h0;
  parameter INITVAL_30 = 320'h0;
  parameter INITVAL_31 = 320'h0;
  parameter INITVAL_32 = 320'h0;
  parameter INITVAL_33 = 320'h0;
  parameter INITVAL_34 = 320'h0;
  parameter INITVAL_35 = 320'h0;
  parameter INITVAL_36 = 320'h0;
  parameter INITVAL_37 = 320'h0;
  parameter INITVAL_38 = 320'h0;
  parameter INITVAL_39 = 320'h0;
  parameter INITVAL_3A = 320'h0;
  parameter INITVAL_3B = 320'h0;
  parameter INITVAL_3C = 320'h0;
  parameter INITVAL_3D = 320'h0;
  parameter INITVAL_3E = 320'h0;
  parameter INITVAL_3F = 320'h0;

  // Stop the build on what the model leaves out
  //
  // Yosys ships DP16KD as a black box only. This model covers what its ECP5
  // block RAM map emits for this design: 9 or 18 bits a port, or a 36-bit
  // block written on port A and read on port B, NOREG outputs and zero
  // initial contents.
  localparam WIDE = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;
  localparam [20479:0] INITIAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00
  };
  if (WIDE && (DATA_WIDTH_A != 36 || DATA_WIDTH_B != 36))
    $fatal(1, "DP16KD model: 36 bits on one port only");
  if (!WIDE && (DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18 || DATA_WIDTH_B != 9 && DATA_WIDTH_B != 18))
    $fatal(1, "DP16KD model: widths %0d and %0d not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
  if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
    $fatal(1, "DP16KD model: output registers not modelled");
  if (INITIAL != 0)
    $fatal(1, "DP16KD model: initial contents not modelled");

  // Gather the pins
  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  reg  [17:0] read_a = 18'd0;
  reg  [17:0] read_b = 18'd0;
  reg  [17:0] read_low = 18'd0;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? read_low : read_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = read_b;

  // Decode clocks, selects and resets
  wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire enable_a = CEA && {CSA2, CSA1, CSA0} == {CSDECODE_A[23:16] == "1", CSDECODE_A[15:8] == "1", CSDECODE_A[7:0] == "1"};
  wire enable_b = CEB && {CSB2, CSB1, CSB0} == {CSDECODE_B[23:16] == "1", CSDECODE_B[15:8] == "1", CSDECODE_B[7:0] == "1"};
  wire async_reset_a = RESETMODE == "ASYNC" && RSTA;
  wire async_reset_b = RESETMODE == "ASYNC" && RSTB;

  // Rows of 18 bits, a 36-bit word in rows 2n and 2n+1
  reg [17:0] memory [0:1023];
  integer row;
  initial for (row = 0; row < 1024; row = row + 1) memory[row] = 18'd0;

  // Replace the enabled 9-bit bytes of word with data
  function [17:0] merge(input [17:0] word, input [17:0] data, input [1:0] bytes);
    merge = {bytes[1] ? data[17:9] : word[17:9], bytes[0] ? data[8:0] : word[8:0]};
  endfunction

  // Move the addressed byte of a 9-bit port to bits 8:0
  function [17:0] narrow(input [17:0] word, input integer width, input high);
    narrow = width == 9 ? {9'd0, high ? word[17:9] : word[8:0]} : word;
  endfunction

  // Port A: a true port, or the write port of a 36-bit block
  wire [9:0]  row_a = WIDE ? {ada[13:5], 1'b0} : ada[13:4];
  wire [1:0]  bytes_a = DATA_WIDTH_A == 9 ? {ada[3], !ada[3]} : ada[1:0];
  wire [17:0] data_a = DATA_WIDTH_A == 9 ? {dia[8:0], dia[8:0]} : dia;
  wire [17:0] old_a = memory[row_a];
  wire [17:0] new_a = merge(old_a, data_a, bytes_a);

  always @(posedge clock_a) begin
    if (enable_a && WEA && WIDE) begin
      memory[row_a]     <= merge(memory[row_a], dia, ada[1:0]);
      memory[row_a + 1] <= merge(memory[row_a + 1], dib, ada[3:2]);
    end else if (enable_a && WEA) begin
      memory[row_a] <= new_a;
    end
  end

  always @(posedge clock_a or posedge async_reset_a) begin
    if (async_reset_a || RSTA)
      read_a <= 18'd0;
    else if (enable_a && !WIDE && (!WEA || WRITEMODE_A == "READBEFOREWRITE"))
      read_a <= narrow(old_a, DATA_WIDTH_A, ada[3]);
    else if (enable_a && !WIDE && WRITEMODE_A == "WRITETHROUGH")
      read_a <= narrow(new_a, DATA_WIDTH_A, ada[3]);
  end

  // Port B: a true port, or the read port of a 36-bit block
  //
  // A read of the address that port A writes at the same edge returns the
  // old word. The block RAM leaves it undefined, and the RTL wrappers give X.
  wire [9:0]  row_b = WIDE ? {adb[13:5], 1'b0} : adb[13:4];
  wire [1:0]  bytes_b = DATA_WIDTH_B == 9 ? {adb[3], !adb[3]} : adb[1:0];
  wire [17:0] data_b = DATA_WIDTH_B == 9 ? {dib[8:0], dib[8:0]} : dib;
  wire [17:0] old_b = memory[row_b];
  wire [17:0] new_b = merge(old_b, data_b, bytes_b);

  always @(posedge clock_b) begin
    if (enable_b && WEB && !WIDE) memory[row_b] <= new_b;
  end

  always @(posedge clock_b or posedge async_reset_b) begin
    if (async_reset_b || RSTB) begin
      read_b <= 18'd0;
      read_low <= 18'd0;
    end else if (enable_b && WIDE) begin
      read_low <= old_b;
      read_b <= memory[row_b + 1];
    end else if (enable_b && (!WEB || WRITEMODE_B == "READBEFOREWRITE")) begin
      read_b <= narrow(old_b, DATA_WIDTH_B, adb[3]);
    end else if (enable_b && WRITEMODE_B == "WRITETHROUGH") begin
      read_b <= narrow(new_b, DATA_WIDTH_B, adb[3]);
    end
  end

endmodule
