`timescale 1ns / 1ps

module tb_mdio;

  localparam int RESET_CYCLES = 1_250_000;
  localparam int WAIT_CYCLES  = 625_000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4 clk = !clk;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [23:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        mdc, mdio_o, mdio_oe, phy_reset_n;
  wire         mdio;

  eth_regs u_dut (
    .clk(clk), .rst(rst), .device_rst(rst), .result_rst(rst),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_error(reg_error),
    .cam_locked(4'h0), .cam_lost(4'h0), .pll_locked(1'b1),
    .frame_received(1'b0), .frame_bad(1'b0), .frame_sent(1'b0), .response_done(1'b0),
    .device_mac(), .device_ip(), .result_mac(), .result_ip(), .result_port(),
    .result_enable(), .domain_reset(),
    .mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(mdio), .phy_reset_n(phy_reset_n));

  assign mdio = mdio_oe ? mdio_o : 1'bz;
  pullup (mdio);

  int errors = 0;
  string fault;

  task automatic check(input string what, input logic ok);
    if (!ok) begin
      errors++;
      $display("%t FAIL %s", $time, what);
      // a planted fault stops at its first failure to save time
      if (fault != "") begin
        $display("FAIL %0d", errors);
        $finish;
      end
    end else begin
      $display("%t ok   %s", $time, what);
    end
  endtask

  // phy: samples at the rising edge of mdc, answers a read 100 ns after it
  logic [63:0] seen;
  int          seen_bits = 0;
  logic [15:0] phy_data = 16'hA5C3;
  logic        phy_drive = 1'b0;
  logic        phy_value = 1'b1;
  int          frames = 0;
  int          drive_conflicts = 0;

  assign mdio = phy_drive ? phy_value : 1'bz;

  always @(posedge mdc) begin
    seen = {seen[62:0], mdio};
    seen_bits++;
    if (phy_drive && mdio_oe)
      drive_conflicts++;
    // a read frame: drive 0 in the second turnaround bit, then the data
    if (seen_bits == 47 && seen[14:11] == 4'b0110) begin
      #100 phy_drive = 1'b1;
      phy_value = 1'b0;
    end else if (seen_bits >= 48 && seen_bits < 64 && phy_drive) begin
      #100 phy_value = phy_data[63 - seen_bits];
    end else if (seen_bits == 64 && phy_drive) begin
      #100 phy_drive = 1'b0;
    end
    if (seen_bits == 64) begin
      frames++;
      seen_bits = 0;
      if (fault == "phy")
        seen[0] = !seen[0];
    end
  end

  // mdc period and mdio timing around the rising edge
  realtime last_rise = 0;
  realtime last_fall = 0;
  realtime last_change = 0;
  realtime shortest_period = 1e9;
  realtime longest_period = 0;
  realtime shortest_high = 1e9;
  realtime shortest_setup = 1e9;
  realtime shortest_hold = 1e9;

  always @(mdio_o or mdio_oe) begin
    last_change = $realtime;
    if (last_rise > 0 && $realtime - last_rise < shortest_hold)
      shortest_hold = $realtime - last_rise;
  end

  always @(negedge phy_reset_n) begin
    seen_bits = 0;
    phy_drive = 1'b0;
  end

  // periods are taken between rising edges of one frame
  int frame_rises = 0;

  always @(posedge u_dut.u_mdio.busy)
    frame_rises = 0;

  always @(posedge mdc) begin
    if (frame_rises > 0) begin
      if ($realtime - last_rise < shortest_period) shortest_period = $realtime - last_rise;
      if ($realtime - last_rise > longest_period)  longest_period  = $realtime - last_rise;
    end
    frame_rises++;
    if (mdio_oe && $realtime - last_change < shortest_setup)
      shortest_setup = $realtime - last_change;
    last_rise = $realtime;
  end

  always @(negedge mdc) begin
    if (last_rise > 0 && $realtime - last_rise < shortest_high)
      shortest_high = $realtime - last_rise;
    last_fall = $realtime;
  end

  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error);
    @(posedge clk);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= {12'd0, addr};
    reg_wdata <= wdata;
    @(posedge clk);
    reg_req <= 1'b0;
    while (!reg_ack)
      @(posedge clk);
    rdata = reg_rdata;
    error = reg_error;
  endtask

  function automatic logic [31:0] operation(input logic write, input logic [4:0] phy,
                                            input logic [4:0] register, input logic [15:0] data);
    return {5'd0, write, phy, register, data};
  endfunction

  logic [31:0] value;
  logic        error;
  int          cycles;

  task automatic wait_idle();
    do
      access(1'b0, 12'h021, 0, value, error);
    while (value[16]);
  endtask

  task automatic count_while(input logic level_is_low, output int count);
    count = 0;
    while (phy_reset_n == !level_is_low) begin
      @(posedge clk);
      count++;
    end
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "";

    repeat (20) @(posedge clk);
    check("phy reset low during reset", !phy_reset_n);

    // power-up pulse, then the settling wait
    rst <= 1'b0;
    @(posedge clk);
    count_while(1'b1, cycles);
    check($sformatf("phy reset held %0d cycles after reset", cycles + 1),
          cycles + 1 >= RESET_CYCLES && cycles + 1 <= RESET_CYCLES + 2);
    access(1'b1, 12'h020, operation(1'b0, 5'd1, 5'd2, 16'd0), value, error);
    check("operation in the settling wait refused", error);
    repeat (WAIT_CYCLES - 100) @(posedge clk);
    access(1'b1, 12'h020, operation(1'b0, 5'd1, 5'd2, 16'd0), value, error);
    check("operation 100 cycles before the end of the wait refused", error);
    repeat (120) @(posedge clk);
    check("no frame while refused", frames == 0 && seen_bits == 0);

    // write frame
    access(1'b1, 12'h020, operation(1'b1, 5'h05, 5'h1A, 16'hBEEF), value, error);
    check("write operation accepted", !error);
    access(1'b0, 12'h021, 0, value, error);
    check("busy during the frame", value[16] && !error);
    access(1'b1, 12'h020, operation(1'b0, 5'd1, 5'd2, 16'd0), value, error);
    check("operation while busy refused", error);
    wait_idle();
    check($sformatf("write frame %h", seen),
          frames == 1 && seen == {32'hFFFF_FFFF, 2'b01, 2'b01, 5'h05, 5'h1A, 2'b10, 16'hBEEF});
    check("mdio released after the frame", !mdio_oe && !mdc);

    // read frame
    phy_data = 16'hA5C3;
    access(1'b1, 12'h020, operation(1'b0, 5'h1F, 5'h03, 16'hFFFF), value, error);
    check("read operation accepted", !error);
    wait_idle();
    check($sformatf("read data %h", value[15:0]), value[15:0] == 16'hA5C3);
    check($sformatf("read frame header %h", seen[63:18]),
          frames == 2 && seen[63:18] == {32'hFFFF_FFFF, 2'b01, 2'b10, 5'h1F, 5'h03});
    check("mdio released for turnaround and data", drive_conflicts == 0);
    phy_data = 16'h0001;
    access(1'b1, 12'h020, operation(1'b0, 5'h00, 5'h01, 16'h0), value, error);
    wait_idle();
    check($sformatf("second read data %h", value[15:0]), value[15:0] == 16'h0001);

    // bus timing
    check($sformatf("mdc period %0.1f to %0.1f ns", shortest_period, longest_period),
          shortest_period >= 511.9 && longest_period <= 512.1);
    check($sformatf("mdc high %0.1f ns", shortest_high), shortest_high >= 255.9);
    check($sformatf("mdio setup %0.1f ns, hold %0.1f ns", shortest_setup, shortest_hold),
          shortest_setup >= 10.0 && shortest_hold >= 10.0);

    // phy reset pulse from the register, cutting a frame short
    access(1'b1, 12'h020, operation(1'b1, 5'h05, 5'h00, 16'h8000), value, error);
    repeat (1000) @(posedge clk);
    access(1'b1, 12'h022, 32'h0, value, error);
    check("0x022 with bit 0 clear does nothing", !error && phy_reset_n);
    access(1'b1, 12'h022, 32'h1, value, error);
    check("phy reset write accepted", !error);
    cycles = 0;
    while (phy_reset_n && cycles < 10) begin
      @(posedge clk);
      cycles++;
    end
    count_while(1'b1, cycles);
    check($sformatf("phy reset pulse %0d cycles", cycles),
          cycles >= RESET_CYCLES - 2 && cycles <= RESET_CYCLES + 2);
    access(1'b0, 12'h021, 0, value, error);
    check("frame cut short by the pulse", !value[16] && !mdio_oe);
    access(1'b1, 12'h020, operation(1'b0, 5'd1, 5'd2, 16'd0), value, error);
    check("operation after the pulse refused", error);
    repeat (WAIT_CYCLES + 20) @(posedge clk);
    access(1'b1, 12'h020, operation(1'b0, 5'd1, 5'd2, 16'd0), value, error);
    check("operation accepted after the wait", !error);
    wait_idle();

    // a sys_clk reset restarts the pulse
    rst <= 1'b1;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    count_while(1'b1, cycles);
    check($sformatf("phy reset after a sys_clk reset %0d cycles", cycles + 1),
          cycles + 1 >= RESET_CYCLES && cycles + 1 <= RESET_CYCLES + 2);

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL %0d", errors);
    $finish;
  end

endmodule
