module reset_copy #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in,
  output logic [COPIES-1:0] rst_out
);

  // keep stops synthesis from merging the copies back into one net
  for (genvar k = 0; k < COPIES; k++) begin : gen_copy
    (* keep *) always_ff @(posedge clk) rst_out[k] <= rst_in;
  end

endmodule
