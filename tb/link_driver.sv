`timescale 1ps/1ps

module link_driver #(
  parameter int CAMERA = 0
) (
  input  logic       trigger,
  output logic       clk_p,
  output logic [7:0] data_p
);
  import tb_pkg::*;

  localparam logic [31:0] IDLE_A = 32'h0000_00FF;
  localparam logic [31:0] IDLE_B = 32'hFF00_FFFF;
  localparam int LINE_WORDS = 771;
  localparam longint RING = 256;

  // link words
  int          fd;
  logic [31:0] words [LINE_WORDS];
  int          word_index;
  bit          in_line;
  int          idle_count;
  int          file_lines;
  int          sent, skipped, dropped;
  int          pending, triggers;
  longint      unplug_left;
  bit          unplugged;
  bit          slipped;

  // words sent since the start, and the word count at each pending trigger
  longint      words_sent;
  longint      trigger_words [$];
  longint      line_end_word;

  // bytes by unit interval, bit 8 clear while the cable is out
  logic [8:0]  ring [256];
  longint      produced;
  real         ui;
  real         start;

  initial begin
    clk_p = 0;
    data_p = '0;
  end

  // a trigger while the cable is out uses up its line at once, so the run ends on time
  always @(posedge trigger) begin
    triggers++;
    if (verbose)
      $display("tb: %0.3f us camera %0d trigger %0d", $realtime / 1.0e6, CAMERA, triggers);
    if (triggers == lines)
      last_line_trigger[CAMERA] = $realtime;
    if (unplugged) begin
      if (file_lines < lines) begin
        void'(read_line());
        dropped++;
        account();
      end
    end else begin
      pending++;
      trigger_words.push_back(words_sent);
    end
  end

  // a start_delay line holds the file line until that many words after its trigger
  function automatic bit start_due();
    if (!start_delay[CAMERA].exists(file_lines) || trigger_words.size() == 0)
      return 1;
    return words_sent - trigger_words[0] >= longint'(start_delay[CAMERA][file_lines]);
  endfunction

  // a line of the file is "skip" or 771 words of 8 hex digits
  function automatic bit read_line();
    string line, token;
    int count;
    line = "";
    count = $fgets(line, fd);
    file_lines++;
    if (count == 0)
      $fatal(1, "tb: cam%0d_lines.hex ends after %0d lines, setup says %0d", CAMERA,
             file_lines - 1, lines);
    if (line.len() > 0 && line.getc(line.len() - 1) == "\n")
      line = line.substr(0, line.len() - 2);
    if (line == "skip")
      return 0;
    if (line.len() != LINE_WORDS * 9 - 1)
      $fatal(1, "tb: cam%0d_lines.hex:%0d: %0d characters, not a line", CAMERA, file_lines,
             line.len());
    for (int k = 0; k < LINE_WORDS; k++) begin
      token = line.substr(9 * k, 9 * k + 7);
      words[k] = token.atohex();
      if ($sformatf("%08x", words[k]) != token || (k > 0 && line.getc(9 * k - 1) != " "))
        $fatal(1, "tb: cam%0d_lines.hex:%0d: bad word %0d", CAMERA, file_lines, k);
    end
    return 1;
  endfunction

  function automatic void account();
    if (file_lines == lines && !in_line && !camera_done[CAMERA]) begin
      camera_done[CAMERA] = 1;
      $display("tb: camera %0d sent %0d lines, %0d skip, %0d lost while unplugged, at %0.3f us",
               CAMERA, sent, skipped, dropped, $realtime / 1.0e6);
    end
  endfunction

  // next word on the link, taken when its first unit interval is due
  function automatic logic [31:0] next_word();
    logic [31:0] word;

    if (!in_line) begin
      while (pending > 0 && file_lines < lines && idle_count >= 4 && idle_count % 2 == 0
             && start_due()) begin
        pending--;
        if (start_delay[CAMERA].num() != 0 && trigger_words.size() != 0)
          $display("tb: camera %0d starts line %0d %0d words after its trigger, %0d words after the line before",
                   CAMERA, file_lines, words_sent - trigger_words[0], words_sent - line_end_word);
        if (trigger_words.size() != 0)
          void'(trigger_words.pop_front());
        if (read_line()) begin
          in_line = 1;
          word_index = 0;
          if (verbose)
            $display("tb: %0.3f us camera %0d starts line %0d", $realtime / 1.0e6, CAMERA,
                     file_lines - 1);
          break;
        end
        skipped++;
      end
      if (file_lines >= lines) begin
        pending = 0;
        trigger_words.delete();
      end
    end

    if (in_line) begin
      word = words[word_index];
      if (file_lines - 1 == unplug_line[CAMERA] && word_index == LINE_WORDS / 2
          && unplug_left == 0 && !unplugged) begin
        unplugged = 1;
        unplug_left = longint'(unplug_us[CAMERA] * 1.0e6 / ui);
        $display("tb: camera %0d unplugged in line %0d at %0.3f us", CAMERA, file_lines - 1,
                 $realtime / 1.0e6);
        in_line = 0;
        idle_count = 0;
        sent++;
        return 'x;
      end
      word_index++;
      if (word_index == LINE_WORDS) begin
        in_line = 0;
        idle_count = 0;
        sent++;
        line_end_word = words_sent + 1;
      end
      words_sent++;
      account();
      return word;
    end

    account();
    word = idle_count % 2 == 0 ? IDLE_A : IDLE_B;
    idle_count++;
    words_sent++;
    return word;
  endfunction

  // fill the ring up to unit interval n
  function automatic void produce(longint n);
    logic [31:0] word;
    while (produced <= n) begin
      if (unplugged) begin
        for (int b = 0; b < 4; b++)
          ring[int'((produced + longint'(b)) % RING)] = 9'h000;
        unplug_left -= 4;
        if (unplug_left <= 0) begin
          unplugged = 0;
          unplug_left = -1;
          plugged_time[CAMERA] = $realtime;
          $display("tb: camera %0d plugged in at %0.3f us", CAMERA, $realtime / 1.0e6);
        end
        produced += 4;
      end else if (slip_line[CAMERA] >= 0 && file_lines == slip_line[CAMERA] + 1 && !in_line
                   && !slipped) begin
        // the word boundary moves while the clock runs on
        for (int b = 0; b < slip_ui[CAMERA]; b++)
          ring[int'((produced + longint'(b)) % RING)] = 9'h100;
        produced += longint'(slip_ui[CAMERA]);
        slipped = 1;
        $display("tb: camera %0d slips %0d UI at %0.3f us", CAMERA, slip_ui[CAMERA],
                 $realtime / 1.0e6);
      end else begin
        word = next_word();
        for (int b = 0; b < 4; b++)
          ring[int'((produced + longint'(b)) % RING)] = unplugged ? 9'h000 : {1'b1, word[8*b +: 8]};
        produced += 4;
      end
    end
  endfunction

  // one process walks the clock and lane edges in time order
  initial begin
    real    next_lane [8];
    longint lane_ui [8];
    real    next_clock;
    longint clock_ui;
    real    now;
    logic [8:0] entry;

    wait (setup_loaded);
    if (CAMERA >= cameras)
      wait (0);
    ui = 1.0e6 / 560.0 / (1.0 + ppm[CAMERA] * 1.0e-6);
    fd = open_file($sformatf("cam%0d_lines.hex", CAMERA), "r");
    if (lines == 0)
      account();

    // no camera on the link: clock and lanes stay low, every line counts as lost
    if (unconnected[CAMERA]) begin
      dropped = lines;
      file_lines = lines;
      account();
      wait (0);
    end

    wait (rx_start);
    start = $realtime + 1000.0 + 137.0 * CAMERA;
    for (int k = 0; k < 8; k++) begin
      lane_ui[k] = 0;
      next_lane[k] = start + skew_ps[CAMERA][k];
    end
    clock_ui = 0;
    next_clock = start + ui / 2.0;
    produced = 0;

    forever begin
      now = next_clock;
      for (int k = 0; k < 8; k++)
        if (next_lane[k] < now)
          now = next_lane[k];
      if (now > $realtime)
        #(now - $realtime);

      for (int k = 0; k < 8; k++)
        if (next_lane[k] <= now) begin
          produce(lane_ui[k]);
          entry = ring[int'(lane_ui[k] % RING)];
          data_p[k] = entry[8] & entry[k];
          lane_ui[k]++;
          next_lane[k] = start + skew_ps[CAMERA][k] + ui * real'(lane_ui[k]);
        end
      if (next_clock <= now) begin
        produce(clock_ui);
        entry = ring[int'(clock_ui % RING)];
        clk_p = entry[8] & (clock_ui % 2 == 0);
        clock_ui++;
        next_clock = start + ui * (real'(clock_ui) + 0.5);
      end
    end
  end

endmodule
