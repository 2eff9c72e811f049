`timescale 1ps/1ps

module tb_flash_upgrade;

  localparam logic [31:0] BUILD_ID = 32'h17CB_AA0F;
  localparam logic [31:0] KEY      = 32'h5550_4752;
  localparam int          SECTOR   = 65536;
  localparam int          PAGE     = 256;
  localparam int          SLOT     = 24'h40_0000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #4000 clk = !clk;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        spi_clk, spi_cs_n, spi_mosi, programn;
  wire         spi_miso;
  wire  [3:0]  flash_io;

  flash_ctrl #(.BUILD_ID(BUILD_ID)) u_engine (
    .clk(clk), .rst(rst),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_error(reg_error),
    .spi_clk(spi_clk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .programn(programn));

  assign flash_io[0] = spi_mosi;
  assign flash_io[3:2] = 2'b11;
  assign spi_miso = flash_io[1];

  qspi_flash_model u_flash (.sck(spi_clk), .cs_n(spi_cs_n), .io(flash_io));

  int errors;

  task automatic check(input string what, input logic ok);
    if (!ok)
      errors++;
    $display("%s %s", ok ? "ok  " : "FAIL", what);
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
    while (!reg_ack && waited <= 16) begin
      @(posedge clk);
      waited++;
    end
    if (!reg_ack)
      check($sformatf("answer at %h", addr), 1'b0);
    rdata = reg_rdata;
    error = reg_error;
  endtask

  logic [31:0] value;
  logic        error;

  task automatic write(input logic [15:0] addr, input logic [31:0] wdata);
    access(1'b1, addr, wdata, value, error);
    if (error)
      check($sformatf("write %h to %h", wdata, addr), 1'b0);
  endtask

  // the host polls once a microsecond
  task automatic wait_idle();
    do begin
      repeat (125) @(posedge clk);
      access(1'b0, 16'h000, 0, value, error);
    end while (value[0]);
  endtask

  logic [7:0] image [SLOT];
  int         length;
  logic [31:0] expected_crc;
  string      image_file, init_file, dump_file;

  function automatic logic [31:0] page_word(input int page, input int word);
    logic [31:0] result;
    for (int k = 0; k < 4; k++)
      result[31 - 8 * k -: 8] = page + 4 * word + k < length ? image[page + 4 * word + k] : 8'hFF;
    return result;
  endfunction

  int      failed_status, mismatches, page;
  realtime started, programn_low;

  initial begin
    if (!$value$plusargs("image=%s", image_file) || !$value$plusargs("length=%d", length)
        || !$value$plusargs("crc=%h", expected_crc) || !$value$plusargs("init=%s", init_file)
        || !$value$plusargs("dump=%s", dump_file))
      $fatal(1, "tb: +image, +length, +crc, +init and +dump are required");
    if (length <= 0 || length > SLOT)
      $fatal(1, "tb: length %0d does not fit the slot", length);
    $readmemh(image_file, image, 0, length - 1);

    // the part erases its whole array at time 0, so it is loaded after that
    repeat (2) @(posedge clk);
    u_flash.load(init_file);
    repeat (8) @(posedge clk);
    rst <= 1'b0;
    wait_idle();
    access(1'b0, 16'h001, 0, value, error);
    check($sformatf("jedec id %h", value), value == 32'h00EF_4017);
    write(16'h006, KEY);
    started = $realtime;

    // erase every sector the image covers
    for (int address = 0; address < length; address += SECTOR) begin
      write(16'h002, address);
      write(16'h003, 1);
      wait_idle();
      if (value != 0)
        failed_status++;
    end

    // program every page
    for (int address = 0; address < length; address += PAGE) begin
      for (int word = 0; word < 64; word++)
        write(16'h040 + 16'(word), page_word(address, word));
      write(16'h002, address);
      write(16'h003, 2);
      wait_idle();
      if (value != 0)
        failed_status++;
    end
    check($sformatf("%0d sector erases and %0d page programs, every one ending with status 0",
                    (length + SECTOR - 1) / SECTOR, (length + PAGE - 1) / PAGE),
          failed_status == 0);
    $display("tb: report upgrade written_us=%0.1f", ($realtime - started) / 1.0e6);
    $fflush();

    // read back by crc over the whole image and by page reads of the first and last pages
    write(16'h002, 0);
    write(16'h004, length);
    write(16'h003, 4);
    wait_idle();
    access(1'b0, 16'h005, 0, value, error);
    check($sformatf("crc-32 %h of %0d bytes read back, the host computed %h", value, length,
                    expected_crc), value == expected_crc);
    for (int k = 0; k < 2; k++) begin
      page = k == 0 ? 0 : (length - 1) & ~(PAGE - 1);
      write(16'h002, page);
      write(16'h003, 3);
      wait_idle();
      mismatches = 0;
      for (int word = 0; word < 64; word++) begin
        access(1'b0, 16'h040 + 16'(word), 0, value, error);
        if (value != page_word(page, word))
          mismatches++;
      end
      check($sformatf("page %06x read back equal", page), mismatches == 0);
    end
    $display("tb: report upgrade checked_us=%0.1f", ($realtime - started) / 1.0e6);
    $fflush();

    // nothing above the slot
    write(16'h002, SLOT);
    access(1'b1, 16'h003, 1, value, error);
    check("erase of the golden image's first sector refused", error);
    write(16'h002, 24'h7F_FF00);
    access(1'b1, 16'h003, 2, value, error);
    check("program of the jump page refused", error);
    access(1'b0, 16'h000, 0, value, error);
    check($sformatf("status %h shows the refusal", value), value == 32'h2);

    // reconfigure
    write(16'h003, 5);
    started = $realtime;
    fork
      wait (!programn);
      #20ms;
    join_any
    programn_low = $realtime - started;
    check($sformatf("programn low %0.3f ms after the command", programn_low / 1.0e9),
          !programn && programn_low > 9.9e9 && programn_low < 10.1e9);

    check($sformatf("no flash model error (%0d)", u_flash.errors), u_flash.errors == 0);
    u_flash.dump(dump_file);
    u_flash.finish();
    $display("tb: done errors=%0d at %0.1f us", errors, $realtime / 1.0e6);
    $finish;
  end

endmodule
