// the register engine with its inputs registered, as the parser and the
// bridges drive them, so that its session checks are timed from flops
module engine_island (
  input  logic        clk,
  input  logic        rst,
  input  logic        request_valid,
  output logic        request_taken,
  input  logic [47:0] request_mac,
  input  logic [31:0] request_ip,
  input  logic [15:0] request_port,
  input  logic [15:0] request_length,
  input  logic [95:0] request_header,
  output logic [7:0]  operation_addr,
  input  logic [31:0] operation_data,
  output logic        bus_req,
  output logic        bus_write,
  output logic [23:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ready,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_error,
  output logic        response_valid,
  input  logic        response_done,
  output logic [47:0] response_mac,
  output logic [31:0] response_ip,
  output logic [15:0] response_port,
  output logic [95:0] response_header,
  input  logic [7:0]  response_word_addr,
  output logic [31:0] response_word
);

  logic        held_valid;
  logic [47:0] held_mac;
  logic [31:0] held_ip;
  logic [15:0] held_port;
  logic [15:0] held_length;
  logic [95:0] held_header;
  logic [31:0] held_operation;
  logic        held_ready;
  logic        held_ack;
  logic [31:0] held_rdata;
  logic        held_error;
  logic        held_done;
  logic [7:0]  held_word_addr;

  always_ff @(posedge clk) begin
    held_valid     <= request_valid;
    held_mac       <= request_mac;
    held_ip        <= request_ip;
    held_port      <= request_port;
    held_length    <= request_length;
    held_header    <= request_header;
    held_operation <= operation_data;
    held_ready     <= bus_ready;
    held_ack       <= bus_ack;
    held_rdata     <= bus_rdata;
    held_error     <= bus_error;
    held_done      <= response_done;
    held_word_addr <= response_word_addr;
  end

  regbus_engine u_engine (
    .clk(clk), .rst(rst),
    .request_valid(held_valid), .request_taken(request_taken),
    .request_mac(held_mac), .request_ip(held_ip), .request_port(held_port),
    .request_length(held_length), .request_header(held_header),
    .operation_addr(operation_addr), .operation_data(held_operation),
    .bus_req(bus_req), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_ready(held_ready), .bus_ack(held_ack), .bus_rdata(held_rdata), .bus_error(held_error),
    .response_valid(response_valid), .response_done(held_done),
    .response_mac(response_mac), .response_ip(response_ip), .response_port(response_port),
    .response_header(response_header), .response_word_addr(held_word_addr),
    .response_word(response_word));

endmodule
