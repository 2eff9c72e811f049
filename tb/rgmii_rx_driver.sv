`timescale 1ps/1ps

module rgmii_rx_driver (
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl
);
  import tb_pkg::*;

  // the PHY clock is free running, 60 ppm slow and out of phase with the device
  localparam real PERIOD = 8000.0 * 1.00006;
  localparam real PHASE = 1370.0;

  logic [7:0] frame [2048];
  int         length;
  int         fd;
  int         sent;

  initial begin
    rxc = 0;
    forever begin
      #(PHASE);
      forever #(PERIOD / 2.0) rxc = ~rxc;
    end
  end

  initial begin
    rxd = '0;
    rx_ctl = 0;
  end

  // data changes a quarter period before each clock edge, as from a PHY with internal
  // delay, and the low nibble goes with the rising edge
  task automatic send_byte(input logic [7:0] value, input logic valid);
    @(negedge rxc);
    #(PERIOD / 4.0);
    rxd = valid ? value[3:0] : 4'h0;
    rx_ctl = valid;
    @(posedge rxc);
    #(PERIOD / 4.0);
    rxd = valid ? value[7:4] : 4'h0;
    rx_ctl = valid;
  endtask

  task automatic idle(input int count);
    repeat (count)
      send_byte(8'h00, 0);
  endtask

  // a register request that writes 5 (reconfigure) to block 7 address 0x003
  function automatic bit reconfigure_request();
    int udp, payload, operations;
    bit [31:0] address, data;
    if (length < 14 + 20 + 8 + 12 || frame[12] != 8'h08 || frame[13] != 8'h00 || frame[23] != 8'd17)
      return 0;
    udp = 14 + 4 * int'(frame[14][3:0]);
    payload = udp + 8;
    if (payload + 12 > length || {frame[udp + 2], frame[udp + 3]} != 16'h5244
        || {frame[payload], frame[payload + 1]} != 16'h524D || frame[payload + 3] != 8'h02)
      return 0;
    operations = frame[payload + 7];
    for (int k = 0; k < operations && payload + 12 + 8 * k + 8 <= length; k++) begin
      address = {frame[payload + 12 + 8 * k], frame[payload + 13 + 8 * k],
                 frame[payload + 14 + 8 * k], frame[payload + 15 + 8 * k]};
      data = {frame[payload + 16 + 8 * k], frame[payload + 17 + 8 * k],
              frame[payload + 18 + 8 * k], frame[payload + 19 + 8 * k]};
      if (address[31] && address[23:0] == 24'h700003 && data == 32'd5)
        return 1;
    end
    return 0;
  endfunction

  function automatic void parse_frame(string line, int number);
    string token;
    length = line.len() / 2;
    if (line.len() % 2 != 0 || length < 64 || length > 2048)
      $fatal(1, "tb: rx_frames.hex:%0d: not a frame", number);
    for (int k = 0; k < length; k++) begin
      token = line.substr(2 * k, 2 * k + 1);
      frame[k] = 8'(token.atohex());
      if ($sformatf("%02x", frame[k]) != token)
        $fatal(1, "tb: rx_frames.hex:%0d: bad byte %0d", number, k);
    end
  endfunction

  initial begin
    string line;
    int    count;
    int    number;
    real   pause;
    int    replies;
    real   deadline;
    int    expected = 1;
    int    expected_chunks;
    bit    hold_for_release;
    real   offset_ns, latency_ns;
    int    resets_before;
    int    seen;
    real   begin_time, last_byte;

    wait (rx_start);
    fd = open_file("rx_frames.hex", "r");
    number = 0;
    while (!$feof(fd)) begin
      line = "";
      count = $fgets(line, fd);
      if (count == 0)
        break;
      number++;
      if (line.len() > 0 && line.getc(line.len() - 1) == "\n")
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0)
        continue;

      if (line.substr(0, 4) == "wait ") begin
        if ($sscanf(line, "wait %f", pause) != 1 || pause < 0.0)
          $fatal(1, "tb: rx_frames.hex:%0d: bad wait", number);
        if (!setup_sent) begin
          $display("tb: %0d setup frames sent at %0.3f us", sent, $realtime / 1.0e6);
          setup_sent = 1;
        end
        #(pause * 1.0e6);
        continue;
      end

      if (line == "sdram_ready") begin
        deadline = $realtime + 1000.0e6;
        while (!sdram_initialized && $realtime < deadline)
          #(PERIOD);
        if (!sdram_initialized)
          $fatal(1, "tb: rx_frames.hex:%0d: the SDRAM was not initialized within 1 ms", number);
        continue;
      end

      if (line.substr(0, 6) == "chunks ") begin
        if ($sscanf(line, "chunks %d", expected_chunks) != 1 || expected_chunks < 0)
          $fatal(1, "tb: rx_frames.hex:%0d: bad chunks", number);
        deadline = $realtime + 100.0e6;
        seen = tx_chunks;
        while (tx_chunks < expected_chunks && $realtime < deadline) begin
          #(PERIOD);
          if (tx_chunks != seen) begin
            seen = tx_chunks;
            deadline = $realtime + 100.0e6;
          end
        end
        if (tx_chunks < expected_chunks)
          $fatal(1, "tb: rx_frames.hex:%0d: %0d of %0d chunks, none for 100 us", number,
                 tx_chunks, expected_chunks);
        continue;
      end

      if (line.substr(0, 7) == "replies ") begin
        if ($sscanf(line, "replies %d", expected) != 1 || expected < 0)
          $fatal(1, "tb: rx_frames.hex:%0d: bad replies", number);
        continue;
      end

      if (line.substr(0, 11) == "sys_release ") begin
        latency_ns = 664.0;
        count = $sscanf(line, "sys_release %f %f", offset_ns, latency_ns);
        if (count < 1 || latency_ns < 0.0)
          $fatal(1, "tb: rx_frames.hex:%0d: bad sys_release", number);
        hold_for_release = 1;
        continue;
      end

      parse_frame(line, number);

      // aim the last byte at the predicted end of a sys_clk reset that starts after the last frame
      if (hold_for_release) begin
        deadline = $realtime + 100.0e6;
        while (sys_resets == resets_before && $realtime < deadline)
          #(1000.0);
        if (sys_resets == resets_before)
          $fatal(1, "tb: rx_frames.hex:%0d: no sys_clk reset within 100 us", number);
        begin_time = sys_reset_start + (latency_ns + offset_ns) * 1000.0 - (8 + length) * PERIOD
                     - PERIOD / 2.0;
        if (begin_time > $realtime)
          #(begin_time - $realtime);
      end

      replies = tx_replies;
      repeat (7)
        send_byte(8'h55, 1);
      send_byte(8'hD5, 1);
      for (int k = 0; k < length; k++)
        send_byte(frame[k], 1);
      // the upper nibble of the last byte is taken on the next falling edge
      last_byte = $realtime + PERIOD / 4.0;
      if (reconfigure_request())
        reconfigure_time = last_byte;
      if (hold_for_release)
        fork
          report_release(number, last_byte, sys_resets);
        join_none
      hold_for_release = 0;
      resets_before = sys_resets;
      idle(12);
      sent++;

      // like a host, wait for the answers or a time-out before the next request
      deadline = $realtime + 100.0e6;
      seen = tx_replies;
      while (tx_replies - replies < expected && $realtime < deadline) begin
        #(PERIOD);
        if (tx_replies != seen) begin
          seen = tx_replies;
          deadline = $realtime + 100.0e6;
        end
      end
      expected = 1;
    end
    $fclose(fd);
    if (!setup_sent) begin
      $display("tb: %0d setup frames sent at %0.3f us", sent, $realtime / 1.0e6);
      setup_sent = 1;
    end
    rx_done = 1;
    $display("tb: %0d frames sent at %0.3f us", sent, $realtime / 1.0e6);
  end

  task automatic report_release(input int number, input real last_byte, input int resets);
    wait (sys_reset_end >= sys_reset_start && sys_resets == resets);
    $display("tb: report sys_release line=%0d reset_us=%0.3f release_us=%0.3f last_byte_ns=%0.3f",
             number, sys_reset_start / 1.0e6, sys_reset_end / 1.0e6,
             (last_byte - sys_reset_end) / 1000.0);
  endtask

endmodule
