// the write fifo takes two words a cycle, so a window's 6 bytes a cycle go
// straight in through a 48-to-64-bit gearbox. The link unit leaves at least
// three idle cycles between lines, which the last entry of a line and the
// next line's header need.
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
  input  logic [53:0] settings,
  output logic [8:0]  status_lowest,

  // write fifo, entries of two words
  output logic        fifo_wr_en,
  output logic [63:0] fifo_wr_data,
  input  logic [8:0]  fifo_wr_free,
  input  logic        fifo_wr_free_valid,
  output logic [9:0]  records_gray
);

  // the reserve of four words is two entries, and a line is admitted with
  // its header entry beside it
  localparam int RESERVE   = 2;
  localparam int MAX_WIDTH = 360;

  // reset with either side
  logic sys_rst_pix;
  logic rst;

  cdc_sync u_sys_rst_sync (.clk(pix_clk), .d(sys_rst), .q(sys_rst_pix));

  // kept, so that the four cameras' resets are not merged into one net
  (* keep *) always_ff @(posedge pix_clk)
    rst <= pix_rst || sys_rst_pix;

  // settings exchange
  logic        ack_pix;
  logic        sdram_ready;
  logic        enable;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]  x0;
  logic [10:0] width;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [13:0] lines;
  logic [15:0] period;
  logic [8:0]  lowest;

  cdc_sync u_ack_sync (.clk(pix_clk), .d(exchange_ack), .q(ack_pix));

  // new settings are not taken around a line start, and a window does not
  // start until the values prepared from them have settled three cycles later
  logic       line_start;
  logic       d_start;
  logic [1:0] settle;

  always_ff @(posedge pix_clk)
    if (rst) begin
      exchange_request <= 1'b0;
      sdram_ready      <= 1'b0;
      enable           <= 1'b0;
      status_lowest    <= 9'd256;
      settle           <= 2'd3;
    end else begin
      if (settle != '0)
        settle <= settle - 2'd1;
      if (ack_pix == exchange_request && !line_start && !d_start) begin
        if (settings[52])
          settle <= 2'd3;
        sdram_ready <= settings[53];
        {enable, x0, width, lines, period} <= settings[51:0];
        status_lowest    <= lowest;
        exchange_request <= !exchange_request;
      end
    end

  // window rule, decided on the first pair of a line. Everything that does
  // not depend on the new line number is prepared a cycle ahead, because the
  // decision and the first pair share one cycle.
  logic        open;
  logic        fresh;
  logic [15:0] y_first;
  logic [7:0]  window_id;
  logic [9:0]  w_words;
  logic [13:0] w_left;
  logic [17:0] w_offset;
  logic [9:0]  queued;
  logic [9:0]  free_avail;
  logic [6:0]  lost;

  logic [9:0]  start_words;
  logic [8:0]  start_entries;
  logic [8:0]  w_entries;
  logic        fits_open;
  logic        fits_start;
  logic        narrow_open;
  logic        narrow_start;
  logic        fits_header;
  logic        last_open;
  logic        last_start;

  // queued counts the entries owed to the fifo by admitted lines, plus the
  // reserve and the header entry, so that one subtraction gives the room
  assign free_avail = 10'(fifo_wr_free) - queued;

  // a width that is a multiple of 4 gives 3 words per 4 pixels, and a line of
  // an odd number of words ends with a pad word
  always_ff @(posedge pix_clk) begin
    start_words   <= 10'(width[10:1]) + 10'(width[10:2]);
    start_entries <= 9'((start_words + 10'd1) >> 1);
    fits_open     <= !free_avail[9] && free_avail >= 10'(w_entries);
    fits_start    <= !free_avail[9] && free_avail >= 10'(start_entries);
    fits_header   <= !free_avail[9] || free_avail[8:1] == '1;
    narrow_start  <= width <= 11'(MAX_WIDTH);
    last_open     <= w_left == 14'd1;
    last_start    <= lines == 14'd1;
  end

  // (y - y_first) mod 2^16 >= period. The decision is registered, and the
  // header, the window state and the first pair follow from it a cycle later
  // on the delayed stream.
  logic        period_passed;
  logic        starting;
  logic        in_window;
  logic        admit_data;
  logic        admit_header;

  assign line_start    = px_valid && px_first;
  assign period_passed = 16'(line_y - y_first) >= period;
  assign starting      = line_start && !open && enable && sdram_ready && settle == '0
                      && (fresh || period_passed);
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
  logic [8:0]  d_entries;
  logic [63:0] header;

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

  assign d_start   = d_valid && d_first;
  assign d_last    = d_starting ? last_start : last_open;
  assign d_words   = d_starting ? start_words : w_words;
  assign d_entries = d_starting ? start_entries : w_entries;
  assign header    = {d_starting, d_last, d_admit_data, d_y,
                      d_starting ? window_id + 8'd1 : window_id,
                      lost, d_words, d_starting ? 20'(lines) : 20'(w_offset)};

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
        window_id   <= window_id + 8'd1;
        narrow_open <= narrow_start;
      end

      if (d_start && d_in_window) begin
        w_left    <= (d_starting ? lines : w_left) - 14'd1;
        w_offset  <= (d_starting ? '0 : w_offset) + 18'(d_words);
        w_words   <= d_words;
        w_entries <= d_entries;
        if (d_last)
          open <= 1'b0;
        if (d_admit_header)
          lost <= '0;
        else if (lost != '1)
          lost <= lost + 7'd1;
      end
    end

  // entries owed to the fifo by admitted lines. A write leaves the count
  // when the fifo's free count, which trails the write by a cycle, takes it.
  logic written;

  always_ff @(posedge pix_clk)
    if (rst) begin
      queued  <= 10'd1 + 10'(RESERVE);
      written <= 1'b0;
    end else begin
      queued  <= queued + (d_start && d_admit_header ? 10'd1 + (d_admit_data ? 10'(d_entries) : 10'd0) : 10'd0)
                        - 10'(written);
      written <= fifo_wr_en;
    end

  // pairs of the window: the counters follow the window position, and a pair
  // is passed on when the line was admitted. The counts after the first pair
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
  logic        first_pair;
  logic        pair_valid;
  logic        pair_last;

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

  assign first_pair = d_admit_data && (d_starting ? start_takes_first : open_takes_first);
  assign pair_valid = d_start ? first_pair : d_valid && taken && skip_count == '0 && pairs_count != '0;
  assign pair_last  = !d_start && pairs_count == 10'd1;

  always_ff @(posedge pix_clk) begin
    if (d_start) begin
      skip_count  <= d_starting ? start_skip : open_skip;
      pairs_count <= d_in_window ? (d_starting ? start_pairs : open_pairs) : '0;
      taken       <= d_admit_data;
    end else if (d_valid) begin
      skip_count  <= skip_count - 9'(skip_count != '0);
      pairs_count <= pairs_count - 10'(skip_count == '0 && pairs_count != '0);
    end
    if (rst) begin
      taken       <= 1'b0;
      pairs_count <= '0;
    end
  end

  // gearbox: four pairs make three entries, and a line of an odd number of
  // words leaves half an entry, which goes out padded a cycle later
  logic        e_valid;
  logic        e_last;
  logic [47:0] e_pair;
  logic        e_header;
  logic        e_record_end;
  logic [63:0] e_header_data;
  logic [1:0]  phase;
  logic [47:0] held;
  logic        flush;

  always_ff @(posedge pix_clk) begin
    e_valid       <= pair_valid && !rst;
    e_last        <= pair_last;
    e_header      <= d_start && d_admit_header && !rst;
    e_record_end  <= !d_admit_data;
    e_header_data <= header;
    // bytes of the pair in stream order, the first in [47:40]
    for (int b = 0; b < 6; b++)
      e_pair[47 - 8 * b -: 8] <= d_data[8 * b +: 8];
  end

  always_ff @(posedge pix_clk) begin
    if (e_header)
      fifo_wr_data <= e_header_data;
    else if (flush)
      fifo_wr_data <= {held[31:0], 32'd0};
    else
      case (phase)
        2'd1:    fifo_wr_data <= {held, e_pair[47:32]};
        2'd2:    fifo_wr_data <= {held[31:0], e_pair[47:16]};
        default: fifo_wr_data <= {held[15:0], e_pair};
      endcase

    if (e_valid)
      held <= e_pair;

    if (rst) begin
      phase      <= '0;
      flush      <= 1'b0;
      fifo_wr_en <= 1'b0;
    end else begin
      fifo_wr_en <= e_header || flush || (e_valid && phase != 2'd0);
      flush      <= e_valid && e_last && phase == 2'd1;
      if (e_valid)
        phase <= e_last ? 2'd0 : phase + 2'd1;
    end
  end

  // a record is complete after its last entry. The count steps eight cycles
  // later, so that the fifo's own write pointer, which crosses on the same
  // kind of synchronizer, is seen in sys_clk no later than the count.
  logic       record_written;
  logic [7:0] commit_delay;
  logic [9:0] records;

  always_ff @(posedge pix_clk)
    if (rst) begin
      record_written <= 1'b0;
      commit_delay   <= '0;
      records        <= '0;
      records_gray   <= '0;
      lowest         <= 9'd256;
    end else begin
      record_written <= (e_header && e_record_end) || flush || (e_valid && e_last && phase == 2'd3);
      commit_delay   <= {commit_delay[6:0], record_written};
      if (commit_delay[7]) begin
        records      <= records + 10'd1;
        records_gray <= (records + 10'd1) ^ ((records + 10'd1) >> 1);
      end
      if (fifo_wr_free_valid && fifo_wr_free < lowest)
        lowest <= fifo_wr_free;
    end

`ifndef SYNTHESIS
  always @(posedge pix_clk)
    if (!rst && e_header && (flush || (e_valid && phase != 2'd0)))
      $error("capture_pixel: line header met the last entry of the line before");
`endif

endmodule
