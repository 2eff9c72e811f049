// the capture write fifo, built like async_fifo with two changes for timing.
// The write side takes every write without a full check, because the pixel
// side admits a line only into room that it has counted, and its free count
// trails the write pointer by a cycle. The read side's empty flag is a
// register, set a cycle after the write pointer is seen.
module capture_fifo #(
  parameter int WIDTH      = 64,
  parameter int DEPTH_LOG2 = 8
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic [DEPTH_LOG2:0]   wr_free,
  output logic                  wr_free_valid,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  input  logic                  rd_en,
  output logic [WIDTH-1:0]      rd_data,
  output logic                  rd_empty
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] value;
    value[DEPTH_LOG2] = gray[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--)
      value[i] = value[i + 1] ^ gray[i];
    return value;
  endfunction

  logic [WIDTH-1:0] memory [DEPTH];

  // write side
  logic [DEPTH_LOG2:0] wr_ptr;
  logic [DEPTH_LOG2:0] wr_gray;
  logic [DEPTH_LOG2:0] wr_seen_rd_ptr;
  logic                wr_hold;
  logic                wr_clear;
  logic                wr_accept;
  logic [DEPTH_LOG2:0] wr_ptr_next;

  // read side
  logic [DEPTH_LOG2:0] rd_ptr;
  logic [DEPTH_LOG2:0] rd_gray;
  logic [DEPTH_LOG2:0] rd_seen_wr_ptr;
  logic                rd_hold;
  logic                rd_request;
  logic                rd_acknowledge;
  logic                rd_accept;
  logic                rd_ready;

  // crossings
  logic [DEPTH_LOG2:0] rd_gray_at_wr;
  logic [DEPTH_LOG2:0] wr_gray_at_rd;
  logic                rd_request_at_wr;
  logic                rd_acknowledge_at_wr;
  logic                wr_clear_at_rd;

  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_rd_gray_sync (
    .clk(wr_clk), .d(rd_gray), .q(rd_gray_at_wr));
  cdc_sync #(.WIDTH(2)) u_rd_flag_sync (
    .clk(wr_clk), .d({rd_request, rd_acknowledge}), .q({rd_request_at_wr, rd_acknowledge_at_wr}));
  cdc_sync #(.WIDTH(DEPTH_LOG2 + 1)) u_wr_gray_sync (
    .clk(rd_clk), .d(wr_gray), .q(wr_gray_at_rd));
  cdc_sync #(.WIDTH(1)) u_wr_flag_sync (
    .clk(rd_clk), .d(wr_clear), .q(wr_clear_at_rd));

  // the free count reads zero during a flush and for a cycle after it, which
  // is not a level
  logic wr_was_open;

  always_ff @(posedge wr_clk)
    wr_was_open <= !wr_hold && !wr_rst;

  assign wr_free_valid = wr_was_open && !wr_hold;

  // write port
  assign wr_accept   = wr_en && !wr_hold && !wr_rst;
  assign wr_ptr_next = wr_ptr + (DEPTH_LOG2 + 1)'(wr_accept);

  always_ff @(posedge wr_clk)
    if (wr_accept)
      memory[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;

  always_ff @(posedge wr_clk) begin
    wr_seen_rd_ptr <= from_gray(rd_gray_at_wr);

    if (wr_rst) begin
      wr_hold  <= 1'b1;
      wr_clear <= 1'b1;
      wr_ptr   <= '0;
      wr_gray  <= '0;
      wr_free  <= '0;
    end else if (!wr_hold && rd_request_at_wr) begin
      wr_hold  <= 1'b1;
      wr_clear <= 1'b1;
      wr_ptr   <= '0;
      wr_gray  <= '0;
      wr_free  <= '0;
    end else if (wr_hold) begin
      if (wr_clear && rd_acknowledge_at_wr)
        wr_clear <= 1'b0;
      else if (!wr_clear && !rd_acknowledge_at_wr)
        wr_hold <= 1'b0;
      wr_free <= '0;
    end else begin
      wr_ptr  <= wr_ptr_next;
      wr_gray <= to_gray(wr_ptr_next);
      wr_free <= (DEPTH_LOG2 + 1)'(DEPTH) - (wr_ptr - wr_seen_rd_ptr);
    end
  end

  // read port. The empty flag is prepared for both outcomes of this cycle's
  // read from the write pointer seen a cycle ago, so it may report empty a
  // cycle late but never reports data that is not there.
  assign rd_empty  = !rd_ready;
  assign rd_accept = rd_en && rd_ready && !rd_rst;

  always_ff @(posedge rd_clk)
    if (rd_accept)
      rd_data <= memory[rd_ptr[DEPTH_LOG2-1:0]];

  // both outcomes are compared before the read picks one, so that the read
  // enable from the channel is not folded into the pointer compare
  logic rd_more_after_read;
  logic rd_more_now;

  assign rd_more_after_read = rd_seen_wr_ptr != rd_ptr + 1'b1;
  assign rd_more_now        = rd_seen_wr_ptr != rd_ptr;

  always_ff @(posedge rd_clk) begin
    rd_seen_wr_ptr <= from_gray(wr_gray_at_rd);
    rd_ready       <= !rd_rst && !wr_clear_at_rd && (rd_acknowledge || !rd_hold)
                   && (rd_accept ? rd_more_after_read : rd_more_now);

    if (rd_rst) begin
      rd_hold        <= 1'b1;
      rd_request     <= 1'b1;
      rd_acknowledge <= 1'b0;
    end else if (wr_clear_at_rd) begin
      rd_hold        <= 1'b1;
      rd_request     <= 1'b0;
      rd_acknowledge <= 1'b1;
      rd_ptr         <= '0;
      rd_gray        <= '0;
    end else if (rd_acknowledge) begin
      rd_hold        <= 1'b0;
      rd_acknowledge <= 1'b0;
    end else if (rd_accept) begin
      rd_ptr  <= rd_ptr + 1'b1;
      rd_gray <= to_gray(rd_ptr + 1'b1);
    end
  end

`ifndef SYNTHESIS
  // gray pointers step by one outside a flush, and no write finds the fifo
  // full
  logic [DEPTH_LOG2:0] wr_gray_last;
  logic [DEPTH_LOG2:0] rd_gray_last;

  // armed by the first reset, which gives the pointers and the hold flags
  // their first defined values
  logic wr_armed;
  logic rd_armed;

  initial begin
    wr_armed = 1'b0;
    rd_armed = 1'b0;
  end

  always @(posedge wr_clk) begin
    wr_gray_last <= wr_gray;
    wr_armed     <= wr_armed || wr_rst;
    if (wr_armed && !wr_hold && !$isunknown(wr_gray_last) && $countones(wr_gray ^ wr_gray_last) > 1)
      $error("capture_fifo: write Gray pointer stepped from %h to %h", wr_gray_last, wr_gray);
    if (wr_accept && wr_ptr - wr_seen_rd_ptr >= (DEPTH_LOG2 + 1)'(DEPTH))
      $error("capture_fifo: write into a full fifo");
  end

  always @(posedge rd_clk) begin
    rd_gray_last <= rd_gray;
    rd_armed     <= rd_armed || rd_rst;
    if (rd_armed && !rd_hold && !$isunknown(rd_gray_last) && $countones(rd_gray ^ rd_gray_last) > 1)
      $error("capture_fifo: read Gray pointer stepped from %h to %h", rd_gray_last, rd_gray);
  end
`endif

endmodule
