`timescale 1ps/1ps

// the receive driver's directives, with the device's replies and sys_clk reset played by the bench
module tb_rx_directives;
  import tb_pkg::*;

  logic       rxc;
  logic [3:0] rxd;
  logic       rx_ctl;

  rgmii_rx_driver u_rx (.rxc, .rxd, .rx_ctl);

  // frames at the pins: the upper nibble of a byte is taken on the falling edge
  int  frames_seen;
  real frame_start [8];
  real ready_at;
  real chunk_at;
  real frame_end [8];
  bit  in_frame;
  bit  no_reset;
  bit  no_ready;
  bit  few_chunks;
  int  answer_index;
  event frame_done;

  always @(posedge rxc) begin
    if (rx_ctl && !in_frame) begin
      in_frame = 1;
      frame_start[frames_seen] = $realtime;
    end
    if (!rx_ctl && in_frame) begin
      in_frame = 0;
      answer_index = frames_seen;
      frames_seen++;
      -> frame_done;
    end
  end

  // a host waits for each answer, so the answers never overlap
  always @(frame_done)
    answer(answer_index);

  always @(negedge rxc)
    if (rx_ctl)
      frame_end[frames_seen] = $realtime;

  // frame 1 asks for the reset, frame 3 gets three replies, and after frame 4
  // the SDRAM is initialized and two chunks leave
  task automatic answer(input int frame);
    if (frame == 4) begin
      fork
        begin
          #40.0e6;
          ready_at = $realtime;
          sdram_initialized = !no_ready;
        end
        begin
          repeat (few_chunks ? 1 : 2) begin
            #60.0e6;
            chunk_at = $realtime;
            tx_chunks++;
          end
        end
      join_none
    end
    if (frame == 3) begin
      repeat (3) begin
        #10.0e6;
        tx_replies++;
      end
      return;
    end
    #2.0e6;
    tx_replies++;
    if (frame == 1 && !no_reset) begin
      #100000;
      sys_reset_start = $realtime;
      sys_resets++;
      #700000;
      sys_reset_end = $realtime;
    end
  endtask

  initial begin
    string directory;
    real   error_ns;
    if (!$value$plusargs("dir=%s", directory))
      $fatal(1, "+dir=DIR is required");
    no_reset = $test$plusargs("no_reset");
    no_ready = $test$plusargs("no_ready");
    few_chunks = $test$plusargs("few_chunks");
    case_dir = directory;
    rx_start = 1;
    wait (rx_done);
    #1.0e6;

    if (frames_seen != 7)
      $fatal(1, "bench: %0d frames sent, expected 7", frames_seen);
    if (frame_start[5] < ready_at)
      $fatal(1, "bench: frame 5 left %0.3f us before the SDRAM was initialized",
             (ready_at - frame_start[5]) / 1.0e6);
    if (frame_start[6] < chunk_at)
      $fatal(1, "bench: frame 6 left %0.3f us before the second chunk", (chunk_at - frame_start[6]) / 1.0e6);
    error_ns = (frame_end[2] - sys_reset_end) / 1000.0 - 8.0;
    $display("bench: frame 2 last byte %0.3f ns after the release", (frame_end[2] - sys_reset_end) / 1000.0);
    if (error_ns > 4.1 || error_ns < -4.1)
      $fatal(1, "bench: frame 2 missed its aim by %0.3f ns", error_ns);
    if (frame_start[4] < frame_end[3] + 30.0e6)
      $fatal(1, "bench: frame 4 left %0.3f us after frame 3, before its third reply",
             (frame_start[4] - frame_end[3]) / 1.0e6);
    if (reconfigure_time < frame_end[4] - 1.0 || reconfigure_time > frame_end[4] + 1.0)
      $fatal(1, "bench: reconfiguration request at %0.3f us, frame 4 ended at %0.3f us",
             reconfigure_time / 1.0e6, frame_end[4] / 1.0e6);
    $display("bench: directives 0 errors");
    $finish;
  end

endmodule
