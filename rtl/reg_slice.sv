// REGISTERED_ANSWER 1 registers the unit's answer in the slice as well, a
// cycle after the unit's, for the fanout of thirteen pix_clk ports spread
// over the device; the fanout's TIMEOUT then counts the extra cycle.
module reg_slice #(
  parameter bit REGISTERED_ANSWER = 1'b0
) (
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
  // all ports into one, whose fanout then spans the device.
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

  // Every unit registers its answer and holds read data and error at zero
  // outside its ack, so the fanout can merge the answers with an or. Without
  // REGISTERED_ANSWER they pass straight through; with it the merge starts
  // at these registers next to the fanout's inputs instead of at the units,
  // and the zero outside the ack holds a cycle later.
  if (REGISTERED_ANSWER) begin : gen_registered
    always_ff @(posedge clk) begin
      if (rst) up_ack <= 1'b0;
      else     up_ack <= down_ack;
      up_rdata <= down_rdata;
      up_error <= down_error;
    end
  end else begin : gen_through
    assign up_ack   = down_ack;
    assign up_rdata = down_rdata;
    assign up_error = down_error;
  end

endmodule
