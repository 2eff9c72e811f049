`timescale 1ps/1ps
// Yosys ships DP16KD as a black box. This model covers the modes that the
// block RAM map and word_ram write (both ports of one width, or 36 bits
// written on port A and read on port B, NOREG, or OUTREG on both ports of the
// 36-bit mode, no chip select decode, no initial contents), and any other
// setting stops the run. The output register of the 36-bit mode is taken on
// CLKB with OCEB and RSTB for all 36 bits.
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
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
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0, INITVAL_04 = 320'h0, INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0, INITVAL_07 = 320'h0, INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0, INITVAL_10 = 320'h0, INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0, INITVAL_13 = 320'h0, INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0, INITVAL_1C = 320'h0, INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0, INITVAL_1F = 320'h0, INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0, INITVAL_28 = 320'h0, INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0, INITVAL_2B = 320'h0, INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0, INITVAL_34 = 320'h0, INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0, INITVAL_37 = 320'h0, INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5,
  input  DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
  output DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5,
  input  DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
  output DOB4, DOB3, DOB2, DOB1, DOB0
);
  localparam integer WIDTH = DATA_WIDTH_A;
  localparam integer WIDE = WIDTH == 36;
  // 9-bit bytes for 9 and wider, the parity bits unused below 9
  localparam integer DEPTH = WIDTH >= 9 ? 18432 / WIDTH : 16384 / WIDTH;
  localparam integer LOW = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 :
                           WIDTH == 4 ? 2 : WIDTH == 2 ? 1 : 0;
  localparam integer BYTES = WIDTH >= 18 ? WIDTH / 9 : 1;

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7,
                     DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7,
                     DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2,
                     ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2,
                     ADB1, ADB0};

  reg [WIDTH-1:0] memory [0:DEPTH-1];
  reg [17:0] doa, dob;
  reg [17:0] doa_held, dob_held;
  localparam integer HELD = REGMODE_B == "OUTREG";
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
          DOA4, DOA3, DOA2, DOA1, DOA0} = HELD ? doa_held : doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
          DOB4, DOB3, DOB2, DOB1, DOB0} = HELD ? dob_held : dob;

  localparam [20479:0] INIT = {INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B,
                                INITVAL_3A, INITVAL_39, INITVAL_38, INITVAL_37, INITVAL_36,
                                INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31,
                                INITVAL_30, INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C,
                                INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28, INITVAL_27,
                                INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22,
                                INITVAL_21, INITVAL_20, INITVAL_1F, INITVAL_1E, INITVAL_1D,
                                INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
                                INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13,
                                INITVAL_12, INITVAL_11, INITVAL_10, INITVAL_0F, INITVAL_0E,
                                INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09,
                                INITVAL_08, INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04,
                                INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  integer index;
  initial begin
    if (DATA_WIDTH_B != DATA_WIDTH_A || REGMODE_A != REGMODE_B
        || !(REGMODE_A == "NOREG" || REGMODE_A == "OUTREG" && WIDE)
        || CSDECODE_A != "0b000" || CSDECODE_B != "0b000" || CLKAMUX != "CLKA"
        || CLKBMUX != "CLKB"
        || !(WIDTH == 1 || WIDTH == 2 || WIDTH == 4 || WIDTH == 9 || WIDTH == 18 || WIDTH == 36))
      $fatal(1, "DP16KD %m: setting outside the netlist model");
    for (index = 0; index < DEPTH; index = index + 1)
      memory[index] = {WIDTH{1'b0}};
    doa = 18'd0;
    dob = 18'd0;
    doa_held = 18'd0;
    dob_held = 18'd0;
    // the flow writes no initial contents, so their layout is left out
    if (INIT != 20480'd0)
      $fatal(1, "DP16KD %m: initial contents are outside the netlist model");
  end

  wire [13:0] address_a = ada >> LOW;
  wire [13:0] address_b = adb >> LOW;

  // byte enables take the low address bits of a writing port at 18 and 36 bits
  function [WIDTH-1:0] merged(input [WIDTH-1:0] old, input [WIDTH-1:0] data, input [3:0] enables);
    integer b;
    begin
      merged = old;
      if (WIDTH >= 18) begin
        for (b = 0; b < BYTES; b = b + 1)
          if (enables[b])
            merged[b * 9 +: 9] = data[b * 9 +: 9];
      end else
        merged = data;
    end
  endfunction

  generate
    if (WIDE) begin : wide
      always @(posedge CLKA)
        if (CEA && WEA)
          memory[address_a] <= merged(memory[address_a], {dib, dia}, ada[3:0]);

      if (RESETMODE == "ASYNC") begin : reset_async
        always @(posedge CLKB or posedge RSTB)
          if (RSTB) {dob, doa} <= 36'd0;
          else if (CEB) {dob, doa} <= memory[address_b];
        always @(posedge CLKB or posedge RSTB)
          if (RSTB) {dob_held, doa_held} <= 36'd0;
          else if (OCEB) {dob_held, doa_held} <= {dob, doa};
      end else begin : reset_sync
        always @(posedge CLKB)
          if (RSTB) {dob, doa} <= 36'd0;
          else if (CEB) {dob, doa} <= memory[address_b];
        always @(posedge CLKB)
          if (RSTB) {dob_held, doa_held} <= 36'd0;
          else if (OCEB) {dob_held, doa_held} <= {dob, doa};
      end
    end else begin : true_dual
      wire [WIDTH-1:0] write_a = merged(memory[address_a], dia[WIDTH-1:0], {2'b00, ada[1:0]});
      wire [WIDTH-1:0] write_b = merged(memory[address_b], dib[WIDTH-1:0], {2'b00, adb[1:0]});

      if (RESETMODE == "ASYNC") begin : reset_async
        always @(posedge CLKA or posedge RSTA)
          if (RSTA) doa <= 18'd0;
          else if (CEA) begin
            if (WEA) begin
              if (WRITEMODE_A == "WRITETHROUGH") doa[WIDTH-1:0] <= write_a;
              else if (WRITEMODE_A == "READBEFOREWRITE") doa[WIDTH-1:0] <= memory[address_a];
            end else
              doa[WIDTH-1:0] <= memory[address_a];
          end
        always @(posedge CLKB or posedge RSTB)
          if (RSTB) dob <= 18'd0;
          else if (CEB) begin
            if (WEB) begin
              if (WRITEMODE_B == "WRITETHROUGH") dob[WIDTH-1:0] <= write_b;
              else if (WRITEMODE_B == "READBEFOREWRITE") dob[WIDTH-1:0] <= memory[address_b];
            end else
              dob[WIDTH-1:0] <= memory[address_b];
          end
      end else begin : reset_sync
        always @(posedge CLKA)
          if (RSTA) doa <= 18'd0;
          else if (CEA) begin
            if (WEA) begin
              if (WRITEMODE_A == "WRITETHROUGH") doa[WIDTH-1:0] <= write_a;
              else if (WRITEMODE_A == "READBEFOREWRITE") doa[WIDTH-1:0] <= memory[address_a];
            end else
              doa[WIDTH-1:0] <= memory[address_a];
          end
        always @(posedge CLKB)
          if (RSTB) dob <= 18'd0;
          else if (CEB) begin
            if (WEB) begin
              if (WRITEMODE_B == "WRITETHROUGH") dob[WIDTH-1:0] <= write_b;
              else if (WRITEMODE_B == "READBEFOREWRITE") dob[WIDTH-1:0] <= memory[address_b];
            end else
              dob[WIDTH-1:0] <= memory[address_b];
          end
      end

      always @(posedge CLKA)
        if (CEA && WEA && !(RESETMODE == "SYNC" && RSTA))
          memory[address_a] <= write_a;
      always @(posedge CLKB)
        if (CEB && WEB && !(RESETMODE == "SYNC" && RSTB))
          memory[address_b] <= write_b;
    end
  endgenerate

endmodule
