module capture_slots #(
  parameter int TICK_CYCLES   = 3_125_000,
  parameter int TIMEOUT_TICKS = 5
) (
  input  logic             clk,
  input  logic             rst,

  // window start and end, per camera
  input  logic [3:0]       start_req,
  input  logic [3:0][15:0] start_y,
  input  logic [3:0][9:0]  start_words,
  input  logic [3:0][13:0] start_lines,
  output logic [3:0]       start_done,
  output logic             start_ok,
  output logic [2:0]       start_slot,
  input  logic [3:0]       end_req,
  input  logic [3:0][2:0]  end_slot,
  input  logic [3:0]       end_incomplete,
  output logic [3:0]       end_done,

  // chunk reader
  input  logic             take_req,
  input  logic [1:0]       take_camera,
  input  logic [2:0]       take_slot,
  input  logic [15:0]      take_window,
  output logic             take_ok,
  output logic             held_ok,
  output logic [17:0]      take_size,
  output logic             take_incomplete,

  // registers
  input  logic             release_req,
  input  logic [1:0]       release_camera,
  input  logic [2:0]       release_slot,
  input  logic [15:0]      release_window,
  input  logic [1:0]       read_camera,
  input  logic [2:0]       read_slot,
  output logic [1:0]       read_state,
  output logic             read_incomplete,
  output logic [15:0]      read_window,
  output logic [15:0]      read_y,
  output logic [17:0]      read_size,
  output logic [3:0]       skipped
);

  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] WRITING = 2'd1;
  localparam logic [1:0] READY   = 2'd2;
  localparam logic [1:0] READING = 2'd3;

  logic [31:0][1:0] state;
  logic [31:0]      incomplete;
  localparam int TIMER_BITS = $clog2(TIMEOUT_TICKS + 1);

  logic [31:0][TIMER_BITS-1:0] timer;

  (* ram_style = "distributed" *) logic [15:0] window_table [32];
  (* ram_style = "distributed" *) logic [15:0] y_table [32];
  (* ram_style = "distributed" *) logic [17:0] size_table [32];

  logic [3:0][15:0] counter;
  logic [4:0]       take_address;
  logic             take_applies;

  // start, one camera at a time
  typedef enum logic [1:0] {
    S_IDLE,
    S_SCAN,
    S_PICK,
    S_COMMIT
  } scan_state_t;

  scan_state_t scan_state;
  logic [1:0]  camera;
  logic [3:0]  scan_index;
  logic        found;
  logic [2:0]  best;
  logic [15:0] best_age;
  logic [15:0] age;
  logic [4:0]  scan_address;
  logic [7:0]  free_map;
  logic        any_free;
  logic [2:0]  lowest_free;
  logic        commit;
  logic [4:0]  commit_address;
  logic        skip;

  // a free slot stays free until its own camera starts a window, so the
  // search may be a cycle old
  always_comb
    for (int s = 0; s < 8; s++)
      free_map[s] = state[{camera, 3'(s)}] == FREE;

  always_ff @(posedge clk) begin
    any_free    <= free_map != '0;
    lowest_free <= '0;
    for (int s = 7; s >= 0; s--)
      if (free_map[s])
        lowest_free <= 3'(s);
  end

  // the scan reads one slot a cycle and compares it a cycle later
  logic        stage_valid;
  logic        stage_ready;
  logic [2:0]  stage_index;
  logic [15:0] stage_window;
  logic [15:0] count_now;

  assign scan_address = {camera, scan_index[2:0]};
  assign age          = count_now - stage_window;

  // the choice is registered with a check of the chosen slot, and a take
  // applied to it in that cycle makes the start scan again. A free slot can
  // change only by a start of its own camera.
  logic       picked;
  logic       pick_valid;
  logic       pick_taken;
  logic [2:0] pick;
  logic [2:0] pick_next;
  logic [17:0] size_pick;
  logic [9:0]  pick_words;
  logic [13:0] pick_lines;

  assign pick_next = any_free ? lowest_free : best;

  always_comb begin
    commit         = 1'b0;
    skip           = 1'b0;
    commit_address = {camera, pick};
    if (scan_state == S_COMMIT) begin
      if (!picked)
        skip = 1'b1;
      else if (pick_valid && !pick_taken)
        commit = 1'b1;
    end
  end

  // window numbers, one counter a camera
  for (genvar c = 0; c < 4; c++) begin : gen_counter
    always_ff @(posedge clk)
      if (rst)
        counter[c] <= '0;
      else if ((commit || skip) && camera == 2'(c))
        counter[c] <= counter[c] + 16'd1;

    always_ff @(posedge clk)
      skipped[c] <= !rst && skip && camera == 2'(c);
  end

  always_ff @(posedge clk) begin
    start_done <= '0;

    if (rst) begin
      scan_state <= S_IDLE;
      camera     <= '0;
    end else begin
      case (scan_state)
        S_IDLE:
          if (start_req[camera] && !start_done[camera]) begin
            scan_index  <= '0;
            found       <= 1'b0;
            stage_valid <= 1'b0;
            count_now   <= counter[camera];
            pick_words  <= start_words[camera];
            pick_lines  <= start_lines[camera];
            scan_state  <= S_SCAN;
          end else begin
            camera <= camera + 2'd1;
          end

        S_SCAN: begin
          stage_valid  <= !scan_index[3];
          stage_ready  <= state[scan_address] == READY;
          stage_index  <= scan_index[2:0];
          stage_window <= window_table[scan_address];
          if (stage_valid && stage_ready && (!found || age > best_age)) begin
            found    <= 1'b1;
            best     <= stage_index;
            best_age <= age;
          end
          scan_index <= scan_index + 4'd1;
          if (any_free || scan_index[3])
            scan_state <= S_PICK;
        end

        S_PICK: begin
          size_pick  <= 18'(32'(pick_words) * 32'(pick_lines));
          picked     <= any_free || found;
          pick_valid <= any_free || state[{camera, best}] == READY;
          pick_taken <= take_req && take_applies && take_address == {camera, pick_next};
          pick       <= pick_next;
          scan_state <= S_COMMIT;
        end

        S_COMMIT: begin
          if (commit || skip) begin
            start_done[camera] <= 1'b1;
            start_ok           <= commit;
            start_slot         <= commit_address[2:0];
            scan_state         <= S_IDLE;
            camera             <= camera + 2'd1;
          end else begin
            scan_index  <= '0;
            found       <= 1'b0;
            stage_valid <= 1'b0;
            scan_state  <= S_SCAN;
          end
        end

        default:
          scan_state <= S_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk)
    if (commit) begin
      window_table[commit_address] <= counter[camera];
      y_table[commit_address]      <= start_y[camera];
      size_table[commit_address]   <= size_pick;
    end

  // window ends, one camera a cycle, chosen a cycle before they are applied
  logic        ending;
  logic [1:0]  end_camera;
  logic [4:0]  end_address;
  logic        end_incomplete_held;
  logic        choose_end;
  logic [1:0]  chosen_camera;

  always_comb begin
    choose_end    = 1'b0;
    chosen_camera = '0;
    for (int c = 3; c >= 0; c--)
      if (end_req[c] && !end_done[c] && !(ending && end_camera == 2'(c))) begin
        choose_end    = 1'b1;
        chosen_camera = 2'(c);
      end
  end

  always_ff @(posedge clk) begin
    ending              <= choose_end && !rst;
    end_camera          <= chosen_camera;
    end_address         <= {chosen_camera, end_slot[chosen_camera]};
    end_incomplete_held <= end_incomplete[chosen_camera];
  end

  // reader and register lookups
  logic [4:0] release_address;
  logic [4:0] read_address;
  logic       take_match;

  assign take_address    = {take_camera, take_slot};
  assign release_address = {release_camera, release_slot};
  assign read_address    = {read_camera, read_slot};

  logic [1:0] take_state;
  logic [1:0] release_state;

  assign take_state    = state[take_address];
  assign release_state = state[release_address];

  // the window compares are registered, and the state is checked again when
  // the take or the release is applied a cycle later
  logic take_found;
  logic release_found;
  logic release_applies;

  assign take_match = window_table[take_address] == take_window && take_state[1];

  always_ff @(posedge clk) begin
    take_found    <= take_req && take_match && !rst;
    release_found <= release_req && window_table[release_address] == release_window && !rst;
  end

  // a start on the same slot in the same cycle wins, by the priority of the
  // slot state update below, and the reader is told a cycle later whether its
  // take held
  assign take_applies    = take_found && take_state[1];
  assign release_applies = release_found && (release_state == READY || release_state == READING);

  always_ff @(posedge clk)
    take_ok <= take_req && take_applies && !(commit && commit_address == take_address) && !rst;

  // a cycle old, which is safe: a slot that held the window a cycle ago held
  // it while its chunk was fetched, because a window never returns to a slot
  always_ff @(posedge clk)
    held_ok <= take_state == READING && window_table[take_address] == take_window;

  assign take_size       = size_table[take_address];
  assign take_incomplete = incomplete[take_address];

  // the tables are not cleared by a reset, so a slot that has held no window
  // since then reads zero
  logic [31:0] filled;
  logic        read_filled;

  always_ff @(posedge clk)
    if (rst)
      filled <= '0;
    else if (commit)
      filled[commit_address] <= 1'b1;

  assign read_filled     = filled[read_address];
  assign read_state      = state[read_address];
  assign read_incomplete = incomplete[read_address];
  assign read_window     = read_filled ? window_table[read_address] : '0;
  assign read_y          = read_filled ? y_table[read_address] : '0;
  assign read_size       = read_filled ? size_table[read_address] : '0;

  // read time-out
  localparam int TICK_BITS = $clog2(TICK_CYCLES);

  logic [TICK_BITS-1:0] tick_count;
  logic                 tick;

  always_ff @(posedge clk) begin
    tick <= 1'b0;
    if (rst || tick_count == TICK_BITS'(TICK_CYCLES - 1)) begin
      tick_count <= '0;
      tick       <= !rst;
    end else begin
      tick_count <= tick_count + 1'b1;
    end
  end

  // slot states
  // the decoded events are kept as nets, so that synthesis shares them
  // instead of folding the wide compares into every slot's logic
  (* keep *) logic [31:0] commit_hit;
  (* keep *) logic [31:0] end_hit;
  (* keep *) logic [31:0] release_hit;
  (* keep *) logic [31:0] take_hit;

  always_comb
    for (int a = 0; a < 32; a++) begin
      commit_hit[a]  = commit && commit_address == 5'(a);
      end_hit[a]     = ending && end_address == 5'(a);
      release_hit[a] = release_applies && release_address == 5'(a);
      take_hit[a]    = take_req && take_applies && take_address == 5'(a);
    end

  for (genvar a = 0; a < 32; a++) begin : gen_slot
    logic expired;

    assign expired = state[a] == READING && tick && timer[a] == TIMER_BITS'(TIMEOUT_TICKS - 1);

    always_ff @(posedge clk) begin
      if (take_hit[a])
        timer[a] <= '0;
      else if (state[a] == READING && tick)
        timer[a] <= timer[a] + 1'b1;

      if (rst) begin
        state[a]      <= FREE;
        incomplete[a] <= 1'b0;
      end else if (commit_hit[a]) begin
        state[a]      <= WRITING;
        incomplete[a] <= 1'b0;
      end else if (end_hit[a]) begin
        state[a]      <= READY;
        incomplete[a] <= end_incomplete_held;
      end else if (release_hit[a]) begin
        state[a] <= FREE;
      end else if (take_hit[a]) begin
        state[a] <= READING;
      end else if (expired) begin
        state[a] <= READY;
      end
    end
  end

  always_ff @(posedge clk)
    if (rst)
      end_done <= '0;
    else begin
      end_done <= '0;
      if (ending)
        end_done[end_camera] <= 1'b1;
    end

endmodule
