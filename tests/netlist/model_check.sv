module model_check (
  input  logic        clk,
  input  logic [10:0] write_address,
  input  logic [12:0] read_address,
  input  logic [35:0] data,
  input  logic [3:0]  enable,
  input  logic [17:0] factor_a,
  input  logic [17:0] factor_b,
  output logic [8:0]  narrow,
  output logic [1:0]  pair,
  output logic [17:0] half_word,
  output logic [35:0] word,
  output logic [35:0] signed_product,
  output logic [31:0] unsigned_product
);

  // 2,048 x 9
  (* no_rw_check *) logic [8:0] narrow_ram [2048];

  always_ff @(posedge clk)
    if (enable[0])
      narrow_ram[write_address] <= data[8:0];

  always_ff @(posedge clk)
    narrow <= narrow_ram[read_address[10:0]];

  // 8,192 x 2
  (* no_rw_check *) logic [1:0] pair_ram [8192];

  always_ff @(posedge clk)
    if (enable[1])
      pair_ram[{write_address, data[35:34]}] <= data[1:0];

  always_ff @(posedge clk)
    pair <= pair_ram[read_address];

  // 1,024 x 18 with byte writes
  (* no_rw_check *) logic [17:0] half_ram [1024];

  always_ff @(posedge clk) begin
    if (enable[2])
      half_ram[write_address[9:0]][8:0] <= data[8:0];
    if (enable[3])
      half_ram[write_address[9:0]][17:9] <= data[17:9];
  end

  always_ff @(posedge clk)
    half_word <= half_ram[read_address[9:0]];

  // 512 x 36 with byte writes
  (* no_rw_check *) logic [35:0] word_ram [512];

  always_ff @(posedge clk)
    for (int b = 0; b < 4; b++)
      if (enable[b] && data[35])
        word_ram[write_address[8:0]][9 * b +: 9] <= data[9 * b +: 9];

  always_ff @(posedge clk)
    word <= word_ram[read_address[8:0]];

  // multipliers
  always_ff @(posedge clk) begin
    signed_product   <= $signed(factor_a) * $signed(factor_b);
    unsigned_product <= factor_a[15:0] * factor_b[15:0];
  end

endmodule
