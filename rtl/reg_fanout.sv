// port k answers the addresses that match entry k of PORT_MAP, which holds
// [15:12] block, [11:8] camera and [1:0] range (0 the whole unit, 2 unit
// addresses 0x000 to 0x7FF, 3 unit addresses 0x800 to 0xFFF). The first
// matching entry wins.
module reg_fanout #(
  parameter int                  PORTS    = 1,
  parameter logic [PORTS*16-1:0] PORT_MAP = '0,
  // cycles from the request to the timeout: 16, plus one for slices that
  // register the answer and one for the merge stage, so that a unit keeps
  // the same window
  parameter int                  TIMEOUT  = 16,
  // the answers are merged into registers before they are used
  parameter bit                  MERGE_STAGE = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  req,
  input  logic                  write,
  input  logic [23:0]           addr,
  input  logic [31:0]           wdata,
  output logic                  ack,
  output logic [31:0]           rdata,
  output logic                  error,

  output logic [PORTS-1:0]      reg_req,
  output logic                  reg_write,
  output logic [11:0]           reg_addr,
  output logic [31:0]           reg_wdata,
  input  logic [PORTS-1:0]      reg_ack,
  input  logic [PORTS*32-1:0]   reg_rdata,
  input  logic [PORTS-1:0]      reg_error
);

  logic [PORTS-1:0] match;
  logic [PORTS-1:0] select;

  always_comb begin
    match  = '0;
    select = '0;
    for (int k = 0; k < PORTS; k++) begin
      match[k] = addr[23:20] == PORT_MAP[16*k+12 +: 4]
              && addr[19:16] == PORT_MAP[16*k+8 +: 4]
              && addr[15:12] == 4'd0
              && (!PORT_MAP[16*k+1] || addr[11] == PORT_MAP[16*k]);
      if (match[k] && select == '0)
        select[k] = 1'b1;
    end
  end

  // every unit holds its read data and error at zero outside its ack, so the
  // answers are merged with an or instead of a multiplexer on the active port
  logic [31:0] answer_rdata;
  logic        answer_error;

  always_comb begin
    answer_rdata = '0;
    answer_error = 1'b0;
    for (int k = 0; k < PORTS; k++) begin
      answer_rdata = answer_rdata | reg_rdata[32*k +: 32];
      answer_error = answer_error | reg_error[k];
    end
  end

  logic [PORTS-1:0] active;
  logic [4:0]       elapsed;
  logic             answered;
  logic [31:0]      merged_rdata;
  logic             merged_error;

  // With the merge stage the acks of the active port, the read data and the
  // error are registered beside the fanout, so that the units' answers cross
  // the device into flip-flops and not into the state below. An ack seen
  // here one cycle late belongs to the port that was active when it came,
  // and it is only read while a port is active.
  if (MERGE_STAGE) begin : gen_merge
    always_ff @(posedge clk) begin
      answered     <= (reg_ack & active) != '0;
      merged_rdata <= answer_rdata;
      merged_error <= answer_error;
    end
  end else begin : gen_direct
    assign answered     = (reg_ack & active) != '0;
    assign merged_rdata = answer_rdata;
    assign merged_error = answer_error;
  end

  // address and data are held by the bridge for the whole access, so they
  // are registered on every cycle without an enable
  always_ff @(posedge clk) begin
    reg_write <= write;
    reg_addr  <= addr[11:0];
    reg_wdata <= wdata;
    rdata     <= answered && active != '0 ? merged_rdata : '0;
  end

  always_ff @(posedge clk) begin
    ack     <= 1'b0;
    error   <= 1'b1;
    reg_req <= '0;

    if (rst) begin
      active <= '0;
    end else if (active != '0) begin
      elapsed <= elapsed + 5'd1;
      if (answered) begin
        ack    <= 1'b1;
        error  <= merged_error;
        active <= '0;
      end else if (elapsed == 5'(TIMEOUT)) begin
        ack    <= 1'b1;
        active <= '0;
      end
    end else if (req) begin
      if (select == '0) begin
        ack <= 1'b1;
      end else begin
        reg_req <= select;
        active  <= select;
        elapsed <= 5'd1;
      end
    end
  end

endmodule
