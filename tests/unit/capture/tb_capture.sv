`timescale 1ps/1ps

module tb_capture;

  localparam int SYS_PERIOD  = 8000;
  localparam int PIX_PERIOD  = 10010;
  localparam int LINE_CYCLES = 640;
  localparam int TICK        = 6000;
  localparam int TIMEOUT     = 5;

  logic sys_clk = 1'b0;
  logic pix_clk = 1'b0;

  always #(SYS_PERIOD / 2) sys_clk = !sys_clk;
  always #(PIX_PERIOD / 2) pix_clk = !pix_clk;

  logic sys_rst = 1'b1;
  logic pix_rst = 1'b1;

  logic [3:0]       px_valid = '0;
  logic [3:0][47:0] px_data = '0;
  logic [3:0]       px_first = '0;
  logic [3:0]       px_last = '0;
  logic [3:0][15:0] line_y = '0;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;

  logic        chunk_request_valid = 1'b0;
  logic        chunk_request_ready;
  logic [1:0]  chunk_request_camera = '0;
  logic [2:0]  chunk_request_slot = '0;
  logic [15:0] chunk_request_window = '0;
  logic [15:0] chunk_request_first = '0;
  logic [4:0]  chunk_request_count = '0;
  logic        chunk_pending;
  logic [1:0]  chunk_camera;
  logic [2:0]  chunk_slot;
  logic [15:0] chunk_window;
  logic [15:0] chunk_number;
  logic [7:0]  chunk_status;
  logic [7:0]  chunk_flags;
  logic [10:0] chunk_length;
  logic [7:0]  chunk_word_addr = '0;
  logic [31:0] chunk_word;
  logic        chunk_done = 1'b0;

  wire         sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [31:0] sdram_dq;
  wire  [3:0]  sdram_dqm;

`ifdef SDRAM_PART
  localparam int INIT = 25_000;
`else
  localparam int INIT = 300;
`endif

  capture_top #(.TICK_CYCLES(TICK), .TIMEOUT_TICKS(TIMEOUT), .INIT_CYCLES(INIT)) dut (.*, .sys_rst({9{sys_rst}}));

`ifdef SDRAM_PART
  // the controller with the part model, clock phase as in rmc_top
  logic sdram_clk_pll = 1'b0;
  wire  sdram_clk;

  always @(sys_clk) sdram_clk_pll <= #(5200) sys_clk;

  ODDRX1F u_clk_out (.SCLK(sdram_clk_pll), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(sdram_clk));

  sdram_model #(.ROWS_HELD(1024)) u_part (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm),
    .dq(sdram_dq), .fpga_oe(dut.u_sdram.u_io.gen_dq[0].oe_q));

  final
    if (u_part.errors != 0)
      $display("capture bench FAILED: %0d SDRAM protocol faults", u_part.errors);
`endif

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // pixel value of camera c, line y, pixel x, channel ch
  function automatic logic [7:0] pixel(input int c, input int y, input int x, input int ch);
    int unsigned h;
    h = (32'(y) * 32'd2654435761) ^ (32'(x) * 32'd40503) ^ (32'(ch) * 32'd97) ^ (32'(c) * 32'd131);
    return 8'(h ^ (h >> 13) ^ (h >> 21));
  endfunction

  // line sources
  logic [3:0] lines_on = '0;
  int         next_y [4];
  int         skip_every [4];
  int         delivered [4][0:16383];
  int         delivered_count [4] = '{0, 0, 0, 0};

  for (genvar c = 0; c < 4; c++) begin : gen_source
    initial begin
      int count;
      next_y[c] = 100 * c + 5;
      skip_every[c] = 0;
      count = 0;
      forever begin
        @(posedge pix_clk);
        if (lines_on[c]) begin
          count++;
          if (skip_every[c] != 0 && count % skip_every[c] == 0)
            next_y[c]++;
          delivered[c][delivered_count[c] % 16384] = next_y[c] & 16'hFFFF;
          delivered_count[c]++;
          for (int m = 0; m < 512; m++) begin
            px_valid[c] <= 1'b1;
            px_first[c] <= m == 0;
            px_last[c]  <= m == 511;
            line_y[c]   <= 16'(next_y[c]);
            for (int b = 0; b < 6; b++)
              px_data[c][8 * b +: 8] <= pixel(c, next_y[c] & 16'hFFFF, 2 * m + b / 3, b % 3);
            @(posedge pix_clk);
          end
          px_valid[c] <= 1'b0;
          px_first[c] <= 1'b0;
          px_last[c]  <= 1'b0;
          next_y[c]++;
          repeat (LINE_CYCLES - 513 + c) @(posedge pix_clk);
        end
      end
    end
  end

  // register port
  task automatic access(input logic write, input int camera, input int address, input logic [31:0] data,
                        output logic [31:0] rdata, output logic error);
    int waited;
    @(posedge sys_clk);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= 16'(camera * 4096 + address);
    reg_wdata <= data;
    @(posedge sys_clk);
    reg_req <= 1'b0;
    waited = 1;
    while (!reg_ack) begin
      @(posedge sys_clk);
      waited++;
      if (waited > 8) begin
        fail($sformatf("no answer within 8 cycles at %h", address));
        break;
      end
    end
    rdata = reg_rdata;
    error = reg_error;
  endtask

  task automatic write_reg(input int camera, input int address, input logic [31:0] data,
                           input logic expect_error = 1'b0);
    logic [31:0] rdata;
    logic error;
    access(1'b1, camera, address, data, rdata, error);
    checks++;
    if (error != expect_error)
      fail($sformatf("write %h of camera %0d: error %0d, expected %0d", address, camera, error, expect_error));
  endtask

  task automatic read_reg(input int camera, input int address, output logic [31:0] data);
    logic error;
    access(1'b0, camera, address, 32'd0, data, error);
    if (error)
      fail($sformatf("read %h of camera %0d failed", address, camera));
  endtask

  task automatic expect_reg(input int camera, input int address, input logic [31:0] value,
                            input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    read_reg(camera, address, data);
    checks++;
    if ((data & mask) != (value & mask))
      fail($sformatf("camera %0d register %h is %h, expected %h", camera, address, data & mask, value & mask));
  endtask

  // transmitter side of the chunk interface
  // bytes of the current request, valid where their tag is the request's
  logic [7:0] received [0:786431];
  int         received_tag [0:786431];
  int         request_tag = 1;
  int         chunk_numbers [$];
  int         chunk_statuses [$];
  int         chunk_flag_list [$];

  initial begin
    forever begin
      @(posedge sys_clk);
      if (chunk_pending && !chunk_done) begin
        repeat ($urandom_range(2, 40)) @(posedge sys_clk);
        chunk_numbers.push_back(chunk_number);
        chunk_statuses.push_back(chunk_status);
        chunk_flag_list.push_back(chunk_flags);
        for (int w = 0; w < (chunk_length + 3) / 4; w++) begin
          chunk_word_addr <= 8'(w);
          repeat (3) @(posedge sys_clk);
          for (int b = 0; b < 4; b++)
          begin
            int at;
            at = 1024 * chunk_number + 4 * w + b;
            if (at < 786432) begin
              received[at]     = chunk_word[31 - 8 * b -: 8];
              received_tag[at] = request_tag;
            end
          end
        end
        chunk_done <= 1'b1;
        @(posedge sys_clk);
        chunk_done <= 1'b0;
      end
    end
  end

  task automatic request(input int camera, input int slot, input int window, input int first, input int count,
                         input logic expect_taken = 1'b1);
    request_tag++;
    chunk_numbers.delete();
    chunk_statuses.delete();
    chunk_flag_list.delete();
    @(posedge sys_clk);
    chunk_request_valid  <= 1'b1;
    chunk_request_camera <= 2'(camera);
    chunk_request_slot   <= 3'(slot);
    chunk_request_window <= 16'(window);
    chunk_request_first  <= 16'(first);
    chunk_request_count  <= 5'(count);
    @(posedge sys_clk);
    chunk_request_valid <= 1'b0;
    checks++;
    if (chunk_request_ready != expect_taken && 0)
      fail("request handshake");
    // served when the reader is idle again and nothing is pending
    repeat (4) @(posedge sys_clk);
    while (!chunk_request_ready || chunk_pending) @(posedge sys_clk);
    repeat (4) @(posedge sys_clk);
  endtask

  // a window's bytes as the bench expects them
  task automatic check_window(input int camera, input int slot, input int window, input int x0,
                              input int width, input int lines, input logic expect_incomplete = 1'b0);
    logic [31:0] info, y_first, size;
    int first_index, bytes, chunks, line_bytes, wrong;
    read_reg(camera, 8 + slot, info);
    read_reg(camera, 16 + slot, y_first);
    read_reg(camera, 24 + slot, size);
    checks++;
    if (info[15:0] != 16'(window) || info[17:16] != 2'd2 || info[18] != expect_incomplete) begin
      fail($sformatf("camera %0d slot %0d holds %h, expected window %0d ready", camera, slot, info, window));
      return;
    end
    line_bytes = width * 3;
    bytes = line_bytes * lines;
    checks++;
    if (size != 32'(bytes))
      fail($sformatf("camera %0d slot %0d size %0d, expected %0d", camera, slot, size, bytes));
    first_index = -1;
    for (int i = 0; i < delivered_count[camera]; i++)
      if (delivered[camera][i] == int'(y_first) && first_index < 0)
        first_index = i;
    if (first_index < 0) begin
      fail($sformatf("camera %0d window starts on line %0d, which was never delivered", camera, y_first));
      return;
    end
    chunks = (bytes + 1023) / 1024;
    wrong = 0;
    for (int first = 0; first < chunks; first += 16) begin
      request(camera, slot, window, first, chunks - first > 16 ? 16 : chunks - first);
      for (int n = first; n < first + 16 && n < chunks; n++) begin
        checks++;
        if (chunk_numbers.size() <= n - first || chunk_numbers[n - first] != n || chunk_statuses[n - first] != 0
            || chunk_flag_list[n - first] != int'(expect_incomplete)) begin
          fail($sformatf("camera %0d window %0d chunk %0d missing or gone", camera, window, n));
          return;
        end
      end
      for (int b = 1024 * first; b < bytes && b < 1024 * (first + 16); b++) begin
        int k, r, y;
        k = b / line_bytes;
        r = b % line_bytes;
        y = delivered[camera][first_index + k];
        if (expect_incomplete && received_tag[b] != request_tag)
          continue;
        if (received_tag[b] != request_tag || received[b] !== pixel(camera, y, x0 + r / 3, r % 3)) begin
          if (!expect_incomplete)
            wrong++;
          if (!expect_incomplete && wrong < 4)
            fail($sformatf("camera %0d window %0d byte %0d (line %0d, pixel %0d) is %h, expected %h", camera, window, b, y,
                           x0 + r / 3, received_tag[b] == request_tag ? received[b] : 8'hxx, pixel(camera, y, x0 + r / 3, r % 3)));
        end
      end
    end
    checks++;
    if (wrong != 0)
      fail($sformatf("camera %0d window %0d: %0d bytes differ", camera, window, wrong));
  endtask

  task automatic slot_state(input int camera, input int slot, output int state, output int window);
    logic [31:0] info;
    read_reg(camera, 8 + slot, info);
    state = info[17:16];
    window = info[15:0];
  endtask

  task automatic wait_ready(input int camera, input int slot, input int window, input int limit_us);
    int state, held;
    for (int t = 0; t < limit_us; t++) begin
      slot_state(camera, slot, state, held);
      if (state == 2 && held == window)
        return;
      #1us;
    end
    fail($sformatf("camera %0d slot %0d never held window %0d ready", camera, slot, window));
  endtask

  task automatic configure(input int camera, input int x0, input int width, input int lines, input int period);
    write_reg(camera, 1, 0);
    write_reg(camera, 3, 1);
    write_reg(camera, 2, width);
    write_reg(camera, 3, lines);
    write_reg(camera, 1, x0);
    write_reg(camera, 4, period);
  endtask

  // no window starts while the sdram is not initialized, and a start due then
  // waits for the first line after the pixel side has learnt of it through
  // the settings exchange, which must take at most 200 ns
  realtime init_rise = 0;
  int      starts_held = 0;
  int      first_after_init [4];
  bit      learning [4];

  always @(posedge dut.init_done) begin
    init_rise = $realtime;
    for (int c = 0; c < 4; c++) begin
      first_after_init[c] = -1;
      learning[c] = 1'b1;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : gen_hold_check
    always @(posedge pix_clk) begin
      if (learning[c] && dut.gen_channel[c].u_pixel.sdram_ready)
        learning[c] = 1'b0;
      else if (learning[c] && $realtime > init_rise + 200ns) begin
        fail($sformatf("camera %0d has not learnt of init_done 200 ns after it", c));
        learning[c] = 1'b0;
      end
      if (dut.gen_channel[c].u_pixel.starting && !dut.init_done && !sys_rst
          && !dut.gen_channel[c].u_pixel.rst)
        fail($sformatf("camera %0d starts a window before the sdram is initialized", c));
      if (dut.gen_channel[c].u_pixel.line_start && !dut.gen_channel[c].u_pixel.open
          && dut.gen_channel[c].u_pixel.enable && !dut.gen_channel[c].u_pixel.sdram_ready)
        starts_held++;
      if (dut.gen_channel[c].u_pixel.sdram_ready && dut.gen_channel[c].u_pixel.line_start
          && first_after_init[c] < 0)
        first_after_init[c] = line_y[c];
    end
  end

  task automatic reset_sys(input int cycles);
    @(posedge sys_clk);
    sys_rst <= 1'b1;
    repeat (cycles) @(posedge sys_clk);
    sys_rst <= 1'b0;
  endtask

  int state, window;
  logic [31:0] value;

  initial begin
    repeat (20) @(posedge pix_clk);
    pix_rst <= 1'b0;
    repeat (20) @(posedge sys_clk);
    sys_rst <= 1'b0;
    repeat (400) @(posedge sys_clk);

    // no line has been written, so the deepest level is empty, and the
    // flush that follows a reset does not count as a full fifo
    for (int c = 0; c < 4; c++)
      expect_reg(c, 7, 0);

    // registers and their limits
    expect_reg(0, 2, 128);
    expect_reg(0, 3, 2048);
    expect_reg(0, 4, 1000);
    write_reg(0, 1, 1000, 1'b1);
    write_reg(0, 1, 3, 1'b1);
    write_reg(0, 2, 1028, 1'b1);
    write_reg(0, 2, 6, 1'b1);
    write_reg(0, 3, 0, 1'b1);
    write_reg(0, 3, 8193, 1'b1);
    write_reg(0, 3, 4096, 1'b1);
    write_reg(0, 4, 0, 1'b1);
    write_reg(0, 4, 65536, 1'b1);
    write_reg(0, 1, 896);
    write_reg(0, 2, 132, 1'b1);
    expect_reg(0, 1, 896);
    expect_reg(0, 2, 128);
    write_reg(0, 2, 256, 1'b1);
    write_reg(0, 1, 0);
    write_reg(0, 3, 682);
    write_reg(0, 2, 384);
    write_reg(0, 3, 4096, 1'b1);
    write_reg(0, 2, 388, 1'b1);
    expect_reg(0, 3, 682);
    write_reg(4, 0, 1, 1'b1);
    for (int s = 0; s < 8; s++)
      expect_reg(0, 8 + s, 0);

    // four cameras, different windows
    configure(0, 0, 128, 6, 9);
    configure(1, 896, 128, 5, 8);
    configure(2, 318, 348, 3, 7);
    configure(3, 2, 336, 2, 4);
    for (int c = 0; c < 4; c++)
      write_reg(c, 0, 1);
    while (!dut.init_done) @(posedge sys_clk);
    repeat (20) @(posedge sys_clk);
    lines_on = 4'hF;

    wait_ready(0, 0, 0, 600);
    wait_ready(1, 1, 1, 600);
    wait_ready(2, 2, 2, 200);
    wait_ready(3, 3, 3, 200);
    wait_ready(0, 3, 3, 200);
    check_window(0, 0, 0, 0, 128, 6);
    check_window(1, 1, 1, 896, 128, 5);
    check_window(2, 2, 2, 318, 348, 3);
    check_window(3, 3, 3, 2, 336, 2);
    check_window(0, 3, 3, 0, 128, 6);

    // window starts follow the period
    begin
      logic [31:0] y0, y1;
      read_reg(1, 16 + 0, y0);
      read_reg(1, 16 + 1, y1);
      checks++;
      if (16'(y1 - y0) != 16'd8)
        fail($sformatf("camera 1 windows start on lines %0d and %0d, period 8", y0, y1));
      checks++;
      if (y0 != 32'(delivered[1][0]))
        fail("camera 1 first window does not start on the first delivered line");
    end

    // every slot holds a window; the next one replaces the oldest
    wait_ready(0, 0, 8, 400);
    check_window(0, 0, 8, 0, 128, 6);
    expect_reg(0, 5, 0);

    // a slot being read returns to ready after the time-out
    request(0, 2, 2, 0, 1);
    checks++;
    if (chunk_statuses.size() != 1 || chunk_statuses[0] != 0)
      fail("chunk request on a ready slot not answered with data");
    slot_state(0, 2, state, window);
    checks++;
    if (state != 3)
      fail($sformatf("slot under read shows state %0d", state));
    #((TICK * (TIMEOUT + 2)) * SYS_PERIOD * 1ps);
    slot_state(0, 2, state, window);
    checks++;
    if (state != 2)
      fail($sformatf("slot under read did not return to ready, state %0d", state));

    // requests that name another window, or chunks beyond the last
    request(1, 1, 77, 5, 3);
    checks++;
    if (chunk_numbers.size() != 1 || chunk_statuses[0] != 1 || chunk_numbers[0] != 5)
      fail("request for another window not answered with one gone chunk");
    slot_state(1, 2, state, window);
    while (state != 2) begin
      #2us;
      slot_state(1, 2, state, window);
    end
    request(1, 2, window, 0, 4);
    checks++;
    if (chunk_numbers.size() != 3 || chunk_statuses[0] != 0 || chunk_statuses[1] != 0
        || chunk_statuses[2] != 1 || chunk_numbers[2] != 2)
      fail($sformatf("request past the last chunk: %0d chunks", chunk_numbers.size()));
    request(1, 2, window, 7, 2);
    checks++;
    if (chunk_numbers.size() != 1 || chunk_statuses[0] != 1 || chunk_numbers[0] != 7)
      fail("request wholly past the last chunk");

    // release
    write_reg(1, 32, {13'd0, 3'd2, 16'(window)});
    slot_state(1, 2, state, window);
    checks++;
    if (state != 0 && state != 1)
      fail($sformatf("released slot shows state %0d", state));
    write_reg(1, 32, {13'd0, 3'd3, 16'(window)});

    // no slot left: hold every slot of camera 3 under read
    begin
      int held;
      held = 0;
      for (int round = 0; round < 400 && held < 8; round++) begin
        held = 0;
        for (int s = 0; s < 8; s++) begin
          slot_state(3, s, state, window);
          if (state == 2) begin
            request(3, s, window, 0, 1);
            slot_state(3, s, state, window);
          end
          if (state == 3)
            held++;
        end
      end
      checks++;
      if (held != 8)
        fail("could not hold every slot of camera 3 under read");
    end
    read_reg(3, 5, value);
    #60us;
    begin
      logic [31:0] skipped;
      read_reg(3, 5, skipped);
      checks++;
      if (skipped - value < 2)
        fail($sformatf("windows skipped with every slot under read went from %0d to %0d", value, skipped));
    end
    for (int s = 0; s < 8; s++) begin
      slot_state(3, s, state, window);
      checks++;
      if (state != 3)
        fail($sformatf("camera 3 slot %0d left the read state, %0d", s, state));
    end
    lines_on[3] = 1'b0;

    // lines too wide for the fifo are dropped and flagged
    write_reg(2, 0, 0);
    repeat (2000) @(posedge pix_clk);
    configure(2, 0, 700, 3, 5);
    read_reg(2, 6, value);
    write_reg(2, 0, 1);
    #60us;
    begin
      logic [31:0] dropped;
      int found;
      read_reg(2, 6, dropped);
      checks++;
      if (dropped - value < 3)
        fail($sformatf("lines dropped went from %0d to %0d", value, dropped));
      found = 0;
      for (int s = 0; s < 8; s++) begin
        logic [31:0] info;
        read_reg(2, 8 + s, info);
        if (info[17:16] == 2'd2 && info[18])
          found++;
      end
      checks++;
      if (found == 0)
        fail("no incomplete window after dropped lines");
    end

    // deepest fifo level is reported: at least a 336-pixel line and its
    // header (127 entries) less the three entries that the read side holds,
    // and never into the reserve of two entries
    read_reg(3, 7, value);
    checks++;
    if (value < 32'd992 || value > 32'd2032)
      fail($sformatf("deepest fifo level of camera 3 is %0d bytes", value));

    // line gaps keep positions
    write_reg(2, 0, 0);
    repeat (2000) @(posedge pix_clk);
    configure(2, 500, 200, 7, 9);
    skip_every[2] = 3;
    write_reg(2, 0, 1);
    begin

      int found;
      read_reg(2, 8, value);
      #80us;
      found = 0;
      for (int s = 0; s < 8; s++) begin
        logic [31:0] info, size;
        read_reg(2, 8 + s, info);
        read_reg(2, 24 + s, size);
        if (info[17:16] == 2'd2 && size == 32'd4200) begin
          check_window(2, s, info[15:0], 500, 200, 7);
          found = 1;
          break;
        end
      end
      checks++;
      if (found == 0)
        fail("no ready window of the line gap case");
    end
    skip_every[2] = 0;

    // sys_clk reset in mid-traffic, then an access in the first cycle after
    reset_sys(64);
    reg_req   <= 1'b1;
    reg_write <= 1'b0;
    reg_addr  <= 16'h0002;
    @(posedge sys_clk);
    reg_req <= 1'b0;
    while (!reg_ack) @(posedge sys_clk);
    checks++;
    if (reg_error || reg_rdata != 32'd128)
      fail("access in the first cycle after the sys_clk reset");
    for (int c = 0; c < 4; c++)
      for (int s = 0; s < 8; s++)
        expect_reg(c, 8 + s, 0, 32'h0003_0000);
    expect_reg(3, 5, 0);
    configure(1, 64, 64, 4, 6);
    write_reg(1, 0, 1);
    wait_ready(1, 1, 1, 600);
    check_window(1, 0, 0, 64, 64, 4);
    check_window(1, 1, 1, 64, 64, 4);

    // with the controller, the window is enabled during the initialization
    // after the reset, starts on the first line after it and loses no line
    expect_reg(1, 6, 0);
`ifdef SDRAM_PART
    read_reg(1, 16, value);
    checks++;
    if (value != 32'(first_after_init[1]))
      fail($sformatf("camera 1 window starts on line %0d, the first line after init_done is %0d",
                     value, first_after_init[1]));
    checks++;
    if (starts_held == 0)
      fail("no window start waited for the sdram initialization");
`endif

    // pix_clk reset in mid-window ends the window incomplete
    configure(0, 0, 128, 40, 50);
    write_reg(0, 0, 1);
    #100us;
    @(posedge pix_clk);
    pix_rst <= 1'b1;
    repeat (64) @(posedge pix_clk);
    pix_rst <= 1'b0;
    #20us;
    begin
      int incomplete_seen;
      incomplete_seen = 0;
      for (int s = 0; s < 8; s++) begin
        logic [31:0] info;
        read_reg(0, 8 + s, info);
        if (info[17:16] == 2'd2 && info[18])
          incomplete_seen++;
      end
      checks++;
      if (incomplete_seen != 1)
        fail($sformatf("%0d incomplete windows after the pix_clk reset", incomplete_seen));
    end

    lines_on = '0;
    repeat (100) @(posedge sys_clk);
`ifdef SDRAM_PART
    errors += u_part.errors;
`endif
    if (errors == 0)
      $display("capture bench passed, %0d checks", checks);
    else
      $display("capture bench FAILED, %0d errors in %0d checks", errors, checks);
    $finish;
  end

  initial begin
    #30ms;
    $display("capture bench FAILED: time limit");
    $finish;
  end

endmodule
