module eth_mdio #(
  parameter int RESET_CYCLES = 1_250_000,
  parameter int WAIT_CYCLES  = 625_000
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic        write,
  input  logic [4:0]  phy,
  input  logic [4:0]  register,
  input  logic [15:0] wdata,
  input  logic        reset_start,
  output logic        busy,
  output logic        refuse,
  output logic [15:0] rdata,

  output logic        mdc,
  output logic        mdio_o,
  output logic        mdio_oe,
  input  logic        mdio_i,
  output logic        phy_reset_n
);

  localparam int RESET_BITS = $clog2(RESET_CYCLES + 1);
  localparam int WAIT_BITS  = $clog2(WAIT_CYCLES + 1);

  // phy reset pulse, then a settling wait in which operations are refused
  logic [RESET_BITS-1:0] reset_count;
  logic [WAIT_BITS-1:0]  wait_count;
  logic        pulse;
  logic        settling;

  always_ff @(posedge clk) begin
    if (rst || reset_start) begin
      pulse       <= 1'b1;
      settling    <= 1'b0;
      reset_count <= RESET_BITS'(RESET_CYCLES - 1);
      wait_count  <= WAIT_BITS'(WAIT_CYCLES - 1);
    end else if (pulse) begin
      if (reset_count == '0)
        pulse <= 1'b0;
      else
        reset_count <= reset_count - 1'b1;
      settling <= reset_count == '0;
    end else if (settling) begin
      if (wait_count == '0)
        settling <= 1'b0;
      else
        wait_count <= wait_count - 1'b1;
    end
  end

  always_ff @(posedge clk)
    phy_reset_n <= !(rst || reset_start || pulse);

  assign refuse = busy || pulse || settling;

  // clause 22 frame, one bit every 64 cycles
  logic [1:0]  sample_sync;
  logic [63:0] frame;
  logic [6:0]  bit_index;
  logic [5:0]  tick;
  logic        reading;

  always_ff @(posedge clk)
    sample_sync <= {sample_sync[0], mdio_i};

  always_ff @(posedge clk) begin
    if (rst || reset_start) begin
      busy    <= 1'b0;
      mdc     <= 1'b0;
      mdio_o  <= 1'b1;
      mdio_oe <= 1'b0;
      if (rst)
        rdata <= '0;
    end else if (!busy) begin
      if (start && !refuse) begin
        busy      <= 1'b1;
        reading   <= !write;
        frame     <= {32'hFFFF_FFFF, 2'b01, write ? 2'b01 : 2'b10, phy, register,
                      write ? 2'b10 : 2'b11, wdata};
        bit_index <= '0;
        tick      <= '0;
      end
    end else begin
      tick <= tick + 6'd1;

      // mdio changes with the falling edge and is sampled at the rising edge
      if (tick == 6'd0) begin
        mdc <= 1'b0;
        if (bit_index == 7'd64) begin
          busy    <= 1'b0;
          mdio_oe <= 1'b0;
          mdio_o  <= 1'b1;
        end else begin
          mdio_o  <= frame[63];
          mdio_oe <= !(reading && bit_index >= 7'd46);
          frame   <= {frame[62:0], 1'b0};
        end
      end

      if (tick == 6'd32) begin
        mdc <= 1'b1;
        if (reading && bit_index >= 7'd48)
          rdata <= {rdata[14:0], sample_sync[1]};
        bit_index <= bit_index + 7'd1;
      end
    end
  end

endmodule
