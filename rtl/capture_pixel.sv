// one EBR write port takes 4 bytes a cycle while a window delivers 6, so
// groups of two pixel pairs wait in a LUT RAM queue of 32 entries. A line
// leaves at most width / 12 groups queued, so lines wider than 360 pixels are
// never admitted, and the queue has drained before the next line starts.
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
  input  logic [51:0] settings,
  output logic [11:0] status_deepest,

  // write fifo
  output logic        fifo_wr_en,
  output logic [35:0] fifo_wr_data,
  input  logic [9:0]  fifo_wr_free,
  output logic [9:0]  records_gray
);

  localparam int RESERVE    = 4;
  localparam int MAX_WIDTH = 360;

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
  logic [9:0]  deepest;

  cdc_sync u_ack_sync (.clk(pix_clk), .d(exchange_ack), .q(ack_pix));

  // new settings are not taken around a line start, and a window does not
  // start until the values prepared from them have settled three cycles later
  logic       line_start;
  logic       d_start;
  logic [1:0] settle;

  always_ff @(posedge pix_clk)
    if (rst) begin
      exchange_request <= 1'b0;
      enable           <= 1'b0;
      status_deepest   <= '0;
      settle           <= 2'd3;
    end else begin
      if (settle != '0)
        settle <= settle - 2'd1;
      if (ack_pix == exchange_request && !line_start && !d_start) begin
        if ({enable, x0, width, lines, period} != settings)
          settle <= 2'd3;
        {enable, x0, width, lines, period} <= settings;
        status_deepest   <= {deepest, 2'b00};
        exchange_request <= !exchange_request;
      end
    end

  // window rule, decided on the first pair of a line. Everything that does
  // not depend on the new line number is prepared a cycle ahead, because the
  // decision and the first pair share one cycle.
  logic        open;
  logic        fresh;
  logic [15:0] y_first;
  logic [16:0] y_due;
  logic [7:0]  window_id;
  logic [9:0]  w_words;
  logic [13:0] w_lines;
  logic [13:0] w_index;
  logic [17:0] w_offset;
  logic [10:0] queued;
  logic [6:0]  lost;

  logic [9:0]  start_words;
  logic [10:0] free_now;
  logic        fits_open;
  logic        fits_start;
  logic        narrow_open;
  logic        narrow_start;
  logic        fits_header;
  logic        last_open;
  logic        last_start;

  assign free_now = 11'(fifo_wr_free) - queued;

  // a width that is a multiple of 4 gives 3 words per 4 pixels
  always_ff @(posedge pix_clk) begin
    start_words <= 10'(width[10:1]) + 10'(width[10:2]);
    fits_open   <= !free_now[10] && free_now >= 11'(w_words) + 11'd2 + 11'(RESERVE);
    fits_start  <= !free_now[10] && free_now >= 11'(start_words) + 11'd2 + 11'(RESERVE);
    fits_header <= !free_now[10] && free_now >= 11'd2;
    narrow_start <= width <= 11'(MAX_WIDTH);
    last_open   <= w_index == w_lines - 14'd1;
    last_start  <= lines == 14'd1;
  end

  // (y - y_first) mod 2^16 >= period, with y_due = y_first + period. The
  // decision is registered, and the header, the window state and the first
  // pair follow from it a cycle later on the delayed stream.
  logic        period_passed;
  logic        starting;
  logic        in_window;
  logic        admit_data;
  logic        admit_header;

  assign line_start    = px_valid && px_first;
  assign period_passed = line_y >= y_first ? 17'(line_y) >= y_due : 17'(line_y) + 17'h10000 >= y_due;
  assign starting      = line_start && !open && enable && settle == '0 && (fresh || period_passed);
  assign in_window     = line_start && (open || starting);
  assign admit_data    = in_window && (starting ? fits_start && narrow_start : fits_open && narrow_open);
  assign admit_header  = in_window && fits_header;

  logic        d_valid;
  logic        d_first;
  logic [47:0] d_data;
  logic [15:0] d_y;
  logic        d_starting;
  logic        d_in_window;
  logic        d_admit_data;
  logic        d_admit_header;
  logic        d_last;
  logic [9:0]  d_words;
  logic [71:0] header_words;

  always_ff @(posedge pix_clk) begin
    d_valid        <= px_valid && !rst;
    d_first        <= px_first;
    d_data         <= px_data;
    d_y            <= line_y;
    d_starting     <= starting;
    d_in_window    <= in_window && !rst;
    d_admit_data   <= admit_data;
    d_admit_header <= admit_header && !rst;
  end

  assign d_start      = d_valid && d_first;
  assign d_last       = d_starting ? last_start : last_open;
  assign d_words      = d_starting ? start_words : w_words;
  assign header_words = {1'b1, d_starting, d_last, d_admit_data, d_y,
                         8'd0, d_starting ? window_id + 8'd1 : window_id,
                         1'b1, lost, d_words, d_starting ? 18'(lines) : w_offset};

  always_ff @(posedge pix_clk)
    if (rst) begin
      open      <= 1'b0;
      fresh     <= 1'b1;
      window_id <= '0;
      lost      <= '0;
    end else begin
      if (!enable)
        fresh <= 1'b1;

      if (d_start && d_starting) begin
        open        <= 1'b1;
        fresh       <= 1'b0;
        y_first     <= d_y;
        y_due       <= 17'(d_y) + 17'(period);
        window_id   <= window_id + 8'd1;
        w_lines     <= lines;
        narrow_open <= narrow_start;
      end

      if (d_start && d_in_window) begin
        w_index  <= d_starting ? 14'd1 : w_index + 14'd1;
        w_offset <= (d_starting ? '0 : w_offset) + 18'(d_words);
        w_words  <= d_words;
        if (d_last)
          open <= 1'b0;
        if (d_admit_header)
          lost <= '0;
        else if (lost != '1)
          lost <= lost + 7'd1;
      end
    end

  // queued words are owed to the fifo by admitted lines
  always_ff @(posedge pix_clk)
    if (rst)
      queued <= '0;
    else
      queued <= queued + (d_start && d_admit_header ? 11'd2 + (d_admit_data ? 11'(d_words) : 11'd0) : 11'd0)
                       - 11'(fifo_wr_en);

  // pairs of the window: the counters follow the window position, and a pair
  // is collected when the line was admitted. The counts after the first pair
  // of a line are prepared ahead, so that the first pair only selects them.
  logic [8:0]  skip_count;
  logic [9:0]  pairs_count;
  logic [8:0]  start_skip;
  logic [9:0]  start_pairs;
  logic        start_takes_first;
  logic [8:0]  open_skip;
  logic [9:0]  open_pairs;
  logic        open_takes_first;
  logic        taken;
  logic        in_columns;
  logic        collect;
  logic        half;
  logic [47:0] pair_a;

  always_ff @(posedge pix_clk) begin
    start_takes_first <= x0[9:1] == '0;
    start_skip        <= x0[9:1] == '0 ? '0 : 9'(x0[9:1]) - 9'd1;
    start_pairs       <= x0[9:1] == '0 ? 10'(width[10:1]) - 10'd1 : 10'(width[10:1]);
    if (d_start && d_starting) begin
      open_takes_first <= start_takes_first;
      open_skip        <= start_skip;
      open_pairs       <= start_pairs;
    end
  end

  assign in_columns = d_valid && !d_first && skip_count == '0 && pairs_count != '0;
  assign collect    = in_columns && taken;

  always_ff @(posedge pix_clk) begin
    if (d_start) begin
      skip_count  <= d_starting ? start_skip : open_skip;
      pairs_count <= d_in_window ? (d_starting ? start_pairs : open_pairs) : '0;
      half        <= d_admit_data && (d_starting ? start_takes_first : open_takes_first);
      taken       <= d_admit_data;
    end else if (d_valid) begin
      skip_count  <= skip_count - 9'(skip_count != '0);
      pairs_count <= pairs_count - 10'(in_columns);
      half        <= half ^ collect;
    end
    if (d_start || !half)
      pair_a <= d_data;
    if (rst) begin
      half        <= 1'b0;
      taken       <= 1'b0;
      pairs_count <= '0;
    end
  end

  // queue of line headers and pixel groups. Header words: H0 first, last,
  // data, line number, window id; H1 lines lost before this one, words,
  // offset. The first line of a window, whose offset is zero, carries the
  // window's line count in its place. A header never meets a group push, because no group completes on
  // the first pair of a line.
  (* ram_style = "distributed" *) logic [97:0] queue [32];
  logic [5:0]  queue_wr;
  logic [5:0]  queue_rd;
  logic        queue_push;
  logic [97:0] queue_entry;

  assign queue_push  = (d_start && d_admit_header) || (collect && half);
  assign queue_entry = d_start ? {1'b1, !d_admit_data, 24'd0, header_words}
                               : {1'b0, pairs_count == 10'd1, pair_a, d_data};

  always_ff @(posedge pix_clk)
    if (queue_push)
      queue[queue_wr[4:0]] <= queue_entry;

  // fifo writer, one word a cycle from the queue head through one register
  logic [97:0] head;
  logic        head_header;
  logic        head_record_end;
  logic [71:0] head_words;
  logic [95:0] group_bytes;
  logic [31:0] group_word;
  logic [1:0]  phase;
  logic        pending;
  logic        last_word;
  logic        record_written;

  assign head            = queue[queue_rd[4:0]];
  assign head_header     = head[97];
  assign head_record_end = head[96];
  assign head_words      = head[71:0];
  assign pending         = queue_rd != queue_wr;
  assign last_word       = pending && (head_header ? phase == 2'd1 : phase == 2'd2);

  // bytes of pair a then pair b, byte 0 of each pair in [7:0]
  for (genvar b = 0; b < 6; b++) begin : gen_bytes
    assign group_bytes[95 - 8 * b -: 8] = head[48 + 8 * b +: 8];
    assign group_bytes[47 - 8 * b -: 8] = head[8 * b +: 8];
  end

  assign group_word = phase == 2'd0 ? group_bytes[95:64]
                    : phase == 2'd1 ? group_bytes[63:32] : group_bytes[31:0];

  always_ff @(posedge pix_clk) begin
    fifo_wr_data <= head_header ? (phase == 2'd0 ? head_words[71:36] : head_words[35:0])
                                : {4'h0, group_word};
    if (rst) begin
      queue_wr       <= '0;
      queue_rd       <= '0;
      phase          <= '0;
      fifo_wr_en     <= 1'b0;
      record_written <= 1'b0;
    end else begin
      fifo_wr_en     <= pending;
      record_written <= last_word && head_record_end;
      if (queue_push)
        queue_wr <= queue_wr + 6'd1;
      if (last_word) begin
        queue_rd <= queue_rd + 6'd1;
        phase    <= '0;
      end else if (pending) begin
        phase <= phase + 2'd1;
      end
    end
  end

  // a record is complete after its last word. The count steps eight cycles
  // later, so that the fifo's own write pointer, which crosses on the same
  // kind of synchronizer, is seen in sys_clk no later than the count.
  logic [7:0] commit_delay;
  logic [9:0] records;

  always_ff @(posedge pix_clk)
    if (rst) begin
      commit_delay <= '0;
      records      <= '0;
      records_gray <= '0;
      deepest      <= '0;
    end else begin
      commit_delay <= {commit_delay[6:0], record_written};
      if (commit_delay[7]) begin
        records      <= records + 10'd1;
        records_gray <= (records + 10'd1) ^ ((records + 10'd1) >> 1);
      end
      if (10'd512 - fifo_wr_free > deepest)
        deepest <= 10'd512 - fifo_wr_free;
    end

`ifndef SYNTHESIS
  always @(posedge pix_clk)
    if (!rst && queue_push && queue_wr - queue_rd == 6'd32)
      $error("capture_pixel: group queue overflow");
`endif

endmodule
