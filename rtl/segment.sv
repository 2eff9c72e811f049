module segment
  import rmc_pkg::*;
(
  input  logic        pix_clk,
  input  logic        pix_rst,

  input  logic        ink_valid,
  input  logic [79:0] ink_data,
  input  logic        ink_first,
  input  logic        ink_last,
  input  logic [15:0] ink_y,
  input  logic        ink_gap,
  input  logic        ink_long_gap,
  input  logic        ink_change,

  output logic        rec_valid,
  output logic [71:0] rec_data,
  input  logic [9:0]  fifo_free,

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

  localparam int SKID_LOG2  = 5;
  localparam int LINE_QUEUE = 4;

  // planes 0 to 3 keep their skid buffers in block RAM, the spot plane's is in LUT RAM
  localparam int BLOCK_SKIDS = 4;

  // a run in a skid buffer: start, end, W, S
  localparam int RUN_BITS = 10 + 10 + 18 + 27;

  // thresholds, taken at the start of a line
  logic [7:0] threshold_shadow [PLANES];
  logic [7:0] threshold        [PLANES];

  always_ff @(posedge pix_clk)
    for (int p = 0; p < PLANES; p++)
      if (pix_rst)
        threshold[p] <= 8'h80;
      else if (ink_valid && ink_first)
        threshold[p] <= threshold_shadow[p];

  // threshold stage
  logic             a_valid;
  logic             a_first;
  logic             a_last;
  logic [15:0]      a_y;
  logic             a_gap;
  logic             a_long_gap;
  logic             a_change;
  logic [8:0]       a_pair;
  logic [1:0]       a_on     [PLANES];
  logic [7:0]       a_weight [PLANES][2];

  always_ff @(posedge pix_clk) begin
    a_valid <= ink_valid && !pix_rst;
    if (ink_valid) begin
      a_first    <= ink_first;
      a_last     <= ink_last;
      a_y        <= ink_y;
      a_gap      <= ink_gap;
      a_long_gap <= ink_long_gap;
      a_change   <= ink_change;
      a_pair     <= ink_first ? 9'd0 : a_pair + 9'd1;
      for (int p = 0; p < PLANES; p++)
        for (int q = 0; q < 2; q++) begin
          logic [7:0] level;
          logic [7:0] limit;
          logic [8:0] above;
          level = ink_data[40*q + 8*p +: 8];
          limit = ink_first ? threshold_shadow[p] : threshold[p];
          above = {1'b0, level} - {1'b0, limit};
          a_on[p][q]     <= !above[8] && above[7:0] != 0;
          a_weight[p][q] <= above[8] ? 8'd0 : above[7:0];
        end
    end
  end

  // held pair, waiting for the even pixel of the next pair
  logic        h_valid;
  logic        h_first;
  logic        h_last;
  logic [15:0] h_y;
  logic        h_gap;
  logic        h_long_gap;
  logic        h_change;
  logic [8:0]  h_pair;
  logic [1:0]  h_on    [PLANES];
  logic [8:0]  h_sum   [PLANES];
  logic [9:0]  h_step  [PLANES];
  logic        h_process;

  assign h_process = h_valid && (h_last || a_valid);

  always_ff @(posedge pix_clk) begin
    if (pix_rst)
      h_valid <= 1'b0;
    else if (a_valid)
      h_valid <= 1'b1;
    else if (h_process)
      h_valid <= 1'b0;

    if (a_valid) begin
      h_first    <= a_first;
      h_last     <= a_last;
      h_y        <= a_y;
      h_gap      <= a_gap;
      h_long_gap <= a_long_gap;
      h_change   <= a_change;
      h_pair     <= a_pair;
      for (int p = 0; p < PLANES; p++) begin
        h_on[p]  <= a_on[p];
        h_sum[p]  <= 9'(a_weight[p][0]) + 9'(a_weight[p][1]);
        h_step[p] <= {a_weight[p][0], 1'b0} + 10'(a_weight[p][1]);
      end
    end
  end

  // Run accumulation. The double sum always takes both pixels of a pair
  // (S += 2A + 2w0 + w1), the weight of a pixel that is off being zero. A
  // run that ends on an even pixel then carries W too many in S, and the
  // serializer takes it off.
  logic                open      [PLANES];
  logic [9:0]          run_start [PLANES];
  logic [17:0]         run_sum   [PLANES];
  logic [26:0]         run_moment[PLANES];

  // The pair step of the double sum is kept as a sum of its own, so that
  // synthesis builds two carry chains. Merged into one three-operand sum it
  // gets a layer of full adders in LUTs ahead of one chain, which costs more.
  (* keep *) logic [18:0] moment_step[PLANES];

  for (genvar p = 0; p < PLANES; p++) begin : gen_step
    assign moment_step[p] = {run_sum[p], 1'b0} + 19'(h_step[p]);
  end

  logic                e_valid   [PLANES];
  logic [RUN_BITS-1:0] e_run     [PLANES];
  logic                e_start;
  logic                e_end;
  logic [18:0]         e_line;

  always_ff @(posedge pix_clk) begin
    e_start <= 1'b0;
    e_end   <= 1'b0;
    for (int p = 0; p < PLANES; p++)
      e_valid[p] <= 1'b0;

    if (pix_rst)
      for (int p = 0; p < PLANES; p++) begin
        open[p]       <= 1'b0;
        run_sum[p]    <= '0;
        run_moment[p] <= '0;
      end
    else if (h_process) begin
      e_start <= h_first;
      e_end   <= h_last;
      e_line  <= {h_y, h_gap, h_long_gap, h_change};

      for (int p = 0; p < PLANES; p++) begin
        logic        even_on;
        logic        odd_on;
        logic        next_on;
        logic [17:0] base_sum;
        logic [26:0] base_moment;
        logic [17:0] new_sum;
        logic [26:0] new_moment;
        logic [9:0]  start;

        even_on     = h_on[p][0];
        odd_on      = h_on[p][1];
        next_on     = !h_last && a_on[p][0];
        base_sum    = run_sum[p];
        base_moment = run_moment[p];
        new_sum     = base_sum + 18'(h_sum[p]);
        new_moment  = base_moment + 27'(moment_step[p]);
        start       = open[p] ? run_start[p] : {h_pair, !even_on};

        open[p]       <= odd_on && next_on;
        run_start[p]  <= start;
        // the sums rest at zero between runs
        run_sum[p]    <= odd_on && next_on ? new_sum : 18'd0;
        run_moment[p] <= odd_on && next_on ? new_moment : 27'd0;

        e_valid[p] <= (even_on && !odd_on) || (odd_on && !next_on);
        e_run[p]   <= {start, h_pair, odd_on, new_sum, new_moment};
      end
    end
  end

  // skid buffers
  logic [PLANES-1:0][SKID_LOG2:0]  wr_ptr;
  logic [PLANES-1:0][SKID_LOG2:0]  rd_ptr;
  logic [PLANES-1:0][SKID_LOG2:0]  free_ptr;
  logic [PLANES-1:0]               skid_push;
  logic [PLANES-1:0]               skid_pop;
  wire  [PLANES-1:0][RUN_BITS-1:0] skid_out;
  logic [PLANES-1:0][RUN_BITS-1:0] skid_held;
  logic [2:0]          push_drops;
  logic                line_taken;

  // full when the pointers differ in their top bit only
  always_comb begin
    push_drops = '0;
    for (int p = 0; p < PLANES; p++) begin
      skid_push[p] = e_valid[p] && line_taken
                  && (wr_ptr[p] ^ free_ptr[p]) != (SKID_LOG2 + 1)'(1 << SKID_LOG2);
      push_drops   = push_drops + 3'(e_valid[p] && !skid_push[p]);
    end
  end

  // A plane that was not picked reads zero, so the planes can be ORed. The
  // reset goes into the EBR output register. In the cycle after a pick the
  // free pointer of the picked plane is the read pointer before the pick, so
  // it serves as the read address and no shared address has to be chosen.
  for (genvar p = 0; p < PLANES; p++) begin : gen_skid
    if (p < BLOCK_SKIDS) begin : gen_block
      (* ram_style = "block", no_rw_check *) logic [RUN_BITS-1:0] memory [1 << SKID_LOG2];
      logic [RUN_BITS-1:0] read_data;

      always_ff @(posedge pix_clk) begin
        if (skid_push[p])
          memory[wr_ptr[p][SKID_LOG2-1:0]] <= e_run[p];
        if (!skid_pop[p])
          read_data <= '0;
        else
          read_data <= memory[free_ptr[p][SKID_LOG2-1:0]];
      end

      assign skid_out[p] = read_data;
    end else begin : gen_lut
      (* ram_style = "distributed", no_rw_check *) logic [RUN_BITS-1:0] memory [1 << SKID_LOG2];

      logic                 read_late;
      logic [SKID_LOG2-1:0] address_late;

      // The LUT RAM is read a cycle late, straight into the register that
      // holds the EBR outputs, so it needs no output register of its own. Its
      // entry is freed in that cycle at the earliest and rewritten at the
      // clock edge that ends it, so the read still sees the run.
      always_ff @(posedge pix_clk) begin
        if (skid_push[p])
          memory[wr_ptr[p][SKID_LOG2-1:0]] <= e_run[p];
        read_late    <= skid_pop[p];
        address_late <= free_ptr[p][SKID_LOG2-1:0];
      end

      assign skid_out[p] = read_late ? memory[address_late] : '0;
    end
  end

  // line queues, one entry per line from its first pair to its end-of-line record
  logic [1:0]                     queue_head;
  logic [2:0]                     start_count;
  logic [PLANES-1:0][SKID_LOG2:0] wr_next;
  logic [18:0]                    head_line;
  logic [PLANES-1:0][SKID_LOG2:0] head_ptr;
  logic                           head_dropped;
  logic                           end_dropped;
  logic [2:0]                     end_count;
  logic                line_dropped;
  logic                line_skipped;
  logic                change_skipped;
  logic                skipping;
  logic                queue_pop;

  // A line that finds the queue full is skipped whole. The next line taken
  // carries its long gap, its dropped runs and its plane change.
  // the test ignores a pop in the same cycle to keep it off the fifo timing path
  assign line_taken = e_start ? start_count != 3'(LINE_QUEUE) : !skipping;

  always_comb
    for (int p = 0; p < PLANES; p++)
      wr_next[p] = wr_ptr[p] + (SKID_LOG2 + 1)'(skid_push[p]);

  // queue entries in LUT RAM, read at the head
  (* ram_style = "distributed" *) logic [18:0] start_queue [LINE_QUEUE];
  (* ram_style = "distributed" *) logic [PLANES*(SKID_LOG2+1):0] end_queue [LINE_QUEUE];

  assign end_dropped = line_dropped || push_drops != 0 || (e_start && line_skipped);

  always_ff @(posedge pix_clk) begin
    if (!pix_rst && e_start && line_taken)
      start_queue[queue_head + start_count[1:0]] <= {e_line[18:2], e_line[1] || line_skipped,
                                                     e_line[0] || change_skipped};
    if (!pix_rst && e_end && line_taken)
      end_queue[queue_head + end_count[1:0]] <= {end_dropped, wr_next};
  end

  assign head_line                = start_queue[queue_head];
  assign {head_dropped, head_ptr} = end_queue[queue_head];

  // serializer
  typedef enum logic [1:0] {
    SER_SOL,
    SER_RUNS,
    SER_EOL
  } ser_state_t;

  ser_state_t          ser_state;
  logic                room_header;
  logic                room_run;
  logic [PLANES-1:0]   pending;
  logic [PLANES-1:0]   limit_now;
  logic [PLANES-1:0]   limit_next;
  logic [PLANES-1:0]   drained;
  logic [2:0]          last_plane;
  logic                pick_valid;
  logic [2:0]          pick;
  logic                read_valid;
  logic [2:0]          read_plane;
  logic                w_valid;
  logic                ser_idle;
  logic [2:0]          w_plane;
  logic                x_valid;
  logic [2:0]          x_plane;
  logic                ser_dropped;
  logic                header_sol;
  logic                header_eol;
  logic                pop_drop;
  logic [RUN_BITS-1:0] run_out;

  always_comb begin
    run_out = '0;
    for (int p = 0; p < PLANES; p++)
      run_out = run_out | skid_held[p];
  end

  // Room tests, registered a cycle ahead to keep the fifo's free count off the
  // queue pop. Only the write of the record in rec_data takes a place (a flush
  // aside), so fifo_free - rec_valid bounds the next free count from below, and
  // the tests only miss places read in the last cycle. places_after[k] is set
  // for at least k places besides the record in rec_data. A run leaves two
  // places for the end and start of line records.
  logic [4:1] places_after;

  always_ff @(posedge pix_clk)
    for (int k = 1; k <= 4; k++)
      places_after[k] <= fifo_free[9:3] != '0 || fifo_free[2:0] >= 3'(k) + 3'(rec_valid);

  assign room_header = rec_valid ? places_after[2] : places_after[1];
  assign room_run    = rec_valid ? places_after[4] : places_after[3];

`ifndef SYNTHESIS
  // the bound that the room tests rest on
  logic       bound_armed;
  logic [9:0] free_last;
  logic       write_last;

  initial bound_armed = 1'b0;

  always @(posedge pix_clk) begin
    bound_armed <= !pix_rst;
    free_last   <= fifo_free;
    write_last  <= rec_valid;
    if (bound_armed && !pix_rst && fifo_free != 0
        && 11'(fifo_free) + 11'(write_last) < 11'(free_last))
      $error("segment: fifo_free fell from %0d to %0d with %0d write", free_last, fifo_free,
             write_last);
  end
`endif

  // pending is registered and a cycle late, which only delays a read
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      logic [SKID_LOG2:0] limit;
      limit         = end_count != 0 ? head_ptr[p] : wr_ptr[p];
      limit_now[p]  = rd_ptr[p] == limit;
      limit_next[p] = rd_ptr[p] + 1'b1 == limit;
      drained[p]    = end_count != 0 && limit_now[p];
    end

    // round robin: the lowest pending plane above the last one picked, else
    // the lowest pending plane
    pick_valid = 1'b0;
    pick       = last_plane;
    for (int p = PLANES - 1; p >= 0; p--)
      if (pending[p]) begin
        pick_valid = 1'b1;
        pick       = 3'(p);
      end
    for (int p = PLANES - 1; p >= 0; p--)
      if (pending[p] && 3'(p) > last_plane)
        pick = 3'(p);

    pick_valid = pick_valid && ser_state == SER_RUNS;

    for (int p = 0; p < PLANES; p++)
      skid_pop[p] = read_valid && read_plane == 3'(p);

    header_sol = ser_state == SER_SOL && start_count != 0 && !x_valid && room_header;
    header_eol = ser_state == SER_EOL && ser_idle && room_header;
    pop_drop   = x_valid && !room_run;
  end

  assign queue_pop = header_eol;

  // line record fields
  logic [1:0]  record_kind;
  logic [17:0] header_fields;

  assign record_kind   = header_sol ? REC_SOL : header_eol ? REC_EOL : REC_RUN;
  assign header_fields = header_sol ? {head_line[1], head_line[2], head_line[18:3]}
                       : header_eol ? {head_line[0], head_dropped || ser_dropped || pop_drop,
                                       head_line[18:3]}
                       : 18'd0;

`ifndef SYNTHESIS
  always @(posedge pix_clk)
    if (!pix_rst && (header_sol || header_eol) && run_out != '0)
      $error("segment: line record written over a run");
`endif

  // the dropped flag is cleared and set through its data input, with no enable
  // or set/reset of its own, so that it shares a control set with the queue
  // logic and the placer keeps it beside it (a flag with its own LUT-driven
  // enable was placed far from its logic on one seed and missed pix_clk);
  // cleared at reset and by a taken line's end, set by a drop in a taken
  // line or by a taken line that follows a skipped one
  always_ff @(posedge pix_clk)
    line_dropped <= !(pix_rst || (e_end && line_taken)) &&
                    (line_dropped || (push_drops != 0 && line_taken) ||
                     (e_start && line_taken && line_skipped));

  // last plane through the data input, with no enable or reset of its own,
  // so that placement keeps it beside the pick logic
  always_ff @(posedge pix_clk)
    last_plane <= {3{!pix_rst}} & ((pick & {3{pick_valid}}) | (last_plane & {3{!pick_valid}}));

  always_ff @(posedge pix_clk) begin
    if (pix_rst) begin
      wr_ptr       <= '0;
      rd_ptr       <= '0;
      free_ptr     <= '0;
      pending      <= '0;
      read_valid   <= 1'b0;
      queue_head   <= '0;
      start_count  <= '0;
      end_count    <= '0;
      line_skipped <= 1'b0;
      skipping     <= 1'b0;
      change_skipped <= 1'b0;
      ser_state    <= SER_SOL;
      ser_dropped  <= 1'b0;
      w_valid      <= 1'b0;
      x_valid      <= 1'b0;
      ser_idle     <= 1'b1;
      rec_valid    <= 1'b0;
    end else begin
      logic [2:0] start_level;
      logic [2:0] end_level;

      // producer side
      wr_ptr <= wr_next;

      start_level = start_count - 3'(queue_pop);
      end_level   = end_count - 3'(queue_pop);

      if (queue_pop)
        queue_head <= queue_head + 2'd1;

      // the line after a skipped one starts with the long-gap flag and ends flagged
      if (e_start) begin
        skipping <= !line_taken;
        if (line_taken) begin
          start_level = start_level + 1'b1;
          line_skipped   <= 1'b0;
          change_skipped <= 1'b0;
        end else begin
          line_skipped   <= 1'b1;
          change_skipped <= change_skipped || e_line[0];
        end
      end

      if (e_end && line_taken)
        end_level = end_level + 1'b1;

      start_count <= start_level;
      end_count   <= end_level;

      // serializer side: pick, read, write
      read_valid <= pick_valid;
      for (int p = 0; p < PLANES; p++) begin
        pending[p] <= pick_valid && pick == 3'(p) ? !limit_next[p] : !limit_now[p];
        if (pick_valid && pick == 3'(p)) begin
          rd_ptr[p]  <= rd_ptr[p] + 1'b1;
          read_plane <= 3'(p);
        end
      end

      // an entry picked in one cycle is read from the EBR in the next
      free_ptr <= rd_ptr;

      // the EBR outputs go straight to registers, the planes are merged after them
      w_valid   <= read_valid;
      w_plane   <= read_plane;
      x_valid   <= w_valid;
      x_plane   <= w_plane;
      skid_held <= skid_out;

      // read_valid, w_valid and x_valid all clear in the next cycle
      ser_idle <= !pick_valid && !read_valid && !w_valid;

      // rec_data is only looked at with rec_valid, so it needs no hold. Bit
      // 45 of a run is the low bit of its end, and [44:27] is its W. A line
      // record is only written with x_valid clear, when every skid output is
      // zero, so its fields are ORed into the run fields.
      rec_valid <= x_valid && !pop_drop;
      rec_data  <= {record_kind, 2'b00, header_sol || header_eol ? 3'd0 : x_plane,
                    run_out[RUN_BITS-1:27],
                    (run_out[26:0] - (run_out[45] ? 27'd0 : 27'(run_out[44:27])))
                    | 27'(header_fields)};
      if (pop_drop)
        ser_dropped <= 1'b1;

      case (ser_state)
        SER_SOL:
          if (header_sol) begin
            rec_valid <= 1'b1;
            ser_state <= SER_RUNS;
          end
        SER_RUNS:
          if (&drained)
            ser_state <= SER_EOL;
        SER_EOL:
          if (header_eol) begin
            rec_valid   <= 1'b1;
            ser_dropped <= 1'b0;
            ser_state   <= SER_SOL;
          end
        default: ;
      endcase
    end
  end

  // counters
  logic [31:0] runs_dropped;
  logic [2:0]  drops;
  logic [31:0] lines_segmented;

  always_ff @(posedge pix_clk)
    if (pix_rst) begin
      runs_dropped    <= '0;
      drops           <= '0;
      lines_segmented <= '0;
    end else begin
      drops           <= push_drops + 3'(pop_drop);
      runs_dropped    <= runs_dropped + 32'(drops);
      if (queue_pop)
        lines_segmented <= lines_segmented + 1'b1;
    end

  // register port
  logic        threshold_hit;
  logic        counter_hit;
  logic        reading;
  logic [31:0] counter_read;

  assign threshold_hit = reg_addr[11:3] == 9'h100 && reg_addr[2:0] < 3'(PLANES);
  assign counter_hit   = reg_addr[11:1] == 11'h408;
  assign reading       = reg_req && !reg_write && !pix_rst;
  assign counter_read  = reg_addr[0] ? lines_segmented : runs_dropped;

  always_ff @(posedge pix_clk) begin
    reg_ack   <= reg_req;
    reg_error <= reg_req && (pix_rst || !(threshold_hit || counter_hit));

    // the read data is zero in every cycle without a read
    if (reading && threshold_hit)
      reg_rdata <= {24'd0, threshold_shadow[reg_addr[2:0]]};
    else if (reading && counter_hit)
      reg_rdata <= counter_read;
    else
      reg_rdata <= '0;

    if (pix_rst)
      for (int p = 0; p < PLANES; p++)
        threshold_shadow[p] <= 8'h80;
    else if (reg_req && reg_write && threshold_hit)
      threshold_shadow[reg_addr[2:0]] <= reg_wdata[7:0];
  end

endmodule
