module sdram_io (
  input  logic        clk,

  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_oe,
  output logic [31:0] dq_in,

  output wire         sdram_cke,
  output wire         sdram_cs_n,
  output wire         sdram_ras_n,
  output wire         sdram_cas_n,
  output wire         sdram_we_n,
  output wire  [1:0]  sdram_ba,
  output wire  [12:0] sdram_a,
  inout  wire  [31:0] sdram_dq,
  output wire  [3:0]  sdram_dqm
);

  // command, address and mask outputs
  logic [23:0] control;
  wire  [23:0] control_pin;

  assign control = {cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm};
  assign {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n,
          sdram_ba, sdram_a, sdram_dqm} = control_pin;

  for (genvar i = 0; i < 24; i++) begin : gen_control
    ODDRX1F u_oddr (.SCLK(clk), .RST(1'b0), .D0(control[i]), .D1(control[i]), .Q(control_pin[i]));
  end

  // data with one enable flop per pin, kept apart by the attribute so that
  // synthesis does not merge them and each can sit beside its pad
  for (genvar i = 0; i < 32; i++) begin : gen_dq
    logic oe_q;
    wire  out_pin;
    logic unused_fall;

    (* keep *)
    always_ff @(posedge clk) oe_q <= dq_oe;

    ODDRX1F u_oddr (.SCLK(clk), .RST(1'b0), .D0(dq_out[i]), .D1(dq_out[i]), .Q(out_pin));
    IDDRX1F u_iddr (.SCLK(clk), .RST(1'b0), .D(sdram_dq[i]), .Q0(dq_in[i]), .Q1(unused_fall));
    assign sdram_dq[i] = oe_q ? out_pin : 1'bz;
  end

endmodule
