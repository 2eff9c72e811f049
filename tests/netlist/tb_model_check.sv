`timescale 1ns/1ps

module tb_model_check;
  logic        clk = 1'b0;
  logic [10:0] write_address;
  logic [12:0] read_address;
  logic [35:0] data;
  logic [3:0]  enable;
  logic [17:0] factor_a, factor_b;
  wire  [8:0]  narrow;
  wire  [1:0]  pair;
  wire  [17:0] half_word;
  wire  [35:0] word, signed_product;
  wire  [31:0] unsigned_product;

  model_check dut (.*);

  always #5 clk = !clk;

  // a few addresses only, so reads meet recent writes
  initial begin
    int seed;
    seed = 7;
    for (int cycle = 0; cycle < 4000; cycle++) begin
      @(negedge clk);
      write_address = 11'($urandom(seed) % 24);
      read_address = 13'($urandom % 26);
      data = {$urandom, $urandom};
      enable = 4'($urandom);
      factor_a = 18'($urandom);
      factor_b = 18'($urandom);
      @(posedge clk);
      #1 $display("%0d %h %h %h %h %h %h", cycle, narrow, pair, half_word, word, signed_product,
                  unsigned_product);
    end
    $finish;
  end
endmodule
