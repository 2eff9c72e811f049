module eth_rx_parse (
  input  logic        clk,
  input  logic        rst,
  input  logic        frame_rst,

  input  logic [47:0] device_mac,
  input  logic [31:0] device_ip,

  // receive fifo
  output logic        rx_rd_en,
  input  logic [8:0]  rx_rd_data,
  input  logic        rx_empty,

  // counters
  output logic        frame_good,
  output logic        frame_bad,

  // arp request for the device address
  output logic        arp_valid,
  output logic [47:0] arp_mac,
  output logic [31:0] arp_ip,

  // register bus datagram, held until taken
  output logic        request_valid,
  input  logic        request_taken,
  output logic [47:0] request_mac,
  output logic [31:0] request_ip,
  output logic [15:0] request_port,
  output logic [15:0] request_length,
  output logic [95:0] request_header,
  input  logic [7:0]  operation_addr,
  output logic [31:0] operation_data,

  // capture chunk request, offered for one cycle and dropped if not taken
  output logic        chunk_request_valid,
  output logic [1:0]  chunk_request_camera,
  output logic [2:0]  chunk_request_slot,
  output logic [15:0] chunk_request_window,
  output logic [15:0] chunk_request_first,
  output logic [4:0]  chunk_request_count
);

  localparam int OPERATIONS_AT = 54;

  // The block RAM's read data go through one plain register (fifo_q) that
  // placement can put next to the RAM, then into a queue of four bytes, then
  // into the stage register that the decoding reads: the block RAM has a long
  // clock-to-output time, and the receive FIFO's RAM cannot have a site next
  // to the parser (every nearer block RAM row is full), so its read data
  // crossed 35 tiles into the stage register in one cycle and missed
  // sys_clk. A read accepted in cycle t is in rx_rd_data in t+1, in fifo_q in
  // t+2 and in the queue from t+3. Four credits, one per byte read and not
  // yet taken into the stage, keep the queue from overflowing and let a byte
  // be read every cycle. The parser holds the byte after a request until the
  // engine has taken the request. The read enable comes from a register and
  // one LUT, because the fifo gates it with its own empty flag.
  localparam int QUEUE_DEPTH = 4;

  logic       arrived_1;
  logic       arrived_2;
  logic [8:0] fifo_q;
  logic [8:0] queue [QUEUE_DEPTH];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic [2:0] credits;
  logic       accepted;
  logic       stage_valid;
  logic       take;
  logic       consume;
  logic       marker;
  logic [7:0] data;
  logic [2:0] status;

  assign consume  = stage_valid && !request_valid;
  assign take     = queue_count != 0 && (!stage_valid || consume);
  assign rx_rd_en = credits != 0;
  assign accepted = rx_rd_en && !rx_empty;
  assign status   = data[2:0];

  always_ff @(posedge clk)
    fifo_q <= rx_rd_data;

  always_ff @(posedge clk) begin
    arrived_1 <= accepted;
    arrived_2 <= arrived_1;

    if (arrived_2)
      queue[queue_tail] <= fifo_q;

    if (arrived_2)
      queue_tail <= queue_tail + 1'b1;
    if (take)
      queue_head <= queue_head + 1'b1;
    queue_count <= queue_count + 3'(arrived_2) - 3'(take);
    credits     <= credits - 3'(accepted) + 3'(take);

    if (take) begin
      stage_valid <= 1'b1;
      marker      <= queue[queue_head][8];
    end else if (consume) begin
      stage_valid <= 1'b0;
    end

    if (rst || frame_rst) begin
      arrived_1   <= 1'b0;
      arrived_2   <= 1'b0;
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      credits     <= 3'(QUEUE_DEPTH);
      stage_valid <= 1'b0;
    end
  end

  // the credits count the bytes read and not yet taken into the stage, so
  // the queue never holds more than its depth
  always_ff @(posedge clk)
    if (!rst && !frame_rst)
      assert (32'(queue_count) + 32'(arrived_1) + 32'(arrived_2) + 32'(credits) == QUEUE_DEPTH)
        else $error("eth_rx_parse: %0d queued, %0d arriving, %0d credits", queue_count,
                    32'(arrived_1) + 32'(arrived_2), credits);

  // field capture by byte position
  logic [10:0] pos;
  logic        runt;
  logic        arp_long;
  logic [39:0] history;
  logic [39:0] recent;

  assign recent = {history[31:0], data};

  // own copy of the stage byte for the field compares, so that the stage
  // register's other loads do not pull it away from them
  logic [7:0]  field_data;
  logic [47:0] field_recent;

  (* keep *) always_ff @(posedge clk)
    if (take)
      data <= queue[queue_head][7:0];

  (* keep *) always_ff @(posedge clk)
    if (take)
      field_data <= queue[queue_head][7:0];

  assign field_recent = {history[39:0], field_data};

`ifndef SYNTHESIS
  // armed by the first reset, after which the stage fills only by a take
  logic field_armed;

  initial field_armed = 1'b0;

  always_ff @(posedge clk) begin
    field_armed <= field_armed || rst;
    if (field_armed && stage_valid)
      assert (field_data == data)
        else $error("eth_rx_parse: field copy of the stage byte out of step");
  end
`endif

  logic        mac_own;
  logic        mac_broadcast;
  logic [15:0] ethertype;
  logic        ip_header_ok;
  logic [15:0] ip_length;
  logic [19:0] ip_sum;
  logic        ip_sum_ok;
  logic        ip_udp;
  logic        ip_to_device;
  logic        port_ok;
  logic        arp_fixed_ok;
  logic        arp_opcode_ok;
  logic        arp_to_device;
  logic [15:0] udp_length;
  logic        lengths_ok;
  logic [15:0] datagram_end;
  logic        chunk_type;
  logic        chunk_fields_ok;
  logic [1:0]  operation_phase;
  logic [8:0]  operation_word;

  logic [31:0] operation_ram [256];
  logic        operation_write;
  logic [7:0]  operation_write_addr;
  logic [31:0] operation_write_data;

  // a field is taken whenever pos points at its last byte. Takes while no
  // new byte is in the stage are overwritten when the byte arrives, so the
  // wide field registers need no enable from the fifo handshake.
  always_ff @(posedge clk)
    case (pos)
      11'd5: begin
        mac_own       <= field_recent == device_mac;
        mac_broadcast <= field_recent == 48'hFFFF_FFFF_FFFF;
      end
      11'd11: request_mac <= field_recent;
      11'd13: ethertype <= field_recent[15:0];
      11'd14: ip_header_ok <= field_data == 8'h45;
      11'd17: begin
        ip_length    <= field_recent[15:0];
        arp_fixed_ok <= field_recent[31:0] == 32'h0001_0800;
      end
      11'd21: arp_opcode_ok <= field_recent[31:0] == 32'h0604_0001;
      11'd23: ip_udp <= field_data == 8'd17;
      11'd27: arp_mac <= field_recent;
      11'd29: request_ip <= field_recent[31:0];
      11'd31: arp_ip <= field_recent[31:0];
      11'd33: ip_to_device <= field_recent[31:0] == device_ip;
      11'd34: ip_sum_ok <= ip_sum[15:0] + 16'(ip_sum[19:16]) == 16'hFFFF;
      11'd35: request_port <= field_recent[15:0];
      11'd37: port_ok <= field_recent[15:0] == 16'h5244;
      11'd39: udp_length <= field_recent[15:0];
      11'd40: begin
        lengths_ok   <= ip_length >= 16'd28 && udp_length == ip_length - 16'd20;
        datagram_end <= ip_length + 16'd14;
      end
      11'd41: arp_to_device <= field_recent[31:0] == device_ip;
      11'd45: request_header[95:64] <= field_recent[31:0];
      11'd49: request_header[63:32] <= field_recent[31:0];
      11'd53: request_header[31:0] <= field_recent[31:0];
      // checked here, away from the end of the frame
      11'd54: begin
        chunk_type      <= request_header[71:64] == 8'h03;
        chunk_fields_ok <= udp_length == 16'd20 && request_header[95:72] == 24'h524D01
                        && request_header[63:58] == '0 && request_header[55:51] == '0
                        && request_header[15:0] != '0 && request_header[15:0] <= 16'd16;
      end
      default: ;
    endcase

  always_ff @(posedge clk) begin
    operation_write <= 1'b0;

    if (consume && !marker) begin
      history <= recent;
      if (pos != 11'h7FF)
        pos <= pos + 11'd1;

      // frame end length tests, taken from the position that pos steps to
      runt     <= pos < 11'd59;
      arp_long <= pos >= 11'd41;

      // ip header sum, one 16-bit word per odd byte
      if (pos >= 11'd15 && pos <= 11'd33 && pos[0])
        ip_sum <= ip_sum + 20'(recent[15:0]);

      if (pos >= 11'(OPERATIONS_AT) && !operation_word[8]) begin
        operation_phase <= operation_phase + 2'd1;
        if (operation_phase == 2'd3) begin
          operation_write      <= 1'b1;
          operation_write_addr <= operation_word[7:0];
          operation_write_data <= recent[31:0];
          operation_word       <= operation_word + 9'd1;
        end
      end
    end

    if (rst || frame_rst || (consume && marker)) begin
      pos             <= '0;
      runt            <= 1'b1;
      arp_long        <= 1'b0;
      operation_phase <= '0;
      operation_word  <= '0;
      ip_sum          <= '0;
    end
  end

  always_ff @(posedge clk)
    if (operation_write)
      operation_ram[operation_write_addr] <= operation_write_data;

  // a second register keeps the block RAM output time off the engine's paths
  logic [31:0] operation_read;

  always_ff @(posedge clk) begin
    operation_read <= operation_ram[operation_addr];
    operation_data <= operation_read;
  end

  // frame end
  logic address_ok;
  logic is_request;
  logic is_datagram;
  logic is_chunk_request;
  logic is_arp;

  assign address_ok = mac_own || mac_broadcast;
  // the ip length bounds the datagram, and the udp length must agree with it
  assign is_datagram = address_ok && ethertype == 16'h0800 && ip_header_ok && ip_sum_ok
                    && ip_udp && ip_to_device && port_ok && lengths_ok
                    && 16'(pos) >= datagram_end;

  // a chunk request goes to capture and never waits for the engine
  assign is_request       = is_datagram && !chunk_type;
  assign is_chunk_request = is_datagram && chunk_type && chunk_fields_ok;

  assign chunk_request_camera = request_header[57:56];
  assign chunk_request_slot   = request_header[50:48];
  assign chunk_request_window = request_header[47:32];
  assign chunk_request_first  = request_header[31:16];
  assign chunk_request_count  = request_header[4:0];
  assign is_arp     = address_ok && ethertype == 16'h0806 && arp_fixed_ok
                   && arp_opcode_ok && arp_to_device && arp_long;

  always_ff @(posedge clk) begin
    frame_good <= 1'b0;
    frame_bad  <= 1'b0;
    arp_valid  <= 1'b0;
    chunk_request_valid <= 1'b0;

    if (rst) begin
      request_valid <= 1'b0;
    end else begin
      if (request_taken)
        request_valid <= 1'b0;

      if (consume && marker) begin
        frame_good <= status == 3'b001 && !runt;
        frame_bad  <= !status[2] && (status[1:0] != 2'b01 || runt);
        if (status == 3'b001 && !runt) begin
          arp_valid      <= is_arp;
          request_valid  <= is_request;
          chunk_request_valid <= is_chunk_request;
          request_length <= udp_length - 16'd8;
        end
      end
    end
  end

endmodule
