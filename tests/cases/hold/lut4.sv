// the LUT4 cell as synth_ecp5 leaves it, so that a chain of them is kept
(* blackbox *)
module LUT4 #(
    parameter logic [15:0] INIT = 16'h0
) (
    input  logic A,
    input  logic B,
    input  logic C,
    input  logic D,
    output logic Z
);
endmodule
