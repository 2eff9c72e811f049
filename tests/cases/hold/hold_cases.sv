// Each top has a short flop-to-flop data path and a counter, so that the
// routed report has an interior path on clk and a Fmax line.

module single_clock (
    input  logic clk,
    input  logic d,
    output logic q,
    output logic count_top
);
    logic [3:0] count = '0;
    (* keep *) logic launch;

    always_ff @(posedge clk) count <= count + 1'b1;
    assign count_top = count[3];

    always_ff @(posedge clk) launch <= d;
    always_ff @(posedge clk) q <= launch;
endmodule

// capture clock behind eight LUTs: hold fails in silicon by the chain delay
module late_capture (
    input  logic clk,
    input  logic d,
    output logic q,
    output logic count_top
);
    logic [3:0] count = '0;
    (* keep *) logic launch;
    (* keep *) logic [8:0] late_clk;

    always_ff @(posedge clk) count <= count + 1'b1;
    assign count_top = count[3];

    assign late_clk[0] = clk;
    for (genvar i = 0; i < 8; i++) begin : chain
        (* keep *) LUT4 #(.INIT(16'haaaa)) buffer (
            .A(late_clk[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(late_clk[i + 1]));
    end

    always_ff @(posedge clk) launch <= d;
    always_ff @(posedge late_clk[8]) q <= launch;
endmodule

// launch clock behind the same chain: hold holds in silicon
module late_launch (
    input  logic clk,
    input  logic d,
    output logic q,
    output logic count_top
);
    logic [3:0] count = '0;
    (* keep *) logic launch;
    (* keep *) logic [8:0] late_clk;

    always_ff @(posedge clk) count <= count + 1'b1;
    assign count_top = count[3];

    assign late_clk[0] = clk;
    for (genvar i = 0; i < 8; i++) begin : chain
        (* keep *) LUT4 #(.INIT(16'haaaa)) buffer (
            .A(late_clk[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(late_clk[i + 1]));
    end

    always_ff @(posedge late_clk[8]) launch <= d;
    always_ff @(posedge clk) q <= launch;
endmodule

// CLKOS lags CLKOP by a quarter of 10 ns, so a capture on CLKOS of data
// launched on CLKOP through one short net fails hold by about 1.5 ns
module pll_phase (
    input  logic clk,
    input  logic d,
    output logic q,
    output logic count_top
);
    logic early_clk, late_clk;
    logic [3:0] count = '0;
    (* keep *) logic launch;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(3), .CLKOS_FPHASE(4)
    ) pll (
        .CLKI(clk), .CLKFB(early_clk), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
        .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(early_clk), .CLKOS(late_clk), .CLKOS2(), .CLKOS3(),
        .LOCK(), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    always_ff @(posedge early_clk) count <= count + 1'b1;
    assign count_top = count[3];

    always_ff @(posedge early_clk) launch <= d;
    always_ff @(posedge late_clk) q <= launch;
endmodule
