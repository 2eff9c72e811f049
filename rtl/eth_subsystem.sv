module eth_subsystem (
  // equal copies of the sys_clk reset: register file counters and access
  // (0), device address (1), result address (2), receive fifo (3), parser
  // (4), register engine (5), register bridges (6), everything else (7)
  input  logic             sys_clk,
  input  logic [7:0]       sys_rst,

  output logic             rgmii_txc,
  output logic [3:0]       rgmii_txd,
  output logic             rgmii_tx_ctl,
  input  logic             rgmii_rxc,
  input  logic [3:0]       rgmii_rxd,
  input  logic             rgmii_rx_ctl,
  output logic             mdc,
  output logic             mdio_o,
  output logic             mdio_oe,
  input  logic             mdio_i,
  output logic             phy_reset_n,

  output logic             eth_rx_clk,
  input  logic             eth_rx_rst,

  input  logic             pix_clk,
  input  logic             pix_rst,
  output logic             pix_reg_req,
  output logic             pix_reg_write,
  output logic [23:0]      pix_reg_addr,
  output logic [31:0]      pix_reg_wdata,
  input  logic             pix_reg_ack,
  input  logic [31:0]      pix_reg_rdata,
  input  logic             pix_reg_error,

  input  logic             obj_clk,
  input  logic             obj_rst,
  output logic             obj_reg_req,
  output logic             obj_reg_write,
  output logic [23:0]      obj_reg_addr,
  output logic [31:0]      obj_reg_wdata,
  input  logic             obj_reg_ack,
  input  logic [31:0]      obj_reg_rdata,
  input  logic             obj_reg_error,

  output logic [7:0]       domain_reset,

  // block 6 and block 7 register ports, address {camera, unit address}
  output logic             block6_reg_req,
  output logic             block6_reg_write,
  output logic [15:0]      block6_reg_addr,
  output logic [31:0]      block6_reg_wdata,
  input  logic             block6_reg_ack,
  input  logic [31:0]      block6_reg_rdata,
  input  logic             block6_reg_error,
  output logic             block7_reg_req,
  output logic             block7_reg_write,
  output logic [15:0]      block7_reg_addr,
  output logic [31:0]      block7_reg_wdata,
  input  logic             block7_reg_ack,
  input  logic [31:0]      block7_reg_rdata,
  input  logic             block7_reg_error,

  // capture readout
  output logic             chunk_request_valid,
  input  logic             chunk_request_ready,
  output logic [1:0]       chunk_request_camera,
  output logic [2:0]       chunk_request_slot,
  output logic [15:0]      chunk_request_window,
  output logic [15:0]      chunk_request_first,
  output logic [4:0]       chunk_request_count,
  input  logic             chunk_pending,
  input  logic [1:0]       chunk_camera,
  input  logic [2:0]       chunk_slot,
  input  logic [15:0]      chunk_window,
  input  logic [15:0]      chunk_number,
  input  logic [7:0]       chunk_status,
  input  logic [7:0]       chunk_flags,
  input  logic [10:0]      chunk_length,
  output logic [7:0]       chunk_word_addr,
  input  logic [31:0]      chunk_word,
  output logic             chunk_done,

  input  logic [3:0]       res_valid,
  input  logic [3:0][31:0] res_data,
  input  logic [3:0]       res_last,
  output logic [3:0]       res_ready,

  input  logic [3:0]       cam_locked,
  input  logic [3:0]       cam_lost,
  input  logic [15:0]      trig_count_web0,
  input  logic [15:0]      trig_count_web1,
  input  logic [3:0][15:0] repeat_length,
  input  logic             pll_locked
);

  logic rst;

  assign rst = sys_rst[7];

  // status levels into sys_clk
  logic [7:0] camera_status_pix;
  logic [7:0] camera_status;
  logic       pll_locked_sys;
  logic       obj_rst_sys;
  logic       rx_rst_sys;

  always_ff @(posedge pix_clk)
    camera_status_pix <= {cam_lost, cam_locked};

  cdc_sync #(.WIDTH(8)) u_status_sync (.clk(sys_clk), .d(camera_status_pix), .q(camera_status));
  cdc_sync #(.WIDTH(1)) u_pll_sync (.clk(sys_clk), .d(pll_locked), .q(pll_locked_sys));
  cdc_sync #(.WIDTH(1)) u_obj_rst_sync (.clk(sys_clk), .d(obj_rst), .q(obj_rst_sys));

  // a receive reset flushes the fifo, so a frame that the parser has begun
  // is abandoned with it.
  cdc_sync #(.WIDTH(1)) u_rx_rst_sync (.clk(sys_clk), .d(eth_rx_rst), .q(rx_rst_sys));

  // receive
  logic       rx_rd_en;
  logic [8:0] rx_rd_data;
  logic       rx_empty;

  eth_rgmii_rx u_rx (
    .rgmii_rxc(rgmii_rxc), .rgmii_rxd(rgmii_rxd), .rgmii_rx_ctl(rgmii_rx_ctl),
    .eth_rx_rst(eth_rx_rst), .eth_rx_clk(eth_rx_clk),
    .sys_clk(sys_clk), .sys_rst(sys_rst[3]),
    .rx_rd_en(rx_rd_en), .rx_rd_data(rx_rd_data), .rx_empty(rx_empty));

  logic [47:0] device_mac;
  logic [31:0] device_ip;
  logic [47:0] result_mac;
  logic [31:0] result_ip;
  logic [15:0] result_port;
  logic [3:0]  result_enable;
  logic        frame_good;
  logic        frame_bad;
  logic        frame_sent;
  logic        arp_valid;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic        request_valid;
  logic        request_taken;
  logic [47:0] request_mac;
  logic [31:0] request_ip;
  logic [15:0] request_port;
  logic [15:0] request_length;
  logic [95:0] request_header;
  logic [7:0]  operation_addr;
  logic [31:0] operation_data;
  logic        parsed_chunk_valid;
  logic [1:0]  parsed_chunk_camera;
  logic [2:0]  parsed_chunk_slot;
  logic [15:0] parsed_chunk_window;
  logic [15:0] parsed_chunk_first;
  logic [4:0]  parsed_chunk_count;

  eth_rx_parse u_parse (
    .clk(sys_clk), .rst(sys_rst[4]), .frame_rst(rx_rst_sys),
    .device_mac(device_mac), .device_ip(device_ip),
    .rx_rd_en(rx_rd_en), .rx_rd_data(rx_rd_data), .rx_empty(rx_empty),
    .frame_good(frame_good), .frame_bad(frame_bad),
    .arp_valid(arp_valid), .arp_mac(arp_mac), .arp_ip(arp_ip),
    .request_valid(request_valid), .request_taken(request_taken),
    .request_mac(request_mac), .request_ip(request_ip), .request_port(request_port),
    .request_length(request_length), .request_header(request_header),
    .operation_addr(operation_addr), .operation_data(operation_data),
    .chunk_request_valid(parsed_chunk_valid), .chunk_request_camera(parsed_chunk_camera),
    .chunk_request_slot(parsed_chunk_slot), .chunk_request_window(parsed_chunk_window),
    .chunk_request_first(parsed_chunk_first), .chunk_request_count(parsed_chunk_count));

  // one chunk request waits, with its sender, while capture serves another.
  // A request that finds one waiting is dropped.
  logic [47:0] waiting_mac;
  logic [31:0] waiting_ip;
  logic [15:0] waiting_port;

  always_ff @(posedge sys_clk) begin
    if (parsed_chunk_valid && (!chunk_request_valid || chunk_request_ready)) begin
      chunk_request_camera <= parsed_chunk_camera;
      chunk_request_slot   <= parsed_chunk_slot;
      chunk_request_window <= parsed_chunk_window;
      chunk_request_first  <= parsed_chunk_first;
      chunk_request_count  <= parsed_chunk_count;
      waiting_mac          <= request_mac;
      waiting_ip           <= request_ip;
      waiting_port         <= request_port;
    end

    if (sys_rst[4])
      chunk_request_valid <= 1'b0;
    else if (parsed_chunk_valid)
      chunk_request_valid <= 1'b1;
    else if (chunk_request_ready)
      chunk_request_valid <= 1'b0;
  end

  // chunks go back to whoever asked for the request that capture took
  logic [47:0] chunk_mac;
  logic [31:0] chunk_ip;
  logic [15:0] chunk_port;

  always_ff @(posedge sys_clk)
    if (chunk_request_valid && chunk_request_ready) begin
      chunk_mac  <= waiting_mac;
      chunk_ip   <= waiting_ip;
      chunk_port <= waiting_port;
    end

  // register bus
  logic        bus_req;
  logic        bus_write;
  logic [23:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ready;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        bus_error;
  logic        response_valid;
  logic        response_done;
  logic [47:0] response_mac;
  logic [31:0] response_ip;
  logic [15:0] response_port;
  logic [95:0] response_header;
  logic [7:0]  response_word_addr;
  logic [31:0] response_word;

  regbus_engine u_engine (
    .clk(sys_clk), .rst(sys_rst[5]),
    .request_valid(request_valid), .request_taken(request_taken),
    .request_mac(request_mac), .request_ip(request_ip), .request_port(request_port),
    .request_length(request_length), .request_header(request_header),
    .operation_addr(operation_addr), .operation_data(operation_data),
    .bus_req(bus_req), .bus_write(bus_write), .bus_addr(bus_addr), .bus_wdata(bus_wdata),
    .bus_ready(bus_ready), .bus_ack(bus_ack), .bus_rdata(bus_rdata), .bus_error(bus_error),
    .response_valid(response_valid), .response_done(response_done),
    .response_mac(response_mac), .response_ip(response_ip), .response_port(response_port),
    .response_header(response_header), .response_word_addr(response_word_addr),
    .response_word(response_word));

  // block routing: 0 local, 1 2 5 pix_clk, 3 4 obj_clk, 6 7 sys_clk ports
  logic [3:0]  block;
  logic        to_local;
  logic        to_pix;
  logic        to_obj;
  logic        to_block6;
  logic        to_block7;
  logic        local_ack;
  logic [31:0] local_rdata;
  logic        local_error;
  logic        pix_ready;
  logic        pix_ack;
  logic [31:0] pix_rdata;
  logic        pix_error;
  logic        obj_ready;
  logic        obj_ack;
  logic [31:0] obj_rdata;
  logic        obj_error;
  logic        absent_ack;

  assign block     = bus_addr[23:20];
  assign to_local  = block == 4'd0;
  assign to_pix    = block == 4'd1 || block == 4'd2 || block == 4'd5;
  assign to_obj    = block == 4'd3 || block == 4'd4;
  assign to_block6 = block == 4'd6 && bus_addr[15:12] == 4'd0;
  assign to_block7 = block == 4'd7 && bus_addr[15:12] == 4'd0;
  assign bus_ready = pix_ready && obj_ready;

  assign block6_reg_req   = bus_req && to_block6;
  assign block6_reg_write = bus_write;
  assign block6_reg_addr  = {bus_addr[19:16], bus_addr[11:0]};
  assign block6_reg_wdata = bus_wdata;
  assign block7_reg_req   = bus_req && to_block7;
  assign block7_reg_write = bus_write;
  assign block7_reg_addr  = {bus_addr[19:16], bus_addr[11:0]};
  assign block7_reg_wdata = bus_wdata;

  always_ff @(posedge sys_clk)
    absent_ack <= bus_req && !to_local && !to_pix && !to_obj && !to_block6 && !to_block7;

  always_comb begin
    bus_ack   = local_ack || pix_ack || obj_ack || block6_reg_ack || block7_reg_ack || absent_ack;
    bus_rdata = '0;
    bus_error = 1'b1;
    if (local_ack) begin
      bus_rdata = local_rdata;
      bus_error = local_error;
    end else if (pix_ack) begin
      bus_rdata = pix_rdata;
      bus_error = pix_error;
    end else if (obj_ack) begin
      bus_rdata = obj_rdata;
      bus_error = obj_error;
    end else if (block6_reg_ack) begin
      bus_rdata = block6_reg_rdata;
      bus_error = block6_reg_error;
    end else if (block7_reg_ack) begin
      bus_rdata = block7_reg_rdata;
      bus_error = block7_reg_error;
    end
  end

  eth_regs u_regs (
    .clk(sys_clk), .rst(sys_rst[0]), .device_rst(sys_rst[1]), .result_rst(sys_rst[2]),
    .reg_req(bus_req && to_local), .reg_write(bus_write), .reg_addr(bus_addr),
    .reg_wdata(bus_wdata), .reg_ack(local_ack), .reg_rdata(local_rdata),
    .reg_error(local_error),
    .cam_locked(camera_status[3:0]), .cam_lost(camera_status[7:4]),
    .pll_locked(pll_locked_sys),
    .frame_received(frame_good), .frame_bad(frame_bad), .frame_sent(frame_sent),
    .response_done(response_done),
    .device_mac(device_mac), .device_ip(device_ip),
    .result_mac(result_mac), .result_ip(result_ip), .result_port(result_port),
    .result_enable(result_enable), .domain_reset(domain_reset),
    .mdc(mdc), .mdio_o(mdio_o), .mdio_oe(mdio_oe), .mdio_i(mdio_i), .phy_reset_n(phy_reset_n));

  reg_bridge u_pix_bridge (
    .sys_clk(sys_clk), .sys_rst(sys_rst[6]),
    .sys_req(bus_req && to_pix), .sys_write(bus_write), .sys_addr(bus_addr),
    .sys_wdata(bus_wdata), .sys_ready(pix_ready), .sys_ack(pix_ack),
    .sys_rdata(pix_rdata), .sys_error(pix_error),
    .dst_clk(pix_clk), .dst_rst(pix_rst),
    .dst_req(pix_reg_req), .dst_write(pix_reg_write), .dst_addr(pix_reg_addr),
    .dst_wdata(pix_reg_wdata), .dst_ack(pix_reg_ack), .dst_rdata(pix_reg_rdata),
    .dst_error(pix_reg_error));

  reg_bridge u_obj_bridge (
    .sys_clk(sys_clk), .sys_rst(sys_rst[6]),
    .sys_req(bus_req && to_obj), .sys_write(bus_write), .sys_addr(bus_addr),
    .sys_wdata(bus_wdata), .sys_ready(obj_ready), .sys_ack(obj_ack),
    .sys_rdata(obj_rdata), .sys_error(obj_error),
    .dst_clk(obj_clk), .dst_rst(obj_rst),
    .dst_req(obj_reg_req), .dst_write(obj_reg_write), .dst_addr(obj_reg_addr),
    .dst_wdata(obj_reg_wdata), .dst_ack(obj_reg_ack), .dst_rdata(obj_reg_rdata),
    .dst_error(obj_reg_error));

  // results
  logic [3:0]  result_pending;
  logic        result_grant;
  logic [1:0]  result_camera;
  logic [4:0]  result_word_addr;
  logic [31:0] result_word;

  result_stream u_results (
    .obj_clk(obj_clk), .obj_rst(obj_rst),
    .res_valid(res_valid), .res_data(res_data), .res_last(res_last), .res_ready(res_ready),
    .repeat_length(repeat_length),
    .pix_clk(pix_clk), .trig_count_web0(trig_count_web0), .trig_count_web1(trig_count_web1),
    .sys_clk(sys_clk), .sys_rst(rst), .obj_rst_sys(obj_rst_sys),
    .camera_lost(camera_status[7:4]), .result_enable(result_enable),
    .result_pending(result_pending), .result_grant(result_grant),
    .result_camera(result_camera), .result_word_addr(result_word_addr),
    .result_word(result_word));

  // transmit
  logic [7:0] tx_byte;
  logic       tx_en;

  eth_tx u_tx (
    .clk(sys_clk), .rst(rst),
    .device_mac(device_mac), .device_ip(device_ip),
    .result_mac(result_mac), .result_ip(result_ip), .result_port(result_port),
    .result_pending(result_pending), .result_grant(result_grant),
    .result_camera(result_camera), .result_word_addr(result_word_addr),
    .result_word(result_word),
    .response_valid(response_valid), .response_done(response_done),
    .response_mac(response_mac), .response_ip(response_ip), .response_port(response_port),
    .response_header(response_header), .response_word_addr(response_word_addr),
    .response_word(response_word),
    .arp_valid(arp_valid), .arp_mac(arp_mac), .arp_ip(arp_ip),
    .chunk_pending(chunk_pending), .chunk_done(chunk_done),
    .chunk_mac(chunk_mac), .chunk_ip(chunk_ip), .chunk_port(chunk_port),
    .chunk_header({16'h524D, 8'h01, 8'h83, 6'd0, chunk_camera, 5'd0, chunk_slot,
                   chunk_window, chunk_number, chunk_status, chunk_flags}),
    .chunk_length(chunk_length), .chunk_word_addr(chunk_word_addr), .chunk_word(chunk_word),
    .tx_byte(tx_byte), .tx_en(tx_en), .frame_sent(frame_sent));

  eth_rgmii_tx u_rgmii_tx (
    .sys_clk(sys_clk), .tx_byte(tx_byte), .tx_en(tx_en),
    .rgmii_txc(rgmii_txc), .rgmii_txd(rgmii_txd), .rgmii_tx_ctl(rgmii_tx_ctl));

endmodule
