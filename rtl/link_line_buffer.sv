// Two banks of 512 words, even word addresses in one and odd in the other, so
// that the reader takes a word pair per cycle. The start of every line is
// even, so a pair never straddles the banks in the other order.
module link_line_buffer (
  input  logic        wr_clk,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [31:0] wr_data,

  input  logic        rd_clk,
  input  logic        rd_en,
  input  logic [8:0]  rd_row,
  output logic [63:0] rd_data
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

endmodule
