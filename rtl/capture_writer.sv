// one record parser for the four cameras. It takes the cameras' records in
// turn, one line record at a time, and keeps each camera's open window.
module capture_writer (
  input  logic             clk,
  input  logic             rst,

  // cameras
  input  logic [3:0][31:0] word,
  input  logic [3:0][2:0]  ahead_count,
  input  logic [3:0]       record_ready,
  input  logic [3:0]       reset_due,
  output logic [3:0]       word_pop,
  output logic [3:0]       record_done,
  output logic [3:0]       abort,
  output logic             dropped_valid,
  output logic [1:0]       dropped_camera,
  output logic [7:0]       dropped_lines,

  // slot manager
  output logic             start_req,
  output logic [1:0]       start_camera,
  output logic [15:0]      start_y,
  output logic [9:0]       start_words,
  output logic [13:0]      start_lines,
  input  logic             start_done,
  input  logic             start_ok,
  input  logic [2:0]       start_slot,
  output logic             end_req,
  output logic [1:0]       end_camera,
  output logic [2:0]       end_slot,
  output logic             end_incomplete,
  input  logic             end_done,

  // sdram write bursts
  output logic             burst_req,
  output logic [22:0]      burst_addr,
  output logic [8:0]       burst_length,
  input  logic             burst_grant,
  input  logic             burst_done,
  input  logic             wr_take,
  output logic [31:0]      wr_data
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_H0,
    S_GAP,
    S_H1,
    S_DECIDE,
    S_CLOSE,
    S_START,
    S_SETTLE,
    S_BURST,
    S_WRITE,
    S_DISCARD,
    S_FINISH,
    S_END,
    S_ABORT
  } state_t;

  state_t      state;
  logic [1:0]  camera;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] h;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        started;
  logic [22:0] address;
  logic [9:0]  words_left;
  logic [8:0]  piece;
  logic [9:0]  row_left;
  logic [31:0] camera_word;
  logic [2:0]  camera_ahead;
  logic [3:0]  owner;
  logic [3:0]  pop_held;

  // open window of each camera
  logic [3:0]      open;
  logic [3:0][7:0] open_id;
  logic [3:0]      has_slot;
  logic [3:0][2:0] slot;
  logic [3:0]      incomplete;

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

  assign camera_word  = word[camera];
  assign camera_ahead = ahead_count[camera];
  assign wr_data      = camera_word;

  assign start_camera = camera;
  assign start_y      = h_y;
  assign start_words  = h_words;
  assign end_camera   = camera;

  // the line count of a window's first header, zero for any other, is
  // registered here: the slot manager's copy then loads it with its enable
  // alone, where the choice folded into its set/reset logic behind the
  // manager's own decode. h is whole from S_DECIDE on and start_req is seen
  // a cycle after S_DECIDE, so the register is current by then; the capture
  // bench asserts it on every start request
  always_ff @(posedge clk)
    start_lines <= h_first ? h[13:0] : '0;
  assign end_slot     = slot[camera];

  // slot s of camera c starts at word (8c + s) x 196,608
  logic [4:0]  slot_number;
  logic [6:0]  slot_index;
  logic [22:0] slot_base;
  logic [22:0] base;

  assign slot_number = {camera, slot[camera]};
  assign slot_index  = {1'b0, slot_number, 1'b0} + 7'(slot_number);
  assign slot_base   = {slot_index, 16'h0000};

  // the base of the camera's slot is registered, and a new slot reaches it a
  // cycle after the start
  always_ff @(posedge clk)
    base <= slot_base;

  assign row_left = 10'd512 - 10'(address[8:0]);

  always_comb begin
    piece = 9'd256;
    if (words_left < 10'(piece))
      piece = 9'(words_left);
    if (row_left < 10'(piece))
      piece = 9'(row_left);
  end

  // registered views of the cameras. The state never waits on a camera
  // multiplexer: each view is a cycle old, which is safe because only the
  // writer takes a camera's words. A record done or an abort is seen three
  // cycles later, and the round robin needs four to come back to the camera.
  // ahead leaves out the pops of this cycle and the last, which are taken
  // off where they can occur (header and discarded words), and the last take
  // of a burst is two cycles before the return to S_BURST.
  logic [3:0] line_waiting;
  logic [3:0] due;
  logic [2:0] ahead;
  logic       popped;
  logic [1:0] need;
  logic       primed;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      line_waiting[c] <= record_ready[c] && ahead_count[c] >= 3'd2;
      due[c]          <= reset_due[c];
    end
    ahead  <= camera_ahead;
    popped <= pop_held != '0;
  end

  // the open window of the camera, a cycle old for S_DECIDE and S_FINISH,
  // which come at least a cycle after the last change of the camera or its
  // window
  logic camera_open;
  logic camera_has_slot;
  logic camera_incomplete;
  logic same_window;

  always_ff @(posedge clk) begin
    camera_open       <= open[camera];
    camera_has_slot   <= has_slot[camera];
    camera_incomplete <= incomplete[camera];
    same_window       <= h_id == open_id[camera];
  end

  // need is the words a burst waits for, min(words_left, 3), set with
  // words_left
  function automatic logic [1:0] words_needed(input logic [9:0] words);
    return words < 10'd3 ? 2'(words) : 2'd3;
  endfunction

  assign primed = 3'(ahead) >= 3'(need) + 3'(popped);

  // the words of a burst leave on the controller's take, and the header and
  // discarded words a cycle after they are read, so that no take passes
  // through the camera choice
  logic discard_pop;

  assign word_pop    = ({4{wr_take}} & owner) | pop_held;
  assign discard_pop = state == S_DISCARD && words_left != '0
                    && 3'(ahead) >= 3'd1 + 3'(popped) + 3'(pop_held != '0);

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      owner[c]    <= camera == 2'(c);
      pop_held[c] <= !rst && camera == 2'(c) && (state == S_H0 || state == S_H1 || discard_pop);
    end
  end

  always_ff @(posedge clk) begin
    record_done   <= '0;
    abort         <= '0;
    dropped_valid <= 1'b0;

    if (rst) begin
      state      <= S_IDLE;
      camera     <= '0;
      open       <= '0;
      start_req  <= 1'b0;
      end_req    <= 1'b0;
      burst_req  <= 1'b0;
    end else begin
      case (state)
        S_IDLE:
          if (due[camera]) begin
            state <= S_ABORT;
            if (open[camera] && has_slot[camera]) begin
              end_req        <= 1'b1;
              end_incomplete <= 1'b1;
            end
          end else if (line_waiting[camera]) begin
            started <= 1'b0;
            state   <= S_H0;
          end else begin
            camera <= camera + 2'd1;
          end

        S_H0: begin
          h[63:32] <= camera_word;
          state    <= S_GAP;
        end

        S_GAP:
          state <= S_H1;

        S_H1: begin
          h[31:0] <= camera_word;
          state   <= S_DECIDE;
        end

        S_DECIDE:
          if ((h_first && !started) || !camera_open || !same_window) begin
            if (camera_open && camera_has_slot) begin
              end_req        <= 1'b1;
              end_incomplete <= 1'b1;
              state          <= S_CLOSE;
            end else begin
              start_req <= 1'b1;
              state     <= S_START;
            end
          end else begin
            state <= S_FINISH;
            if (h_data && camera_has_slot) begin
              address    <= base + 23'(h_offset);
              words_left <= h_words;
              need       <= words_needed(h_words);
              state      <= S_BURST;
            end else if (h_data) begin
              words_left <= h_words;
              state      <= S_DISCARD;
            end
          end

        // a window whose last line never arrived ends incomplete
        S_CLOSE:
          if (end_done) begin
            end_req      <= 1'b0;
            open[camera] <= 1'b0;
            start_req    <= 1'b1;
            state        <= S_START;
          end

        S_START:
          if (start_done) begin
            start_req          <= 1'b0;
            open[camera]       <= 1'b1;
            open_id[camera]    <= h_id;
            has_slot[camera]   <= start_ok;
            slot[camera]       <= start_slot;
            incomplete[camera] <= !h_first;
            started            <= 1'b1;
            state              <= S_SETTLE;
          end

        S_SETTLE:
          state <= S_DECIDE;

        S_BURST:
          if (words_left == '0) begin
            state <= S_FINISH;
          end else if (!burst_req && primed) begin
            burst_req    <= 1'b1;
            burst_addr   <= address;
            burst_length <= piece;
          end else if (burst_grant) begin
            burst_req  <= 1'b0;
            address    <= address + 23'(burst_length);
            words_left <= words_left - 10'(burst_length);
            need       <= words_needed(words_left - 10'(burst_length));
            state      <= S_WRITE;
          end

        S_WRITE:
          if (burst_done)
            state <= S_BURST;

        S_DISCARD:
          if (words_left == '0)
            state <= S_FINISH;
          else if (discard_pop)
            words_left <= words_left - 10'd1;

        S_FINISH: begin
          record_done[camera]   <= 1'b1;
          dropped_valid  <= h_lost != '0 || !h_data;
          dropped_camera <= camera;
          dropped_lines  <= 8'(h_lost) + 8'(!h_data);
          if (h_lost != '0 || !h_data)
            incomplete[camera] <= 1'b1;
          if (h_last && camera_has_slot) begin
            end_req        <= 1'b1;
            end_incomplete <= camera_incomplete || h_lost != '0 || !h_data;
            state          <= S_END;
          end else begin
            if (h_last)
              open[camera] <= 1'b0;
            state  <= S_IDLE;
            camera <= camera + 2'd1;
          end
        end

        S_END:
          if (end_done) begin
            end_req      <= 1'b0;
            open[camera] <= 1'b0;
            state        <= S_IDLE;
            camera       <= camera + 2'd1;
          end

        // a pixel side reset ends the camera's open window incomplete, and
        // the camera's read side drops whatever it had read ahead
        S_ABORT:
          if (end_done || !end_req) begin
            end_req       <= 1'b0;
            open[camera]  <= 1'b0;
            abort[camera] <= 1'b1;
            state         <= S_IDLE;
            camera        <= camera + 2'd1;
          end

        default:
          state <= S_IDLE;
      endcase

      // a burst under way is finished first, because the controller takes
      // every word that it was given
      if (due[camera] && state != S_IDLE && state != S_WRITE && state != S_ABORT
          && !(state == S_BURST && burst_req) && !end_req && !start_req) begin
        state     <= S_ABORT;
        burst_req <= 1'b0;
        if (open[camera] && has_slot[camera]) begin
          end_req        <= 1'b1;
          end_incomplete <= 1'b1;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // the registered line count is that of the header while a start is asked
  always @(posedge clk)
    if (!rst && start_req && start_lines !== (h_first ? h[13:0] : 14'd0))
      $error("capture_writer: start_lines out of step with the header");
`endif

endmodule
