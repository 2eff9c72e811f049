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

  // request, address and write data are registered next to each unit, so
  // that no decode logic spans two units. They load only with this port's
  // request: without the enable, synthesis merges the identical registers of
  // all ports into one, whose fanout then spans the device. Answers pass
  // straight through, because every unit registers its answer and holds it
  // at zero outside the ack.
  always_ff @(posedge clk) begin
    if (rst) down_req <= 1'b0;
    else     down_req <= up_req;
  end

  always_ff @(posedge clk)
    if (up_req) begin
      down_write <= up_write;
      down_addr  <= up_addr;
      down_wdata <= up_wdata;
    end

  assign up_ack     = down_ack;
  assign up_rdata   = down_rdata;
  assign up_error   = down_error;

endmodule
