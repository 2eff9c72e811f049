module eth_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        device_rst,
  input  logic        result_rst,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [23:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  input  logic [3:0]  cam_locked,
  input  logic [3:0]  cam_lost,
  input  logic        pll_locked,
  input  logic        frame_received,
  input  logic        frame_bad,
  input  logic        frame_sent,
  input  logic        response_done,

  output logic [47:0] device_mac,
  output logic [31:0] device_ip,
  output logic [47:0] result_mac,
  output logic [31:0] result_ip,
  output logic [15:0] result_port,
  output logic [3:0]  result_enable,
  output logic [7:0]  domain_reset,

  output logic        mdc,
  output logic        mdio_o,
  output logic        mdio_oe,
  input  logic        mdio_i,
  output logic        phy_reset_n
);

  localparam logic [31:0] IDENTITY = 32'h524D_4301;

  // domain reset pulses, stretched to cover four obj_clk cycles with margin
  localparam int RESET_CYCLES = 16;

  logic [31:0] received_count;
  logic [31:0] bad_count;
  logic [31:0] sent_count;
  logic [4:0]  reset_timer;

  always_ff @(posedge clk)
    if (rst) begin
      received_count <= '0;
      bad_count      <= '0;
      sent_count     <= '0;
    end else begin
      received_count <= received_count + 32'(frame_received);
      bad_count      <= bad_count + 32'(frame_bad);
      sent_count     <= sent_count + 32'(frame_sent);
    end

  // the access and its address decode are registered before use, for timing
  logic        access;
  logic [5:0]  access_addr;
  logic [31:0] access_wdata;
  logic        block_zero;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] store;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    access       <= reg_req && !rst;
    access_addr  <= reg_addr[5:0];
    access_wdata <= reg_wdata;
    block_zero   <= reg_addr[23:6] == 18'd0;
    for (int i = 0; i < 64; i++)
      store[i] <= reg_req && reg_write && reg_addr[23:6] == 18'd0 && reg_addr[5:0] == 6'(i);
  end

  // mdio master and phy reset
  logic        mdio_busy;
  logic        mdio_refuse;
  logic [15:0] mdio_rdata;

  eth_mdio u_mdio (
    .clk(clk), .rst(rst),
    .start(store[6'h20]), .write(access_wdata[26]), .phy(access_wdata[25:21]),
    .register(access_wdata[20:16]), .wdata(access_wdata[15:0]),
    .reset_start(store[6'h22] && access_wdata[0]),
    .busy(mdio_busy), .refuse(mdio_refuse), .rdata(mdio_rdata),
    .mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(mdio_i),
    .phy_reset_n(phy_reset_n));

  // read side
  logic [31:0] read_table [64];
  logic [63:0] defined;
  logic        decoded;
  logic        refused;

  assign defined = 64'h0000_0007_000F_1F75;
  assign decoded = defined[access_addr] && block_zero;
  assign refused = store[6'h20] && mdio_refuse;

  always_comb begin
    for (int i = 0; i < 64; i++)
      read_table[i] = '0;
    read_table[6'h00] = IDENTITY;
    read_table[6'h02] = {23'd0, pll_locked, cam_lost, cam_locked};
    read_table[6'h04] = {16'd0, device_mac[47:32]};
    read_table[6'h05] = device_mac[31:0];
    read_table[6'h06] = device_ip;
    read_table[6'h08] = {16'd0, result_mac[47:32]};
    read_table[6'h09] = result_mac[31:0];
    read_table[6'h0A] = result_ip;
    read_table[6'h0B] = {16'd0, result_port};
    read_table[6'h0C] = {28'd0, result_enable};
    read_table[6'h11] = received_count;
    read_table[6'h12] = bad_count;
    read_table[6'h13] = sent_count;
    read_table[6'h21] = {15'd0, mdio_busy, mdio_rdata};
  end

  // a sys_clk reset waits until the response to its request has left the
  // transmitter, then holds its request until the reset clears it
  logic sys_reset_armed;
  logic sys_reset_sending;
  logic sys_reset_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      sys_reset_armed   <= 1'b0;
      sys_reset_sending <= 1'b0;
      sys_reset_request <= 1'b0;
    end else begin
      if (store[6'h10] && access_wdata[3])
        sys_reset_armed <= 1'b1;
      if (sys_reset_armed && response_done)
        sys_reset_sending <= 1'b1;
      if (sys_reset_sending && frame_sent)
        sys_reset_request <= 1'b1;
    end
  end

  // write side
  always_ff @(posedge clk) begin
    reg_ack   <= access;
    reg_rdata <= decoded ? read_table[access_addr] : '0;
    reg_error <= !decoded || refused;

    if (rst) begin
      domain_reset <= '0;
      reset_timer  <= '0;
      reg_ack      <= 1'b0;
    end else begin
      if (reset_timer != '0) begin
        reset_timer <= reset_timer - 5'd1;
      end else begin
        domain_reset[7:4] <= '0;
        domain_reset[2:0] <= '0;
      end
      domain_reset[3] <= sys_reset_request;

      if (store[6'h10]) begin
        domain_reset[7:4] <= access_wdata[7:4];
        domain_reset[2:0] <= access_wdata[2:0];
        reset_timer  <= 5'(RESET_CYCLES);
      end
    end
  end

  // addresses
  always_ff @(posedge clk)
    if (device_rst) begin
      device_mac <= '0;
      device_ip  <= 32'hC0A8_010A;
    end else begin
      if (store[6'h04]) device_mac[47:32] <= access_wdata[15:0];
      if (store[6'h05]) device_mac[31:0]  <= access_wdata;
      if (store[6'h06]) device_ip         <= access_wdata;
    end

  always_ff @(posedge clk)
    if (result_rst) begin
      result_mac    <= '0;
      result_ip     <= '0;
      result_port   <= 16'h5245;
      result_enable <= '0;
    end else begin
      if (store[6'h08]) result_mac[47:32] <= access_wdata[15:0];
      if (store[6'h09]) result_mac[31:0]  <= access_wdata;
      if (store[6'h0A]) result_ip         <= access_wdata;
      if (store[6'h0B]) result_port       <= access_wdata[15:0];
      if (store[6'h0C]) result_enable     <= access_wdata[3:0];
    end

endmodule
