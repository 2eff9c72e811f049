`timescale 1ps/1ps
module tb_sdram #(
  parameter int READ_DELAY = 7
);

  localparam time CYCLE = 8000;
  localparam int  SLOTS = 1024;

  integer phase_ps;
  integer seed;
  integer random_bursts;
  integer capture_us;

  initial begin
    if (!$value$plusargs("phase_ps=%d", phase_ps)) phase_ps = 4000;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("random_bursts=%d", random_bursts)) random_bursts = 400;
    if (!$value$plusargs("capture_us=%d", capture_us)) capture_us = 1000;
  end

  // clocks, the sdram clock through an output register as in rmc_top
  logic sys_clk = 1'b0;
  logic sdram_clk_pll = 1'b0;
  wire  sdram_clk;

  always #(CYCLE / 2) sys_clk = ~sys_clk;
  always @(sys_clk) sdram_clk_pll <= #(phase_ps) sys_clk;

  ODDRX1F u_clk_out (.SCLK(sdram_clk_pll), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

  // unit and part
  logic        sys_rst = 1'b1;
  logic        cmd_valid = 1'b0;
  logic        cmd_write = 1'b0;
  logic [22:0] cmd_addr = '0;
  logic [8:0]  cmd_length = '0;
  wire         cmd_ready;
  wire         wr_take;
  wire  [31:0] wr_data;
  wire         rd_valid;
  wire  [31:0] rd_data;
  wire         init_done;

  wire         sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [31:0] sdram_dq;
  wire  [3:0]  sdram_dqm;

  sdram_ctrl #(.READ_DELAY(READ_DELAY)) dut (
    .sys_clk(sys_clk), .sys_rst(sys_rst), .rd_rst(sys_rst),
    .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_write(cmd_write),
    .cmd_addr(cmd_addr), .cmd_length(cmd_length),
    .wr_take(wr_take), .wr_data(wr_data), .rd_valid(rd_valid), .rd_data(rd_data),
    .init_done(init_done),
    .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba),
    .sdram_a(sdram_a), .sdram_dq(sdram_dq), .sdram_dqm(sdram_dqm)
  );

  sdram_model #(.ROWS_HELD(SLOTS)) u_part (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm),
    .dq(sdram_dq), .fpga_oe(dut.u_io.gen_dq[0].oe_q)
  );

  // results
  integer passed = 0;
  integer failed = 0;
  integer bench_errors = 0;

  task automatic check(input string name, input logic ok, input string detail);
    if (ok) passed = passed + 1;
    else failed = failed + 1;
    $display("%s %s: %s", ok ? "PASS" : "FAIL", name, detail);
  endtask

  task automatic bench_fault(input string text);
    bench_errors = bench_errors + 1;
    if (bench_errors <= 20) $display("ERROR bench at %0t ps: %s", $time, text);
  endtask

  // write data, presented ahead as from a show-ahead fifo
  logic [31:0] write_words [0:65535];
  integer      write_head = 0;
  integer      write_tail = 0;

  assign wr_data = write_words[write_head[15:0]];

  always @(posedge sys_clk)
    if (wr_take) begin
      if (write_head == write_tail) bench_fault("wr_take with no word left");
      write_head <= write_head + 1;
    end

  // read data, compared in order
  logic [31:0] expect_words [0:65535];
  integer      expect_head = 0;
  integer      expect_tail = 0;
  integer      mismatches = 0;
  longint      words_read = 0;

  always @(posedge sys_clk) begin
    if (rd_valid) begin
      if (expect_head == expect_tail) begin
        bench_fault("rd_valid with no read outstanding");
      end else begin
        if (rd_data !== expect_words[expect_head[15:0]]) begin
          mismatches = mismatches + 1;
          if (mismatches <= 10)
            $display("ERROR read word %0d: got %h, expected %h", words_read, rd_data,
                     expect_words[expect_head[15:0]]);
        end
        expect_head <= expect_head + 1;
        words_read = words_read + 1;
      end
    end
    if ((sys_rst || !init_done) && cmd_ready) bench_fault("cmd_ready before initialization");
    if (sys_rst && (rd_valid || wr_take)) bench_fault("transfer during reset");
  end

  // first word of each burst, counted from the cycle that took the request;
  // a read's words may still arrive after the next request was taken
  longint cycle = 0;
  longint write_taken_at = -1;
  longint read_taken_at [0:63];
  longint read_first_word [0:63];
  integer read_head = 0;
  integer read_tail = 0;
  longint read_words_asked = 0;
  longint read_words_seen = 0;
  integer latency_faults = 0;

  task automatic latency_fault(input longint cycles);
    latency_faults = latency_faults + 1;
    if (latency_faults <= 5) $display("ERROR first word %0d cycles after the request", cycles);
  endtask

  always @(posedge sys_clk) begin
    cycle = cycle + 1;
    if (wr_take && write_taken_at >= 0) begin
      if (cycle - write_taken_at != 3) latency_fault(cycle - write_taken_at);
      write_taken_at = -1;
    end
    if (rd_valid) begin
      if (read_head != read_tail && read_first_word[read_head % 64] == read_words_seen) begin
        if (cycle - read_taken_at[read_head % 64] != 11) latency_fault(cycle - read_taken_at[read_head % 64]);
        read_head = read_head + 1;
      end
      read_words_seen = read_words_seen + 1;
    end
    if (cmd_valid && cmd_ready) begin
      if (cmd_write) begin
        write_taken_at = cycle;
      end else begin
        read_taken_at[read_tail % 64] = cycle;
        read_first_word[read_tail % 64] = read_words_asked;
        read_tail = read_tail + 1;
        read_words_asked = read_words_asked + cmd_length;
      end
    end
  end

  // shadow of the sdram contents, one slot for each row touched
  logic [31:0] shadow [0:SLOTS*512-1];
  logic [13:0] shadow_key [0:SLOTS-1];
  integer      shadow_rows = 0;

  function automatic integer shadow_slot(input logic [13:0] key);
    for (int i = 0; i < shadow_rows; i++)
      if (shadow_key[i] == key) return i;
    shadow_key[shadow_rows] = key;
    shadow_rows = shadow_rows + 1;
    return shadow_rows - 1;
  endfunction

  function automatic logic known(input logic [22:0] addr, input integer length);
    integer slot;
    slot = shadow_slot(addr[22:9]);
    for (int i = 0; i < length; i++)
      if (^shadow[slot * 512 + addr[8:0] + i] === 1'bx) return 1'b0;
    return 1'b1;
  endfunction

  // commands
  longint words_moved = 0;
  time    accepted_at;

  task automatic issue(input logic write, input logic [22:0] addr, input integer length);
    if (length < 1 || length > 256 || addr[8:0] + length > 512)
      bench_fault("bench issued a burst across a row");
    cmd_write  <= write;
    cmd_addr   <= addr;
    cmd_length <= 9'(length);
    cmd_valid  <= 1'b1;
    @(posedge sys_clk);
    while (!cmd_ready) @(posedge sys_clk);
    accepted_at = $time;
    cmd_valid <= 1'b0;
    words_moved = words_moved + length;
  endtask

  task automatic write_burst(input logic [22:0] addr, input integer length);
    integer slot;
    logic [31:0] word;
    slot = shadow_slot(addr[22:9]);
    for (int i = 0; i < length; i++) begin
      word = $random(seed);
      shadow[slot * 512 + addr[8:0] + i] = word;
      write_words[write_tail[15:0]] = word;
      write_tail = write_tail + 1;
    end
    issue(1'b1, addr, length);
  endtask

  task automatic read_burst(input logic [22:0] addr, input integer length);
    integer slot;
    slot = shadow_slot(addr[22:9]);
    if (!known(addr, length)) bench_fault("bench reads words it never wrote");
    for (int i = 0; i < length; i++) begin
      expect_words[expect_tail[15:0]] = shadow[slot * 512 + addr[8:0] + i];
      expect_tail = expect_tail + 1;
    end
    issue(1'b0, addr, length);
  endtask

  task automatic wait_ready();
    @(posedge sys_clk);
    while (!cmd_ready) @(posedge sys_clk);
  endtask

  task automatic drain();
    wait_ready();
    repeat (12) @(posedge sys_clk);
  endtask

  // random rows spread over every bank and row bit
  logic [13:0] test_rows [0:47];
  logic [22:0] written_addr [0:4095];
  integer      written_length [0:4095];
  integer      written_count = 0;

  function automatic integer pick_length(input integer column);
    integer room, choice;
    room = 512 - column;
    if (room > 256) room = 256;
    choice = $urandom(seed) % 4;
    if (choice == 0) return 1 + $urandom(seed) % (room < 4 ? room : 4);
    if (choice == 1) return room;
    return 1 + $urandom(seed) % room;
  endfunction

  task automatic random_phase();
    logic [22:0] addr;
    integer length, column, pick, offset;
    for (int i = 0; i < 48; i++) test_rows[i] = 14'($urandom(seed));
    for (int n = 0; n < random_bursts; n++) begin
      if (written_count == 0 || $urandom(seed) % 5 < 3) begin
        column = ($urandom(seed) % 3 == 0) ? 512 - 1 - $urandom(seed) % 8 : $urandom(seed) % 512;
        length = pick_length(column);
        addr = {test_rows[$urandom(seed) % 48], 9'(column)};
        write_burst(addr, length);
        written_addr[written_count % 4096] = addr;
        written_length[written_count % 4096] = length;
        written_count = written_count + 1;
      end else begin
        pick = $urandom(seed) % (written_count < 4096 ? written_count : 4096);
        offset = $urandom(seed) % written_length[pick];
        length = 1 + $urandom(seed) % (written_length[pick] - offset);
        read_burst(written_addr[pick] + 23'(offset), length);
      end
      case ($urandom(seed) % 8)
        0: repeat ($urandom(seed) % 1200) @(posedge sys_clk);
        1, 2: repeat ($urandom(seed) % 20) @(posedge sys_clk);
        default: ;
      endcase
    end
    drain();
  endtask

  // saturated streams, measured from the first acceptance to the unit's
  // return to ready after the last burst
  real efficiency_write, efficiency_read, efficiency_mixed;

  function automatic logic [22:0] line_address(input integer region, input integer line);
    return {2'(region), 12'(200 + region * 97 + line / 5), 9'((line % 5) * 96)};
  endfunction

  task automatic stream_writes(input integer bursts, output real efficiency);
    longint start_words;
    time start;
    start_words = words_moved;
    write_burst(line_address(0, 0), 96);
    start = accepted_at;
    for (int n = 1; n < bursts; n++) write_burst(line_address(0, n), 96);
    wait_ready();
    efficiency = real'(words_moved - start_words) / (real'($time - start) / CYCLE);
    drain();
  endtask

  task automatic stream_reads(input integer bursts, output real efficiency);
    longint start_words;
    time start;
    start_words = words_moved;
    for (int n = 0; n < bursts; n++) begin
      read_burst({2'd0, 12'(200 + (n % 40)), 9'((n / 40) % 2 ? 224 : 0)}, 256);
      if (n == 0) start = accepted_at;
    end
    wait_ready();
    efficiency = real'(words_moved - start_words) / (real'($time - start) / CYCLE);
    drain();
  endtask

  // four 96-word writes to each 256-word read in the byte ratio of the
  // capture load, 230.4 MB/s of writes to 110 MB/s of reads
  task automatic stream_mixed(input integer rounds, output real efficiency);
    longint start_words;
    time start;
    real credit;
    integer line, reads;
    start_words = words_moved;
    credit = 0.0;
    line = 0;
    reads = 0;
    for (int n = 0; n < rounds; n++) begin
      for (int w = 0; w < 4; w++) begin
        write_burst(line_address(w, 200 + line), 96);
        if (n == 0 && w == 0) start = accepted_at;
      end
      line = line + 1;
      credit = credit + 384.0 * 110.0 / 230.4;
      while (credit >= 256.0) begin
        read_burst({2'd0, 12'(200 + (reads % 40)), 9'((reads / 40) % 2 ? 224 : 0)}, 256);
        reads = reads + 1;
        credit = credit - 256.0;
      end
    end
    wait_ready();
    efficiency = real'(words_moved - start_words) / (real'($time - start) / CYCLE);
    drain();
  endtask

  longint busy_cycles = 0;

  always @(posedge sys_clk)
    if (init_done && !cmd_ready) busy_cycles = busy_cycles + 1;

  // the capture load at its own rates: each camera writes one 96-word window
  // line every 6.667 us (150,000 lines/s), split at row ends as the capture
  // unit does, and readout takes 1,024 bytes every 9.309 us (110 MB/s)
  time    writer_wait_max, reader_wait_max;
  real    busy_fraction;
  integer lines_written, chunks_read;

  task automatic capture_phase(input integer duration_us);
    time    due [5];
    time    period [5];
    integer pending [5];
    time    oldest [5][0:15];
    integer line [4];
    integer turn, source, first_part, reads;
    time    finish, start;
    longint busy_start;
    logic [22:0] addr;

    period[0] = 6_666_667; period[1] = 6_666_667; period[2] = 6_666_667; period[3] = 6_666_667;
    period[4] = 9_309_091;
    start = $time;
    for (int s = 0; s < 5; s++) begin
      due[s] = start + $urandom(seed) % 6_000_000;
      pending[s] = 0;
    end
    for (int w = 0; w < 4; w++) line[w] = 0;
    writer_wait_max = 0;
    reader_wait_max = 0;
    lines_written = 0;
    chunks_read = 0;
    reads = 0;
    busy_start = busy_cycles;
    turn = 0;
    finish = start + time'(duration_us) * 1_000_000;

    while ($time < finish) begin
      for (int s = 0; s < 5; s++)
        while ($time >= due[s]) begin
          if (pending[s] == 16) bench_fault("capture load backlog above 16 requests");
          else oldest[s][pending[s]] = due[s];
          pending[s] = pending[s] + 1;
          due[s] = due[s] + period[s];
        end

      source = -1;
      for (int k = 0; k < 5; k++)
        if (source < 0 && pending[(turn + k) % 5] > 0) source = (turn + k) % 5;

      if (source < 0) begin
        @(posedge sys_clk);
      end else begin
        turn = (source + 1) % 5;
        if (source < 4) begin
          // window line at word 96 x line of the camera's region
          addr = {2'(source), 12'(2048 + source * 256), 9'd0} + 23'(96 * line[source]);
          first_part = 512 - addr[8:0];
          if (first_part >= 96) begin
            write_burst(addr, 96);
            if (accepted_at - oldest[source][0] > writer_wait_max)
              writer_wait_max = accepted_at - oldest[source][0];
          end else begin
            write_burst(addr, first_part);
            if (accepted_at - oldest[source][0] > writer_wait_max)
              writer_wait_max = accepted_at - oldest[source][0];
            write_burst(addr + 23'(first_part), 96 - first_part);
          end
          line[source] = (line[source] + 1) % 2000;
          lines_written = lines_written + 1;
        end else begin
          read_burst({2'd0, 12'(200 + (reads % 40)), 9'((reads / 40) % 2 ? 224 : 0)}, 256);
          if (accepted_at - oldest[4][0] > reader_wait_max)
            reader_wait_max = accepted_at - oldest[4][0];
          reads = reads + 1;
          chunks_read = chunks_read + 1;
        end
        for (int i = 1; i < 16; i++) oldest[source][i - 1] = oldest[source][i];
        pending[source] = pending[source] - 1;
      end
    end
    busy_fraction = real'(busy_cycles - busy_start) / (real'($time - start) / CYCLE);
    drain();
    for (int s = 0; s < 5; s++)
      if (pending[s] > 1) bench_fault($sformatf("source %0d ends with %0d requests waiting", s, pending[s]));
  endtask

  // reset in the middle of a burst, then a command held from the first
  // cycle after the reset
  integer reset_inits;
  time    reset_release, first_accept;

  task automatic reset_phase(input logic during_write);
    logic [22:0] addr;
    integer slot;
    addr = {test_rows[3], 9'd128};
    if (during_write) write_burst(addr, 256);
    else read_burst({2'd0, 12'd200, 9'd0}, 256);
    repeat (100) @(posedge sys_clk);
    sys_rst <= 1'b1;
    repeat (10) @(posedge sys_clk);

    // words of the cut burst are unknown, and nothing of it may return
    if (during_write) begin
      slot = shadow_slot(addr[22:9]);
      for (int i = 0; i < 256; i++) shadow[slot * 512 + 128 + i] = 'x;
    end
    write_head = write_tail;
    expect_head = expect_tail;
    read_head = read_tail;
    read_words_seen = read_words_asked;
    write_taken_at = -1;

    sys_rst <= 1'b0;
    reset_release = $time;
    write_burst({test_rows[5], 9'd0}, 64);
    first_accept = accepted_at;
    if (!init_done) bench_fault("first command taken before init_done");
    if (u_part.init_state != u_part.READY) bench_fault("first command taken before the part was ready");
    drain();
    read_burst({test_rows[5], 9'd0}, 64);
    read_burst({2'd0, 12'd201, 9'd0}, 16);
    drain();
  endtask

  // sequence
  time init_time;
  integer model_errors_before;

  initial begin
    if ($test$plusargs("skip_reset")) sys_rst = 1'b0;
    repeat (20) @(posedge sys_clk);
    sys_rst <= 1'b0;

    // with four-state values, no output may be unknown once the reset was seen
    @(posedge sys_clk);
    check("no unknown output after reset",
          ^{cmd_ready, wr_take, rd_valid, init_done, sdram_cke, sdram_cs_n, sdram_ras_n,
            sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm} !== 1'bx &&
          sdram_dq === 32'hzzzzzzzz,
          $sformatf("control pins %b, dq %h", {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n,
                    sdram_we_n}, sdram_dq));
    if (failed != 0) begin
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
    end

    @(posedge init_done);
    init_time = $time - 20 * CYCLE;
    wait_ready();
    check("initialization", init_time >= 200_000_000 && u_part.init_state == u_part.READY,
          $sformatf("init_done %0.1f us after reset, part ready", real'(init_time) / 1e6));

    random_phase();
    check("random bursts", mismatches == 0 && expect_head == expect_tail && write_head == write_tail,
          $sformatf("%0d bursts, %0d words read, %0d mismatches", random_bursts, words_read, mismatches));

    stream_writes(200, efficiency_write);
    check("96-word write bursts", efficiency_write >= 0.80,
          $sformatf("efficiency %0.1f%%, target 80%%", efficiency_write * 100.0));

    stream_reads(100, efficiency_read);
    check("256-word read bursts", efficiency_read >= 0.80,
          $sformatf("efficiency %0.1f%%, target 80%%", efficiency_read * 100.0));

    stream_mixed(100, efficiency_mixed);
    check("mixed capture bursts, saturated", efficiency_mixed >= 0.70,
          $sformatf("efficiency %0.1f%%, %0.1f MB/s, target 350 MB/s", efficiency_mixed * 100.0,
                    efficiency_mixed * 500.0));

    capture_phase(capture_us);
    check("capture load at its rates", writer_wait_max < 6_400_000 && mismatches == 0,
          $sformatf("%0d lines written, %0d chunks read in %0d us, bus busy %0.1f%%, longest wait writer %0.2f us, reader %0.2f us",
                    lines_written, chunks_read, capture_us, busy_fraction * 100.0,
                    real'(writer_wait_max) / 1e6, real'(reader_wait_max) / 1e6));

    reset_phase(1'b1);
    check("reset during a write burst", mismatches == 0 && first_accept - reset_release >= 200_000_000,
          $sformatf("first command taken %0.1f us after the reset", real'(first_accept - reset_release) / 1e6));
    reset_phase(1'b0);
    check("reset during a read burst", mismatches == 0 && first_accept - reset_release >= 200_000_000,
          $sformatf("first command taken %0.1f us after the reset", real'(first_accept - reset_release) / 1e6));

    check("refresh interval", u_part.refresh_gap_max <= 7_800_000 && u_part.refreshes > 0,
          $sformatf("%0d refreshes, longest interval %0.3f us, limit 7.8 us", u_part.refreshes,
                    real'(u_part.refresh_gap_max) / 1e6));
    check("first word", latency_faults == 0 && read_head == read_tail,
          $sformatf("write data taken 3 and read data returned 11 cycles after the request, %0d faults",
                    latency_faults));
    check("part protocol", u_part.errors == 0, $sformatf("%0d faults", u_part.errors));
    check("bench", bench_errors == 0 && mismatches == 0, $sformatf("%0d faults, %0d mismatches", bench_errors, mismatches));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd100_000_000_000);
    $display("ERROR time limit");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
