`timescale 1ps/1ps

module tb_models;

  string scenario;
  int    bench_errors;

  task automatic bench_error(input string text);
    $display("tb: error: bench: %s at %0.3f us", text, $realtime / 1.0e6);
    bench_errors++;
  endtask

  // sdram side, a clock edge every 8 ns with the bench's outputs changing 4 ns before it
  logic        sdram_clk = 0;
  logic        cke = 1, cs_n = 1, ras_n = 1, cas_n = 1, we_n = 1;
  logic [1:0]  ba = 0;
  logic [12:0] a = 0;
  logic [3:0]  dqm = 4'hF;
  logic [31:0] dq_out = 0;
  logic        dq_enable = 0;
  logic        restart = 0;
  wire  [31:0] dq;
  bit          clock_on;

  assign dq = dq_enable ? dq_out : 32'hzzzz_zzzz;

  initial begin
    wait (clock_on);
    #4000;
    forever #4000 sdram_clk = ~sdram_clk;
  end

  sdram_model #(.STOP_ON_ERROR(0)) u_sdram (
    .clk(sdram_clk), .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq, .restart
  );

  // the testbench's own setting, which ends the run at the first error
  logic stop_clock;
  wire  [31:0] stop_dq;

  assign stop_clock = sdram_clk && scenario == "sdram_stop";

  sdram_model u_sdram_stop (
    .clk(stop_clock), .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq(stop_dq), .restart
  );

  localparam logic [2:0] ACTIVE = 3'b011, READ = 3'b101, WRITE = 3'b100, TERMINATE = 3'b110,
                         PRECHARGE = 3'b010, REFRESH = 3'b001, MODE = 3'b000, NOP = 3'b111;

  // one clock: outputs set at the start, the edge 4 ns later
  task automatic cycle(input logic [2:0] code = NOP, input int bank = 0, input int address = 0);
    cs_n = code == NOP;
    {ras_n, cas_n, we_n} = code;
    ba = 2'(bank);
    a = 13'(address);
    @(posedge sdram_clk);
    #4000;
  endtask

  task automatic idle(input int clocks);
    repeat (clocks)
      cycle();
  endtask

  task automatic wait_us(input real us);
    idle(int'(us * 125.0));
  endtask

  task automatic initialize(input int mode = 'h033);
    wait_us(200.0);
    cycle(PRECHARGE, 0, 1 << 10);
    idle(2);
    repeat (8) begin
      cycle(REFRESH);
      idle(7);
    end
    cycle(MODE, 0, mode);
    idle(1);
    dqm = 4'h0;
  endtask

  // expected contents, for the words the bench wrote
  bit [31:0] written [int];

  function automatic bit [31:0] expected(input int address);
    return written.exists(address) ? written[address] : 32'hD280_0000 | address;
  endfunction

  function automatic int word_address(input int bank, input int row, input int column);
    return (bank << 21) | (row << 9) | column;
  endfunction

  function automatic bit [31:0] pattern(input int address);
    return 32'h1357_9BDF ^ (address * 32'h0101_0101);
  endfunction

  // a write burst of words from column on, with a byte mask for each word
  task automatic write_burst(input int bank, input int row, input int column, input int words,
                             input int length, input logic [3:0] mask [$] = {});
    for (int k = 0; k < words; k++) begin
      int col = length == 512 ? (column + k) % 512
                : (column & ~(length - 1)) | ((column + k) & (length - 1));
      int address = word_address(bank, row, col);
      bit [31:0] word = expected(address);
      logic [3:0] byte_mask = k < mask.size() ? mask[k] : 4'h0;
      dq_out = pattern(address);
      dq_enable = 1;
      dqm = byte_mask;
      for (int b = 0; b < 4; b++)
        if (!byte_mask[b])
          word[8*b +: 8] = dq_out[8*b +: 8];
      written[address] = word;
      if (k == 0)
        cycle(WRITE, bank, column);
      else
        cycle();
    end
    dq_enable = 0;
    dqm = 4'h0;
  endtask

  // read data are taken sample_ps after the edge that they are due at, negative for before
  real sample_ps = 0.0;

  task automatic read_burst(input int bank, input int row, input int column, input int words,
                            input int length, input bit terminate);
    int base_edge;
    for (int k = 0; k < words + 3; k++) begin
      if (k < words) begin
        int col = length == 512 ? (column + k) % 512
                  : (column & ~(length - 1)) | ((column + k) & (length - 1));
        int address = word_address(bank, row, col);
        fork
          check_word(address, k);
        join_none
      end
      if (k == 0)
        cycle(READ, bank, column);
      else if (k == words && terminate)
        cycle(TERMINATE);
      else
        cycle();
    end
  endtask

  // word k is due three edges after the edge of slot k
  task automatic check_word(input int address, input int index);
    repeat (3) @(posedge sdram_clk);
    if (sample_ps < 0.0)
      #(8000.0 + sample_ps);
    else begin
      @(posedge sdram_clk);
      if (sample_ps > 0.0)
        #(sample_ps);
    end
    if (dq !== expected(address))
      bench_error($sformatf("read word %0d at %06x got %08x want %08x", index, address, dq,
                            expected(address)));
  endtask

  task automatic sdram_clean();
    initialize('h033);

    // burst of eight with one masked byte, read back
    cycle(ACTIVE, 1, 100);
    idle(2);
    write_burst(1, 100, 8, 8, 8, '{4'h0, 4'h0, 4'h2, 4'h0});
    idle(2);
    cycle(PRECHARGE, 1, 0);
    idle(2);
    cycle(ACTIVE, 1, 100);
    idle(2);
    read_burst(1, 100, 8, 8, 8, 0);
    read_burst(1, 100, 13, 8, 8, 0);
    idle(4);
    cycle(PRECHARGE, 0, 1 << 10);
    idle(2);
    cycle(REFRESH);
    idle(8);

    // full page: 96 words written across the row end, 256 read back
    cycle(MODE, 0, 'h037);
    idle(2);
    cycle(ACTIVE, 2, 4095);
    idle(2);
    write_burst(2, 4095, 500, 96, 512);
    cycle(TERMINATE);
    idle(2);
    cycle(PRECHARGE, 2, 0);
    idle(2);
    cycle(ACTIVE, 2, 4095);
    idle(2);
    read_burst(2, 4095, 500, 256, 512, 1);
    idle(3);
    cycle(PRECHARGE, 2, 0);
    idle(2);

    // read with auto precharge in bursts of eight, then refresh at 7.8 us
    cycle(MODE, 0, 'h033);
    idle(2);
    cycle(ACTIVE, 3, 7);
    idle(2);
    read_burst(3, 7, 0, 8, 8, 0);
    cycle(READ, 3, 1 << 10);
    idle(10);
    cycle(ACTIVE, 3, 8);
    idle(8);
    cycle(PRECHARGE, 0, 1 << 10);
    idle(2);
    repeat (4) begin
      cycle(REFRESH);
      wait_us(7.8);
    end
    cycle(REFRESH);
    idle(8);
  endtask

  // a word due at the edges_ahead-th edge from now, with undriven bytes reading zero
  task automatic expect_at(input int edges_ahead, input int address, input logic [3:0] masked = 0);
    bit [31:0] want = address < 0 ? 32'h0 : expected(address);
    for (int b = 0; b < 4; b++)
      if (masked[b])
        want[8*b +: 8] = 8'h00;
    repeat (edges_ahead) @(posedge sdram_clk);
    if (dq !== want)
      bench_error($sformatf("%s got %08x want %08x",
                            address < 0 ? "undriven bus" : $sformatf("word at %06x", address), dq, want));
  endtask

  // READ interrupted by READ and by PRECHARGE, and read data masked by DQM two clocks ahead
  task automatic sdram_bursts();
    initialize();
    cycle(ACTIVE, 0, 9);
    idle(2);
    for (int k = 0; k < 4; k++) begin
      automatic int index = k;
      fork
        expect_at(index + 4, word_address(0, 9, index));
      join_none
    end
    for (int k = 0; k < 8; k++) begin
      automatic int index = k;
      fork
        expect_at(index + 8, word_address(0, 9, 16 + index));
      join_none
    end
    cycle(READ, 0, 0);
    idle(3);
    cycle(READ, 0, 16);
    idle(12);

    for (int k = 0; k < 3; k++) begin
      automatic int index = k;
      fork
        expect_at(index + 4, word_address(0, 9, 8 + index));
      join_none
    end
    fork
      expect_at(7, -1);
    join_none
    cycle(READ, 0, 8);
    idle(2);
    cycle(PRECHARGE, 0, 0);
    idle(8);

    cycle(ACTIVE, 0, 9);
    idle(2);
    for (int k = 0; k < 8; k++) begin
      automatic int index = k;
      fork
        expect_at(index + 4, word_address(0, 9, 24 + index), index == 1 ? 4'b0010 : 4'b0000);
      join_none
    end
    cycle(READ, 0, 24);
    cycle();
    dqm = 4'b0010;
    cycle();
    dqm = 4'b0000;
    idle(10);
    cycle(PRECHARGE, 0, 0);
    idle(2);
    cycle(REFRESH);
    idle(8);
  endtask

  task automatic sdram_restart();
    initialize();
    cycle(ACTIVE, 0, 1);
    idle(8);
    restart = 1;
    idle(10);
    restart = 0;
    idle(10);
    cycle(PRECHARGE, 0, 1 << 10);
    idle(2);
    repeat (8) begin
      cycle(REFRESH);
      idle(7);
    end
    cycle(MODE, 0, 'h033);
    idle(2);
    cycle(REFRESH);
    idle(8);
  endtask

  // command outputs moved against the edge for the setup and hold cases
  task automatic shifted_command(input logic [2:0] code, input int bank, input int address,
                                 input real early_ps, input real late_ps);
    #(4000.0 - early_ps);
    cs_n = 0;
    {ras_n, cas_n, we_n} = code;
    ba = 2'(bank);
    a = 13'(address);
    @(posedge sdram_clk);
    #(late_ps);
    cs_n = 1;
    {ras_n, cas_n, we_n} = NOP;
    #(4000.0 - late_ps);
  endtask

  task automatic sdram_violation();
    case (scenario)
      "sdram_stop": begin
        wait_us(100.0);
        cycle(PRECHARGE, 0, 1 << 10);
        idle(2);
        $display("bench: the run went on after an SDRAM error");
      end
      "sdram_early": begin
        wait_us(100.0);
        cycle(PRECHARGE, 0, 1 << 10);
      end
      "sdram_order_active": begin
        wait_us(200.0);
        cycle(ACTIVE, 0, 1);
      end
      "sdram_order_mode": begin
        wait_us(200.0);
        cycle(PRECHARGE, 0, 1 << 10);
        idle(2);
        repeat (2) begin
          cycle(REFRESH);
          idle(7);
        end
        cycle(MODE, 0, 'h033);
      end
      "sdram_mode": begin
        wait_us(200.0);
        cycle(PRECHARGE, 0, 1 << 10);
        idle(2);
        repeat (8) begin
          cycle(REFRESH);
          idle(7);
        end
        cycle(MODE, 0, 'h023);
      end
      "sdram_trcd": begin
        initialize();
        cycle(ACTIVE, 0, 1);
        idle(1);
        cycle(READ, 0, 0);
      end
      "sdram_trp": begin
        initialize();
        cycle(ACTIVE, 0, 1);
        idle(5);
        cycle(PRECHARGE, 0, 0);
        idle(1);
        cycle(ACTIVE, 0, 1);
      end
      "sdram_tras": begin
        initialize();
        cycle(ACTIVE, 0, 1);
        idle(3);
        cycle(PRECHARGE, 0, 0);
      end
      "sdram_trc": begin
        initialize();
        cycle(ACTIVE, 0, 1);
        idle(5);
        cycle(PRECHARGE, 0, 0);
        cycle(ACTIVE, 0, 1);
      end
      "sdram_trfc": begin
        initialize();
        cycle(REFRESH);
        idle(4);
        cycle(ACTIVE, 0, 1);
      end
      "sdram_twr": begin
        initialize();
        cycle(ACTIVE, 0, 1);
        idle(2);
        write_burst(0, 1, 0, 8, 8);
        cycle(PRECHARGE, 0, 0);
      end
      "sdram_tmrd": begin
        initialize();
        cycle(MODE, 0, 'h033);
        cycle(ACTIVE, 0, 1);
      end
      "sdram_no_row": begin
        initialize();
        cycle(READ, 2, 0);
      end
      "sdram_open_bank": begin
        initialize();
        cycle(ACTIVE, 0, 1);
        idle(9);
        cycle(ACTIVE, 0, 2);
      end
      "sdram_refresh_open": begin
        initialize();
        cycle(ACTIVE, 0, 1);
        idle(9);
        cycle(REFRESH);
      end
      "sdram_refresh_interval": begin
        initialize();
        wait_us(16.0);
        cycle(REFRESH);
        idle(8);
      end
      "sdram_refresh_end": begin
        initialize();
        cycle(REFRESH);
        wait_us(16.0);
      end
      "sdram_contention": begin
        initialize();
        cycle(ACTIVE, 0, 1);
        idle(2);
        cycle(READ, 0, 0);
        idle(3);
        write_burst(0, 1, 0, 1, 8);
        idle(8);
      end
      "sdram_cke": begin
        initialize();
        cke = 0;
        idle(2);
        cke = 1;
      end
      "sdram_setup": begin
        initialize();
        cycle(PRECHARGE, 0, 1 << 10);
        idle(2);
        shifted_command(ACTIVE, 0, 1, 1000.0, 4000.0);
        idle(4);
      end
      "sdram_hold": begin
        initialize();
        shifted_command(ACTIVE, 0, 1, 4000.0, 500.0);
        idle(4);
      end
      "sdram_data_setup": begin
        initialize();
        cycle(ACTIVE, 0, 1);
        idle(2);
        dq_enable = 1;
        dq_out = 32'h1234_5678;
        cycle(WRITE, 0, 0);
        #3000;
        dq_out = 32'h0;
        @(posedge sdram_clk);
        #4000;
        dq_enable = 0;
        idle(10);
      end
      "sdram_return", "sdram_return_early": begin
        u_sdram.return_delay = 3200.0;
        initialize();
        cycle(ACTIVE, 1, 100);
        idle(2);
        write_burst(1, 100, 8, 8, 8);
        idle(2);
        sample_ps = scenario == "sdram_return" ? 3000.0 : 0.0;
        read_burst(1, 100, 8, 8, 8, 0);
        idle(8);
      end
      "sdram_capture_early": begin
        initialize();
        cycle(ACTIVE, 1, 100);
        idle(2);
        write_burst(1, 100, 8, 8, 8);
        idle(2);
        sample_ps = -3000.0;
        read_burst(1, 100, 8, 1, 8, 0);
        idle(8);
      end
      default: $fatal(1, "unknown scenario %s", scenario);
    endcase
  endtask

  // flash side, SPI mode 0 with a 32 ns clock
  logic       flash_clock = 0;
  logic       flash_cs_n = 1;
  logic [3:0] flash_drive = 4'b1101;
  wire  [3:0] flash_io;
  real        half_period = 16000.0;

  assign flash_io[0] = flash_drive[0];
  assign flash_io[2] = flash_drive[2];
  assign flash_io[3] = flash_drive[3];

  qspi_flash_model u_flash (.sck(flash_clock), .cs_n(flash_cs_n), .io(flash_io));

  task automatic select();
    flash_cs_n = 0;
    #(half_period);
  endtask

  task automatic deselect();
    #(half_period);
    flash_cs_n = 1;
    #100000;
  endtask

  // data out change after the falling edge, data in is taken at the rising edge
  task automatic exchange(input logic [7:0] value, output logic [7:0] answer,
                         input real late_ps = 0.0, input bit glitch = 0);
    for (int k = 7; k >= 0; k--) begin
      // a zero delay here would hide the change from the model's sensitivity in Verilator
      if (late_ps > 0.0)
        #(late_ps);
      flash_drive[0] = value[k];
      #(half_period - late_ps);
      flash_clock = 1;
      answer[k] = flash_io[1];
      if (glitch) begin
        #1000;
        flash_drive[0] = ~flash_drive[0];
        #(half_period - 1000.0);
      end else
        #(half_period);
      flash_clock = 0;
    end
  endtask

  task automatic send(input logic [7:0] bytes [$]);
    logic [7:0] ignored;
    foreach (bytes[k])
      exchange(bytes[k], ignored);
  endtask

  task automatic flash_command(input logic [7:0] bytes [$]);
    select();
    send(bytes);
    deselect();
  endtask

  task automatic flash_read(input logic [7:0] head [$], input int count, output logic [7:0] data [$]);
    logic [7:0] value;
    data.delete();
    select();
    send(head);
    repeat (count) begin
      exchange(8'h00, value);
      data.push_back(value);
    end
    deselect();
  endtask

  task automatic flash_poll();
    logic [7:0] data [$];
    do
      flash_read('{8'h05}, 1, data);
    while (data[0][0]);
  endtask

  task automatic flash_expect(input logic [7:0] got [$], input logic [7:0] want [$], input string what);
    if (got != want)
      bench_error($sformatf("%s got %p want %p", what, got, want));
  endtask

  task automatic flash_clean();
    logic [7:0] data [$];
    logic [7:0] page [$];

    flash_read('{8'h9F}, 3, data);
    flash_expect(data, '{8'hEF, 8'h40, 8'h17}, "JEDEC ID");
    flash_read('{8'h05}, 1, data);
    flash_expect(data, '{8'h00}, "status after reset");

    // erase, then program 32 bytes across the end of a page
    flash_command('{8'h06});
    flash_read('{8'h05}, 1, data);
    flash_expect(data, '{8'h02}, "status after write enable");
    flash_command('{8'hD8, 8'h01, 8'h23, 8'h45});
    flash_read('{8'h05}, 1, data);
    flash_expect(data, '{8'h03}, "status while erasing");
    flash_command('{8'h03, 8'h01, 8'h00, 8'h00});
    flash_poll();
    flash_command('{8'h06});
    page = '{8'h02, 8'h01, 8'h00, 8'hF0};
    for (int k = 0; k < 32; k++)
      page.push_back(8'(k + 1));
    flash_command(page);
    flash_poll();
    flash_read('{8'h03, 8'h01, 8'h00, 8'h00}, 4, data);
    flash_expect(data, '{8'h11, 8'h12, 8'h13, 8'h14}, "page start after wrap");
    flash_read('{8'h03, 8'h01, 8'h00, 8'hFE}, 4, data);
    flash_expect(data, '{8'h0F, 8'h10, 8'hFF, 8'hFF}, "page end and next page");

    // a program only clears bits, and needs the write enable latch
    flash_command('{8'h06});
    flash_command('{8'h02, 8'h01, 8'h00, 8'h00, 8'hF0});
    flash_poll();
    flash_command('{8'h02, 8'h01, 8'h00, 8'h01, 8'h00});
    flash_read('{8'h03, 8'h01, 8'h00, 8'h00}, 2, data);
    flash_expect(data, '{8'h10, 8'h12}, "program over programmed bytes");

    // ignored while busy
    flash_command('{8'h06});
    flash_command('{8'hD8, 8'h02, 8'h00, 8'h00});
    flash_command('{8'h06});
    flash_read('{8'h03, 8'h01, 8'h00, 8'h00}, 2, data);
    flash_poll();
    flash_read('{8'h05}, 1, data);
    flash_expect(data, '{8'h00}, "status after the erase");
  endtask

  task automatic flash_violation();
    case (scenario)
      "flash_unknown": flash_command('{8'hAB, 8'h00});
      "flash_hold_pin": begin
        flash_drive[3] = 0;
        flash_command('{8'h05});
        flash_drive[3] = 1;
      end
      "flash_fast": begin
        half_period = 10000.0;
        flash_command('{8'h05});
      end
      "flash_setup": begin
        logic [7:0] answer;
        select();
        exchange(8'h05, answer, half_period - 1000.0);
        deselect();
      end
      "flash_hold": begin
        logic [7:0] answer;
        select();
        exchange(8'h05, answer, 0.0, 1);
        deselect();
      end
      "flash_deselect": begin
        select();
        send('{8'h06});
        #(half_period);
        flash_cs_n = 1;
        #20000;
        flash_command('{8'h05});
      end
      default: $fatal(1, "unknown scenario %s", scenario);
    endcase
  endtask

  // PHY management side, MDC of 512 ns, station output changed in the middle of the low time
  logic mdc = 0;
  logic station_value = 1;
  logic station_drive = 0;
  logic phy_reset_n = 1;
  wire  mdio;
  real  mdc_half = 256000.0;

  assign mdio = station_drive ? station_value : 1'bz;
  pullup (mdio);

  phy_mdio_model u_phy (.mdc, .mdio, .reset_n(phy_reset_n), .station_drive);

  // one bit: output at the falling edge plus a quarter period, sample at the rising edge
  real mdio_shift_ps = 0.0;
  bit  mdio_glitch;

  task automatic mdio_bit(input logic value, input bit drive, output logic level);
    #(mdc_half / 2.0 + mdio_shift_ps);
    station_drive = drive;
    station_value = value;
    #(mdc_half / 2.0 - mdio_shift_ps);
    mdc = 1;
    level = mdio;
    if (mdio_glitch) begin
      #5000;
      station_value = ~station_value;
      #(mdc_half - 5000.0);
    end else
      #(mdc_half);
    mdc = 0;
  endtask

  task automatic mdio_frame(input bit write, input int phy, input int register, input logic [15:0] value,
                            output logic [15:0] data, input int preamble = 32,
                            input logic [1:0] turnaround = 2'b10, input bit hold_in_read = 0,
                            input logic [1:0] start = 2'b01);
    logic level;
    logic [13:0] head = {start, write ? 2'b01 : 2'b10, 5'(phy), 5'(register)};
    repeat (preamble)
      mdio_bit(1, 1, level);
    for (int k = 13; k >= 0; k--)
      mdio_bit(head[k], 1, level);
    if (write) begin
      mdio_bit(turnaround[1], 1, level);
      mdio_bit(turnaround[0], 1, level);
    end else begin
      mdio_bit(1, hold_in_read, level);
      mdio_bit(1, hold_in_read, level);
    end
    for (int k = 15; k >= 0; k--) begin
      mdio_bit(value[k], write, level);
      data[k] = level;
    end
    #(mdc_half / 2.0);
    station_drive = 0;
    #(mdc_half / 2.0);
  endtask

  task automatic mdio_expect(input int phy, input int register, input logic [15:0] want);
    logic [15:0] data;
    mdio_frame(0, phy, register, 16'h0, data);
    if (data !== want)
      bench_error($sformatf("PHY %0d register %0d read %04x want %04x", phy, register, data, want));
  endtask

  task automatic mdio_clean();
    logic [15:0] data;
    u_phy.wait_us = 20.0;
    u_phy.reset_min_us = 0.5;
    #1000000;
    phy_reset_n = 0;
    #10000000;
    phy_reset_n = 1;
    #21000000;
    mdio_expect(1, 2, 16'h0022);
    mdio_expect(1, 3, 16'h1622);
    mdio_frame(1, 1, 4, 16'h01E1, data);
    mdio_expect(1, 4, 16'h01E1);
    mdio_frame(1, 1, 2, 16'h0000, data);
    mdio_expect(1, 2, 16'h0022);
    mdio_expect(5, 0, 16'hFFFF);
    phy_reset_n = 0;
    #1000000;
  endtask

  task automatic mdio_violation();
    logic [15:0] data;
    u_phy.wait_us = 20.0;
    u_phy.reset_min_us = 0.5;
    case (scenario)
      "mdio_preamble": mdio_frame(0, 1, 2, 16'h0, data, 31);
      "mdio_start": mdio_frame(0, 1, 2, 16'h0, data, 32, 2'b10, 0, 2'b00);
      "mdio_fast": begin
        mdc_half = 100000.0;
        mdio_frame(0, 1, 2, 16'h0, data);
      end
      "mdio_setup": begin
        mdio_shift_ps = mdc_half / 2.0 - 5000.0;
        mdio_frame(0, 1, 2, 16'h0, data);
      end
      "mdio_hold": begin
        mdio_glitch = 1;
        mdio_frame(0, 1, 2, 16'h0, data);
      end
      "mdio_turnaround": mdio_frame(0, 1, 2, 16'h0, data, 32, 2'b10, 1);
      "mdio_write_turnaround": mdio_frame(1, 1, 4, 16'h1234, data, 32, 2'b11);
      "mdio_in_reset": begin
        phy_reset_n = 0;
        mdio_frame(0, 1, 2, 16'h0, data);
      end
      "mdio_wait": begin
        phy_reset_n = 0;
        #1000000;
        phy_reset_n = 1;
        #1000000;
        mdio_frame(0, 1, 2, 16'h0, data);
      end
      "mdio_reset_short": begin
        phy_reset_n = 0;
        #300000;
        phy_reset_n = 1;
        #1000000;
      end
      default: $fatal(1, "unknown scenario %s", scenario);
    endcase
  endtask

  // programn monitor
  logic programn = 1;
  real  request_time = -1.0;

  programn_monitor u_programn (.programn, .request_time);

  task automatic programn_pulses();
    #100000000;
    request_time = $realtime;
    #50000000;
    programn = 0;
    #20000000;
    programn = 1;
    #30000000;
    programn = 0;
    #5000000;
  endtask

  initial begin
    string directory;
    int    total;
    if (!$value$plusargs("scenario=%s", scenario))
      $fatal(1, "+scenario=NAME is required");
    if (!$value$plusargs("dir=%s", directory))
      directory = ".";
    u_flash.open_log({directory, "/got_flash.txt"});
    u_phy.open_log({directory, "/got_mdio.txt"});
    clock_on = scenario.substr(0, 4) == "sdram";

    if (scenario == "sdram_clean")
      sdram_clean();
    else if (scenario == "sdram_bursts")
      sdram_bursts();
    else if (scenario == "sdram_restart")
      sdram_restart();
    else if (scenario.substr(0, 4) == "sdram")
      sdram_violation();
    else if (scenario == "flash_clean")
      flash_clean();
    else if (scenario.substr(0, 4) == "flash")
      flash_violation();
    else if (scenario == "mdio_clean")
      mdio_clean();
    else if (scenario.substr(0, 3) == "mdio")
      mdio_violation();
    else if (scenario == "programn")
      programn_pulses();
    else
      $fatal(1, "unknown scenario %s", scenario);

    if (clock_on)
      idle(2);
    #100000;
    if (clock_on)
      u_sdram.finish();
    u_flash.finish();
    u_flash.dump({directory, "/got_flash_pages.txt"});
    u_phy.finish();
    u_programn.finish();
    total = bench_errors + u_sdram.errors + u_flash.errors + u_phy.errors;
    $display("bench: %s %0d errors", scenario, total);
    if (total != 0)
      $fatal(1, "bench: %0d errors", total);
    $finish;
  end

endmodule
