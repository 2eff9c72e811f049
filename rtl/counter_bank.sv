// Status counters that step at most once every few cycles share one adder.
// Each counter collects its steps in a small pending count, and an update
// slot visits the counters in turn and adds the pending count into the value
// held in LUT RAM. A read takes the RAM's read port for its cycle, and the
// update of that cycle waits. After a reset the slot first writes zero to
// every counter, and a read answers zero meanwhile.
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
  logic [INDEX_BITS-1:0] slot;
  logic                  clearing;
  logic [INDEX_BITS-1:0] address;
  logic [WIDTH-1:0]      stored;
  logic                  update;

  assign address    = read ? read_index : slot;
  assign stored     = value[address];
  assign update     = !read && !rst;
  assign read_value = clearing ? '0 : stored;

  always_ff @(posedge clk)
    if (update)
      value[slot] <= clearing ? '0 : stored + WIDTH'(pending[slot]);

  always_ff @(posedge clk) begin
    if (rst) begin
      slot     <= '0;
      clearing <= 1'b1;
      for (int i = 0; i < COUNTERS; i++)
        pending[i] <= '0;
    end else begin
      if (update) begin
        slot <= slot == INDEX_BITS'(COUNTERS - 1) ? '0 : slot + 1'b1;
        if (slot == INDEX_BITS'(COUNTERS - 1))
          clearing <= 1'b0;
      end
      for (int i = 0; i < COUNTERS; i++)
        if (update && !clearing && slot == INDEX_BITS'(i))
          pending[i] <= 2'(step[i]);
        else
          pending[i] <= pending[i] + 2'(step[i]);
    end
  end

`ifndef SYNTHESIS
  // a full pending count would lose a step
  always @(posedge clk)
    for (int i = 0; i < COUNTERS; i++)
      if (!rst && step[i] && pending[i] == 2'd3 && !(update && !clearing && slot == INDEX_BITS'(i)))
        $error("counter_bank: counter %0d lost a step", i);
`endif

endmodule
