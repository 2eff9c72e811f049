module reset_sync #(
  // number of copies of the last stage; every copy is its own flip-flop fed
  // from the same second stage, so all copies change on the same edge and a
  // wide reset net can be split by region without a cycle of delay
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              arst,
  output logic [COPIES-1:0] rst
);

  // asserted at once, released after three clean edges of the target clock
  logic [1:0] stages;

`ifndef SYNTHESIS
  // Configuration leaves these flip-flops set, as their set is asynchronous.
  // A simulator that starts them low would run every unit for a cycle before
  // the first reset.
  initial begin
    stages = '1;
    rst    = '1;
  end
`endif

  always_ff @(posedge clk or posedge arst) begin
    if (arst) stages <= '1;
    else      stages <= {stages[0], 1'b0};
  end

  // keep stops synthesis from merging the copies back into one net
  for (genvar k = 0; k < COPIES; k++) begin : gen_last
    (* keep *) always_ff @(posedge clk or posedge arst) begin
      if (arst) rst[k] <= 1'b1;
      else      rst[k] <= stages[1];
    end
  end

endmodule
