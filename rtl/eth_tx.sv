module eth_tx (
  input  logic        clk,
  input  logic        rst,

  input  logic [47:0] device_mac,
  input  logic [31:0] device_ip,
  input  logic [47:0] result_mac,
  input  logic [31:0] result_ip,
  input  logic [15:0] result_port,

  // result datagrams
  input  logic [3:0]  result_pending,
  output logic        result_grant,
  output logic [1:0]  result_camera,
  output logic [4:0]  result_word_addr,
  input  logic [31:0] result_word,

  // register bus responses
  input  logic        response_valid,
  output logic        response_done,
  input  logic [47:0] response_mac,
  input  logic [31:0] response_ip,
  input  logic [15:0] response_port,
  input  logic [95:0] response_header,
  output logic [7:0]  response_word_addr,
  input  logic [31:0] response_word,

  // arp requests to answer
  input  logic        arp_valid,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,

  // capture chunks
  input  logic        chunk_pending,
  output logic        chunk_done,
  input  logic [47:0] chunk_mac,
  input  logic [31:0] chunk_ip,
  input  logic [15:0] chunk_port,
  input  logic [95:0] chunk_header,
  input  logic [10:0] chunk_length,
  output logic [7:0]  chunk_word_addr,
  input  logic [31:0] chunk_word,

  output logic [7:0]  tx_byte,
  output logic        tx_en,
  output logic        frame_sent
);

  localparam int MIN_BODY = 60;

  typedef enum logic [3:0] {
    S_IDLE,
    S_LATCH,
    S_SUM_1,
    S_SUM_2,
    S_SUM_3,
    S_LOAD,
    S_PREAMBLE,
    S_HEADER,
    S_PAYLOAD,
    S_PAD,
    S_FCS,
    S_GAP
  } state_t;

  typedef enum logic [1:0] {
    KIND_RESULT,
    KIND_RESPONSE,
    KIND_ARP,
    KIND_CHUNK
  } kind_t;

  state_t state;
  kind_t  kind;

  // arp reply slot, the latest request wins
  logic        arp_pending;
  logic [47:0] arp_reply_mac;
  logic [31:0] arp_reply_ip;

  always_ff @(posedge clk)
    if (rst) begin
      arp_pending <= 1'b0;
    end else if (arp_valid) begin
      arp_pending   <= 1'b1;
      arp_reply_mac <= arp_mac;
      arp_reply_ip  <= arp_ip;
    end else if (state == S_LATCH && kind == KIND_ARP) begin
      arp_pending <= 1'b0;
    end

  kind_t pick_kind;
  logic  pick;

  // choice of the next frame
  always_comb begin
    pick      = 1'b1;
    pick_kind = KIND_CHUNK;
    if (result_pending != '0)
      pick_kind = KIND_RESULT;
    else if (response_valid)
      pick_kind = KIND_RESPONSE;
    else if (arp_pending)
      pick_kind = KIND_ARP;
    else if (!chunk_pending || chunk_done)
      pick = 1'b0;
  end

  // copies of the choice for the descriptor multiplexers
  kind_t address_kind;
  kind_t length_kind;

  (* keep *) always_ff @(posedge clk)
    if (!rst && state == S_IDLE && pick)
      address_kind <= pick_kind;

  (* keep *) always_ff @(posedge clk)
    if (!rst && state == S_IDLE && pick)
      length_kind <= pick_kind;

  // frame descriptor
  logic [47:0] dst_mac;
  logic [31:0] dst_ip;
  logic [15:0] src_port;
  logic [15:0] dst_port;
  logic [10:0] payload_bytes;
  logic [8:0]  payload_words;
  logic [95:0] bus_header;
  logic [15:0] ip_length;
  logic [17:0] sum_a;
  logic [17:0] sum_b;
  logic [18:0] sum_c;
  logic [16:0] sum_d;
  logic [15:0] ip_checksum;

  logic [31:0]  payload_word;

  assign ip_length    = 16'(payload_bytes) + 16'd28;
  assign payload_word = kind == KIND_RESULT ? result_word
                      : kind == KIND_CHUNK ? chunk_word : response_word;
  assign sum_d     = 17'(sum_c[15:0]) + 17'(sum_c[18:16]);

  // byte stream before the fcs stage
  logic [431:0] header;
  logic [5:0]   header_left;
  logic [31:0]  word_shift;
  logic [31:0]  word_next;
  logic [1:0]   byte_phase;
  logic [10:0]  bytes_left;
  logic [6:0]   body_count;
  logic [3:0]   step;
  logic [7:0]   word_addr;

  logic [7:0]   stream_byte;
  logic         stream_en;
  logic         stream_crc;
  logic         stream_fcs;
  logic [1:0]   stream_fcs_index;

  assign result_word_addr   = word_addr[4:0];
  assign response_word_addr = word_addr;
  assign chunk_word_addr    = word_addr;

  always_ff @(posedge clk) begin
    result_grant  <= 1'b0;
    response_done <= 1'b0;
    chunk_done    <= 1'b0;
    frame_sent    <= 1'b0;
    stream_en     <= 1'b0;
    stream_crc    <= 1'b0;
    stream_fcs    <= 1'b0;

    if (body_count != 7'h7F && (state == S_HEADER || state == S_PAYLOAD || state == S_PAD))
      body_count <= body_count + 7'd1;

    if (rst) begin
      state <= S_IDLE;
    end else begin
      case (state)
        // the choice is registered before the descriptor is taken
        S_IDLE: begin
          if (pick) begin
            kind  <= pick_kind;
            state <= S_LATCH;
          end
          if (result_pending != '0) begin
            result_grant  <= 1'b1;
            result_camera <= result_pending[0] ? 2'd0 : result_pending[1] ? 2'd1 :
                             result_pending[2] ? 2'd2 : 2'd3;
          end
        end

        S_LATCH: begin
          case (address_kind)
            KIND_RESULT: begin
              dst_mac  <= result_mac;
              dst_ip   <= result_ip;
              dst_port <= result_port;
            end
            KIND_RESPONSE: begin
              dst_mac  <= response_mac;
              dst_ip   <= response_ip;
              dst_port <= response_port;
            end
            KIND_CHUNK: begin
              dst_mac  <= chunk_mac;
              dst_ip   <= chunk_ip;
              dst_port <= chunk_port;
            end
            default: begin
              dst_mac <= arp_reply_mac;
              dst_ip  <= arp_reply_ip;
            end
          endcase
          case (length_kind)
            KIND_RESULT: begin
              src_port      <= 16'h5245;
              payload_bytes <= 11'd80;
              payload_words <= 9'd20;
            end
            KIND_RESPONSE: begin
              src_port      <= 16'h5244;
              payload_bytes <= 11'd12 + {response_header[39:32], 3'b000};
              payload_words <= {response_header[39:32], 1'b0};
              bus_header    <= response_header;
            end
            KIND_CHUNK: begin
              src_port      <= 16'h5244;
              payload_bytes <= 11'd12 + chunk_length;
              payload_words <= 9'(chunk_length[10:2]);
              bus_header    <= chunk_header;
            end
            default: begin
              payload_bytes <= '0;
              payload_words <= '0;
            end
          endcase
          state <= S_SUM_1;
        end

        // ip header checksum
        S_SUM_1: begin
          sum_a <= 18'h0C511 + 18'(ip_length) + 18'(device_ip[31:16]);
          sum_b <= 18'(device_ip[15:0]) + 18'(dst_ip[31:16]) + 18'(dst_ip[15:0]);
          state <= S_SUM_2;
        end

        S_SUM_2: begin
          sum_c <= 19'(sum_a) + 19'(sum_b);
          state <= S_SUM_3;
        end

        S_SUM_3: begin
          ip_checksum <= ~(sum_d[15:0] + 16'(sum_d[16]));
          state       <= S_LOAD;
        end

        S_LOAD: begin
          header_left <= kind == KIND_RESULT || kind == KIND_ARP ? 6'd42 : 6'd54;
          word_addr   <= '0;
          step        <= '0;
          state       <= S_PREAMBLE;
        end

        S_PREAMBLE: begin
          stream_en   <= 1'b1;
          stream_byte <= step == 4'd7 ? 8'hD5 : 8'h55;
          step        <= step + 4'd1;
          if (step == 4'd7) begin
            body_count <= '0;
            state      <= S_HEADER;
          end
        end

        S_HEADER: begin
          stream_en   <= 1'b1;
          stream_crc  <= 1'b1;
          stream_byte <= header[431:424];
          header_left <= header_left - 6'd1;
          if (header_left == 6'd2) begin
            word_next <= payload_word;
            word_addr <= 8'd1;
          end
          if (header_left == 6'd1) begin
            if (kind == KIND_RESPONSE && payload_words == '0)
              response_done <= 1'b1;
            byte_phase <= '0;
            bytes_left <= {payload_words, 2'b00};
            if (payload_words != '0)
              state <= S_PAYLOAD;
            else
              state <= S_PAD;
          end
        end

        // word j leaves while word j + 2 is addressed, which gives the word
        // sources four cycles from address to data.
        S_PAYLOAD: begin
          stream_en  <= 1'b1;
          stream_crc <= 1'b1;
          byte_phase <= byte_phase + 2'd1;
          bytes_left <= bytes_left - 11'd1;
          if (byte_phase == 2'd0) begin
            stream_byte <= word_next[31:24];
            word_shift  <= {word_next[23:0], 8'h00};
          end else begin
            stream_byte <= word_shift[31:24];
            word_shift  <= {word_shift[23:0], 8'h00};
          end
          if (byte_phase == 2'd3) begin
            word_next <= payload_word;
            word_addr <= word_addr + 8'd1;
          end
          if (bytes_left == 11'd1) begin
            if (kind == KIND_RESPONSE)
              response_done <= 1'b1;
            state <= S_PAD;
          end
        end

        S_PAD: begin
          if (body_count >= 7'(MIN_BODY)) begin
            stream_en        <= 1'b1;
            stream_fcs       <= 1'b1;
            stream_fcs_index <= 2'd0;
            step             <= 4'd1;
            state            <= S_FCS;
          end else begin
            stream_en   <= 1'b1;
            stream_crc  <= 1'b1;
            stream_byte <= 8'h00;
          end
        end

        S_FCS: begin
          stream_en        <= 1'b1;
          stream_fcs       <= 1'b1;
          stream_fcs_index <= step[1:0];
          step             <= step + 4'd1;
          if (step == 4'd3) begin
            step  <= '0;
            state <= S_GAP;
          end
        end

        S_GAP: begin
          step <= step + 4'd1;
          if (step == 4'd11) begin
            frame_sent <= 1'b1;
            chunk_done <= kind == KIND_CHUNK;
            state      <= S_IDLE;
          end
        end

        default:
          state <= S_IDLE;
      endcase
    end
  end

  // header register in slices of six bytes, each loaded and shifted by its
  // own copies of the state decode. The copies are registered from the
  // next-state conditions, so they miss a reset that arrives in the load or
  // shift cycle itself. A slice may then load or shift during a reset, which
  // is harmless because the header is always loaded again before it is sent.
  localparam int SLICES = 9;

  logic [431:0]      arp_header;
  logic [431:0]      ip_header;
  logic [431:0]      header_next;
  logic [SLICES-1:0] header_load;
  logic [SLICES-1:0] header_shift;
  logic [SLICES-1:0] header_arp;
  logic              load_next;
  logic              shift_next;

  assign arp_header = {dst_mac, device_mac, 16'h0806,
                       16'h0001, 16'h0800, 8'd6, 8'd4, 16'h0002,
                       device_mac, device_ip, dst_mac, dst_ip, 96'h0};
  assign ip_header  = {dst_mac, device_mac, 16'h0800,
                       8'h45, 8'h00, ip_length, 16'h0000, 16'h4000,
                       8'd64, 8'd17, ip_checksum, device_ip, dst_ip,
                       src_port, dst_port, ip_length - 16'd20, 16'h0000,
                       bus_header};
  assign header_next = {header[423:0], 8'h00};
  assign load_next   = !rst && state == S_SUM_3;
  assign shift_next  = !rst && ((state == S_PREAMBLE && step == 4'd7)
                             || (state == S_HEADER && header_left != 6'd1));

  for (genvar k = 0; k < SLICES; k++) begin : gen_header
    localparam int TOP = 431 - 48 * k;

    (* keep *) always_ff @(posedge clk) begin
      header_load[k]  <= load_next;
      header_shift[k] <= shift_next;
      header_arp[k]   <= kind == KIND_ARP;
    end

    always_ff @(posedge clk)
      if (header_load[k])
        header[TOP -: 48] <= header_arp[k] ? arp_header[TOP -: 48] : ip_header[TOP -: 48];
      else if (header_shift[k])
        header[TOP -: 48] <= header_next[TOP -: 48];
  end

  // fcs stage
  logic [31:0] crc;
  logic [31:0] crc_next;

  eth_crc u_crc (.crc(crc), .data(stream_byte), .next(crc_next));

  always_ff @(posedge clk) begin
    if (rst || (stream_en && !stream_crc && !stream_fcs))
      crc <= 32'hFFFF_FFFF;
    else if (stream_crc)
      crc <= crc_next;

    if (rst) begin
      tx_en <= 1'b0;
    end else begin
      tx_en   <= stream_en;
      tx_byte <= stream_fcs ? ~crc[8 * stream_fcs_index +: 8] : stream_byte;
    end
  end

endmodule
