// the PHY delays RXC against the data (RGMII-ID). Each data input passes a
// DELAYG in SCLK_CENTERED mode, which matches the insertion delay of the
// clock network, so the PHY's own skew centres the capture.
module eth_rgmii_rx (
  input  logic       rgmii_rxc,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,
  input  logic       eth_rx_rst,
  output logic       eth_rx_clk,

  input  logic       sys_clk,
  input  logic       sys_rst,
  input  logic       rx_rd_en,
  output logic [8:0] rx_rd_data,
  output logic       rx_empty
);

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB_20E3;
  localparam int FIFO_DEPTH_LOG2 = 11;

  assign eth_rx_clk = rgmii_rxc;

  // ddr capture
  logic [3:0] rxd_rise;
  logic [3:0] rxd_fall;
  logic       ctl_rise;
  logic       ctl_fall;

  logic [3:0] rxd_delayed;
  logic       ctl_delayed;

  for (genvar i = 0; i < 4; i++) begin : gen_rxd
    DELAYG #(.DEL_MODE("SCLK_CENTERED")) u_rxd_delay (.A(rgmii_rxd[i]), .Z(rxd_delayed[i]));
    IDDRX1F u_rxd (.D(rxd_delayed[i]), .SCLK(eth_rx_clk), .RST(1'b0),
                   .Q0(rxd_rise[i]), .Q1(rxd_fall[i]));
  end

  DELAYG #(.DEL_MODE("SCLK_CENTERED")) u_rx_ctl_delay (.A(rgmii_rx_ctl), .Z(ctl_delayed));
  IDDRX1F u_rx_ctl (.D(ctl_delayed), .SCLK(eth_rx_clk), .RST(1'b0),
                    .Q0(ctl_rise), .Q1(ctl_fall));

  logic [7:0] rx_byte;
  logic       rx_dv;
  logic       rx_er;

  always_ff @(posedge eth_rx_clk) begin
    rx_byte <= {rxd_fall, rxd_rise};
    rx_dv   <= ctl_rise;
    rx_er   <= ctl_rise ^ ctl_fall;
  end

  // framing
  typedef enum logic [1:0] {
    RX_WAIT_IDLE,
    RX_IDLE,
    RX_PREAMBLE,
    RX_DATA
  } rx_state_t;

  rx_state_t   state;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [31:0] delay;
  logic [2:0]  delay_count;
  logic        error_seen;
  logic        overflow;

  logic                     wr_en;
  logic [8:0]               wr_data;
  logic [FIFO_DEPTH_LOG2:0] wr_free;

  eth_crc u_crc (.crc(crc), .data(rx_byte), .next(crc_next));

  // the FCS is held back in a four-byte delay so that only the frame body
  // enters the fifo. The last free place is kept for the end marker.
  always_ff @(posedge eth_rx_clk) begin
    wr_en <= 1'b0;

    if (eth_rx_rst) begin
      state <= RX_WAIT_IDLE;
    end else begin
      case (state)
        RX_WAIT_IDLE:
          if (!rx_dv)
            state <= RX_IDLE;

        RX_IDLE:
          if (rx_dv) begin
            if (rx_byte == 8'hD5)
              state <= RX_DATA;
            else
              state <= RX_PREAMBLE;
            error_seen <= rx_er;
            overflow   <= 1'b0;
            crc         <= 32'hFFFF_FFFF;
            delay_count <= '0;
          end

        RX_PREAMBLE:
          if (!rx_dv) begin
            state <= RX_IDLE;
          end else begin
            error_seen <= error_seen | rx_er;
            if (rx_byte == 8'hD5)
              state <= RX_DATA;
            else if (rx_byte != 8'h55)
              state <= RX_WAIT_IDLE;
          end

        RX_DATA:
          if (rx_dv) begin
            crc        <= crc_next;
            delay      <= {rx_byte, delay[31:8]};
            error_seen <= error_seen | rx_er;
            if (delay_count != 3'd4)
              delay_count <= delay_count + 3'd1;
            if (delay_count == 3'd4) begin
              if (wr_free > 2 && !overflow) begin
                wr_en   <= 1'b1;
                wr_data <= {1'b0, delay[7:0]};
              end else begin
                overflow <= 1'b1;
              end
            end
          end else begin
            wr_en   <= 1'b1;
            wr_data <= {1'b1, 5'd0, overflow, error_seen | (delay_count != 3'd4),
                        crc == CRC_RESIDUE};
            state   <= RX_IDLE;
          end

        default:
          state <= RX_WAIT_IDLE;
      endcase
    end
  end

  async_fifo #(.WIDTH(9), .DEPTH_LOG2(FIFO_DEPTH_LOG2), .REGISTERED_FLAGS(1'b1)) u_rx_fifo (
    .wr_clk(eth_rx_clk), .wr_rst(eth_rx_rst), .wr_en(wr_en), .wr_data(wr_data),
    .wr_free(wr_free),
    .rd_clk(sys_clk), .rd_rst(sys_rst), .rd_en(rx_rd_en), .rd_data(rx_rd_data),
    .rd_empty(rx_empty));

endmodule
