// Lane training runs on idle words only. Every lane sweeps its DELAYF over
// all 128 taps, keeps the longest run of taps at which its samples repeat the
// idle pattern, and is set to the middle of that run. Bit slip is a fabric
// shifter per lane, because the CLKDIVF ALIGNWD input moves the divided clock
// of every lane at once and in steps of 2 UI. The word offset between lanes
// is measured on the first SOL after the slip, where each lane leaves its
// idle alternation, because the two-word idle period alone cannot tell a lane
// that leads by a word from one that lags.
module link_receiver #(
  parameter int DWELL_CYCLES = 1024,
  parameter int STREAK       = 64,
  parameter int MIN_WINDOW   = 16
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [31:0] raw,

  output logic [7:0]  delay_loadn,
  output logic [7:0]  delay_move,
  output logic        delay_direction,

  output logic        trained,
  output logic        aligned,
  output logic [55:0] taps,
  output logic [31:0] word,
  output logic        word_idle_a,
  output logic        word_idle_b,
  output logic        word_sol
);

  localparam logic [3:0] LANE_IDLE_A = 4'b0001;
  localparam logic [3:0] LANE_IDLE_B = 4'b1011;
  localparam int TAPS = 128;

  typedef enum logic [4:0] {
    LOAD, SETTLE, DWELL, RECORD, STEP_HIGH, STEP_LOW, SCAN, SCAN_END, SCAN_LANE, PICK, SET_LOAD,
    SET_HIGH, SET_LOW, SLIP, DESKEW, VERIFY, RUN
  } state_t;

  state_t state;

  // lane capture
  logic [3:0] sample     [8];
  logic [3:0] sample_d1  [8];
  logic [3:0] sample_d2  [8];

  always_ff @(posedge clk)
    for (int k = 0; k < 8; k++) begin
      sample[k]    <= raw[4*k +: 4];
      sample_d1[k] <= sample[k];
      sample_d2[k] <= sample_d1[k];
    end

  // idle pattern checks per lane
  logic [3:0] window    [8][4];
  logic [3:0] match     [8];
  logic [1:0] match_slip[8];
  logic [7:0] lane_ok;

  always_comb
    for (int k = 0; k < 8; k++) begin
      match_slip[k] = '0;
      for (int s = 0; s < 4; s++) begin
        window[k][s] = 4'({sample[k], sample_d1[k]} >> s);
        match[k][s]  = window[k][s] == LANE_IDLE_A || window[k][s] == LANE_IDLE_B;
        if (match[k][s])
          match_slip[k] = 2'(s);
      end
      lane_ok[k] = sample[k] == sample_d2[k] && match[k] != 0;
    end

  // A lane passes a tap once it has shown the idle pattern at one slip for
  // STREAK cycles. The streak counts in a 7-bit LFSR, whose states do not
  // repeat within 127 steps, so the end state is reached exactly at the
  // count that a binary counter would compare with.
  function automatic logic [6:0] streak_step(input logic [6:0] count);
    return {count[5:0], !(count[6] ^ count[5])};
  endfunction

  function automatic logic [6:0] streak_after(input int steps);
    logic [6:0] count;
    count = '0;
    for (int step_index = 0; step_index < steps; step_index++)
      count = streak_step(count);
    return count;
  endfunction

  localparam logic [6:0] STREAK_END = streak_after(STREAK - 1);

  // The training timer is a 12-bit LFSR (x^12 + x^11 + x^10 + x^4 + 1) and
  // the grace count an 8-bit one (x^8 + x^6 + x^5 + x^4 + 1), both with XNOR
  // feedback from zero. Neither repeats a state before the last count it is
  // compared with.
  function automatic logic [11:0] timer_step(input logic [11:0] count);
    return {count[10:0], !(count[11] ^ count[10] ^ count[9] ^ count[3])};
  endfunction

  function automatic logic [11:0] timer_after(input int steps);
    logic [11:0] count;
    count = '0;
    for (int step_index = 0; step_index < steps; step_index++)
      count = timer_step(count);
    return count;
  endfunction

  function automatic logic [7:0] grace_step(input logic [7:0] count);
    return {count[6:0], !(count[7] ^ count[5] ^ count[4] ^ count[3])};
  endfunction

  function automatic logic [7:0] grace_after(input int steps);
    logic [7:0] count;
    count = '0;
    for (int step_index = 0; step_index < steps; step_index++)
      count = grace_step(count);
    return count;
  endfunction

  localparam logic [11:0] TIMER_7     = timer_after(7);
  localparam logic [11:0] TIMER_DWELL = timer_after(DWELL_CYCLES - 1);
  localparam logic [11:0] TIMER_LAST  = timer_after(2047);
  localparam logic [7:0]  GRACE_END   = grace_after(2 * STREAK - 1);

  logic [7:0] lane_ok_q;
  logic [1:0] match_slip_q[8];
  logic [1:0] streak_slip [8];
  logic [6:0] streak      [8];
  logic [1:0] pass_slip   [8];
  logic [7:0] lane_pass;
  logic       streak_clear;

  always_ff @(posedge clk)
    for (int k = 0; k < 8; k++) begin
      lane_ok_q[k]    <= lane_ok[k];
      match_slip_q[k] <= match_slip[k];
      streak_slip[k]  <= match_slip_q[k];

      if (streak_clear || !lane_ok_q[k] || match_slip_q[k] != streak_slip[k])
        streak[k] <= '0;
      else
        streak[k] <= streak_step(streak[k]);

      // the flag takes no clock enable, so that its flop can share a slice
      // with any other and stays next to its streak counter
      lane_pass[k] <= !streak_clear && (lane_pass[k] || streak[k] == STREAK_END);

      if (!streak_clear && !lane_pass[k] && streak[k] == STREAK_END)
        pass_slip[k] <= streak_slip[k];
    end

  // The pass bits of every lane are shifted into a map of one bit a tap, and
  // after the sweep one tracker finds the longest run of every lane in turn,
  // two cycles a tap. The map is a shift register per lane, which needs no
  // LUT but its enable. Every scan follows a full sweep of 128 taps, so the
  // head of a lane's map holds tap 0 when its scan starts, and the scan shifts
  // the lane once a tap.
  logic [6:0]   tap;
  logic [11:0]  timer;
  logic [7:0]   grace;
  logic [TAPS-1:0] pass_map [8];
  logic [7:0]   pass_head;
  logic [7:0]   scan_lane;
  logic         scan_phase;
  logic         scan_bit;
  logic         run_longest;
  logic [6:0]   run_start;
  logic [7:0]   run_length;
  logic [6:0]   best_start;
  logic [7:0]   best_length;
  // best_start plus half of best_length, updated with them, so that
  // SCAN_LANE loads a lane's target from a register and not through an adder
  logic [6:0]   best_mid;
  logic [6:0]   target [8];
  logic [1:0]   slip   [8];
  logic [7:0]   window_short;
  logic [7:0]   moving;

  // the map takes a copy of the pass flags, so that the flags themselves stay
  // next to their streak counters and the copy can sit at the map
  logic [7:0] map_pass;

  (* keep *) always_ff @(posedge clk)
    for (int k = 0; k < 8; k++)
      map_pass[k] <= !streak_clear && (lane_pass[k] || streak[k] == STREAK_END);

  // Each lane's shift enable is registered from the state a cycle ahead,
  // because it drives the 128 flops of the lane's map. RECORD follows DWELL
  // at dwell_end for one cycle, and a scan shifts in its second phase.
  logic [7:0] map_shift;
  logic       dwell_end;

  always_ff @(posedge clk)
    for (int k = 0; k < 8; k++)
      map_shift[k] <= !rst && ((state == DWELL && dwell_end) ||
                               (state == SCAN && !scan_phase && scan_lane[k]));

  always_ff @(posedge clk)
    for (int k = 0; k < 8; k++)
      if (map_shift[k])
        pass_map[k] <= {pass_map[k][TAPS-2:0], map_pass[k]};

  always_comb
    for (int k = 0; k < 8; k++)
      pass_head[k] = pass_map[k][TAPS-1];

`ifndef SYNTHESIS
  // armed by the first reset, which brings the copies and the state in step
  logic copies_armed;

  initial copies_armed = 1'b0;

  always @(posedge clk)
    copies_armed <= copies_armed || rst;

  always @(posedge clk)
    if (copies_armed && map_pass !== lane_pass && !$isunknown(lane_pass))
      $error("link_receiver: pass flag copy %b differs from %b", map_pass, lane_pass);

  always @(posedge clk)
    for (int k = 0; k < 8; k++)
      if (copies_armed && !$isunknown(state) && map_shift[k] !== (state == RECORD ||
                                                  (state == SCAN && scan_phase && scan_lane[k])))
        $error("link_receiver: lane %0d map shift %b out of step with state %0d", k,
               map_shift[k], state);
`endif

  // one-hot lane select
  assign scan_bit = (pass_head & scan_lane) != 0;

  // Tap compares, a cycle ahead of their use. The tap holds for at least a
  // cycle before RECORD, the second cycle of a scan step and SET_HIGH.
  logic [7:0] at_target;
  logic       tap_last;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++)
      at_target[k] <= tap == target[k];
    tap_last <= tap == 7'(TAPS - 1);
  end

  // aligned lanes and word deskew, registered after the slip
  logic [3:0] lane_slipped [8];
  logic [3:0] lane_word [8];
  logic [1:0] word_delay[8];
  logic [7:0] lane_was_a;
  logic [7:0] lane_was_b;
  logic [3:0] alternation [8];
  logic [7:0] lane_break;
  logic [4:0] break_history[8];
  logic       all_broken;

  always_comb
    for (int k = 0; k < 8; k++)
      lane_slipped[k] = window[k][slip[k]];

  always_ff @(posedge clk)
    for (int k = 0; k < 8; k++) begin
      lane_word[k]  <= lane_slipped[k];
      lane_was_a[k] <= lane_word[k] == LANE_IDLE_A;
      lane_was_b[k] <= lane_word[k] == LANE_IDLE_B;
      lane_break[k] <= lane_was_b[k] && alternation[k] == '1 && lane_word[k] != LANE_IDLE_A;
      alternation[k] <= {alternation[k][2:0], (lane_word[k] == LANE_IDLE_A && lane_was_b[k]) ||
                                              (lane_word[k] == LANE_IDLE_B && lane_was_a[k])};
    end

  // all_broken is first set a cycle after the last lane has left its idle
  // alternation, while the others left it up to three words before
  always_ff @(posedge clk) begin
    all_broken <= 1'b1;
    for (int k = 0; k < 8; k++) begin
      break_history[k] <= {break_history[k][3:0], lane_break[k]};
      if (break_history[k][3:0] == 0)
        all_broken <= 1'b0;
    end
  end

  // Word assembly, lane k is bit k of every byte. Each lane writes its
  // slipped nibble into a four-word LUT RAM every cycle, and the entry
  // written n cycles before the last one is the nibble delayed by n words.
  logic [1:0]  history_write;
  logic [31:0] word_next;

  initial history_write = '0;

  always_ff @(posedge clk)
    history_write <= history_write + 1'b1;

  for (genvar k = 0; k < 8; k++) begin : gen_history
    (* ram_style = "distributed" *) logic [3:0] history [4];
    logic [1:0] history_read;

    always_ff @(posedge clk)
      history[history_write] <= lane_slipped[k];

    assign history_read = history_write + ~word_delay[k];

    for (genvar i = 0; i < 4; i++) begin : gen_bit
      assign word_next[8*i + k] = history[history_read][i];
    end
  end

  // The word is registered twice, and its idle and SOL compares are made
  // in between, so that the deframer and the alignment check start from
  // registered flags.
  logic [31:0] word_early;
  logic        word_alternates;
  logic        word_was_a;
  logic        word_was_b;
  logic [4:0]  verify_count;

  always_ff @(posedge clk) begin
    word_early      <= word_next;
    word            <= word_early;
    word_idle_a     <= word_early == rmc_pkg::IDLE_A;
    word_idle_b     <= word_early == rmc_pkg::IDLE_B;
    word_sol        <= word_early == rmc_pkg::SOL;
    word_was_a      <= word_idle_a;
    word_was_b      <= word_idle_b;
    word_alternates <= (word_idle_a && word_was_b) || (word_idle_b && word_was_a);
  end

  // Run tracker of the scan. The bit of a tap is registered in the second
  // cycle of the tap, with the compare of the run so far, and the tracker
  // takes it in the cycle after, which is the first cycle of the next tap or
  // SCAN_END after the last one. Every input of the update is then a
  // register.
  logic       scan_ready;
  logic       scan_taken;
  logic [6:0] scan_tap;

  always_ff @(posedge clk) begin
    scan_ready <= state == SCAN && scan_phase;
    if (state == SCAN && scan_phase) begin
      scan_taken  <= scan_bit;
      scan_tap    <= tap;
      run_longest <= run_length >= best_length;
    end

    if ((state == RECORD && tap_last) || state == SCAN_LANE) begin
      run_length  <= '0;
      best_length <= '0;
      best_mid    <= best_start;
    end else if (scan_ready) begin
      if (scan_taken) begin
        if (run_length == 0)
          run_start <= scan_tap;
        run_length <= run_length + 1'b1;
        if (run_longest) begin
          best_length <= run_length + 1'b1;
          best_start  <= run_length == 0 ? scan_tap : run_start;
          best_mid    <= (run_length == 0 ? scan_tap : run_start) + 7'((run_length + 1'b1) >> 1);
        end
      end else begin
        run_length <= '0;
      end
    end
  end

  // training sequence
  logic all_pass;

  always_ff @(posedge clk)
    all_pass <= lane_pass == '1;

  always_ff @(posedge clk)
    dwell_end <= state == DWELL && !dwell_end &&
                 (lane_pass == '1 || grace == GRACE_END || timer == TIMER_DWELL);

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= LOAD;
      timer           <= '0;
      tap             <= '0;
      delay_loadn     <= '0;
      delay_move      <= '0;
      delay_direction <= 1'b0;
      streak_clear    <= 1'b1;
      trained         <= 1'b0;
      aligned         <= 1'b0;
      verify_count    <= '0;
      window_short    <= '0;
      for (int k = 0; k < 8; k++) begin
        slip[k]        <= '0;
        word_delay[k]  <= '0;
      end
    end else begin
      delay_move <= '0;

      case (state)
        LOAD: begin
          delay_loadn  <= '0;
          streak_clear <= 1'b1;
          tap          <= '0;
          timer        <= timer_step(timer);
          if (timer == TIMER_7) begin
            delay_loadn <= '1;
            timer       <= '0;
            state       <= SETTLE;
          end
        end

        // the delay line glitches while it moves
        SETTLE: begin
          streak_clear <= 1'b1;
          timer        <= timer_step(timer);
          grace        <= '0;
          if (timer == TIMER_7) begin
            streak_clear <= 1'b0;
            timer        <= '0;
            state        <= DWELL;
          end
        end

        // a lane that has not passed soon after the first one did has seen
        // the same idle words and failed
        DWELL: begin
          timer <= timer_step(timer);
          if (lane_pass != 0)
            grace <= grace_step(grace);
          if (dwell_end)
            state <= RECORD;
        end

        RECORD: begin
          timer        <= '0;
          streak_clear <= 1'b1;
          if (tap_last) begin
            tap         <= '0;
            scan_lane   <= 8'd1;
            scan_phase  <= 1'b0;
            state       <= SCAN;
          end else begin
            state <= STEP_HIGH;
          end
        end

        STEP_HIGH: begin
          delay_direction <= 1'b0;
          delay_move      <= '1;
          state           <= STEP_LOW;
        end

        STEP_LOW: begin
          tap   <= tap + 1'b1;
          state <= SETTLE;
        end

        // longest passing run of one lane
        SCAN: begin
          scan_phase <= !scan_phase;
          if (scan_phase) begin
            tap <= tap + 1'b1;
            if (tap_last)
              state <= SCAN_END;
          end
        end

        SCAN_END:
          state <= SCAN_LANE;

        SCAN_LANE: begin
          for (int k = 0; k < 8; k++)
            if (scan_lane[k]) begin
              target[k]       <= best_mid;
              window_short[k] <= best_length < 8'(MIN_WINDOW);
            end
          scan_phase  <= 1'b0;
          scan_lane   <= {scan_lane[6:0], 1'b0};
          if (scan_lane[7])
            state <= PICK;
          else
            state <= SCAN;
        end

        PICK:
          if (window_short != 0)
            state <= LOAD;
          else
            state <= SET_LOAD;

        SET_LOAD: begin
          delay_loadn <= '0;
          moving      <= '1;
          tap         <= '0;
          timer       <= timer_step(timer);
          if (timer == TIMER_7) begin
            delay_loadn <= '1;
            timer       <= '0;
            state       <= SET_HIGH;
          end
        end

        // a lane stops once the tap count reaches its target. The tap steps
        // here, so that it holds for the compare in SET_LOW.
        SET_HIGH: begin
          for (int k = 0; k < 8; k++)
            if (at_target[k])
              moving[k] <= 1'b0;
            else
              delay_move[k] <= moving[k];
          tap   <= tap + 1'b1;
          state <= SET_LOW;
        end

        SET_LOW:
          if (tap == '0) begin
            streak_clear <= 1'b1;
            state        <= SLIP;
          end else begin
            state <= SET_HIGH;
          end

        // the slip is taken from the idle pattern at the chosen tap
        SLIP: begin
          streak_clear <= 1'b0;
          timer        <= timer_step(timer);
          if (all_pass) begin
            for (int k = 0; k < 8; k++)
              slip[k] <= pass_slip[k];
            trained <= 1'b1;
            timer   <= '0;
            state   <= DESKEW;
          end else if (timer == TIMER_LAST) begin
            timer <= '0;
            state <= LOAD;
          end
        end

        // a lane that left the idle words n words before the last lane did
        // is n words early
        DESKEW:
          if (all_broken) begin
            for (int k = 0; k < 8; k++)
              if (break_history[k][1])
                word_delay[k] <= 2'd0;
              else if (break_history[k][2])
                word_delay[k] <= 2'd1;
              else if (break_history[k][3])
                word_delay[k] <= 2'd2;
              else
                word_delay[k] <= 2'd3;
            verify_count <= '0;
            timer        <= '0;
            state        <= VERIFY;
          end

        VERIFY: begin
          timer <= timer_step(timer);
          if (word_alternates)
            verify_count <= verify_count + 1'b1;
          else
            verify_count <= '0;
          if (verify_count == 5'd16) begin
            aligned <= 1'b1;
            state   <= RUN;
          end else if (timer == TIMER_LAST) begin
            state <= DESKEW;
          end
        end

        default: ;
      endcase
    end
  end

  always_comb
    for (int k = 0; k < 8; k++)
      taps[7*k +: 7] = target[k];

endmodule
