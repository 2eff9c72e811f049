module capture_top #(
  parameter int TICK_CYCLES      = 3_125_000,
  parameter int TIMEOUT_TICKS    = 5,
  parameter int INIT_CYCLES      = 25_000
) (
  input  logic             pix_clk,
  input  logic             pix_rst,
  input  logic [3:0]       px_valid,
  input  logic [3:0][47:0] px_data,
  input  logic [3:0]       px_first,
  input  logic [3:0]       px_last,
  input  logic [3:0][15:0] line_y,

  // equal copies of the sys_clk reset: block 6 by camera (3:0), the rest
  // of block 6 (4), slot manager (5), sdram_ctrl (6), everything else (7),
  // the gate of the SDRAM read return into the chunk reader (8)
  input  logic             sys_clk,
  input  logic [8:0]       sys_rst,

  // block 6 register port
  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             reg_error,

  // capture readout
  input  logic             chunk_request_valid,
  output logic             chunk_request_ready,
  input  logic [1:0]       chunk_request_camera,
  input  logic [2:0]       chunk_request_slot,
  input  logic [15:0]      chunk_request_window,
  input  logic [15:0]      chunk_request_first,
  input  logic [4:0]       chunk_request_count,
  output logic             chunk_pending,
  output logic [1:0]       chunk_camera,
  output logic [2:0]       chunk_slot,
  output logic [15:0]      chunk_window,
  output logic [15:0]      chunk_number,
  output logic [7:0]       chunk_status,
  output logic [7:0]       chunk_flags,
  output logic [10:0]      chunk_length,
  input  logic [7:0]       chunk_word_addr,
  output logic [31:0]      chunk_word,
  input  logic             chunk_done,

  output wire              sdram_cke,
  output wire              sdram_cs_n,
  output wire              sdram_ras_n,
  output wire              sdram_cas_n,
  output wire              sdram_we_n,
  output wire  [1:0]       sdram_ba,
  output wire  [12:0]      sdram_a,
  inout  wire  [31:0]      sdram_dq,
  output wire  [3:0]       sdram_dqm
);

  // no window starts before the sdram is initialized, and the pixel sides
  // learn of it with their settings
  logic        init_done;
  logic [3:0]  exchange_request;
  logic [3:0]  exchange_ack;
  logic [3:0][53:0] settings;
  logic [3:0][8:0]  status_lowest;
  logic             dropped_valid;
  logic [1:0]       dropped_camera;
  logic [7:0]       dropped_lines;

  logic             start_req;
  logic [1:0]       start_camera;
  logic [15:0]      start_y;
  logic [9:0]       start_words;
  logic [13:0]      start_lines;
  logic             start_done;
  logic             start_ok;
  logic [2:0]       start_slot;
  logic             end_req;
  logic [1:0]       end_camera;
  logic [2:0]       end_slot;
  logic             end_incomplete;
  logic             end_done;

  logic [3:0][31:0] camera_word;
  logic [3:0][2:0]  ahead_count;
  logic [3:0]       record_ready;
  logic [3:0]       reset_due;
  logic [3:0]       word_pop;
  logic [3:0]       record_done;
  logic [3:0]       abort;
  logic             rst;

  assign rst = sys_rst[7];

  // per camera: pixel side, write fifo, read side
  for (genvar c = 0; c < 4; c++) begin : gen_channel
    logic        fifo_wr_en;
    logic [63:0] fifo_wr_data;
    logic [8:0]  fifo_wr_free;
    logic        fifo_wr_free_valid;
    logic        fifo_rd_en;
    logic [63:0] fifo_rd_data;
    logic        fifo_rd_empty;
    logic [9:0]  records_gray;

    capture_pixel u_pixel (
      .pix_clk(pix_clk), .pix_rst(pix_rst), .sys_rst(rst),
      .px_valid(px_valid[c]), .px_data(px_data[c]), .px_first(px_first[c]),
      .px_last(px_last[c]), .line_y(line_y[c]),
      .exchange_request(exchange_request[c]), .exchange_ack(exchange_ack[c]),
      .settings(settings[c]), .status_lowest(status_lowest[c]),
      .fifo_wr_en(fifo_wr_en), .fifo_wr_data(fifo_wr_data), .fifo_wr_free(fifo_wr_free),
      .fifo_wr_free_valid(fifo_wr_free_valid), .records_gray(records_gray));

    capture_fifo #(.WIDTH(64), .DEPTH_LOG2(8)) u_fifo (
      .wr_clk(pix_clk), .wr_rst(pix_rst), .wr_en(fifo_wr_en), .wr_data(fifo_wr_data),
      .wr_free(fifo_wr_free), .wr_free_valid(fifo_wr_free_valid),
      .rd_clk(sys_clk), .rd_rst(rst), .rd_en(fifo_rd_en), .rd_data(fifo_rd_data),
      .rd_empty(fifo_rd_empty));

    capture_channel u_channel (
      .clk(sys_clk), .rst(rst), .pix_rst(pix_rst),
      .fifo_rd_en(fifo_rd_en), .fifo_rd_data(fifo_rd_data), .fifo_rd_empty(fifo_rd_empty),
      .records_gray(records_gray),
      .word(camera_word[c]), .ahead_count(ahead_count[c]), .record_ready(record_ready[c]),
      .reset_due(reset_due[c]), .word_pop(word_pop[c]), .record_done(record_done[c]),
      .abort(abort[c]));
  end

  // writer
  logic        burst_req;
  logic [22:0] burst_addr;
  logic [8:0]  burst_length;
  logic        burst_grant;
  logic        burst_done;
  logic        writer_take;
  logic [31:0] writer_data;

  capture_writer u_writer (
    .clk(sys_clk), .rst(rst),
    .word(camera_word), .ahead_count(ahead_count), .record_ready(record_ready),
    .reset_due(reset_due), .word_pop(word_pop), .record_done(record_done), .abort(abort),
    .dropped_valid(dropped_valid), .dropped_camera(dropped_camera), .dropped_lines(dropped_lines),
    .start_req(start_req), .start_camera(start_camera), .start_y(start_y),
    .start_words(start_words), .start_lines(start_lines),
    .start_done(start_done), .start_ok(start_ok), .start_slot(start_slot),
    .end_req(end_req), .end_camera(end_camera), .end_slot(end_slot),
    .end_incomplete(end_incomplete), .end_done(end_done),
    .burst_req(burst_req), .burst_addr(burst_addr), .burst_length(burst_length),
    .burst_grant(burst_grant), .burst_done(burst_done),
    .wr_take(writer_take), .wr_data(writer_data));

  // slots
  logic        take_req;
  logic [1:0]  take_camera;
  logic [2:0]  take_slot;
  logic [15:0] take_window;
  logic        take_done;
  logic        take_ok;
  logic        held_ok;
  logic [17:0] take_size;
  logic        take_incomplete;
  logic        release_req;
  logic [1:0]  release_camera;
  logic [2:0]  release_slot;
  logic [15:0] release_window;
  logic        read_req_slots;
  logic [1:0]  read_camera;
  logic [2:0]  read_slot;
  logic [1:0]  read_state;
  logic        read_incomplete;
  logic [15:0] read_window;
  logic [15:0] read_y;
  logic [17:0] read_size;
  logic [3:0]       skipped;
  logic        chunk_sent;

  capture_slots #(.TICK_CYCLES(TICK_CYCLES), .TIMEOUT_TICKS(TIMEOUT_TICKS)) u_slots (
    .clk(sys_clk), .rst(sys_rst[5]),
    .start_req(start_req), .start_camera(start_camera), .start_y(start_y),
    .start_words(start_words), .start_lines(start_lines),
    .start_done(start_done), .start_ok(start_ok), .start_slot(start_slot),
    .end_req(end_req), .end_camera(end_camera), .end_slot(end_slot),
    .end_incomplete(end_incomplete), .end_done(end_done),
    .take_req(take_req), .take_camera(take_camera), .take_slot(take_slot),
    .take_window(take_window), .take_done(take_done), .take_ok(take_ok), .held_ok(held_ok),
    .take_size(take_size), .take_incomplete(take_incomplete),
    .release_req(release_req), .release_camera(release_camera),
    .release_slot(release_slot), .release_window(release_window),
    .read_req(read_req_slots), .read_camera(read_camera), .read_slot(read_slot), .read_state(read_state),
    .read_incomplete(read_incomplete), .read_window(read_window), .read_y(read_y),
    .read_size(read_size), .skipped(skipped));

  capture_regs u_regs (
    .clk(sys_clk), .rst(sys_rst[4]), .camera_rst(sys_rst[3:0]), .sdram_ready(init_done),
    .reg_req(reg_req), .reg_write(reg_write), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_error(reg_error),
    .exchange_request(exchange_request), .exchange_ack(exchange_ack),
    .settings(settings), .status_lowest(status_lowest),
    .dropped_valid(dropped_valid), .dropped_camera(dropped_camera), .dropped_lines(dropped_lines),
    .release_req(release_req), .release_camera(release_camera),
    .release_slot(release_slot), .release_window(release_window),
    .read_req(read_req_slots), .read_camera(read_camera), .read_slot(read_slot), .read_state(read_state),
    .read_incomplete(read_incomplete), .read_window(read_window), .read_y(read_y),
    .read_size(read_size), .skipped(skipped), .chunk_sent(chunk_sent));

  // chunk reader
  logic        read_req;
  logic [22:0] read_addr;
  logic [8:0]  read_length;
  logic        read_starved;
  logic        read_grant;
  logic        rd_valid;
  logic [31:0] rd_data;

  capture_reader u_reader (
    .clk(sys_clk), .rst(rst),
    .chunk_request_valid(chunk_request_valid), .chunk_request_ready(chunk_request_ready),
    .chunk_request_camera(chunk_request_camera), .chunk_request_slot(chunk_request_slot),
    .chunk_request_window(chunk_request_window), .chunk_request_first(chunk_request_first),
    .chunk_request_count(chunk_request_count),
    .take_req(take_req), .take_camera(take_camera), .take_slot(take_slot),
    .take_window(take_window), .take_done(take_done), .take_ok(take_ok), .held_ok(held_ok),
    .take_size(take_size), .take_incomplete(take_incomplete),
    .read_req(read_req), .read_addr(read_addr), .read_length(read_length),
    .read_starved(read_starved), .read_grant(read_grant), .rd_valid(rd_valid), .rd_data(rd_data),
    .chunk_pending(chunk_pending), .chunk_camera(chunk_camera), .chunk_slot(chunk_slot),
    .chunk_window(chunk_window), .chunk_number(chunk_number), .chunk_status(chunk_status),
    .chunk_flags(chunk_flags), .chunk_length(chunk_length),
    .chunk_word_addr(chunk_word_addr), .chunk_word(chunk_word), .chunk_done(chunk_done),
    .chunk_sent(chunk_sent));

  // arbiter: the reader gets a turn after every fourth write burst, as it
  // would among four writers served in turn, and goes first when it has no
  // chunk to send, which happens once per chunk request
  typedef enum logic [1:0] {
    A_PICK,
    A_COMMAND,
    A_DATA
  } arbiter_state_t;

  arbiter_state_t arbiter_state;
  logic        read_turn;
  logic [1:0]  writes;
  logic        cmd_valid;
  logic        cmd_ready;
  logic        cmd_write;
  logic [22:0] cmd_addr;
  logic [8:0]  cmd_length;
  logic        wr_take;
  logic [8:0]  takes_left;

  assign writer_take = wr_take;

  always_ff @(posedge sys_clk) begin
    burst_grant <= 1'b0;
    burst_done  <= 1'b0;
    read_grant  <= 1'b0;

    if (rst) begin
      arbiter_state <= A_PICK;
      read_turn     <= 1'b0;
      writes        <= '0;
      cmd_valid     <= 1'b0;
    end else begin
      case (arbiter_state)
        A_PICK:
          if (read_starved && read_req && !read_grant) begin
            cmd_valid     <= 1'b1;
            cmd_write     <= 1'b0;
            cmd_addr      <= read_addr;
            cmd_length    <= read_length;
            arbiter_state <= A_COMMAND;
          end else if (!read_turn && burst_req && !burst_grant) begin
            cmd_valid     <= 1'b1;
            cmd_write     <= 1'b1;
            cmd_addr      <= burst_addr;
            cmd_length    <= burst_length;
            arbiter_state <= A_COMMAND;
          end else if (read_turn && read_req && !read_grant) begin
            cmd_valid     <= 1'b1;
            cmd_write     <= 1'b0;
            cmd_addr      <= read_addr;
            cmd_length    <= read_length;
            arbiter_state <= A_COMMAND;
          end else begin
            read_turn <= !read_turn;
          end

        A_COMMAND:
          if (cmd_ready) begin
            cmd_valid <= 1'b0;
            if (cmd_write) begin
              burst_grant   <= 1'b1;
              takes_left    <= cmd_length - 9'(wr_take);
              arbiter_state <= A_DATA;
            end else begin
              read_grant    <= 1'b1;
              read_turn     <= 1'b0;
              writes        <= '0;
              arbiter_state <= A_PICK;
            end
          end

        A_DATA:
          if (takes_left == '0) begin
            burst_done    <= 1'b1;
            writes        <= writes + 2'd1;
            read_turn     <= writes == 2'd3;
            arbiter_state <= A_PICK;
          end else if (wr_take) begin
            takes_left <= takes_left - 9'd1;
          end

        default:
          arbiter_state <= A_PICK;
      endcase
    end
  end

  sdram_ctrl #(.INIT_CYCLES(INIT_CYCLES)) u_sdram (
    .sys_clk(sys_clk), .sys_rst(sys_rst[6]), .rd_rst(sys_rst[8]),
    .cmd_valid(cmd_valid), .cmd_ready(cmd_ready), .cmd_write(cmd_write),
    .cmd_addr(cmd_addr), .cmd_length(cmd_length),
    .wr_take(wr_take), .wr_data(writer_data),
    .rd_valid(rd_valid), .rd_data(rd_data),
    .init_done(init_done),
    .sdram_cke(sdram_cke), .sdram_cs_n(sdram_cs_n), .sdram_ras_n(sdram_ras_n),
    .sdram_cas_n(sdram_cas_n), .sdram_we_n(sdram_we_n), .sdram_ba(sdram_ba),
    .sdram_a(sdram_a), .sdram_dq(sdram_dq), .sdram_dqm(sdram_dqm));

endmodule
