`timescale 1ns / 1ps

module tb_flash;

  localparam logic [31:0] BUILD_ID = 32'h1234_ABCD;
  localparam logic [31:0] KEY      = 32'h5550_4752;
  localparam int          RECONFIGURE_CYCLES = 1_250_000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4 clk = !clk;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        spi_clk, spi_cs_n, spi_mosi, programn;
  wire         spi_miso;

  flash_ctrl #(.BUILD_ID(BUILD_ID), .RECONFIGURE_CYCLES(RECONFIGURE_CYCLES), .POLL_LIMIT(200))
  u_dut (
    .clk(clk), .rst(rst),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_error(reg_error),
    .spi_clk(spi_clk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .programn(programn));

  // bench faults: +fault=id gives the flash another identity, +fault=crc
  // corrupts one byte after programming
  string fault;

  flash_model #(.JEDEC_ID(24'hEF4017)) u_flash (
    .sclk(spi_clk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso),
    .wp_n(1'b1), .hold_n(1'b1));

  pullup (spi_miso);

  int errors = 0;

  task automatic check(input string what, input logic ok);
    if (!ok) begin
      errors++;
      $display("%t FAIL %s", $time, what);
    end else begin
      $display("%t ok   %s", $time, what);
    end
  endtask

  // one register access, as the register bus issues it
  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic error);
    int waited;
    @(posedge clk);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    @(posedge clk);
    reg_req <= 1'b0;
    waited = 0;
    while (!reg_ack) begin
      @(posedge clk);
      waited++;
      if (waited > 16) begin
        errors++;
        $display("%t FAIL no answer at %h", $time, addr);
        break;
      end
    end
    rdata = reg_rdata;
    error = reg_error;
  endtask

  logic [31:0] value;
  logic        error;
  logic [31:0] words [64];

  task automatic write_ok(input logic [15:0] addr, input logic [31:0] wdata, input string what);
    access(1'b1, addr, wdata, value, error);
    check(what, !error);
  endtask

  task automatic write_refused(input logic [15:0] addr, input logic [31:0] wdata,
                               input string what);
    int earlier;
    earlier = u_flash.selects;
    access(1'b1, addr, wdata, value, error);
    check({what, ": error bit"}, error);
    access(1'b0, 16'h000, 0, value, error);
    check({what, ": status bit 1"}, value[1]);
    repeat (40) @(posedge clk);
    check({what, ": nothing sent"}, u_flash.selects == earlier);
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] rdata);
    access(1'b0, addr, 0, rdata, error);
  endtask

  task automatic wait_idle(output int cycles);
    realtime start;
    start = $realtime;
    do
      read(16'h000, value);
    while (value[0] && $realtime - start < 50ms);
    cycles = int'(($realtime - start) / 8.0);
  endtask

  // ieee 802.3 crc of the intended contents of sector 0x01: erased, with
  // the page at 0x010100 programmed from words
  function automatic logic [7:0] intended(input int byte_address);
    if (byte_address >= 24'h01_0100 && byte_address < 24'h01_0200)
      return words[(byte_address - 24'h01_0100) / 4][31 - 8 * (byte_address % 4) -: 8];
    return 8'hFF;
  endfunction

  function automatic logic [31:0] crc_of(input int start, input int length);
    logic [31:0] crc;
    crc = '1;
    for (int i = 0; i < length; i++) begin
      crc ^= 32'(intended(start + i));
      for (int b = 0; b < 8; b++)
        crc = (crc >> 1) ^ (crc[0] ? 32'hEDB8_8320 : 32'h0);
    end
    return ~crc;
  endfunction

  int cycles;
  int earlier;

  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "";
    if (fault == "id")
      u_flash.identity = 24'hC84017;
  end

  initial begin
    repeat (10) @(posedge clk);
    rst <= 1'b0;

    // identity after reset
    wait_idle(cycles);
    read(16'h001, value);
    check($sformatf("jedec id %h", value), value == 32'h00EF_4017);
    read(16'h007, value);
    check($sformatf("build id %h", value), value == BUILD_ID);
    read(16'h000, value);
    check($sformatf("status %h after reset", value), value == 0);
    check("id read with status poll and 9f only",
          u_flash.commands[8'h9F] == 1 && u_flash.commands[8'h05] >= 1);

    // addressing
    access(1'b0, 16'h1000, 0, value, error);
    check("camera bits refused", error);
    access(1'b0, 16'h008, 0, value, error);
    check("undecoded address refused", error);
    access(1'b1, 16'h001, 32'h55, value, error);
    check("read-only write answered without error", !error);
    read(16'h001, value);
    check("read-only write ignored", value == 32'h00EF_4017);
    write_ok(16'h002, 32'hFF01_2345, "address");
    read(16'h002, value);
    check($sformatf("address reads back 24 bits %h", value), value == 32'h0001_2345);

    // refusals
    write_refused(16'h003, 1, "erase without the key");
    write_refused(16'h003, 2, "program without the key");
    write_refused(16'h003, 5, "reconfigure without the key");
    write_ok(16'h006, KEY, "key");
    write_ok(16'h002, 32'h40_0000, "address above the slot");
    write_refused(16'h003, 1, "erase outside the slot");
    write_ok(16'h002, 32'h40_0100, "golden address");
    write_refused(16'h003, 2, "program in the golden image");
    write_ok(16'h002, 32'h7F_FF00, "jump address");
    write_refused(16'h003, 1, "erase of the jump");
    write_refused(16'h003, 0, "command 0");
    write_refused(16'h003, 6, "command 6");
    write_refused(16'h003, 32'h101, "command with high bits");
    write_ok(16'h002, 32'h3F_FFFF, "last byte of the slot");
    write_ok(16'h003, 1, "erase of the last sector accepted");
    wait_idle(cycles);
    read(16'h000, value);
    check($sformatf("status %h after the last sector's erase", value), value == 32'h0);

    // erase, then a command and a page access while busy
    for (int i = 0; i < 65536; i++)
      u_flash.memory[24'h01_0000 + i] = 8'(i * 7);
    write_ok(16'h002, 32'h01_2345, "sector address");
    earlier = u_flash.commands[8'h05];
    write_ok(16'h003, 1, "erase accepted");
    read(16'h000, value);
    check("busy after erase", value[0] && !value[1]);
    earlier = u_flash.commands[8'h03];
    access(1'b1, 16'h003, 4, value, error);
    check("command while busy: error bit", error);
    read(16'h000, value);
    check("command while busy: status bit 1", value[1:0] == 2'b11);
    access(1'b1, 16'h040, 32'h1, value, error);
    check("page write while busy refused", error);
    access(1'b0, 16'h040, 0, value, error);
    check("page read while busy refused", error);
    wait_idle(cycles);
    check($sformatf("erase waited for the flash, %0d cycles", cycles),
          cycles * 8 >= 20_000 && u_flash.commands[8'h05] - earlier >= 10);
    check("command while busy: no read sent", u_flash.commands[8'h03] == earlier);
    read(16'h000, value);
    check($sformatf("status %h after erase, refusal kept", value), value == 32'h2);
    begin
      int bad;
      bad = 0;
      for (int i = 0; i < 65536; i++)
        if (u_flash.memory[24'h01_0000 + i] != 8'hFF)
          bad++;
      check($sformatf("sector erased, %0d bytes not", bad), bad == 0);
      check("neighbours kept", u_flash.memory[24'h00_FFFF] == 8'hFF &&
            u_flash.memory[24'h02_0000] == 8'hFF);
    end

    // program a page from the buffer
    for (int k = 0; k < 64; k++) begin
      words[k] = {8'(4 * k), 8'(4 * k + 1) ^ 8'h5A, 8'(4 * k + 2) ^ 8'hC3, 8'(255 - k)};
      write_ok(16'h040 + 16'(k), words[k], $sformatf("page word %0d", k));
    end
    read(16'h05F, value);
    check("page buffer reads back", value == words[31]);
    write_ok(16'h002, 32'h01_0155, "page address");
    write_ok(16'h003, 2, "program accepted");
    wait_idle(cycles);
    read(16'h000, value);
    check($sformatf("status %h after program", value), value == 32'h0);
    begin
      int bad;
      bad = 0;
      for (int i = 0; i < 256; i++)
        if (u_flash.memory[24'h01_0100 + i] != words[i / 4][31 - 8 * (i % 4) -: 8])
          bad++;
      check($sformatf("page programmed from byte 0, %0d bytes wrong", bad), bad == 0);
    end
    if (fault == "crc")
      u_flash.memory[24'h01_0123] ^= 8'h01;

    // read it back through the buffer
    for (int k = 0; k < 64; k++)
      write_ok(16'h040 + 16'(k), 32'h0, "clear word");
    write_ok(16'h002, 32'h01_01FF, "read address");
    write_ok(16'h003, 3, "read accepted");
    wait_idle(cycles);
    begin
      int bad;
      bad = 0;
      for (int k = 0; k < 64; k++) begin
        read(16'h040 + 16'(k), value);
        if (value != words[k])
          bad++;
      end
      check($sformatf("page read back, %0d words wrong", bad), bad == 0);
    end

    // the golden image and the jump can be read
    u_flash.memory[24'h40_0000] = 8'hAB;
    u_flash.memory[24'h40_0003] = 8'hCD;
    write_ok(16'h002, 32'h40_0000, "golden address");
    write_ok(16'h003, 3, "read of the golden image accepted");
    wait_idle(cycles);
    read(16'h040, value);
    check($sformatf("golden word %h", value), value == 32'hABFF_FFCD);

    // crc over a range that crosses the programmed page
    write_ok(16'h002, 32'h01_00F0, "crc address");
    write_ok(16'h004, 300, "crc length");
    write_ok(16'h003, 4, "crc accepted");
    wait_idle(cycles);
    read(16'h005, value);
    check($sformatf("crc %h, expected %h", value, crc_of(24'h01_00F0, 300)),
          value == crc_of(24'h01_00F0, 300));
    write_ok(16'h004, 0, "crc length 0");
    write_ok(16'h003, 4, "empty crc accepted");
    wait_idle(cycles);
    read(16'h005, value);
    check("crc of nothing is 0", value == 0);

    // write enable not latched: the erase is abandoned
    u_flash.ignore_enable = 1'b1;
    earlier = u_flash.commands[8'hD8];
    write_ok(16'h002, 32'h01_0000, "sector address");
    write_ok(16'h003, 1, "erase accepted");
    wait_idle(cycles);
    read(16'h000, value);
    check($sformatf("status %h, write enable not latched", value), value == 32'h8);
    check("no erase sent", u_flash.commands[8'hD8] == earlier);
    u_flash.ignore_enable = 1'b0;

    // a part that stays busy ends the poll at the limit
    u_flash.stuck_busy = 1'b1;
    write_ok(16'h002, 32'h01_0000, "sector address");
    write_ok(16'h003, 1, "erase accepted");
    wait_idle(cycles);
    read(16'h000, value);
    check($sformatf("status %h, poll limit", value), value == 32'h10 || value == 32'h14);
    u_flash.stuck_busy = 1'b0;

    // sys_clk reset during an erase: the part finishes on its own, the
    // engine polls earlier it reads the id, and an access in the first cycle
    // after the reset is answered
    write_ok(16'h002, 32'h01_0000, "sector address");
    write_ok(16'h003, 1, "erase accepted");
    repeat (300) @(posedge clk);
    check("flash busy at the reset", u_flash.busy);
    earlier = u_flash.commands[8'h9F];
    rst <= 1'b1;
    repeat (5) @(posedge clk);
    rst     <= 1'b0;
    reg_req <= 1'b1;
    reg_write <= 1'b0;
    reg_addr  <= 16'h000;
    @(posedge clk);
    reg_req <= 1'b0;
    while (!reg_ack)
      @(posedge clk);
    check($sformatf("access in the first cycle after reset, status %h", reg_rdata),
          !reg_error && reg_rdata == 32'h1);
    read(16'h006, value);
    check("key cleared by the reset", value == 0);
    wait_idle(cycles);
    check("id read only after the erase ended", u_flash.commands[8'h9F] == earlier + 1 &&
          !u_flash.busy);
    read(16'h001, value);
    check("jedec id after reset", value == 32'h00EF_4017);

    // reconfigure: the answer comes at once, programn falls 10 ms later
    write_ok(16'h006, KEY, "key");
    write_ok(16'h003, 5, "reconfigure accepted");
    cycles = 0;
    while (programn && cycles < RECONFIGURE_CYCLES + 100) begin
      @(posedge clk);
      cycles++;
    end
    check($sformatf("programn low %0d cycles after the answer", cycles),
          cycles >= RECONFIGURE_CYCLES - 8 && cycles <= RECONFIGURE_CYCLES + 8);
    read(16'h000, value);
    check("busy while reconfiguring", value[0]);
    access(1'b1, 16'h003, 4, value, error);
    check("command while reconfiguring refused", error);
    repeat (1000) @(posedge clk);
    check("programn held low", !programn);

    check($sformatf("pin timing, %0d faults", u_flash.timing_faults), u_flash.timing_faults == 0);

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL %0d", errors);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
