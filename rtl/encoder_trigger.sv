module encoder_trigger
  import rmc_pkg::*;
(
  input  logic             pix_clk,
  input  logic             pix_rst,

  input  logic [1:0]       enc_a,
  input  logic [1:0]       enc_b,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]       enc_z,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [3:0]       trigger,
  output logic [1:0][15:0] trig_count,

  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [11:0]      reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             reg_error
);

  // 1 us at 100 MHz
  localparam int PULSE_CYCLES = 100;

  logic [15:0] divider  [2];
  logic [1:0]  divider_load;
  logic        enable   [2];
  logic [31:0] position [2];
  logic [31:0] held     [2];

  for (genvar w = 0; w < 2; w++) begin : gen_web
    logic [1:0]  pins;
    logic [3:0]  history_a;
    logic [3:0]  history_b;
    logic        level_a;
    logic        level_b;
    logic [1:0]  phase;
    logic [1:0]  phase_last;
    logic [1:0]  step;
    logic        forward;
    logic        reverse;
    logic [31:0] behind;
    logic [15:0] remaining;
    logic        due;
    logic [15:0] pending;
    logic [9:0]  since;
    logic        issue;
    logic [6:0]  pulse;

    cdc_sync #(.WIDTH(2)) u_pin_sync (.clk(pix_clk), .d({enc_a[w], enc_b[w]}), .q(pins));

    // a level is taken once it has been stable for four cycles
    always_ff @(posedge pix_clk)
      if (pix_rst) begin
        history_a <= {4{pins[1]}};
        history_b <= {4{pins[0]}};
        level_a   <= pins[1];
        level_b   <= pins[0];
      end else begin
        history_a <= {history_a[2:0], pins[1]};
        history_b <= {history_b[2:0], pins[0]};
        if (history_a == 4'hF) level_a <= 1'b1;
        if (history_a == 4'h0) level_a <= 1'b0;
        if (history_b == 4'hF) level_b <= 1'b1;
        if (history_b == 4'h0) level_b <= 1'b0;
      end

    // forward when A leads B, so (A, B) counts up through 00, 10, 11, 01
    assign phase   = {level_b, level_a ^ level_b};
    assign step    = phase - phase_last;
    assign forward = step == 2'd1;
    assign reverse = step == 2'd3;

    // forward counts are taken only past the furthest position reached, and a
    // divider write restarts the count toward the next trigger
    assign due   = forward && behind == 0 && enable[w] && remaining <= 16'd1;
    assign issue = (due || pending != 0) && since == 10'(MIN_TRIGGER_PERIOD);

    always_ff @(posedge pix_clk)
      if (pix_rst) begin
        phase_last    <= phase;
        position[w]   <= '0;
        behind        <= '0;
        remaining     <= 16'd1;
        pending       <= '0;
        held[w]       <= '0;
        since         <= 10'(MIN_TRIGGER_PERIOD);
        pulse         <= '0;
        trig_count[w] <= '0;
      end else begin
        phase_last <= phase;

        if (forward || reverse) begin
          position[w] <= position[w] + {{31{reverse}}, 1'b1};
          if (reverse || behind != 0)
            behind <= behind + {{31{forward}}, 1'b1};
        end

        if (!enable[w] || due || divider_load[w])
          remaining <= divider[w];
        else if (forward && behind == 0)
          remaining <= remaining - 16'd1;

        if (!enable[w])
          pending <= '0;
        else if (due != issue)
          pending <= pending + {{15{issue}}, 1'b1};

        // a trigger that falls due behind others or too soon is held
        if (due && (!issue || pending != 0))
          held[w] <= held[w] + 32'd1;

        if (issue) begin
          since         <= 10'd1;
          pulse         <= 7'(PULSE_CYCLES);
          trig_count[w] <= trig_count[w] + 16'd1;
        end else begin
          if (since != 10'(MIN_TRIGGER_PERIOD))
            since <= since + 10'd1;
          if (pulse != 0)
            pulse <= pulse - 7'd1;
        end
      end

`ifndef SYNTHESIS
    // The pins and pulse, which they follow a cycle late, reach the cameras
    // before the first reset. Configuration clears both, and a simulator that
    // starts them at random sends the cameras a trigger that was never counted.
    initial begin
      pulse             = '0;
      trigger[2*w +: 2] = '0;
    end
`endif

    always_ff @(posedge pix_clk)
      trigger[2*w +: 2] <= {2{pulse != 0}};
  end

  // register port
  always_ff @(posedge pix_clk) begin
    reg_ack   <= reg_req;
    reg_error <= 1'b0;
    reg_rdata <= '0;
    divider_load <= '0;

    if (pix_rst) begin
      for (int w = 0; w < 2; w++) begin
        divider[w] <= 16'd1;
        enable[w]  <= 1'b1;
      end
      reg_error <= reg_req;
    end else if (reg_req) begin
      if (reg_addr[11:5] != 0 || reg_addr[3] || reg_addr[2:0] > 3'd4)
        reg_error <= 1'b1;
      else
        case (reg_addr[2:0])
          3'd0: begin
            if (reg_write) begin
              divider[reg_addr[4]]      <= reg_wdata[15:0];
              divider_load[reg_addr[4]] <= 1'b1;
            end else
              reg_rdata <= {16'd0, divider[reg_addr[4]]};
          end
          3'd1: if (!reg_write) reg_rdata <= position[reg_addr[4]];
          3'd2: if (!reg_write) reg_rdata <= {16'd0, trig_count[reg_addr[4]]};
          3'd3: if (!reg_write) reg_rdata <= held[reg_addr[4]];
          default: begin
            if (reg_write)
              enable[reg_addr[4]] <= reg_wdata[0];
            else
              reg_rdata <= {31'd0, enable[reg_addr[4]]};
          end
        endcase
    end
  end

endmodule
