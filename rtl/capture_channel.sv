// read side of one camera's write fifo, in front of the shared writer
module capture_channel (
  input  logic        clk,
  input  logic        rst,
  input  logic        pix_rst,

  // write fifo, read side
  output logic        fifo_rd_en,
  input  logic [63:0] fifo_rd_data,
  input  logic        fifo_rd_empty,
  input  logic [9:0]  records_gray,

  // writer
  output logic [31:0] word,
  output logic [2:0]  ahead_count,
  output logic        record_ready,
  output logic        reset_due,
  input  logic        word_pop,
  input  logic        record_done,
  input  logic        abort
);

  // show-ahead: the head entry, the next entry, and the fifo's output
  // register behind them. Words leave the head high half first, and the end
  // of a record drops the rest of its last entry, the pad word of a line of
  // an odd number of words. The fifo is read only into an empty output
  // register, which keeps the word takes out of the fifo's read logic.
  //
  // A pop is applied a cycle late, from a flop, so that the controller's take
  // reaches no more than that flop. Until then the word and the count shown
  // are those after the pop, and the word never comes straight from the
  // block ram.
  logic [63:0] head;
  logic [63:0] next;
  logic        head_valid;
  logic        next_valid;
  logic        out_valid;
  logic        half;
  logic        popped;
  logic        head_free;
  logic        head_advance;
  logic        next_advance;
  logic        holding;
  logic        clear;
  logic        reset_due_read;

  always_comb
    case ({popped, half})
      2'b00:   word = head[63:32];
      2'b01:   word = head[31:0];
      2'b10:   word = head[31:0];
      default: word = next[63:32];
    endcase

  assign head_free    = !head_valid || (record_done && half) || (popped && half);
  assign head_advance = head_free && next_valid;
  assign next_advance = (!next_valid || head_advance) && out_valid;
  assign fifo_rd_en   = !reset_due_read && !rst && !out_valid;
  assign ahead_count  = 3'({head_valid, 1'b0}) - 3'(half) + 3'({next_valid, 1'b0})
                      + 3'({out_valid, 1'b0}) - 3'(popped);

  always_ff @(posedge clk) begin
    if (head_advance)
      head <= next;
    if (next_advance)
      next <= fifo_rd_data;

    if (rst || clear) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      out_valid  <= 1'b0;
      popped     <= 1'b0;
    end else begin
      popped     <= word_pop;
      out_valid  <= (fifo_rd_en && !fifo_rd_empty) || (out_valid && !next_advance);
      next_valid <= next_advance || (next_valid && !head_advance);
      if (head_free)
        head_valid <= next_valid;
    end

    // The clears of the half flag go into its data input, not into a
    // set/reset input of its own, so that it shares the channel's control set
    // and the placer keeps it beside its logic (a flag with its own LUT-driven
    // reset was placed 35 to 45 tiles away on two seeds and missed sys_clk).
    half <= !(rst || clear || head_free) && (half || popped);
  end

  // records committed by the pixel side
  logic       pix_rst_sys;
  logic [9:0] records_sys_gray;
  logic [9:0] records_used;

  cdc_sync u_pix_rst_sync (.clk(clk), .d(pix_rst), .q(pix_rst_sys));
  cdc_sync #(.WIDTH(10)) u_records_sync (.clk(clk), .d(records_gray), .q(records_sys_gray));

  // record_ready is formed from the next values of the used count and of
  // reset_due, so that the writer's choice starts from a register
  logic [9:0] seen_next;
  logic [9:0] seen;
  logic [9:0] used_next;
  logic [9:0] used_plus;
  logic       reset_due_next;

  always_comb begin
    for (int i = 0; i < 10; i++)
      seen_next[i] = ^(records_sys_gray >> i);
    if (clear)
      used_next = '0;
    else if (record_done)
      used_next = used_plus;
    else
      used_next = records_used;
    if (pix_rst_sys)
      reset_due_next = 1'b1;
    else if (abort)
      reset_due_next = 1'b0;
    else
      reset_due_next = reset_due;
  end

  // in reset both counts and reset_due clear, which leaves rst out of the
  // compare. The three possible next counts are compared in parallel and
  // chosen last, with records_used + 1 kept in a register of its own.
  logic differs_clear;
  logic differs_done;
  logic differs_hold;

  // the committed count in binary is registered once more after the
  // synchronizer, which keeps the Gray decode off record_ready; it only ever
  // shows fewer records than were committed
  always_ff @(posedge clk)
    seen <= seen_next;

  assign differs_clear = seen != '0;
  assign differs_done  = seen != used_plus;
  assign differs_hold  = seen != records_used;

  // the writer's record_done arrives from far away, so both of its outcomes
  // are formed first and it only picks between them
  (* keep *) logic ready_after_done;
  (* keep *) logic ready_after_hold;

  assign ready_after_done = rst ? differs_clear
                          : (clear ? differs_clear : differs_done) && !reset_due_next;
  assign ready_after_hold = rst ? differs_clear
                          : (clear ? differs_clear : differs_hold) && !reset_due_next;

  always_ff @(posedge clk)
    record_ready <= record_done ? ready_after_done : ready_after_hold;

  // own copy of reset_due for the fifo read enable, so that the output copy
  // can be placed by the writer and this one by the fifo's rd_ready
  (* keep *) always_ff @(posedge clk)
    if (rst)
      reset_due_read <= 1'b0;
    else
      reset_due_read <= reset_due_next;

`ifndef SYNTHESIS
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst)
      reset_seen <= 1'b1;
    if (reset_seen && !rst && used_plus !== records_used + 10'd1)
      $error("capture_channel: used_plus %0d is not records_used %0d + 1", used_plus, records_used);
    if (reset_seen && reset_due_read !== reset_due)
      $error("capture_channel: reset_due copy out of step");
  end
`endif

  // a pixel side reset stops the reads until the writer has ended the
  // camera's open window. The writer may finish a burst from the words read
  // ahead first, and those are dropped only when it aborts.
  assign clear = abort || holding;

  always_ff @(posedge clk)
    if (rst) begin
      reset_due    <= 1'b0;
      holding      <= 1'b0;
      records_used <= '0;
      used_plus    <= 10'd1;
    end else begin
      if (pix_rst_sys)
        reset_due <= 1'b1;
      else if (abort)
        reset_due <= 1'b0;
      holding <= (abort || holding) && pix_rst_sys;
      records_used <= used_next;
      used_plus    <= used_next + 10'd1;
    end

endmodule
