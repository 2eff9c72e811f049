// Shallow LUT RAMs for the address tie test: a 4-word RAM with separate
// write and read addresses and initial contents, and an 8-word RAM read and
// written at one address.
module shallow_rams (
  input  wire       clk,
  input  wire       we_a,
  input  wire [1:0] wa_a,
  input  wire [1:0] ra_a,
  input  wire [5:0] di_a,
  output wire [5:0] do_a,
  input  wire       we_b,
  input  wire [2:0] ad_b,
  input  wire [3:0] di_b,
  output wire [3:0] do_b
);
  reg [5:0] mem_a [0:3];
  reg [3:0] mem_b [0:7];

  initial begin
    mem_a[0] = 6'h15;
    mem_a[1] = 6'h2a;
    mem_a[2] = 6'h0f;
    mem_a[3] = 6'h30;
  end

  always @(posedge clk) if (we_a) mem_a[wa_a] <= di_a;
  assign do_a = mem_a[ra_a];

  always @(posedge clk) if (we_b) mem_b[ad_b] <= di_b;
  assign do_b = mem_b[ad_b];
endmodule
