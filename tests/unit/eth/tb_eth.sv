`timescale 1ps/1ps

module tb_eth;

  localparam int SYS_PERIOD = 8000;
  localparam int RX_PERIOD  = 8003;
  localparam int PIX_PERIOD = 10000;
  localparam int OBJ_PERIOD = 13334;

  string dir;
  integer log_file;

  // clocks
  logic sys_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic obj_clk = 1'b0;

  always #(SYS_PERIOD / 2) sys_clk = !sys_clk;
  always #(PIX_PERIOD / 2) pix_clk = !pix_clk;
  always #(OBJ_PERIOD / 2) obj_clk = !obj_clk;

  logic sys_rst = 1'b1;
  logic pix_rst = 1'b1;
  logic obj_rst = 1'b1;
  logic eth_rx_rst = 1'b1;

  // dut
  logic             rgmii_txc;
  logic [3:0]       rgmii_txd;
  logic             rgmii_tx_ctl;
  logic             rgmii_rxc = 1'b0;
  logic [3:0]       rgmii_rxd = '0;
  logic             rgmii_rx_ctl = 1'b0;
  logic             mdc;
  logic             mdio_o;
  logic             mdio_oe;
  logic             phy_reset_n;
  logic             eth_rx_clk;
  logic             pix_reg_req;
  logic             pix_reg_write;
  logic [23:0]      pix_reg_addr;
  logic [31:0]      pix_reg_wdata;
  logic             pix_reg_ack;
  logic [31:0]      pix_reg_rdata;
  logic             pix_reg_error;
  logic             obj_reg_req;
  logic             obj_reg_write;
  logic [23:0]      obj_reg_addr;
  logic [31:0]      obj_reg_wdata;
  logic             obj_reg_ack;
  logic [31:0]      obj_reg_rdata;
  logic             obj_reg_error;
  logic [7:0]       domain_reset;
  logic [3:0]       res_valid = '0;
  logic [3:0][31:0] res_data = '0;
  logic [3:0]       res_last = '0;
  logic [3:0]       res_ready;
  logic [3:0]       cam_lost = '0;
  logic [15:0]      trig_count_web0 = '0;
  logic [15:0]      trig_count_web1 = '0;
  logic [3:0][15:0] repeat_length = '0;

  logic        block6_req;
  logic        block6_write;
  logic [15:0] block6_addr;
  logic [31:0] block6_wdata;
  logic        block6_ack;
  logic [31:0] block6_rdata;
  logic        block6_error;
  logic        block7_req;
  logic        block7_ack;

  // capture stand-in: one request at a time, chunk n of a request holds
  // (n + 1) x 12 bytes when n is odd and 1,024 when it is even, and a window
  // number of 0xDEAD answers with one gone chunk
  logic        chunk_request_valid;
  logic        chunk_request_ready = 1'b1;
  logic [1:0]  chunk_request_camera;
  logic [2:0]  chunk_request_slot;
  logic [15:0] chunk_request_window;
  logic [15:0] chunk_request_first;
  logic [4:0]  chunk_request_count;
  logic        chunk_pending = 1'b0;
  logic [1:0]  chunk_camera;
  logic [2:0]  chunk_slot;
  logic [15:0] chunk_window;
  logic [15:0] chunk_number;
  logic [7:0]  chunk_status;
  logic [7:0]  chunk_flags;
  logic [10:0] chunk_length;
  logic [7:0]  chunk_word_addr;
  logic [31:0] chunk_word;
  logic        chunk_done;

  eth_subsystem u_dut (
    .sys_clk(sys_clk), .sys_rst({8{sys_rst}}),
    .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_rxc(rgmii_rxc), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
    .mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(1'b1), .phy_reset_n(phy_reset_n),
    .eth_rx_clk(eth_rx_clk), .eth_rx_rst(eth_rx_rst),
    .pix_clk(pix_clk), .pix_rst(pix_rst),
    .pix_reg_req(pix_reg_req), .pix_reg_write(pix_reg_write), .pix_reg_addr(pix_reg_addr),
    .pix_reg_wdata(pix_reg_wdata), .pix_reg_ack(pix_reg_ack), .pix_reg_rdata(pix_reg_rdata),
    .pix_reg_error(pix_reg_error),
    .obj_clk(obj_clk), .obj_rst(obj_rst),
    .obj_reg_req(obj_reg_req), .obj_reg_write(obj_reg_write), .obj_reg_addr(obj_reg_addr),
    .obj_reg_wdata(obj_reg_wdata), .obj_reg_ack(obj_reg_ack), .obj_reg_rdata(obj_reg_rdata),
    .obj_reg_error(obj_reg_error),
    .domain_reset(domain_reset),
    .res_valid(res_valid), .res_data(res_data), .res_last(res_last), .res_ready(res_ready),
    .cam_locked(4'hF), .cam_lost(cam_lost),
    .trig_count_web0(trig_count_web0), .trig_count_web1(trig_count_web1),
    .repeat_length(repeat_length), .pll_locked(1'b1),
    .block6_reg_req(block6_req), .block6_reg_write(block6_write), .block6_reg_addr(block6_addr),
    .block6_reg_wdata(block6_wdata), .block6_reg_ack(block6_ack), .block6_reg_rdata(block6_rdata),
    .block6_reg_error(block6_error),
    .block7_reg_req(block7_req), .block7_reg_write(), .block7_reg_addr(), .block7_reg_wdata(),
    .block7_reg_ack(block7_ack), .block7_reg_rdata(32'h0), .block7_reg_error(1'b1),
    .chunk_request_valid(chunk_request_valid), .chunk_request_ready(chunk_request_ready),
    .chunk_request_camera(chunk_request_camera), .chunk_request_slot(chunk_request_slot),
    .chunk_request_window(chunk_request_window), .chunk_request_first(chunk_request_first),
    .chunk_request_count(chunk_request_count),
    .chunk_pending(chunk_pending), .chunk_camera(chunk_camera), .chunk_slot(chunk_slot),
    .chunk_window(chunk_window), .chunk_number(chunk_number), .chunk_status(chunk_status),
    .chunk_flags(chunk_flags), .chunk_length(chunk_length), .chunk_word_addr(chunk_word_addr),
    .chunk_word(chunk_word), .chunk_done(chunk_done));

  // block 6: one unit in sys_clk, block 7 answers every access with the error bit
  logic       block6_unit_error;
  logic [1:0] block6_other_camera;

  tb_unit #(.RESET(32'h600), .LAST_RO(12'h021)) u_block6_unit (
    .clk(sys_clk), .rst(sys_rst), .reg_req(block6_req),
    .reg_write(block6_write && block6_addr[15:12] == 4'd2), .reg_addr(block6_addr[11:0]),
    .reg_wdata(block6_wdata), .reg_ack(block6_ack), .reg_rdata(block6_rdata),
    .reg_error(block6_unit_error));

  // only camera 2 decodes
  always @(posedge sys_clk)
    block6_other_camera <= {block6_other_camera[0], block6_req && block6_addr[15:12] != 4'd2};

  assign block6_error = block6_unit_error || block6_other_camera[1];

  always @(posedge sys_clk)
    if (block6_req && !sys_rst)
      $fdisplay(log_file, "access b6 %04x %0d %08x", block6_addr, block6_write,
                block6_write ? block6_wdata : 32'h0);

  always_ff @(posedge sys_clk)
    block7_ack <= block7_req;

  // capture stand-in: one request at a time, chunk n of a request holds
  // (n + 1) x 12 bytes when n is odd and 1,024 when it is even, and a window
  // number of 0xDEAD answers with one gone chunk
  always @(posedge sys_clk)
    chunk_word <= {chunk_number[7:0], chunk_word_addr, 8'hC0 | 8'(chunk_slot), 8'h5A ^ chunk_window[7:0]};

  initial begin
    logic [15:0] first;
    int          count;
    logic        gone;
    forever begin
      @(posedge sys_clk);
      if (chunk_request_valid && chunk_request_ready) begin
        $fdisplay(log_file, "chunk_request %0d %0d %04x %0d %0d", chunk_request_camera,
                  chunk_request_slot, chunk_request_window, chunk_request_first, chunk_request_count);
        chunk_request_ready <= 1'b0;
        chunk_camera <= chunk_request_camera;
        chunk_slot   <= chunk_request_slot;
        chunk_window <= chunk_request_window;
        first = chunk_request_first;
        count = chunk_request_window == 16'hDEAD ? 1 : int'(chunk_request_count);
        gone  = chunk_request_window == 16'hDEAD;
        for (int n = 0; n < count; n++) begin
          @(posedge sys_clk);
          chunk_pending <= 1'b1;
          chunk_number  <= first + 16'(n);
          chunk_status  <= 8'(gone);
          chunk_flags   <= 8'(n & 1);
          chunk_length  <= gone ? 11'd0 : (first + 16'(n)) % 2 == 1 ? 11'(12 * (first + 16'(n) + 1)) : 11'd1024;
          @(posedge sys_clk);
          while (!chunk_done) @(posedge sys_clk);
          chunk_pending <= 1'b0;
        end
        chunk_request_ready <= 1'b1;
      end
    end
  end

  // pix_clk units: block 1 camera 0 answers, block 1 camera 3 never does
  logic [1:0]  pix_unit_req;
  logic        pix_unit_write;
  logic [11:0] pix_unit_addr;
  logic [31:0] pix_unit_wdata;
  logic [1:0]  pix_unit_ack;
  logic [31:0] pix_unit_rdata;
  logic [1:0]  pix_unit_error;

  reg_fanout #(.PORTS(2), .PORT_MAP({16'h1300, 16'h1000})) u_pix_fanout (
    .clk(pix_clk), .rst(pix_rst),
    .req(pix_reg_req), .write(pix_reg_write), .addr(pix_reg_addr), .wdata(pix_reg_wdata),
    .ack(pix_reg_ack), .rdata(pix_reg_rdata), .error(pix_reg_error),
    .reg_req(pix_unit_req), .reg_write(pix_unit_write), .reg_addr(pix_unit_addr),
    .reg_wdata(pix_unit_wdata), .reg_ack(pix_unit_ack),
    .reg_rdata({32'h0, pix_unit_rdata}), .reg_error(pix_unit_error));

  tb_unit #(.RESET(1), .LAST_RO(12'h017)) u_pix_unit (
    .clk(pix_clk), .rst(pix_rst), .reg_req(pix_unit_req[0]), .reg_write(pix_unit_write),
    .reg_addr(pix_unit_addr), .reg_wdata(pix_unit_wdata), .reg_ack(pix_unit_ack[0]),
    .reg_rdata(pix_unit_rdata), .reg_error(pix_unit_error[0]));

  assign pix_unit_ack[1]   = 1'b0;
  assign pix_unit_error[1] = 1'b0;

  logic        obj_unit_req;
  logic        obj_unit_write;
  logic [11:0] obj_unit_addr;
  logic [31:0] obj_unit_wdata;
  logic        obj_unit_ack;
  logic [31:0] obj_unit_rdata;
  logic        obj_unit_error;

  reg_fanout #(.PORTS(1), .PORT_MAP(16'h3000)) u_obj_fanout (
    .clk(obj_clk), .rst(obj_rst),
    .req(obj_reg_req), .write(obj_reg_write), .addr(obj_reg_addr), .wdata(obj_reg_wdata),
    .ack(obj_reg_ack), .rdata(obj_reg_rdata), .error(obj_reg_error),
    .reg_req(obj_unit_req), .reg_write(obj_unit_write), .reg_addr(obj_unit_addr),
    .reg_wdata(obj_unit_wdata), .reg_ack(obj_unit_ack),
    .reg_rdata(obj_unit_rdata), .reg_error(obj_unit_error));

  tb_unit #(.RESET(4), .LAST_RO(12'h006)) u_obj_unit (
    .clk(obj_clk), .rst(obj_rst), .reg_req(obj_unit_req), .reg_write(obj_unit_write),
    .reg_addr(obj_unit_addr), .reg_wdata(obj_unit_wdata), .reg_ack(obj_unit_ack),
    .reg_rdata(obj_unit_rdata), .reg_error(obj_unit_error));

  // access log at the domain ports
  always @(posedge pix_clk)
    if (pix_reg_req && !pix_rst)
      $fdisplay(log_file, "access pix %06x %0d %08x", pix_reg_addr, pix_reg_write,
                pix_reg_write ? pix_reg_wdata : 32'h0);

  always @(posedge obj_clk)
    if (obj_reg_req && !obj_rst)
      $fdisplay(log_file, "access obj %06x %0d %08x", obj_reg_addr, obj_reg_write,
                obj_reg_write ? obj_reg_wdata : 32'h0);

  // domain reset pulses must cover four obj_clk cycles
  int         reset_cycles = 0;
  logic [7:0] reset_value;

  always @(posedge sys_clk)
    if ((domain_reset & 8'hF7) != '0) begin
      reset_cycles <= reset_cycles + 1;
      reset_value  <= domain_reset & 8'hF7;
    end else if (reset_cycles != 0) begin
      if (reset_cycles * SYS_PERIOD >= 4 * OBJ_PERIOD)
        $fdisplay(log_file, "domain_reset %02x long", reset_value);
      else
        $fdisplay(log_file, "domain_reset %02x short", reset_value);
      reset_cycles <= 0;
    end

  // rgmii receive, data centred between the phy's delayed clock edges; RX_ER
  // goes out as RX_CTL at the falling edge inverted against RX_DV
  logic [7:0] rx_queue [$];
  logic       rx_error_queue [$];
  int         rx_error_byte = -1;

  initial begin
    forever begin
      logic [7:0] value;
      logic       valid;
      logic       error;
      valid = rx_queue.size() != 0;
      value = valid ? rx_queue.pop_front() : 8'h00;
      error = valid && rx_error_queue.size() != 0 ? rx_error_queue.pop_front() : 1'b0;
      rgmii_rxd    = value[3:0];
      rgmii_rx_ctl = valid;
      #(RX_PERIOD / 4) rgmii_rxc = 1'b1;
      #(RX_PERIOD / 4) rgmii_rxd = value[7:4];
      rgmii_rx_ctl = valid ^ error;
      #(RX_PERIOD / 4) rgmii_rxc = 1'b0;
      #(RX_PERIOD - 3 * (RX_PERIOD / 4));
    end
  end

  // rgmii transmit monitor
  logic [3:0] tx_low;
  logic       tx_valid;
  logic [7:0] tx_frame [$];

  always @(posedge rgmii_txc) begin
    tx_low   <= rgmii_txd;
    tx_valid <= rgmii_tx_ctl;
    if (!rgmii_tx_ctl && tx_valid) begin
      int start;
      start = 0;
      while (start < tx_frame.size() && tx_frame[start] == 8'h55)
        start++;
      if (start != 7 || tx_frame[start] != 8'hD5)
        $fdisplay(log_file, "error preamble");
      $fwrite(log_file, "tx ");
      for (int i = start + 1; i < tx_frame.size(); i++)
        $fwrite(log_file, "%02x", tx_frame[i]);
      $fwrite(log_file, "\n");
      tx_frame.delete();
    end
  end

  always @(negedge rgmii_txc)
    if (tx_valid)
      tx_frame.push_back({rgmii_txd, tx_low});

  // steps
  logic [7:0]  frame_bytes [0:65535];
  logic [31:0] result_words [0:1023];
  logic        release_at_req = 1'b0;
  logic        release_now = 1'b0;
  logic [1:0]  pulse_state = 2'd0;
  logic        sys_reset_at_req = 1'b0;

  // a sys_clk reset written on the bus, stretched as the supervisor does
  always @(posedge sys_clk)
    if (domain_reset[3] && !sys_rst) begin
      $fdisplay(log_file, "sys_reset");
      repeat (8) @(posedge sys_clk);
      sys_rst <= 1'b1;
      repeat (72) @(posedge sys_clk);
      sys_rst <= 1'b0;
    end

  // the reset waits until the pix_clk side has issued the access
  always @(posedge sys_clk)
    if (sys_reset_at_req && u_dut.u_pix_bridge.req_level) begin
      sys_reset_at_req <= 1'b0;
      repeat (10) @(posedge sys_clk);
      sys_rst <= 1'b1;
      repeat (4) @(posedge sys_clk);
      sys_rst <= 1'b0;
    end

  // bus_req is a sys_clk strobe, so it is caught there and acted on at pix_clk
  always @(posedge sys_clk)
    if (release_at_req && u_dut.bus_req && u_dut.to_pix)
      release_now <= 1'b1;

  always @(posedge pix_clk) begin
    if (release_now) begin
      pix_rst        <= 1'b0;
      release_now    <= 1'b0;
      release_at_req <= 1'b0;
    end

    case (pulse_state)
      2'd1:
        if (u_dut.u_pix_bridge.req_level) begin
          pix_rst     <= 1'b1;
          pulse_state <= 2'd2;
        end
      2'd2: begin
        pix_rst     <= 1'b0;
        pulse_state <= 2'd0;
      end
      default: ;
    endcase
  end

  // preamble, SFD and frame, with RX_ER on the byte that OP_RX_ER named
  task automatic push_frame(input int first, input int length);
    for (int i = 0; i < 8 + length; i++) begin
      rx_queue.push_back(i < 7 ? 8'h55 : i == 7 ? 8'hD5 : frame_bytes[first + i - 8]);
      rx_error_queue.push_back(i == rx_error_byte);
    end
    rx_error_byte = -1;
  endtask

  // the stream is driven at the falling edge, away from the sampling edge
  task automatic send_result(input int camera, input int offset);
    logic accepted;
    for (int i = 0; i < 20; i++) begin
      @(negedge obj_clk);
      res_valid[camera] = 1'b1;
      res_data[camera]  = result_words[offset + i];
      res_last[camera]  = i == 19;
      accepted = 1'b0;
      while (!accepted) begin
        accepted = res_ready[camera];
        @(posedge obj_clk);
        if (!accepted)
          @(negedge obj_clk);
      end
    end
    @(negedge obj_clk);
    res_valid[camera] = 1'b0;
    res_last[camera]  = 1'b0;
  endtask

  initial begin
    #(10_000_000_000);
    $fdisplay(log_file, "error time-out at %0t", $time);
    $fclose(log_file);
    $finish;
  end

  initial begin
    integer step_file;
    integer code;
    integer first;
    integer second;
    integer count;

    if (!$value$plusargs("dir=%s", dir))
      dir = "build/eth/bench";
    $readmemh({dir, "/frames.mem"}, frame_bytes);
    $readmemh({dir, "/results.mem"}, result_words);
    step_file = $fopen({dir, "/steps.txt"}, "r");
    log_file  = $fopen({dir, "/got.txt"}, "w");
    if (step_file == 0 || log_file == 0) begin
      $display("cannot open the bench files in %s", dir);
      $finish;
    end

    repeat (20) @(posedge sys_clk);
    sys_rst <= 1'b0;
    @(posedge pix_clk) pix_rst <= 1'b0;
    @(posedge obj_clk) obj_rst <= 1'b0;
    @(posedge eth_rx_clk) eth_rx_rst <= 1'b0;
    repeat (50) @(posedge sys_clk);

    forever begin
      count = $fscanf(step_file, "%d %d %d\n", code, first, second);
      if (count != 3) begin
        $fdisplay(log_file, "error step file");
        break;
      end
      if (code == 0)
        break;
      $display("%0t step %0d %0d %0d", $time, code, first, second);
      case (code)
        1: begin
          push_frame(first, second);
          while (rx_queue.size() != 0)
            @(posedge eth_rx_clk);
          repeat (12) @(posedge eth_rx_clk);
        end
        2: #(first * 1000);
        3: $fdisplay(log_file, "mark %0d", first);
        4: @(posedge pix_clk) pix_rst <= first[0];
        5: send_result(first, second);
        6: @(posedge pix_clk) cam_lost[first] <= second[0];
        7: @(posedge pix_clk)
             if (first == 0)
               trig_count_web0 <= 16'(second);
             else
               trig_count_web1 <= 16'(second);
        8: @(posedge obj_clk) repeat_length[first] <= 16'(second);
        9: release_at_req = 1'b1;
        10: pulse_state = 2'd1;
        11: @(posedge obj_clk) obj_rst <= first[0];
        13: sys_reset_at_req = 1'b1;
        14: rx_error_byte = first;
        12: begin
          push_frame(first, second);
          while (rx_queue.size() > second / 2)
            @(posedge eth_rx_clk);
          eth_rx_rst <= 1'b1;
          repeat (4) @(posedge eth_rx_clk);
          eth_rx_rst <= 1'b0;
          while (rx_queue.size() != 0)
            @(posedge eth_rx_clk);
          repeat (12) @(posedge eth_rx_clk);
        end
        default: $fdisplay(log_file, "error step %0d", code);
      endcase
    end

    $fclose(log_file);
    $finish;
  end

endmodule

// A register unit with one RW register at 0 and zero RO registers up to
// LAST_RO, answering two cycles after the request.
module tb_unit #(
  parameter logic [31:0] RESET   = 0,
  parameter logic [11:0] LAST_RO = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error
);

  logic [31:0] value;
  logic        pending;

  always_ff @(posedge clk) begin
    reg_ack <= 1'b0;
    pending <= 1'b0;
    if (rst) begin
      value <= RESET;
    end else if (reg_req) begin
      pending <= 1'b1;
      if (reg_write && reg_addr == 12'h000)
        value <= reg_wdata;
      reg_rdata <= reg_addr == 12'h000 ? value : 32'h0;
      reg_error <= reg_addr > LAST_RO;
    end else if (pending) begin
      reg_ack <= 1'b1;
    end
  end

endmodule
