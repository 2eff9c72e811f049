`timescale 1ns/1ps

module tb_shading_sep;

  logic        pix_clk = 0;
  logic        pix_rst = 1;
  logic        px_valid = 0;
  logic [47:0] px_data = '0;
  logic        px_first = 0;
  logic        px_last = 0;
  logic [15:0] line_y = '0;
  logic        line_gap = 0;
  logic        line_long_gap = 0;
  logic        ink_valid;
  logic [79:0] ink_data;
  logic        ink_first;
  logic        ink_last;
  logic [15:0] ink_y;
  logic        ink_gap;
  logic        ink_long_gap;
  logic        ink_change;
  logic        reg_req = 0;
  logic        reg_write = 0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic [13:0] fill_index;
  logic [10:0] fill_hue;
  logic [9:0]  fill_chroma;

  // the engine leaves reset on the camera's edge, as in rmc_top
  spot_fill u_fill (.*);
  shading_sep dut (.*);

  always #5 pix_clk = !pix_clk;

  string dir;
  int passed = 0;
  int failed = 0;
  int pcount = 0;
  int reg_done = -1;
  int pix_end = 0;
  int reg_end = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 20) $display("FAIL %0t %s", $time, what);
    end
  endtask

  // every hue table entry against the expected fill
  logic expected_hue [16384];

  task automatic compare_hue(input int number);
    int wrong, unread, first_wrong;
    for (int i = 0; i < 16384; i++)
      expected_hue[i] = 1'bx;
    $readmemb($sformatf("%s/shading_hue%0d.txt", dir, number), expected_hue);
    wrong = 0;
    unread = 0;
    first_wrong = -1;
    for (int i = 0; i < 16384; i++)
      if (expected_hue[i] !== 1'b0 && expected_hue[i] !== 1'b1)
        unread++;
      else if (dut.u_spot.u_table.memory[i] !== expected_hue[i]) begin
        if (first_wrong < 0) first_wrong = i;
        wrong++;
      end
    check(unread == 0 && wrong == 0,
          $sformatf("hue table %0d: %0d entries differ (first %0d), %0d not read from the file",
                    number, wrong, first_wrong, unread));
  endtask

  // pixel driver
  initial begin
    int fd;
    string kind;
    int v, f, l, g, lg, n;
    logic [15:0] y;
    logic [47:0] d;

    if (!$value$plusargs("dir=%s", dir)) dir = ".";
    fd = $fopen({dir, "/shading_pix.txt"}, "r");
    if (fd == 0) begin
      $display("FAIL cannot open %s/shading_pix.txt", dir);
      $display("0 passed, 1 failed");
      $finish;
    end
    repeat (4) @(posedge pix_clk);
    #1 pix_rst = 0;

    while ($fscanf(fd, "%s", kind) == 1) begin
      if (kind == "P") begin
        n = $fscanf(fd, "%d %d %d %h %d %d %h", v, f, l, y, g, lg, d);
        px_valid = v[0];
        px_first = f[0];
        px_last = l[0];
        line_y = y;
        line_gap = g[0];
        line_long_gap = lg[0];
        px_data = d;
        @(posedge pix_clk);
        #1 pcount++;
        px_valid = 0;
      end else if (kind == "B") begin
        n = $fscanf(fd, "%d", v);
        while (reg_done < v) begin
          @(posedge pix_clk);
          #1;
        end
      end else if (kind == "H") begin
        n = $fscanf(fd, "%d", v);
        n = 0;
        while (dut.u_spot.busy !== 1'b0 && n < 40000) begin
          @(posedge pix_clk);
          #1 n++;
        end
        check(n < 40000, "hue table fill ended");
        compare_hue(v);
      end else if (kind == "R") begin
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
    fd = $fopen({dir, "/shading_reg.txt"}, "r");
    if (fd == 0) check(0, "cannot open shading_reg.txt");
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
    if (!pix_rst && (^{ink_valid, reg_ack, reg_error}) === 1'bx)
      unknown++;

  // table writes that had to wait for the pixel read
  int collisions = 0;
  always @(posedge pix_clk)
    if (dut.reg_state == dut.REG_STORE && dut.collision)
      collisions++;

  // hue and doubled chroma of an entry's cell centre, straight from the
  // specification's formula
  function automatic logic [20:0] centre_hue(input int index);
    int u, v, r, b, high, low, chroma, sector, step;
    u = (index >> 7) & 127;
    v = index & 127;
    if (u >= 64) u -= 128;
    if (v >= 64) v -= 128;
    r = 8 * u + 3;
    b = -(8 * v + 3);
    high = r > b ? r : b;
    high = high > 0 ? high : 0;
    low = r < b ? r : b;
    low = low < 0 ? low : 0;
    chroma = high - low;
    if (r > 0 && 0 > b) begin sector = 0; step = -b; end
    else if (0 > r && r > b) begin sector = 1; step = -r; end
    else if (0 > b && b > r) begin sector = 2; step = b - r; end
    else if (b > 0 && 0 > r) begin sector = 3; step = b; end
    else if (b > r && r > 0) begin sector = 4; step = r; end
    else begin sector = 5; step = r - b; end
    return {11'(256 * sector + 256 * step / chroma), 10'(chroma)};
  endfunction

  // fill writes: one a cycle from the first to the last, each to an address
  // of its own and with the hue and chroma of that address, never while port
  // b reads for an in-effect line, and never with the plane enabled
  int cycle = 0;
  int last_write = 0;
  int fill_writes = 0;
  int gaps = 0;
  int repeats = 0;
  int inconsistent = 0;
  int incomplete = 0;
  int clashes = 0;
  int enabled_busy = 0;
  int fill_start = -1;
  int fill_cycles = -1;
  int fill_lengths_differ = 0;
  int fills = 0;
  int first_index [$];
  logic        seen [16384];
  logic        busy_before = 1'b0;
  logic [13:0] stream_index;
  logic [10:0] stream_hue;
  logic [9:0]  stream_chroma;

  always @(posedge pix_clk) begin
    cycle++;
    if (dut.u_spot.fill_write === 1'b1) begin
      if (fill_writes == 0) first_index.push_back(int'(dut.u_spot.fill_address));
      if (fill_writes > 0 && cycle != last_write + 1) gaps++;
      if (seen[dut.u_spot.fill_address] === 1'b1) repeats++;
      seen[dut.u_spot.fill_address] = 1'b1;
      if (dut.u_spot.fill_address !== stream_index
          || centre_hue(int'(stream_index)) !== {stream_hue, stream_chroma}) begin
        inconsistent++;
        if (inconsistent < 5)
          $display("FAIL %0t fill write to %0d with hue %0d chroma %0d, expected %0d", $time,
                   dut.u_spot.fill_address, stream_hue, stream_chroma,
                   centre_hue(int'(stream_index)) >> 10);
      end
      if (dut.u_spot.reading !== 1'b0) clashes++;
      fill_writes++;
      last_write = cycle;
    end

    // every address once at the end of a fill
    if (busy_before === 1'b1 && dut.u_spot.busy === 1'b0 && !pix_rst) begin
      int unseen;
      unseen = 0;
      for (int i = 0; i < 16384; i++)
        if (seen[i] !== 1'b1) unseen++;
      if (unseen != 0 || fill_writes != 16384) begin
        incomplete++;
        $display("FAIL %0t fill ended after %0d writes with %0d entries unwritten", $time,
                 fill_writes, unseen);
      end
    end
    if (pix_rst || dut.u_spot.restart) begin
      fill_writes = 0;
      for (int i = 0; i < 16384; i++)
        seen[i] = 1'b0;
    end
    busy_before = dut.u_spot.busy;
    stream_index = dut.u_spot.stream_index;
    stream_hue = dut.u_spot.stream_hue;
    stream_chroma = dut.u_spot.stream_chroma;

    if (!pix_rst && dut.u_spot.busy === 1'b1 && dut.u_spot.enable !== 1'b0)
      enabled_busy++;

    // fill time from the start, or from the end of an in-effect line it waited for
    if (pix_rst || dut.u_spot.restart || (dut.u_spot.reading && dut.u_spot.busy))
      fill_start = cycle;
    else if (fill_start >= 0 && dut.u_spot.busy === 1'b0) begin
      if (fill_cycles < 0)
        fill_cycles = cycle - fill_start;
      else if (cycle - fill_start != fill_cycles)
        fill_lengths_differ++;
      fills++;
      fill_start = -1;
    end
  end

  // output monitor
  int efd;
  int outputs = 0;
  initial begin
    #2 efd = $fopen({dir, "/shading_exp.txt"}, "r");
    if (efd == 0) check(0, "cannot open shading_exp.txt");
  end

  always @(posedge pix_clk)
    if (ink_valid) begin
      int f, l, g, lg, c, n;
      logic [15:0] y;
      logic [79:0] d;
      n = $fscanf(efd, "%d %d %h %d %d %h %d", f, l, y, g, lg, d, c);
      if (n != 7)
        check(0, "output beyond the expected stream");
      else begin
        if (ink_data !== d || ink_first !== f[0] || ink_last !== l[0] || ink_y !== y
            || ink_gap !== g[0] || ink_long_gap !== lg[0] || ink_change !== c[0]) begin
          failed++;
          if (failed < 20)
            $display("FAIL %0t output %0d: %h %b%b y %h %b%b%b, expected %h %0d%0d y %h %0d%0d%0d", $time,
                     outputs, ink_data, ink_first, ink_last, ink_y, ink_gap, ink_long_gap, ink_change,
                     d, f, l, y, g, lg, c);
        end else
          passed++;
      end
      outputs++;
    end

  initial begin
    int n, f;
    wait (pix_end && reg_end);
    repeat (30) @(posedge pix_clk);
    n = $fscanf(efd, "%d", f);
    check(n != 1, "every expected output appeared");
    check(unknown == 0, $sformatf("unknown control outputs in %0d cycles", unknown));
    check(collisions > 0, "a table write met the pixel read");
    check(gaps == 0, $sformatf("%0d gaps between hue table writes of one fill", gaps));
    check(repeats == 0, $sformatf("%0d hue table addresses written twice in one fill", repeats));
    check(incomplete == 0, $sformatf("%0d fills ended without writing every entry once", incomplete));
    check(inconsistent == 0, $sformatf("%0d fill writes with the hue or chroma of another entry",
                                       inconsistent));
    check(clashes == 0, $sformatf("%0d hue table writes while port b read for pixels", clashes));
    check(enabled_busy == 0, $sformatf("plane enabled while the fill was busy in %0d cycles", enabled_busy));
    check(fills >= 8 && fill_lengths_differ == 0 && fill_cycles > 16384 && fill_cycles <= 16384 + 16,
          $sformatf("%0d hue fills of %0d cycles, %0d of another length", fills, fill_cycles,
                    fill_lengths_differ));
    $display("hue fills: %0d, %0d cycles each from the start", fills, fill_cycles);
    begin
      string starts;
      starts = "";
      foreach (first_index[k])
        starts = {starts, $sformatf(" %0d", first_index[k])};
      $display("first stream index of each fill:%s", starts);
    end
    $display("shading_sep outputs compared: %0d", outputs);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #100ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
