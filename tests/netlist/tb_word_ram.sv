`timescale 1ns/1ps

module tb_word_ram;
  parameter int ADDRESS_BITS = 8;

  logic                    clk = 1'b0;
  logic                    write_enable;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [31:0]             write_data;
  logic [ADDRESS_BITS-1:0] read_address;
  wire  [31:0]             read_data;

  // the netlist is elaborated for one width and has no parameter
`ifdef NETLIST
  word_ram dut (.*);
`else
  word_ram #(.ADDRESS_BITS(ADDRESS_BITS)) dut (.*);
`endif

  always #5 clk = !clk;

  // the word read two edges earlier, before that edge's write
  logic [31:0] shadow [2**ADDRESS_BITS];
  logic [31:0] first;
  logic [31:0] second;

  always @(posedge clk) begin
    first  <= shadow[read_address];
    second <= first;
    if (write_enable)
      shadow[write_address] <= write_data;
  end

  // every word written first, then random writes and reads over a few
  // addresses, so that reads meet recent writes and the same address
  initial begin
    int seed;
    int checked;
    int wrong;
    seed = 11;
    checked = 0;
    wrong = 0;
    for (int cycle = 0; cycle < 6000; cycle++) begin
      @(negedge clk);
      if (cycle > 2**ADDRESS_BITS + 2) begin
        checked++;
        if (read_data !== second) begin
          wrong++;
          if (wrong <= 5)
            $display("cycle %0d: read %h, expected %h", cycle, read_data, second);
        end
      end
      if (cycle < 2**ADDRESS_BITS) begin
        write_enable  = 1'b1;
        write_address = ADDRESS_BITS'(cycle);
        read_address  = '0;
      end else begin
        write_enable  = 1'($urandom(seed));
        write_address = ADDRESS_BITS'($urandom % 6);
        read_address  = ADDRESS_BITS'($urandom % 6);
      end
      write_data = $urandom;
    end
    $display("%0d checked, %0d wrong", checked, wrong);
    $finish;
  end
endmodule
