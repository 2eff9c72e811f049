// thirteen register ports of pix_clk behind one fanout, each with its slice
// and a stand-in unit that answers one cycle after the request
module readback_island (
  input  logic             clk,
  input  logic             rst,
  input  logic             req,
  input  logic             write,
  input  logic [23:0]      addr,
  input  logic [31:0]      wdata,
  output logic             ack,
  output logic [31:0]      rdata,
  output logic             error,
  input  logic [12:0][31:0] unit_value
);

  localparam int PORTS = 13;

  logic [PORTS-1:0]    port_req;
  logic [PORTS-1:0]    port_ack;
  logic [PORTS-1:0]    port_error;
  logic [PORTS*32-1:0] port_rdata;
  logic                port_write;
  logic [11:0]         port_addr;
  logic [31:0]         port_wdata;

  reg_fanout #(
    .PORTS(PORTS),
    .PORT_MAP({16'h5000,
               16'h2303, 16'h2203, 16'h2103, 16'h2003,
               16'h2302, 16'h2202, 16'h2102, 16'h2002,
               16'h1300, 16'h1200, 16'h1100, 16'h1000})
  ) u_fanout (
    .clk(clk), .rst(rst),
    .req(req), .write(write), .addr(addr), .wdata(wdata),
    .ack(ack), .rdata(rdata), .error(error),
    .reg_req(port_req), .reg_write(port_write), .reg_addr(port_addr),
    .reg_wdata(port_wdata), .reg_ack(port_ack), .reg_rdata(port_rdata),
    .reg_error(port_error)
  );

  for (genvar k = 0; k < PORTS; k++) begin : gen_unit
    logic        unit_req;
    logic        unit_write;
    logic [11:0] unit_addr;
    logic [31:0] unit_wdata;
    logic        unit_ack;
    logic [31:0] unit_rdata;
    logic        unit_error;

    reg_slice u_slice (
      .clk(clk), .rst(rst),
      .up_req(port_req[k]), .up_write(port_write), .up_addr(port_addr),
      .up_wdata(port_wdata), .up_ack(port_ack[k]), .up_rdata(port_rdata[32*k +: 32]),
      .up_error(port_error[k]),
      .down_req(unit_req), .down_write(unit_write), .down_addr(unit_addr),
      .down_wdata(unit_wdata), .down_ack(unit_ack), .down_rdata(unit_rdata),
      .down_error(unit_error)
    );

    always_ff @(posedge clk) begin
      unit_ack   <= unit_req;
      unit_error <= unit_req && unit_addr[11];
      unit_rdata <= !unit_req ? 32'd0 : unit_write ? unit_wdata : unit_value[k] ^ {20'd0, unit_addr};
    end
  end

endmodule
