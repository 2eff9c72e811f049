`timescale 1ns/1ps

module tb_segment;

  logic        pix_clk = 0;
  logic        obj_clk = 0;
  logic        pix_rst = 1;
  logic        obj_rst = 1;
  logic        ink_valid = 0;
  logic [79:0] ink_data = '0;
  logic        ink_first = 0;
  logic        ink_last = 0;
  logic [15:0] ink_y = '0;
  logic        ink_gap = 0;
  logic        ink_long_gap = 0;
  logic        ink_change = 0;
  logic        rec_valid;
  logic [71:0] rec_data;
  logic [9:0]  fifo_free;
  logic        reg_req = 0;
  logic        reg_write = 0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        rd_en = 0;
  logic [71:0] rd_data;
  logic        rd_empty;

  logic [9:0]  fifo_free_seen;

  segment dut (.*, .fifo_free(fifo_free_seen));

  // PLANT_FREE_FALL shows the segment a free count that falls by three places
  // for one cycle, which its room-test bound must report
  int pix_cycle = 0;

  always @(posedge pix_clk) pix_cycle++;

`ifdef PLANT_FREE_FALL
  assign fifo_free_seen = pix_cycle == 2000 && fifo_free > 3 ? fifo_free - 10'd3 : fifo_free;
`else
  assign fifo_free_seen = fifo_free;
`endif

  async_fifo #(.WIDTH(72), .DEPTH_LOG2(9)) u_fifo (
    .wr_clk  (pix_clk),
    .wr_rst  (pix_rst),
    .wr_en   (rec_valid),
    .wr_data (rec_data),
    .wr_free (fifo_free),
    .rd_clk  (obj_clk),
    .rd_rst  (obj_rst),
    .rd_en   (rd_en),
    .rd_data (rd_data),
    .rd_empty(rd_empty)
  );

  always #5 pix_clk = !pix_clk;
  always #6.667 obj_clk = !obj_clk;

  string dir;
  int passed = 0;
  int failed = 0;
  int pcount = 0;
  int reg_done = -1;
  int pix_end = 0;
  int reg_end = 0;
  int reader_percent = 100;
  int gfd;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 20) $display("FAIL %0t %s", $time, what);
    end
  endtask

  // a write into a full fifo would be lost without trace
  always @(posedge pix_clk)
    if (!pix_rst && rec_valid && fifo_free == 0)
      check(0, "record written with no free place");

  // pixel driver
  initial begin
    int fd;
    string kind;
    int v, f, l, g, lg, c, n;
    logic [15:0] y;
    logic [79:0] d;

    if (!$value$plusargs("dir=%s", dir)) dir = ".";
    gfd = $fopen({dir, "/segment_got.txt"}, "w");
    fd = $fopen({dir, "/segment_pix.txt"}, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s/segment_pix.txt", dir);
      $display("0 passed, 1 failed");
      $finish;
    end
    repeat (4) @(posedge obj_clk);
    #1 pix_rst = 0;
    obj_rst = 0;

    while ($fscanf(fd, "%s", kind) == 1) begin
      if (kind == "P") begin
        n = $fscanf(fd, "%d %d %d %h %d %d %d %h", v, f, l, y, g, lg, c, d);
        if (n != 8)
          check(0, "unparsed pixel line");
        ink_valid = v[0];
        ink_first = f[0];
        ink_last = l[0];
        ink_y = y;
        ink_gap = g[0];
        ink_long_gap = lg[0];
        ink_change = c[0];
        ink_data = d;
        @(posedge pix_clk);
        #1 pcount++;
        ink_valid = 0;
      end else if (kind == "B") begin
        n = $fscanf(fd, "%d", v);
        while (reg_done < v) begin
          @(posedge pix_clk);
          #1;
        end
      end else if (kind == "S")
        n = $fscanf(fd, "%d", reader_percent);
      else if (kind == "R") begin
        n = $fscanf(fd, "%d", v);
        pix_rst = 1;
        repeat (v) @(posedge pix_clk);
        #1 pix_rst = 0;
      end else if (kind == "E")
        break;
      else begin
        check(0, {"unparsed pixel command ", kind});
        break;
      end
    end
    pix_end = 1;
  end

  // register driver
  initial begin
    int fd;
    int at, w, check_it, error, in_reset, n, waited;
    logic [11:0] addr;
    logic [31:0] data, expect_data;

    #2;
    fd = $fopen({dir, "/segment_reg.txt"}, "r");
    if (fd == 0) check(0, "cannot open segment_reg.txt");
    else
      forever begin
        n = $fscanf(fd, "%d %d %h %h %h %d %d %d", at, w, addr, data, expect_data, error, check_it, in_reset);
        if (n != 8) begin
          check(0, "unparsed register command");
          break;
        end
        if (at < 0) break;
        while (pcount < at || pix_rst !== in_reset[0]) begin
          @(posedge pix_clk);
          #1;
        end
        reg_req = 1;
        reg_write = w[0];
        reg_addr = addr;
        reg_wdata = data;
        @(posedge pix_clk);
        #1 reg_req = 0;
        waited = 1;
        while (!reg_ack && waited < 9) begin
          @(posedge pix_clk);
          #1 waited++;
        end
        if (!reg_ack)
          check(0, $sformatf("no ack for register %h", addr));
        else if (check_it)
          check(reg_error == error[0] && (error[0] || reg_rdata == expect_data),
                $sformatf("register %h read %h error %0d, expected %h error %0d",
                          addr, reg_rdata, reg_error, expect_data, error));
        if (reg_ack && !check_it && reg_error)
          check(0, $sformatf("register %h answered with error", addr));
        @(posedge pix_clk);
        #1 reg_done++;
      end
    reg_end = 1;
  end

  // no unknown control output once the first reset is over, tested by
  // reduction because Icarus gets $isunknown of some concatenations wrong
  int unknown = 0;
  always @(posedge pix_clk)
    if (!pix_rst && (^{rec_valid, reg_ack, reg_error, fifo_free, rd_empty}) === 1'bx)
      unknown++;

  // fifo reader on obj_clk
  logic read_pending = 0;
  logic started = 0;
  logic hold_last = 1;

  always @(posedge obj_clk) begin
    if (read_pending)
      $fdisplay(gfd, "%h", rd_data);
    hold_last <= u_fifo.rd_hold;
    if (u_fifo.rd_hold && !hold_last && started)
      $fdisplay(gfd, "R");
    if (!u_fifo.rd_hold)
      started <= 1;
    read_pending = rd_en && !rd_empty;
    #1 rd_en = ($urandom() % 100) < reader_percent;
  end

  task automatic read_register(input logic [11:0] addr);
    @(posedge pix_clk);
    #1 reg_req = 1;
    reg_write = 0;
    reg_addr = addr;
    @(posedge pix_clk);
    #1 reg_req = 0;
    while (!reg_ack) @(posedge pix_clk);
    $fdisplay(gfd, "reg %h %0d", addr, reg_rdata);
  endtask

  initial begin
    wait (pix_end && reg_end);
    repeat (3000) @(posedge pix_clk);
    check(rd_empty, "fifo drained at the end");
    check(unknown == 0, $sformatf("unknown control outputs in %0d cycles", unknown));
    read_register(12'h810);
    read_register(12'h811);
    $fclose(gfd);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
