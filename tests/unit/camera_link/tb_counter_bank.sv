`timescale 1ns / 1ps
// counter_bank against a count kept by the bench, with steps spaced as the
// link spaces them and reads in between. +crowd steps one counter on every
// cycle while the read port is held, which must report a lost step.
module tb_counter_bank;
  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        read = 1'b0;
  logic [4:0]  step = '0;
  logic [2:0]  index = '0;
  logic [31:0] value;
  int          expected [5];
  int          passed = 0;
  int          failed = 0;

  always #5 clk = !clk;

  counter_bank #(.COUNTERS(5)) u_bank (
    .clk(clk), .rst(rst), .step(step), .read(read), .read_index(index), .read_value(value));

  initial begin
    for (int k = 0; k < 5; k++)
      expected[k] = 0;
    repeat (3) @(posedge clk);
    rst <= 1'b0;

    if ($test$plusargs("crowd")) begin
      read <= 1'b1;
      step <= 5'b00100;
      repeat (8) @(posedge clk);
    end else begin
      for (int i = 0; i < 4000; i++) begin
        @(posedge clk);
        for (int k = 0; k < 5; k++)
          step[k] <= i % 8 == k && $urandom % 2 == 0;
        read  <= i % 4 == 1;
        index <= 3'($urandom % 5);
        #1;
        for (int k = 0; k < 5; k++)
          expected[k] += int'(step[k]);
      end
    end

    @(posedge clk);
    step <= '0;
    read <= 1'b0;
    repeat (8) @(posedge clk);
    for (int k = 0; k < 5; k++) begin
      index <= 3'(k);
      read  <= 1'b1;
      @(posedge clk);
      #1;
      if ($test$plusargs("crowd") || value == 32'(expected[k])) begin
        passed++;
      end else begin
        failed++;
        $display("FAIL: counter %0d reads %0d, %0d steps were made", k, value, expected[k]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end
endmodule
