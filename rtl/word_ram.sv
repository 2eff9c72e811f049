module word_ram #(
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    clk,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [31:0]             write_data,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [31:0]             read_data
);

`ifdef SYNTHESIS

  // yosys maps inferred block RAM without the EBR output register, so the
  // 4.26 ns clock to output of the array would start every read path. The EBR
  // is instantiated in its 36-bit mode to make the second read register its
  // own output register (0.72 ns).
  logic [8:0]  write_word;
  logic [8:0]  read_word;
  logic [35:0] stored;
  logic [35:0] fetched;

  // a read of the word that the other port writes on the same edge is taken
  // as undefined, as Yosys's own map of the EBR takes it. Every write reaches
  // the EBR a cycle late, and a read of the late write's address takes the
  // late data instead, which keeps the read-before-write order of the
  // simulation model.
  logic                    late_enable;
  logic [ADDRESS_BITS-1:0] late_address;
  logic [31:0]             late_data;
  logic                    bypass;
  logic                    bypass_held;
  logic [31:0]             bypass_data;
  logic [31:0]             bypass_data_held;

  always_ff @(posedge clk) begin
    late_enable      <= write_enable;
    late_address     <= write_address;
    late_data        <= write_data;
    bypass           <= late_enable && late_address == read_address;
    bypass_data      <= late_data;
    bypass_held      <= bypass;
    bypass_data_held <= bypass_data;
  end

  assign write_word = 9'(late_address);
  assign read_word  = 9'(read_address);
  assign stored     = {4'd0, late_data};
  assign read_data  = bypass_held ? bypass_data_held : fetched[31:0];

  DP16KD #(
    .DATA_WIDTH_A(36), .DATA_WIDTH_B(36),
    .REGMODE_A("OUTREG"), .REGMODE_B("OUTREG"),
    .RESETMODE("SYNC"), .GSR("DISABLED")
  ) u_block (
    .CLKA(clk), .CEA(1'b1), .OCEA(1'b1), .WEA(1'b1), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .CLKB(clk), .CEB(1'b1), .OCEB(1'b1), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),

    // byte enables on ADA3 to ADA0, word address from ADx5
    .ADA0(late_enable), .ADA1(late_enable), .ADA2(late_enable), .ADA3(late_enable),
    .ADA4(1'b0),
    .ADA5(write_word[0]), .ADA6(write_word[1]), .ADA7(write_word[2]), .ADA8(write_word[3]),
    .ADA9(write_word[4]), .ADA10(write_word[5]), .ADA11(write_word[6]), .ADA12(write_word[7]),
    .ADA13(write_word[8]),
    .ADB0(1'b0), .ADB1(1'b0), .ADB2(1'b0), .ADB3(1'b0), .ADB4(1'b0),
    .ADB5(read_word[0]), .ADB6(read_word[1]), .ADB7(read_word[2]), .ADB8(read_word[3]),
    .ADB9(read_word[4]), .ADB10(read_word[5]), .ADB11(read_word[6]), .ADB12(read_word[7]),
    .ADB13(read_word[8]),

    // bits 17 to 0 on port A, 35 to 18 on port B
    .DIA0(stored[0]), .DIA1(stored[1]), .DIA2(stored[2]), .DIA3(stored[3]),
    .DIA4(stored[4]), .DIA5(stored[5]), .DIA6(stored[6]), .DIA7(stored[7]),
    .DIA8(stored[8]), .DIA9(stored[9]), .DIA10(stored[10]), .DIA11(stored[11]),
    .DIA12(stored[12]), .DIA13(stored[13]), .DIA14(stored[14]), .DIA15(stored[15]),
    .DIA16(stored[16]), .DIA17(stored[17]),
    .DIB0(stored[18]), .DIB1(stored[19]), .DIB2(stored[20]), .DIB3(stored[21]),
    .DIB4(stored[22]), .DIB5(stored[23]), .DIB6(stored[24]), .DIB7(stored[25]),
    .DIB8(stored[26]), .DIB9(stored[27]), .DIB10(stored[28]), .DIB11(stored[29]),
    .DIB12(stored[30]), .DIB13(stored[31]), .DIB14(stored[32]), .DIB15(stored[33]),
    .DIB16(stored[34]), .DIB17(stored[35]),
    .DOA0(fetched[0]), .DOA1(fetched[1]), .DOA2(fetched[2]), .DOA3(fetched[3]),
    .DOA4(fetched[4]), .DOA5(fetched[5]), .DOA6(fetched[6]), .DOA7(fetched[7]),
    .DOA8(fetched[8]), .DOA9(fetched[9]), .DOA10(fetched[10]), .DOA11(fetched[11]),
    .DOA12(fetched[12]), .DOA13(fetched[13]), .DOA14(fetched[14]), .DOA15(fetched[15]),
    .DOA16(fetched[16]), .DOA17(fetched[17]),
    .DOB0(fetched[18]), .DOB1(fetched[19]), .DOB2(fetched[20]), .DOB3(fetched[21]),
    .DOB4(fetched[22]), .DOB5(fetched[23]), .DOB6(fetched[24]), .DOB7(fetched[25]),
    .DOB8(fetched[26]), .DOB9(fetched[27]), .DOB10(fetched[28]), .DOB11(fetched[29]),
    .DOB12(fetched[30]), .DOB13(fetched[31]), .DOB14(fetched[32]), .DOB15(fetched[33]),
    .DOB16(fetched[34]), .DOB17(fetched[35])
  );

`else

  logic [31:0] memory [2**ADDRESS_BITS];
  logic [31:0] fetched;

  always_ff @(posedge clk) begin
    if (write_enable)
      memory[write_address] <= write_data;
    fetched   <= memory[read_address];
    read_data <= fetched;
  end

`endif

endmodule

`ifdef SYNTHESIS

// ports and parameters of the primitive, which Yosys ships only with its
// simulation model; synth_ecp5 puts its own black box in place of this one
(* blackbox *)
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter GSR = "ENABLED"
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5,
  input  ADA4, ADA3, ADA2, ADA1, ADA0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5,
  input  ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CLKA, CEA, OCEA, WEA, RSTA, CSA2, CSA1, CSA0,
  input  CLKB, CEB, OCEB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
endmodule

`endif
