module reset_supervisor (
  input  logic       reset_n,
  input  logic       pll_pix_locked,
  input  logic       pll_sys_locked,

  input  logic       pix_clk,
  input  logic       obj_clk,
  input  logic       sys_clk,
  input  logic       eth_rx_clk,

  input  logic [7:0] domain_reset,

  output logic       pix_rst,
  // the last stage of the pix_clk synchronizer again, one flip-flop for each
  // camera link (0 to 3) and one for the encoder (4), equal to pix_rst on
  // every edge
  output logic [4:0] pix_rst_link,
  output logic       obj_rst,
  output logic       sys_rst,
  output logic       eth_rx_rst,
  output logic [3:0] cam_rst_req
);

  logic power_fail;
  assign power_fail = !reset_n || !pll_pix_locked || !pll_sys_locked;

  // register-bus domain resets arrive as sys_clk pulses; stretch them so
  // that the slowest target clock sees at least 16 cycles of reset
  logic [7:0] stretch_active;
  logic [5:0] stretch_count [8];

  always_ff @(posedge sys_clk or posedge power_fail) begin
    if (power_fail) begin
      stretch_active <= '0;
      for (int i = 0; i < 8; i++) stretch_count[i] <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (domain_reset[i]) begin
          stretch_active[i] <= 1'b1;
          stretch_count[i]  <= '1;
        end else if (stretch_count[i] != 0) begin
          stretch_count[i] <= stretch_count[i] - 1'b1;
        end else begin
          stretch_active[i] <= 1'b0;
        end
      end
    end
  end

  // a sys_clk reset is stretched in pix_clk, because sys_clk itself is
  // being reset. Its request is a level that the reset clears.
  logic       sys_reset_seen;
  logic       sys_reset_last;
  logic       sys_stretch;
  logic [5:0] sys_stretch_count;

  cdc_sync u_sys_request_sync (.clk(pix_clk), .d(domain_reset[3]), .q(sys_reset_seen));

  always_ff @(posedge pix_clk or posedge power_fail) begin
    if (power_fail) begin
      sys_reset_last    <= 1'b0;
      sys_stretch       <= 1'b0;
      sys_stretch_count <= '0;
    end else begin
      sys_reset_last <= sys_reset_seen;
      if (sys_reset_seen && !sys_reset_last) begin
        sys_stretch       <= 1'b1;
        sys_stretch_count <= '1;
      end else if (sys_stretch_count != '0) begin
        sys_stretch_count <= sys_stretch_count - 1'b1;
      end else begin
        sys_stretch <= 1'b0;
      end
    end
  end

  logic pix_request, obj_request, sys_request, eth_rx_request;
  assign pix_request    = power_fail || stretch_active[0];
  assign sys_request    = power_fail || sys_stretch;
  assign obj_request    = power_fail || stretch_active[1];
  assign eth_rx_request = power_fail || stretch_active[2];
  assign cam_rst_req    = {4{power_fail}} | stretch_active[7:4];

  reset_sync #(.COPIES(6)) u_pix_sync (.clk(pix_clk), .arst(pix_request),
                                       .rst({pix_rst_link, pix_rst}));
  reset_sync u_obj_sync    (.clk(obj_clk),    .arst(obj_request),    .rst(obj_rst));
  reset_sync u_sys_sync    (.clk(sys_clk),    .arst(sys_request),    .rst(sys_rst));
  reset_sync u_eth_rx_sync (.clk(eth_rx_clk), .arst(eth_rx_request), .rst(eth_rx_rst));

endmodule
