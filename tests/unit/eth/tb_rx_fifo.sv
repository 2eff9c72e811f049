`timescale 1ns/1ps

// the receive fifo's registered flags against the plain fifo, in lockstep
module tb_rx_fifo;

  parameter int WIDTH      = 9;
  parameter int DEPTH_LOG2 = 4;
  localparam int DEPTH      = 1 << DEPTH_LOG2;

  logic                wr_clk = 0;
  logic                wr_rst = 1;
  logic                wr_en  = 0;
  logic [WIDTH-1:0]    wr_data = '0;
  logic                rd_clk = 0;
  logic                rd_rst = 1;
  logic                rd_en  = 0;

  logic [DEPTH_LOG2:0] plain_free;
  logic [DEPTH_LOG2:0] registered_free;
  logic [WIDTH-1:0]    plain_data;
  logic [WIDTH-1:0]    registered_data;
  logic                plain_empty;
  logic                registered_empty;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) plain (
    .wr_clk, .wr_rst, .wr_en, .wr_data, .wr_free(plain_free),
    .rd_clk, .rd_rst, .rd_en, .rd_data(plain_data), .rd_empty(plain_empty));

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2), .REGISTERED_FLAGS(1'b1)) registered (
    .wr_clk, .wr_rst, .wr_en, .wr_data, .wr_free(registered_free),
    .rd_clk, .rd_rst, .rd_en, .rd_data(registered_data), .rd_empty(registered_empty));

  real wr_half = 4.0;
  real rd_half = 3.0;
  always #(wr_half) wr_clk = !wr_clk;
  always #(rd_half) rd_clk = !rd_clk;

  int passed = 0;
  int failed = 0;
  int mismatches = 0;
  int writes = 0;
  int reads = 0;
  int full_cycles = 0;
  int write_percent = 60;
  int read_percent  = 60;
  logic read_pending = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // outputs compared on every edge once the first reset is over
  always @(posedge wr_clk) begin
    if ($time > 100 && plain_free !== registered_free) begin
      mismatches++;
      if (mismatches < 5)
        $display("FAIL %0t wr_free %0d plain, %0d registered", $time, plain_free, registered_free);
    end
    if (wr_en && plain_free != 0 && !wr_rst && !plain.wr_hold)
      writes++;
    if (!wr_rst && !plain.wr_hold && plain_free == 0)
      full_cycles++;
    #1;
    wr_en   = ($urandom() % 100) < write_percent;
    wr_data = WIDTH'($urandom());
  end

  always @(posedge rd_clk) begin
    if ($time > 100 && plain_empty !== registered_empty) begin
      mismatches++;
      if (mismatches < 5)
        $display("FAIL %0t rd_empty %b plain, %b registered", $time, plain_empty, registered_empty);
    end
    if (read_pending) begin
      reads++;
      if (plain_data !== registered_data) begin
        mismatches++;
        if (mismatches < 5)
          $display("FAIL %0t rd_data %h plain, %h registered", $time, plain_data, registered_data);
      end
    end
    read_pending = rd_en && !plain_empty && !rd_rst;
    #1;
    rd_en = ($urandom() % 100) < read_percent;
  end

  initial begin
    repeat (5) @(posedge rd_clk);
    #1 wr_rst = 0;
    rd_rst = 0;

    // mixed rates with drifting clocks
    for (int i = 0; i < 30; i++) begin
      write_percent = 10 + $urandom() % 91;
      read_percent  = 10 + $urandom() % 91;
      wr_half = 3.0 + ($urandom() % 300) / 100.0;
      rd_half = 3.0 + ($urandom() % 300) / 100.0;
      repeat (2000) @(posedge wr_clk);
    end
    check(mismatches == 0, "outputs equal through drifting clocks");
    check(full_cycles > 100, $sformatf("fifo full in %0d cycles", full_cycles));

    // fill, then drain
    read_percent = 0;
    write_percent = 100;
    repeat (2 * DEPTH + 50) @(posedge wr_clk);
    check(plain_free == 0, "fifo fills");
    read_percent = 100;
    write_percent = 0;
    repeat (2 * DEPTH + 50) @(posedge rd_clk);
    check(plain_empty && plain_free == DEPTH, "fifo drains");
    write_percent = 70;
    read_percent  = 60;

    // resets of either side or both, at random points
    for (int i = 0; i < 60; i++) begin
      int side;
      repeat (50 + $urandom() % 500) @(posedge wr_clk);
      side = $urandom() % 3;
      #1;
      if (side != 1) wr_rst = 1;
      if (side != 0) rd_rst = 1;
      repeat (1 + $urandom() % 10) @(posedge (side == 1 ? rd_clk : wr_clk));
      #1 wr_rst = 0;
      rd_rst = 0;
    end
    repeat (500) @(posedge wr_clk);
    check(mismatches == 0, "outputs equal through resets");
    check(writes > 20000 && reads > 20000, $sformatf("%0d writes, %0d reads", writes, reads));

`ifdef PLANT_ROOM
    // a write let through into a full fifo must show
    read_percent = 0;
    write_percent = 100;
    repeat (100) @(posedge wr_clk);
    force registered.wr_room = 1'b1;
    repeat (2) @(posedge wr_clk);
    release registered.wr_room;
    read_percent = 100;
    repeat (100) @(posedge wr_clk);
    check(mismatches == 0, "planted room flag");
`endif

`ifdef PLANT_READY
    // a read let through from an empty fifo must show
    write_percent = 0;
    read_percent = 100;
    repeat (100) @(posedge rd_clk);
    force registered.gen_read_flags.rd_ready = 1'b1;
    repeat (2) @(posedge rd_clk);
    release registered.gen_read_flags.rd_ready;
    write_percent = 50;
    repeat (100) @(posedge rd_clk);
    check(mismatches == 0, "planted ready flag");
`endif

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
