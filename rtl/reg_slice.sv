module reg_slice (
  input  logic        clk,
  input  logic        rst,

  input  logic        up_req,
  input  logic        up_write,
  input  logic [11:0] up_addr,
  input  logic [31:0] up_wdata,
  output logic        up_ack,
  output logic [31:0] up_rdata,
  output logic        up_error,

  output logic        down_req,
  output logic        down_write,
  output logic [11:0] down_addr,
  output logic [31:0] down_wdata,
  input  logic        down_ack,
  input  logic [31:0] down_rdata,
  input  logic        down_error
);

  // request and address are registered next to each unit, so that no decode
  // logic spans two units. write data passes straight through.
  always_ff @(posedge clk) begin
    if (rst) down_req <= 1'b0;
    else     down_req <= up_req;
  end

  always_ff @(posedge clk) begin
    down_write <= up_write;
    down_addr  <= up_addr;
  end

  assign down_wdata = up_wdata;

  // the answer is registered here too and held at zero outside the ack, so
  // that the fanout can merge all ports with an or
  always_ff @(posedge clk) begin
    up_ack <= down_ack;
    if (down_ack) begin
      up_rdata <= down_rdata;
      up_error <= down_error;
    end else begin
      up_rdata <= '0;
      up_error <= 1'b0;
    end
  end

endmodule
