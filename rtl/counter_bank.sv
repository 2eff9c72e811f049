// Status counters that step at most once every few cycles share one adder.
// Each counter collects its steps in a small pending count, and an update
// slot visits the counters in turn and adds the pending count into the value
// held in LUT RAM. A read has a read port of its own, and the update of a
// read cycle waits. The RAM is never cleared: a reset clears a
// valid bit per counter instead, and a counter reads zero until its first
// update has written it.
module counter_bank #(
  parameter int COUNTERS = 5,
  parameter int WIDTH    = 32
) (
  input  logic                         clk,
  input  logic                         rst,

  input  logic [COUNTERS-1:0]          step,

  input  logic                         read,
  input  logic [$clog2(COUNTERS)-1:0]  read_index,
  output logic [WIDTH-1:0]             read_value
);

  localparam int INDEX_BITS = $clog2(COUNTERS);

  (* ram_style = "distributed" *) logic [WIDTH-1:0] value [COUNTERS];

  logic [1:0]            pending [COUNTERS];
  logic [COUNTERS-1:0]   valid;
  logic [INDEX_BITS-1:0] slot;
  logic [WIDTH-1:0]      current;
  logic                  update;

  // the step and the register read have a read port each, so that the
  // register decode reaches only the write enable and not the adder
  assign current    = valid[slot] ? value[slot] : '0;
  assign read_value = valid[read_index] ? value[read_index] : '0;
  assign update     = !read && !rst;

  always_ff @(posedge clk)
    if (update)
      value[slot] <= current + WIDTH'(pending[slot]);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot  <= '0;
      valid <= '0;
      for (int i = 0; i < COUNTERS; i++)
        pending[i] <= '0;
    end else begin
      if (update) begin
        slot        <= slot == INDEX_BITS'(COUNTERS - 1) ? '0 : slot + 1'b1;
        valid[slot] <= 1'b1;
      end
      for (int i = 0; i < COUNTERS; i++)
        if (update && slot == INDEX_BITS'(i))
          pending[i] <= 2'(step[i]);
        else
          pending[i] <= pending[i] + 2'(step[i]);
    end
  end

`ifndef SYNTHESIS
  // a full pending count would lose a step, checked from the first reset on
  logic armed;

  initial armed = 1'b0;

  always @(posedge clk) begin
    armed <= armed || rst;
    for (int i = 0; i < COUNTERS; i++)
      if (armed && !rst && step[i] && pending[i] == 2'd3 && !(update && slot == INDEX_BITS'(i)))
        $error("counter_bank: counter %0d lost a step", i);
  end
`endif

endmodule
