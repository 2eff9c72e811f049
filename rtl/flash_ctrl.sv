module flash_ctrl #(
  parameter logic [31:0] BUILD_ID           = 32'h0,
  parameter int          RECONFIGURE_CYCLES = 1_250_000,
  parameter int          POLL_LIMIT         = 6_000_000
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  output logic        spi_clk,
  output logic        spi_cs_n,
  output logic        spi_mosi,
  input  logic        spi_miso,
  output logic        programn
);

  localparam logic [31:0] KEY = 32'h5550_4752;

  localparam logic [2:0] CMD_ERASE       = 3'd1;
  localparam logic [2:0] CMD_PROGRAM     = 3'd2;
  localparam logic [2:0] CMD_READ        = 3'd3;
  localparam logic [2:0] CMD_CRC         = 3'd4;
  localparam logic [2:0] CMD_RECONFIGURE = 3'd5;
  localparam logic [2:0] CMD_INIT        = 3'd0;

  localparam int COUNT_BITS = $clog2((POLL_LIMIT > RECONFIGURE_CYCLES ? POLL_LIMIT :
                                      RECONFIGURE_CYCLES) + 1);

  typedef enum logic [2:0] {
    X_STATUS,
    X_ID,
    X_ENABLE,
    X_ERASE,
    X_PROGRAM,
    X_READ,
    X_CRC
  } transfer_t;

  typedef enum logic [3:0] {
    S_IDLE,
    S_BEGIN,
    S_SELECT,
    S_LOAD,
    S_FETCH,
    S_HOLD,
    S_TAKE,
    S_SHIFT,
    S_RECEIVED,
    S_DESELECT,
    S_NEXT,
    S_SETTLE,
    S_RECONFIGURE
  } state_t;

  state_t    state;
  transfer_t transfer;

  // registers of the port
  logic [23:0] address;
  logic [23:0] length;
  logic [31:0] key;
  logic [31:0] crc_result;
  logic [23:0] jedec_id;
  logic        busy;
  logic        refused;
  logic        flash_busy;
  logic        enable_fault;
  logic        poll_fault;

  // page buffer, one address shared by the register side and the engine
  logic [5:0]  page_addr;
  logic        page_write;
  logic [31:0] page_wdata;
  logic [31:0] page_data;

  word_ram #(.ADDRESS_BITS(6)) u_page (
    .clk(clk), .write_enable(page_write), .write_address(page_addr), .write_data(page_wdata),
    .read_address(page_addr), .read_data(page_data));

  // access stage
  logic        access;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    access       <= reg_req && !rst;
    access_write <= reg_write;
    access_addr  <= reg_addr;
    access_wdata <= reg_wdata;
  end

  logic       in_registers;
  logic       in_page;
  logic       page_access;
  logic [2:0] command;
  logic       command_write;
  logic       command_refused;
  logic       outside_slot;
  logic       start;
  logic [2:0] start_command;

  assign in_registers  = access_addr[15:3] == '0;
  assign in_page       = access_addr[15:6] == 10'd1;
  assign page_access   = access && in_page && !busy;
  assign command       = access_wdata[2:0];
  assign command_write = access && access_write && in_registers && access_addr[2:0] == 3'd3;

  // key and slot checks are registered ahead of any command, for timing
  logic key_valid;

  always_ff @(posedge clk) begin
    key_valid    <= key == KEY;
    outside_slot <= address[23:22] != 2'd0;
  end

  always_comb begin
    command_refused = 1'b0;
    if (busy || access_wdata[31:3] != '0 || command == CMD_INIT || command > CMD_RECONFIGURE)
      command_refused = 1'b1;
    if ((command == CMD_ERASE || command == CMD_PROGRAM || command == CMD_RECONFIGURE) &&
        !key_valid)
      command_refused = 1'b1;
    if ((command == CMD_ERASE || command == CMD_PROGRAM) && outside_slot)
      command_refused = 1'b1;
  end

  // answer stage
  logic        answer;
  logic        answer_page;
  logic [31:0] answer_rdata;
  logic        answer_error;
  logic [31:0] register_value;

  always_comb begin
    case (access_addr[2:0])
      3'd0:    register_value = {27'd0, poll_fault, enable_fault, flash_busy, refused, busy};
      3'd1:    register_value = {8'd0, jedec_id};
      3'd2:    register_value = {8'd0, address};
      3'd4:    register_value = {8'd0, length};
      3'd5:    register_value = crc_result;
      3'd6:    register_value = key;
      3'd7:    register_value = BUILD_ID;
      default: register_value = '0;
    endcase
  end

  // the page buffer takes two cycles to read, so a buffer read is answered
  // one cycle later than a register read
  logic        page_read;

  always_ff @(posedge clk) begin
    answer       <= access;
    answer_page  <= in_page;
    answer_rdata <= in_registers ? register_value : '0;
    answer_error <= !(in_registers || page_access) || (command_write && command_refused);

    page_read <= answer && answer_page && !answer_error && !rst;

    reg_ack   <= answer && !(answer_page && !answer_error) && !rst || page_read;
    reg_rdata <= page_read ? page_data : answer_rdata;
    reg_error <= !page_read && answer_error;
  end

  // engine
  logic [2:0]  running;
  logic        polling;
  logic        in_header;
  logic        fetched;
  logic        write_enable;
  logic [23:0] command_address;
  logic [31:0] header;
  logic [2:0]  header_left;
  logic [23:0] data_left;
  logic [7:0]  byte_index;
  logic [31:0] word;
  logic [7:0]  shift_out;
  logic [7:0]  shift_in;
  logic [1:0]  phase;
  logic [2:0]  bit_count;
  logic [3:0]  gap;
  logic        miso;
  logic [31:0] crc;
  logic [31:0] crc_next;
  logic [COUNT_BITS-1:0] count;
  logic        engine_page_write;
  logic [5:0]  engine_page_addr;

  eth_crc u_crc (.crc(crc), .data(shift_in), .next(crc_next));

  always_comb begin
    page_addr  = busy ? engine_page_addr : access_addr[5:0];
    page_write = busy ? engine_page_write : page_access && access_write;
    page_wdata = busy ? word : access_wdata;
  end

  always_ff @(posedge clk)
    miso <= spi_miso;

  always_ff @(posedge clk) begin
    engine_page_write <= 1'b0;

    if (rst) begin
      state        <= S_SETTLE;
      gap          <= 4'd8;
      running      <= CMD_INIT;
      transfer     <= X_STATUS;
      polling      <= 1'b1;
      fetched      <= 1'b0;
      start        <= 1'b0;
      count        <= '0;
      busy         <= 1'b1;
      refused      <= 1'b0;
      flash_busy   <= 1'b0;
      enable_fault <= 1'b0;
      poll_fault   <= 1'b0;
      jedec_id     <= '0;
      crc_result   <= '0;
      address      <= '0;
      length       <= '0;
      key          <= '0;
      spi_clk      <= 1'b0;
      spi_cs_n     <= 1'b1;
      spi_mosi     <= 1'b0;
      programn     <= 1'b1;
    end else begin
      if (access && access_write && in_registers) begin
        case (access_addr[2:0])
          3'd2: address <= access_wdata[23:0];
          3'd4: length  <= access_wdata[23:0];
          3'd6: key     <= access_wdata;
          default: ;
        endcase
      end

      if (command_write) begin
        refused <= command_refused;
        busy    <= busy || !command_refused;
      end

      start         <= command_write && !command_refused;
      start_command <= command;

      if (start) begin
        running         <= start_command;
        command_address <= address;
        enable_fault    <= 1'b0;
        poll_fault      <= 1'b0;
        count           <= '0;
        case (start_command)
          CMD_ERASE, CMD_PROGRAM: transfer <= X_ENABLE;
          CMD_READ:               transfer <= X_READ;
          CMD_CRC:                transfer <= X_CRC;
          default:                transfer <= X_STATUS;
        endcase
        if (start_command == CMD_RECONFIGURE)
          state <= S_RECONFIGURE;
        else
          state <= S_BEGIN;
      end

      case (state)
        S_IDLE: ;

        // opcode, address and byte count of one transfer
        S_BEGIN: begin
          header_left <= 3'd4;
          byte_index  <= '0;
          crc         <= '1;
          case (transfer)
            X_STATUS: begin
              header      <= 32'h0500_0000;
              header_left <= 3'd1;
              data_left   <= 24'd1;
            end
            X_ID: begin
              header      <= 32'h9F00_0000;
              header_left <= 3'd1;
              data_left   <= 24'd3;
            end
            X_ENABLE: begin
              header      <= 32'h0600_0000;
              header_left <= 3'd1;
              data_left   <= 24'd0;
            end
            X_ERASE: begin
              header    <= {8'hD8, command_address[23:16], 16'h0000};
              data_left <= 24'd0;
            end
            X_PROGRAM: begin
              header    <= {8'h02, command_address[23:8], 8'h00};
              data_left <= 24'd256;
            end
            X_READ: begin
              header    <= {8'h03, command_address[23:8], 8'h00};
              data_left <= 24'd256;
            end
            default: begin
              header    <= {8'h03, command_address};
              data_left <= length;
            end
          endcase
          spi_cs_n <= 1'b0;
          gap      <= 4'd2;
          state    <= S_SELECT;
        end

        S_SELECT:
          if (gap == 4'd0)
            state <= S_LOAD;
          else
            gap <= gap - 4'd1;

        // next byte to shift, from the header or the page buffer
        S_LOAD:
          if (header_left != 3'd0) begin
            shift_out   <= header[31:24];
            spi_mosi    <= header[31];
            header      <= header << 8;
            header_left <= header_left - 3'd1;
            in_header   <= 1'b1;
            phase       <= '0;
            bit_count   <= '0;
            state       <= S_SHIFT;
          end else if (data_left == '0) begin
            gap   <= 4'd2;
            state <= S_DESELECT;
          end else if (transfer == X_PROGRAM && byte_index[1:0] == 2'd0 && !fetched) begin
            engine_page_addr <= byte_index[7:2];
            state            <= S_FETCH;
          end else begin
            shift_out <= transfer == X_PROGRAM ? word[31:24] : 8'h00;
            spi_mosi  <= transfer == X_PROGRAM && word[31];
            word      <= transfer == X_PROGRAM ? word << 8 : word;
            fetched   <= 1'b0;
            in_header <= 1'b0;
            phase     <= '0;
            bit_count <= '0;
            state     <= S_SHIFT;
          end

        S_FETCH:
          state <= S_HOLD;

        S_HOLD:
          state <= S_TAKE;

        // the buffer word is registered before use, for timing
        S_TAKE: begin
          word    <= page_data;
          fetched <= 1'b1;
          state   <= S_LOAD;
        end

        // four cycles a bit, the clock high in the last two. miso is taken
        // from the pin at the middle of the high half.
        S_SHIFT: begin
          phase <= phase + 2'd1;
          if (phase == 2'd1)
            spi_clk <= 1'b1;
          if (phase == 2'd3) begin
            spi_clk   <= 1'b0;
            shift_in  <= {shift_in[6:0], miso};
            shift_out <= shift_out << 1;
            spi_mosi  <= shift_out[6];
            bit_count <= bit_count + 3'd1;
            if (bit_count == 3'd7)
              state <= S_RECEIVED;
          end
        end

        S_RECEIVED: begin
          if (!in_header) begin
            data_left  <= data_left - 24'd1;
            byte_index <= byte_index + 8'd1;
            case (transfer)
              X_STATUS: begin
                flash_busy   <= shift_in[0];
                write_enable <= shift_in[1];
              end
              X_ID:
                jedec_id <= {jedec_id[15:0], shift_in};
              X_READ: begin
                word              <= {word[23:0], shift_in};
                engine_page_write <= byte_index[1:0] == 2'd3;
                engine_page_addr  <= byte_index[7:2];
              end
              X_CRC:
                crc <= crc_next;
              default: ;
            endcase
          end
          state <= S_LOAD;
        end

        S_DESELECT:
          if (gap != 4'd0) begin
            gap <= gap - 4'd1;
          end else begin
            spi_cs_n <= 1'b1;
            gap      <= 4'd8;
            state    <= S_NEXT;
          end

        // next transfer of the command
        S_NEXT:
          if (gap != 4'd0) begin
            gap <= gap - 4'd1;
          end else begin
            state <= S_BEGIN;
            case (transfer)
              X_STATUS:
                if (polling) begin
                  if (!flash_busy) begin
                    if (running == CMD_INIT) begin
                      transfer <= X_ID;
                    end else begin
                      busy  <= 1'b0;
                      state <= S_IDLE;
                    end
                  end else if (count == COUNT_BITS'(POLL_LIMIT)) begin
                    poll_fault <= 1'b1;
                    busy       <= 1'b0;
                    state      <= S_IDLE;
                  end else begin
                    count <= count + 1'b1;
                  end
                end else if (!write_enable) begin
                  enable_fault <= 1'b1;
                  busy         <= 1'b0;
                  state        <= S_IDLE;
                end else begin
                  if (running == CMD_ERASE)
                    transfer <= X_ERASE;
                  else
                    transfer <= X_PROGRAM;
                end
              X_ENABLE: begin
                transfer <= X_STATUS;
                polling  <= 1'b0;
              end
              X_ERASE, X_PROGRAM: begin
                transfer <= X_STATUS;
                polling  <= 1'b1;
              end
              X_CRC: begin
                crc_result <= ~crc;
                busy       <= 1'b0;
                state      <= S_IDLE;
              end
              default: begin
                busy  <= 1'b0;
                state <= S_IDLE;
              end
            endcase
          end

        // deselect time after a reset that cut a transfer short
        S_SETTLE:
          if (gap != 4'd0)
            gap <= gap - 4'd1;
          else
            state <= S_BEGIN;

        S_RECONFIGURE:
          if (count == COUNT_BITS'(RECONFIGURE_CYCLES - 1))
            programn <= 1'b0;
          else
            count <= count + 1'b1;

        default:
          state <= S_IDLE;
      endcase
    end
  end

endmodule
