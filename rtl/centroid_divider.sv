module centroid_divider #(
  parameter int QUEUE_LOG2 = 4
) (
  input  logic           clk,
  input  logic           rst,

  input  logic           in_valid,
  input  logic           in_tick,
  input  logic [2:0]     in_plane,
  input  logic [15:0]    in_first,
  input  logic [11:0]    in_height,
  input  logic [4:0]     in_flags,
  input  logic [29:0]    in_weight,
  input  logic [39:0]    in_moment_x,
  input  logic [42:0]    in_moment_y,
  input  logic [21:0]    in_pixels,
  input  logic [9:0]     in_xmin,
  input  logic [9:0]     in_xmax,
  output logic           queue_full,
  output logic           out_stalled,

  output logic           obj_valid,
  output logic [159:0]   obj_data,
  input  logic           obj_ready,
  output logic           obj_emitted
);

  localparam int DEPTH = 1 << QUEUE_LOG2;

  typedef struct packed {
    logic        tick;
    logic [2:0]  plane;
    logic [15:0] first;
    logic [11:0] height;
    logic [4:0]  flags;
    logic [29:0] weight;
    logic [39:0] moment_x;
    logic [42:0] moment_y;
    logic [21:0] pixels;
    logic [9:0]  xmin;
    logic [9:0]  xmax;
  } entry_t;

  // queue. The wide fields sit in block ram, read at the address of the
  // following cycle, and the rest in LUT RAM at the current address.
  typedef struct packed {
    logic        tick;
    logic [2:0]  plane;
    logic [4:0]  flags;
    logic [29:0] weight;
    logic [39:0] moment_x;
    logic [42:0] moment_y;
    logic [21:0] pixels;
  } wide_t;

  typedef struct packed {
    logic [15:0] first;
    logic [11:0] height;
    logic [9:0]  xmin;
    logic [9:0]  xmax;
  } narrow_t;

  (* no_rw_check, ram_style = "block" *) wide_t queue_wide [DEPTH];
  narrow_t               queue_narrow [DEPTH];
  logic [QUEUE_LOG2:0]   wr_ptr;
  logic [QUEUE_LOG2:0]   wr_ptr_seen;
  logic [QUEUE_LOG2:0]   rd_ptr;
  logic [QUEUE_LOG2:0]   rd_ptr_next;
  wide_t                 head_wide;
  narrow_t               head_narrow;
  entry_t                head;
  logic                  queue_empty;
  logic                  push;
  logic                  pop;

  // full is kept as a register, because the labeler's emission slot decides on it
  logic [QUEUE_LOG2:0] count_next;

  assign push        = in_valid && !queue_full;
  assign count_next  = (wr_ptr - rd_ptr) + (QUEUE_LOG2 + 1)'(push) - (QUEUE_LOG2 + 1)'(pop);
  assign rd_ptr_next = rd_ptr + (QUEUE_LOG2 + 1)'(pop);
  assign head_narrow = queue_narrow[rd_ptr[QUEUE_LOG2-1:0]];
  assign head        = {head_wide.tick, head_wide.plane, head_narrow.first, head_narrow.height,
                        head_wide.flags, head_wide.weight, head_wide.moment_x, head_wide.moment_y,
                        head_wide.pixels, head_narrow.xmin, head_narrow.xmax};

  // an entry counts for the reader a cycle after it is written, when the block
  // ram has read it back; a read of the slot being written returns old data
  assign queue_empty = wr_ptr_seen == rd_ptr;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_wide[wr_ptr[QUEUE_LOG2-1:0]]   <= {in_tick, in_plane, in_flags, in_weight, in_moment_x,
                                               in_moment_y, in_pixels};
      queue_narrow[wr_ptr[QUEUE_LOG2-1:0]] <= {in_first, in_height, in_xmin, in_xmax};
    end
  end

  always_ff @(posedge clk)
    head_wide <= queue_wide[rd_ptr_next[QUEUE_LOG2-1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr      <= '0;
      wr_ptr_seen <= '0;
      rd_ptr      <= '0;
      queue_full  <= 1'b0;
    end else begin
      queue_full  <= count_next == (QUEUE_LOG2 + 1)'(DEPTH);
      wr_ptr_seen <= wr_ptr;
      if (push)
        wr_ptr <= wr_ptr + 1'b1;
      rd_ptr <= rd_ptr_next;
    end
  end

  // one object at a time, cx and cy side by side, 24 cycles from the queue head
  // to obj_valid; ticks pass through the same queue behind their objects.
  // Each quotient runs one bit past its width, and that bit rounds it, since
  // floor((n + floor(w / 2)) / w) is floor(n / w) plus one exactly when twice
  // the remainder reaches w. This saves the two wide adders of the dividends.
  typedef enum logic [1:0] {IDLE, DIVIDE, SEND} state_t;

  state_t       state;
  entry_t       work;
  logic [4:0]   step;
  logic [29:0]  remainder_x;
  logic [18:0]  quotient_x;
  logic [29:0]  remainder_y;
  logic [21:0]  quotient_y;
  logic [3:0]   origin;
  logic [17:0]  centroid_x;
  logic [20:0]  rounded_y;
  logic [23:0]  centroid_y;

  logic [30:0]  trial_x;
  logic [30:0]  trial_y;
  logic [30:0]  less_x;
  logic [30:0]  less_y;

  assign pop     = state == IDLE && !queue_empty;
  assign trial_x = {remainder_x, quotient_x[18]};
  assign trial_y = {remainder_y, quotient_y[21]};
  assign less_x  = trial_x - {1'b0, work.weight};
  assign less_y  = trial_y - {1'b0, work.weight};

  always_ff @(posedge clk) begin
    if (rst) begin
      state     <= IDLE;
      obj_valid <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (!queue_empty) begin
            origin      <= head.first[15:12];
            remainder_x <= head.moment_x[39:10];
            quotient_x  <= {head.moment_x[9:0], 9'd0};
            remainder_y <= head.moment_y[42:13];
            quotient_y  <= {head.moment_y[12:0], 9'd0};
            step        <= '0;
            if (head.tick) begin
              quotient_x  <= '0;
              quotient_y  <= {1'b0, head.first[11:0], 9'd0};
              state       <= SEND;
            end else begin
              state <= DIVIDE;
            end
          end

        // the x quotient has 19 bits, so it takes its steps from step 3 on
        DIVIDE: begin
          if (step >= 5'd3) begin
            if (!less_x[30]) remainder_x <= less_x[29:0];
            else             remainder_x <= trial_x[29:0];
            quotient_x <= {quotient_x[17:0], !less_x[30]};
          end
          if (!less_y[30]) remainder_y <= less_y[29:0];
          else             remainder_y <= trial_y[29:0];
          quotient_y <= {quotient_y[20:0], !less_y[30]};
          step <= step + 1'b1;
          if (step == 5'd21)
            state <= SEND;
        end

        SEND:
          if (!obj_valid) begin
            obj_valid <= 1'b1;
          end else if (obj_ready) begin
            obj_valid <= 1'b0;
            state     <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end
  end

  // the work record is loaded in two parts, each enabled by a copy of the pop
  // registered from the state and pointers of the following cycle. The moment
  // fields of work are not used, and the split falls about halfway through
  // the rest.
  localparam int WORK_SPLIT = 140;

  logic       idle_next;
  logic       filled_next;
  logic [1:0] load_work;
  entry_t     loaded;

  assign idle_next   = rst || (state == IDLE && queue_empty) || (state == SEND && obj_valid && obj_ready)
                       || (state != IDLE && state != DIVIDE && state != SEND);
  assign filled_next = !rst && wr_ptr != rd_ptr_next;

  for (genvar k = 0; k < 2; k++) begin : gen_load
    (* keep *) always_ff @(posedge clk) load_work[k] <= idle_next && filled_next;
  end

  always_comb begin
    loaded = head;
    if (head.tick) begin
      loaded.plane  = 3'd7;
      loaded.first  = '0;
      loaded.height = '0;
      loaded.flags  = '0;
      loaded.weight = '0;
      loaded.pixels = '0;
      loaded.xmin   = '0;
      loaded.xmax   = '0;
    end
  end

  always_ff @(posedge clk)
    for (int i = 0; i < $bits(entry_t); i++)
      if (!rst && load_work[i >= WORK_SPLIT ? 0 : 1])
        work[i] <= loaded[i];

`ifndef SYNTHESIS
  logic load_checked;

  initial load_checked = 1'b0;

  always @(posedge clk) begin
    load_checked <= 1'b1;
    if (load_checked && load_work != {2{pop}})
      $error("centroid_divider: work load copies %b differ from pop", load_work);
  end
`endif

  // object record, ticks carry zeros in every field but plane and cy. The
  // quotients are rounded on the way out, and a tick's line is loaded one bit
  // up with a zero rounding bit.
  assign centroid_x = quotient_x[18:1] + 18'(quotient_x[0]);
  assign rounded_y  = quotient_y[21:1] + 21'(quotient_y[0]);
  assign centroid_y = {origin + 4'(rounded_y[20]), rounded_y[19:0]};
  assign obj_data   = {work.plane, centroid_y, centroid_x, work.weight, work.pixels, work.xmin,
                     work.xmax, work.first, work.height, work.flags, 10'd0};

  logic unused_bits;
  assign unused_bits = &{1'b0, work.moment_x, work.moment_y};

  // taken a cycle late, which only delays the drop decision of the labeler
  always_ff @(posedge clk)
    out_stalled <= obj_valid && !obj_ready;
  assign obj_emitted = obj_valid && obj_ready && !work.tick;

endmodule
