`timescale 1ns / 1ps

module tb_phy_reset;

  localparam int RESET_CYCLES = 1_250_000;
  // the pulse may end up to 1 us late, as in the top-level comparison
  localparam int LATE_CYCLES  = 125;

  // clocks run before the PLLs lock, as the PLL model's do
  logic pix_clk = 1'b0, sys_clk = 1'b0;
  logic clocks_on = 1'b0;
  logic reset_n = 1'b0;
  logic pll_locked = 1'b0;

  always #5.0 if (clocks_on) pix_clk = !pix_clk;
  always #4.0 if (clocks_on) sys_clk = !sys_clk;

  initial begin
    #300 clocks_on = 1'b1;
    #80 reset_n = 1'b1;
    #2160 pll_locked = 1'b1;
  end

  // supervisor and reset copies as wired in rmc_top
  logic [7:0] domain_reset = '0;
  logic       pix_rst, obj_rst, sys_rst, eth_rx_rst;
  logic [3:0] cam_rst_req;
  logic [3:0] sys_rst_unit;

  reset_supervisor u_supervisor (
    .reset_n(reset_n), .pll_pix_locked(pll_locked), .pll_sys_locked(pll_locked),
    .pix_clk(pix_clk), .obj_clk(1'b0), .sys_clk(sys_clk), .eth_rx_clk(1'b0),
    .domain_reset(domain_reset),
    .pix_rst(pix_rst), .obj_rst(obj_rst), .sys_rst(sys_rst), .eth_rx_rst(eth_rx_rst),
    .cam_rst_req(cam_rst_req));

  reset_copy #(.COPIES(4)) u_sys_rst_copy (.clk(sys_clk), .rst_in(sys_rst), .rst_out(sys_rst_unit));

  logic mdc, mdio_o, mdio_oe, phy_reset_n;

  eth_regs u_regs (
    .clk(sys_clk), .rst(sys_rst_unit[0]), .device_rst(sys_rst_unit[1]),
    .result_rst(sys_rst_unit[2]),
    .reg_req(1'b0), .reg_write(1'b0), .reg_addr('0), .reg_wdata('0),
    .reg_ack(), .reg_rdata(), .reg_error(),
    .cam_locked(4'h0), .cam_lost(4'h0), .pll_locked(pll_locked),
    .frame_received(1'b0), .frame_bad(1'b0), .frame_sent(1'b0), .response_done(1'b0),
    .device_mac(), .device_ip(), .result_mac(), .result_ip(), .result_port(),
    .result_enable(), .domain_reset(),
    .mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(1'b1), .phy_reset_n(phy_reset_n));

  // sys_clk reset request, a level that the reset clears as in eth_regs
  logic request = 1'b0;

  always @(posedge sys_clk)
    if (sys_rst)
      request <= 1'b0;

  always @(posedge sys_clk)
    domain_reset[3] <= request;

  int errors = 0;

  task automatic check(input string what, input logic ok);
    if (!ok) begin
      errors++;
      $display("%t FAIL %s", $time, what);
    end else begin
      $display("%t ok   %s", $time, what);
    end
  endtask

  // sys_clk cycles in each reset, counted from the first edge at power-up
  int      in_reset_cycles = 2;
  realtime release_time = 0.0;

  always @(posedge sys_clk)
    in_reset_cycles <= sys_rst ? in_reset_cycles + 1 : 0;

  always @(negedge sys_rst)
    release_time = $realtime;

  // every rise of the pin, in sys_clk cycles after the release
  int rises = 0;
  int rise_cycles [2];

  always @(posedge phy_reset_n) begin
    check($sformatf("phy_reset_n rises with sys_clk out of reset (rise %0d)", rises), !sys_rst);
    if (rises < 2)
      rise_cycles[rises] = sys_rst ? -1 : int'(($realtime - release_time) / 8.0);
    rises++;
  end

  // low in every sys_clk cycle of a reset once the unit's copy has taken it
  int high_in_reset = 0;

  always @(posedge sys_clk)
    if (sys_rst && in_reset_cycles >= 2 && phy_reset_n !== 1'b0)
      high_in_reset++;

  task automatic wait_rise(input int count);
    for (int cycle = 0; cycle < 2 * RESET_CYCLES && rises < count; cycle++)
      @(posedge sys_clk);
  endtask

  task automatic check_pulse(input string what, input int index);
    check($sformatf("%s: phy_reset_n rises %0d sys_clk cycles after the release", what,
                    rise_cycles[index]),
          rises == index + 1 && rise_cycles[index] >= RESET_CYCLES
          && rise_cycles[index] <= RESET_CYCLES + LATE_CYCLES);
  endtask

  initial begin
    // power-up
    wait_rise(1);
    check_pulse("power-up", 0);
    check($sformatf("low in every sys_clk cycle of the power-up reset, %0d high",
                    high_in_reset), high_in_reset == 0);

    // sys_clk reset from the register bus
    repeat (1000) @(posedge sys_clk);
    request = 1'b1;
    wait_rise(2);
    check_pulse("register reset", 1);
    check($sformatf("low in every sys_clk cycle of the register reset, %0d high",
                    high_in_reset), high_in_reset == 0);

    repeat (1000) @(posedge sys_clk);
    check($sformatf("one rise a reset, %0d in all", rises), rises == 2);

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL %0d", errors);
    $finish;
  end

endmodule
