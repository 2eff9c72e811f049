module sdram_ctrl #(
  parameter int INIT_CYCLES      = 25_000,
  parameter int REFRESH_INTERVAL = 700,
  parameter int READ_DELAY       = 7
) (
  input  logic        sys_clk,
  input  logic        sys_rst,
  // a copy of sys_rst, asserted in the same cycles, for the read return gate
  // alone: it drives one gate, so the placer can put it beside the reader
  input  logic        rd_rst,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [22:0] cmd_addr,
  input  logic [8:0]  cmd_length,

  output logic        wr_take,
  input  logic [31:0] wr_data,

  output logic        rd_valid,
  output logic [31:0] rd_data,

  output logic        init_done,

  output wire         sdram_cke,
  output wire         sdram_cs_n,
  output wire         sdram_ras_n,
  output wire         sdram_cas_n,
  output wire         sdram_we_n,
  output wire  [1:0]  sdram_ba,
  output wire  [12:0] sdram_a,
  inout  wire  [31:0] sdram_dq,
  output wire  [3:0]  sdram_dqm
);

  // command spacing in sys_clk cycles at 8 ns
  localparam int T_RCD = 3;
  localparam int T_RP  = 3;
  localparam int T_RAS = 6;
  localparam int T_RFC = 8;
  localparam int T_MRD = 2;
  localparam int T_WR  = 2;

  // burst length 1, sequential, CAS latency 3, writes as programmed
  localparam logic [12:0] MODE_REGISTER = 13'h030;

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] CMD_DESELECT  = 4'b1111;
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  typedef enum logic [2:0] {
    S_POWER_UP,
    S_INIT_REFRESH,
    S_INIT_MODE,
    S_IDLE,
    S_BURST,
    S_PRECHARGE
  } state_t;

  state_t      state;
  logic [3:0]  delay;
  logic [2:0]  ras_wait;
  logic [14:0] power_count;
  logic [2:0]  init_refreshes;
  logic [9:0]  refresh_count;
  logic        refresh_due;

  logic        write_q;
  logic [8:0]  column_q;
  logic [8:0]  remaining_q;

  logic [3:0]  command_q;
  logic [1:0]  ba_q;
  logic [12:0] a_q;
  logic [3:0]  dqm_q;
  logic        cke_q;
  logic [31:0] dq_out_q;
  logic        dq_oe_q;

  logic [READ_DELAY-1:0] read_pipe;
  logic        rd_valid_q;
  logic [31:0] dq_in;

  logic issue;

  wire idle = state == S_IDLE && delay == 4'd0;

  // no transfer is offered in a reset cycle
  assign cmd_ready = idle && !refresh_due && !sys_rst;
  assign wr_take   = issue && write_q && !sys_rst;
  assign rd_valid  = rd_valid_q && !rd_rst;

  // a burst command issues on every cycle from the one where the tRCD wait
  // ends to the last word. The flag is kept a cycle ahead, so that the
  // write take leaves a register and not the state decode.
  always_ff @(posedge sys_clk)
    issue <= !sys_rst && state == S_BURST
          && (delay == 4'd1 || (issue && remaining_q != 9'd1));

`ifndef SYNTHESIS
  always @(posedge sys_clk)
    if (!sys_rst && issue != (state == S_BURST && delay == 4'd0))
      $error("sdram_ctrl: issue flag out of step with the burst state");
`endif

  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      state          <= S_POWER_UP;
      delay          <= '0;
      ras_wait       <= '0;
      power_count    <= 15'(INIT_CYCLES);
      init_refreshes <= '0;
      refresh_count  <= 10'(REFRESH_INTERVAL - 1);
      refresh_due    <= 1'b0;
      write_q        <= 1'b0;
      column_q       <= '0;
      remaining_q    <= '0;
      command_q      <= CMD_DESELECT;
      ba_q           <= '0;
      a_q            <= '0;
      dqm_q          <= 4'hF;
      cke_q          <= 1'b0;
      dq_out_q       <= '0;
      dq_oe_q        <= 1'b0;
      init_done      <= 1'b0;
    end else begin
      command_q <= CMD_NOP;
      cke_q     <= 1'b1;

      if (delay != 4'd0)
        delay <= delay - 4'd1;
      if (ras_wait != 3'd0)
        ras_wait <= ras_wait - 3'd1;

      // refresh timer, reloaded by every refresh command
      if (refresh_count != 10'd0)
        refresh_count <= refresh_count - 10'd1;
      else
        refresh_due <= 1'b1;

      case (state)
        S_POWER_UP: begin
          if (power_count != 15'd0) begin
            power_count <= power_count - 15'd1;
          end else begin
            command_q      <= CMD_PRECHARGE;
            a_q            <= 13'h0400;
            delay          <= 4'(T_RP - 1);
            init_refreshes <= 3'd7;
            state          <= S_INIT_REFRESH;
          end
        end

        S_INIT_REFRESH: begin
          if (delay == 4'd0) begin
            command_q      <= CMD_REFRESH;
            delay          <= 4'(T_RFC - 1);
            refresh_count  <= 10'(REFRESH_INTERVAL - 1);
            refresh_due    <= 1'b0;
            init_refreshes <= init_refreshes - 3'd1;
            if (init_refreshes == 3'd0)
              state <= S_INIT_MODE;
          end
        end

        S_INIT_MODE: begin
          if (delay == 4'd0) begin
            command_q <= CMD_MODE;
            ba_q      <= 2'd0;
            a_q       <= MODE_REGISTER;
            dqm_q     <= 4'h0;
            init_done <= 1'b1;
            delay     <= 4'(T_MRD - 1);
            state     <= S_IDLE;
          end
        end

        S_IDLE: begin
          if (delay == 4'd0) begin
            if (refresh_due) begin
              command_q     <= CMD_REFRESH;
              delay         <= 4'(T_RFC - 1);
              refresh_count <= 10'(REFRESH_INTERVAL - 1);
              refresh_due   <= 1'b0;
            end else if (cmd_valid) begin
              command_q   <= CMD_ACTIVE;
              ba_q        <= cmd_addr[22:21];
              a_q         <= {1'b0, cmd_addr[20:9]};
              column_q    <= cmd_addr[8:0];
              remaining_q <= cmd_length;
              write_q     <= cmd_write;
              delay       <= 4'(T_RCD - 1);
              ras_wait    <= 3'(T_RAS - 1);
              state       <= S_BURST;
            end
          end
        end

        S_BURST: begin
          // drive dq from the cycle before the first write, after any read
          // data of the previous burst has left the bus
          if (write_q && delay == 4'd1)
            dq_oe_q <= 1'b1;

          if (delay == 4'd0) begin
            command_q   <= write_q ? CMD_WRITE : CMD_READ;
            a_q         <= {4'd0, column_q};
            column_q    <= column_q + 9'd1;
            remaining_q <= remaining_q - 9'd1;
            if (write_q)
              dq_out_q <= wr_data;
            if (remaining_q == 9'd1) begin
              delay <= write_q ? 4'(T_WR - 1) : 4'd0;
              state <= S_PRECHARGE;
            end
          end
        end

        S_PRECHARGE: begin
          // precharge all, A10 high
          if (delay == 4'd0 && ras_wait == 3'd0) begin
            command_q <= CMD_PRECHARGE;
            a_q       <= 13'h0400;
            dq_oe_q   <= 1'b0;
            delay     <= 4'(T_RP - 1);
            state     <= S_IDLE;
          end
        end

        default: state <= S_POWER_UP;
      endcase
    end
  end

  // read return, timed from the read command in command_q to the word
  // leaving the input register
  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      read_pipe  <= '0;
      rd_valid_q <= 1'b0;
    end else begin
      read_pipe  <= {read_pipe[READ_DELAY-2:0], issue && !write_q};
      rd_valid_q <= read_pipe[READ_DELAY-1];
    end
  end

  always_ff @(posedge sys_clk) rd_data <= dq_in;

  sdram_io u_io (
    .clk(sys_clk),
    .cke(cke_q), .cs_n(command_q[3]), .ras_n(command_q[2]), .cas_n(command_q[1]),
    .we_n(command_q[0]), .ba(ba_q), .a(a_q), .dqm(dqm_q),
    .dq_out(dq_out_q), .dq_oe(dq_oe_q), .dq_in(dq_in),
    .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba),
    .sdram_a(sdram_a), .sdram_dq(sdram_dq), .sdram_dqm(sdram_dqm)
  );

endmodule
