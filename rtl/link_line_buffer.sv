// Two banks of 512 words, even word addresses in one and odd in the other, so
// that the reader takes a word pair per cycle. The start of every line is
// even, so a pair never straddles the banks in the other order.
module link_line_buffer (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,

  input  logic        header_write,
  input  logic [1:0]  header_index,
  input  logic [23:0] header_data,

  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [8:0]  rd_row,
  output logic [63:0] rd_data,
  input  logic [1:0]  header_read_index,
  output logic [23:0] header_read_data
);

  logic [31:0] even_bank [512];
  logic [31:0] odd_bank  [512];

  always_ff @(posedge wr_clk)
    if (wr_en && !wr_addr[0])
      even_bank[wr_addr[9:1]] <= wr_data;

  always_ff @(posedge wr_clk)
    if (wr_en && wr_addr[0])
      odd_bank[wr_addr[9:1]] <= wr_data;

  always_ff @(posedge rd_clk)
    if (rd_en)
      rd_data <= {odd_bank[rd_row], even_bank[rd_row]};

  // Header slots, camera flags and line number, in LUT RAM. The read is
  // asynchronous and is made at least two rd_clk cycles after the committed
  // count that covers the slot has passed its synchronizer.
  (* ram_style = "distributed" *) logic [23:0] header_slot [4];

  always_ff @(posedge wr_clk)
    if (header_write)
      header_slot[header_index] <= header_data;

  assign header_read_data = header_slot[header_read_index];

endmodule
