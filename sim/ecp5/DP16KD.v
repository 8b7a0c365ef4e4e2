// Behavioural model of the ECP5 DP16KD block RAM in the modes that Yosys maps to, for simulation only.
`timescale 1ns / 1ps
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0,
  parameter WID = 0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2,
  input  DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2,
  output DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2,
  input  DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
  output DOB1, DOB0
);

  // The array is the 1,024 rows of 18 bits that INITVAL fills, and a word of width w at address a holds bits
  // a*w to a*w+w-1. That is the device layout for widths 9, 18 and 36. Widths 1, 2 and 4 leave out the ninth
  // bits on the device, so only a memory that uses one of them on both ports is modelled right.
  // Output registers (OUTREG), chip select decoding other than 0b000 and the global reset are not modelled.
  localparam BITS = 18432;

  reg [BITS-1:0] array;

  integer row, slice;
  reg [319:0] initval;

  initial begin
    for (slice = 0; slice < 64; slice = slice + 1) begin
      case (slice)
        0: initval = INITVAL_00;
        1: initval = INITVAL_01;
        2: initval = INITVAL_02;
        3: initval = INITVAL_03;
        4: initval = INITVAL_04;
        5: initval = INITVAL_05;
        6: initval = INITVAL_06;
        7: initval = INITVAL_07;
        8: initval = INITVAL_08;
        9: initval = INITVAL_09;
        10: initval = INITVAL_0A;
        11: initval = INITVAL_0B;
        12: initval = INITVAL_0C;
        13: initval = INITVAL_0D;
        14: initval = INITVAL_0E;
        15: initval = INITVAL_0F;
        16: initval = INITVAL_10;
        17: initval = INITVAL_11;
        18: initval = INITVAL_12;
        19: initval = INITVAL_13;
        20: initval = INITVAL_14;
        21: initval = INITVAL_15;
        22: initval = INITVAL_16;
        23: initval = INITVAL_17;
        24: initval = INITVAL_18;
        25: initval = INITVAL_19;
        26: initval = INITVAL_1A;
        27: initval = INITVAL_1B;
        28: initval = INITVAL_1C;
        29: initval = INITVAL_1D;
        30: initval = INITVAL_1E;
        31: initval = INITVAL_1F;
        32: initval = INITVAL_20;
        33: initval = INITVAL_21;
        34: initval = INITVAL_22;
        35: initval = INITVAL_23;
        36: initval = INITVAL_24;
        37: initval = INITVAL_25;
        38: initval = INITVAL_26;
        39: initval = INITVAL_27;
        40: initval = INITVAL_28;
        41: initval = INITVAL_29;
        42: initval = INITVAL_2A;
        43: initval = INITVAL_2B;
        44: initval = INITVAL_2C;
        45: initval = INITVAL_2D;
        46: initval = INITVAL_2E;
        47: initval = INITVAL_2F;
        48: initval = INITVAL_30;
        49: initval = INITVAL_31;
        50: initval = INITVAL_32;
        51: initval = INITVAL_33;
        52: initval = INITVAL_34;
        53: initval = INITVAL_35;
        54: initval = INITVAL_36;
        55: initval = INITVAL_37;
        56: initval = INITVAL_38;
        57: initval = INITVAL_39;
        58: initval = INITVAL_3A;
        59: initval = INITVAL_3B;
        60: initval = INITVAL_3C;
        61: initval = INITVAL_3D;
        62: initval = INITVAL_3E;
        63: initval = INITVAL_3F;
        default: initval = 320'h0;
      endcase
      for (row = 0; row < 16; row = row + 1)
        array[(slice * 16 + row) * 18 +: 18] = initval[row * 20 +: 18];
    end
  end

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
                     DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
                     DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  wire clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;

  reg [17:0] doa = 18'h0;                  // port A read
  reg [17:0] dob = 18'h0;                  // port B read
  reg [35:0] wide = 36'h0;                 // port B read of width 36

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2,
          DOA1, DOA0} = DATA_WIDTH_B == 36 ? wide[17:0] : doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2,
          DOB1, DOB0} = DATA_WIDTH_B == 36 ? wide[35:18] : dob;

  // WORD ADDRESSES
  // Width 18 takes its two byte enables on AD1 and AD0. Width 36 is the pseudo dual-port mode: port A writes
  // {DIB, DIA} with four byte enables on ADA3 to ADA0, and port B reads {DOB, DOA}.
  function integer word_address(input integer width, input [13:0] address);
    case (width)
      36: word_address = address[13:5];
      18: word_address = address[13:4];
      9:  word_address = address[13:3];
      4:  word_address = address[13:2];
      2:  word_address = address[13:1];
      default: word_address = address;
    endcase
  endfunction

  integer base_a, base_b, lane;

  // PORT A
  always @(posedge clock_a) begin
    base_a = word_address(DATA_WIDTH_A, ada) * DATA_WIDTH_A;
    if (DATA_WIDTH_A == 36) begin
      if (CEA)
        for (lane = 0; lane < 4; lane = lane + 1)
          if (ada[lane]) array[base_a + 9 * lane +: 9] <= lane < 2 ? dia[9 * lane +: 9] : dib[9 * (lane - 2) +: 9];
    end else if (CEA) begin
      if (WEA) begin
        if (DATA_WIDTH_A == 18) begin
          if (ada[0]) array[base_a +: 9] <= dia[8:0];
          if (ada[1]) array[base_a + 9 +: 9] <= dia[17:9];
        end else begin
          for (lane = 0; lane < DATA_WIDTH_A; lane = lane + 1) array[base_a + lane] <= dia[lane];
        end
      end
      if (!WEA || WRITEMODE_A == "READBEFOREWRITE") begin
        for (lane = 0; lane < 18; lane = lane + 1)
          if (lane < DATA_WIDTH_A) doa[lane] <= array[base_a + lane];
      end else if (WRITEMODE_A == "WRITETHROUGH") begin
        for (lane = 0; lane < 18; lane = lane + 1)
          if (lane < DATA_WIDTH_A) doa[lane] <= dia[lane];
      end
    end
    if (RSTA) doa <= 18'h0;
  end

  // PORT B
  always @(posedge clock_b) begin
    base_b = word_address(DATA_WIDTH_B, adb) * DATA_WIDTH_B;
    if (DATA_WIDTH_B == 36) begin
      if (CEB) wide <= array[base_b +: 36];
      if (RSTB) wide <= 36'h0;
    end else begin
      if (CEB) begin
        if (WEB) begin
          if (DATA_WIDTH_B == 18) begin
            if (adb[0]) array[base_b +: 9] <= dib[8:0];
            if (adb[1]) array[base_b + 9 +: 9] <= dib[17:9];
          end else begin
            for (lane = 0; lane < DATA_WIDTH_B; lane = lane + 1) array[base_b + lane] <= dib[lane];
          end
        end
        if (!WEB || WRITEMODE_B == "READBEFOREWRITE") begin
          for (lane = 0; lane < 18; lane = lane + 1)
            if (lane < DATA_WIDTH_B) dob[lane] <= array[base_b + lane];
        end else if (WRITEMODE_B == "WRITETHROUGH") begin
          for (lane = 0; lane < 18; lane = lane + 1)
            if (lane < DATA_WIDTH_B) dob[lane] <= dib[lane];
        end
      end
      if (RSTB) dob <= 18'h0;
    end
  end

  // ASYNCHRONOUS OUTPUT RESET
  // A clock edge while the reset is high also clears the output, so only the rising edge needs its own process.
  generate
    if (RESETMODE == "ASYNC") begin : g_async_reset
      always @(posedge RSTA) doa <= 18'h0;
      always @(posedge RSTB) begin
        dob <= 18'h0;
        wide <= 36'h0;
      end
    end
  endgenerate

endmodule
