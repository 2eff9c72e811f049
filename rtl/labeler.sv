module labeler
  import rmc_pkg::*;
#(
  parameter int LIMIT      = HEIGHT_LIMIT,
  parameter int QUEUE_LOG2 = 4
) (
  input  logic          obj_clk,
  input  logic          obj_rst,

  output logic          fifo_rd_en,
  input  logic [71:0]   fifo_rd_data,
  input  logic          fifo_empty,

  input  logic          abort,
  input  logic          clear_next,

  output logic          obj_valid,
  output logic [159:0]  obj_data,
  input  logic          obj_ready,

  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [11:0]   reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  output logic          reg_error
);

  localparam logic [2:0] OP_NEW  = 3'd0;
  localparam logic [2:0] OP_JOIN = 3'd1;
  localparam logic [2:0] OP_DROP = 3'd2;
  localparam logic [2:0] OP_SOL  = 3'd3;
  localparam logic [2:0] OP_EOL  = 3'd4;

  localparam logic [2:0] SPOT = 3'd4;

  typedef struct packed {
    logic [29:0] weight;
    logic [39:0] moment_x;
    logic [42:0] moment_y;
    logic [21:0] pixels;
    logic [9:0]  xmin;
    logic [9:0]  xmax;
    logic [15:0] first;
    logic [2:0]  plane;
    logic [3:0]  flags;
    logic [1:0]  stamp;
  } moment_t;

  typedef struct packed {
    logic [2:0]  kind;
    logic        first;
    logic        last;
    logic        defer;
    logic [2:0]  plane;
    logic [9:0]  start;
    logic [9:0]  stop;
    logic [17:0] weight;
    logic [26:0] moment;
  } op_t;

  // weight, moments and pixels zero, xmin 1023, xmax 0
  localparam moment_t EMPTY = {30'd0, 40'd0, 43'd0, 22'd0, 10'd1023, 10'd0, 16'd0, 3'd0,
                               4'd0, 2'd0};

  // obj_rst || abort in a registered copy for each part. clear_next is the
  // value that obj_rst || abort takes at the next edge, so every copy changes
  // in exactly the cycle that the OR of the two ports does.
  logic clear_join, clear_front, clear_issue, clear_execute, clear_line, clear_control;
  logic clear_lists, clear_scan, clear_free, clear_emit;

  (* keep *) always_ff @(posedge obj_clk) clear_join    <= clear_next;
  (* keep *) always_ff @(posedge obj_clk) clear_front   <= clear_next;
  (* keep *) always_ff @(posedge obj_clk) clear_issue   <= clear_next;
  (* keep *) always_ff @(posedge obj_clk) clear_execute <= clear_next;
  (* keep *) always_ff @(posedge obj_clk) clear_line    <= clear_next;
  (* keep *) always_ff @(posedge obj_clk) clear_control <= clear_next;
  (* keep *) always_ff @(posedge obj_clk) clear_lists   <= clear_next;
  (* keep *) always_ff @(posedge obj_clk) clear_scan    <= clear_next;
  (* keep *) always_ff @(posedge obj_clk) clear_free    <= clear_next;
  (* keep *) always_ff @(posedge obj_clk) clear_emit    <= clear_next;

`ifndef SYNTHESIS
  logic       clear_checked;
  logic [9:0] clear_copies;

  initial clear_checked = 1'b0;

  assign clear_copies = {clear_join, clear_front, clear_issue, clear_execute, clear_line,
                         clear_control, clear_lists, clear_scan, clear_free, clear_emit};

  always @(posedge obj_clk) begin
    clear_checked <= 1'b1;
    if (clear_checked && clear_copies != {10{obj_rst || abort}})
      $error("labeler: clear copies %b differ from obj_rst || abort", clear_copies);
  end
`endif

  // run fifo intake, four places so that reads can stream. The joiner's bounds
  // (start - 1 but at least 0, stop + 1) and plane index are formed on the way in.
  // Only the fields that the joiner tests are kept in registers, and the record
  // waits in LUT RAM for the operation.
  logic [71:0] intake_record;
  logic [1:0]  intake_write;
  logic [1:0]  intake_read [2];
  logic [11:0] intake [4];
  logic [24:0] intake_bounds [4];
  logic [2:0]  intake_count;
  logic        read_pending;
  logic        intake_take;
  logic [9:0]  arriving_start;
  logic [9:0]  arriving_stop;
  logic [24:0] arriving_bounds;
  logic [11:0] arriving_key;
  logic        arriving_known;
  logic [2:0]  arriving_plane;

  assign fifo_rd_en     = !fifo_empty && (abort || 32'(intake_count) + 32'(read_pending) < 4);
  assign arriving_start = fifo_rd_data[64:55];
  assign arriving_stop  = fifo_rd_data[54:45];
  assign arriving_key   = {fifo_rd_data[71:70], arriving_stop};
  assign arriving_known = 32'(fifo_rd_data[67:65]) < PLANES;

  // a run of plane 5 to 7 is dropped, and its index keeps only the low two
  // bits so that the per-plane state it selects exists
  assign arriving_plane  = {fifo_rd_data[67] && arriving_known, fifo_rd_data[66:65]};
  assign arriving_bounds = {arriving_known, arriving_plane,
                            arriving_start == 10'd0 ? 10'd0 : arriving_start - 10'd1,
                            {1'b0, arriving_stop} + 11'd1};

  // each place is loaded from the one behind it or from the fifo, chosen by the
  // registered count, so the take is the last select before the registers. Four
  // places keep a second record in hand while reads stream, which the joiner's
  // tests of the following cycle need.
  always_ff @(posedge obj_clk) begin
    for (int i = 0; i < 4; i++) begin
      if (intake_take) begin
        if (i < 3 && 32'(intake_count) >= i + 2) begin
          intake[i]        <= intake[(i + 1) % 4];
          intake_bounds[i] <= intake_bounds[(i + 1) % 4];
        end else begin
          intake[i]        <= arriving_key;
          intake_bounds[i] <= arriving_bounds;
        end
      end else if (32'(intake_count) == i) begin
        intake[i]        <= arriving_key;
        intake_bounds[i] <= arriving_bounds;
      end
    end
  end

  // the records wait in two halves, each read through a read pointer of its own
  for (genvar h = 0; h < 2; h++) begin : gen_intake
    logic [35:0] records [4];

    (* keep *) always_ff @(posedge obj_clk) begin
      if (clear_front)
        intake_read[h] <= '0;
      else if (intake_take)
        intake_read[h] <= intake_read[h] + 1'b1;
    end

    always_ff @(posedge obj_clk) begin
      if (read_pending)
        records[intake_write] <= fifo_rd_data[36 * h +: 36];
    end

    assign intake_record[36 * h +: 36] = records[intake_read[h]];
  end

  always_ff @(posedge obj_clk) begin
    if (clear_front) begin
      intake_count <= '0;
      intake_write <= '0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= fifo_rd_en;
      if (read_pending)
        intake_write <= intake_write + 1'b1;
      intake_count <= intake_count - (intake_take ? 3'd1 : 3'd0) + (read_pending ? 3'd1 : 3'd0);
    end
  end

  // joiner
  logic          join_valid;
  logic          join_ready;
  op_t           join_op;
  logic [8:0]    join_label;
  logic [15:0]   join_y;
  logic [1:0]    join_line_flags;
  logic          store_write;
  logic [2:0]    store_plane;
  logic [8:0]    store_index;
  logic [28:0]   store_data;
  logic          line_done;
  logic [8:0]    line_count [PLANES];
  logic [8:0]    line_two_less [PLANES];
  logic [2:0]    line_has [PLANES];

  labeler_join u_join (
    .clk          (obj_clk),
    .rst          (clear_join),
    .rec_valid    (intake_count != 3'd0),
    .rec_data     (intake_record),
    .rec_kind     (intake[0][11:10]),
    .rec_stop     (intake[0][9:0]),
    .rec_start_less(intake_bounds[0][20:11]),
    .rec_stop_more(intake_bounds[0][10:0]),
    .rec_plane_index(intake_bounds[0][23:21]),
    .rec_plane_valid(intake_bounds[0][24]),
    .rec_take     (intake_take),
    .ahead_valid  (intake_count >= 3'd2),
    .ahead_start_less(intake_bounds[1][20:11]),
    .ahead_stop_more(intake_bounds[1][10:0]),
    .ahead_stop   (intake[1][9:0]),
    .ahead_plane_index(intake_bounds[1][23:21]),
    .ahead_kind   (intake[1][11:10]),
    .ahead_plane_valid(intake_bounds[1][24]),
    .far_valid    (intake_count >= 3'd3),
    .far_plane_index(intake_bounds[2][23:21]),
    .arriving_valid(read_pending),
    .arriving_plane_index(arriving_bounds[23:21]),
    .op_valid     (join_valid),
    .op_ready     (join_ready),
    .op_kind      (join_op.kind),
    .op_first     (join_op.first),
    .op_last      (join_op.last),
    .op_defer     (join_op.defer),
    .op_plane     (join_op.plane),
    .op_start     (join_op.start),
    .op_stop      (join_op.stop),
    .op_weight    (join_op.weight),
    .op_moment    (join_op.moment),
    .op_label     (join_label),
    .op_y         (join_y),
    .op_line_flags(join_line_flags),
    .store_write  (store_write),
    .store_plane  (store_plane),
    .store_index  (store_index),
    .store_data   (store_data),
    .line_done    (line_done),
    .line_count   (line_count),
    .line_two_less(line_two_less),
    .line_has     (line_has)
  );

  // two-place skid between the joiner and the pipeline, so that a pipeline stall
  // reaches the joiner a cycle later through a registered count
  op_t         skid_op [2];
  logic [8:0]  skid_label [2];
  logic [15:0] skid_y [2];
  logic [1:0]  skid_line_flags [2];
  logic [1:0]  skid_count;
  logic        op_valid;
  logic        op_take;
  op_t         op0;
  logic [8:0]  op_label;
  logic [15:0] op_y;
  logic [1:0]  op_line_flags;

  assign join_ready    = skid_count != 2'd2;
  assign op_valid      = skid_count != 2'd0;
  assign op0           = skid_op[0];
  assign op_label      = skid_label[0];
  assign op_y          = skid_y[0];
  assign op_line_flags = skid_line_flags[0];

  always_ff @(posedge obj_clk) begin
    if (clear_front) begin
      skid_count <= '0;
    end else begin
      logic [1:0] count;
      count = skid_count;
      if (op_take) begin
        skid_op[0]         <= skid_op[1];
        skid_label[0]      <= skid_label[1];
        skid_y[0]          <= skid_y[1];
        skid_line_flags[0] <= skid_line_flags[1];
        count = count - 1'b1;
      end
      if (join_valid && join_ready) begin
        skid_op[count[0]]         <= join_op;
        skid_label[count[0]]      <= join_label;
        skid_y[count[0]]          <= join_y;
        skid_line_flags[count[0]] <= join_line_flags;
        count = count + 1'b1;
      end
      skid_count <= count;
    end
  end

  // merge table: one block ram copy for the find, one for the root test and
  // the walk, one for the scan
  (* no_rw_check *) logic [8:0] merge_find [LABELS];
  (* no_rw_check *) logic [8:0] merge_check [LABELS];
  logic [8:0]  merge_scan [LABELS];
  logic        table_write;
  logic        table_enable;
  logic [8:0]  table_address;
  logic [8:0]  table_data;
  logic [8:0]  find_address;
  logic [8:0]  check_address;
  logic [8:0]  find_parent;
  logic [8:0]  check_parent;
  logic [8:0]  scan_label_address;
  logic [8:0]  scan_parent;

  always_ff @(posedge obj_clk) begin
    if (table_enable) begin
      merge_find[table_address]  <= table_data;
      merge_check[table_address] <= table_data;
      merge_scan[table_address]  <= table_data;
    end
  end

  always_ff @(posedge obj_clk) begin
    find_parent <= merge_find[find_address];
  end

  always_ff @(posedge obj_clk) begin
    check_parent <= merge_check[check_address];
  end

  // the scan copy keeps read before write: a parent torn by a compression write
  // could pass for a root
  always_ff @(posedge obj_clk) begin
    scan_parent <= merge_scan[scan_label_address];
  end


  // moment records and the stamps that the scan reads
  (* no_rw_check *) moment_t moments [LABELS];
  logic        moment_write;
  logic [8:0]  moment_write_address;
  moment_t     moment_write_data;
  logic [8:0]  moment_read_address;
  moment_t     moment_read_data;
  logic [1:0]  stamps [LABELS];
  logic [1:0]  scan_stamp;

  always_ff @(posedge obj_clk) begin
    if (moment_write)
      moments[moment_write_address] <= moment_write_data;
  end

  // no_rw_check leaves a read of the address being written undefined instead of
  // emulating it with a bypass; the pipeline forwards across that collision, and
  // the lists, the free fifo and the line store never read what is being written
  always_ff @(posedge obj_clk) begin
    moment_read_data <= moments[moment_read_address];
  end

  // touched and absorbed lists, four line slots of 512
  (* no_rw_check *) logic [8:0] touched_list [2048];
  (* no_rw_check *) logic [8:0] absorbed_list [2048];
  logic        touched_push;
  logic [10:0] touched_push_address;
  logic [8:0]  touched_push_label;
  logic        absorbed_push;
  logic [10:0] absorbed_push_address;
  logic [8:0]  absorbed_push_label;
  logic [10:0] list_read_address;
  logic [8:0]  touched_read;
  logic [8:0]  absorbed_read;

  always_ff @(posedge obj_clk) begin
    if (touched_push)
      touched_list[touched_push_address] <= touched_push_label;
    if (absorbed_push)
      absorbed_list[absorbed_push_address] <= absorbed_push_label;
  end

  // free labels: never used ones first, then a fifo of the labels that the
  // scan frees, each usable from the cycle after its push
  (* no_rw_check *) logic [8:0] free_fifo [LABELS];
  logic [9:0]  fresh;
  logic [9:0]  free_write;
  logic [9:0]  free_read;
  logic        free_push;
  logic [8:0]  free_push_label;
  logic        free_pop;
  logic [9:0]  free_read_next;
  logic [9:0]  free_read_ahead;
  logic [8:0]  free_head;
  logic        label_available;
  logic [8:0]  label_next;

  assign free_read_next  = free_pop ? free_read_ahead : free_read;
  assign label_next      = !fresh[9] ? fresh[8:0] : free_head;

  always_ff @(posedge obj_clk) begin
    if (free_push)
      free_fifo[free_write[8:0]] <= free_push_label;
  end

  always_ff @(posedge obj_clk) begin
    touched_read  <= touched_list[list_read_address];
    absorbed_read <= absorbed_list[list_read_address];
  end

  always_ff @(posedge obj_clk) begin
    free_head <= free_fifo[free_read_next[8:0]];
  end

  // line state
  logic [15:0] line_y;
  logic        line_gap;
  logic [1:0]  stamp_now;
  logic        previous_dropped;
  logic        dropped_in_line;
  logic [15:0] drop_y;
  logic [12:0] drop_age;
  logic [15:0] change_y;
  logic [12:0] change_age;
  logic [15:0] gap_y;
  logic [12:0] gap_age;
  logic [8:0]  plane_count [PLANES];
  logic [8:0]  count_before [PLANES];
  logic [8:0]  count_two_before [PLANES];
  logic [2:0]  plane_has [PLANES];
  logic [9:0]  touched_count;
  logic [9:0]  absorbed_count;
  logic [9:0]  touched_last;
  logic [9:0]  absorbed_last;
  logic [9:0]  touched_count_next;
  logic [9:0]  absorbed_count_next;

  // union pipeline
  logic        hold_front;
  logic        front_go;
  logic        pop;
  logic        flush2;

  logic        bus_merge;
  logic [8:0]  bus_absorbed;
  logic [8:0]  bus_survivor;

  function automatic logic [8:0] snoop(input logic [8:0] label, input logic merge,
                                        input logic [8:0] absorbed, input logic [8:0] survivor);
    return (merge && label == absorbed) ? survivor : label;
  endfunction

  logic        valid2, valid3, valid4;
  op_t         op2, op3, op4;
  logic [8:0]  label2, root3, root4;
  logic [8:0]  asked2;
  logic        root_ok2;
  logic [26:0] contrib_x2, contrib_x3, contrib_x4;
  logic [29:0] contrib_y4;
  logic [10:0] pixels3, pixels4;
  logic [9:0]  span_start3, span_start4;
  logic [9:0]  span_stop3, span_stop4;
  logic        flush3, flush4;
  logic [8:0]  new3, new4;
  logic        exhausted3, exhausted4;
  moment_t     ram4;
  logic [15:0] ram_age;
  logic        ram_young;
  logic        hit_write4, hit_history4;

  // forwarding registers, newest first
  moment_t     comp;
  logic [8:0]  comp_label;
  logic        comp_valid;
  logic [15:0] comp_age;
  logic        comp_young;
  logic [15:0] wrote_age;
  logic        wrote_young;
  logic [15:0] history_age;
  logic        history_young;
  moment_t     wrote;
  logic [8:0]  wrote_label;
  logic        wrote_valid;
  moment_t     history;
  logic [8:0]  history_label;
  logic        history_valid;
  logic        absorbed_valid;
  logic [8:0]  absorbed_label;
  logic        write_pending;
  logic        comp_write;
  logic        control_write;
  logic [1:0]  control_write_comp;
  moment_t     restart;
  logic        executed_now;

  logic        scan_read;
  logic        scan_force;
  logic        port_busy;
  logic [8:0]  done_fifo [4];
  logic        walking;
  logic        take;
  logic        walk_issue;
  logic [8:0]  found_a2;
  logic        alloc_wait;
  logic        scan_busy;
  logic        control_busy;
  logic [8:0]  control_label;
  logic        control_read;

  assign walking    = valid2 && op2.kind == OP_JOIN && !root_ok2;
  assign alloc_wait = valid2 && op2.kind == OP_NEW && !label_available && scan_busy;
  assign hold_front = walking || alloc_wait || (scan_force && port_busy);
  assign front_go   = !hold_front;
  assign op_take    = take;
  // a new label never walks or waits while a label is available, so the pop of
  // the free list is formed without the root test of the queue head
  assign free_pop   = valid2 && !flush2 && op2.kind == OP_NEW && label_available && fresh[9];

  assign find_address  = control_busy ? control_label : op_label;
  assign check_address = walk_issue ? label2 : found_a2;

  assign port_busy           = valid2 && op2.kind == OP_JOIN && root_ok2;
  assign moment_read_address = scan_read ? done_fifo[0] : control_read ? control_label : label2;

  // the find runs at a fixed latency and is never held. Each block ram read is
  // registered, then corrected for the merge that was on the bus while it was
  // read. The table is written at the execute edge, so a read misses at most
  // that one merge, and a read of the label it absorbed returns the survivor.
  logic        valid_a1, valid_a2, valid_b1, valid_b2;
  op_t         op_a1, op_a2, op_b1, op_b2;
  logic [8:0]  asked_a1, asked_a2, asked_b1, asked_b2;
  logic [8:0]  parent_a2;
  logic        merge_a2, merge_b2;
  logic [8:0]  absorbed_a2, absorbed_b2;
  logic [8:0]  survivor_a2;
  logic [8:0]  label_b1, label_b2;
  logic [8:0]  parent_b2;
  logic [8:0]  address_b2;
  logic        root_b2;
  logic [26:0] product_x_b1;
  logic [26:0] contrib_x_b2;

  // both candidates are snooped before the choice, so the two compares run side by side
  assign found_a2 = merge_a2 && (asked_a2 == absorbed_a2 || parent_a2 == absorbed_a2)
                    ? snoop(survivor_a2, bus_merge, bus_absorbed, bus_survivor)
                    : snoop(parent_a2, bus_merge, bus_absorbed, bus_survivor);
  assign root_b2  = (merge_b2 && address_b2 == absorbed_b2) || parent_b2 == address_b2
                    || (bus_merge && label_b2 == bus_absorbed);

  always_ff @(posedge obj_clk) begin
    if (clear_front) begin
      valid_a1 <= 1'b0;
      valid_a2 <= 1'b0;
      valid_b1 <= 1'b0;
      valid_b2 <= 1'b0;
    end else begin
      valid_a1 <= take;
      valid_a2 <= valid_a1;
      valid_b1 <= valid_a2;
      valid_b2 <= valid_b1;
    end
    op_a1    <= op0;
    asked_a1 <= op_label;

    op_a2       <= op_a1;
    asked_a2    <= asked_a1;
    parent_a2   <= find_parent;
    merge_a2    <= bus_merge;
    absorbed_a2 <= bus_absorbed;
    survivor_a2 <= bus_survivor;

    op_b1        <= op_a2;
    asked_b1     <= asked_a2;
    label_b1     <= found_a2;
    product_x_b1 <= 27'((29'(op_a2.stop) + 29'd1) * 29'(op_a2.weight));

    op_b2        <= op_b1;
    asked_b2     <= asked_b1;
    address_b2   <= label_b1;
    label_b2     <= snoop(label_b1, bus_merge, bus_absorbed, bus_survivor);
    parent_b2    <= check_parent;
    merge_b2     <= bus_merge;
    absorbed_b2  <= bus_absorbed;
    // the moment about x = 0 of a run is below 2^27, so the product is needed
    // only to that width
    contrib_x_b2 <= product_x_b1 - op_b1.moment;
  end

  // queue between the find and the stage that can stall. Its labels follow every
  // merge, and a label that a merge absorbs becomes the survivor, which is a root.
  typedef struct packed {
    op_t         op;
    logic [8:0]  asked;
    logic [26:0] contrib_x;
  } queued_t;

  // six places hold the four finds in flight and two more, which is as fast
  // as eight on every bench case
  localparam int WAITING = 6;

  logic [8:0]  waiting_label [WAITING];
  logic        waiting_root [WAITING];
  logic [2:0]  waiting_write;
  logic [2:0]  waiting_read;
  logic [3:0]  waiting_count;
  logic [2:0]  head_read [2];
  queued_t     waiting_in;
  queued_t     head;

  assign take = op_valid && !walking
                && 32'(waiting_count) + 32'(valid_a1) + 32'(valid_a2) + 32'(valid_b1) + 32'(valid_b2) < WAITING;
  assign pop  = front_go && valid2 && !flush2;

  assign valid2     = waiting_count != 4'd0;
  assign op2        = head.op;
  assign asked2     = head.asked;
  assign contrib_x2 = head.contrib_x;
  // the head place is selected by a one-hot copy of waiting_read in an and-or
  // of two levels. A select by compares became a priority chain of six.
  logic [WAITING-1:0] waiting_head;

  always_comb begin
    label2   = '0;
    root_ok2 = 1'b0;
    for (int i = 0; i < WAITING; i++) begin
      label2   = label2 | (waiting_label[i] & {9{waiting_head[i]}});
      root_ok2 = root_ok2 | (waiting_root[i] && waiting_head[i]);
    end
  end

  // the queued records are kept in two halves, each read through a copy of
  // waiting_read of its own
  localparam int QUEUED_HALF = ($bits(queued_t) + 1) / 2;

  assign waiting_in = {op_b2, asked_b2, contrib_x_b2};

  for (genvar h = 0; h < 2; h++) begin : gen_waiting
    localparam int LOW   = QUEUED_HALF * h;
    localparam int WIDTH = h == 1 ? $bits(queued_t) - LOW : QUEUED_HALF;

    logic [WIDTH-1:0] places [WAITING];

    (* keep *) always_ff @(posedge obj_clk) begin
      if (clear_front)
        head_read[h] <= '0;
      else if (pop)
        head_read[h] <= head_read[h] == 3'(WAITING - 1) ? '0 : head_read[h] + 1'b1;
    end

    always_ff @(posedge obj_clk) begin
      if (valid_b2)
        places[waiting_write] <= waiting_in[LOW +: WIDTH];
    end

    assign head[LOW +: WIDTH] = places[head_read[h]];
  end

  // walk: wait for the find to leave the root-test port, read, capture, test
  typedef enum logic [1:0] {W_ISSUE, W_CAPTURE, W_TEST} walk_t;

  walk_t       walk_state;
  logic [8:0]  walk_address;
  logic [8:0]  walk_parent;
  logic        walk_merge;
  logic [8:0]  walk_absorbed;
  logic [8:0]  walk_survivor;
  logic        walk_root;
  logic        walk_done;

  assign walk_issue = walking && walk_state == W_ISSUE && !valid_a1 && !valid_a2;
  assign walk_root  = (walk_merge && walk_address == walk_absorbed) || walk_parent == walk_address;
  assign walk_done  = walking && walk_state == W_TEST && walk_root;

  always_ff @(posedge obj_clk) begin
    if (clear_front) begin
      waiting_write <= '0;
      waiting_read  <= '0;
      waiting_head  <= WAITING'(1);
      waiting_count <= '0;
      walk_state  <= W_ISSUE;
    end else begin
      for (int i = 0; i < WAITING; i++) begin
        if (bus_merge && waiting_label[i] == bus_absorbed) begin
          waiting_label[i] <= bus_survivor;
          waiting_root[i]  <= 1'b1;
        end
      end

      case (walk_state)
        W_ISSUE:
          if (walk_issue) begin
            walk_address <= label2;
            walk_state   <= W_CAPTURE;
          end
        W_CAPTURE: begin
          walk_parent   <= check_parent;
          walk_merge    <= bus_merge;
          walk_absorbed <= bus_absorbed;
          walk_survivor <= bus_survivor;
          walk_state    <= W_TEST;
        end
        default: begin
          walk_state <= W_ISSUE;
          if (!(bus_merge && label2 == bus_absorbed)) begin
            for (int i = 0; i < WAITING; i++)
              if (waiting_read == 3'(i)) begin
                if (walk_root)
                  waiting_root[i] <= 1'b1;
                else
                  waiting_label[i] <= snoop(snoop(walk_parent, walk_merge, walk_absorbed,
                                                  walk_survivor),
                                            bus_merge, bus_absorbed, bus_survivor);
              end
          end
        end
      endcase

      if (valid_b2) begin
        for (int i = 0; i < WAITING; i++)
          if (waiting_write == 3'(i)) begin
            waiting_label[i] <= snoop(label_b2, bus_merge, bus_absorbed, bus_survivor);
            waiting_root[i]  <= root_b2;
          end
        waiting_write              <= waiting_write == 3'(WAITING - 1) ? '0 : waiting_write + 1'b1;
      end
      if (pop) begin
        waiting_read <= waiting_read == 3'(WAITING - 1) ? '0 : waiting_read + 1'b1;
        waiting_head <= {waiting_head[WAITING-2:0], waiting_head[WAITING-1]};
      end
      waiting_count <= waiting_count + (valid_b2 ? 4'd1 : 4'd0) - (pop ? 4'd1 : 4'd0);
    end
  end

  // moments of deferred runs, added to the component by a flush before the next
  // operation of any other kind. The sums stay within the run widths because
  // the runs lie on one line of one plane.
  logic        acc_pending;
  logic [17:0] acc_weight;
  logic [26:0] acc_x;
  logic [10:0] acc_pixels;
  logic [9:0]  acc_start;
  logic [9:0]  acc_stop;
  logic        flush_go;
  logic [10:0] pixels2;

  assign flush2   = acc_pending && valid2 && !op2.defer;
  assign flush_go = front_go && flush2;
  assign pixels2  = 11'(op2.stop - op2.start) + 11'd1;

  // the moment record read is issued as the head leaves the queue
  always_ff @(posedge obj_clk) begin
    if (clear_issue) begin
      valid3      <= 1'b0;
      acc_pending <= 1'b0;
      acc_weight  <= '0;
      acc_x       <= '0;
      acc_pixels  <= '0;
    end else begin
      valid3 <= pop || flush_go;
      flush3 <= flush_go;
      if (pop) begin
        op3         <= op2;
        root3       <= snoop(label2, bus_merge, bus_absorbed, bus_survivor);
        new3        <= label_next;
        exhausted3  <= op2.kind == OP_NEW && !label_available;
        contrib_x3  <= contrib_x2;
        pixels3     <= pixels2;
        span_start3 <= op2.start;
        span_stop3  <= op2.stop;
      end
      if (flush_go) begin
        op3.kind    <= OP_JOIN;
        op3.first   <= 1'b1;
        op3.last    <= 1'b0;
        op3.weight  <= acc_weight;
        exhausted3  <= 1'b0;
        contrib_x3  <= acc_x;
        pixels3     <= acc_pixels;
        span_start3 <= acc_start;
        span_stop3  <= acc_stop;
      end

      if (pop && op2.defer) begin
        acc_pending <= 1'b1;
        acc_weight  <= acc_weight + op2.weight;
        acc_x       <= acc_x + contrib_x2;
        acc_pixels  <= acc_pixels + pixels2;
        acc_stop    <= op2.stop;
        if (!acc_pending)
          acc_start <= op2.start;
      end
      // the sums restart from zero, which a flush leaves behind
      if (flush_go) begin
        acc_pending <= 1'b0;
        acc_weight  <= '0;
        acc_x       <= '0;
          acc_pixels  <= '0;
      end
    end
  end

  // read data, and the forwarding matches that can be settled a cycle early.
  // Each match compares both root3 and the survivor and then follows the
  // snoop, so that no compare waits for the snoop's own compare.
  logic [8:0] root3_next;
  logic       root3_merged;

  assign root3_merged = bus_merge && root3 == bus_absorbed;
  assign root3_next   = root3_merged ? bus_survivor : root3;

  function automatic logic root3_is(input logic merged, input logic [8:0] root,
                                    input logic [8:0] survivor, input logic [8:0] label);
    return merged ? survivor == label : root == label;
  endfunction

  // match with comp as it will stand after this edge. A merge leaves comp and
  // the absorbed label as the two labels it joined, so the survivor test is not
  // needed here, and the compares run against registers only.
  logic hit_match4;
  logic forward_flush;
  logic hit_match_next;
  logic equal_comp, equal_root, equal_new, equal_absorbed;

  // comp_label takes the survivor with every merge, so a merged root3 always
  // matches comp and the survivor compare is left out
  assign equal_comp     = root3_merged || root3 == comp_label;
  assign equal_root     = root3_is(root3_merged, root3, bus_survivor, root4);
  assign equal_new      = root3_is(root3_merged, root3, bus_survivor, new4);
  assign equal_absorbed = root3_is(root3_merged, root3, bus_survivor, absorbed_label);

  // the kind of the operation is decoded on the way into the execute stage,
  // with the parts of the operand choice that do not wait for the comp match
  logic hit_write_next, hit_history_next;
  logic new4_go, join4_go, first4_go, joined4_go, run4_go;

  always_comb begin
    if (executed_now) begin
      hit_write_next   = comp_valid && equal_comp;
      hit_history_next = wrote_valid && root3_is(root3_merged, root3, bus_survivor, wrote_label);
    end else begin
      hit_write_next   = wrote_valid && root3_is(root3_merged, root3, bus_survivor, wrote_label);
      hit_history_next = history_valid && root3_is(root3_merged, root3, bus_survivor,
                                                   history_label);
    end
  end

  // the operand choice of the execute stage and its record enables are
  // registered here in a copy for each slice of the record, so that no select
  // drives more than a quarter of the 180 bits
  localparam int SLICES     = 4;
  localparam int SLICE_BITS = ($bits(moment_t) + SLICES - 1) / SLICES;
  localparam int HALF_BITS  = ($bits(moment_t) + 1) / 2;

  logic              join_next;
  logic              first_next;
  logic              executed_next;
  logic              hit_comp_next;
  logic              base_next;
  logic [SLICES-1:0] pick_comp, pick_wrote, pick_history, pick_ram, use_run;
  logic [1:0]        executed_comp, executed_wrote, executed_history;

  assign join_next     = valid3 && op3.kind == OP_JOIN;
  assign first_next    = join_next && op3.first;
  assign executed_next = join_next || (valid3 && op3.kind == OP_NEW && !exhausted3);
  assign hit_comp_next = (valid3 && flush3) || hit_match_next;
  assign base_next     = join_next && !hit_comp_next;

  for (genvar s = 0; s < SLICES; s++) begin : gen_pick
    (* keep *) always_ff @(posedge obj_clk) begin
      if (clear_issue) begin
        pick_comp[s]    <= 1'b0;
        pick_wrote[s]   <= 1'b0;
        pick_history[s] <= 1'b0;
        pick_ram[s]     <= 1'b0;
        use_run[s]      <= 1'b0;
      end else begin
        pick_comp[s]    <= first_next && hit_comp_next;
        pick_wrote[s]   <= base_next && hit_write_next;
        pick_history[s] <= base_next && !hit_write_next && hit_history_next;
        pick_ram[s]     <= base_next && !hit_write_next && !hit_history_next;
        use_run[s]      <= valid3 && (op3.kind == OP_NEW && !exhausted3 || op3.first);
      end
    end
  end

  (* keep *) always_ff @(posedge obj_clk) executed_now <= !clear_issue && executed_next;

  for (genvar h = 0; h < 2; h++) begin : gen_enable
    (* keep *) always_ff @(posedge obj_clk) executed_comp[h]    <= !clear_issue && executed_next;
    (* keep *) always_ff @(posedge obj_clk) executed_wrote[h]   <= !clear_issue && executed_next;
    (* keep *) always_ff @(posedge obj_clk) executed_history[h] <= !clear_issue && executed_next;
  end

  always_ff @(posedge obj_clk) begin
    if (clear_issue) begin
      valid4     <= 1'b0;
      new4_go    <= 1'b0;
      join4_go   <= 1'b0;
      first4_go  <= 1'b0;
      joined4_go <= 1'b0;
      run4_go    <= 1'b0;
    end else begin
      new4_go    <= valid3 && op3.kind == OP_NEW && !exhausted3;
      join4_go   <= valid3 && op3.kind == OP_JOIN;
      first4_go  <= valid3 && op3.kind == OP_JOIN && op3.first;
      joined4_go <= valid3 && op3.kind == OP_JOIN && !op3.first;
      run4_go    <= valid3 && (op3.kind == OP_NEW && !exhausted3 || op3.first);
      valid4     <= valid3;
    end
  end

  // the data of the stage need no clear, because every use of it is gated by
  // the flags above or by comp_valid, which a clear resets in the same cycle
  always_ff @(posedge obj_clk) begin
    op4          <= op3;
    root4        <= root3_next;
    new4         <= new3;
    exhausted4   <= exhausted3;
    contrib_x4   <= contrib_x3;
    // every run of a line, and so every deferred sum, has the same line
    // offset, so the y moment of a flush is the offset times its weight
    contrib_y4   <= 30'(30'(line_y[11:0]) * 30'(op3.weight));
    pixels4      <= pixels3;
    span_start4  <= span_start3;
    span_stop4   <= span_stop3;
    flush4       <= valid3 && flush3;
    ram4         <= moment_read_data;
    ram_age      <= line_y - moment_read_data.first;
    ram_young    <= moment_read_data.first[15:12] == line_y[15:12];
    hit_match4   <= hit_match_next;
    hit_write4   <= hit_write_next;
    hit_history4 <= hit_history_next;
  end

  // execute
  logic       is_new, is_join, is_first, is_merge, hit_comp;
  logic [8:0] absorbed_now;
  logic [8:0] root_now;
  logic [1:0] base_stamp;
  moment_t    result;
  logic [8:0] result_label;
  logic       comp_survives;
  logic [15:0] base_age;
  logic [30:0] shift_term;
  logic       touch_first;

  assign is_new   = new4_go;
  assign is_join  = join4_go;
  assign is_first = op4.first;
  assign hit_comp = flush4 || hit_match4;

  always_comb begin
    if (forward_flush)
      hit_match_next = 1'b0;
    else if (is_new)
      hit_match_next = equal_new;
    else if (is_merge)
      hit_match_next = equal_comp || equal_root;
    else if (is_join)
      hit_match_next = hit_comp ? equal_comp : equal_root;
    else
      hit_match_next = comp_valid && (equal_comp || (absorbed_valid && equal_absorbed));
  end
  assign root_now = hit_comp ? comp_label : root4;
  assign is_merge = is_join && !is_first && !hit_comp;

  always_comb begin
    if (hit_comp)
      base_stamp = comp.stamp;
    else if (hit_write4)
      base_stamp = wrote.stamp;
    else if (hit_history4)
      base_stamp = history.stamp;
    else
      base_stamp = ram4.stamp;
  end

  // ages (line_y - first) and the origin test travel with the forwarded
  // records, and are formed for the ram record as it is read
  logic        base_young;
  logic [15:0] trunc_age;
  logic [15:0] result_age;
  logic        result_young;


  always_comb begin
    if (hit_comp) begin
      base_age   = comp_age;
      base_young = comp_young;
    end else if (hit_write4) begin
      base_age   = wrote_age;
      base_young = wrote_young;
    end else if (hit_history4) begin
      base_age   = history_age;
      base_young = history_young;
    end else begin
      base_age   = ram_age;
      base_young = ram_young;
    end
  end


  // A merge never hits comp, so the survivor test is made against every other
  // candidate at once and chosen by the registered matches. The survivor is
  // the older label, or the lower one of two as old, and the age and label
  // compares run side by side.
  logic older_wrote, older_history, older_ram;
  logic same_wrote, same_history, same_ram;
  logic lower_label;
  logic comp_older;
  logic comp_same;

  assign older_wrote   = comp_age > wrote_age;
  assign older_history = comp_age > history_age;
  assign older_ram     = comp_age > ram_age;
  assign same_wrote    = comp_age == wrote_age;
  assign same_history  = comp_age == history_age;
  assign same_ram      = comp_age == ram_age;
  assign lower_label   = comp_label < root4;
  assign comp_older    = hit_write4 ? older_wrote : hit_history4 ? older_history : older_ram;
  assign comp_same     = hit_write4 ? same_wrote : hit_history4 ? same_history : same_ram;
  assign comp_survives = comp_older || (comp_same && lower_label);

  // The age is written through the data input of its register in and-or
  // form, so that the survivor test reaches it in the last level and not
  // through an enable or reset. Outside an execute the base and new terms are
  // zero, so the register holds.
  logic age_from_base;

  assign age_from_base = first4_go || (is_merge && !comp_survives);
  assign result_age    = ({16{age_from_base}} & base_age) | ({16{!age_from_base && !is_new}} & comp_age);
  assign result_young  = (age_from_base && base_young) || (!age_from_base && (is_new || comp_young));

  // sums of two records: x is the record found for the root, or nothing, and y is
  // the run or comp. The record is picked one-hot, so the forwarding mux and the
  // choice of side make one level in front of the adders.
  logic    use_base;
  moment_t x_side;
  moment_t y_side;
  moment_t run_side;

  // a join that is the first of its run reads the root's record, a later one
  // reads it only when it merges, that is when comp does not hold the root
  assign use_base     = first4_go || (joined4_go && !hit_comp);

  always_comb begin
    for (int i = 0; i < $bits(moment_t); i++)
      x_side[i] = (pick_comp[i / SLICE_BITS] && comp[i]) || (pick_wrote[i / SLICE_BITS] && wrote[i])
                  || (pick_history[i / SLICE_BITS] && history[i])
                  || (pick_ram[i / SLICE_BITS] && ram4[i]);
    x_side.xmin = x_side.xmin | {10{!use_base}};

    run_side          = EMPTY;
    run_side.weight   = 30'(op4.weight);
    run_side.moment_x = 40'(contrib_x4);
    run_side.moment_y = 43'(contrib_y4);
    run_side.pixels   = 22'(pixels4);
    run_side.xmin     = span_start4;
    run_side.xmax     = span_stop4;
    for (int i = 0; i < $bits(moment_t); i++)
      y_side[i] = use_run[i / SLICE_BITS] ? run_side[i] : comp[i];

    // a run on the line after its root's origin block, or the younger record
    // of a merge, moves up by its weight times 4096
    shift_term = '0;
    if (is_merge && comp_young && !base_young)
      shift_term = {1'b0, comp.weight};
    else if (is_merge && base_young && !comp_young)
      shift_term = {1'b0, x_side.weight};
    else if (run4_go && !is_new && !base_young)
      shift_term = 31'(op4.weight);

    result          = comp;
    result.weight   = x_side.weight + y_side.weight;
    result.moment_x = x_side.moment_x + y_side.moment_x;
    result.moment_y = x_side.moment_y + y_side.moment_y + {shift_term, 12'd0};
    result.pixels   = x_side.pixels + y_side.pixels;
    result.xmin     = x_side.xmin < y_side.xmin ? x_side.xmin : y_side.xmin;
    result.xmax     = x_side.xmax > y_side.xmax ? x_side.xmax : y_side.xmax;
    result.stamp    = stamp_now;
    result_label    = root_now;
    if (is_new) begin
      result.first = line_y;
      result.plane = op4.plane;
      result.flags = {3'd0, previous_dropped};
      result_label = new4;
    end else if (is_merge) begin
      result.flags = comp.flags | x_side.flags;
      if (comp_survives)
        result_label = comp_label;
      else
        result.first = x_side.first;
    end else if (is_first) begin
      result.first = x_side.first;
      result.plane = x_side.plane;
      result.flags = x_side.flags;
    end
  end

  // the first touch of a root in this line puts it on the line's list
  always_comb begin
    touch_first      = 1'b0;
    if (is_new)
      touch_first = 1'b1;
    else if (is_join && is_first)
      touch_first = base_stamp != stamp_now;
    else if (is_merge && !comp_survives)
      touch_first = base_stamp != stamp_now;
  end

  // truncation list
  localparam int TRUNC_LOG2 = 4;
  logic [8:0]          trunc_list [1 << TRUNC_LOG2];
  logic [TRUNC_LOG2:0] trunc_write;
  logic [TRUNC_LOG2:0] trunc_read;
  logic                trunc_push;
  logic                trunc_touch;
  logic [8:0]          trunc_label;
  logic                trunc_limit;

  // the age test is made a cycle after the execute, off the forwarding mux
  assign trunc_limit = trunc_age >= 16'(LIMIT - 1);
  assign trunc_push  = trunc_touch && trunc_limit
                       && (trunc_write - trunc_read) != (TRUNC_LOG2 + 1)'(1 << TRUNC_LOG2);

  // write back and the side effects of the operation
  logic        store_pending;
  logic [2:0]  store_plane_q;
  logic [28:0] store_data_q;
  logic [8:0]  store_index_q;
  logic        touch_pending;
  logic [8:0]  touch_label;
  logic        absorb_pending;
  logic        drop_now;
  logic        eol_now;

  // forwarding records. A truncated root restarts through comp, which is free at
  // the line end because the joiner holds every later run until the line closes.
  always_ff @(posedge obj_clk) begin
    for (int i = 0; i < $bits(moment_t); i++) begin
      if (control_write_comp[i / HALF_BITS])
        comp[i] <= restart[i];
      else if (executed_comp[i / HALF_BITS])
        comp[i] <= result[i];
      if (executed_wrote[i / HALF_BITS])
        wrote[i] <= comp[i];
      if (executed_history[i / HALF_BITS])
        history[i] <= wrote[i];
    end
    if (control_write)
      comp_label <= control_label;
    else if (executed_now)
      comp_label <= result_label;
    comp_age   <= result_age;
    comp_young <= result_young;
    if (executed_now) begin
      wrote_age     <= comp_age;
      wrote_young   <= comp_young;
      history_age   <= wrote_age;
      history_young <= wrote_young;
      wrote_label   <= comp_label;
      history_label <= wrote_label;
    end
  end

  always_ff @(posedge obj_clk) begin
    if (clear_execute) begin
      comp_write     <= 1'b0;
      comp_valid     <= 1'b0;
      wrote_valid    <= 1'b0;
      history_valid  <= 1'b0;
      absorbed_valid <= 1'b0;
      write_pending  <= 1'b0;
      bus_merge      <= 1'b0;
      store_pending  <= 1'b0;
      touch_pending  <= 1'b0;
      absorb_pending <= 1'b0;
      drop_now       <= 1'b0;
      eol_now        <= 1'b0;
      trunc_write    <= '0;
      trunc_touch    <= 1'b0;
      for (int p = 0; p < PLANES; p++) begin
        plane_count[p] <= '0;
        plane_has[p]   <= '0;
      end
    end else begin
      write_pending <= executed_now;
      comp_write    <= executed_now || control_write;
      if (executed_now) begin
        comp_valid    <= 1'b1;
        wrote_valid   <= comp_valid;
        history_valid <= wrote_valid;
      end
      if (executed_now) begin
        absorbed_valid <= is_merge;
        absorbed_label <= comp_survives ? root_now : comp_label;
      end
      if (forward_flush) begin
        comp_valid     <= 1'b0;
        wrote_valid    <= 1'b0;
        history_valid  <= 1'b0;
        absorbed_valid <= 1'b0;
      end

      bus_merge    <= is_merge;
      bus_absorbed <= absorbed_now;
      bus_survivor <= result_label;

      touch_pending  <= touch_first;
      touch_label    <= result_label;
      absorb_pending <= is_merge;

      store_pending <= executed_now && op4.last;
      store_plane_q <= op4.plane;
      store_data_q  <= {op4.start, op4.stop, result_label};
      store_index_q <= plane_count[op4.plane];
      if (executed_now && op4.last)
        plane_count[op4.plane] <= plane_count[op4.plane] + 1'b1;
      for (int p = 0; p < PLANES; p++)
        if (executed_now && op4.last && op4.plane == 3'(p))
          plane_has[p] <= {plane_has[p][1:0], 1'b1};

      drop_now      <= valid4 && (op4.kind == OP_DROP || (op4.kind == OP_NEW && exhausted4));
      eol_now       <= valid4 && op4.kind == OP_EOL;

      trunc_touch <= touch_first && !is_new;
      trunc_age   <= base_age;
      trunc_label <= result_label;
      if (trunc_push) begin
        trunc_list[trunc_write[TRUNC_LOG2-1:0]] <= trunc_label;
        trunc_write <= trunc_write + 1'b1;
      end
      if (line_done)
        for (int p = 0; p < PLANES; p++) begin
          plane_count[p] <= '0;
          plane_has[p]   <= '0;
        end
    end
  end

  // The joiner needs each count less two, and whether it reaches one, two and
  // three. The counts step by one, so the count two steps back and a shift of
  // ones give them without a subtractor or compare per plane. The count two
  // steps back is stale below two, where the joiner does not use it.
  always_ff @(posedge obj_clk)
    for (int p = 0; p < PLANES; p++)
      if (executed_now && op4.last && op4.plane == 3'(p)) begin
        count_before[p]     <= plane_count[p];
        count_two_before[p] <= count_before[p];
      end

  assign line_count    = plane_count;
  assign line_two_less = count_two_before;
  assign line_has      = plane_has;
  assign store_write = store_pending;
  assign store_plane = store_plane_q;
  assign store_index = store_index_q;
  assign store_data  = store_data_q;

  // path compression is written a cycle after the walk ends, and only when no
  // merge or new label needs the table port
  logic       compress;
  logic [8:0] compress_address;
  logic [8:0] compress_data;

  always_ff @(posedge obj_clk) begin
    if (clear_execute)
      compress <= 1'b0;
    else
      compress <= walk_done && asked2 != label2;
    compress_address <= asked2;
    compress_data    <= label2;
  end

  // merges and new labels write the table at the execute edge
  logic       compress_write;

  assign absorbed_now   = comp_survives ? root_now : comp_label;
  assign table_write    = is_merge || is_new;
  // the root-test port reads label2 or one of the three labels that found_a2
  // picks from, so the write is held off against all of them and stays clear of
  // the snoop logic
  assign compress_write = compress && compress_address != find_address
                          && compress_address != label2 && compress_address != parent_a2
                          && compress_address != survivor_a2 && compress_address != bus_survivor;
  assign table_enable   = table_write || compress_write;
  // a merge never hits comp, so its two labels are comp_label and root4, and
  // the survivor test picks between them in the last level before the ram
  assign table_address  = is_merge ? (comp_survives ? root4 : comp_label)
                          : is_new ? new4 : compress_address;
  assign table_data     = is_merge ? (comp_survives ? comp_label : root4)
                          : is_new ? new4 : compress_data;

  assign touched_push          = touch_pending;
  assign touched_push_address  = {stamp_now, touched_count[8:0]};
  assign touched_push_label    = touch_label;
  assign absorbed_push         = absorb_pending;
  assign absorbed_push_address = {stamp_now, absorbed_count[8:0]};

  // list lengths of this line and of the line before, which the scan reads
  assign touched_count_next  = touched_count + 10'(touch_pending);
  assign absorbed_count_next = absorbed_count + 10'(absorb_pending);
  assign absorbed_push_label   = bus_absorbed;

  always_ff @(posedge obj_clk) begin
    if (write_pending)
      stamps[comp_label] <= stamp_now;
    // read before write on a collision: a stamp torn between two lines could
    // pass for the line being completed
    scan_stamp <= stamps[scan_label_address];
  end

  // line state taken from the start-of-line and end-of-line operations
  logic eol_dropped;
  logic eol_change;

  always_ff @(posedge obj_clk) begin
    if (clear_line) begin
      line_y      <= '0;
      line_gap    <= 1'b0;
      eol_dropped <= 1'b0;
      eol_change  <= 1'b0;
    end else if (front_go && op_valid) begin
      if (op0.kind == OP_SOL) begin
        line_y   <= op_y;
        line_gap <= |op_line_flags;
      end
      if (op0.kind == OP_EOL) begin
        eol_dropped <= op_line_flags[0];
        eol_change  <= op_line_flags[1];
      end
    end
  end

  // a mark line lies in [first, at] when it is no further back than first
  function automatic logic marked(input logic [15:0] at, input logic [15:0] first,
                                  input logic [15:0] mark_y, input logic [12:0] age);
    return age <= 13'd4095 && (at - mark_y) <= (at - first);
  endfunction

  // emission slot in front of the divider queue
  logic        emit_valid;
  logic        emit_tick;
  moment_t     emit_record;
  logic [11:0] emit_height;
  logic [4:0]  emit_flags;
  logic        queue_full;
  logic        out_stalled;
  logic        queue_write;
  logic        emit_small;
  logic        emit_is_small;
  logic        emit_drop;
  logic [31:0] min_pixels;
  logic        min_high;
  logic [21:0] min_low;

  assign emit_small    = emit_valid && emit_is_small;
  assign queue_write   = emit_valid && !emit_small && !queue_full;
  assign emit_drop     = emit_valid && !emit_tick && !emit_small && queue_full && !out_stalled;

  // line end: flags, truncation, then rotation and the start of the scan
  typedef enum logic [3:0] {
    C_IDLE, C_FLAGS, C_TRUNC, C_TRUNC_FIND, C_TRUNC_WAIT, C_TRUNC_TEST, C_TRUNC_READ, C_TRUNC_DRAIN,
    C_ROTATE
  } control_t;

  control_t    control;
  logic        eol_pending;
  logic        closing_dropped;
  logic [2:0]  restart_plane;
  logic [1:0]  restart_stamp;
  logic [15:0] previous_y;

  logic [1:0]  scan_slot;
  logic [9:0]  scan_count;
  logic [9:0]  scan_absorbed_count;
  logic [15:0] scan_at;
  logic [15:0] scan_last;
  logic        scan_start;

  logic        control_root;

  // control_write again for each half of comp
  for (genvar h = 0; h < 2; h++) begin : gen_restart
    (* keep *) always_ff @(posedge obj_clk) control_write_comp[h] <= !clear_control
                                                                    && control == C_TRUNC_READ;
  end

  assign control_busy = control == C_TRUNC_FIND;

  always_ff @(posedge obj_clk)
    control_root <= find_parent == control_label;
  assign control_read = control == C_TRUNC_TEST;

  always_comb begin
    restart        = EMPTY;
    restart.first  = line_y + 16'd1;
    restart.plane  = restart_plane;
    restart.flags  = 4'b1000;
    restart.stamp  = restart_stamp;
  end

  logic        data_truncated;
  logic [2:0]  record_count;
  logic        record_pending;
  logic        truncation_read;
  logic        load_completed;
  logic        slot_accept;
  logic        slot_freed;
  logic        load_tick;
  moment_t     completed_record;
  logic        data_valid;

  always_ff @(posedge obj_clk) begin
    if (clear_control) begin
      control         <= C_IDLE;
      eol_pending     <= 1'b0;
      closing_dropped <= 1'b0;
      dropped_in_line <= 1'b0;
      previous_dropped <= 1'b0;
      drop_age        <= 13'h1000;
      change_age      <= 13'h1000;
      change_y        <= '0;
      gap_age         <= 13'h1000;
      drop_y          <= '0;
      gap_y           <= '0;
      previous_y      <= '0;
      stamp_now       <= '0;
      trunc_read      <= '0;
      line_done       <= 1'b0;
      scan_start      <= 1'b0;
      forward_flush   <= 1'b0;
      control_write   <= 1'b0;
    end else begin
      line_done      <= 1'b0;
      scan_start     <= 1'b0;
      forward_flush  <= 1'b0;
      control_write  <= 1'b0;

      if (eol_now)
        eol_pending <= 1'b1;
      if (drop_now)
        dropped_in_line <= 1'b1;

      case (control)
        C_IDLE:
          if (eol_pending && !scan_busy)
            control <= C_FLAGS;

        C_FLAGS: begin
          closing_dropped <= eol_dropped || dropped_in_line;
          scan_at         <= line_y;
          if (eol_dropped || dropped_in_line) begin
            drop_y   <= line_y;
            drop_age <= '0;
          end else if (!drop_age[12]) begin
            drop_age <= drop_age + 1'b1;
          end
          if (eol_change) begin
            change_y   <= line_y;
            change_age <= '0;
          end else if (!change_age[12]) begin
            change_age <= change_age + 1'b1;
          end
          if (line_gap) begin
            gap_y   <= line_y;
            gap_age <= '0;
          end else if (!gap_age[12]) begin
            gap_age <= gap_age + 1'b1;
          end
          control <= C_TRUNC;
        end

        C_TRUNC:
          if (trunc_read == trunc_write) begin
            control <= C_TRUNC_DRAIN;
          end else begin
            control_label <= trunc_list[trunc_read[TRUNC_LOG2-1:0]];
            control       <= C_TRUNC_FIND;
          end

        C_TRUNC_FIND:
          control <= C_TRUNC_WAIT;

        // the root test is taken from a register, off the block ram output
        C_TRUNC_WAIT:
          control <= C_TRUNC_TEST;

        // a label absorbed after it was listed is skipped, its root is listed too.
        // The record read here joins the completed records in their queue.
        C_TRUNC_TEST:
          if (!control_root) begin
            trunc_read <= trunc_read + 1'b1;
            control    <= C_TRUNC;
          end else if (truncation_read) begin
            control <= C_TRUNC_READ;
          end else begin
            control <= C_TRUNC_FIND;
          end

        C_TRUNC_READ: begin
          restart_plane <= moment_read_data.plane;
          restart_stamp <= moment_read_data.stamp;
          control_write <= 1'b1;
          trunc_read    <= trunc_read + 1'b1;
          control       <= C_TRUNC;
        end

        // truncated records take their height and flags from line_y, so they
        // leave the queue before the next line can move it
        C_TRUNC_DRAIN:
          if (record_count == 3'd0 && !record_pending)
            control <= C_ROTATE;

        C_ROTATE: begin
          scan_slot           <= stamp_now - 2'd1;
          scan_count          <= touched_last;
          scan_absorbed_count <= absorbed_last;
          scan_last           <= previous_y;
          scan_start          <= 1'b1;
          stamp_now        <= stamp_now + 2'd1;
          previous_y       <= line_y;
          previous_dropped <= closing_dropped;
          dropped_in_line  <= 1'b0;
          eol_pending      <= 1'b0;
          forward_flush    <= 1'b1;
          line_done        <= 1'b1;
          control          <= C_IDLE;
        end

        default: control <= C_IDLE;
      endcase
    end
  end

  // list lengths, restarted as the line rotates
  always_ff @(posedge obj_clk) begin
    if (clear_lists) begin
      touched_count  <= '0;
      absorbed_count <= '0;
      touched_last   <= '0;
      absorbed_last  <= '0;
    end else if (control == C_ROTATE) begin
      touched_last   <= touched_count_next;
      absorbed_last  <= absorbed_count_next;
      touched_count  <= '0;
      absorbed_count <= '0;
    end else begin
      touched_count  <= touched_count_next;
      absorbed_count <= absorbed_count_next;
    end
  end

  // completion scan over the roots listed on the previous received line
  typedef enum logic [2:0] {S_IDLE, S_CANDIDATES, S_ABSORBED, S_RELEASE, S_TICK} scan_t;

  scan_t       scan;
  logic [9:0]  scan_index;
  logic        stage_a, stage_b, stage_c;
  logic [8:0]  stage_b_label;
  logic [8:0]  stage_c_label;
  logic        stage_c_root;
  logic        stage_c_stamp;
  logic [2:0]  done_count;
  logic        done_push;
  logic        done_pop;
  logic [1:0]  release_wait;
  logic        absorbed_returning;
  logic        candidates_issue;
  logic        absorbed_issue;

  assign candidates_issue = scan == S_CANDIDATES && scan_index != scan_count
                            && 32'(done_count) + 32'(stage_a) + 32'(stage_b) + 32'(stage_c) < 4;
  assign absorbed_issue   = scan == S_ABSORBED && scan_index != scan_absorbed_count;
  assign list_read_address  = {scan_slot, scan_index[8:0]};
  assign scan_label_address = touched_read;
  assign done_push = stage_c && stage_c_root && stage_c_stamp;
  assign done_pop  = scan_read;

  // completed records wait in a four-place queue, so that no path runs from the
  // block ram output into the emission slot
  logic [180:0] record_in;
  logic [180:0] record_out;
  logic [3:0]   record_written;
  logic [1:0]   record_write [4];
  logic [1:0]   record_read [4];
  logic [8:0]   pending_label;
  logic         pending_truncated;

  // the scan takes the moment ram read port when the queue head does not need it,
  // and stalls the pipeline only after waiting four cycles
  logic       read_wants;
  logic [2:0] starve;

  assign slot_freed     = emit_small || queue_write || emit_drop;
  assign slot_accept    = !emit_valid || slot_freed;
  assign read_wants     = done_count != 3'd0 && 32'(record_count) + 32'(record_pending) < 4;
  assign truncation_read = control == C_TRUNC_TEST && control_root
                           && 32'(record_count) + 32'(record_pending) < 4;
  assign scan_force     = starve == 3'd4;
  assign scan_read      = read_wants && (!port_busy || scan_force);
  assign data_valid     = record_count != 3'd0;
  assign load_completed = data_valid && slot_accept;


  // the queue is kept in four slices of the record, each written and read
  // through its own copies of the write flag and the pointers
  assign record_in = {pending_truncated, moment_read_data};

  for (genvar s = 0; s < 4; s++) begin : gen_record
    localparam int LOW   = 48 * s;
    localparam int WIDTH = s == 3 ? 181 - LOW : 48;

    logic [WIDTH-1:0] queue [4];

    (* keep *) always_ff @(posedge obj_clk) begin
      if (clear_scan) begin
        record_written[s] <= 1'b0;
        record_write[s]   <= '0;
        record_read[s]    <= '0;
      end else begin
        record_written[s] <= scan_read || truncation_read;
        if (record_written[s])
          record_write[s] <= record_write[s] + 1'b1;
        if (load_completed)
          record_read[s] <= record_read[s] + 1'b1;
      end
    end

    always_ff @(posedge obj_clk) begin
      if (record_written[s])
        queue[record_write[s]] <= record_in[LOW +: WIDTH];
    end

    assign record_out[LOW +: WIDTH] = queue[record_read[s]];
  end

  assign {data_truncated, completed_record} = record_out;

  always_ff @(posedge obj_clk) begin
    if (clear_scan) begin
      scan               <= S_IDLE;
      scan_busy          <= 1'b0;
      stage_a            <= 1'b0;
      stage_b            <= 1'b0;
      stage_c            <= 1'b0;
      done_count         <= '0;
      record_count       <= '0;
      record_pending     <= 1'b0;
      starve             <= '0;
      absorbed_returning <= 1'b0;
      load_tick          <= 1'b0;
    end else begin
      load_tick      <= 1'b0;

      stage_a       <= candidates_issue;
      stage_b       <= stage_a;
      stage_b_label <= touched_read;
      stage_c       <= stage_b;
      stage_c_label <= stage_b_label;
      stage_c_root  <= scan_parent == stage_b_label;
      stage_c_stamp <= scan_stamp == scan_slot;
      absorbed_returning <= absorbed_issue;
      if (candidates_issue || absorbed_issue)
        scan_index <= scan_index + 1'b1;

      begin
        logic [2:0] count;
        count = done_count;
        if (done_pop) begin
          for (int i = 0; i < 3; i++)
            done_fifo[i] <= done_fifo[i + 1];
          count = count - 1'b1;
        end
        if (done_push) begin
          done_fifo[count[1:0]] <= stage_c_label;
          count = count + 1'b1;
        end
        done_count <= count;
      end

      if (read_wants && !scan_read)
        starve <= starve + (scan_force ? 3'd0 : 3'd1);
      else
        starve <= '0;

      record_pending    <= scan_read || truncation_read;
      pending_label     <= truncation_read ? control_label : done_fifo[0];
      pending_truncated <= truncation_read;
      record_count <= record_count + (record_pending ? 3'd1 : 3'd0) - (load_completed ? 3'd1 : 3'd0);

      case (scan)
        S_IDLE:
          if (scan_start) begin
            scan       <= S_CANDIDATES;
            scan_busy  <= 1'b1;
            scan_index <= '0;
          end
        S_CANDIDATES:
          if (scan_index == scan_count && !stage_a && !stage_b && !stage_c
              && done_count == 3'd0 && !record_pending && !data_valid && !emit_valid
              && !done_push) begin
            scan       <= S_ABSORBED;
            scan_index <= '0;
          end
        S_ABSORBED:
          if (scan_index == scan_absorbed_count && !absorbed_returning) begin
            scan         <= S_RELEASE;
            release_wait <= '0;
          end
        // the last pushed label must be in the ram before the head is read again
        S_RELEASE: begin
          release_wait <= release_wait + 1'b1;
          if (release_wait == 2'd2) begin
            load_tick <= 1'b1;
            scan      <= S_TICK;
          end
        end
        S_TICK:
          if (!emit_valid && !load_tick) begin
            scan_busy <= 1'b0;
            scan      <= S_IDLE;
          end
        default: scan <= S_IDLE;
      endcase
    end
  end

  // free fifo pushes: completed roots, then the labels absorbed on that line.
  // Whether a label is available is kept as a register, formed from the counts
  // of the following cycle.
  logic       fresh_step;
  logic       fresh_left;

  assign fresh_step   = valid2 && !flush2 && op2.kind == OP_NEW && !fresh[9]
                        && (label_available || !scan_busy);
  assign fresh_left   = !fresh[9] && !(fresh_step && fresh[8:0] == 9'h1ff);
  // a completed root is freed once its record has been read
  assign free_push       = (record_pending && !pending_truncated) || absorbed_returning;
  assign free_push_label = absorbed_returning ? absorbed_read : pending_label;

  always_ff @(posedge obj_clk) begin
    if (clear_free) begin
      fresh           <= '0;
      free_write      <= '0;
      free_read       <= '0;
      free_read_ahead <= 10'd1;
      label_available <= 1'b1;
    end else begin
      if (fresh_step)
        fresh <= fresh + 1'b1;
      if (free_pop) begin
        free_read       <= free_read_ahead;
        free_read_ahead <= free_read_ahead + 1'b1;
      end
      if (free_push)
        free_write <= free_write + 1'b1;
      label_available <= fresh_left || (free_pop ? free_read_ahead != free_write
                                                 : free_read != free_write);
    end
  end

  // emission slot. A tick carries only its line, in first, and the divider
  // ignores its other fields.
  logic [15:0] completed_at;
  logic [15:0] completed_last;

  // line_y holds from the line end until the line closes, and scan_at is taken
  // from it at the line end, so it serves truncated records and the scan alike
  assign completed_at   = scan_at;
  assign completed_last = data_truncated ? line_y : scan_last;

  always_ff @(posedge obj_clk) begin
    if (clear_emit) begin
      emit_valid <= 1'b0;
    end else if (load_completed) begin
      emit_valid    <= 1'b1;
      emit_tick     <= 1'b0;
      emit_is_small <= !min_high && completed_record.pixels < min_low;
      emit_height   <= 12'(completed_last - completed_record.first + 16'd1);
      emit_flags    <= {completed_record.flags | {1'b0, data_truncated, 2'b00}
                        | {2'b00, marked(completed_at, completed_record.first, gap_y, gap_age),
                           marked(completed_at, completed_record.first, drop_y, drop_age)},
                        completed_record.plane == SPOT
                        && marked(completed_at, completed_record.first, change_y, change_age)};
    end else if (load_tick) begin
      emit_valid        <= 1'b1;
      emit_tick         <= 1'b1;
      emit_is_small     <= 1'b0;
    end else if (slot_freed) begin
      emit_valid <= 1'b0;
    end
  end

  // load_completed again for each quarter of the slot's record, each formed
  // from a copy of emit_valid of its own so that synthesis keeps them apart.
  // The record is not held under clear, since emit_valid is cleared with it.
  logic [SLICES-1:0] emit_held;
  logic [SLICES-1:0] emit_load;

  for (genvar s = 0; s < SLICES; s++) begin : gen_emit
    assign emit_load[s] = data_valid && (!emit_held[s] || slot_freed);

    (* keep *) always_ff @(posedge obj_clk) begin
      if (clear_emit)
        emit_held[s] <= 1'b0;
      else if (load_completed || load_tick)
        emit_held[s] <= 1'b1;
      else if (slot_freed)
        emit_held[s] <= 1'b0;
    end
  end

  always_ff @(posedge obj_clk) begin
    for (int i = 0; i < $bits(moment_t); i++)
      if (emit_load[i / SLICE_BITS])
        emit_record[i] <= completed_record[i];
    if (!load_completed && load_tick)
      emit_record.first <= scan_at;
  end

`ifndef SYNTHESIS
  // scan_at as it was taken at the rotation, before it moved to the line end
  logic [15:0] scan_at_rotated;

  always @(posedge obj_clk)
    if (control == C_ROTATE)
      scan_at_rotated <= line_y;

  // every registered copy and shortened term against the term that it replaces
  logic copies_differ;

  always_comb begin
    logic base_old;
    base_old      = (first4_go || joined4_go) && !hit_comp;
    copies_differ = 1'b0;
    for (int p = 0; p < PLANES; p++)
      if (plane_has[p] != {plane_count[p] > 9'd2, plane_count[p] > 9'd1, plane_count[p] != 9'd0}
          || (plane_count[p] > 9'd1 && count_two_before[p] != plane_count[p] - 9'd2))
        copies_differ = 1'b1;
    if (load_completed && scan_at != (data_truncated ? line_y : scan_at_rotated))
      copies_differ = 1'b1;
    if (load_tick && !load_completed && scan_at != scan_at_rotated)
      copies_differ = 1'b1;
    copies_differ = copies_differ || pick_comp != {SLICES{first4_go && hit_comp}}
                    || pick_wrote != {SLICES{base_old && hit_write4}}
                    || pick_history != {SLICES{base_old && !hit_write4 && hit_history4}}
                    || pick_ram != {SLICES{base_old && !hit_write4 && !hit_history4}}
                    || use_run != {SLICES{run4_go}}
                    || {executed_now, executed_comp, executed_wrote, executed_history}
                       != {7{new4_go || join4_go}}
                    || control_write_comp != {2{control_write}}
                    || record_written != {4{record_pending}}
                    || emit_held != {SLICES{emit_valid}}
                    || intake_read[0] != intake_read[1]
                    || head_read[0] != waiting_read || head_read[1] != waiting_read
                    || (!clear_front && waiting_head != WAITING'(1) << waiting_read)
                    || free_pop != (pop && op2.kind == OP_NEW && label_available && fresh[9])
                    || fresh_step != (pop && op2.kind == OP_NEW && !fresh[9])
                    || (table_write && (table_data != result_label
                        || table_address != (is_merge ? absorbed_now : new4)))
                    || equal_comp != root3_is(root3_merged, root3, bus_survivor, comp_label)
                    || comp_survives != ({comp_age, ~comp_label}
                                         > {hit_write4 ? wrote_age : hit_history4 ? history_age
                                                                               : ram_age, ~root4})
                    || (executed_now && {result_age, result_young}
                        != (is_new ? {16'd0, 1'b1}
                            : (is_first || is_merge) && !(is_merge && comp_survives)
                              ? {base_age, base_young} : {comp_age, comp_young}));
  end

  // armed once the clear copies have acted, which gives the copies and
  // counts their first values
  logic copies_armed;

  initial copies_armed = 1'b0;

  always @(posedge obj_clk) begin
    copies_armed <= copies_armed || &clear_copies;
    if (clear_checked && copies_armed && copies_differ)
      $error("labeler: a copy or shortened term differs from the term it replaces");
  end
`endif

  assign moment_write         = comp_write;
  assign moment_write_address = comp_label;
  assign moment_write_data    = comp;

  logic obj_emitted;

  centroid_divider #(.QUEUE_LOG2(QUEUE_LOG2)) u_divider (
    .clk         (obj_clk),
    .rst         (obj_rst),
    .in_valid    (queue_write),
    .in_tick     (emit_tick),
    .in_plane    (emit_record.plane),
    .in_first    (emit_record.first),
    .in_height   (emit_height),
    .in_flags    (emit_flags),
    .in_weight   (emit_record.weight),
    .in_moment_x (emit_record.moment_x),
    .in_moment_y (emit_record.moment_y),
    .in_pixels   (emit_record.pixels),
    .in_xmin     (emit_record.xmin),
    .in_xmax     (emit_record.xmax),
    .queue_full  (queue_full),
    .out_stalled (out_stalled),
    .obj_valid   (obj_valid),
    .obj_data    (obj_data),
    .obj_ready   (obj_ready),
    .obj_emitted (obj_emitted)
  );

  // block 3 registers. The five event counters share one adder: events collect
  // in pending counts of three bits, and the counters, held in LUT RAM, take
  // their pending counts in turn, one every cycle. A counter read waits for
  // its turn, at most five cycles.
  logic [9:0]  free_labels;
  logic [4:0]  events;
  logic [2:0]  pending [5];
  logic [2:0]  turn;
  logic [31:0] counters [8];
  logic [4:0]  counted_once;
  logic [31:0] turn_value;
  logic        reading;
  logic [2:0]  read_turn;

  assign free_labels = (10'd512 - fresh) + (free_write - free_read);
  assign events      = {emit_drop, load_completed && data_truncated, drop_now, emit_small,
                        obj_emitted};
  assign turn_value  = (counted_once[turn] ? counters[turn] : 32'd0) + 32'(pending[turn]);

  always_ff @(posedge obj_clk)
    counters[turn] <= turn_value;

  always_ff @(posedge obj_clk) begin
    if (obj_rst) begin
      turn         <= '0;
      counted_once <= '0;
      for (int c = 0; c < 5; c++)
        pending[c] <= '0;
    end else begin
      turn <= turn == 3'd4 ? 3'd0 : turn + 1'b1;
      counted_once[turn] <= 1'b1;
      for (int c = 0; c < 5; c++)
        if (32'(turn) == c)
          pending[c] <= 3'(events[c]);
        else
          pending[c] <= pending[c] + 3'(events[c]);
    end
  end

  always_ff @(posedge obj_clk) begin
    if (obj_rst) begin
      min_pixels <= 32'd4;
      min_high   <= 1'b0;
      min_low    <= 22'd4;
      reading    <= 1'b0;
      reg_ack    <= 1'b0;
      reg_error  <= 1'b0;
      reg_rdata  <= '0;
    end else begin
      reg_ack   <= 1'b0;
      reg_error <= 1'b0;
      reg_rdata <= '0;
      if (reading) begin
        if (turn == read_turn) begin
          reading   <= 1'b0;
          reg_ack   <= 1'b1;
          reg_rdata <= turn_value;
        end
      end else if (reg_req) begin
        reg_ack   <= 1'b1;
        reg_rdata <= '0;
        case (reg_addr)
          12'h000: begin
            reg_rdata <= min_pixels;
            if (reg_write) begin
              min_pixels <= reg_wdata;
              min_high   <= |reg_wdata[31:22];
              // a zero value stands for one, and only bit 0 can differ
              min_low    <= {reg_wdata[21:1], reg_wdata[0] || reg_wdata == 32'd0};
              reg_rdata  <= reg_wdata;
            end
          end
          12'h001: reg_rdata <= 32'(free_labels);
          12'h002, 12'h003, 12'h004, 12'h005, 12'h006: begin
            reg_ack   <= 1'b0;
            reading   <= 1'b1;
            read_turn <= 3'(reg_addr - 12'h002);
          end
          default: reg_error <= 1'b1;
        endcase
      end
    end
  end

  logic unused_bits;
  assign unused_bits = &{1'b0, free_read_next[9], op4.moment, op4.defer, run_side.plane, run_side.flags,
                         run_side.stamp, run_side.first, x_side.stamp, y_side.first,
                         y_side.plane, y_side.flags, y_side.stamp, emit_record.flags, emit_record.stamp};

endmodule
