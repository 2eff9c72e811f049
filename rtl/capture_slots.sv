// every slot event goes through one engine that reads the slot, decides and
// writes it back, so events never meet on a slot. Events are rare against
// sys_clk, and each waits its turn.
module capture_slots #(
  parameter int TICK_CYCLES   = 3_125_000,
  parameter int TIMEOUT_TICKS = 5
) (
  input  logic             clk,
  input  logic             rst,

  // window start and end
  input  logic             start_req,
  input  logic [1:0]       start_camera,
  input  logic [15:0]      start_y,
  input  logic [9:0]       start_words,
  input  logic [13:0]      start_lines,
  output logic             start_done,
  output logic             start_ok,
  output logic [2:0]       start_slot,
  input  logic             end_req,
  input  logic [1:0]       end_camera,
  input  logic [2:0]       end_slot,
  input  logic             end_incomplete,
  output logic             end_done,

  // chunk reader
  input  logic             take_req,
  input  logic [1:0]       take_camera,
  input  logic [2:0]       take_slot,
  input  logic [15:0]      take_window,
  output logic             take_done,
  output logic             take_ok,
  output logic             held_ok,
  output logic [17:0]      take_size,
  output logic             take_incomplete,

  // registers
  input  logic             release_req,
  input  logic [1:0]       release_camera,
  input  logic [2:0]       release_slot,
  input  logic [15:0]      release_window,
  input  logic             read_req,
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

  localparam int TIMER_BITS = $clog2(TIMEOUT_TICKS + 1);

  // slot state and incomplete flag in LUT RAM. A slot whose live bit is
  // clear has not been written since the reset and reads free; its first
  // write is always a window start.
  (* ram_style = "distributed" *) logic [2:0] state_table [32];
  logic [31:0] live;
  logic [1:0]  port_state;
  logic        port_incomplete;
  logic        port_live;

  (* ram_style = "distributed" *) logic [15:0] window_table [32];
  (* ram_style = "distributed" *) logic [15:0] y_table [32];
  (* ram_style = "distributed" *) logic [17:0] size_table [32];
  (* ram_style = "distributed" *) logic [TIMER_BITS-1:0] stamp_table [32];

  logic [3:0][15:0] counter;

  // read time-out: a take stamps the slot with the tick number, and a sweep
  // after every tick returns a slot read for TIMEOUT_TICKS ticks to ready
  localparam int TICK_BITS = $clog2(TICK_CYCLES);

  logic [TICK_BITS-1:0]  tick_count;
  logic [TIMER_BITS-1:0] tick_number;
  logic                  sweep_due;
  logic [4:0]            sweep_address;

  // engine
  typedef enum logic [2:0] {
    E_IDLE,
    E_READ,
    E_APPLY,
    E_SCAN,
    E_COMMIT
  } engine_state_t;

  typedef enum logic [1:0] {
    OP_TAKE,
    OP_RELEASE,
    OP_SWEEP
  } op_t;

  engine_state_t engine;
  op_t           op;
  logic [1:0]    camera;
  logic [4:0]    address;
  logic [15:0]   op_window;
  logic          release_due;
  logic [4:0]    release_address;
  logic [15:0]   release_window_held;
  logic          release_pop;

  logic          found_window;
  logic          found_expired;
  logic          stall;
  logic [4:0]    port;

  logic          held;
  logic [4:0]    held_address;

  logic          write_state;
  logic [1:0]    new_state;
  logic          new_incomplete;

  // start scan, read, aged and weighed on three cycles
  logic [3:0]    scan_index;
  logic          stage_valid;
  logic          aged_valid;
  logic [1:0]    aged_state;
  logic [2:0]    aged_index;
  logic [15:0]   aged_age;
  logic [2:0]    stage_index;
  logic [1:0]    stage_state;
  logic          stage_incomplete;
  logic [15:0]   stage_window;
  logic [TIMER_BITS-1:0] stage_stamp;
  logic          any_free;
  logic          any_ready;
  logic [2:0]    free_pick;
  logic [2:0]    ready_pick;
  logic [15:0]   best_age;
  logic [15:0]   age;
  logic [15:0]   pick_count;
  logic [15:0]   pick_y;
  logic [9:0]    pick_words;
  logic [13:0]   pick_lines;
  logic [17:0]   pick_size;
  logic          commit;
  logic [4:0]    commit_address;

  logic          end_any;
  logic          start_any;

  assign end_any   = end_req && !end_done;
  assign start_any = start_req && !start_done;

  // releases queue up while the engine serves window starts and ends
  (* ram_style = "distributed" *) logic [20:0] release_queue [16];
  logic [4:0] release_wr;
  logic [4:0] release_rd;

  always_ff @(posedge clk) begin
    if (release_req)
      release_queue[release_wr[3:0]] <= {release_camera, release_slot, release_window};
    if (rst) begin
      release_wr <= '0;
      release_rd <= '0;
    end else begin
      if (release_req)
        release_wr <= release_wr + 5'd1;
      if (release_pop)
        release_rd <= release_rd + 5'd1;
    end
  end

  assign release_due                            = release_wr != release_rd;
  assign {release_address, release_window_held} = release_queue[release_rd[3:0]];
  assign release_pop                            = engine == E_IDLE && release_due && !stall
                                                && !end_any && !start_any;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && release_req && release_wr - release_rd == 5'd16)
      $error("capture_slots: release queue overflow");
`endif

  // one read port for the engine and the register read-back. A register
  // read is registered here and takes the port for the cycle after, so the
  // port select comes from a flop of this unit, and the engine waits.
  logic       read_due;
  logic [4:0] read_port;

  always_ff @(posedge clk) begin
    read_due  <= read_req && !rst;
    read_port <= {read_camera, read_slot};
  end

  assign stall = read_due;
  assign port  = stall ? read_port : address;

  // The live bit and state are read at the engine's address for the stage
  // registers, which load only when there is no stall, and at read_port for
  // the read-back registers, which load only in a stall; each gets the value
  // the shared port would show in the cycle it loads. read_due then reaches
  // only their enables, not the 32-to-1 choice of the live bit (six LUT
  // levels from read_due to the read-back state missed sys_clk on one seed).
  logic       read_live;
  logic [1:0] read_port_state;
  logic       read_port_incomplete;

  assign port_live       = live[address];
  assign port_state      = port_live ? state_table[address][2:1] : FREE;
  assign port_incomplete = port_live && state_table[address][0];

  assign read_live            = live[read_port];
  assign read_port_state      = read_live ? state_table[read_port][2:1] : FREE;
  assign read_port_incomplete = read_live && state_table[read_port][0];

  assign found_window   = stage_window == op_window;
  assign found_expired  = tick_number - stage_stamp == TIMER_BITS'(TIMEOUT_TICKS);
  assign age            = pick_count - stage_window;
  assign commit         = engine == E_COMMIT && (any_free || any_ready) && !stall;
  assign commit_address = {camera, any_free ? free_pick : ready_pick};

  // own copy of take_done for the take decision, so that the output copy can
  // be placed by the reader
  logic take_seen;

  (* keep *) always_ff @(posedge clk)
    take_seen <= !rst && !stall && engine == E_APPLY && op == OP_TAKE;

`ifndef SYNTHESIS
  // armed by the first reset, which clears both copies
  logic take_armed;

  initial take_armed = 1'b0;

  always_ff @(posedge clk) begin
    take_armed <= take_armed || rst;
    if (take_armed)
      assert (take_seen == take_done)
        else $error("capture_slots: take_done copy out of step");
  end
`endif

  always_ff @(posedge clk) begin
    start_done  <= 1'b0;
    end_done    <= 1'b0;
    take_done   <= 1'b0;
    skipped     <= '0;
    write_state <= 1'b0;

    pick_size <= 18'(32'(pick_words) * 32'(pick_lines));
    if (!stall) begin
      stage_state      <= port_state;
      stage_incomplete <= port_incomplete;
      stage_window     <= window_table[port];
      stage_stamp      <= stamp_table[port];
      stage_index      <= port[2:0];
    end

    if (rst) begin
      engine  <= E_IDLE;
      held    <= 1'b0;
      counter <= '0;
    end else if (!stall) begin
      case (engine)
        E_IDLE:
          if (end_any) begin
            // a window end needs no check
            write_state    <= 1'b1;
            new_state      <= READY;
            new_incomplete <= end_incomplete;
            address        <= {end_camera, end_slot};
            end_done       <= 1'b1;
          end else if (start_any) begin
            camera      <= start_camera;
            address     <= {start_camera, 3'd0};
            scan_index  <= '0;
            stage_valid <= 1'b0;
            aged_valid  <= 1'b0;
            any_free    <= 1'b0;
            any_ready   <= 1'b0;
            pick_count  <= counter[start_camera];
            pick_y      <= start_y;
            pick_words  <= start_words;
            pick_lines  <= start_lines;
            engine      <= E_SCAN;
          end else if (release_due) begin
            op        <= OP_RELEASE;
            address   <= release_address;
            op_window <= release_window_held;
            engine    <= E_READ;
          end else if (take_req && !take_seen) begin
            op           <= OP_TAKE;
            address      <= {take_camera, take_slot};
            held_address <= {take_camera, take_slot};
            op_window    <= take_window;
            engine       <= E_READ;
          end else if (sweep_due) begin
            op      <= OP_SWEEP;
            address <= sweep_address;
            engine  <= E_READ;
          end

        E_READ:
          engine <= E_APPLY;

        E_APPLY: begin
          engine         <= E_IDLE;
          new_incomplete <= stage_incomplete;
          case (op)
            OP_TAKE: begin
              take_done <= 1'b1;
              take_ok   <= stage_state[1] && found_window;
              held      <= stage_state[1] && found_window;
              if (stage_state[1] && found_window) begin
                write_state <= 1'b1;
                new_state   <= READING;
              end
            end
            OP_RELEASE:
              if (stage_state[1] && found_window) begin
                write_state <= 1'b1;
                new_state   <= FREE;
                if (address == held_address)
                  held <= 1'b0;
              end
            default:
              if (stage_state == READING && found_expired) begin
                write_state <= 1'b1;
                new_state   <= READY;
                if (address == held_address)
                  held <= 1'b0;
              end
          endcase
        end

        // the scan reads one slot a cycle and weighs it two cycles later: the
        // lowest free slot, else the ready slot with the oldest window
        E_SCAN: begin
          stage_valid <= !scan_index[3];
          aged_valid  <= stage_valid;
          aged_state  <= stage_state;
          aged_index  <= stage_index;
          aged_age    <= age;
          scan_index  <= scan_index + 4'd1;
          address     <= {camera, scan_index[2:0] + 3'd1};
          if (aged_valid) begin
            if (aged_state == FREE && !any_free) begin
              any_free  <= 1'b1;
              free_pick <= aged_index;
            end
            if (aged_state == READY && (!any_ready || aged_age > best_age)) begin
              any_ready  <= 1'b1;
              ready_pick <= aged_index;
              best_age   <= aged_age;
            end
          end
          if (scan_index == 4'd9)
            engine <= E_COMMIT;
        end

        E_COMMIT: begin
          start_done         <= 1'b1;
          start_ok           <= commit;
          start_slot         <= commit_address[2:0];
          skipped[camera]    <= !commit;
          counter[camera]    <= pick_count + 16'd1;
          address            <= commit_address;
          write_state        <= commit;
          new_state          <= WRITING;
          new_incomplete     <= 1'b0;
          if (commit && commit_address == held_address)
            held <= 1'b0;
          engine             <= E_IDLE;
        end

        default:
          engine <= E_IDLE;
      endcase
    end
  end

  assign held_ok = held;

  always_ff @(posedge clk)
    if (engine == E_APPLY && op == OP_TAKE && !stall) begin
      take_size       <= size_table[port];
      take_incomplete <= stage_incomplete;
    end

  // tables. The stamp of a take is written a cycle after the decision, as
  // the slot state is, because the window compare leaves no time for the
  // write enable. The next operation reads it two cycles later at the
  // earliest.
  logic                  stamp_write;
  logic [4:0]            stamp_address;
  logic [TIMER_BITS-1:0] stamp_value;

  always_ff @(posedge clk) begin
    stamp_write   <= engine == E_APPLY && op == OP_TAKE && stage_state[1] && found_window && !stall
                  && !rst;
    stamp_address <= address;
    stamp_value   <= tick_number;
  end

  // a started window's number, y and size go in with its slot state, so that
  // a read between the two never shows a ready slot with the new window
  always_ff @(posedge clk) begin
    if (write_state && new_state == WRITING) begin
      window_table[address] <= pick_count;
      y_table[address]      <= pick_y;
      size_table[address]   <= pick_size;
    end
    if (stamp_write)
      stamp_table[stamp_address] <= stamp_value;
  end

  // slot states, written a cycle after the engine decides
  always_ff @(posedge clk) begin
    if (write_state)
      state_table[address] <= {new_state, new_incomplete};
    if (rst)
      live <= '0;
    else if (write_state)
      live[address] <= 1'b1;
  end

  // sweep
  always_ff @(posedge clk) begin
    if (rst || tick_count == TICK_BITS'(TICK_CYCLES - 1))
      tick_count <= '0;
    else
      tick_count <= tick_count + 1'b1;

    if (rst) begin
      tick_number   <= '0;
      sweep_due     <= 1'b0;
      sweep_address <= '0;
    end else begin
      if (tick_count == TICK_BITS'(TICK_CYCLES - 1)) begin
        tick_number <= tick_number + 1'b1;
        sweep_due   <= 1'b1;
      end
      if (engine == E_APPLY && op == OP_SWEEP && !stall) begin
        sweep_address <= sweep_address + 5'd1;
        if (sweep_address == 5'd31)
          sweep_due <= 1'b0;
      end
    end
  end

  // register read-back, taken in the stall cycle and gated a cycle later. The
  // tables are not cleared by a reset, so a slot that has held no window since
  // then reads zero.
  logic        seen_filled;
  logic [15:0] seen_window;
  logic [15:0] seen_y;
  logic [17:0] seen_size;

  always_ff @(posedge clk) begin
    if (stall) begin
      read_state      <= read_port_state;
      read_incomplete <= read_port_incomplete;
      seen_filled     <= read_live;
      seen_window     <= window_table[port];
      seen_y          <= y_table[port];
      seen_size       <= size_table[port];
    end
    read_window <= seen_filled ? seen_window : '0;
    read_y      <= seen_filled ? seen_y : '0;
    read_size   <= seen_filled ? seen_size : '0;
  end

endmodule
