`timescale 1ns / 1ps

module tb_camera_link;

  // link timing, +ppm=, +late_lane= and +mirror (skews negated) vary it
  localparam real JITTER    = 0.040;
  localparam real START     = 100.0;
  localparam int  LINES     = 520;
  localparam int  PERIOD    = 980;
  localparam int  FIRST     = 20000;

  // gen_lines.py makes line 11 bad, skips 18 and 24 to 26, renumbers from 32
  // on and makes 60 to 67 bad. The bench slips the forwarded clock by one edge
  // clock cycle after trigger SLIP_LINE, then resets the camera domain and
  // later pix_clk, each in mid-line.
  localparam int  RENUMBERED     = 32;
  localparam int  CRC_RUN        = 60;
  localparam int  SLIP_LINE      = 170;
  localparam int  CAM_RESET_LINE = 280;
  localparam int  PIX_RESET_LINE = 400;

  // lines 5 to 10 come in pairs: the odd line starts late and ends a few words
  // before the next trigger, and the even line starts two words after its
  // trigger, 6, 8 or 10 idle words after the CRC word of the odd one
  localparam int  CLOSE_FIRST = 5;
  localparam int  CLOSE_LAST  = 10;

  localparam logic [15:0] TRIGGER_BASE = 16'h1234;

  // lane skew in UI, one lane a whole word late on top
  localparam real SKEW [8] = '{-2.0, 1.3, 0.4, -1.1, 2.0, -0.6, 0.9, 1.7};

  real ppm = 120.0;
  real UI;
  int  late_lane = 5;
  bit  mirror;

  initial begin
    void'($value$plusargs("ppm=%f", ppm));
    void'($value$plusargs("late_lane=%d", late_lane));
    mirror = $test$plusargs("mirror");
    UI = 1.0e3 / 560.0 / (1.0 + ppm * 1.0e-6);
    $display("ppm %0.1f, late lane %0d, skews %s", ppm, late_lane, mirror ? "mirrored" : "as listed");
  end

  logic [31:0] line_words [LINES * 771];
  logic [3:0]  plan       [LINES];
  int          line_start [LINES];

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ns: %s", $time, what);
    end
  endfunction

  // word schedule, a line starts after an even count of at least four idles
  initial begin
    int last_end;
    int start;
    $readmemh("link_words.hex", line_words);
    $readmemh("link_plan.hex", plan);
    last_end = 0;
    for (int i = 0; i < LINES; i++) begin
      start = FIRST + i * PERIOD;
      if (i >= CLOSE_FIRST && i <= CLOSE_LAST)
        start = i % 2 == 0 ? FIRST + i * PERIOD - 28
                           : FIRST + (i + 1) * PERIOD - 28 - 771 - (6 + 2 * ((i / 2) % 3));
      if (start < last_end + 4)
        start = last_end + 4;
      if (((start - last_end) % 2) != 0)
        start++;
      line_start[i] = plan[i] == 4'd2 ? -1 : start;
      if (plan[i] != 4'd2)
        last_end = start + 771;
    end
  end

  function automatic logic [31:0] word_at(input int index);
    int last_end;
    last_end = 0;
    for (int i = 0; i < LINES; i++) begin
      if (line_start[i] >= 0) begin
        if (index < line_start[i])
          break;
        if (index < line_start[i] + 771)
          return line_words[i * 771 + index - line_start[i]];
        last_end = line_start[i] + 771;
      end
    end
    return ((index - last_end) % 2) == 0 ? rmc_pkg::IDLE_A : rmc_pkg::IDLE_B;
  endfunction

  // byte stream, computed a word at a time ahead of the lanes
  logic [7:0] stream [1 << 20];
  int         stream_words = 0;

  initial begin
    #1;
    forever begin
      for (int i = 0; i < 4; i++)
        stream[(stream_words * 4 + i) % (1 << 20)] = 8'(word_at(stream_words) >> (8 * i));
      stream_words++;
      if (stream_words % 64 == 0)
        #(64.0 * 4.0 * UI * 0.9);
    end
  end

  // pins
  logic       clk_pin = 1'b0;
  logic [7:0] data_pin = '0;
  int         slip_at = -1;

  initial begin
    #(START);
    for (longint n = 0; ; n++) begin
      #(START + (real'(n) + 0.5) * UI - $realtime);
      if (slip_at >= 0 && (n == longint'(slip_at) || n == longint'(slip_at) + 1))
        clk_pin = 1'b0;
      else
        clk_pin = n[0] == 1'b0;
    end
  end

  // +swap_lanes crosses two lane pairs at the pins, which every line check
  // must catch
  bit swap_lanes;

  initial swap_lanes = $test$plusargs("swap_lanes");

  for (genvar k = 0; k < 8; k++) begin : gen_lane
    initial begin
      real skew;
      real edge_time;
      #(START);
      skew = (3.0 + (mirror ? -SKEW[k] : SKEW[k]) + (k == late_lane ? 4.0 : 0.0)) * UI;
      for (int n = 0; ; n++) begin
        while (n / 4 + 8 > stream_words)
          #(UI);
        edge_time = START + real'(n) * UI + skew + JITTER * (real'($urandom_range(2000)) / 1000.0 - 1.0);
        if (edge_time > $realtime)
          #(edge_time - $realtime);
        data_pin[k] = stream[n % (1 << 20)][swap_lanes ? k ^ 1 : k];
      end
    end
  end

  // pixel clock, reset and triggers
  logic        pix_clk = 1'b0;
  logic        pix_rst = 1'b1;
  logic [15:0] trig_count = TRIGGER_BASE;

  always #5 pix_clk = !pix_clk;

  logic cam_rst_req = 1'b0;
  real  cam_reset_time = -1.0;
  real  pix_reset_time = -1.0;
  real  slip_time = -1.0;
  real  trigger_times [LINES];

  initial begin
    repeat (20) @(posedge pix_clk);
    pix_rst <= 1'b0;
  end

  initial begin
    real trigger_time;
    for (int i = 0; i < LINES; i++) begin
      trigger_time = START + real'(FIRST + i * PERIOD - 30) * 4.0 * UI;
      if (trigger_time > $realtime)
        #(trigger_time - $realtime);
      @(posedge pix_clk);
      trig_count <= trig_count + 1'b1;
      trigger_times[i] = $realtime;
      if (i == SLIP_LINE) begin
        slip_at = int'(($realtime - START) / UI) + 40;
        slip_at = slip_at - slip_at % 2;
        slip_time = START + real'(slip_at) * UI;
      end
      if (i == CAM_RESET_LINE)
        fork
          begin
            #(2000.0);
            cam_reset_time = $realtime;
            cam_rst_req = 1'b1;
            #(200.0);
            cam_rst_req = 1'b0;
          end
        join_none
      if (i == PIX_RESET_LINE)
        fork
          begin
            #(3000.0);
            @(posedge pix_clk);
            pix_reset_time = $realtime;
            pix_rst <= 1'b1;
            repeat (8) @(posedge pix_clk);
            pix_rst <= 1'b0;
          end
        join_none
    end
  end

  // unit under test
  logic        px_valid;
  logic [47:0] px_data;
  logic        px_first;
  logic        px_last;
  logic [15:0] line_y;
  logic        line_gap;
  logic        line_long_gap;
  logic        locked;
  logic        loss;
  logic        lost;
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;

  camera_link u_link (
    .clk_pin(clk_pin), .data_pin(data_pin), .cam_rst_req(cam_rst_req),
    .pix_clk(pix_clk), .pix_rst(pix_rst), .trig_count(trig_count),
    .px_valid(px_valid), .px_data(px_data), .px_first(px_first), .px_last(px_last),
    .line_y(line_y), .line_gap(line_gap), .line_long_gap(line_long_gap),
    .locked(locked), .loss(loss), .lost(lost),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_error(reg_error));

  // The receiver keeps best_start plus half of best_length in best_mid,
  // from which SCAN_LANE loads a lane's target. Once the first scan has
  // cleared the tracker, the three must agree at every edge.
  bit scan_started = 1'b0;
  int mid_mismatches = 0;

  always @(negedge u_link.u_core.u_receiver.clk) begin
    if (u_link.u_core.u_receiver.scan_lane != 0)
      scan_started <= 1'b1;
    if (scan_started && u_link.u_core.u_receiver.best_mid !==
        u_link.u_core.u_receiver.best_start + 7'(u_link.u_core.u_receiver.best_length >> 1)) begin
      if (mid_mismatches == 0)
        check(1'b0, $sformatf("lane scan best_mid %0d, best_start %0d, best_length %0d",
                              u_link.u_core.u_receiver.best_mid, u_link.u_core.u_receiver.best_start,
                              u_link.u_core.u_receiver.best_length));
      mid_mismatches++;
    end
  end

  // line checker
  int          line_count = 0;
  int          pair_count = 0;
  int          last_index = -1;
  int          bad_pixels = 0;
  bit          relearn = 1'b1;
  bit          relearn_after_line = 1'b0;
  bit          seen [LINES];
  bit          seen_gap [LINES];
  bit          seen_long_gap [LINES];
  real         lock_time = -1.0;
  logic [7:0]  expect_byte;
  int          index;

  int lines_after_cam_reset = 0;
  int lines_after_pix_reset = 0;

  real loss_times [$];
  real lock_times [$];

  always @(posedge pix_clk) begin
    if (loss)
      loss_times.push_back($realtime);
  end

  always @(posedge locked)
    lock_times.push_back($realtime);

  function automatic real first_after(input real times [$], input real after);
    foreach (times[i])
      if (times[i] > after)
        return times[i];
    return -1.0;
  endfunction

  // a loss within the time allowed after an event, and the relock after it
  function automatic void check_relock(input string what, input real event_time, input real allowed);
    real lost_at;
    real locked_at;
    lost_at   = first_after(loss_times, event_time);
    locked_at = first_after(lock_times, lost_at);
    check(event_time > 0.0 && lost_at > event_time && lost_at - event_time < allowed,
          $sformatf("%s detected as a loss, %0.1f us after it", what, (lost_at - event_time) / 1000.0));
    check(locked_at > lost_at && locked_at - lost_at < 20.0e6,
          $sformatf("%s relocked %0.1f us after the loss", what, (locked_at - lost_at) / 1000.0));
    $display("%s: loss %0.1f us after the event, relock %0.1f us after the loss", what,
             (lost_at - event_time) / 1000.0, (locked_at - lost_at) / 1000.0);
  endfunction

  always @(posedge pix_clk) begin
    if (pix_rst) begin
      pair_count = 0;
      relearn = 1'b1;
    end

    // a line already being passed on when the loss comes is finished first
    if (loss) begin
      if (pair_count != 0 && pair_count != 512)
        relearn_after_line = 1'b1;
      else
        relearn = 1'b1;
    end

    if (locked && lock_time < 0.0)
      lock_time = $realtime;

    if (px_valid) begin
      if (px_first) begin
        index = int'(16'(line_y - TRIGGER_BASE));
        pair_count = 0;
        bad_pixels = 0;
      end
      for (int b = 0; b < 6; b++) begin
        expect_byte = 8'(line_words[index * 771 + 2 + (pair_count * 6 + b) / 4] >> (8 * ((pair_count * 6 + b) % 4)));
        if (index < 0 || index >= LINES || px_data[8*b +: 8] !== expect_byte)
          bad_pixels++;
      end
      pair_count++;
      if (px_last) begin
        line_count++;
        check(pair_count == 512 && bad_pixels == 0,
              $sformatf("line y=%h has %0d pairs and %0d wrong bytes", line_y, pair_count, bad_pixels));
        if (index >= 0 && index < LINES) begin
          check(plan[index] == 4'd0 || plan[index] == 4'd3,
                $sformatf("line %0d passed on but was skipped or bad", index));
          check(index > last_index, $sformatf("line %0d out of order after %0d", index, last_index));
          if (relearn)
            check(!line_gap && !line_long_gap, $sformatf("line %0d flagged on the first line after learning", index));
          else
            check(line_gap == (index - last_index == 2) && line_long_gap == (index - last_index > 2),
                  $sformatf("line %0d flags gap %b long %b after %0d", index, line_gap, line_long_gap, last_index));
          seen[index] = 1'b1;
          if (cam_reset_time > 0.0 && pix_reset_time < 0.0)
            lines_after_cam_reset++;
          if (pix_reset_time > 0.0)
            lines_after_pix_reset++;
          seen_gap[index] = line_gap;
          seen_long_gap[index] = line_long_gap;
          last_index = index;
          relearn = relearn_after_line;
          relearn_after_line = 1'b0;
        end
      end
    end else if (pair_count != 0 && pair_count != 512) begin
      check(1'b0, $sformatf("px_valid dropped after %0d pairs", pair_count));
      pair_count = 0;
    end
  end

  // progress report
  always @(posedge u_link.u_core.trained) $display("%0.1f us: lanes trained", $realtime / 1000.0);
  always @(posedge u_link.u_core.aligned) $display("%0.1f us: word aligned", $realtime / 1000.0);
  always @(posedge u_link.u_core.hold) $display("%0.1f us: camera held in reset", $realtime / 1000.0);
  always @(posedge locked) $display("%0.1f us: line sequencer locked", $realtime / 1000.0);
  always @(posedge pix_clk) if (loss) $display("%0.1f us: loss", $realtime / 1000.0);

  // tap that each DELAYF model holds
  int model_tap [8];

  for (genvar k = 0; k < 8; k++) begin : gen_model_tap
    assign model_tap[k] = u_link.gen_lane[k].u_delay.tap;
  end

  // gray counts step by one bit
  logic [3:0] committed_gray_last = '0;
  logic [3:0] taken_gray_last = '0;

  always @(posedge u_link.cam_clk) begin
    if ($countones(u_link.u_core.committed_gray ^ committed_gray_last) > 1)
      check(1'b0, "committed Gray count stepped by more than one bit");
    committed_gray_last <= u_link.u_core.committed_gray;
  end

  always @(posedge pix_clk) begin
    if ($countones(u_link.u_core.taken_gray ^ taken_gray_last) > 1)
      check(1'b0, "taken Gray count stepped by more than one bit");
    taken_gray_last <= u_link.u_core.taken_gray;
  end

  // register port
  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] value, output logic error);
    int wait_cycles;
    // inputs change a nanosecond after the edge, clear of the sampling
    @(posedge pix_clk);
    #1;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    @(posedge pix_clk);
    #1;
    reg_req = 1'b0;
    wait_cycles = 1;
    while (!reg_ack && wait_cycles < 9) begin
      @(posedge pix_clk);
      #1;
      wait_cycles++;
    end
    check(reg_ack && wait_cycles <= 8, $sformatf("register %h answered after %0d cycles", address, wait_cycles));
    value = reg_rdata;
    error = reg_error;
  endtask

  // sequence and final checks
  initial begin
    logic [31:0] value;
    logic        error;
    int          trigger_end;

    #1;
    trigger_end = int'(START + real'(FIRST + LINES * PERIOD) * 4.0 * UI);
    #(5000);
    register_access(1'b0, 12'h000, '0, value, error);
    check(value == 32'd1 && !error, "enable resets to 1");
    register_access(1'b0, 12'h020, '0, value, error);
    check(error && value == 0, "undecoded address reads zero with an error");

    wait (locked);
    register_access(1'b0, 12'h001, '0, value, error);
    check(value[2:0] == 3'b111 && !error, $sformatf("status after lock %h", value));
    for (int k = 0; k < 8; k++) begin
      register_access(1'b0, 12'h010 + 12'(k), '0, value, error);
      $display("lane %0d tap %0d", k, value);
      check(!error && value == 32'(model_tap[k]),
            $sformatf("tap of lane %0d reads %0d, the delay line holds %0d", k, value, model_tap[k]));
    end

    wait (cam_reset_time > 0.0);
    #(1000.0);
    register_access(1'b0, 12'h003, '0, value, error);
    $display("lines committed %0d", value);
    register_access(1'b0, 12'h004, '0, value, error);
    check(value >= 9, $sformatf("CRC errors %0d", value));
    register_access(1'b0, 12'h006, '0, value, error);
    check(value >= 3, $sformatf("line gaps %0d", value));
    register_access(1'b0, 12'h005, '0, value, error);
    check(value >= 16, $sformatf("line number mismatches %0d", value));
    register_access(1'b0, 12'h007, '0, value, error);
    check(value >= 4, $sformatf("losses %0d", value));
    wait (pix_rst);
    register_access(1'b0, 12'h001, '0, value, error);
    check(error, "an access during pix_rst is refused with an error");
    wait (!pix_rst);
    #1;
    reg_req   = 1'b1;
    reg_write = 1'b0;
    reg_addr  = 12'h000;
    @(posedge pix_clk);
    #1;
    reg_req = 1'b0;
    check(reg_ack && !reg_error && reg_rdata == 32'd1,
          $sformatf("access in the first cycle after pix_rst: ack %b error %b data %h", reg_ack, reg_error, reg_rdata));

    #(real'(trigger_end) - $realtime + 10000.0);

    register_access(1'b0, 12'h001, '0, value, error);
    check(value[3:0] == 4'b0111, $sformatf("status at the end %h", value));

    check(lock_time > 0.0, "receiver and sequencer locked");
    for (int i = CLOSE_FIRST; i <= CLOSE_LAST; i++)
      check(seen[i] && !seen_gap[i] && !seen_long_gap[i],
            $sformatf("line %0d, %0d words after the line before, passed on without a gap flag", i,
                      line_start[i] - line_start[i - 1] - 771));
    check(!seen[11] && seen[12] && seen_gap[12], "bad CRC line 11 dropped and line 12 flagged as a gap");
    check(!seen[18] && seen[19] && seen_gap[19], "skipped line 18 missing and line 19 flagged as a gap");
    check(!seen[24] && !seen[25] && !seen[26] && seen[27] && seen_long_gap[27],
          "skipped lines 24 to 26 missing and line 27 flagged as a long gap");
    for (int i = RENUMBERED; i < RENUMBERED + 18; i++)
      check(!seen[i], $sformatf("renumbered line %0d is discarded while it mismatches or is learned", i));
    check(seen[RENUMBERED + 18], "renumbered camera passed on again after 16 mismatches and learning");
    check_relock("16 line number mismatches", trigger_times[RENUMBERED + 15], 20000.0);
    check_relock("8 lines with a bad CRC", trigger_times[CRC_RUN], 80000.0);
    check_relock("2-UI slip", slip_time, 20000.0);
    check_relock("camera reset", cam_reset_time, 20000.0);
    check(lines_after_cam_reset > 10, $sformatf("%0d lines after the camera reset", lines_after_cam_reset));
    check(lines_after_pix_reset > 10, $sformatf("%0d lines after the pix_clk reset", lines_after_pix_reset));
    check(seen[LINES - 1], "last line passed on after the relock");

    // clearing the enable of a running camera is a loss: one loss pulse,
    // counted once, and the camera shown lost
    begin
      logic [31:0] losses_before;
      real         disable_time;
      register_access(1'b0, 12'h007, '0, losses_before, error);
      disable_time = $realtime;
      register_access(1'b1, 12'h000, 32'd0, value, error);
      check(!error, "enable cleared without an error");
      repeat (16) @(posedge pix_clk);
      check(first_after(loss_times, disable_time) > disable_time,
            "clearing the enable of a running camera raises a loss");
      check(lost && !locked, $sformatf("after the enable is cleared: lost %b locked %b", lost, locked));
      register_access(1'b0, 12'h001, '0, value, error);
      check(value[3] && !value[2], $sformatf("status after the enable is cleared %h", value));
      register_access(1'b0, 12'h007, '0, value, error);
      check(value == losses_before + 1,
            $sformatf("losses %0d after the enable is cleared, %0d before", value, losses_before));
    end

    $display("first lock at %0.1f us, %0d lines passed on", lock_time / 1000.0, line_count);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(5.0e6);
    check(1'b0, "time-out");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
