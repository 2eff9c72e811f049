`timescale 1ps/1ps

module tb_top;
  import tb_pkg::*;

  logic        ref_clk = 0;
  logic        reset_n = 0;
  logic [3:0]  cam_clk_p;
  logic [31:0] cam_data_p;
  wire         rgmii_txc;
  wire  [3:0]  rgmii_txd;
  wire         rgmii_tx_ctl;
  logic        rgmii_rxc;
  logic [3:0]  rgmii_rxd;
  logic        rgmii_rx_ctl;
  wire         mdc, mdio, phy_reset_n;
  wire         sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [31:0] sdram_dq;
  wire  [3:0]  sdram_dqm;
  logic [1:0]  enc_a, enc_b, enc_z;
  wire  [3:0]  trigger;
  wire         flash_cs_n;
  wire  [3:0]  flash_io;
  wire         programn;
  wire  [3:0]  led;

  rmc_top dut (
    .ref_clk, .reset_n,
    .cam_clk_p, .cam_data_p,
    .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl, .rgmii_rxc, .rgmii_rxd, .rgmii_rx_ctl,
    .mdc, .mdio, .phy_reset_n,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dq, .sdram_dqm,
    .enc_a, .enc_b, .enc_z, .trigger,
    .flash_cs_n, .flash_io, .programn, .led
  );

  // board
  always #20000 ref_clk = ~ref_clk;

  for (genvar c = 0; c < 4; c++) begin : gen_link
    link_driver #(.CAMERA(c)) u_driver (
      .trigger(trigger[c]), .clk_p(cam_clk_p[c]), .data_p(cam_data_p[8*c +: 8])
    );
  end

  for (genvar w = 0; w < 2; w++) begin : gen_encoder
    encoder_driver #(.WEB(w)) u_driver (.a(enc_a[w]), .b(enc_b[w]), .z(enc_z[w]));
  end

  rgmii_rx_driver u_phy_rx (.rxc(rgmii_rxc), .rxd(rgmii_rxd), .rx_ctl(rgmii_rx_ctl));
  rgmii_tx_monitor u_phy_tx (.txc(rgmii_txc), .txd(rgmii_txd), .tx_ctl(rgmii_tx_ctl));

  // memory, flash and PHY management
  wire sys_rst = dut.sys_rst;
  wire mdio_station_drive = dut.mdio_oe;

  sdram_model u_sdram (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm),
    .dq(sdram_dq), .restart(sys_rst)
  );

  bind USRMCLK usrmclk_tap u_tb_tap (.clock_in(USRMCLKI), .tristate(USRMCLKTS));

  qspi_flash_model u_flash (.sck(flash_clock), .cs_n(flash_cs_n), .io(flash_io));
  programn_monitor u_programn (.programn, .request_time(reconfigure_time));

  pullup (mdio);
  phy_mdio_model u_phy (.mdc, .mdio, .reset_n(phy_reset_n), .station_drive(mdio_station_drive));

  initial begin
    wait (setup_loaded);
    u_sdram.return_delay = sdram_return_ns * 1000.0;
    u_flash.program_us = flash_program_us;
    u_flash.erase_us = flash_erase_us;
    u_flash.load(path("flash_init.txt"));
    u_flash.open_log(path("got_flash.txt"));
    u_phy.phy_address = mdio_phy;
    u_phy.wait_us = phy_wait_us;
    u_phy.open_log(path("got_mdio.txt"));
  end

  // domain resets after their first release
  reset_monitor #(.NAME("sys_clk")) u_sys_reset (.rst(dut.sys_rst));
  reset_monitor #(.NAME("pix_clk")) u_pix_reset (.rst(dut.pix_rst));
  reset_monitor #(.NAME("obj_clk")) u_obj_reset (.rst(dut.obj_rst));
  reset_monitor #(.NAME("eth_rx_clk")) u_eth_rx_reset (.rst(dut.eth_rx_rst));

  always @(posedge sys_rst)
    if (u_sys_reset.released) begin
      sys_reset_start = $realtime;
      sys_resets++;
    end

  always @(negedge sys_rst)
    sys_reset_end = $realtime;

`ifndef RMC_NETLIST
  // unit boundary probes, which a netlist does not keep; each waits for the
  // first release of its domain's reset, because a simulator may start the
  // flip-flops at any value
  for (genvar c = 0; c < 4; c++) begin : gen_probe
    int fd_pix, fd_ink, fd_rec, fd_obj, fd_res;
    logic [24575:0] pixels;
    logic [40959:0] inks;
    logic [639:0]   result;
    int pix_pairs, ink_pairs, result_words;
    int lines_seen, records, objects, results;
    int tick_y = -1;

    initial begin
      wait (setup_loaded);
      if (c < cameras) begin
        fd_pix = open_file($sformatf("got_pix_cam%0d.txt", c), "w");
        fd_ink = open_file($sformatf("got_ink_cam%0d.txt", c), "w");
        fd_rec = open_file($sformatf("got_rec_cam%0d.txt", c), "w");
        fd_obj = open_file($sformatf("got_obj_cam%0d.txt", c), "w");
        fd_res = open_file($sformatf("got_res_cam%0d.txt", c), "w");
      end
    end

    always @(posedge dut.pix_clk) begin
      if (fd_pix != 0 && u_pix_reset.released && dut.gen_camera[c].u_link.px_valid) begin
        if (dut.gen_camera[c].u_link.px_first) begin
          pix_pairs = 0;
          line_time[c][dut.gen_camera[c].u_link.line_y] = $realtime;
          if (plugged_time[c] >= 0.0) begin
            $display("tb: relock camera %0d passes line %04x %0.3f us after it was plugged in",
                     c, dut.gen_camera[c].u_link.line_y, ($realtime - plugged_time[c]) / 1.0e6);
            plugged_time[c] = -1.0;
          end
          if (verbose)
            $display("tb: %0.3f us camera %0d passes line %04x", $realtime / 1.0e6, c,
                     dut.gen_camera[c].u_link.line_y);
        end
        pixels = {pixels[24575-48:0],
                  dut.gen_camera[c].u_link.px_data[7:0], dut.gen_camera[c].u_link.px_data[15:8],
                  dut.gen_camera[c].u_link.px_data[23:16], dut.gen_camera[c].u_link.px_data[31:24],
                  dut.gen_camera[c].u_link.px_data[39:32], dut.gen_camera[c].u_link.px_data[47:40]};
        pix_pairs++;
        if (dut.gen_camera[c].u_link.px_last) begin
          if (pix_pairs != 512)
            fail($sformatf("camera %0d line %04x has %0d pixel pairs", c,
                           dut.gen_camera[c].u_link.line_y, pix_pairs));
          // written in pieces because of the simulator's 8,192-bit limit on arguments
          $fwrite(fd_pix, "%h %0d %0d %h%h%h\n", dut.gen_camera[c].u_link.line_y,
                  dut.gen_camera[c].u_link.line_gap, dut.gen_camera[c].u_link.line_long_gap,
                  pixels[24575:16384], pixels[16383:8192], pixels[8191:0]);
          lines_seen++;
        end
      end

      if (fd_ink != 0 && u_pix_reset.released && dut.gen_camera[c].u_shading.ink_valid) begin
        if (dut.gen_camera[c].u_shading.ink_first)
          ink_pairs = 0;
        inks = {inks[40959-80:0],
                dut.gen_camera[c].u_shading.ink_data[7:0], dut.gen_camera[c].u_shading.ink_data[15:8],
                dut.gen_camera[c].u_shading.ink_data[23:16], dut.gen_camera[c].u_shading.ink_data[31:24],
                dut.gen_camera[c].u_shading.ink_data[39:32], dut.gen_camera[c].u_shading.ink_data[47:40],
                dut.gen_camera[c].u_shading.ink_data[55:48], dut.gen_camera[c].u_shading.ink_data[63:56],
                dut.gen_camera[c].u_shading.ink_data[71:64], dut.gen_camera[c].u_shading.ink_data[79:72]};
        ink_pairs++;
        if (dut.gen_camera[c].u_shading.ink_last) begin
          if (ink_pairs != 512)
            fail($sformatf("camera %0d ink line %04x has %0d pixel pairs", c,
                           dut.gen_camera[c].u_shading.ink_y, ink_pairs));
          $fwrite(fd_ink, "%h %h%h%h%h%h\n", dut.gen_camera[c].u_shading.ink_y, inks[40959:32768],
                  inks[32767:24576], inks[24575:16384], inks[16383:8192], inks[8191:0]);
        end
      end

      if (fd_rec != 0 && u_pix_reset.released && dut.gen_camera[c].u_segment.rec_valid) begin
        $fwrite(fd_rec, "%h\n", dut.gen_camera[c].u_segment.rec_data);
        records++;
      end
    end

    always @(posedge dut.obj_clk) begin
      if (fd_obj != 0 && u_obj_reset.released && dut.gen_camera[c].u_labeler.obj_valid
          && dut.gen_camera[c].u_labeler.obj_ready) begin
        $fwrite(fd_obj, "%h\n", dut.gen_camera[c].u_labeler.obj_data);
        if (dut.gen_camera[c].u_labeler.obj_data[159:157] == 3'd7)
          tick_y = int'(dut.gen_camera[c].u_labeler.obj_data[156:141]);
        else
          objects++;
      end

      // the last line tick before a result is the line that resolved its repeat
      if (fd_res != 0 && u_obj_reset.released && dut.gen_camera[c].u_matcher.res_valid
          && dut.gen_camera[c].u_matcher.res_ready) begin
        if (result_words == 0)
          result_line[c].push_back(tick_y);
        if (result_words < 20)
          result[639 - 32 * result_words -: 32] = dut.gen_camera[c].u_matcher.res_data;
        result_words++;
        if (dut.gen_camera[c].u_matcher.res_last) begin
          if (result_words != 20)
            fail($sformatf("camera %0d result of %0d words", c, result_words));
          $fwrite(fd_res, "%h\n", result);
          result_words = 0;
          results++;
        end
      end
    end

    // run fifo pointers cross as Gray counts that change one bit at a time,
    // except where a flush clears a side's pointer while that side holds
    logic [9:0] last_wr_gray, last_rd_gray;
    logic       last_wr_rst = 1, last_rd_rst = 1;

    always @(posedge dut.pix_clk) begin
      if (!last_wr_rst && !dut.gen_camera[c].u_run_fifo.wr_rst && u_pix_reset.released
          && !dut.gen_camera[c].u_run_fifo.wr_hold
          && $countones(dut.gen_camera[c].u_run_fifo.wr_gray ^ last_wr_gray) > 1)
        fail($sformatf("camera %0d run fifo write Gray %h to %h", c, last_wr_gray,
                       dut.gen_camera[c].u_run_fifo.wr_gray));
      last_wr_gray <= dut.gen_camera[c].u_run_fifo.wr_gray;
      last_wr_rst <= dut.gen_camera[c].u_run_fifo.wr_rst;
    end

    always @(posedge dut.obj_clk) begin
      if (!last_rd_rst && !dut.gen_camera[c].u_run_fifo.rd_rst && u_obj_reset.released
          && !dut.gen_camera[c].u_run_fifo.rd_hold
          && $countones(dut.gen_camera[c].u_run_fifo.rd_gray ^ last_rd_gray) > 1)
        fail($sformatf("camera %0d run fifo read Gray %h to %h", c, last_rd_gray,
                       dut.gen_camera[c].u_run_fifo.rd_gray));
      last_rd_gray <= dut.gen_camera[c].u_run_fifo.rd_gray;
      last_rd_rst <= dut.gen_camera[c].u_run_fifo.rd_rst;
    end

    // pixel path occupancy, from the first pixel pair of the run to its last
    longint pix_valid_cycles, pix_span_cycles, pix_busy_span, line_cycles, longest_line;
    bit     pix_started;

    always @(posedge dut.pix_clk) begin
      if (dut.gen_camera[c].u_link.px_valid && dut.gen_camera[c].u_link.px_first)
        pix_started = 1;
      if (pix_started) begin
        pix_span_cycles++;
        line_cycles++;
        if (dut.gen_camera[c].u_link.px_valid) begin
          pix_valid_cycles++;
          if (dut.gen_camera[c].u_link.px_first)
            line_cycles = 1;
          if (dut.gen_camera[c].u_link.px_last) begin
            if (line_cycles > longest_line)
              longest_line = line_cycles;
            pix_busy_span = pix_span_cycles;
          end
        end
      end
    end

    final
      if (fd_pix != 0) begin
        $display("tb: camera %0d probes: %0d lines, %0d records, %0d objects, %0d results", c,
                 lines_seen, records, objects, results);
        $display("tb: report pixel camera=%0d lines=%0d valid_cycles=%0d cycles=%0d busy=%0.4f longest_line_cycles=%0d",
                 c, lines_seen, pix_valid_cycles, pix_busy_span,
                 pix_busy_span == 0 ? 0.0 : real'(pix_valid_cycles) / real'(pix_busy_span),
                 longest_line);
      end
  end

  // capture write fifo depth, as block 6 register 0x007 counts it: the
  // deepest level before the sdram is initialized, while the lines queued
  // before it drain, and after the fifo has first been empty again.
  // +fifo_trace prints every new deepest level after the initialization.
  bit  fifo_trace;
  real init_done_at;

  initial fifo_trace = $test$plusargs("fifo_trace");

  always @(posedge dut.u_capture.init_done) begin
    init_done_at = $realtime;
    $display("tb: capture sdram init_done at_us=%0.3f", $realtime / 1.0e6);
  end

  for (genvar c = 0; c < 4; c++) begin : gen_fifo_probe
    int  deepest[3];
    real deepest_at[3];
    int  deepest_y[3];
    int  lines_before;
    real first_start_at;
    bit  drained;

    always @(posedge dut.pix_clk) begin
      int level;
      int phase;
      level = 8 * (256 - int'(dut.u_capture.gen_channel[c].fifo_wr_free));
      if (dut.u_capture.gen_channel[c].u_pixel.d_start
          && dut.u_capture.gen_channel[c].u_pixel.d_in_window) begin
        if (dut.u_capture.gen_channel[c].u_pixel.d_starting) begin
          $display("tb: capture camera %0d window start y=%0d at_us=%0.3f init_done=%0d", c,
                   dut.u_capture.gen_channel[c].u_pixel.d_y, $realtime / 1.0e6,
                   dut.u_capture.init_done);
          if (first_start_at == 0.0)
            first_start_at = $realtime;
        end
        if (!dut.u_capture.init_done)
          lines_before++;
      end
      if (dut.u_capture.gen_channel[c].fifo_wr_free_valid && !dut.pix_rst) begin
        if (dut.u_capture.init_done && level == 0)
          drained = 1;
        phase = !dut.u_capture.init_done ? 0 : !drained ? 1 : 2;
        if (level > deepest[phase]) begin
          deepest[phase] = level;
          deepest_at[phase] = $realtime;
          deepest_y[phase] = int'(dut.gen_camera[c].u_link.line_y);
          if (fifo_trace && phase != 0)
            $display("tb: capture camera %0d level=%0d at_us=%0.3f y=%0d writer=%s on %0d arbiter=%s sdram=%s",
                     c, level, $realtime / 1.0e6, deepest_y[phase],
                     dut.u_capture.u_writer.state.name(), dut.u_capture.u_writer.camera,
                     dut.u_capture.arbiter_state.name(), dut.u_capture.u_sdram.state.name());
        end
      end
    end

    final
      if (c < cameras)
        $display("tb: report fifo camera=%0d init_done_us=%0.3f first_window_us=%0.3f lines_before_init=%0d before_init=%0d before_init_us=%0.3f draining=%0d draining_us=%0.3f steady=%0d steady_us=%0.3f steady_y=%0d",
                 c, init_done_at / 1.0e6, first_start_at / 1.0e6, lines_before,
                 deepest[0], deepest_at[0] / 1.0e6, deepest[1], deepest_at[1] / 1.0e6,
                 deepest[2], deepest_at[2] / 1.0e6, deepest_y[2]);
  end

  // the fanouts merge register answers with an or, so a unit must hold its
  // read data and error at zero in every cycle without an ack
  always @(posedge dut.pix_clk)
    if (!dut.pix_rst && u_pix_reset.released)
      for (int k = 0; k < dut.PIX_PORTS; k++)
        if (!dut.pix_local_ack[k] && (dut.pix_local_rdata[k] != 0 || dut.pix_local_error[k]))
          fail($sformatf("pix_clk register port %0d answers %h without an ack", k,
                         dut.pix_local_rdata[k]));

  always @(posedge dut.obj_clk)
    if (!dut.obj_rst && u_obj_reset.released)
      for (int k = 0; k < dut.OBJ_PORTS; k++)
        if (!dut.obj_local_ack[k] && (dut.obj_local_rdata[k] != 0 || dut.obj_local_error[k]))
          fail($sformatf("obj_clk register port %0d answers %h without an ack", k,
                         dut.obj_local_rdata[k]));

  // the camera links and the encoder take their own copies of the pix_clk
  // synchronizer's last stage, which must equal pix_rst on every edge
  always @(negedge dut.pix_clk)
    if (u_pix_reset.released && dut.pix_rst_link !== {5{dut.pix_rst}})
      fail($sformatf("pix_rst copies %b against pix_rst %b", dut.pix_rst_link, dut.pix_rst));

`endif

  // run, drain and stop
  initial begin
    real limit_us;
    real last;

    load_setup();
    if (!$value$plusargs("limit_us=%f", limit_us))
      limit_us = 50000.0;
    fork
      begin
        #(limit_us * 1.0e6);
        $display("tb: error: time limit of %0.0f us reached", limit_us);
        $fflush();
        $fatal(1, "tb: time limit");
      end
    join_none

    repeat (10) @(posedge ref_clk);
    reset_n = 1;
    #(20.0e6);
    rx_start = 1;
    wait (setup_sent);
    #(50.0e6);
    $display("tb: encoders start at %0.3f us", $realtime / 1.0e6);
    encoder_start = 1;

    // the model runs the matcher timers for the drain time after the last line's trigger
    for (int c = 0; c < 4; c++)
      if (c < cameras)
        wait (camera_done[c]);
    last = 0.0;
    for (int c = 0; c < cameras; c++)
      if (last_line_trigger[c] > last)
        last = last_line_trigger[c];
    if (last + drain_us * 1.0e6 > $realtime)
      #(last + drain_us * 1.0e6 - $realtime);
    wait (rx_done);
    u_sdram.finish();
    u_flash.finish();
    u_flash.dump(path("got_flash_pages.txt"));
    u_programn.finish();
    u_phy.finish();
    errors += u_sdram.errors + u_flash.errors + u_phy.errors;
    $fflush();
    if (errors != 0)
      $fatal(1, "tb: %0d errors", errors);
    $display("tb: done at %0.3f us", $realtime / 1.0e6);
    $finish;
  end

endmodule

module usrmclk_tap (
  input logic clock_in,
  input logic tristate
);
  always_comb tb_pkg::flash_clock = tristate ? 1'b0 : clock_in;
endmodule

module reset_monitor #(
  parameter string NAME = ""
) (
  input logic rst
);
  bit  released = 0;
  real asserted_at;

  always @(posedge rst)
    asserted_at = $realtime;

  // a reset that starts released at random falls before reset_n rises, which is
  // not the domain's first release
  always @(negedge rst) begin
    if (released)
      $display("tb: report reset %s asserted_us=%0.3f released_us=%0.3f", NAME, asserted_at / 1.0e6,
               $realtime / 1.0e6);
    if (tb_top.reset_n)
      released = 1;
  end
endmodule
