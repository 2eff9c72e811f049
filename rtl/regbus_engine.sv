module regbus_engine (
  input  logic        clk,
  input  logic        rst,

  // received datagram
  input  logic        request_valid,
  output logic        request_taken,
  input  logic [47:0] request_mac,
  input  logic [31:0] request_ip,
  input  logic [15:0] request_port,
  input  logic [15:0] request_length,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [95:0] request_header,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  operation_addr,
  input  logic [31:0] operation_data,

  // register access
  output logic        bus_req,
  output logic        bus_write,
  output logic [23:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ready,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_error,

  // response to the transmitter
  output logic        response_valid,
  input  logic        response_done,
  output logic [47:0] response_mac,
  output logic [31:0] response_ip,
  output logic [15:0] response_port,
  output logic [95:0] response_header,
  input  logic [7:0]  response_word_addr,
  output logic [31:0] response_word
);

  localparam logic [15:0] MAGIC      = 16'h524D;
  localparam logic [7:0]  VERSION    = 8'h01;
  localparam logic [7:0]  TYPE_OPEN  = 8'h01;
  localparam logic [7:0]  TYPE_REQ   = 8'h02;
  localparam logic [7:0]  STATUS_OK    = 8'd0;
  localparam logic [7:0]  STATUS_STALE = 8'd1;
  localparam logic [7:0]  STATUS_BAD   = 8'd2;

  typedef enum logic [3:0] {
    S_IDLE,
    S_CHECK,
    S_DECODE,
    S_READ_ADDR,
    S_READ_DATA,
    S_READ_WAIT,
    S_TAKE_ADDR,
    S_TAKE_DATA,
    S_ISSUE,
    S_WAIT,
    S_STORE_DATA,
    S_FINISH
  } state_t;

  state_t state;

  // fields of the received header
  logic [15:0] magic;
  logic [7:0]  version;
  logic [7:0]  kind;
  logic [15:0] session;
  logic [7:0]  count;
  logic [31:0] sequence_number;
  logic [15:0] length;
  logic        foreign;
  logic        malformed;

  assign magic           = request_header[95:80];
  assign version         = request_header[79:72];
  assign kind            = request_header[71:64];
  assign session         = request_header[63:48];
  assign count           = request_header[39:32];
  assign sequence_number = request_header[31:0];

  // a datagram that is not of this protocol gets no answer at all.
  assign foreign   = length < 16'd12 || magic != MAGIC || version != VERSION
                  || (kind != TYPE_OPEN && kind != TYPE_REQ);
  assign malformed = count > 8'd128 || length != 16'd12 + {5'd0, count, 3'b000};

  // session state
  logic        session_open;
  logic [15:0] current_session;
  logic [31:0] last_sequence;
  logic [31:0] next_sequence;
  logic        stored_valid;
  logic [7:0]  stored_count;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] session_step;
  /* verilator lint_on UNUSEDSIGNAL */

  assign session_step = session - current_session;

  // response store, kept for a repeat of the last request
  logic        ram_write;
  logic [7:0]  ram_write_addr;
  logic [31:0] ram_write_data;

  word_ram #(.ADDRESS_BITS(8)) u_response_ram (
    .clk(clk), .write_enable(ram_write), .write_address(ram_write_addr),
    .write_data(ram_write_data), .read_address(response_word_addr), .read_data(response_word));

  // comparisons are registered one cycle ahead of the decision. the sequence
  // and session numbers are compared a byte at a time there, and the bytes
  // are combined in the decision, so no compare is deeper than two LUTs in
  // one cycle.
  logic [3:0]  next_bytes;
  logic [3:0]  last_bytes;
  logic [1:0]  session_bytes;
  logic        step_negative;

  logic        is_foreign;
  logic        is_open;
  logic        is_empty;
  logic        is_malformed;
  logic        is_newer;
  logic        is_same_session;
  logic        is_next;
  logic        is_last;
  logic        ran;

  assign is_newer        = !session_open || (!(&session_bytes) && !step_negative);
  assign is_same_session = session_open && (&session_bytes);
  assign is_next         = &next_bytes;
  assign is_last         = stored_valid && (&last_bytes);

  logic [7:0]  operation;
  logic [31:0] address_word;
  logic [31:0] data_word;

  always_ff @(posedge clk) begin
    request_taken <= 1'b0;
    bus_req       <= 1'b0;
    ram_write     <= 1'b0;

    if (rst) begin
      state          <= S_IDLE;
      session_open   <= 1'b0;
      stored_valid   <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      if (response_done)
        response_valid <= 1'b0;

      case (state)
        S_IDLE:
          if (request_valid && !response_valid && !request_taken) begin
            response_mac  <= request_mac;
            response_ip   <= request_ip;
            response_port <= request_port;
            length        <= request_length;
            state         <= S_CHECK;
          end

        S_CHECK: begin
          is_foreign    <= foreign;
          is_open       <= kind == TYPE_OPEN;
          is_empty      <= count == 8'd0;
          is_malformed  <= malformed;
          step_negative <= session_step[15];
          for (int b = 0; b < 4; b++) begin
            next_bytes[b] <= sequence_number[8*b +: 8] == next_sequence[8*b +: 8];
            last_bytes[b] <= sequence_number[8*b +: 8] == last_sequence[8*b +: 8];
          end
          for (int b = 0; b < 2; b++)
            session_bytes[b] <= session[8*b +: 8] == current_session[8*b +: 8];
          state <= S_DECODE;
        end

        S_DECODE: begin
          response_header <= {MAGIC, VERSION, is_open ? 8'h81 : 8'h82,
                              session, STATUS_STALE, 8'd0, sequence_number};
          operation <= '0;
          ran       <= 1'b0;

          if (is_foreign) begin
            request_taken <= 1'b1;
            state         <= S_IDLE;
          end else if (is_open) begin
            response_header[31:0] <= '0;
            if (is_newer) begin
              session_open    <= 1'b1;
              current_session <= session;
              last_sequence   <= '0;
              next_sequence   <= 32'd1;
              stored_valid    <= 1'b0;
              response_header[47:40] <= STATUS_OK;
            end else if (is_same_session) begin
              response_header[47:40] <= STATUS_OK;
            end
            state <= S_FINISH;
          end else if (is_malformed) begin
            response_header[47:40] <= STATUS_BAD;
            state <= S_FINISH;
          end else if (is_same_session && is_next) begin
            ran <= 1'b1;
            response_header[47:40] <= STATUS_OK;
            response_header[39:32] <= count;
            if (is_empty)
              state <= S_FINISH;
            else
              state <= S_READ_ADDR;
          end else if (is_same_session && is_last) begin
            response_header[47:40] <= STATUS_OK;
            response_header[39:32] <= stored_count;
            state <= S_FINISH;
          end else begin
            state <= S_FINISH;
          end
        end

        // one operation at a time
        S_READ_ADDR: begin
          operation_addr <= {operation[6:0], 1'b0};
          state          <= S_READ_DATA;
        end

        S_READ_DATA: begin
          operation_addr <= {operation[6:0], 1'b1};
          state          <= S_READ_WAIT;
        end

        S_READ_WAIT:
          state <= S_TAKE_ADDR;

        S_TAKE_ADDR: begin
          address_word <= operation_data;
          state        <= S_TAKE_DATA;
        end

        S_TAKE_DATA: begin
          data_word <= operation_data;
          state     <= S_ISSUE;
        end

        S_ISSUE:
          if (bus_ready) begin
            bus_req   <= 1'b1;
            bus_write <= address_word[31];
            bus_addr  <= address_word[23:0];
            bus_wdata <= data_word;
            state     <= S_WAIT;
          end

        S_WAIT:
          if (bus_ack) begin
            if (!address_word[31])
              data_word <= bus_rdata;
            ram_write      <= 1'b1;
            ram_write_addr <= {operation[6:0], 1'b0};
            ram_write_data <= address_word | {1'b0, bus_error, 30'd0};
            state          <= S_STORE_DATA;
          end

        S_STORE_DATA: begin
          ram_write      <= 1'b1;
          ram_write_addr <= {operation[6:0], 1'b1};
          ram_write_data <= data_word;
          operation      <= operation + 8'd1;
          if (operation + 8'd1 == count)
            state <= S_FINISH;
          else
            state <= S_READ_ADDR;
        end

        S_FINISH: begin
          if (ran) begin
            last_sequence <= sequence_number;
            next_sequence <= sequence_number + 32'd1;
            stored_valid  <= 1'b1;
            stored_count  <= count;
          end
          request_taken  <= 1'b1;
          response_valid <= 1'b1;
          state          <= S_IDLE;
        end

        default:
          state <= S_IDLE;
      endcase
    end
  end

endmodule
