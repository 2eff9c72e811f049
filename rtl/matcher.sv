module matcher
  import rmc_pkg::MARKS, rmc_pkg::PLANE_TICK;
#(
  parameter logic [7:0] CAMERA = 8'd0
) (
  input  logic         clk,
  input  logic         rst,

  input  logic         obj_valid,
  input  logic [159:0] obj_data,
  output logic         obj_ready,

  output logic         res_valid,
  output logic [31:0]  res_data,
  output logic         res_last,
  input  logic         res_ready,

  output logic [15:0]  repeat_length,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_error
);

  localparam logic [16:0] EXPIRY_CYCLES = 17'd67500;
  localparam int          RESULT_WORDS  = 20;
  localparam int          SLOTS         = 5;

  localparam logic PRIMARY   = 1'b0;
  localparam logic SECONDARY = 1'b1;

  typedef enum logic [2:0] {
    OP_EVAL, OP_TICK, OP_EXPIRY, OP_LEAD, OP_SUM, OP_OPEN, OP_NEXT
  } op_t;

  typedef enum logic [3:0] {
    S_IDLE, S_DISPATCH, S_PASS, S_DRAIN, S_CLOSE, S_CLOSE_LEAD, S_SUM_DONE,
    S_DIVIDE, S_DIVIDE_DONE, S_EMIT_HEADER, S_EMIT_SLOT, S_DECIDE, S_NEXT_DONE
  } state_t;

  function automatic logic [5:0] clip_count(input logic [7:0] value);
    if (value == 8'd0)
      return 6'd1;
    else if (value > 8'd32)
      return 6'd32;
    else
      return value[5:0];
  endfunction

  // configuration and status registers
  logic        enable;
  logic [7:0]  mark_count_reg;
  logic [15:0] repeat_reg;
  logic [2:0]  reference_plane;
  logic [11:0] line_height;
  logic [7:0]  acquisition_min;
  logic [7:0]  tracking_min;
  logic [31:0] outside_count;
  logic [31:0] repeat_number;
  logic        tracking;
  logic [3:0]  lead_kind;

  // settings of the repeat in progress, taken from the registers when it
  // starts, so that a write during a repeat applies from the next one
  logic [2:0]  repeat_reference;
  logic [11:0] repeat_height;
  logic [7:0]  repeat_acquisition_min;
  logic [7:0]  repeat_tracking_min;
  logic [15:0] repeat_lines;

  assign repeat_length = repeat_reg;

  // mark store, three EBRs with 32 words in each of two regions, holding the
  // repeat in progress
  //   a  primary [15:0] py, [32:16] px, [33] type
  //      secondary [16:0] time of the first candidate
  //   b  primary [20:0] dq_y, [32:21] gy, [35:33] plane
  //      secondary [15:0] dy, [31:16] dx
  //   c  primary [20:0] dq_x, [32:21] gx, [33] candidate seen, [34] several,
  //      [35] flagged
  //      secondary [7:0] e
  // dq is the best candidate's offset from the prediction.
  (* no_rw_check, ram_style = "block" *) logic [35:0] ram_a [0:63];
  (* no_rw_check, ram_style = "block" *) logic [35:0] ram_b [0:63];
  (* no_rw_check, ram_style = "block" *) logic [35:0] ram_c [0:63];

  // job table as written, two words a mark, and the distance of each mark's
  // best candidate
  //   0  [15:0] dy, [31:16] dx
  //   1  [11:0] gy, [14:12] plane, [15] type, [27:16] gx, [35:28] e
  //   best  [21:0] |dq_y| + |dq_x|
  // gy and gx sit where the register has them, so they need no shift. an
  // open or next pass reads word 0 with its first step and word 1 when the
  // mark reaches p2, in the cycles between the first steps. an evaluation
  // reads the best distance at p2 and writes it at p4.
  (* no_rw_check, ram_style = "block" *) logic [35:0] ram_job [0:127];

  initial begin
    for (int i = 0; i < 64; i++) begin
      ram_a[i] = '0;
      ram_b[i] = '0;
      ram_c[i] = '0;
    end
    for (int i = 0; i < 128; i++)
      ram_job[i] = '0;
  end

  logic [5:0]  read_a, read_b, read_c;
  logic [6:0]  read_job;
  logic [35:0] data_a, data_b, data_c, data_job;
  logic        write_a_en, write_b_en, write_c_en, write_job_en;
  logic [5:0]  write_a_addr, write_b_addr, write_c_addr;
  logic [6:0]  write_job_addr;
  logic [35:0] write_a_data, write_b_data, write_c_data, write_job_data;

  always_ff @(posedge clk) begin
    if (write_a_en) ram_a[write_a_addr] <= write_a_data;
    if (write_b_en) ram_b[write_b_addr] <= write_b_data;
    if (write_c_en) ram_c[write_c_addr] <= write_c_data;
    if (write_job_en) ram_job[write_job_addr] <= write_job_data;
  end

  always_ff @(posedge clk) begin
    data_a   <= ram_a[read_a];
    data_b   <= ram_b[read_b];
    data_c   <= ram_c[read_c];
    data_job <= ram_job[read_job];
  end

  // resolved flag of each mark in LUT RAM, with a count of the marks still
  // pending for the close. an open pass writes every mark of the new table.
  (* ram_style = "distributed" *) logic resolved [0:MARKS-1];

  initial
    for (int i = 0; i < MARKS; i++)
      resolved[i] = 1'b1;

  // record in hand
  logic        record_tick;
  logic [2:0]  record_plane;
  logic [23:0] record_cy;
  logic [17:0] record_cx;
  logic        record_type;
  logic        record_flagged;
  logic [16:0] record_time;

  // per-mark state
  logic [5:0]       unresolved;
  logic [5:0]       mark_count;
  logic [4:0]       last_mark;
  logic [4:0]       known_last;
  logic [5:0]       count_setting;
  logic             repeat_open;
  logic             acquisition_repeat;

  // lower bound of the first-candidate times of pending marks. the expiry
  // pass starts within one pass of the 67,500 cycles, so no pending mark is
  // older than 2^17 cycles and the time base wraps at 17 bits without error.
  logic        earliest_valid;
  logic [16:0] earliest;
  logic [16:0] now;
  logic [16:0] pending_age;
  logic        expiry_due;
  logic        close_needed;

  assign pending_age  = now - earliest;
  assign close_needed = repeat_open && unresolved == 6'd0;

  // registered for the next cycle so that obj_ready comes from flops. when the
  // bound moves, the flag errs towards an extra expiry pass, never a missed one.
  always_ff @(posedge clk)
    expiry_due <= !rst && earliest_valid && pending_age >= EXPIRY_CYCLES - 17'd1;

  // sequencing
  state_t      state;
  state_t      after_drain;
  op_t         pass_op;
  logic [4:0]  pass_k;
  logic        pass_sub;
  logic [4:0]  pass_last;
  logic [16:0] pass_time;
  logic        issue;
  logic        two_step;
  logic        pipe_busy;
  logic        reg_hold;

  // lead, sums and result
  logic [23:0]        lead_cy;
  logic signed [25:0] lead_cx;

  logic [2:0]         sum_plane;
  logic               reference_pass;
  logic signed [31:0] sum_y, sum_x;
  logic [5:0]         sum_matched, sum_expected;
  logic               sum_several, sum_flagged;
  logic [5:0]         total_matched;
  logic               flag_used;
  logic signed [31:0] reference_y, reference_x;
  logic               reference_missing;
  logic               tracking_next;

  logic        survivor_valid;
  logic [16:0] survivor_age;
  logic [16:0] survivor_time;
  logic        any_candidate;

  // the sums hold 2*sum + n and are divided by 2n in place, one bit a cycle.
  // a negative sum is divided as its complement, since floor(n/d) = ~(~n/d).
  logic [4:0] divide_step;
  logic       sign_y, sign_x;
  logic [5:0] remainder_y, remainder_x;
  logic [7:0] trial_y, trial_x;
  logic       quotient_y, quotient_x;

  assign trial_y    = {1'b0, remainder_y, sum_y[31] ^ sign_y} - {1'b0, sum_matched, 1'b0};
  assign trial_x    = {1'b0, remainder_x, sum_x[31] ^ sign_x} - {1'b0, sum_matched, 1'b0};
  assign quotient_y = !trial_y[7];
  assign quotient_x = !trial_x[7];

  // result buffer in a block RAM, filled while emitting and read out after,
  // since a close waits for the previous result to leave. the read port looks
  // one word ahead on every accepted word, so res_data is the head word.
  (* no_rw_check, ram_style = "block" *) logic [31:0] result_words [0:31];
  logic [4:0]  result_left;
  logic        result_full;
  logic        emitting;
  logic [31:0] result_in;
  logic [2:0]  emit_index;
  logic [4:0]  result_write;
  logic [4:0]  result_read;
  logic [4:0]  result_fetch;

  assign emitting     = state == S_EMIT_HEADER || state == S_EMIT_SLOT;
  assign res_valid    = result_full && !rst;
  assign res_last     = res_valid && result_left == 5'd1;
  assign result_fetch = result_read + 5'(res_valid && res_ready);

  always_ff @(posedge clk) begin
    if (emitting)
      result_words[result_write] <= result_in;
    res_data <= result_words[result_fetch];
  end

  assign obj_ready = !rst && state == S_IDLE && !(enable && (close_needed || expiry_due));

  // issue
  logic load_pass;
  logic job_in_flight;
  logic p2_read;

  assign load_pass = pass_op == OP_OPEN || pass_op == OP_NEXT;
  assign two_step  = pass_op == OP_SUM || load_pass;
  assign issue     = state == S_PASS && !(load_pass && !pass_sub && (reg_hold || p2_read)) &&
                     !(pass_op == OP_EVAL && reg_hold);

  logic region_a, region_b, region_c;
  assign region_a = pass_op == OP_EXPIRY;
  assign region_b = pass_op == OP_SUM && !pass_sub;
  assign region_c = pass_op == OP_TICK;

  // register side of the job table
  logic        reg_pending;
  logic        reg_pending_write;
  logic        reg_plain;
  logic [11:0] reg_pending_addr;
  logic [31:0] reg_pending_data;
  logic        reg_job;
  logic [4:0]  reg_mark;
  logic [1:0]  reg_field;
  logic        job_step;
  logic [35:0] job_merged;

  assign reg_job   = reg_pending_addr[11:7] == 5'b00010;
  assign reg_mark  = reg_pending_addr[6:2];
  assign reg_field = reg_pending_addr[1:0];
  assign reg_hold  = (reg_pending && reg_job) || (reg_req && reg_addr[11:7] == 5'b00010);

  assign read_a   = {region_a, pass_k};
  assign read_b   = {region_b, pass_k};
  assign read_c   = {region_c, pass_k};

  // pipeline: p0 issued, p1 words straight from the block RAMs, p2 to p4
  // arithmetic, p5 decisions and writes, p6 second writes of a load
  logic       p0_valid, p0_sub;
  op_t        p0_op;
  logic [4:0] p0_k;
  logic       p0_two;
  logic       p0_fresh;

  // a mark that a larger mark count adds to a tracked repeat has no position
  // of its own yet, so its next pass places it from the lead like an open
  always_ff @(posedge clk) begin
    p0_valid <= issue && !rst;
    p0_op    <= pass_op;
    p0_k     <= pass_k;
    p0_sub   <= pass_sub;
    p0_fresh <= pass_op == OP_NEXT && pass_k > known_last;
  end

  assign p0_two = p0_op == OP_SUM || p0_op == OP_OPEN || p0_op == OP_NEXT;

  logic        p1_valid;
  op_t         p1_op;
  logic [4:0]  p1_k;
  logic        p1_fresh;
  logic [35:0] p1_a, p1_b, p1_c;
  logic [31:0] hold_b, hold_job;

  assign p1_valid = p0_valid && !(p0_two && !p0_sub);
  assign p1_op    = p0_op;
  assign p1_k     = p0_k;
  assign p1_fresh = p0_fresh;
  assign p1_a     = data_a;
  assign p1_b     = data_b;
  assign p1_c     = data_c;

  // the first word of a two-step read stays in hold until the next first
  // word arrives, which is after p2 has taken it
  always_ff @(posedge clk)
    if (p0_valid && p0_two && !p0_sub) begin
      hold_b   <= data_b[31:0];
      hold_job <= data_job[31:0];
    end

  logic [15:0]        p1_py;
  logic signed [16:0] p1_px;
  logic signed [20:0] p1_dq_y, p1_dq_x;

  assign p1_py   = p1_a[15:0];
  assign p1_px   = p1_a[32:16];
  assign p1_dq_y = p1_b[20:0];
  assign p1_dq_x = p1_c[20:0];

  // p2
  logic        p2_valid;
  op_t         p2_op;
  logic [4:0]  p2_k;
  logic [23:0] p2_diff_y;
  logic signed [25:0] p2_diff_x;
  logic        p2_kind_match;
  logic [13:0] p2_limit;
  logic [16:0] p2_age;
  logic [16:0] p2_stamp;
  logic [23:0] p2_cy;
  logic signed [25:0] p2_cx;
  logic signed [25:0] p2_reference_x;
  logic [15:0] p2_dy;
  logic [15:0] p2_base_py, p2_step_py;
  logic [16:0] p2_base_px, p2_step_px;
  logic        p2_round_py, p2_round_px;
  logic        p2_add_repeat;
  logic [35:0] p2_b, p2_c;
  logic        p2_had, p2_pending;

  always_ff @(posedge clk) begin
    p2_valid       <= p1_valid && !rst;
    p2_op          <= p1_op;
    p2_k           <= p1_k;
    p2_diff_y      <= record_cy - {p1_py, 8'h00};
    p2_diff_x      <= 26'(signed'({1'b0, record_cx})) - 26'(signed'({p1_px, 8'h00}));
    p2_kind_match  <= p1_b[35:33] == record_plane && p1_a[33] == record_type;
    p2_limit       <= 14'(p1_b[32:21]) + 14'(p1_c[7:0]) + 14'd2;
    p2_age         <= pass_time - p1_a[16:0];
    p2_stamp       <= p1_a[16:0];
    p2_cy          <= {p1_py, 8'h00} + 24'(p1_dq_y);
    p2_cx          <= 26'(signed'({p1_px, 8'h00})) + 26'(p1_dq_x);
    p2_reference_x <= lead_cx + 26'(signed'({hold_b[31:16], 8'h00}));
    p2_dy          <= hold_b[15:0];
    // next position: base + step (+ R), the lead itself at an open. the
    // rounding bit of a Q8 position goes in as the adder's carry, and the
    // lead is read from the record, which stays put until the pass drains,
    // or for an added mark from the lead of the repeat just closed.
    p2_add_repeat  <= p1_op == OP_NEXT;
    if (p1_op == OP_OPEN || p1_fresh) begin
      p2_base_py  <= p1_fresh ? lead_cy[23:8] : record_cy[23:8];
      p2_base_px  <= p1_fresh ? lead_cx[24:8] : 17'(record_cx[17:8]);
      p2_round_py <= p1_fresh ? lead_cy[7] : record_cy[7];
      p2_round_px <= p1_fresh ? lead_cx[7] : record_cx[7];
      p2_step_py  <= p1_k == 5'd0 ? 16'h0000 : hold_job[15:0];
      p2_step_px  <= p1_k == 5'd0 ? 17'h00000 : 17'(signed'(hold_job[31:16]));
    end else begin
      // dq is written nonzero only together with the candidate-seen bit, so
      // a mark without a candidate steps by zero without a gate
      p2_base_py  <= p1_py;
      p2_base_px  <= p1_px;
      p2_round_py <= p1_dq_y[7];
      p2_round_px <= p1_dq_x[7];
      p2_step_py  <= 16'(signed'(p1_dq_y[20:8]));
      p2_step_px  <= 17'(signed'(p1_dq_x[20:8]));
    end
    p2_b           <= p1_b;
    p2_c           <= p1_c;
    p2_had         <= p1_c[33];
    p2_pending     <= !resolved[p1_k];
  end

  // p3
  logic        p3_valid;
  logic [35:0] p4_job;
  op_t         p3_op;
  logic [4:0]  p3_k;
  logic [23:0] p3_abs_y;
  logic [25:0] p3_abs_x;
  logic        p3_kind_match;
  logic        p3_late;
  logic        p3_expired;
  logic [23:0] p3_offset_y;
  logic signed [25:0] p3_ex;
  logic [15:0] p3_dy;
  logic [15:0] p3_new_py;
  logic [16:0] p3_new_px;
  logic [20:0] p3_dq_y, p3_dq_x;
  logic [35:0] p3_b, p3_c;
  logic        p3_had, p3_pending;
  logic        p3_add_repeat;

  always_ff @(posedge clk) begin
    p3_valid      <= p2_valid && !rst;
    p3_op         <= p2_op;
    p3_k          <= p2_k;
    p3_had        <= p2_had;
    p3_pending    <= p2_pending;
    p3_abs_y      <= p2_diff_y[23] ? 24'(-p2_diff_y) : p2_diff_y;
    p3_abs_x      <= p2_diff_x[25] ? 26'(-p2_diff_x) : 26'(p2_diff_x);
    p3_kind_match <= p2_kind_match;
    p3_late       <= $signed(p2_diff_y[23:8]) > $signed({2'b00, p2_limit});
    p3_expired    <= p2_age >= EXPIRY_CYCLES;
    // the line difference wraps before the nominal offset is taken off
    p3_offset_y   <= p2_cy - lead_cy;
    p3_ex         <= p2_cx - p2_reference_x;
    p3_dy         <= p2_dy;
    p3_new_py     <= p2_base_py + p2_step_py + 16'(p2_round_py);
    p3_new_px     <= p2_base_px + p2_step_px + 17'(p2_round_px);
    p3_add_repeat <= p2_add_repeat;
    p3_dq_y       <= p2_op == OP_OPEN && p2_k == 5'd0 ? 21'(signed'(record_cy[7:0])) :
                     p2_op == OP_EVAL ? p2_diff_y[20:0] : 21'd0;
    p3_dq_x       <= p2_op == OP_OPEN && p2_k == 5'd0 ? 21'(signed'(record_cx[7:0])) :
                     p2_op == OP_EVAL ? p2_diff_x[20:0] : 21'd0;
    p3_b          <= p2_b;
    p3_c          <= p2_c;
  end


  // p4
  logic        p4_valid;
  op_t         p4_op;
  logic [4:0]  p4_k;
  logic [21:0] p4_best;
  logic [21:0] p4_distance;
  logic        p4_inside;
  logic        p4_late;
  logic        p4_expired;
  logic signed [25:0] p4_ey;
  logic signed [25:0] p4_ex;
  logic [15:0] p4_new_py;
  logic [16:0] p4_new_px;
  logic [20:0] p4_dq_y, p4_dq_x;
  logic [35:0] p4_b, p4_c;

  logic        p4_had, p4_pending;

  always_ff @(posedge clk) begin
    p4_valid    <= p3_valid && !rst;
    p4_op       <= p3_op;
    p4_k        <= p3_k;
    p4_had      <= p3_had;
    p4_pending  <= p3_pending;
    p4_best     <= data_job[21:0];
    p4_distance <= 22'(p3_abs_y) + 22'(p3_abs_x);
    p4_inside   <= p3_kind_match && p3_abs_y <= {4'h0, p3_b[32:21], 8'h00} &&
                   p3_abs_x <= {6'h00, p3_c[32:21], 8'h00};
    p4_late     <= p3_late;
    p4_expired  <= p3_expired;
    p4_ey       <= 26'(signed'(p3_offset_y)) - 26'(signed'({p3_dy, 8'h00}));
    p4_ex       <= p3_ex;
    p4_new_py   <= p3_new_py + (p3_add_repeat ? repeat_lines : 16'h0000);
    p4_new_px   <= p3_new_px;
    p4_dq_y     <= p3_dq_y;
    p4_dq_x     <= p3_dq_x;
    p4_b        <= p3_b;
    p4_c        <= p3_c;
    p4_job      <= data_job;
  end

  assign p2_read       = p2_valid && (load_pass || p2_op == OP_EVAL);
  assign job_in_flight = (load_pass || pass_op == OP_EVAL) &&
                         ((state == S_PASS && pass_sub) || p0_valid || p2_valid || p3_valid || p4_valid);
  assign read_job      = p2_read ? {p2_op == OP_EVAL, p2_k, load_pass} :
                         reg_hold ? {1'b0, reg_mark, reg_field != 2'd1} : {1'b0, pass_k, 1'b0};

  // p5
  logic        p5_valid;
  op_t         p5_op;
  logic [4:0]  p5_k;
  logic        p5_candidate, p5_take, p5_first;
  logic        p5_resolve;
  logic [35:0] p5_a_word, p5_b_word, p5_c_word;
  logic [7:0]  p5_c_second;
  logic        p4_candidate, p4_take;

  assign p4_candidate = p4_op == OP_EVAL && p4_pending && p4_inside;
  assign p4_take      = p4_candidate && (!p4_had || p4_distance < p4_best);

  always_ff @(posedge clk) begin
    p5_valid     <= p4_valid && !rst;
    p5_op        <= p4_op;
    p5_k         <= p4_k;
    p5_candidate <= p4_candidate;
    p5_take      <= p4_take;
    p5_first     <= p4_candidate && !p4_had;
    p5_resolve   <= p4_pending && (p4_op == OP_TICK ? p4_late :
                                   p4_expired && p4_had);
    p5_a_word    <= {2'b00, p4_job[15], p4_new_px, p4_new_py};
    if (p4_op == OP_EVAL) begin
      p5_b_word <= {p4_b[35:21], p4_dq_y};
      p5_c_word <= {p4_take ? record_flagged : p4_c[35], p4_c[34] | p4_had, 1'b1,
                    p4_c[32:21], p4_take ? p4_dq_x : p4_c[20:0]};
    end else begin
      p5_b_word <= {p4_job[14:12], p4_job[11:0], p4_dq_y};
      p5_c_word <= {p4_op == OP_OPEN && p4_k == 5'd0 && record_flagged, 1'b0,
                    p4_op == OP_OPEN && p4_k == 5'd0,
                    p4_job[27:16], p4_dq_x};
    end
    p5_c_second  <= p4_job[35:28];
  end

  logic resolved_write;
  logic resolved_data;

  assign resolved_write = p5_valid && (((p5_op == OP_TICK || p5_op == OP_EXPIRY) && p5_resolve) ||
                                       p5_op == OP_OPEN || p5_op == OP_NEXT);
  assign resolved_data  = p5_op != OP_NEXT && !(p5_op == OP_OPEN && p5_k != 5'd0);

  always_ff @(posedge clk)
    if (resolved_write)
      resolved[p5_k] <= resolved_data;

  logic        p6_valid;
  logic [4:0]  p6_k;
  logic [7:0]  p6_c_word;
  logic        p5_load;

  assign p5_load = p5_valid && (p5_op == OP_OPEN || p5_op == OP_NEXT);

  always_ff @(posedge clk) begin
    p6_valid  <= p5_load && !rst;
    p6_k      <= p5_k;
    p6_c_word <= p5_c_second;
  end

  // the offsets of a load go to the secondary region from hold, three cycles
  // after the first step issued. a load at p2 stops that issue, so no p5
  // write falls in the same cycle.
  logic       copy1_valid, copy2_valid;
  logic [4:0] copy1_k, copy2_k;

  always_ff @(posedge clk) begin
    copy1_valid <= p0_valid && !p0_sub && (p0_op == OP_OPEN || p0_op == OP_NEXT) && !rst;
    copy1_k     <= p0_k;
    copy2_valid <= copy1_valid && !rst;
    copy2_k     <= copy1_k;
  end

  assign pipe_busy = issue || p0_valid || p1_valid || p2_valid || p3_valid ||
                     p4_valid || p5_valid || p6_valid || copy1_valid || copy2_valid;

  // write ports
  logic pass_write_a, pass_write_b, pass_write_c;

  assign pass_write_a = p5_valid && ((p5_op == OP_EVAL && p5_first) || p5_load);
  assign pass_write_b = (p5_valid && ((p5_op == OP_EVAL && p5_take) || p5_load)) || copy2_valid;
  assign pass_write_c = (p5_valid && ((p5_op == OP_EVAL && p5_candidate) || p5_load)) ||
                        p6_valid;

  assign write_a_en   = pass_write_a;
  assign write_a_addr = {p5_op == OP_EVAL ? SECONDARY : PRIMARY, p5_k};
  assign write_a_data = p5_op == OP_EVAL ? {19'h00000, record_time} : p5_a_word;

  assign write_b_en   = pass_write_b;
  assign write_b_addr = copy2_valid ? {SECONDARY, copy2_k} : {PRIMARY, p5_k};
  assign write_b_data = copy2_valid ? {4'h0, hold_job} : p5_b_word;

  assign write_c_en   = pass_write_c;
  assign write_c_addr = p6_valid ? {SECONDARY, p6_k} : {PRIMARY, p5_k};
  assign write_c_data = p6_valid ? {28'h0, p6_c_word} : p5_c_word;

  // main sequence
  logic [5:0] acquisition_need;
  logic [5:0] tracking_need;
  logic       lead_match;

  assign acquisition_need = repeat_acquisition_min > 8'(mark_count) ? mark_count
                                                                    : repeat_acquisition_min[5:0];
  assign tracking_need    = repeat_tracking_min == 8'd0 ? 6'((7'(mark_count) + 7'd1) >> 1) :
                            repeat_tracking_min > 8'd32 ? 6'd33 : repeat_tracking_min[5:0];
  assign lead_match       = record_plane == lead_kind[2:0] && record_type == lead_kind[3];

  task automatic start_pass(input op_t op, input logic [4:0] last, input state_t next);
    pass_op     <= op;
    pass_k      <= 5'd0;
    pass_sub    <= 1'b0;
    pass_last   <= last;
    after_drain <= next;
    state       <= S_PASS;
  endtask

  task automatic take_settings();
    repeat_reference       <= reference_plane;
    repeat_acquisition_min <= acquisition_min;
    repeat_tracking_min    <= tracking_min;
  endtask

  task automatic clear_sums(input logic [2:0] plane);
    sum_plane    <= plane;
    sum_y        <= '0;
    sum_x        <= '0;
    sum_matched  <= '0;
    sum_expected <= '0;
    sum_several  <= 1'b0;
    sum_flagged  <= 1'b0;
  endtask

  always_ff @(posedge clk) begin
    now           <= now + 17'd1;
    count_setting <= clip_count(mark_count_reg);

    if (emitting)
      result_write <= result_write + 5'd1;

    if (res_valid && res_ready) begin
      result_left <= result_left - 5'd1;
      result_read <= result_read + 5'd1;
      if (result_left == 5'd1)
        result_full <= 1'b0;
    end

    // lead position for the close
    if (p2_valid && p2_op == OP_LEAD) begin
      lead_cy <= p2_cy;
      lead_cx <= p2_cx;
    end

    // oldest surviving candidate of an expiry pass
    if (p2_valid && p2_op == OP_EXPIRY && p2_pending && p2_had && p2_age < EXPIRY_CYCLES &&
        (!survivor_valid || p2_age > survivor_age)) begin
      survivor_valid <= 1'b1;
      survivor_age   <= p2_age;
      survivor_time  <= p2_stamp;
    end

    if (p5_valid) begin
      case (p5_op)
        OP_EVAL: begin
          if (p5_candidate)
            any_candidate <= 1'b1;
          if (p5_first && !earliest_valid) begin
            earliest_valid <= 1'b1;
            earliest       <= record_time;
          end
        end
        OP_TICK: begin
          if (p5_resolve)
            unresolved <= unresolved - 6'd1;
        end
        OP_OPEN: begin
          if (p5_k != 5'd0)
            unresolved <= unresolved + 6'd1;
        end
        OP_NEXT: begin
          unresolved <= unresolved + 6'd1;
        end
        OP_EXPIRY: begin
          if (p5_resolve)
            unresolved <= unresolved - 6'd1;
        end
        default: ;
      endcase
    end

    // sums of a plane, taken at p4
    if (p4_valid && p4_op == OP_SUM) begin
      if (reference_pass && p4_had) begin
        total_matched <= total_matched + 6'd1;
        if (p4_c[35] && p4_b[35:33] < 3'(SLOTS))
          flag_used <= 1'b1;
      end
      if (p4_b[35:33] == sum_plane) begin
        sum_expected <= sum_expected + 6'd1;
        if (p4_had) begin
          sum_matched <= sum_matched + 6'd1;
          sum_y       <= sum_y + {31'(p4_ey), 1'b1};
          sum_x       <= sum_x + {31'(p4_ex), 1'b1};
          if (p4_c[34]) sum_several <= 1'b1;
          if (p4_c[35]) sum_flagged <= 1'b1;
        end
      end
    end

    case (state)
      S_IDLE: begin
        if (!enable) begin
          repeat_open    <= 1'b0;
          tracking       <= 1'b0;
          earliest_valid <= 1'b0;
        end
        if (enable && close_needed) begin
          state <= S_CLOSE;
        end else if (enable && expiry_due) begin
          pass_time      <= now;
          survivor_valid <= 1'b0;
          start_pass(OP_EXPIRY, last_mark, S_IDLE);
        end else if (obj_valid) begin
          record_tick    <= obj_data[159:157] == PLANE_TICK;
          record_plane   <= obj_data[159:157];
          record_cy      <= obj_data[156:133];
          record_cx      <= obj_data[132:115];
          record_type    <= obj_data[26:15] > (repeat_open ? repeat_height : line_height);
          if (!repeat_open)
            repeat_height <= line_height;
          record_flagged <= obj_data[14:10] != 5'h00;
          record_time    <= now;
          state          <= S_DISPATCH;
        end
      end

      S_DISPATCH: begin
        any_candidate <= 1'b0;
        state         <= S_IDLE;
        if (enable && record_tick) begin
          if (repeat_open)
            start_pass(OP_TICK, last_mark, S_IDLE);
        end else if (enable && repeat_open) begin
          start_pass(OP_EVAL, last_mark, S_IDLE);
        end else if (enable && lead_match) begin
          // acquisition, this object is the lead
          mark_count         <= count_setting;
          last_mark          <= 5'(count_setting - 6'd1);
          unresolved         <= '0;
          earliest_valid     <= 1'b0;
          repeat_open        <= 1'b1;
          acquisition_repeat <= 1'b1;
          take_settings();
          start_pass(OP_OPEN, 5'(count_setting - 6'd1), S_IDLE);
        end
      end

      S_PASS: begin
        if (issue) begin
          if (two_step && !pass_sub) begin
            pass_sub <= 1'b1;
          end else begin
            pass_sub <= 1'b0;
            pass_k   <= pass_k + 5'd1;
            if (pass_k == pass_last)
              state <= S_DRAIN;
          end
        end
      end

      S_DRAIN: begin
        if (!pipe_busy) begin
          state <= after_drain;
          if (pass_op == OP_EVAL && !any_candidate)
            outside_count <= outside_count + 32'd1;
          if (pass_op == OP_EXPIRY) begin
            earliest_valid <= survivor_valid;
            earliest       <= survivor_time;
          end
        end
      end

      // close: the lead, the reference plane, then the five slots
      S_CLOSE: begin
        if (!result_full) begin
          total_matched <= '0;
          flag_used     <= 1'b0;
          result_write  <= '0;
          result_read   <= '0;
          start_pass(OP_LEAD, 5'd0, S_CLOSE_LEAD);
        end
      end

      S_CLOSE_LEAD: begin
        reference_pass <= 1'b1;
        clear_sums(repeat_reference);
        start_pass(OP_SUM, last_mark, S_SUM_DONE);
      end

      S_SUM_DONE: begin
        divide_step <= '0;
        sign_y      <= sum_y[31];
        sign_x      <= sum_x[31];
        remainder_y <= '0;
        remainder_x <= '0;
        state       <= S_DIVIDE;
        if (sum_matched == 0)
          state <= S_DIVIDE_DONE;
      end

      S_DIVIDE: begin
        divide_step <= divide_step + 5'd1;
        sum_y       <= {sum_y[30:0], quotient_y ^ sign_y};
        sum_x       <= {sum_x[30:0], quotient_x ^ sign_x};
        remainder_y <= quotient_y ? trial_y[5:0] : {remainder_y[4:0], sum_y[31] ^ sign_y};
        remainder_x <= quotient_x ? trial_x[5:0] : {remainder_x[4:0], sum_x[31] ^ sign_x};
        if (divide_step == 5'd31)
          state <= S_DIVIDE_DONE;
      end

      S_DIVIDE_DONE: begin
        emit_index <= '0;
        state      <= S_EMIT_SLOT;
        if (reference_pass) begin
          reference_missing <= sum_matched == 0 || repeat_reference >= 3'(SLOTS);
          reference_y       <= repeat_reference >= 3'(SLOTS) ? 32'sd0 : sum_y;
          reference_x       <= repeat_reference >= 3'(SLOTS) ? 32'sd0 : sum_x;
          tracking_next     <= total_matched >= (acquisition_repeat ? acquisition_need
                                                                    : tracking_need);
          state             <= S_EMIT_HEADER;
        end
      end

      S_EMIT_HEADER: begin
        emit_index <= emit_index + 3'd1;
        if (emit_index == 3'd4) begin
          reference_pass <= 1'b0;
          clear_sums(3'd0);
          start_pass(OP_SUM, last_mark, S_SUM_DONE);
        end
      end

      S_EMIT_SLOT: begin
        emit_index <= emit_index + 3'd1;
        if (emit_index == 3'd2) begin
          if (sum_plane == 3'(SLOTS - 1)) begin
            result_full <= 1'b1;
            result_left <= 5'(RESULT_WORDS);
            state       <= S_DECIDE;
          end else begin
            clear_sums(sum_plane + 3'd1);
            start_pass(OP_SUM, last_mark, S_SUM_DONE);
          end
        end
      end

      S_DECIDE: begin
        tracking      <= tracking_next;
        repeat_number <= repeat_number + 32'd1;
        state         <= S_IDLE;
        if (tracking_next) begin
          // the next repeat starts here, with the settings as they are now
          mark_count    <= count_setting;
          last_mark     <= 5'(count_setting - 6'd1);
          known_last    <= last_mark;
          repeat_height <= line_height;
          repeat_lines  <= repeat_reg;
          take_settings();
          start_pass(OP_NEXT, 5'(count_setting - 6'd1), S_NEXT_DONE);
        end else
          repeat_open <= 1'b0;
      end

      S_NEXT_DONE: begin
        earliest_valid     <= 1'b0;
        acquisition_repeat <= 1'b0;
        state              <= S_IDLE;
      end

      default: state <= S_IDLE;
    endcase

    if (rst) begin
      state              <= S_IDLE;
      now                <= '0;
      repeat_open        <= 1'b0;
      acquisition_repeat <= 1'b0;
      tracking           <= 1'b0;
      earliest_valid     <= 1'b0;
      unresolved         <= '0;
      outside_count      <= '0;
      repeat_number      <= '0;
      result_full        <= 1'b0;
    end
  end

  // payload words in order. one subtractor takes the reference off both
  // errors on their way into the buffer, and a plane without a match has
  // zero sums and subtracts nothing
  logic [31:0] slot_error;
  logic [31:0] slot_reference;

  assign slot_reference = sum_matched == 6'd0 ? 32'h0 : emit_index[0] ? reference_x : reference_y;
  assign slot_error     = (emit_index[0] ? sum_x : sum_y) - slot_reference;

  always_comb begin
    result_in = 32'h0;
    if (state == S_EMIT_HEADER) begin
      case (emit_index)
        3'd0: result_in = 32'h524D_0110;
        3'd1: result_in = {CAMERA, 3'b000, reference_missing, flag_used, 1'b0,
                           acquisition_repeat && tracking_next, tracking_next,
                           repeat_number[15:0]};
        3'd2: result_in = {8'h00, lead_cy};
        3'd3: result_in = 32'(lead_cx);
        default: result_in = 32'h0;
      endcase
    end else begin
      case (emit_index)
        3'd0, 3'd1: result_in = slot_error;
        default: result_in = {2'b00, sum_matched, 2'b00, sum_expected,
                              5'b00000, sum_flagged, sum_several, sum_matched == 0, 8'h00};
      endcase
    end
  end

  // a job table access waits until no load or evaluation is between issue
  // and p4, which keeps the answer within eight cycles, reads the word in its
  // first step and answers or writes the merged word in its second
  always_comb begin
    job_merged = data_job;
    case (reg_field)
      2'd0: job_merged[15:12] = {reg_pending_data[8], reg_pending_data[2:0]};
      2'd1: job_merged = {4'h0, reg_pending_data};
      2'd2: begin
        job_merged[27:16] = reg_pending_data[27:16];
        job_merged[11:0]  = reg_pending_data[11:0];
      end
      default: job_merged[35:28] = reg_pending_data[7:0];
    endcase
  end

  // a register access waits until no evaluation is in flight, so the two
  // never write in the same cycle
  assign write_job_en   = (reg_pending && reg_job && reg_pending_write && job_step) || (p4_valid && p4_take);
  assign write_job_addr = p4_valid && p4_take ? {1'b1, p4_k, 1'b0} : {1'b0, reg_mark, reg_field != 2'd1};
  assign write_job_data = p4_valid && p4_take ? 36'(p4_distance) : job_merged;

  // read data and error are zero outside the ack, as on every unit's port,
  // because the fanout merges the answers with an or
  always_ff @(posedge clk) begin
    reg_ack   <= 1'b0;
    reg_rdata <= '0;
    reg_error <= 1'b0;
    if (reg_req) begin
      reg_pending       <= 1'b1;
      reg_pending_write <= reg_write;
      reg_pending_addr  <= reg_addr;
      reg_pending_data  <= reg_wdata;
      reg_plain         <= reg_addr[11:4] == 8'h00;
      job_step          <= 1'b0;
    end

    if (reg_pending && reg_job) begin
      if (!job_step) begin
        if (!job_in_flight)
          job_step <= 1'b1;
      end else begin
        reg_pending <= 1'b0;
        reg_ack     <= 1'b1;
        if (reg_pending_write) begin
          if (reg_mark == 5'd0 && reg_field == 2'd0)
            lead_kind <= {reg_pending_data[8], reg_pending_data[2:0]};
        end else begin
          case (reg_field)
            2'd0: reg_rdata <= {23'h0, data_job[15], 5'h00, data_job[14:12]};
            2'd1: reg_rdata <= data_job[31:0];
            2'd2: reg_rdata <= {4'h0, data_job[27:16], 4'h0, data_job[11:0]};
            default: reg_rdata <= {24'h0, data_job[35:28]};
          endcase
        end
      end
    end else if (reg_pending) begin
      reg_pending <= 1'b0;
      reg_ack     <= 1'b1;
      if (!reg_plain)
        reg_error <= 1'b1;
      else case (reg_pending_addr[3:0])
        4'h0: begin
          if (reg_pending_write) enable <= reg_pending_data[0];
          else reg_rdata <= {31'h0, enable};
        end
        4'h1: begin
          if (reg_pending_write) mark_count_reg <= reg_pending_data[7:0];
          else reg_rdata <= {24'h0, mark_count_reg};
        end
        4'h2: begin
          if (reg_pending_write) repeat_reg <= reg_pending_data[15:0];
          else reg_rdata <= {16'h0, repeat_reg};
        end
        4'h3: begin
          if (reg_pending_write) reference_plane <= reg_pending_data[2:0];
          else reg_rdata <= {29'h0, reference_plane};
        end
        4'h4: begin
          if (reg_pending_write) line_height <= reg_pending_data[11:0];
          else reg_rdata <= {20'h0, line_height};
        end
        4'h5: begin
          if (reg_pending_write) acquisition_min <= reg_pending_data[7:0];
          else reg_rdata <= {24'h0, acquisition_min};
        end
        4'h6: begin
          if (reg_pending_write) tracking_min <= reg_pending_data[7:0];
          else reg_rdata <= {24'h0, tracking_min};
        end
        4'h7: if (!reg_pending_write) reg_rdata <= {31'h0, tracking};
        4'h8: if (!reg_pending_write) reg_rdata <= repeat_number;
        4'h9: if (!reg_pending_write) reg_rdata <= outside_count;
        default: reg_error <= 1'b1;
      endcase
    end

    if (rst) begin
      reg_ack         <= 1'b0;
      reg_pending     <= 1'b0;
      enable          <= 1'b0;
      mark_count_reg  <= 8'd1;
      repeat_reg      <= 16'h1000;
      reference_plane <= 3'd3;
      line_height     <= 12'd6;
      acquisition_min <= 8'h20;
      tracking_min    <= 8'h00;
      lead_kind       <= 4'h0;
    end
  end

  logic unused_bits;
  assign unused_bits = ^{obj_data[114:27], obj_data[9:0], p1_a[35:34], p4_c[33], p4_b[20:0],
                         data_a[35:32], data_b[35:24], data_c[35:12], trial_y[6], trial_x[6]};

endmodule
