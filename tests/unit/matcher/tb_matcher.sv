`timescale 1ns / 1ps

module tb_matcher;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         obj_valid = 1'b0;
  logic [159:0] obj_data = '0;
  logic         obj_ready;
  logic         res_valid;
  logic [31:0]  res_data;
  logic         res_last;
  logic         res_ready = 1'b1;
  logic [15:0]  repeat_length;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_error;

  always #5 clk = ~clk;

  matcher #(.CAMERA(8'd2)) dut (
    .clk           (clk),
    .rst           (rst),
    .obj_valid     (obj_valid),
    .obj_data      (obj_data),
    .obj_ready     (obj_ready),
    .res_valid     (res_valid),
    .res_data      (res_data),
    .res_last      (res_last),
    .res_ready     (res_ready),
    .repeat_length (repeat_length),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error)
  );

  integer cycle = 0;
  always @(posedge clk) cycle <= rst ? 0 : cycle + 1;

  integer stim, got;
  integer stall_percent = 0;
  logic [31:0] lfsr = 32'h1;

  // result backpressure
  always @(posedge clk) begin
    lfsr      <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    res_ready <= (lfsr % 100) >= stall_percent;
  end

  // the fanout merges register answers with an or, so nothing may show
  // outside the ack
  logic answer_leak_seen = 1'b0;

  always @(posedge clk)
    if (!rst && !reg_ack && (reg_rdata != '0 || reg_error) && !answer_leak_seen) begin
      answer_leak_seen <= 1'b1;
      $fdisplay(got, "X register answer outside the ack at cycle %0d: %h %b", cycle, reg_rdata,
                reg_error);
    end

  // payload capture
  logic [639:0] payload;
  integer       words = 0;
  integer       first_cycle = 0;
  always @(posedge clk) begin
    if (!rst && res_valid && res_ready) begin
      if (words == 0)
        first_cycle = cycle;
      payload = {payload[607:0], res_data};
      words   = words + 1;
      if (res_last) begin
        if (words != 20)
          $fdisplay(got, "X payload of %0d words", words);
        $fdisplay(got, "P %0d %0d %h", first_cycle, cycle, payload);
        words = 0;
      end
    end
  end

  // time that obj_ready stays low after each accepted record
  integer busy_from = -1;
  always @(posedge clk) begin
    if (!rst) begin
      if (busy_from >= 0 && cycle > busy_from && obj_ready) begin
        $fdisplay(got, "B %0d", cycle - busy_from);
        busy_from = -1;
      end
      if (obj_valid && obj_ready)
        busy_from = cycle;
    end
  end

  task automatic register_access(input logic write, input logic [11:0] addr,
                                 input logic [31:0] data);
    integer waited;
    @(posedge clk);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= data;
    @(posedge clk);
    reg_req <= 1'b0;
    waited = 1;
    while (!reg_ack && waited < 20) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (!reg_ack)
      $fdisplay(got, "X no register answer at %h", addr);
    $fdisplay(got, "K %0d", waited);
    if (!write)
      $fdisplay(got, "R %h %h %0d %0d", addr, reg_rdata, reg_error, waited);
    else if (reg_error)
      $fdisplay(got, "R %h write-error 1 %0d", addr, waited);
  endtask

  task automatic send_record(input logic [159:0] record);
    @(posedge clk);
    obj_valid <= 1'b1;
    obj_data  <= record;
    @(posedge clk);
    while (!obj_ready)
      @(posedge clk);
    $fdisplay(got, "A %0d", cycle);
    obj_valid <= 1'b0;
  endtask

  string        line;
  byte          command;
  logic [159:0] record;
  logic [31:0]  value;
  logic [11:0]  address;
  integer       count;
  integer       status;

  initial begin
    if (!$value$plusargs("stall=%d", stall_percent))
      stall_percent = 0;
    stim = $fopen("stim.txt", "r");
    got  = $fopen("got.txt", "w");
    if (stim == 0) begin
      $display("tb_matcher: stim.txt missing");
      $finish;
    end
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    // four-state check of the control outputs after reset
    if ($isunknown(obj_ready) || $isunknown(res_valid) || $isunknown(res_last) ||
        $isunknown(reg_ack) || $isunknown(reg_error) || $isunknown(repeat_length))
    begin
      $fdisplay(got, "X unknown control output after reset: %b %b %b %b %b %h", obj_ready,
                res_valid, res_last, reg_ack, reg_error, repeat_length);
      $fclose(got);
      $finish;
    end

    while (!$feof(stim)) begin
      status = $fgets(line, stim);
      if (status == 0)
        continue;
      if (line.len() < 2)
        continue;
      status = $sscanf(line, "%c", command);
      case (command)
        "W": begin
          status = $sscanf(line, "W %h %h", address, value);
          register_access(1'b1, address, value);
        end
        "R": begin
          status = $sscanf(line, "R %h", address);
          register_access(1'b0, address, 32'h0);
        end
        "O": begin
          status = $sscanf(line, "O %h", record);
          send_record(record);
        end
        "I": begin
          status = $sscanf(line, "I %d", count);
          repeat (count) @(posedge clk);
        end
        "T": begin
          // reset in the middle of traffic
          status = $sscanf(line, "T %d", count);
          @(posedge clk);
          rst <= 1'b1;
          repeat (count) @(posedge clk);
          rst <= 1'b0;
          $fdisplay(got, "T %0d", cycle);
        end
        default: $fdisplay(got, "X unknown command %c", command);
      endcase
    end

    repeat (4000) @(posedge clk);
    $fdisplay(got, "E %0d", cycle);
    $fclose(got);
    $finish;
  end

endmodule
