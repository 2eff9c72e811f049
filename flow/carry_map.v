// $alu with a constant carry-in, as one CCU2C chain that makes its own
// carry-in. nextpnr-ecp5 0.11 puts a feed-in CCU2C before every chain whose
// CIN is a net, constant or not, and a feed-out CCU2C after every chain whose
// COUT is read. Here the first half-slice of the chain holds the constant
// (propagate 0, generate CI), so CIN is left open, and the carry out of the
// top bit comes out as a sum where the last CCU2C has a spare half.
// Other $alu cells fail here and go to the stock map.

(* techmap_celltype = "$alu" *)
module _70_rmc_alu (A, B, CI, BI, X, Y, CO);
  parameter A_SIGNED = 0;
  parameter B_SIGNED = 0;
  parameter A_WIDTH = 1;
  parameter B_WIDTH = 1;
  parameter Y_WIDTH = 1;
  parameter _TECHMAP_CONSTMSK_CI_ = 0;
  parameter _TECHMAP_CONSTVAL_CI_ = 0;

  (* force_downto *) input  [A_WIDTH-1:0] A;
  (* force_downto *) input  [B_WIDTH-1:0] B;
  (* force_downto *) output [Y_WIDTH-1:0] X, Y;
  (* force_downto *) output [Y_WIDTH-1:0] CO;
  input CI, BI;

  wire _TECHMAP_FAIL_ = Y_WIDTH <= 4 || _TECHMAP_CONSTMSK_CI_ != 1;

  // half 0 makes the carry, halves 1 to Y_WIDTH are the bits, and one more
  // half passes the top carry out when the count is odd
  localparam HALVES = Y_WIDTH + 1 + ((Y_WIDTH + 1) % 2);
  localparam CELLS = HALVES / 2;
  localparam CARRY_INIT = _TECHMAP_CONSTVAL_CI_ ? 16'h000f : 16'h0000;

  (* force_downto *) wire [Y_WIDTH-1:0] a_ext, b_ext;
  \$pos #(.A_SIGNED(A_SIGNED), .A_WIDTH(A_WIDTH), .Y_WIDTH(Y_WIDTH)) a_pos (.A(A), .Y(a_ext));
  \$pos #(.A_SIGNED(B_SIGNED), .A_WIDTH(B_WIDTH), .Y_WIDTH(Y_WIDTH)) b_pos (.A(B), .Y(b_ext));

  (* force_downto *) wire [Y_WIDTH-1:0] b_inv = BI ? ~b_ext : b_ext;

  // inputs and outputs of every half, in chain order
  (* force_downto *) wire [HALVES-1:0] half_a, half_b, half_c, half_d, half_s;
  (* force_downto *) wire [CELLS:0] cell_carry;

  assign half_a = {{(HALVES - Y_WIDTH - 1){1'b1}}, a_ext, 1'b0};
  assign half_b = {{(HALVES - Y_WIDTH - 1){1'b1}}, b_ext, 1'b0};
  assign half_c = {{(HALVES - Y_WIDTH - 1){1'b1}}, {Y_WIDTH{BI}}, 1'b1};
  assign half_d = {HALVES{1'b1}};
  assign cell_carry[0] = 1'bx;

  genvar i;
  generate
    for (i = 0; i < CELLS; i = i + 1) begin : cell
      localparam [15:0] LOW_INIT  = (i == 0) ? CARRY_INIT : 16'h96aa;
      localparam [15:0] HIGH_INIT = (2 * i + 1 > Y_WIDTH) ? 16'h0000 : 16'h96aa;

      CCU2C #(
        .INIT0(LOW_INIT), .INIT1(HIGH_INIT),
        .INJECT1_0("NO"), .INJECT1_1("NO")
      ) ccu2c (
        .CIN(cell_carry[i]),
        .A0(half_a[2*i]), .B0(half_b[2*i]), .C0(half_c[2*i]), .D0(half_d[2*i]),
        .A1(half_a[2*i+1]), .B1(half_b[2*i+1]), .C1(half_c[2*i+1]), .D1(half_d[2*i+1]),
        .S0(half_s[2*i]), .S1(half_s[2*i+1]),
        .COUT(cell_carry[i+1])
      );
    end

    // bit k sits in half k + 1; its carry out is the carry into half k + 2,
    // which is a cell's COUT for an upper half and otherwise comes from the
    // carry into its cell, or from the spare half for the top bit
    for (i = 0; i < Y_WIDTH; i = i + 1) begin : bit_out
      assign Y[i] = half_s[i+1];
      if ((i + 1) % 2 == 1)
        assign CO[i] = cell_carry[(i + 2) / 2];
      else if (i == Y_WIDTH - 1)
        assign CO[i] = half_s[i+2];
      else
        assign CO[i] = (a_ext[i] & b_inv[i]) | (cell_carry[(i + 1) / 2] & (a_ext[i] | b_inv[i]));
    end
  endgenerate

  assign X = a_ext ^ b_inv;
endmodule
