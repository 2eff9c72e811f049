module rmc_top #(
  parameter logic [31:0] BUILD_ID = 32'h0
) (
  input  wire        ref_clk,
  input  wire        reset_n,

  input  wire [3:0]  cam_clk_p,
  input  wire [31:0] cam_data_p,

  output wire        rgmii_txc,
  output wire [3:0]  rgmii_txd,
  output wire        rgmii_tx_ctl,
  input  wire        rgmii_rxc,
  input  wire [3:0]  rgmii_rxd,
  input  wire        rgmii_rx_ctl,
  output wire        mdc,
  inout  wire        mdio,
  output wire        phy_reset_n,

  output wire        sdram_clk,
  output wire        sdram_cke,
  output wire        sdram_cs_n,
  output wire        sdram_ras_n,
  output wire        sdram_cas_n,
  output wire        sdram_we_n,
  output wire [1:0]  sdram_ba,
  output wire [12:0] sdram_a,
  inout  wire [31:0] sdram_dq,
  output wire [3:0]  sdram_dqm,

  input  wire [1:0]  enc_a,
  input  wire [1:0]  enc_b,
  input  wire [1:0]  enc_z,
  output wire [3:0]  trigger,

  output wire        flash_cs_n,
  inout  wire [3:0]  flash_io,
  output wire        programn,
  output wire [3:0]  led
);

  // clocks
  wire pix_clk, obj_clk, sys_clk;
  wire pll_pix_locked, pll_sys_locked;
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(8), .CLKOS_CPHASE(2), .CLKOS_FPHASE(0)
  ) u_pll_pix (
    .CLKI(ref_clk), .CLKFB(pix_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(pix_clk), .CLKOS(obj_clk), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_pix_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0)
  ) u_pll_sys (
    .CLKI(ref_clk), .CLKFB(sys_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(sys_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(pll_sys_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // resets
  wire pix_rst, obj_rst, sys_rst, eth_rx_rst;
  wire [4:0] pix_rst_link;
  wire eth_rx_clk;
  wire [3:0] cam_rst_req;
  wire [7:0] domain_reset;

  reset_supervisor u_supervisor (
    .reset_n(reset_n),
    .pll_pix_locked(pll_pix_locked),
    .pll_sys_locked(pll_sys_locked),
    .pix_clk(pix_clk),
    .obj_clk(obj_clk),
    .sys_clk(sys_clk),
    .eth_rx_clk(eth_rx_clk),
    .domain_reset(domain_reset),
    .pix_rst(pix_rst),
    .pix_rst_link(pix_rst_link),
    .obj_rst(obj_rst),
    .sys_rst(sys_rst),
    .eth_rx_rst(eth_rx_rst),
    .cam_rst_req(cam_rst_req)
  );

  // One reset flop per unit keeps each unit's reset net inside its own region,
  // and the units behind a copy leave reset one cycle after the supervisor.
  // The camera links and the encoder stay in step with the supervisor's
  // pix_rst, because the phase between a link's pix_clk side and its camera
  // clock reset decides which lines a relock loses; each takes its own copy
  // of the synchronizer's last stage (pix_rst_link), which changes on the
  // same edge as pix_rst. One net for all five spanned the device from edge
  // to edge with about a thousand loads.
  // pix: link slices 0-3, shading 4-7, segment 8-11, encoder slice 12, fanout 13,
  // ethernet 14, capture 15
  // obj: labeler 0-3, matcher 4-7, fanout 8, ethernet 9
  // sys: ethernet 0, capture 1, flash 2, status 3
  wire [15:0] pix_rst_unit;
  wire [9:0]  obj_rst_unit;
  wire [3:0]  sys_rst_unit;

  reset_copy #(.COPIES(16)) u_pix_rst_copy (.clk(pix_clk), .rst_in(pix_rst), .rst_out(pix_rst_unit));
  reset_copy #(.COPIES(10)) u_obj_rst_copy (.clk(obj_clk), .rst_in(obj_rst), .rst_out(obj_rst_unit));
  reset_copy #(.COPIES(4))  u_sys_rst_copy (.clk(sys_clk), .rst_in(sys_rst), .rst_out(sys_rst_unit));


  // register bus, pix_clk side
  localparam int PIX_PORTS = 13;
  localparam int OBJ_PORTS = 8;

  wire        pix_reg_req, pix_reg_write, pix_reg_ack, pix_reg_error;
  wire [23:0] pix_reg_addr;
  wire [31:0] pix_reg_wdata, pix_reg_rdata;
  wire        obj_reg_req, obj_reg_write, obj_reg_ack, obj_reg_error;
  wire [23:0] obj_reg_addr;
  wire [31:0] obj_reg_wdata, obj_reg_rdata;

  wire [PIX_PORTS-1:0]    pix_unit_req, pix_unit_ack, pix_unit_error;
  wire [PIX_PORTS*32-1:0] pix_unit_rdata;
  wire                    pix_unit_write;
  wire [11:0]             pix_unit_addr;
  wire [31:0]             pix_unit_wdata;

  wire [OBJ_PORTS-1:0]    obj_unit_req, obj_unit_ack, obj_unit_error;
  wire [OBJ_PORTS*32-1:0] obj_unit_rdata;
  wire                    obj_unit_write;
  wire [11:0]             obj_unit_addr;
  wire [31:0]             obj_unit_wdata;

  // port order: link 0-3, shading 4-7, segment 8-11, encoder 12
  reg_fanout #(
    .PORTS(PIX_PORTS),
    .TIMEOUT(18),
    .MERGE_STAGE(1'b1),
    .PORT_MAP({16'h5000,
               16'h2303, 16'h2203, 16'h2103, 16'h2003,
               16'h2302, 16'h2202, 16'h2102, 16'h2002,
               16'h1300, 16'h1200, 16'h1100, 16'h1000})
  ) u_pix_fanout (
    .clk(pix_clk), .rst(pix_rst_unit[13]),
    .req(pix_reg_req), .write(pix_reg_write), .addr(pix_reg_addr), .wdata(pix_reg_wdata),
    .ack(pix_reg_ack), .rdata(pix_reg_rdata), .error(pix_reg_error),
    .reg_req(pix_unit_req), .reg_write(pix_unit_write), .reg_addr(pix_unit_addr),
    .reg_wdata(pix_unit_wdata), .reg_ack(pix_unit_ack), .reg_rdata(pix_unit_rdata),
    .reg_error(pix_unit_error)
  );

  // port order: labeler 0-3, matcher 4-7
  reg_fanout #(
    .PORTS(OBJ_PORTS),
    .PORT_MAP({16'h4300, 16'h4200, 16'h4100, 16'h4000,
               16'h3300, 16'h3200, 16'h3100, 16'h3000})
  ) u_obj_fanout (
    .clk(obj_clk), .rst(obj_rst_unit[8]),
    .req(obj_reg_req), .write(obj_reg_write), .addr(obj_reg_addr), .wdata(obj_reg_wdata),
    .ack(obj_reg_ack), .rdata(obj_reg_rdata), .error(obj_reg_error),
    .reg_req(obj_unit_req), .reg_write(obj_unit_write), .reg_addr(obj_unit_addr),
    .reg_wdata(obj_unit_wdata), .reg_ack(obj_unit_ack), .reg_rdata(obj_unit_rdata),
    .reg_error(obj_unit_error)
  );

  // one register stage between the fanouts and every unit, and on pix_clk,
  // whose thirteen units spread over the device, a second for the answers
  wire [PIX_PORTS-1:0]       pix_local_req, pix_local_write, pix_local_ack, pix_local_error;
  wire [PIX_PORTS-1:0][11:0] pix_local_addr;
  wire [PIX_PORTS-1:0][31:0] pix_local_wdata, pix_local_rdata;

  for (genvar k = 0; k < PIX_PORTS; k++) begin : gen_pix_slice
    reg_slice #(.REGISTERED_ANSWER(1'b1)) u_slice (
      .clk(pix_clk), .rst(pix_rst_unit[k]),
      .up_req(pix_unit_req[k]), .up_write(pix_unit_write), .up_addr(pix_unit_addr),
      .up_wdata(pix_unit_wdata), .up_ack(pix_unit_ack[k]), .up_rdata(pix_unit_rdata[k*32 +: 32]),
      .up_error(pix_unit_error[k]),
      .down_req(pix_local_req[k]), .down_write(pix_local_write[k]), .down_addr(pix_local_addr[k]),
      .down_wdata(pix_local_wdata[k]), .down_ack(pix_local_ack[k]), .down_rdata(pix_local_rdata[k]),
      .down_error(pix_local_error[k])
    );
  end

  wire [OBJ_PORTS-1:0]       obj_local_req, obj_local_write, obj_local_ack, obj_local_error;
  wire [OBJ_PORTS-1:0][11:0] obj_local_addr;
  wire [OBJ_PORTS-1:0][31:0] obj_local_wdata, obj_local_rdata;

  for (genvar k = 0; k < OBJ_PORTS; k++) begin : gen_obj_slice
    reg_slice u_slice (
      .clk(obj_clk), .rst(obj_rst_unit[k]),
      .up_req(obj_unit_req[k]), .up_write(obj_unit_write), .up_addr(obj_unit_addr),
      .up_wdata(obj_unit_wdata), .up_ack(obj_unit_ack[k]), .up_rdata(obj_unit_rdata[k*32 +: 32]),
      .up_error(obj_unit_error[k]),
      .down_req(obj_local_req[k]), .down_write(obj_local_write[k]), .down_addr(obj_local_addr[k]),
      .down_wdata(obj_local_wdata[k]), .down_ack(obj_local_ack[k]), .down_rdata(obj_local_rdata[k]),
      .down_error(obj_local_error[k])
    );
  end

  // encoders and line triggers
  wire [1:0][15:0] trig_count;

  encoder_trigger u_encoder (
    .pix_clk(pix_clk), .pix_rst(pix_rst_link[4]),
    .enc_a(enc_a), .enc_b(enc_b), .enc_z(enc_z),
    .trigger(trigger),
    .trig_count(trig_count),
    .reg_req(pix_local_req[12]), .reg_write(pix_local_write[12]), .reg_addr(pix_local_addr[12]),
      .reg_wdata(pix_local_wdata[12]), .reg_ack(pix_local_ack[12]), .reg_rdata(pix_local_rdata[12]),
      .reg_error(pix_local_error[12])
  );

  // camera pipelines
  wire [3:0]  cam_locked, cam_lost;
  wire [3:0]  capture_valid, capture_first, capture_last;
  wire [3:0][47:0] capture_data;
  wire [3:0][15:0] capture_y;
  wire [3:0]  res_valid, res_last, res_ready;
  wire [3:0][31:0] res_data;
  wire [3:0][15:0] repeat_length;

  // hue fill engine of the four cameras
  // Its reset copy changes on the same edge as those of the shading units,
  // because a fill that restarted before the stream would write entries of
  // the stream's first cycles, whose index does not match their hue.
  wire        fill_rst;
  wire [13:0] fill_index;
  wire [10:0] fill_hue;
  wire [9:0]  fill_chroma;

  reset_copy #(.COPIES(1)) u_fill_rst_copy (.clk(pix_clk), .rst_in(pix_rst), .rst_out(fill_rst));

  spot_fill u_spot_fill (
    .pix_clk(pix_clk), .pix_rst(fill_rst),
    .fill_index(fill_index), .fill_hue(fill_hue), .fill_chroma(fill_chroma)
  );

  genvar i;
  for (i = 0; i < 4; i++) begin : gen_camera
    wire        px_valid, px_first, px_last, line_gap, line_long_gap;
    wire [47:0] px_data;
    wire [15:0] line_y;

    camera_link #(.CAMERA(i)) u_link (
      .clk_pin(cam_clk_p[i]), .data_pin(cam_data_p[8*i +: 8]),
      .cam_rst_req(cam_rst_req[i]),
      .pix_clk(pix_clk), .pix_rst(pix_rst_link[i]),
      .trig_count(trig_count[i / 2]),
      .px_valid(px_valid), .px_data(px_data), .px_first(px_first), .px_last(px_last),
      .line_y(line_y), .line_gap(line_gap), .line_long_gap(line_long_gap),
      .locked(cam_locked[i]), .loss(), .lost(cam_lost[i]),
      .reg_req(pix_local_req[i]), .reg_write(pix_local_write[i]), .reg_addr(pix_local_addr[i]),
      .reg_wdata(pix_local_wdata[i]), .reg_ack(pix_local_ack[i]), .reg_rdata(pix_local_rdata[i]),
      .reg_error(pix_local_error[i])
    );

    assign capture_valid[i] = px_valid;
    assign capture_data[i]  = px_data;
    assign capture_first[i] = px_first;
    assign capture_last[i]  = px_last;
    assign capture_y[i]     = line_y;

    wire        ink_valid, ink_first, ink_last, ink_gap, ink_long_gap, ink_change;
    wire [79:0] ink_data;
    wire [15:0] ink_y;

    shading_sep u_shading (
      .pix_clk(pix_clk), .pix_rst(pix_rst_unit[4+i]),
      .px_valid(px_valid), .px_data(px_data), .px_first(px_first), .px_last(px_last),
      .line_y(line_y), .line_gap(line_gap), .line_long_gap(line_long_gap),
      .fill_index(fill_index), .fill_hue(fill_hue), .fill_chroma(fill_chroma),
      .ink_valid(ink_valid), .ink_data(ink_data), .ink_first(ink_first), .ink_last(ink_last),
      .ink_y(ink_y), .ink_gap(ink_gap), .ink_long_gap(ink_long_gap), .ink_change(ink_change),
      .reg_req(pix_local_req[4+i]), .reg_write(pix_local_write[4+i]), .reg_addr(pix_local_addr[4+i]),
      .reg_wdata(pix_local_wdata[4+i]), .reg_ack(pix_local_ack[4+i]), .reg_rdata(pix_local_rdata[4+i]),
      .reg_error(pix_local_error[4+i])
    );

    wire        rec_valid;
    wire [71:0] rec_data;
    wire [9:0]  fifo_free;

    segment u_segment (
      .pix_clk(pix_clk), .pix_rst(pix_rst_unit[8+i]),
      .ink_valid(ink_valid), .ink_data(ink_data), .ink_first(ink_first), .ink_last(ink_last),
      .ink_y(ink_y), .ink_gap(ink_gap), .ink_long_gap(ink_long_gap), .ink_change(ink_change),
      .rec_valid(rec_valid), .rec_data(rec_data), .fifo_free(fifo_free),
      .reg_req(pix_local_req[8+i]), .reg_write(pix_local_write[8+i]), .reg_addr(pix_local_addr[8+i]),
      .reg_wdata(pix_local_wdata[8+i]), .reg_ack(pix_local_ack[8+i]), .reg_rdata(pix_local_rdata[8+i]),
      .reg_error(pix_local_error[8+i])
    );

    wire        fifo_rd_en, fifo_empty;
    wire [71:0] fifo_rd_data;
    wire [9:0]  wr_free;

    async_fifo #(.WIDTH(72), .DEPTH_LOG2(9)) u_run_fifo (
      .wr_clk(pix_clk), .wr_rst(pix_rst_unit[8+i]), .wr_en(rec_valid), .wr_data(rec_data), .wr_free(wr_free),
      .rd_clk(obj_clk), .rd_rst(obj_rst_unit[i]), .rd_en(fifo_rd_en), .rd_data(fifo_rd_data),
      .rd_empty(fifo_empty)
    );
    assign fifo_free = wr_free;

    wire obj_abort_synced, obj_abort;

    // The labeler registers its clear copies from obj_rst || abort one edge
    // ahead, so abort passes one register more after the two-flop synchronizer
    // and the clear is formed from the synchronized level.
    cdc_sync #(.STAGES(2)) u_abort_sync (.clk(obj_clk), .d(cam_lost[i]), .q(obj_abort_synced));
    cdc_sync #(.STAGES(1)) u_abort_hold (.clk(obj_clk), .d(obj_abort_synced), .q(obj_abort));

    wire         obj_valid, obj_ready;
    wire [159:0] obj_data;

    labeler u_labeler (
      .obj_clk(obj_clk), .obj_rst(obj_rst_unit[i]),
      .fifo_rd_en(fifo_rd_en), .fifo_rd_data(fifo_rd_data), .fifo_empty(fifo_empty),
      .abort(obj_abort), .clear_next(obj_rst || obj_abort_synced),
      .obj_valid(obj_valid), .obj_data(obj_data), .obj_ready(obj_ready),
      .reg_req(obj_local_req[i]), .reg_write(obj_local_write[i]), .reg_addr(obj_local_addr[i]),
      .reg_wdata(obj_local_wdata[i]), .reg_ack(obj_local_ack[i]), .reg_rdata(obj_local_rdata[i]),
      .reg_error(obj_local_error[i])
    );

    matcher #(.CAMERA(i)) u_matcher (
      .clk(obj_clk), .rst(obj_rst_unit[4+i]),
      .obj_valid(obj_valid), .obj_data(obj_data), .obj_ready(obj_ready),
      .res_valid(res_valid[i]), .res_data(res_data[i]), .res_last(res_last[i]),
      .res_ready(res_ready[i]), .repeat_length(repeat_length[i]),
      .reg_req(obj_local_req[4+i]), .reg_write(obj_local_write[4+i]), .reg_addr(obj_local_addr[4+i]),
      .reg_wdata(obj_local_wdata[4+i]), .reg_ack(obj_local_ack[4+i]), .reg_rdata(obj_local_rdata[4+i]),
      .reg_error(obj_local_error[4+i])
    );
  end

  // ethernet, register bus and results
  wire mdio_o, mdio_oe, mdio_i;
  wire        block7_reg_req, block7_reg_write, block7_reg_ack, block7_reg_error;
  wire [15:0] block7_reg_addr;
  wire [31:0] block7_reg_wdata, block7_reg_rdata;

  wire        block6_req, block6_write, block6_ack, block6_error;
  wire [15:0] block6_addr;
  wire [31:0] block6_wdata, block6_rdata;

  wire        chunk_request_valid, chunk_request_ready;
  wire [1:0]  chunk_request_camera;
  wire [2:0]  chunk_request_slot;
  wire [15:0] chunk_request_window, chunk_request_first;
  wire [4:0]  chunk_request_count;
  wire        chunk_pending, chunk_done;
  wire [1:0]  chunk_camera;
  wire [2:0]  chunk_slot;
  wire [15:0] chunk_window, chunk_number;
  wire [7:0]  chunk_status, chunk_flags, chunk_word_addr;
  wire [10:0] chunk_length;
  wire [31:0] chunk_word;

  // more copies of the unit's sys_clk reset, one for each of its blocks
  wire [6:0] eth_rst_more;

  reset_copy #(.COPIES(7)) u_eth_rst_copy (.clk(sys_clk), .rst_in(sys_rst), .rst_out(eth_rst_more));

  eth_subsystem u_eth (
    .sys_clk(sys_clk), .sys_rst({eth_rst_more, sys_rst_unit[0]}),
    .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_rxc(rgmii_rxc), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
    .eth_rx_clk(eth_rx_clk), .eth_rx_rst(eth_rx_rst),
    .mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(mdio_i), .phy_reset_n(phy_reset_n),
    .pix_clk(pix_clk), .pix_rst(pix_rst_unit[14]),
    .pix_reg_req(pix_reg_req), .pix_reg_write(pix_reg_write), .pix_reg_addr(pix_reg_addr),
    .pix_reg_wdata(pix_reg_wdata), .pix_reg_ack(pix_reg_ack), .pix_reg_rdata(pix_reg_rdata),
    .pix_reg_error(pix_reg_error),
    .obj_clk(obj_clk), .obj_rst(obj_rst_unit[9]),
    .obj_reg_req(obj_reg_req), .obj_reg_write(obj_reg_write), .obj_reg_addr(obj_reg_addr),
    .obj_reg_wdata(obj_reg_wdata), .obj_reg_ack(obj_reg_ack), .obj_reg_rdata(obj_reg_rdata),
    .obj_reg_error(obj_reg_error),
    .domain_reset(domain_reset),
    .block7_reg_req(block7_reg_req), .block7_reg_write(block7_reg_write),
    .block7_reg_addr(block7_reg_addr), .block7_reg_wdata(block7_reg_wdata),
    .block7_reg_ack(block7_reg_ack), .block7_reg_rdata(block7_reg_rdata),
    .block7_reg_error(block7_reg_error),
    .res_valid(res_valid), .res_data(res_data), .res_last(res_last), .res_ready(res_ready),
    .cam_locked(cam_locked), .cam_lost(cam_lost),
    .trig_count_web0(trig_count[0]), .trig_count_web1(trig_count[1]),
    .repeat_length(repeat_length),
    .pll_locked(pll_pix_locked && pll_sys_locked),
    .block6_reg_req(block6_req), .block6_reg_write(block6_write), .block6_reg_addr(block6_addr),
    .block6_reg_wdata(block6_wdata), .block6_reg_ack(block6_ack), .block6_reg_rdata(block6_rdata),
    .block6_reg_error(block6_error),
    .chunk_request_valid(chunk_request_valid), .chunk_request_ready(chunk_request_ready),
    .chunk_request_camera(chunk_request_camera), .chunk_request_slot(chunk_request_slot),
    .chunk_request_window(chunk_request_window), .chunk_request_first(chunk_request_first),
    .chunk_request_count(chunk_request_count),
    .chunk_pending(chunk_pending), .chunk_camera(chunk_camera), .chunk_slot(chunk_slot),
    .chunk_window(chunk_window), .chunk_number(chunk_number), .chunk_status(chunk_status),
    .chunk_flags(chunk_flags), .chunk_length(chunk_length), .chunk_word_addr(chunk_word_addr),
    .chunk_word(chunk_word), .chunk_done(chunk_done)
  );

  assign mdio   = mdio_oe ? mdio_o : 1'bz;
  assign mdio_i = mdio;

  // the sdram clock is sys_clk inverted, 4.0 ns plus the DELAYG's insertion
  // delay, which centres the read window of the interface budget.
  // A PLL phase output would take a global of its own, and nextpnr hands
  // out the globals that can reach the fabric to such outputs first.
  wire sdram_clk_early;

  ODDRX1F u_sdram_clk (.D0(1'b0), .D1(1'b1), .SCLK(sys_clk), .RST(1'b0), .Q(sdram_clk_early));
  DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) u_sdram_clk_delay (.A(sdram_clk_early), .Z(sdram_clk));

  wire [7:0] capture_rst_more;

  reset_copy #(.COPIES(8)) u_capture_rst_copy (.clk(sys_clk), .rst_in(sys_rst), .rst_out(capture_rst_more));

  capture_top u_capture (
    .pix_clk(pix_clk), .pix_rst(pix_rst_unit[15]),
    .px_valid(capture_valid), .px_data(capture_data), .px_first(capture_first),
    .px_last(capture_last), .line_y(capture_y),
    .sys_clk(sys_clk), .sys_rst({capture_rst_more, sys_rst_unit[1]}),
    .reg_req(block6_req), .reg_write(block6_write), .reg_addr(block6_addr),
    .reg_wdata(block6_wdata), .reg_ack(block6_ack), .reg_rdata(block6_rdata),
    .reg_error(block6_error),
    .chunk_request_valid(chunk_request_valid), .chunk_request_ready(chunk_request_ready),
    .chunk_request_camera(chunk_request_camera), .chunk_request_slot(chunk_request_slot),
    .chunk_request_window(chunk_request_window), .chunk_request_first(chunk_request_first),
    .chunk_request_count(chunk_request_count),
    .chunk_pending(chunk_pending), .chunk_camera(chunk_camera), .chunk_slot(chunk_slot),
    .chunk_window(chunk_window), .chunk_number(chunk_number), .chunk_status(chunk_status),
    .chunk_flags(chunk_flags), .chunk_length(chunk_length), .chunk_word_addr(chunk_word_addr),
    .chunk_word(chunk_word), .chunk_done(chunk_done),
    .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba),
    .sdram_a(sdram_a), .sdram_dq(sdram_dq), .sdram_dqm(sdram_dqm)
  );

  // configuration flash, block 7
  wire spi_clk, spi_mosi, spi_miso;
  wire programn_engine;

  flash_ctrl #(.BUILD_ID(BUILD_ID)) u_flash (
    .clk(sys_clk), .rst(sys_rst_unit[2]),
    .reg_req(block7_reg_req), .reg_write(block7_reg_write), .reg_addr(block7_reg_addr),
    .reg_wdata(block7_reg_wdata), .reg_ack(block7_reg_ack), .reg_rdata(block7_reg_rdata),
    .reg_error(block7_reg_error),
    .spi_clk(spi_clk), .spi_cs_n(flash_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .programn(programn_engine)
  );

  // The flash engine sits near USRMCLK and programn is a pin at the far side
  // of the device, so two kept flops carry it across. They set on reset like
  // the engine's own flop, which also gives them a high level at wake-up.
  logic [1:0] programn_pipe;

  (* keep *) always_ff @(posedge sys_clk) begin
    if (sys_rst_unit[2]) programn_pipe <= 2'b11;
    else                 programn_pipe <= {programn_pipe[0], programn_engine};
  end

  assign programn = programn_pipe[1];

  USRMCLK u_usrmclk (.USRMCLKI(spi_clk), .USRMCLKTS(1'b0));

  // io2 and io3 high keep write protect and hold inactive
  // MISO is left without a driver, which makes its pad an input. A constant
  // z driver instead was taken as an output of x by synthesis.
  assign flash_io[0]   = spi_mosi;
  assign flash_io[3:2] = 2'b11;
  assign spi_miso      = flash_io[1];

  // status
  logic [26:0] heartbeat;

  always_ff @(posedge sys_clk) begin
    if (sys_rst_unit[3]) heartbeat <= '0;
    else         heartbeat <= heartbeat + 1'b1;
  end

  assign led = {heartbeat[26], |cam_lost, &cam_locked, pll_pix_locked && pll_sys_locked};

endmodule
