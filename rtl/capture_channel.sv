module capture_channel #(
  parameter int CAMERA = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        pix_rst,

  // write fifo, read side
  output logic        fifo_rd_en,
  input  logic [63:0] fifo_rd_data,
  input  logic        fifo_rd_empty,
  input  logic [9:0]  records_gray,

  // slot manager
  output logic        start_req,
  output logic [15:0] start_y,
  output logic [9:0]  start_words,
  output logic [13:0] start_lines,
  input  logic        start_done,
  input  logic        start_ok,
  input  logic [2:0]  start_slot,
  output logic        end_req,
  output logic [2:0]  end_slot,
  output logic        end_incomplete,
  input  logic        end_done,
  output logic [7:0]  dropped_lines,

  // sdram write bursts
  output logic        burst_req,
  output logic [22:0] burst_addr,
  output logic [8:0]  burst_length,
  input  logic        burst_grant,
  input  logic        burst_done,
  input  logic        wr_take,
  output logic [31:0] wr_data
);

  // show-ahead of two entries: the head entry, and the fifo's own output
  // register behind it. Words leave the head entry high half first, and the
  // rest of an entry is dropped at the end of a record, which skips the pad
  // word of a line of an odd number of words.
  logic [63:0] head;
  logic        head_valid;
  logic        next_valid;
  logic        half;
  logic        flush;
  logic        word_pop;
  logic        entry_pop;
  logic        head_free;
  logic        advance;
  logic [2:0]  ahead_count;

  assign wr_data     = half ? head[31:0] : head[63:32];
  assign head_free   = !head_valid || entry_pop || (word_pop && half);
  assign advance     = head_free && next_valid;
  assign fifo_rd_en  = !fifo_rd_empty && !flush && !rst && (!next_valid || advance);
  assign ahead_count = 3'({head_valid, 1'b0}) - 3'(half) + 3'({next_valid, 1'b0});

  always_ff @(posedge clk) begin
    if (advance)
      head <= fifo_rd_data;

    if (rst || flush) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      half       <= 1'b0;
    end else begin
      next_valid <= fifo_rd_en || (next_valid && !advance);
      if (head_free) begin
        head_valid <= next_valid;
        half       <= 1'b0;
      end else if (word_pop) begin
        half <= 1'b1;
      end
    end
  end

  // records committed by the pixel side
  logic       pix_rst_sys;
  logic [9:0] records_sys_gray;
  logic [9:0] records_seen;
  logic [9:0] records_used;

  cdc_sync u_pix_rst_sync (.clk(clk), .d(pix_rst), .q(pix_rst_sys));
  cdc_sync #(.WIDTH(10)) u_records_sync (.clk(clk), .d(records_gray), .q(records_sys_gray));

  always_ff @(posedge clk)
    for (int i = 0; i < 10; i++)
      records_seen[i] <= ^(records_sys_gray >> i);

  // record parser
  typedef enum logic [3:0] {
    S_IDLE,
    S_DECIDE,
    S_CLOSE,
    S_START,
    S_BURST,
    S_WRITE,
    S_DISCARD,
    S_FINISH,
    S_END,
    S_ABORT,
    S_HOLD
  } state_t;

  state_t      state;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] h;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        open;
  logic        started;
  logic [7:0]  open_id;
  logic        has_slot;
  logic [2:0]  slot;
  logic        incomplete;
  logic [22:0] address;
  logic [9:0]  words_left;
  logic [8:0]  piece;
  logic [9:0]  row_left;

  logic h_first, h_last, h_data;
  logic [6:0]  h_lost;
  logic [7:0]  h_id;
  logic [15:0] h_y;
  logic [9:0]  h_words;
  logic [17:0] h_offset;

  assign h_first  = h[63];
  assign h_last   = h[62];
  assign h_data   = h[61];
  assign h_y      = h[60:45];
  assign h_id     = h[44:37];
  assign h_lost   = h[36:30];
  assign h_words  = h[29:20];
  assign h_offset = h_first ? '0 : h[17:0];

  // slot s of camera c starts at word (8c + s) x 196,608
  logic [4:0]  slot_number;
  logic [6:0]  slot_index;
  logic [22:0] slot_base;

  assign slot_number = {2'(CAMERA), slot};
  assign slot_index  = {1'b0, slot_number, 1'b0} + 7'(slot_number);
  assign slot_base  = {slot_index, 16'h0000};

  assign row_left = 10'd512 - 10'(address[8:0]);

  always_comb begin
    piece = 9'd256;
    if (words_left < 10'(piece))
      piece = 9'(words_left);
    if (row_left < 10'(piece))
      piece = 9'(row_left);
  end

  assign word_pop  = wr_take || (state == S_DISCARD && ahead_count != '0 && words_left != '0);
  assign entry_pop = (state == S_IDLE && records_seen != records_used && head_valid)
                  || (state == S_FINISH && half);

  assign start_y     = h_y;
  assign start_words = h_words;
  assign start_lines = h_first ? h[13:0] : '0;
  assign end_slot    = slot;

  always_ff @(posedge clk) begin
    flush         <= 1'b0;
    dropped_lines <= '0;

    if (rst) begin
      state     <= S_IDLE;
      open      <= 1'b0;
      start_req <= 1'b0;
      end_req   <= 1'b0;
      burst_req <= 1'b0;
      records_used <= '0;
    end else begin
      case (state)
        S_IDLE:
          if (records_seen != records_used && head_valid) begin
            h       <= head;
            started <= 1'b0;
            state   <= S_DECIDE;
          end

        S_DECIDE:
          if ((h_first && !started) || !open || h_id != open_id) begin
            if (open && has_slot) begin
              end_req        <= 1'b1;
              end_incomplete <= 1'b1;
              state          <= S_CLOSE;
            end else begin
              start_req <= 1'b1;
              state     <= S_START;
            end
          end else begin
            state <= S_FINISH;
            if (h_data && has_slot) begin
              address    <= slot_base + 23'(h_offset);
              words_left <= h_words;
              state      <= S_BURST;
            end else if (h_data) begin
              words_left <= h_words;
              state      <= S_DISCARD;
            end
          end

        // a window whose last line never arrived ends incomplete
        S_CLOSE:
          if (end_done) begin
            end_req   <= 1'b0;
            open      <= 1'b0;
            start_req <= 1'b1;
            state     <= S_START;
          end

        S_START:
          if (start_done) begin
            start_req  <= 1'b0;
            open       <= 1'b1;
            open_id    <= h_id;
            has_slot   <= start_ok;
            slot       <= start_slot;
            incomplete <= !h_first;
            started    <= 1'b1;
            state      <= S_DECIDE;
          end

        S_BURST:
          if (words_left == '0) begin
            state <= S_FINISH;
          end else if (!burst_req && 3'(ahead_count) >= (words_left < 10'd3 ? 3'(words_left) : 3'd3)) begin
            burst_req    <= 1'b1;
            burst_addr   <= address;
            burst_length <= piece;
          end else if (burst_grant) begin
            burst_req  <= 1'b0;
            address    <= address + 23'(burst_length);
            words_left <= words_left - 10'(burst_length);
            state      <= S_WRITE;
          end

        S_WRITE:
          if (burst_done)
            state <= S_BURST;

        S_DISCARD:
          if (words_left == '0)
            state <= S_FINISH;
          else if (ahead_count != '0)
            words_left <= words_left - 10'd1;

        S_FINISH: begin
          records_used  <= records_used + 10'd1;
          dropped_lines <= 8'(h_lost) + 8'(!h_data);
          if (h_lost != '0 || !h_data)
            incomplete <= 1'b1;
          if (h_last && has_slot) begin
            end_req        <= 1'b1;
            end_incomplete <= incomplete || h_lost != '0 || !h_data;
            state          <= S_END;
          end else begin
            if (h_last)
              open <= 1'b0;
            state <= S_IDLE;
          end
        end

        S_END:
          if (end_done) begin
            end_req <= 1'b0;
            open    <= 1'b0;
            state   <= S_IDLE;
          end

        // a pixel side reset ends the open window incomplete and drops
        // whatever was read ahead
        S_ABORT:
          if (end_done || !end_req) begin
            end_req      <= 1'b0;
            open         <= 1'b0;
            records_used <= '0;
            flush        <= 1'b1;
            state        <= S_HOLD;
          end

        S_HOLD: begin
          flush <= 1'b1;
          if (!pix_rst_sys)
            state <= S_IDLE;
        end

        default:
          state <= S_IDLE;
      endcase

      // a burst under way is finished first, because the controller takes
      // every word that it was given
      if (pix_rst_sys && state != S_WRITE && state != S_ABORT && state != S_HOLD
          && !(state == S_BURST && burst_req) && !end_req && !start_req) begin
        state     <= S_ABORT;
        burst_req <= 1'b0;
        if (open && has_slot) begin
          end_req        <= 1'b1;
          end_incomplete <= 1'b1;
        end
      end
    end
  end

endmodule
