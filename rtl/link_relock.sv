// The camera domain is held in reset while its clocks restart: ECLKSYNCB is
// stopped, CLKDIVF is reset and released while the edge clock is stopped, so
// that the divider and the gearboxes start on the same edge, and the edge
// clock then runs for a while before the hold is lifted.
module link_relock #(
  parameter int LOCK_TIMEOUT     = 1 << 19,
  parameter int ACTIVITY_TIMEOUT = 64
) (
  input  logic clk,
  input  logic rst,

  input  logic enable,
  input  logic restart,
  input  logic activity,
  input  logic aligned,
  input  logic rx_loss,

  output logic hold,
  output logic clock_stop,
  output logic divider_reset,
  output logic loss
);

  typedef enum logic [2:0] {DISABLED, STOP_CLOCK, RELEASE_DIVIDER, START_CLOCK, TRAIN, RUN} state_t;

  // The timer and the quiet count are LFSRs (XNOR feedback, started from
  // zero), whose states do not repeat within 2^20 - 1 and 127 steps. They are
  // only compared with the states reached after given step counts.
  function automatic logic [19:0] timer_step(input logic [19:0] count);
    return {count[18:0], !(count[19] ^ count[16])};
  endfunction

  function automatic logic [19:0] timer_after(input int steps);
    logic [19:0] count;
    count = '0;
    for (int step_index = 0; step_index < steps; step_index++)
      count = timer_step(count);
    return count;
  endfunction

  function automatic logic [6:0] quiet_step(input logic [6:0] count);
    return {count[5:0], !(count[6] ^ count[5])};
  endfunction

  function automatic logic [6:0] quiet_after(input int steps);
    logic [6:0] count;
    count = '0;
    for (int step_index = 0; step_index < steps; step_index++)
      count = quiet_step(count);
    return count;
  endfunction

  localparam logic [19:0] TIMER_15 = timer_after(15);
  localparam logic [19:0] TIMER_63 = timer_after(63);
  localparam logic [6:0]  QUIET_END = quiet_after(ACTIVITY_TIMEOUT);

  // The state after LOCK_TIMEOUT - 1 steps is given as a number, because
  // the loop that finds it is too long for elaboration. Simulation checks it.
  localparam logic [19:0] TIMER_LOCK = 20'h3ff00;

`ifndef SYNTHESIS
  initial
    if (timer_after(LOCK_TIMEOUT - 1) != TIMER_LOCK)
      $error("link_relock: TIMER_LOCK is not the timer state for LOCK_TIMEOUT %0d", LOCK_TIMEOUT);
`endif

  state_t      state;
  logic [19:0] timer;

  // clock activity
  logic       activity_last;
  logic [6:0] quiet;
  logic       stopped;

  always_ff @(posedge clk) begin
    activity_last <= activity;
    if (activity != activity_last || state != TRAIN && state != RUN)
      quiet <= '0;
    else if (!stopped)
      quiet <= quiet_step(quiet);
  end

  assign stopped = quiet == QUIET_END;

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= STOP_CLOCK;
      timer         <= '0;
      hold          <= 1'b1;
      clock_stop    <= 1'b1;
      divider_reset <= 1'b1;
      loss          <= 1'b0;
    end else begin
      loss  <= 1'b0;
      timer <= timer_step(timer);

      case (state)
        DISABLED: begin
          hold  <= 1'b1;
          timer <= '0;
          if (enable)
            state <= STOP_CLOCK;
        end

        STOP_CLOCK: begin
          hold          <= 1'b1;
          clock_stop    <= 1'b1;
          divider_reset <= 1'b1;
          if (timer == TIMER_15) begin
            timer <= '0;
            state <= RELEASE_DIVIDER;
          end
        end

        RELEASE_DIVIDER: begin
          divider_reset <= 1'b0;
          if (timer == TIMER_15) begin
            timer <= '0;
            state <= START_CLOCK;
          end
        end

        START_CLOCK: begin
          clock_stop <= 1'b0;
          if (timer == TIMER_63) begin
            timer <= '0;
            hold  <= 1'b0;
            state <= TRAIN;
          end
        end

        TRAIN:
          if (aligned) begin
            state <= RUN;
          end else if (restart || stopped || timer == TIMER_LOCK) begin
            timer <= '0;
            state <= STOP_CLOCK;
          end

        RUN:
          if (restart || stopped || rx_loss || !aligned) begin
            loss  <= 1'b1;
            timer <= '0;
            state <= STOP_CLOCK;
          end

        default: state <= STOP_CLOCK;
      endcase

      // disabling a running camera is a loss as well
      if (!enable) begin
        hold  <= 1'b1;
        state <= DISABLED;
        if (state == RUN)
          loss <= 1'b1;
      end
    end
  end

endmodule
