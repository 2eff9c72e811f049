// every bit is synchronized on its own. A multi-bit d must be a Gray count
// or a level held stable for longer than two destination cycles, and it must
// come straight from a register in the source clock.
module cdc_sync #(
  parameter int WIDTH  = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true" *) logic [WIDTH-1:0] stage [STAGES];

  always_ff @(posedge clk) begin
    stage[0] <= d;
    for (int i = 1; i < STAGES; i++)
      stage[i] <= stage[i - 1];
  end

  assign q = stage[STAGES - 1];

endmodule

/* verilator lint_off DECLFILENAME */

// one-cycle pulses cross as toggles. Pulses closer than about three
// destination cycles apart are merged.
module cdc_pulse (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic src_toggle;
  logic dst_toggle;
  logic dst_toggle_last;

  always_ff @(posedge src_clk)
    if (src_rst)
      src_toggle <= 1'b0;
    else if (src_pulse)
      src_toggle <= !src_toggle;

  cdc_sync #(.WIDTH(1)) u_toggle_sync (.clk(dst_clk), .d(src_toggle), .q(dst_toggle));

  always_ff @(posedge dst_clk)
    if (dst_rst) begin
      dst_toggle_last <= dst_toggle;
      dst_pulse       <= 1'b0;
    end else begin
      dst_toggle_last <= dst_toggle;
      dst_pulse       <= dst_toggle != dst_toggle_last;
    end

endmodule

// counts src_step in the source clock and delivers the count to the
// destination clock through a Gray register. dst_count lags by three or four
// destination cycles and never shows a value that was not counted.
module cdc_gray_count #(
  parameter int WIDTH = 4
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_step,
  output logic [WIDTH-1:0] src_count,
  input  logic             dst_clk,
  output logic [WIDTH-1:0] dst_count
);

  logic [WIDTH-1:0] src_gray;
  logic [WIDTH-1:0] src_count_next;
  logic [WIDTH-1:0] dst_gray;

  assign src_count_next = src_count + WIDTH'(src_step);

  always_ff @(posedge src_clk)
    if (src_rst) begin
      src_count <= '0;
      src_gray  <= '0;
    end else begin
      src_count <= src_count_next;
      src_gray  <= src_count_next ^ (src_count_next >> 1);
    end

  cdc_sync #(.WIDTH(WIDTH)) u_gray_sync (.clk(dst_clk), .d(src_gray), .q(dst_gray));

  always_ff @(posedge dst_clk)
    for (int i = 0; i < WIDTH; i++)
      dst_count[i] <= ^(dst_gray >> i);

`ifndef SYNTHESIS
  logic [WIDTH-1:0] src_gray_last;
  logic             src_cleared;
  logic             src_armed;

  // armed by the first reset, which gives the count its first defined value
  initial src_armed = 1'b0;

  always @(posedge src_clk) begin
    src_gray_last <= src_gray;
    src_cleared   <= src_rst;
    src_armed     <= src_armed || src_rst;
    if (src_armed && !src_cleared && !$isunknown(src_gray_last) &&
        $countones(src_gray ^ src_gray_last) > 1)
      $error("cdc_gray_count: Gray count stepped from %h to %h", src_gray_last, src_gray);
  end
`endif

endmodule

/* verilator lint_on DECLFILENAME */
