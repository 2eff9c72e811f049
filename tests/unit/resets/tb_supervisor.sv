`timescale 1ns / 1ps

module tb_supervisor;

  logic pix_clk = 1'b0, obj_clk = 1'b0, sys_clk = 1'b0, eth_rx_clk = 1'b0;
  logic reset_n = 1'b0;

  always #5.0 pix_clk = !pix_clk;
  always #6.667 obj_clk = !obj_clk;
  always #4.0 sys_clk = !sys_clk;
  always #4.1 eth_rx_clk = !eth_rx_clk;

  logic [7:0] domain_reset = '0;
  logic       pix_rst, obj_rst, sys_rst, eth_rx_rst;
  logic [4:0] pix_rst_link;
  logic [3:0] cam_rst_req;

  reset_supervisor u_dut (
    .reset_n(reset_n), .pll_pix_locked(1'b1), .pll_sys_locked(1'b1),
    .pix_clk(pix_clk), .obj_clk(obj_clk), .sys_clk(sys_clk), .eth_rx_clk(eth_rx_clk),
    .domain_reset(domain_reset),
    .pix_rst(pix_rst), .pix_rst_link(pix_rst_link), .obj_rst(obj_rst), .sys_rst(sys_rst), .eth_rx_rst(eth_rx_rst),
    .cam_rst_req(cam_rst_req));

  // the request is a sys_clk level that the sys_clk reset clears, as in eth_regs
  logic request = 1'b0;

  always @(posedge sys_clk)
    if (sys_rst)
      request <= 1'b0;

  always @(posedge sys_clk)
    domain_reset[3] <= request;

  int errors = 0;
  string fault;

  task automatic check(input string what, input logic ok);
    if (!ok) begin
      errors++;
      $display("%t FAIL %s", $time, what);
    end else begin
      $display("%t ok   %s", $time, what);
    end
  endtask

  // other domains must stay out of reset
  int other_resets = 0;

  always @(posedge pix_clk)
    if (reset_n && (pix_rst || obj_rst || eth_rx_rst || cam_rst_req != 0) && $time > 2000)
      other_resets++;

  // the copies of the pix_clk synchronizer's last stage equal pix_rst at
  // every edge, from power-up on; +fault=copy holds one copy low
  int copy_mismatches = 0;

  always @(negedge pix_clk)
    if (pix_rst_link !== {5{pix_rst}})
      copy_mismatches++;

  int sys_cycles;
  int pix_cycles;
  int served;

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    if (fault == "copy")
      force u_dut.pix_rst_link[2] = 1'b0;
    repeat (10) @(posedge pix_clk);
    reset_n <= 1'b1;
    repeat (200) @(posedge pix_clk);
    check("every domain out of reset", !pix_rst && !obj_rst && !sys_rst && !eth_rx_rst);

    for (int round = 0; round < 3; round++) begin
      @(posedge sys_clk);
      request <= 1'b1;
      if (fault == "stuck")
        force u_dut.sys_stretch = 1'b0;
      sys_cycles = 0;
      while (!sys_rst && sys_cycles < 100) begin
        @(posedge sys_clk);
        sys_cycles++;
      end
      check($sformatf("sys_clk reset %0d cycles after the request", sys_cycles),
            sys_rst && sys_cycles <= 8);
      pix_cycles = 0;
      while (sys_rst && pix_cycles < 1000) begin
        @(posedge pix_clk);
        pix_cycles++;
      end
      check($sformatf("sys_clk reset held %0d pix_clk cycles", pix_cycles),
            pix_cycles >= 64 && pix_cycles <= 70);
      check("request cleared by the reset", !request);

      // an access in the first cycle after the reset sees no reset
      @(posedge sys_clk);
      served = !sys_rst;
      check("first cycle after the reset is out of reset", served);
      repeat (300) @(posedge sys_clk);
      check("no second reset from the same request", !sys_rst);
    end

    check($sformatf("other domains untouched, %0d cycles in reset", other_resets),
          other_resets == 0);
    check($sformatf("pix_rst copies equal to pix_rst, %0d pix_clk cycles apart", copy_mismatches),
          copy_mismatches == 0);

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL %0d", errors);
    $finish;
  end

endmodule
