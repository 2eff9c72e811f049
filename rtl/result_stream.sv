module result_stream (
  input  logic             obj_clk,
  input  logic             obj_rst,
  input  logic [3:0]       res_valid,
  input  logic [3:0][31:0] res_data,
  input  logic [3:0]       res_last,
  output logic [3:0]       res_ready,
  input  logic [3:0][15:0] repeat_length,

  input  logic             pix_clk,
  input  logic [15:0]      trig_count_web0,
  input  logic [15:0]      trig_count_web1,

  input  logic             sys_clk,
  input  logic             sys_rst,
  input  logic             obj_rst_sys,
  input  logic [3:0]       camera_lost,
  input  logic [3:0]       result_enable,

  output logic [3:0]       result_pending,
  input  logic             result_grant,
  input  logic [1:0]       result_camera,
  input  logic [4:0]       result_word_addr,
  output logic [31:0]      result_word
);

  // The four streams share one fifo. A camera keeps the grant from its first
  // word to its last, so the words of one result stay together.
  logic       holding;
  logic [1:0] granted;
  logic [1:0] candidate;
  logic       fifo_wr_en;
  logic [5:0] wr_free;
  logic       fifo_rd_en;
  logic [34:0] fifo_rd_data;
  logic       fifo_empty;

  always_comb begin
    candidate = granted;
    for (int step = 4; step >= 1; step--)
      if (res_valid[2'(granted + 2'(step))])
        candidate = 2'(granted + 2'(step));
  end

  assign fifo_wr_en = holding && res_valid[granted] && wr_free != '0;

  always_comb
    for (int c = 0; c < 4; c++)
      res_ready[c] = holding && granted == 2'(c) && wr_free != '0;

  always_ff @(posedge obj_clk)
    if (obj_rst) begin
      holding <= 1'b0;
      granted <= '0;
    end else if (!holding) begin
      if (res_valid != '0) begin
        holding <= 1'b1;
        granted <= candidate;
      end
    end else if (fifo_wr_en && res_last[granted]) begin
      holding <= 1'b0;
    end

  async_fifo #(.WIDTH(35), .DEPTH_LOG2(5), .REGISTERED_FLAGS(1'b1)) u_fifo (
    .wr_clk(obj_clk), .wr_rst(obj_rst), .wr_en(fifo_wr_en),
    .wr_data({granted, res_last[granted], res_data[granted]}), .wr_free(wr_free),
    .rd_clk(sys_clk), .rd_rst(sys_rst), .rd_en(fifo_rd_en),
    .rd_data(fifo_rd_data), .rd_empty(fifo_empty));

  // the repeat length is taken only after three equal samples in a row,
  // because its bits are synchronized one by one.
  logic [63:0] length_sampled;
  logic [63:0] length_previous;
  logic [1:0]  length_stable [4];
  logic [15:0] length_sys [4];
  logic [3:0]  length_one;
  logic [3:0]  length_nonzero;

  cdc_sync #(.WIDTH(64)) u_length_sync (.clk(sys_clk), .d(repeat_length), .q(length_sampled));

  always_ff @(posedge sys_clk)
    for (int c = 0; c < 4; c++) begin
      length_previous[16*c +: 16] <= length_sampled[16*c +: 16];
      if (length_sampled[16*c +: 16] != length_previous[16*c +: 16])
        length_stable[c] <= '0;
      else if (length_stable[c] != 2'd3)
        length_stable[c] <= length_stable[c] + 2'd1;
      else begin
        length_sys[c]     <= length_previous[16*c +: 16];
        length_one[c]     <= length_previous[16*c +: 16] == 16'd1;
        length_nonzero[c] <= length_previous[16*c +: 16] != '0;
      end

      if (sys_rst) begin
        length_sys[c]     <= '0;
        length_one[c]     <= 1'b0;
        length_nonzero[c] <= 1'b0;
      end
    end

  // trigger counts cross as Gray. a count steps by one at most once in 640
  // pix_clk cycles, so every change of the synchronized code is one trigger.
  logic [31:0] trig_gray_pix;
  logic [31:0] trig_gray_sys;
  logic [31:0] trig_gray_last;
  logic [3:0]  trig_step;

  always_ff @(posedge pix_clk)
    trig_gray_pix <= {trig_count_web1 ^ (trig_count_web1 >> 1),
                      trig_count_web0 ^ (trig_count_web0 >> 1)};

  cdc_sync #(.WIDTH(32)) u_trig_sync (.clk(sys_clk), .d(trig_gray_pix), .q(trig_gray_sys));

  always_ff @(posedge sys_clk)
    trig_gray_last <= trig_gray_sys;

  // one step flag per camera, each beside its camera's resend count; a
  // shared flag was placed far from one of the two cameras of its web
  for (genvar c = 0; c < 4; c++) begin : gen_trig_step
    (* keep *) always_ff @(posedge sys_clk)
      trig_step[c] <= trig_gray_sys[16 * (c / 2) +: 16] != trig_gray_last[16 * (c / 2) +: 16];
  end

  // payload store, two slots per camera
  logic        ram_write;
  logic [7:0]  ram_write_addr;
  logic [31:0] ram_write_data;
  logic [31:0] ram_word;
  logic [1:0]  send_camera;
  logic        send_slot;

  word_ram #(.ADDRESS_BITS(8)) u_payload_ram (
    .clk(sys_clk), .write_enable(ram_write), .write_address(ram_write_addr),
    .write_data(ram_write_data), .read_address({send_camera, send_slot, result_word_addr}),
    .read_data(ram_word));

  logic [3:0]      current_slot;
  logic [3:0]      has_result;
  logic [4:0]      write_index [4];
  logic [3:0]      index_open;
  logic            drain_blocked;
  logic            drain_valid;
  logic [1:0]      drain_camera;
  logic            drain_last;
  logic [3:0]      committed;
  logic [7:0]      send_timer;
  logic            send_lost;

  // Nothing is drained while a datagram is on its way, so that no slot can
  // flip under the transmitter. The read enable comes from registers only,
  // because the fifo gates it with its own empty flag.
  assign fifo_rd_en   = !drain_blocked;
  assign drain_camera = fifo_rd_data[34:33];
  assign drain_last   = fifo_rd_data[32];

  always_ff @(posedge sys_clk) begin
    ram_write <= 1'b0;
    committed <= '0;

    drain_blocked <= send_timer > 8'd1;
    drain_valid   <= fifo_rd_en && !fifo_empty;

    if (drain_valid) begin
      ram_write      <= 1'b1;
      ram_write_addr <= {drain_camera, !current_slot[drain_camera], write_index[drain_camera]};
      ram_write_data <= fifo_rd_data[31:0];
      if (drain_last) begin
        write_index[drain_camera]  <= '0;
        index_open[drain_camera]   <= 1'b1;
        current_slot[drain_camera] <= !current_slot[drain_camera];
        has_result[drain_camera]   <= 1'b1;
        committed[drain_camera]    <= 1'b1;
      end else if (index_open[drain_camera]) begin
        write_index[drain_camera] <= write_index[drain_camera] + 5'd1;
        index_open[drain_camera]  <= write_index[drain_camera] != 5'd30;
      end
    end

    if (sys_rst || obj_rst_sys)
      for (int c = 0; c < 4; c++) begin
        write_index[c] <= '0;
        index_open[c]  <= 1'b1;
      end

    if (sys_rst) begin
      drain_valid  <= 1'b0;
      current_slot <= '0;
      has_result   <= '0;
    end
  end

  // loss resend, counted down in trigger steps of the camera's web
  logic [3:0]       pending;
  logic [3:0]       pending_lost;
  logic [3:0]       lost_previous;
  logic [15:0]      lines_left [4];
  // left_one and left_nonzero are lines_left == 1 and != 0, loaded with each
  // count, so that the resend decision takes a flop and not a 16-bit compare
  // (the compare and the pending flags missed sys_clk on one seed)
  logic [3:0]       left_one;
  logic [3:0]       left_nonzero;

  assign result_pending = pending & result_enable;

  // The first held datagram waits 8,192 cycles after the loss is seen, even
  // if the camera comes back meanwhile, so that the result of every line passed
  // before the loss is committed ahead of it.
  localparam logic [12:0] HOLD_CYCLES = 13'd8191;

  logic [12:0] hold_wait [4];
  logic [3:0]  hold_due;

  always_ff @(posedge sys_clk)
    for (int c = 0; c < 4; c++) begin
      hold_due[c] <= hold_wait[c] == 13'd1;

      if (camera_lost[c] && !lost_previous[c])
        hold_wait[c] <= HOLD_CYCLES;
      else if (hold_wait[c] != '0)
        hold_wait[c] <= hold_wait[c] - 13'd1;

      if (sys_rst)
        hold_wait[c] <= '0;
    end

  always_ff @(posedge sys_clk) begin
    if (send_timer != '0)
      send_timer <= send_timer - 8'd1;

    if (result_grant) begin
      pending[result_camera] <= 1'b0;
      send_camera <= result_camera;
      send_slot   <= current_slot[result_camera];
      send_lost   <= pending_lost[result_camera];
      send_timer  <= 8'd200;
    end

    for (int c = 0; c < 4; c++) begin
      lost_previous[c] <= camera_lost[c];

      // a repeat length of zero loads zero, which never counts down, so no
      // resend follows the first
      if (camera_lost[c] && !lost_previous[c]) begin
        lines_left[c]   <= '0;
        left_one[c]     <= 1'b0;
        left_nonzero[c] <= 1'b0;
      end else if (hold_due[c]) begin
        lines_left[c]   <= length_sys[c];
        left_one[c]     <= length_one[c];
        left_nonzero[c] <= length_nonzero[c];
      end else if (camera_lost[c] && trig_step[c] && left_nonzero[c]) begin
        if (left_one[c]) begin
          pending[c]      <= 1'b1;
          pending_lost[c] <= 1'b1;
          lines_left[c]   <= length_sys[c];
          left_one[c]     <= length_one[c];
          left_nonzero[c] <= length_nonzero[c];
        end else begin
          lines_left[c]   <= lines_left[c] - 16'd1;
          left_one[c]     <= lines_left[c] == 16'd2;
          left_nonzero[c] <= 1'b1;
        end
      end

      if (committed[c]) begin
        pending[c]      <= 1'b1;
        pending_lost[c] <= 1'b0;
      end

      // a result committed in the cycle of the held request is ahead of the
      // loss, so the request wins and the held datagram carries it
      if (hold_due[c]) begin
        pending[c]      <= 1'b1;
        pending_lost[c] <= 1'b1;
      end

      if (!result_enable[c])
        pending[c] <= 1'b0;
    end

    if (sys_rst) begin
      pending       <= '0;
      pending_lost  <= '0;
      lost_previous <= '0;
      send_timer    <= '0;
      left_one      <= '0;
      left_nonzero  <= '0;
      for (int c = 0; c < 4; c++)
        lines_left[c] <= '0;
    end
  end

  // word read for the transmitter, three cycles after the address
  logic [4:0]  word_addr_early;
  logic [4:0]  word_addr_late;
  logic        stored;

  always_ff @(posedge sys_clk) begin
    word_addr_early <= result_word_addr;
    word_addr_late  <= word_addr_early;
    stored          <= has_result[send_camera];

    if (!stored)
      case (word_addr_late)
        5'd0:    result_word <= 32'h524D_0110;
        5'd1:    result_word <= {6'd0, send_camera, 5'd0, send_lost, 18'd0};
        5'd7, 5'd10, 5'd13, 5'd16, 5'd19:
                 result_word <= 32'h0000_0100;
        default: result_word <= '0;
      endcase
    else if (word_addr_late == 5'd1)
      result_word <= ram_word | {13'd0, send_lost, 18'd0};
    else
      result_word <= ram_word;
  end

`ifndef SYNTHESIS
  // not checked in reset, whose first edge still sees the start values
  always @(posedge sys_clk)
    if (!sys_rst)
      for (int c = 0; c < 4; c++) begin
        if (!$isunknown(lines_left[c]) &&
            (left_one[c] !== (lines_left[c] == 16'd1) || left_nonzero[c] !== (lines_left[c] != '0)))
          $error("result_stream: resend flags of camera %0d out of step with lines_left", c);
        if (!$isunknown(length_sys[c]) &&
            (length_one[c] !== (length_sys[c] == 16'd1) ||
             length_nonzero[c] !== (length_sys[c] != '0)))
          $error("result_stream: length flags of camera %0d out of step with the repeat length", c);
      end

  // the copies agree from the second edge on, whatever their start values
  logic trig_armed;

  initial trig_armed = 1'b0;

  always @(posedge sys_clk) begin
    trig_armed <= 1'b1;
    if (trig_armed && (trig_step[0] !== trig_step[1] || trig_step[2] !== trig_step[3]))
      $error("result_stream: trigger step copies of one web differ");
  end
`endif

endmodule
