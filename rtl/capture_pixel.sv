// one EBR write port takes 4 bytes a cycle while a window delivers 6, so
// groups of two pixel pairs wait in a LUT RAM queue of 64 entries. A line is
// admitted only when the fifo has room for it whole, which bounds the queue
// at width / 12 groups (57 for the widest line that fits).
module capture_pixel (
  input  logic        pix_clk,
  input  logic        pix_rst,
  input  logic        sys_rst,

  input  logic        px_valid,
  input  logic [47:0] px_data,
  input  logic        px_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        px_last,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0] line_y,

  // settings exchange with sys_clk
  output logic        exchange_request,
  input  logic        exchange_ack,
  input  logic [69:0] settings,
  output logic [31:0] status_dropped,
  output logic [11:0] status_deepest,

  // write fifo
  output logic        fifo_wr_en,
  output logic [35:0] fifo_wr_data,
  input  logic [9:0]  fifo_wr_free,
  output logic [9:0]  records_gray
);

  localparam int RESERVE = 4;

  // reset with either side
  logic sys_rst_pix;
  logic rst;

  cdc_sync u_sys_rst_sync (.clk(pix_clk), .d(sys_rst), .q(sys_rst_pix));

  always_ff @(posedge pix_clk)
    rst <= pix_rst || sys_rst_pix;

  // settings exchange
  logic        ack_pix;
  logic        enable;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  x0;
  logic [10:0] width;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] lines;
  logic [15:0] period;
  logic [17:0] size_words;
  logic [31:0] dropped;
  logic [9:0]  deepest;

  cdc_sync u_ack_sync (.clk(pix_clk), .d(exchange_ack), .q(ack_pix));

  always_ff @(posedge pix_clk)
    if (rst) begin
      exchange_request <= 1'b0;
      enable           <= 1'b0;
      x0               <= '0;
      width            <= 11'd128;
      lines            <= 14'd2048;
      period           <= 16'd1000;
      size_words       <= 18'd196608;
      status_dropped   <= '0;
      status_deepest   <= '0;
    end else if (ack_pix == exchange_request) begin
      {enable, x0, width, lines, period, size_words} <= settings;
      status_dropped   <= dropped;
      status_deepest   <= {deepest, 2'b00};
      exchange_request <= !exchange_request;
    end

  // window rule, decided on the first pair of a line
  logic        open;
  logic        fresh;
  logic [15:0] y_first;
  logic [15:0] window_id;
  logic [9:0]  w_words;
  logic [8:0]  w_skip;
  logic [9:0]  w_pairs;
  logic [13:0] w_lines;
  logic [13:0] w_index;
  logic [17:0] w_offset;
  logic [10:0] queued;
  logic        lost;

  logic        starting;
  logic        in_window;
  logic [9:0]  words_now;
  logic [13:0] lines_now;
  logic [13:0] index_now;
  logic [17:0] offset_now;
  logic        last_now;
  logic [10:0] free_now;
  logic        admit_data;
  logic        admit_header;
  logic [9:0]  start_words;

  // a width that is a multiple of 4 gives 3 words per 4 pixels
  assign start_words = 10'(width[10:1]) + 10'(width[10:2]);

  assign starting   = px_valid && px_first && !open && enable
                   && (fresh || line_y - y_first >= period);
  assign in_window  = px_valid && px_first && (open || starting);
  assign words_now  = starting ? start_words : w_words;
  assign lines_now  = starting ? lines : w_lines;
  assign index_now  = starting ? '0 : w_index;
  assign offset_now = starting ? '0 : w_offset;
  assign last_now   = index_now == lines_now - 14'd1;
  assign free_now   = 11'(fifo_wr_free) - queued;

  assign admit_data   = in_window && !free_now[10]
                     && free_now >= 11'(words_now) + 11'd2 + 11'(RESERVE);
  assign admit_header = in_window && !free_now[10] && free_now >= 11'd2;

  // header words: H0 first, last, data, line number, window id;
  // H1 lost, words, offset. The first line of a window carries the window's
  // size in words in place of its offset, which is zero.
  logic        line_header;
  logic [71:0] line_header_words;
  logic [8:0]  line_skip;
  logic [9:0]  line_pairs;
  logic        write_done;

  always_ff @(posedge pix_clk) begin
    line_header <= 1'b0;
    if (rst)
      line_pairs <= '0;

    if (px_valid && px_first) begin
      line_skip  <= starting ? 9'(x0[9:1]) : w_skip;
      line_pairs <= admit_data ? (starting ? 10'(width[10:1]) : w_pairs) : '0;
    end

    if (in_window) begin
      line_header       <= admit_header;
      line_header_words <= {1'b1, starting, last_now, admit_data,
                            line_y, starting ? window_id + 16'd1 : window_id,
                            1'b1, lost, 6'd0, words_now,
                            starting ? size_words : offset_now};
    end

    if (rst) begin
      open     <= 1'b0;
      fresh    <= 1'b1;
      window_id <= '0;
      lost     <= 1'b0;
      dropped  <= '0;
    end else begin
      if (!enable)
        fresh <= 1'b1;

      if (starting) begin
        open      <= 1'b1;
        fresh     <= 1'b0;
        y_first   <= line_y;
        window_id <= window_id + 16'd1;
        w_words   <= start_words;
        w_skip    <= 9'(x0[9:1]);
        w_pairs   <= 10'(width[10:1]);
        w_lines   <= lines;
      end

      if (in_window) begin
        w_index  <= index_now + 14'd1;
        w_offset <= offset_now + 18'(words_now);
        if (last_now)
          open <= 1'b0;
        if (!admit_data)
          dropped <= dropped + 32'd1;
        if (admit_header)
          lost <= 1'b0;
        else
          lost <= 1'b1;
      end
    end
  end

  // queued words are owed to the fifo by admitted lines
  always_ff @(posedge pix_clk)
    if (rst)
      queued <= '0;
    else
      queued <= queued + (admit_header ? 11'd2 : 11'd0)
                       + (admit_data ? 11'(words_now) : 11'd0)
                       - 11'(fifo_wr_en);

  // pairs of the window
  logic        in_valid;
  logic        in_first;
  logic [47:0] in_data;
  logic [8:0]  skip_count;
  logic [9:0]  pairs_count;
  logic [8:0]  skip_now;
  logic [9:0]  pairs_now;
  logic        collect;
  logic        half;
  logic [47:0] pair_a;

  always_ff @(posedge pix_clk) begin
    in_valid <= px_valid && !rst;
    in_first <= px_first;
    in_data  <= px_data;
  end

  assign skip_now  = in_first ? line_skip : skip_count;
  assign pairs_now = in_first ? line_pairs : pairs_count;
  assign collect   = in_valid && skip_now == '0 && pairs_now != '0;

  // queue of headers and pixel groups
  (* ram_style = "distributed" *) logic [97:0] queue [64];
  logic [6:0]  queue_wr;
  logic [6:0]  queue_rd;
  logic        queue_push;
  logic [97:0] queue_entry;

  logic        header_data;

  assign header_data = line_header_words[68];
  assign queue_push  = line_header || (collect && half);
  assign queue_entry = line_header ? {1'b1, !header_data, 24'd0, line_header_words}
                                   : {1'b0, pairs_now == 10'd1, pair_a, in_data};

  always_ff @(posedge pix_clk) begin
    if (in_valid) begin
      skip_count  <= skip_now - 9'(skip_now != '0);
      pairs_count <= pairs_now - 10'(collect);
    end
    if (in_valid && in_first)
      half <= 1'b0;
    if (collect) begin
      half <= !half;
      if (!half)
        pair_a <= in_data;
    end
    if (rst) begin
      half        <= 1'b0;
      pairs_count <= '0;
    end
  end

  always_ff @(posedge pix_clk)
    if (queue_push)
      queue[queue_wr[5:0]] <= queue_entry;

  // fifo writer, one word a cycle
  logic [97:0] out_entry;
  logic        out_header;
  logic        out_record_end;
  logic [71:0] out_words;
  logic [31:0] group_word;
  logic [1:0]  out_phase;
  logic        out_busy;
  logic        out_last_word;
  logic        out_load;
  logic [95:0] group_bytes;

  assign out_last_word = out_busy && (out_header ? out_phase == 2'd1 : out_phase == 2'd2);
  assign out_load      = (!out_busy || out_last_word) && queue_rd != queue_wr;
  assign fifo_wr_en    = out_busy;

  // bytes of pair a then pair b, byte 0 of each pair in [7:0]
  for (genvar b = 0; b < 6; b++) begin : gen_bytes
    assign group_bytes[95 - 8 * b -: 8] = out_entry[48 + 8 * b +: 8];
    assign group_bytes[47 - 8 * b -: 8] = out_entry[8 * b +: 8];
  end

  assign out_header   = out_entry[97];
  assign out_words    = out_entry[71:0];
  assign group_word   = out_phase == 2'd0 ? group_bytes[95:64]
                      : out_phase == 2'd1 ? group_bytes[63:32] : group_bytes[31:0];
  assign fifo_wr_data = out_header ? (out_phase == 2'd0 ? out_words[71:36] : out_words[35:0])
                                   : {4'h0, group_word};

  always_ff @(posedge pix_clk)
    if (rst) begin
      queue_wr <= '0;
      queue_rd <= '0;
      out_busy <= 1'b0;
    end else begin
      if (queue_push)
        queue_wr <= queue_wr + 7'd1;
      if (out_busy)
        out_phase <= out_phase + 2'd1;
      if (out_load) begin
        out_entry <= queue[queue_rd[5:0]];
        out_phase <= '0;
        out_busy  <= 1'b1;
        queue_rd  <= queue_rd + 7'd1;
      end else if (out_last_word) begin
        out_busy <= 1'b0;
      end
    end

  // a record is complete after its last word. The count steps eight cycles
  // later, so that the fifo's own write pointer, which crosses on the same
  // kind of synchronizer, is seen in sys_clk no later than the count.
  logic [7:0] commit_delay;
  logic [9:0] records;

  assign out_record_end = out_entry[96];
  assign write_done     = out_last_word && out_record_end;

  always_ff @(posedge pix_clk)
    if (rst) begin
      commit_delay <= '0;
      records      <= '0;
      records_gray <= '0;
      deepest      <= '0;
    end else begin
      commit_delay <= {commit_delay[6:0], write_done};
      if (commit_delay[7]) begin
        records      <= records + 10'd1;
        records_gray <= (records + 10'd1) ^ ((records + 10'd1) >> 1);
      end
      if (10'd512 - fifo_wr_free > deepest)
        deepest <= 10'd512 - fifo_wr_free;
    end

`ifndef SYNTHESIS
  always @(posedge pix_clk)
    if (!rst && queue_push && queue_wr - queue_rd == 7'd64)
      $error("capture_pixel: group queue overflow");
`endif

endmodule
