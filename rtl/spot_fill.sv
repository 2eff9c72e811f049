module spot_fill (
  input  logic        pix_clk,
  input  logic        pix_rst,

  output logic [13:0] fill_index,
  output logic [10:0] fill_hue,
  output logic [9:0]  fill_chroma
);

  localparam int ENTRIES_LOG2 = 14;
  localparam int QUOTIENT     = 8;
  localparam int DEPTH        = QUOTIENT + 1;

  logic [ENTRIES_LOG2-1:0] entering;
  logic [9:0]              remainder [QUOTIENT+1];
  logic [9:0]              divisor   [QUOTIENT+1];
  logic [2:0]              sector    [QUOTIENT+1];
  logic [QUOTIENT-1:0]     quotient  [QUOTIENT+1];

  // index counters, DEPTH apart
  // The divider stages have no reset, so for DEPTH cycles after a reset the
  // output index does not belong to the hue and chroma beside it. Every
  // camera's fill restarts on the same edge and writes nothing that early.
  always_ff @(posedge pix_clk)
    if (pix_rst) begin
      entering   <= '0;
      fill_index <= ENTRIES_LOG2'(-DEPTH);
    end else begin
      entering   <= entering + 1'b1;
      fill_index <= fill_index + 1'b1;
    end

  // cell centre and sector, then one quotient bit a stage
  always_ff @(posedge pix_clk) begin
    logic [6:0] u, v;
    logic [8:0] red_size, blue_size;
    logic [9:0] size_sum, size_difference;

    // |R| and |B| of the centre, R = 8u + 3 and B = -(8v + 3)
    u         = entering[13:7];
    v         = entering[6:0];
    red_size  = u[6] ? {~u[5:0], 3'b101} : {u[5:0], 3'b011};
    blue_size = v[6] ? {~v[5:0], 3'b101} : {v[5:0], 3'b011};

    size_sum        = 10'(red_size) + 10'(blue_size);
    size_difference = 10'(red_size) - 10'(blue_size);

    quotient[0] <= '0;
    if (u[6] == v[6]) begin
      remainder[0] <= 10'(blue_size);
      divisor[0]   <= size_sum;
      sector[0]    <= u[6] ? 3'd3 : 3'd0;
    end else if (size_difference[9]) begin
      remainder[0] <= 10'(red_size);
      divisor[0]   <= 10'(blue_size);
      sector[0]    <= u[6] ? 3'd1 : 3'd4;
    end else begin
      remainder[0] <= size_difference;
      divisor[0]   <= 10'(red_size);
      sector[0]    <= u[6] ? 3'd2 : 3'd5;
    end

    for (int s = 1; s <= QUOTIENT; s++) begin
      logic [10:0] doubled;
      logic [10:0] reduced;

      doubled = {remainder[s-1], 1'b0};
      reduced = doubled - 11'(divisor[s-1]);
      remainder[s] <= reduced[10] ? doubled[9:0] : reduced[9:0];
      quotient[s]  <= {quotient[s-1][QUOTIENT-2:0], !reduced[10]};
      divisor[s]   <= divisor[s-1];
      sector[s]    <= sector[s-1];
    end
  end

  assign fill_hue    = {sector[QUOTIENT], quotient[QUOTIENT]};
  assign fill_chroma = divisor[QUOTIENT];

endmodule
