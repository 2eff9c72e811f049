`timescale 1ns/1ps

module tb_slots;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4 clk = !clk;

  logic        start_req = 1'b0;
  logic [1:0]  start_camera = '0;
  logic [15:0] start_y = '0;
  logic [9:0]  start_words = 10'd96;
  logic [13:0] start_lines = 14'd32;
  logic        start_done;
  logic        start_ok;
  logic [2:0]  start_slot;
  logic        end_req = 1'b0;
  logic [1:0]  end_camera = '0;
  logic [2:0]  end_slot = '0;
  logic        end_incomplete = 1'b0;
  logic        end_done;
  logic        take_req = 1'b0;
  logic [1:0]  take_camera = '0;
  logic [2:0]  take_slot = '0;
  logic [15:0] take_window = '0;
  logic        take_done;
  logic        take_ok;
  logic        held_ok;
  logic [17:0] take_size;
  logic        take_incomplete;
  logic        release_req = 1'b0;
  logic [1:0]  release_camera = '0;
  logic [2:0]  release_slot = '0;
  logic [15:0] release_window = '0;
  logic        read_req = 1'b0;
  logic [1:0]  read_camera = '0;
  logic [2:0]  read_slot = '0;
  logic [1:0]  read_state;
  logic        read_incomplete;
  logic [15:0] read_window;
  logic [15:0] read_y;
  logic [17:0] read_size;
  logic [3:0]  skipped;

  capture_slots #(.TICK_CYCLES(1000), .TIMEOUT_TICKS(5)) dut (.*);

  int failures = 0;

  task automatic check(input string what, input logic ok);
    $display("%0t %s %s", $time, ok ? "ok  " : "FAIL", what);
    if (!ok)
      failures++;
  endtask

  task automatic start_window(input logic [15:0] y, output logic [2:0] slot);
    @(posedge clk);
    start_req <= 1'b1;
    start_y   <= y;
    do @(posedge clk); while (!start_done);
    start_req <= 1'b0;
    slot = start_slot;
    check($sformatf("window at y %0d started in slot %0d", y, slot), start_ok);
  endtask

  task automatic end_window(input logic [2:0] slot);
    @(posedge clk);
    end_req  <= 1'b1;
    end_slot <= slot;
    do @(posedge clk); while (!end_done);
    end_req <= 1'b0;
  endtask

  // one register read: the state is taken in the stall cycle and the tables a
  // cycle after it, so all of them are looked at three cycles after the read
  task automatic read_status(input logic [2:0] slot, output logic [1:0] state,
                             output logic [15:0] window, output logic [15:0] y);
    read_req  <= 1'b1;
    read_slot <= slot;
    @(posedge clk);
    read_req <= 1'b0;
    @(posedge clk);
    @(posedge clk);
    @(posedge clk);
    state  = read_state;
    window = read_window;
    y      = read_y;
  endtask

  logic [2:0]  slot;
  logic [1:0]  state;
  logic [15:0] window;
  logic [15:0] y;
  realtime     taken_at;

  initial begin
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);

    // fill the camera's eight slots with ready windows 0 to 7
    for (int k = 0; k < 8; k++) begin
      start_window(16'(100 + k), slot);
      end_window(slot);
    end
    read_status(3'd0, state, window, y);
    check($sformatf("slot 0 ready with window 0, state %0d window %0d", state, window),
          state == 2'd2 && window == 16'd0 && y == 16'd100);

    // window 8 reuses slot 0, the oldest ready one. The read is asked in the
    // commit cycle, so that it is taken in the cycle after the commit, where a
    // table write and a state write a cycle apart would differ.
    @(posedge clk);
    start_req <= 1'b1;
    start_y   <= 16'd200;
    do begin
      @(posedge clk);
      #1;
    end while (!dut.commit);
    start_req = 1'b0;
    read_req  = 1'b1;
    read_slot = 3'd0;
    @(posedge clk);
    read_req <= 1'b0;
    @(posedge clk);
    @(posedge clk);
    @(posedge clk);
    check($sformatf("status in the cycle after the commit: state %0d window %0d y %0d",
                    read_state, read_window, read_y),
          (read_state == 2'd2 && read_window == 16'd0 && read_y == 16'd100) ||
          (read_state == 2'd1 && read_window == 16'd8 && read_y == 16'd200));

    read_status(3'd0, state, window, y);
    check($sformatf("slot 0 being written with window 8, state %0d window %0d", state, window),
          state == 2'd1 && window == 16'd8 && y == 16'd200);

    end_window(3'd0);

    // a read with no further take returns to ready 4 to 5 ticks after the
    // take, and the chunk reader loses its hold
    @(posedge clk);
    take_req    <= 1'b1;
    take_slot   <= 3'd1;
    take_window <= 16'd1;
    do @(posedge clk); while (!take_done);
    take_req <= 1'b0;
    taken_at = $time;
    check("take of window 1 in slot 1", take_ok);
    @(posedge clk);
    check("hold after the take", held_ok);
    do begin
      repeat (40) @(posedge clk);
      read_status(3'd1, state, window, y);
    end while (state == 2'd3 && $time - taken_at < 8000 * 8);
    check($sformatf("read timed out after %0d cycles, state %0d window %0d",
                    ($time - taken_at) / 8, state, window),
          state == 2'd2 && window == 16'd1 && $time - taken_at > 4000 * 8 &&
          $time - taken_at < 5200 * 8);
    check("hold dropped by the time-out", !held_ok);

    // a start takes the oldest ready slot, never the one being read, and
    // leaves the hold alone
    @(posedge clk);
    take_req <= 1'b1;
    do @(posedge clk); while (!take_done);
    take_req <= 1'b0;
    check("second take of window 1", take_ok);
    start_window(16'd300, slot);
    check($sformatf("window 9 in slot %0d, the oldest ready one", slot), slot == 3'd2);
    @(posedge clk);
    check("hold kept by a start in another slot", held_ok);

    // a release of the slot being read frees it and drops the hold
    @(posedge clk);
    release_req    <= 1'b1;
    release_slot   <= 3'd1;
    release_window <= 16'd1;
    @(posedge clk);
    release_req <= 1'b0;
    repeat (8) @(posedge clk);
    check("hold dropped by the release", !held_ok);
    read_status(3'd1, state, window, y);
    check($sformatf("slot 1 free after the release, state %0d", state), state == 2'd0);

    if (failures == 0)
      $display("PASS");
    else
      $display("FAIL %0d", failures);
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
