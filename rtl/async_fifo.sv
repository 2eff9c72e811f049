// a reset of either side flushes the whole fifo. The two sides run a
// four-phase handshake so that both pointers return to zero together and
// neither side uses the other's Gray pointer while it is being cleared.
// REGISTERED_FLAGS keeps the empty flag and the free count's zero test in
// registers formed a cycle ahead. The outputs are the same in every cycle,
// but the read and write accepts then start at flip-flops.
module async_fifo #(
  parameter int WIDTH            = 72,
  parameter int DEPTH_LOG2       = 9,
  parameter bit REGISTERED_FLAGS = 1'b0
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_en,
  input  logic [WIDTH-1:0]      wr_data,
  output logic [DEPTH_LOG2:0]   wr_free,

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

  // each bit as its own parity, so the mapper sees no chain to share
  function automatic logic [DEPTH_LOG2:0] from_gray_parallel(input logic [DEPTH_LOG2:0] gray);
    logic [DEPTH_LOG2:0] value;
    for (int i = 0; i <= DEPTH_LOG2; i++)
      value[i] = ^(gray >> i);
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
  logic                rd_hold;
  logic                rd_request;
  logic                rd_acknowledge;
  logic                rd_accept;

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

  // write port
  logic wr_room;

  assign wr_accept   = wr_en && !wr_hold && !wr_rst && wr_room;
  assign wr_ptr_next = wr_ptr + (DEPTH_LOG2 + 1)'(wr_accept);

  always_ff @(posedge wr_clk)
    if (wr_accept)
      memory[wr_ptr[DEPTH_LOG2-1:0]] <= wr_data;

  if (REGISTERED_FLAGS) begin : gen_write_flags
    // the free count is zero exactly when the next pointer is a whole fifo
    // ahead of the seen read pointer
    logic [DEPTH_LOG2:0] wr_ptr_plus_one;
    logic [DEPTH_LOG2:0] wr_full_ptr;

    assign wr_full_ptr = {!wr_seen_rd_ptr[DEPTH_LOG2], wr_seen_rd_ptr[DEPTH_LOG2-1:0]};

    always_ff @(posedge wr_clk) begin
      wr_seen_rd_ptr <= from_gray_parallel(rd_gray_at_wr);
      wr_room <= !wr_rst && !wr_hold && !rd_request_at_wr
              && (wr_accept ? wr_ptr_plus_one != wr_full_ptr : wr_ptr != wr_full_ptr);

      if (wr_rst || wr_hold || rd_request_at_wr)
        wr_ptr_plus_one <= (DEPTH_LOG2 + 1)'(1);
      else if (wr_accept)
        wr_ptr_plus_one <= wr_ptr_plus_one + 1'b1;
    end
  end else begin : gen_write_flags
    assign wr_room = wr_free != 0;

    always_ff @(posedge wr_clk)
      wr_seen_rd_ptr <= from_gray(rd_gray_at_wr);
  end

  always_ff @(posedge wr_clk) begin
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
      // DEPTH - (wr_ptr_next - wr_seen_rd_ptr), with DEPTH added as the top bit
      wr_free <= {!wr_seen_rd_ptr[DEPTH_LOG2], wr_seen_rd_ptr[DEPTH_LOG2-1:0]} - wr_ptr_next;
    end
  end

  // read port
  // rd_gray always follows rd_ptr, and equal Gray counts are equal counts
  logic [DEPTH_LOG2:0] rd_gray_next;

  assign rd_accept = rd_en && !rd_empty && !rd_rst;

  always_ff @(posedge rd_clk)
    if (rd_accept)
      rd_data <= memory[rd_ptr[DEPTH_LOG2-1:0]];

  if (REGISTERED_FLAGS) begin : gen_read_flags
    // the flag compares the pointer that the next cycle will hold with the
    // synchronized write pointer, which is one register nearer than in the
    // plain version, so the flag changes in the same cycle as there
    logic [DEPTH_LOG2:0] rd_ptr_plus_two;
    logic                rd_ready;

    assign rd_empty = !rd_ready;

    always_ff @(posedge rd_clk) begin
      rd_ready <= !rd_rst && !wr_clear_at_rd && (rd_acknowledge || !rd_hold)
               && (rd_accept ? rd_gray_next != wr_gray_at_rd : rd_gray != wr_gray_at_rd);

      if (rd_rst || wr_clear_at_rd) begin
        rd_gray_next    <= to_gray((DEPTH_LOG2 + 1)'(1));
        rd_ptr_plus_two <= (DEPTH_LOG2 + 1)'(2);
      end else if (rd_accept) begin
        rd_gray_next    <= to_gray(rd_ptr_plus_two);
        rd_ptr_plus_two <= rd_ptr_plus_two + 1'b1;
      end
    end
  end else begin : gen_read_flags
    logic [DEPTH_LOG2:0] rd_seen_wr_gray;

    assign rd_empty     = rd_hold || rd_gray == rd_seen_wr_gray;
    assign rd_gray_next = to_gray(rd_ptr + 1'b1);

    always_ff @(posedge rd_clk)
      rd_seen_wr_gray <= wr_gray_at_rd;
  end

  always_ff @(posedge rd_clk) begin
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
      rd_gray <= rd_gray_next;
    end
  end

`ifndef SYNTHESIS
  // gray pointers step by one outside a flush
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
      $error("async_fifo: write Gray pointer stepped from %h to %h", wr_gray_last, wr_gray);
  end

  always @(posedge rd_clk) begin
    rd_gray_last <= rd_gray;
    rd_armed     <= rd_armed || rd_rst;
    if (rd_armed && !rd_hold && !$isunknown(rd_gray_last) && $countones(rd_gray ^ rd_gray_last) > 1)
      $error("async_fifo: read Gray pointer stepped from %h to %h", rd_gray_last, rd_gray);
  end
`endif

endmodule
