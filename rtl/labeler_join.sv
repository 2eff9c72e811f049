module labeler_join
  import rmc_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  // records, first word fall through
  input  logic          rec_valid,
  input  logic [71:0]   rec_data,
  input  logic [1:0]    rec_kind,
  input  logic [9:0]    rec_stop,
  input  logic [9:0]    rec_start_less,
  input  logic [10:0]   rec_stop_more,
  input  logic [2:0]    rec_plane_index,
  input  logic          rec_plane_valid,
  output logic          rec_take,

  // the record behind it, for the tests of the following cycle
  input  logic          ahead_valid,
  input  logic [9:0]    ahead_start_less,
  input  logic [10:0]   ahead_stop_more,
  input  logic [9:0]    ahead_stop,
  input  logic [2:0]    ahead_plane_index,
  input  logic [1:0]    ahead_kind,
  input  logic          ahead_plane_valid,
  input  logic          far_valid,
  input  logic [2:0]    far_plane_index,
  input  logic          arriving_valid,
  input  logic [2:0]    arriving_plane_index,

  // operations to the union pipeline
  output logic          op_valid,
  input  logic          op_ready,
  output logic [2:0]    op_kind,
  output logic          op_first,
  output logic          op_last,
  output logic          op_defer,
  output logic [2:0]    op_plane,
  output logic [9:0]    op_start,
  output logic [9:0]    op_stop,
  output logic [17:0]   op_weight,
  output logic [26:0]   op_moment,
  output logic [8:0]    op_label,
  output logic [15:0]   op_y,
  output logic [1:0]    op_line_flags,

  // runs of the current line, with their final root
  input  logic          store_write,
  input  logic [2:0]    store_plane,
  input  logic [8:0]    store_index,
  input  logic [28:0]   store_data,

  // the union side has closed the line
  input  logic          line_done,
  input  logic [8:0]    line_count [PLANES],
  input  logic [8:0]    line_two_less [PLANES],
  input  logic [2:0]    line_has [PLANES]
);

  localparam logic [2:0] OP_NEW  = 3'd0;
  localparam logic [2:0] OP_JOIN = 3'd1;
  localparam logic [2:0] OP_DROP = 3'd2;
  localparam logic [2:0] OP_SOL  = 3'd3;
  localparam logic [2:0] OP_EOL  = 3'd4;

  // four places fill a ring of four slots per plane; five would gain a step on
  // every stall in a dense plane
  localparam int CACHE = 4;

  // line store, two lines of PLANES x 256 runs. Each entry carries whether its
  // label is that of the entry before it in its plane, so that the ring copies
  // that only test the bounds need no label. Each plane takes blocks of 64
  // entries of its line as its runs reach them, so that one plane can hold up
  // to 511 runs. The block is the top of the address.
  localparam int BLOCKS = PLANES * 4;

  (* no_rw_check *) logic [29:0] store [2 * PLANES * 256];
  logic [8:0]  store_last [PLANES];
  logic        store_same;
  logic        parity;
  logic [11:0] fetch_address;
  logic        fetch_issue;
  logic [29:0] fetch_data;

  // block allocation on the write side, and the block list of each plane
  // and line for the fetch
  logic [4:0]  block_taken;
  logic [4:0]  block_now [PLANES];
  logic [4:0]  block_first [PLANES];
  logic [4:0]  block_list [2 * 8 * 8];
  logic [4:0]  block_write;
  logic        block_open;
  logic        store_go;
  logic [11:0] store_address;
  logic [29:0] store_entry;

  assign store_same = store_data[8:0] == store_last[store_plane];
  assign block_open = store_index[5:0] == 6'd0;
  assign block_write = block_open ? block_taken : block_now[store_plane];

  // the write is registered once more, off the block choice
  always_ff @(posedge clk) begin
    store_go      <= store_write && !rst;
    store_address <= {block_write, parity, store_index[5:0]};
    store_entry   <= {store_same, store_data};
    if (store_write) begin
      store_last[store_plane] <= store_data[8:0];
      if (block_open) begin
        block_now[store_plane]                              <= block_taken;
        block_list[{parity, store_plane, store_index[8:6]}] <= block_taken;
        if (store_index[8:6] == 3'd0)
          block_first[store_plane] <= block_taken;
      end
    end
    if (store_go)
      store[store_address] <= store_entry;
  end

  always_ff @(posedge clk) begin
    if (rst || line_done)
      block_taken <= '0;
    else if (store_write && block_open)
      block_taken <= block_taken + 1'b1;
  end

  // prefetch of the previous line, a ring of four slots per plane in LUT RAM.
  // Each of the five entries that the tests read has its own copy, read at a
  // registered address.
  logic [29:0] ring_head0 [4 * PLANES];
  logic [29:0] ring_next0 [4 * PLANES];
  logic [29:0] ring_third0 [4 * PLANES];
  logic [29:0] ring_head1 [4 * PLANES];
  logic [29:0] ring_next1 [4 * PLANES];
  logic [1:0]  ring_start [PLANES];
  logic [4:0]  ring_write_address;
  logic [2:0]  cache_count [PLANES];
  logic [1:0]  inflight [PLANES];
  logic [1:0]  inflight_after [PLANES];
  logic [2:0]  occupied [PLANES];
  logic [8:0]  fetch_pointer [PLANES];
  logic [4:0]  fetch_block [PLANES];
  logic [4:0]  next_block [PLANES];
  logic [8:0]  two_left_at [PLANES];
  logic        fetch_left [PLANES];
  logic        fetch_two [PLANES];
  logic [8:0]  remaining [PLANES];
  logic        has_one [PLANES];
  logic        has_two [PLANES];
  logic        has_three [PLANES];
  logic        fetch_returning;
  logic [2:0]  fetch_plane_q;
  logic [2:0]  fetch_plane;

  logic        pop;
  logic        done;
  logic        go;
  logic        emit_step;
  logic        done_step;
  logic        pop_step;
  logic [2:0]  run_plane_index;
  logic        waiting_line;
  logic        synced;

  logic [PLANES-1:0] wants;
  logic [PLANES-1:0] lower_wants;
  logic [PLANES-1:0] fetch_grant;
  logic              own_wants;

  // occupied is cache_count plus inflight, kept as its own count so that a
  // full ring is its top bit
  always_comb begin
    for (int p = 0; p < PLANES; p++)
      wants[p] = !waiting_line && !occupied[p][2] && fetch_left[p];
  end

  always_ff @(posedge clk) begin
    fetch_data <= store[fetch_address];
  end

  // the record's own plane first, then the lowest plane, granted one-hot so
  // that each plane's pointer steps on its own grant
  assign own_wants   = wants[run_plane_index];
  assign fetch_issue = |wants;

  always_comb begin
    logic below;
    below       = 1'b0;
    fetch_plane = run_plane_index;
    for (int p = 0; p < PLANES; p++) begin
      lower_wants[p] = wants[p] && !below;
      below          = below || wants[p];
      fetch_grant[p] = own_wants ? run_plane_index == 3'(p) : lower_wants[p];
    end
    if (!own_wants)
      for (int p = PLANES - 1; p >= 0; p--)
        if (wants[p])
          fetch_plane = 3'(p);
    fetch_address = {fetch_block[fetch_plane], !parity, fetch_pointer[fetch_plane][5:0]};
  end

  always_comb begin
    for (int p = 0; p < PLANES; p++)
      inflight_after[p] = inflight[p] + 2'(fetch_grant[p])
                          - 2'(fetch_returning && fetch_plane_q == 3'(p));
  end

  // The block after each plane's current one is looked up in turn, one plane
  // a cycle, so that a fetch that leaves a block takes it from a register.
  // A plane fetches 64 entries of a block, far more than the five cycles that
  // the lookup needs, and the checks below hold the lookup to that.
  logic [2:0] refresh_plane;
  logic [2:0] refresh_block;

  assign refresh_block = fetch_pointer[refresh_plane][8:6];

  always_ff @(posedge clk) begin
    if (rst)
      refresh_plane <= '0;
    else
      refresh_plane <= refresh_plane == 3'(PLANES - 1) ? '0 : refresh_plane + 1'b1;
    next_block[refresh_plane] <= block_list[{!parity, refresh_plane, refresh_block + 3'd1}];
  end

  // current record
  logic [1:0]  kind;
  logic [2:0]  plane;
  logic [9:0]  start;
  logic [9:0]  stop;
  logic        plane_valid;
  logic [8:0]  plane_runs [PLANES];
  logic [4:0]  blocks_claimed;
  logic [PLANES-1:0] block_opens;
  logic [PLANES-1:0] plane_full;
  logic [PLANES-1:0] plane_full_after;

  // A plane is full at 511 runs, or when its next run opens a block and every
  // block is claimed. The runs that the joiner takes claim blocks ahead of the
  // store, so that every stored run has its place. After a run of the plane
  // itself, the count is one more and no block is claimed.
  always_comb begin
    for (int p = 0; p < PLANES; p++) begin
      block_opens[p]      = plane_runs[p][5:0] == 6'd0;
      plane_full[p]       = plane_runs[p] == 9'd511
                            || (block_opens[p] && blocks_claimed == 5'(BLOCKS));
      plane_full_after[p] = plane_runs[p] == 9'd510
                            || (plane_runs[p][5:0] == 6'h3f && blocks_claimed == 5'(BLOCKS));
    end
  end
  logic        emitted;

  assign kind            = rec_kind;
  assign plane           = rec_data[67:65];
  assign start           = rec_data[64:55];
  assign stop            = rec_stop;
  assign plane_valid     = rec_plane_valid;
  assign run_plane_index = rec_plane_index;

  // The decision reads only registered tests. Each cycle the tests of the
  // next cycle are formed for the four states that the decision can leave:
  // this record or the one behind it, with or without a pop of this plane.
  // Entries pushed in the same cycle count as not yet fetched, which costs a
  // cycle of waiting at most.
  typedef struct packed {
    logic head_known;
    logic head_before;
    logic head_overlaps;
    logic head_beyond;
    logic next_known;
    logic next_overlaps;
    logic next_beyond;
    logic next_same;
    logic next_apart;
    logic skip_done;
    logic overflow;
    logic run_ok;
  } tests_t;

  function automatic tests_t assess(input logic [19:0] head_entry, input logic [20:0] next_entry,
                                    input logic head_exists, input logic next_exists,
                                    input logic head_fetched, input logic next_fetched,
                                    input logic [9:0] start_less, input logic [10:0] stop_more,
                                    input logic [9:0] run_stop, input logic overflow,
                                    input logic run_ok);
    tests_t t;
    logic   head_here;
    logic   next_here;
    head_here       = head_exists && head_fetched;
    next_here       = next_exists && next_fetched;
    t.head_known    = !head_exists || head_here;
    t.next_known    = !next_exists || next_here;
    t.head_before   = head_here && head_entry[9:0] < start_less;
    t.head_overlaps = head_here && {1'b0, head_entry[19:10]} <= stop_more;
    t.head_beyond   = head_entry[9:0] > run_stop;
    t.next_overlaps = next_here && {1'b0, next_entry[19:10]} <= stop_more;
    t.next_beyond   = t.next_overlaps && next_entry[9:0] > run_stop;
    t.next_same     = t.next_beyond && next_entry[20];
    t.next_apart    = t.next_beyond && !next_entry[20];
    // after a skip the run ends on the next entry or before it
    t.skip_done     = t.next_known && (t.next_beyond || !t.next_overlaps);
    t.overflow      = overflow;
    t.run_ok        = run_ok;
    return t;
  endfunction

  logic [2:0]  ahead_plane;
  logic        same_plane;
  logic [29:0] own [3];
  logic [29:0] other [2];
  logic [4:0]  own_address [3];
  logic [4:0]  other_address [2];
  logic        own_ok;
  logic        other_ok;
  logic [2:0]  own_count;
  logic [2:0]  other_count;
  logic        counted;
  logic        ahead_overflow;
  tests_t      stay_held;
  tests_t      stay_popped;
  tests_t      move_popped;
  tests_t      move_held;
  tests_t      tests;
  tests_t      tests_next;
  logic        tests_valid;
  logic        tests_valid_next;

  assign ahead_plane = ahead_plane_index;
  assign same_plane  = ahead_plane == run_plane_index;
  assign own_count   = cache_count[run_plane_index];
  assign other_count = cache_count[ahead_plane];

  assign ring_write_address = {fetch_plane_q, ring_start[fetch_plane_q] + cache_count[fetch_plane_q][1:0]};

  // fetch_returning again for each ring copy
  logic [4:0] ring_write;

  for (genvar r = 0; r < 5; r++) begin : gen_ring_write
    (* keep *) always_ff @(posedge clk) ring_write[r] <= !rst && fetch_issue;
  end

  always_ff @(posedge clk) begin
    if (ring_write[0])
      ring_head0[ring_write_address] <= fetch_data;
    if (ring_write[1])
      ring_next0[ring_write_address] <= fetch_data;
    if (ring_write[2])
      ring_third0[ring_write_address] <= fetch_data;
    if (ring_write[3])
      ring_head1[ring_write_address] <= fetch_data;
    if (ring_write[4])
      ring_next1[ring_write_address] <= fetch_data;
  end

  assign own[0]   = ring_head0[own_address[0]];
  assign own[1]   = ring_next0[own_address[1]];
  assign own[2]   = ring_third0[own_address[2]];
  assign other[0] = ring_head1[other_address[0]];
  assign other[1] = ring_next1[other_address[1]];

  // read addresses of the next cycle. After a take the record behind becomes
  // this one and keeps its addresses, and a pop of a plane moves every address
  // of that plane by one slot. A record that arrives from the fifo takes its
  // addresses from its plane index on the way in.
  function automatic logic [4:0] slot_after(input logic [4:0] address, input logic step);
    return {address[4:2], address[1:0] + 2'(step)};
  endfunction

  function automatic logic [4:0] slot_of(input logic [2:0] at_plane, input logic [1:0] base_slot,
                                       input logic [1:0] offset, input logic step);
    return {at_plane, base_slot + offset + 2'(step)};
  endfunction

  logic [2:0] far_plane;
  logic [2:0] arriving_plane;
  logic [1:0] far_start;
  logic [1:0] arriving_start;

  assign far_plane      = far_plane_index;
  assign arriving_plane = arriving_plane_index;
  assign far_start      = ring_start[far_plane];
  assign arriving_start = ring_start[arriving_plane];

  // The slots of a record are consecutive in its plane's ring, so its copies
  // add their offsets to one next slot. Every address is formed for both
  // values of the take and the pop, which the decision settles last.
  logic [4:0] own_choice [2][2][3];
  logic [4:0] other_choice [2][2][2];

  always_comb begin
    for (int taken = 0; taken < 2; taken++)
      for (int popped = 0; popped < 2; popped++) begin
        logic       step;
        logic       other_step;
        logic       far_step;
        logic       arriving_step;
        logic [4:0] own_slot;
        logic [4:0] other_slot;
        step          = popped != 0;
        other_step    = step && same_plane;
        far_step      = step && far_plane == run_plane_index;
        arriving_step = step && arriving_plane == run_plane_index;
        if (taken != 0) begin
          own_slot   = ahead_valid ? slot_after(other_address[0], other_step)
                                   : slot_of(arriving_plane, arriving_start, 2'd0, arriving_step);
          other_slot = far_valid ? slot_of(far_plane, far_start, 2'd0, far_step)
                                 : slot_of(arriving_plane, arriving_start, 2'd0, arriving_step);
        end else begin
          if (!rec_valid)
            own_slot = slot_of(arriving_plane, arriving_start, 2'd0, arriving_step);
          else if (!own_ok)
            own_slot = slot_of(run_plane_index, ring_start[run_plane_index], 2'd0, step);
          else
            own_slot = slot_after(own_address[0], step);
          if (!ahead_valid)
            other_slot = slot_of(arriving_plane, arriving_start, 2'd0, arriving_step);
          else if (!other_ok)
            other_slot = slot_of(ahead_plane, ring_start[ahead_plane], 2'd0, other_step);
          else
            other_slot = slot_after(other_address[0], other_step);
        end
        for (int i = 0; i < 3; i++)
          own_choice[taken][popped][i] = {own_slot[4:2], own_slot[1:0] + 2'(i)};
        for (int i = 0; i < 2; i++)
          other_choice[taken][popped][i] = {other_slot[4:2], other_slot[1:0] + 2'(i)};
      end
  end

  // chosen in and-or form, which synthesis does not fold back into one slot
  // and adder behind the select
  function automatic logic [4:0] settle(input logic taken, input logic popped,
                                        input logic [4:0] held, input logic [4:0] held_popped,
                                        input logic [4:0] moved, input logic [4:0] moved_popped);
    return ({5{!taken && !popped}} & held) | ({5{!taken && popped}} & held_popped)
           | ({5{taken && !popped}} & moved) | ({5{taken && popped}} & moved_popped);
  endfunction

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++)
      own_address[i] <= settle(rec_take, pop, own_choice[0][0][i], own_choice[0][1][i],
                               own_choice[1][0][i], own_choice[1][1][i]);
    for (int i = 0; i < 2; i++)
      other_address[i] <= settle(rec_take, pop, other_choice[0][0][i], other_choice[0][1][i],
                                 other_choice[1][0][i], other_choice[1][1][i]);

    if (rst) begin
      own_ok   <= 1'b0;
      other_ok <= 1'b0;
    end else if (rec_take) begin
      own_ok   <= ahead_valid ? other_ok : arriving_valid;
      other_ok <= far_valid || (ahead_valid && arriving_valid);
    end else begin
      own_ok   <= rec_valid || arriving_valid;
      other_ok <= ahead_valid || (rec_valid && arriving_valid);
    end
  end

  // a run that is taken counts towards its plane's limit
  assign counted        = synced && kind == REC_RUN && plane_valid && !tests.overflow;
  assign ahead_overflow = same_plane && counted
                          ? plane_full_after[ahead_plane]
                          : plane_full[ahead_plane]
                            || (counted && plane_runs[ahead_plane][5:0] == 6'd0
                                && block_opens[run_plane_index] && blocks_claimed == 5'(BLOCKS - 1));

  // runs that the decision joins, as opposed to line records and drops
  logic stay_run;
  logic move_run;

  assign stay_run = kind == REC_RUN && plane_valid && !plane_full[run_plane_index];
  assign move_run = ahead_kind == REC_RUN && ahead_plane_valid && !ahead_overflow;

  assign stay_held   = assess(own[0][28:9], own[1][29:9], has_one[run_plane_index], has_two[run_plane_index],
                              own_count >= 3'd1, own_count >= 3'd2,
                              rec_start_less, rec_stop_more, stop,
                              plane_full[run_plane_index], stay_run);
  assign stay_popped = assess(own[1][28:9], own[2][29:9], has_two[run_plane_index], has_three[run_plane_index],
                              own_count >= 3'd2, own_count >= 3'd3,
                              rec_start_less, rec_stop_more, stop,
                              plane_full[run_plane_index], stay_run);
  assign move_popped = assess(own[1][28:9], own[2][29:9], has_two[run_plane_index], has_three[run_plane_index],
                              own_count >= 3'd2, own_count >= 3'd3,
                              ahead_start_less, ahead_stop_more, ahead_stop, ahead_overflow,
                              move_run);
  assign move_held   = assess(other[0][28:9], other[1][29:9], has_one[ahead_plane], has_two[ahead_plane],
                              other_count >= 3'd1, other_count >= 3'd2,
                              ahead_start_less, ahead_stop_more, ahead_stop, ahead_overflow,
                              move_run);

  always_comb begin
    if (go && done_step)
      tests_next = pop_step && same_plane ? move_popped : move_held;
    else if (go && pop_step)
      tests_next = stay_popped;
    else
      tests_next = stay_held;
  end

  // the tests are unknown for a record that arrives straight from the fifo, and
  // after every line record, which resets the plane state
  assign tests_valid_next = synced && !waiting_line && (rec_take ? ahead_valid : rec_valid)
                            && own_ok && (!rec_take || other_ok)
                            && !(done && kind != REC_RUN) && !line_done;

  always_ff @(posedge clk) begin
    tests <= tests_next;
    if (rst)
      tests_valid <= 1'b0;
    else
      tests_valid <= tests_valid_next;
  end

  // labels of the two oldest entries of the plane, for the operation
  logic [8:0] head_label;
  logic [8:0] next_label;

  assign head_label = own[0][8:0];
  assign next_label = own[1][8:0];

  logic head_known;
  logic next_known;
  logic head_before;
  logic head_overlaps;
  logic next_overlaps;
  logic next_beyond;
  logic next_same;
  logic head_beyond;

  assign head_known    = tests.head_known;
  assign next_known    = tests.next_known;
  assign head_before   = tests.head_before;
  assign head_overlaps = tests.head_overlaps;
  assign head_beyond   = tests.head_beyond;
  assign next_overlaps = tests.next_overlaps;
  assign next_beyond   = tests.next_beyond;
  assign next_same     = tests.next_same;

  // a run whose first entry is the one that the run before it ended on is
  // already in the component, so when it reaches exactly one more entry only
  // that join is issued and the union side adds its moments later
  logic        chain;
  logic [2:0]  chain_plane;
  logic        chain_here;
  logic        chain_after;
  logic [2:0]  chain_plane_after;
  logic [2:0]  plane_after;
  logic        defer;
  logic        chain_next;

  // chain_here is chain with its plane equal to the record's, kept as a register
  assign chain_after       = !line_done && (rec_take ? chain_next : !pop && chain);
  assign chain_plane_after = rec_take ? run_plane_index : chain_plane;
  assign plane_after       = rec_take ? (ahead_valid ? ahead_plane_index : arriving_plane_index)
                                      : (rec_valid ? run_plane_index : arriving_plane_index);
  assign defer             = chain_here && !emitted;

  logic        out_free;
  logic        emit;
  logic [2:0]  emit_kind;
  logic        emit_first;
  logic        emit_last;
  logic [8:0]  emit_label;

  assign out_free = !op_valid || op_ready;

  // The step is worked out from the registered tests alone and enabled last,
  // so that the enable and the step choose the next tests in two levels.
  // Valid tests imply a record, sync and an open line.
  assign go = tests_valid && out_free;

  // one action a cycle: skip an entry, join an entry, or close the run
  always_comb begin
    emit_step  = 1'b0;
    emit_kind  = OP_NEW;
    emit_first = !emitted;
    emit_last  = 1'b1;
    emit_label = head_label;
    done_step  = 1'b0;
    pop_step   = 1'b0;
    chain_next = 1'b0;
    if (!tests.run_ok) begin
      emit_step = 1'b1;
      emit_kind = kind == REC_SOL ? OP_SOL : kind == REC_EOL ? OP_EOL : OP_DROP;
      done_step = 1'b1;
    end else if (head_known) begin
      if (head_before) begin
        pop_step = 1'b1;
        // the run also closes in this step when the entry after the skipped
        // one lies beyond it
        if (tests.skip_done) begin
          done_step = 1'b1;
          if (next_beyond) begin
            emit_step  = 1'b1;
            emit_kind  = OP_JOIN;
            emit_label = next_label;
            chain_next = 1'b1;
          end else if (!emitted) begin
            emit_step = 1'b1;
          end
        end
      end else if (head_overlaps) begin
        if (head_beyond) begin
          emit_step  = 1'b1;
          emit_kind  = OP_JOIN;
          done_step  = 1'b1;
          chain_next = 1'b1;
        end else if (next_known && tests.next_apart && defer) begin
          emit_step  = 1'b1;
          emit_kind  = OP_JOIN;
          emit_first = 1'b0;
          emit_label = next_label;
          done_step  = 1'b1;
          pop_step   = 1'b1;
          chain_next = 1'b1;
        end else if (next_known) begin
          emit_step  = 1'b1;
          emit_kind  = OP_JOIN;
          emit_last  = !next_overlaps || next_same;
          done_step  = !next_overlaps || next_same;
          pop_step   = 1'b1;
          chain_next = next_same;
        end
      end else begin
        if (!emitted)
          emit_step = 1'b1;
        done_step = 1'b1;
      end
    end
  end

  assign emit = go && emit_step;
  assign done = go && done_step;
  assign pop  = go && pop_step;

  assign rec_take = rec_valid && (!synced ? kind != REC_SOL : done);

  // operation register
  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else if (out_free) begin
      op_valid <= emit;
      if (emit) begin
        op_kind       <= emit_kind;
        op_first      <= emit_first;
        op_last       <= emit_last;
        op_defer      <= !emit_first && !emitted;
        op_plane      <= plane;
        op_start      <= start;
        op_stop       <= stop;
        op_weight     <= rec_data[44:27];
        op_moment     <= rec_data[26:0];
        op_label      <= emit_label;
        op_y          <= rec_data[15:0];
        op_line_flags <= rec_data[17:16];
      end
    end
  end

  // whether the current record has been emitted: cleared at reset and by the
  // record's end, set by an emit, all through the data input, so that the flag
  // has no enable or set/reset of its own and stays beside the walker (with a
  // LUT-driven enable and reset of its own it was placed 30 columns from its
  // logic on one seed and missed obj_clk)
  always_ff @(posedge clk)
    emitted <= !(rst || done) && (emitted || emit);

  // walker and prefetch state
  always_ff @(posedge clk) begin
    if (rst) begin
      synced          <= 1'b0;
      chain           <= 1'b0;
      chain_here      <= 1'b0;
      waiting_line    <= 1'b0;
      parity          <= 1'b0;
      fetch_returning <= 1'b0;
      blocks_claimed  <= '0;
      for (int p = 0; p < PLANES; p++) begin
        cache_count[p]    <= '0;
        ring_start[p]     <= '0;
        inflight[p]       <= '0;
        occupied[p]       <= '0;
        fetch_pointer[p]  <= '0;
        two_left_at[p] <= '0;
        fetch_left[p]     <= 1'b0;
        fetch_two[p]      <= 1'b0;
        plane_runs[p]     <= '0;
        remaining[p]      <= '0;
        has_one[p]        <= 1'b0;
        has_two[p]        <= 1'b0;
        has_three[p]      <= 1'b0;
      end
    end else begin
      if (!synced && rec_valid && kind == REC_SOL)
        synced <= 1'b1;

      // a skipped entry breaks the chain
      chain       <= chain_after;
      chain_plane <= chain_plane_after;
      chain_here  <= chain_after && chain_plane_after == plane_after;

      if (done && kind == REC_SOL) begin
        blocks_claimed <= '0;
        for (int p = 0; p < PLANES; p++) begin
          plane_runs[p] <= '0;
          if (rec_data[17]) begin
            remaining[p] <= '0;
            has_one[p]   <= 1'b0;
            has_two[p]   <= 1'b0;
            has_three[p] <= 1'b0;
          end
        end
      end
      // has_one and has_two follow remaining without a compare after the pop
      if (pop) begin
        remaining[run_plane_index] <= remaining[run_plane_index] - 1'b1;
        has_one[run_plane_index]   <= has_two[run_plane_index];
        has_two[run_plane_index]   <= has_three[run_plane_index];
        has_three[run_plane_index] <= remaining[run_plane_index] > 9'd3;
      end
      if (done && kind == REC_RUN && plane_valid && !plane_full[run_plane_index]) begin
        plane_runs[run_plane_index] <= plane_runs[run_plane_index] + 1'b1;
        if (block_opens[run_plane_index])
          blocks_claimed <= blocks_claimed + 1'b1;
      end
      if (done && kind == REC_EOL)
        waiting_line <= 1'b1;

      fetch_returning <= fetch_issue;
      fetch_plane_q   <= fetch_plane;

      for (int p = 0; p < PLANES; p++) begin
        logic       push_here;
        logic       pop_here;
        logic [2:0] count;
        push_here = fetch_returning && fetch_plane_q == 3'(p);
        pop_here  = pop && run_plane_index == 3'(p);
        count     = cache_count[p] - 3'(pop_here) + 3'(push_here);
        if (pop_here)
          ring_start[p] <= ring_start[p] + 1'b1;
        cache_count[p] <= count;
        inflight[p]    <= inflight_after[p];
        occupied[p]    <= occupied[p] + 3'(fetch_grant[p]) - 3'(pop_here);
        // a plane that had two runs left to fetch keeps two after this fetch
        // unless its pointer reaches the count less two
        if (fetch_grant[p]) begin
          if (fetch_pointer[p][5:0] == 6'h3f)
            fetch_block[p] <= next_block[p];
          fetch_pointer[p] <= fetch_pointer[p] + 1'b1;
          fetch_left[p]    <= fetch_two[p];
          fetch_two[p]     <= fetch_two[p] && fetch_pointer[p] != two_left_at[p];
        end
      end

      // the union side has stored every run of the line, so it becomes the previous one
      if (line_done) begin
        chain        <= 1'b0;
        waiting_line <= 1'b0;
        parity       <= !parity;
        for (int p = 0; p < PLANES; p++) begin
          cache_count[p]    <= '0;
          occupied[p]       <= 3'(inflight_after[p]);
          fetch_pointer[p]  <= '0;
          fetch_block[p]    <= block_first[p];
          two_left_at[p]    <= line_two_less[p];
          fetch_left[p]     <= line_has[p][0];
          fetch_two[p]      <= line_has[p][1];
          remaining[p]      <= line_count[p];
          has_one[p]        <= line_has[p][0];
          has_two[p]        <= line_has[p][1];
          has_three[p]      <= line_has[p][2];
        end
      end
    end
  end

`ifndef SYNTHESIS
  // a fetch that leaves a block finds the next block looked up since the line
  // or the block began, and the store never runs out of blocks
  logic [PLANES-1:0] next_looked;
  logic              checks_armed;

  initial checks_armed = 1'b0;

  always @(posedge clk) begin
    checks_armed <= 1'b1;
    for (int p = 0; p < PLANES; p++) begin
      if (rst || line_done || (fetch_issue && fetch_plane == 3'(p) && fetch_pointer[p][5:0] == 6'h3f))
        next_looked[p] <= 1'b0;
      else if (refresh_plane == 3'(p))
        next_looked[p] <= 1'b1;
    end
    if (checks_armed && !rst) begin
      if (fetch_issue && fetch_pointer[fetch_plane][5:0] == 6'h3f && !next_looked[fetch_plane])
        $error("labeler_join: plane %0d left a block before its next block was looked up", fetch_plane);
      if (store_write && block_open && block_taken >= 5'(BLOCKS))
        $error("labeler_join: line store out of blocks");
      if (go && synced && kind == REC_RUN && plane_valid
          && tests.overflow != plane_full[run_plane_index])
        $error("labeler_join: registered plane limit differs from the count");
      for (int p = 0; p < PLANES; p++)
        if (occupied[p] != cache_count[p] + 3'(inflight[p]) || occupied[p] > 3'(CACHE))
          $error("labeler_join: plane %0d occupancy differs from its ring and fetches", p);
      if (fetch_issue != (fetch_grant != '0) || (fetch_issue && !fetch_grant[fetch_plane])
          || !$onehot0(fetch_grant))
        $error("labeler_join: fetch grant differs from the fetch plane");
    end
  end
`endif

  logic unused_bits;
  assign unused_bits = &{1'b0, rec_data[71:68], rec_data[54:45]};

endmodule
