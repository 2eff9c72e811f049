module reset_copy #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in,
  output logic [COPIES-1:0] rst_out
);

  // keep stops synthesis from merging the copies back into one net
  for (genvar k = 0; k < COPIES; k++) begin : gen_copy
    // Start asserted, as the supervisor's synchronizer does, so that no unit
    // runs out of reset at the first edge after wake-up. A copy that started
    // low let phy_reset_n rise for one cycle before the PLLs locked.
    initial rst_out[k] = 1'b1;

    (* keep *) always_ff @(posedge clk) rst_out[k] <= rst_in;
  end

endmodule
