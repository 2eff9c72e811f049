// segmentation with its run fifo, so that out-of-context timing sees the
// paths from the fifo's free count into the serializer
module segment_fifo
  import rmc_pkg::*;
(
  input  logic        pix_clk,
  input  logic        pix_rst,
  input  logic        obj_clk,
  input  logic        obj_rst,

  input  logic        ink_valid,
  input  logic [79:0] ink_data,
  input  logic        ink_first,
  input  logic        ink_last,
  input  logic [15:0] ink_y,
  input  logic        ink_gap,
  input  logic        ink_long_gap,
  input  logic        ink_change,

  input  logic        fifo_rd_en,
  output logic [71:0] fifo_rd_data,
  output logic        fifo_empty,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error
);

  logic        rec_valid;
  logic [71:0] rec_data;
  logic [9:0]  fifo_free;

  segment u_segment (
    .pix_clk, .pix_rst,
    .ink_valid, .ink_data, .ink_first, .ink_last, .ink_y, .ink_gap, .ink_long_gap, .ink_change,
    .rec_valid, .rec_data, .fifo_free,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_error
  );

  async_fifo #(.WIDTH(72), .DEPTH_LOG2(9)) u_run_fifo (
    .wr_clk(pix_clk), .wr_rst(pix_rst), .wr_en(rec_valid), .wr_data(rec_data), .wr_free(fifo_free),
    .rd_clk(obj_clk), .rd_rst(obj_rst), .rd_en(fifo_rd_en), .rd_data(fifo_rd_data),
    .rd_empty(fifo_empty)
  );

endmodule
