`timescale 1ps/1ps

module tb_fourstate;

  logic        ref_clk = 1'b0;
  logic        reset_n = 1'b0;
  logic [3:0]  cam_clk_p = '0;
  logic [31:0] cam_data_p = '0;
  logic        rgmii_rxc = 1'b0;
  logic [3:0]  rgmii_rxd = '0;
  logic        rgmii_rx_ctl = 1'b0;
  logic [1:0]  enc_a = '0, enc_b = '0, enc_z = '0;

  wire         rgmii_txc, rgmii_tx_ctl;
  wire  [3:0]  rgmii_txd;
  wire         mdc, mdio, phy_reset_n;
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [31:0] sdram_dq;
  wire  [3:0]  sdram_dqm;
  wire  [3:0]  trigger;
  wire         flash_cs_n, programn;
  wire  [3:0]  flash_io;
  wire  [3:0]  led;

  rmc_top dut (
    .ref_clk, .reset_n,
    .cam_clk_p, .cam_data_p,
    .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl, .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl,
    .mdc, .mdio, .phy_reset_n,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dq, .sdram_dqm,
    .enc_a, .enc_b, .enc_z, .trigger,
    .flash_cs_n, .flash_io, .programn, .led
  );

  // board
  pullup (mdio);
  pulldown (flash_io[1]);
  for (genvar k = 0; k < 32; k++) begin : gen_dq
    pulldown (sdram_dq[k]);
  end

  always #20000 ref_clk = !ref_clk;
  always #4000 rgmii_rxc = !rgmii_rxc;

  // cameras send idle words A and B, 1000 then 1101 on every lane
  int cameras;
  localparam real UI = 1.0e6 / 560.0;

  for (genvar c = 0; c < 4; c++) begin : gen_camera
    initial begin
      longint unit;
      logic [7:0] pattern;
      #(5.0e6 + 137.0 * c);
      if (c < cameras) begin
        pattern = 8'b1000_1101;
        unit = 0;
        forever begin
          cam_data_p[8*c +: 8] = {8{pattern[7 - int'(unit % 8)]}};
          #(UI / 2.0);
          cam_clk_p[c] = (unit % 2 == 0);
          #(UI / 2.0);
          unit++;
        end
      end
    end
  end

  // release time of every domain's reset, from its first falling edge
  int released [10];
  string domain_name [10];
  wire [9:0] domain_rst = {dut.gen_camera[3].u_link.u_core.cam_rst,
                           dut.gen_camera[2].u_link.u_core.cam_rst,
                           dut.gen_camera[1].u_link.u_core.cam_rst,
                           dut.gen_camera[0].u_link.u_core.cam_rst,
                           dut.eth_rx_rst, dut.obj_rst, dut.pix_rst, dut.sys_rst,
                           !reset_n, !(dut.pll_pix_locked && dut.pll_sys_locked)};
  real release_time [10];

  initial begin
    domain_name = '{"pll", "reset_n", "sys_clk", "pix_clk", "obj_clk", "eth_rx_clk",
                    "cam_clk[0]", "cam_clk[1]", "cam_clk[2]", "cam_clk[3]"};
    for (int d = 0; d < 10; d++) begin
      released[d] = 0;
      release_time[d] = -1.0;
    end
  end

  for (genvar d = 0; d < 10; d++) begin : gen_release
    always @(domain_rst[d])
      if (domain_rst[d] === 1'b0 && !released[d]) begin
        released[d] = 1;
        release_time[d] = $realtime;
        $display("fourstate: %s reset ends at %0.3f us", domain_name[d], $realtime / 1.0e6);
      end
  end

  // a pin is checked from a few cycles of its clock after its domain leaves reset
  localparam int SETTLE = 8;
  int sys_cycles = 0, pix_cycles = 0;
  always @(posedge dut.sys_clk) if (released[2]) sys_cycles++;
  always @(posedge dut.pix_clk) if (released[3]) pix_cycles++;
  wire sys_checked = sys_cycles > SETTLE;
  wire pix_checked = pix_cycles > SETTLE;

  wire sdram_command = sdram_cs_n === 1'b0 && {sdram_ras_n, sdram_cas_n, sdram_we_n} !== 3'b111;

  int  errors = 0;
  int  samples = 0;
  string reported [$];

  // the first unknown value of each pin is printed, the rest are counted
  task automatic check(input string pin, input logic [31:0] value, input int width);
    string bits;
    bit    seen;
    if ($isunknown(value & ((64'd1 << width) - 1))) begin
      errors++;
      seen = 0;
      foreach (reported[k])
        if (reported[k] == pin)
          seen = 1;
      if (!seen) begin
        reported.push_back(pin);
        bits = "";
        for (int b = width - 1; b >= 0; b--)
          bits = {bits, $sformatf("%b", value[b])};
        $display("fourstate: error: %s is %s at %0.3f us", pin, bits, $realtime / 1.0e6);
      end
    end
  endtask

  // every pin is sampled each nanosecond, so both edges of the forwarded clocks are seen
  always #1000 begin
    if (sys_checked) begin
      samples++;
      check("sdram_clk", sdram_clk, 1);
      check("sdram_cke", sdram_cke, 1);
      check("sdram_cs_n", sdram_cs_n, 1);
      check("sdram_ras_n", sdram_ras_n, 1);
      check("sdram_cas_n", sdram_cas_n, 1);
      check("sdram_we_n", sdram_we_n, 1);
      check("sdram_dqm", sdram_dqm, 4);
      if (sdram_command) begin
        check("sdram_ba", sdram_ba, 2);
        check("sdram_a", sdram_a, 13);
      end
      check("rgmii_txc", rgmii_txc, 1);
      check("rgmii_tx_ctl", rgmii_tx_ctl, 1);
      if (rgmii_tx_ctl === 1'b1)
        check("rgmii_txd", rgmii_txd, 4);
      check("mdc", mdc, 1);
      check("mdio", mdio, 1);
      check("mdio_oe", dut.mdio_oe, 1);
      check("phy_reset_n", phy_reset_n, 1);
      check("flash_cs_n", flash_cs_n, 1);
      check("flash clock", dut.spi_clk, 1);
      check("flash_io[3:2]", flash_io[3:2], 2);
      if (flash_cs_n === 1'b0)
        check("flash_io[0]", flash_io[0], 1);
      check("programn", programn, 1);
      check("led[3]", led[3], 1);
    end
    if (pix_checked) begin
      check("trigger", trigger, 4);
      check("led[2:0]", led[2:0], 3);
    end
  end

  initial begin
    real run_us;
    int missing;

    if (!$value$plusargs("cameras=%d", cameras))
      cameras = 4;
    if (!$value$plusargs("run_us=%f", run_us))
      run_us = 25.0;

    repeat (10) @(posedge ref_clk);
    reset_n = 1'b1;
    #(run_us * 1.0e6);

    missing = 0;
    for (int d = 0; d < 10; d++)
      if (d < 6 + cameras && !released[d]) begin
        missing++;
        $display("fourstate: error: %s reset never ended", domain_name[d]);
      end
    $display("fourstate: %0d samples, %0d unknown pin values, %0d resets not ended at %0.3f us",
             samples, errors, missing, $realtime / 1.0e6);
    if (errors == 0 && missing == 0 && samples > 0)
      $display("fourstate: PASS");
    else
      $display("fourstate: FAIL");
    $finish;
  end

endmodule
