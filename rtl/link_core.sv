module link_core #(
  parameter int LOCK_TIMEOUT = 1 << 19
) (
  input  logic        cam_clk,
  input  logic [31:0] raw,
  output logic [7:0]  delay_loadn,
  output logic [7:0]  delay_move,
  output logic        delay_direction,
  output logic        clock_stop,
  output logic        divider_reset,
  input  logic        cam_rst_req,

  input  logic        pix_clk,
  input  logic        pix_rst,
  input  logic [15:0] trig_count,

  output logic        px_valid,
  output logic [47:0] px_data,
  output logic        px_first,
  output logic        px_last,
  output logic [15:0] line_y,
  output logic        line_gap,
  output logic        line_long_gap,

  output logic        locked,
  output logic        loss,
  output logic        lost,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error
);

  // camera reset and clock activity
  logic       hold;
  logic       cam_rst;
  logic [2:0] activity_count;

  cdc_sync #(.WIDTH(1), .STAGES(3)) u_hold_sync (.clk(cam_clk), .d(hold), .q(cam_rst));

  initial activity_count = '0;

  always_ff @(posedge cam_clk)
    activity_count <= activity_count + 1'b1;

  // receiver and deframer
  logic        trained;
  logic        aligned;
  logic [55:0] taps;
  logic [31:0] word;
  logic        word_idle_a;
  logic        word_idle_b;
  logic        word_sol;
  logic [3:0]  taken_gray;
  logic [3:0]  committed_gray;
  logic [23:0] header_slot;
  logic [3:0]  crc_error_gray;
  logic        wr_en;
  logic [9:0]  wr_addr;
  logic [31:0] wr_data;
  logic        rx_loss;

  link_receiver u_receiver (
    .clk(cam_clk), .rst(cam_rst), .raw(raw),
    .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_direction(delay_direction),
    .trained(trained), .aligned(aligned), .taps(taps), .word(word),
    .word_idle_a(word_idle_a), .word_idle_b(word_idle_b), .word_sol(word_sol));

  link_deframer u_deframer (
    .clk(cam_clk), .rst(cam_rst), .aligned(aligned), .word(word),
    .word_idle_a(word_idle_a), .word_idle_b(word_idle_b), .word_sol(word_sol),
    .taken_gray(taken_gray), .committed_gray(committed_gray),
    .header_slot(header_slot), .crc_error_gray(crc_error_gray),
    .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data), .rx_loss(rx_loss));

  // line buffer
  logic        rd_en;
  logic [8:0]  rd_row;
  logic [63:0] rd_data;

  link_line_buffer u_line_buffer (
    .wr_clk(cam_clk), .wr_en(wr_en), .wr_addr(wr_addr), .wr_data(wr_data),
    .rd_clk(pix_clk), .rd_en(rd_en), .rd_row(rd_row), .rd_data(rd_data));

  // status into pix_clk
  logic        trained_pix;
  logic        aligned_pix;
  logic        rx_loss_pix;
  logic        activity_pix;
  logic        restart_pix;
  logic [55:0] taps_pix;
  logic [3:0]  crc_error_sync;

  cdc_sync #(.WIDTH(4)) u_status_sync (
    .clk(pix_clk), .d({trained, aligned, rx_loss, activity_count[2]}),
    .q({trained_pix, aligned_pix, rx_loss_pix, activity_pix}));
  cdc_sync #(.WIDTH(1)) u_restart_sync (.clk(pix_clk), .d(cam_rst_req), .q(restart_pix));

  // trained and aligned freeze when cam_clk stops, so report them only while it runs
  logic       activity_last;
  logic [6:0] quiet_cycles;
  logic       clock_running;

  always_ff @(posedge pix_clk) begin
    activity_last <= activity_pix;
    if (activity_pix != activity_last)
      quiet_cycles <= '0;
    else if (quiet_cycles != '1)
      quiet_cycles <= quiet_cycles + 1'b1;
  end

  assign clock_running = !quiet_cycles[6] && !hold;

  // The taps change only while the lanes train. A camera reset clears
  // trained but leaves the taps, so they are stable whenever trained_pix is
  // set, and they are taken in one stage then.
  always_ff @(posedge pix_clk)
    if (pix_rst)
      taps_pix <= '0;
    else if (trained_pix)
      taps_pix <= taps;

  cdc_sync #(.WIDTH(4)) u_crc_error_sync (.clk(pix_clk), .d(crc_error_gray), .q(crc_error_sync));

  // relock
  logic enable;
  logic relock_loss;

  link_relock #(.LOCK_TIMEOUT(LOCK_TIMEOUT)) u_relock (
    .clk(pix_clk), .rst(pix_rst), .enable(enable), .restart(restart_pix),
    .activity(activity_pix), .aligned(aligned_pix), .rx_loss(rx_loss_pix),
    .hold(hold), .clock_stop(clock_stop), .divider_reset(divider_reset), .loss(relock_loss));

  // reader and line sequencer
  logic        mismatch_loss;
  logic        mismatch;
  logic        gap;
  logic [15:0] offset;
  logic [7:0]  camera_flags;
  logic [3:0]  committed;

  link_reader u_reader (
    .clk(pix_clk), .rst(pix_rst),
    .committed_gray(committed_gray), .taken_gray(taken_gray),
    .header_slot(header_slot),
    .rd_en(rd_en), .rd_row(rd_row), .rd_data(rd_data),
    .trig_count(trig_count), .unlock(relock_loss),
    .px_valid(px_valid), .px_data(px_data), .px_first(px_first), .px_last(px_last),
    .line_y(line_y), .line_gap(line_gap), .line_long_gap(line_long_gap),
    .locked(locked), .mismatch_loss(mismatch_loss), .mismatch(mismatch), .gap(gap),
    .offset(offset), .camera_flags(camera_flags), .committed(committed));

  // A reset leaves every camera lost until its sequencer locks, because the
  // relock that follows the reset raises no loss of its own. A link without a
  // camera never locks and stays lost. The reset itself is not counted.
  always_ff @(posedge pix_clk)
    if (pix_rst) begin
      loss <= 1'b0;
      lost <= 1'b1;
    end else begin
      loss <= relock_loss || mismatch_loss;
      if (relock_loss || mismatch_loss)
        lost <= 1'b1;
      else if (locked)
        lost <= 1'b0;
    end

  // counters, each stepping at most once a line
  logic [3:0]  committed_last;
  logic [3:0]  crc_errors_now;
  logic [3:0]  crc_errors_last;
  logic        counter_read;
  logic [31:0] counter_value;

  always_ff @(posedge pix_clk) begin
    for (int i = 0; i < 4; i++)
      crc_errors_now[i] <= ^(crc_error_sync >> i);
    committed_last  <= committed;
    crc_errors_last <= crc_errors_now;
  end

  assign counter_read = reg_req && reg_addr >= 12'h003 && reg_addr <= 12'h007;

  counter_bank #(.COUNTERS(5)) u_counters (
    .clk(pix_clk), .rst(pix_rst),
    .step({loss, gap, mismatch, crc_errors_now != crc_errors_last, committed != committed_last}),
    .read(counter_read), .read_index(3'(reg_addr[2:0] - 3'd3)), .read_value(counter_value));

  // block 1 registers
  always_ff @(posedge pix_clk) begin
    reg_ack   <= reg_req;
    reg_error <= 1'b0;
    reg_rdata <= '0;
    if (pix_rst) begin
      enable    <= 1'b1;
      reg_error <= reg_req;
    end else if (reg_req) begin
      if (reg_addr == 12'h000 && reg_write)
        enable <= reg_wdata[0];
      case (reg_addr)
        12'h000: reg_rdata <= {31'd0, enable};
        12'h001: reg_rdata <= {28'd0, lost, locked, aligned_pix && clock_running,
                               trained_pix && clock_running};
        12'h002: reg_rdata <= {16'd0, offset};
        12'h003, 12'h004, 12'h005, 12'h006, 12'h007:
          reg_rdata <= counter_value;
        12'h008: reg_rdata <= {24'd0, camera_flags};
        12'h010, 12'h011, 12'h012, 12'h013, 12'h014, 12'h015, 12'h016, 12'h017:
          reg_rdata <= {25'd0, taps_pix[7*reg_addr[2:0] +: 7]};
        default: reg_error <= 1'b1;
      endcase
    end
  end

endmodule
