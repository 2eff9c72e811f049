// A line counts as read when the reader takes it, and the reader then reads
// it to the end without a pause at 1.5 words per cycle. The writer keeps a
// line only if every committed line has been taken by its word 128, so the
// words that a new line overwrites from its word 256 on have been read before
// it gets there. The taken count is set at configuration and survives
// pix_rst, and a line cut off by pix_rst is simply not read to its end.
module link_reader (
  input  logic        clk,
  input  logic        rst,

  input  logic [3:0]  committed_gray,
  input  logic [23:0] header_slot,
  output logic [3:0]  taken_gray,

  output logic        rd_en,
  output logic [8:0]  rd_row,
  input  logic [63:0] rd_data,

  input  logic [15:0] trig_count,
  input  logic        unlock,

  output logic        px_valid,
  output logic [47:0] px_data,
  output logic        px_first,
  output logic        px_last,
  output logic [15:0] line_y,
  output logic        line_gap,
  output logic        line_long_gap,

  output logic        locked,
  output logic        mismatch_loss,
  output logic        mismatch,
  output logic        gap,
  output logic [15:0] offset,
  output logic [7:0]  camera_flags,
  output logic [3:0]  committed
);

  // committed lines
  logic [3:0] committed_sync;
  logic [3:0] taken;

  cdc_sync #(.WIDTH(4)) u_committed_sync (.clk(clk), .d(committed_gray), .q(committed_sync));

  always_ff @(posedge clk)
    for (int i = 0; i < 4; i++)
      committed[i] <= ^(committed_sync >> i);

  initial begin
    taken      = '0;
    taken_gray = '0;
  end

  // take, decide, read
  typedef enum logic [1:0] {WAIT, MEASURE, DECIDE, READ} state_t;

  state_t      state;
  logic [15:0] number;
  logic [8:0]  row;
  logic [8:0]  cycle;
  logic [15:0] distance;
  logic        pass;
  logic        pass_gap;
  logic        pass_long_gap;
  logic [15:0] pass_y;
  logic [1:0]  learn_count;
  logic [1:0]  learn_next;
  logic [15:0] learn_offset;
  logic [15:0] last_number;
  logic [3:0]  mismatch_run;

  // Line sequencer, which uses last_number for the learning lines too. The
  // distance is registered in MEASURE, after number has been taken and
  // while last_number holds. The learned offset is taken at the end of
  // MEASURE unless the sequencer stays locked, so that it equals offset
  // whenever the sequencer is locked and the line number needs no offset
  // multiplexer.
  always_ff @(posedge clk) begin
    distance <= number + ~last_number;
    if (state == MEASURE && (!locked || unlock))
      learn_offset <= trig_count + ~number;
  end

  always_comb begin
    learn_next    = learn_count != 0 && distance == 0 ? learn_count + 1'b1 : 2'd1;
    pass          = 1'b0;
    pass_gap      = 1'b0;
    pass_long_gap = 1'b0;
    pass_y        = number + learn_offset;
    if (!locked) begin
      pass = learn_next == 2'd3;
    end else if (distance < 16'd16) begin
      pass          = 1'b1;
      pass_gap      = distance == 16'd1;
      pass_long_gap = distance >= 16'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= WAIT;
      rd_en         <= 1'b0;
      locked        <= 1'b0;
      learn_count   <= '0;
      mismatch_run  <= '0;
      mismatch_loss <= 1'b0;
      mismatch      <= 1'b0;
      gap           <= 1'b0;
      offset        <= '0;
      camera_flags  <= '0;
    end else begin
      rd_en         <= 1'b0;
      mismatch_loss <= 1'b0;
      mismatch      <= 1'b0;
      gap           <= 1'b0;

      case (state)
        WAIT:
          if (committed != taken) begin
            number       <= header_slot[15:0];
            camera_flags <= header_slot[23:16];
            row          <= {2'd0 - taken[1:0], 7'd0};
            taken        <= taken + 1'b1;
            taken_gray   <= (taken + 1'b1) ^ ((taken + 1'b1) >> 1);
            state        <= MEASURE;
          end

        MEASURE:
          state <= DECIDE;

        // The line number and flags change a cycle after px_last of the
        // line before, at the earliest, and hold until px_last of this line.
        DECIDE: begin
          cycle <= '0;
          if (!locked) begin
            learn_count <= learn_next;
            last_number <= number;
            if (pass) begin
              locked <= 1'b1;
              offset <= learn_offset;
            end
          end else if (pass) begin
            last_number  <= number;
            mismatch_run <= '0;
            gap          <= distance != 0;
          end else begin
            mismatch     <= 1'b1;
            mismatch_run <= mismatch_run + 1'b1;
            if (mismatch_run == 4'd15) begin
              locked        <= 1'b0;
              learn_count   <= '0;
              mismatch_run  <= '0;
              mismatch_loss <= 1'b1;
            end
          end
          if (pass) begin
            line_y        <= pass_y;
            line_gap      <= pass_gap;
            line_long_gap <= pass_long_gap;
            state         <= READ;
          end else begin
            state <= WAIT;
          end
        end

        // three pair reads in every four cycles give four pixel pairs
        READ: begin
          rd_en  <= cycle[1:0] != 2'd3;
          rd_row <= row;
          if (cycle[1:0] != 2'd3)
            row <= row + 1'b1;
          cycle <= cycle + 1'b1;
          if (cycle == 9'd511)
            state <= WAIT;
        end

        default: state <= WAIT;
      endcase

      if (unlock) begin
        locked       <= 1'b0;
        learn_count  <= '0;
        mismatch_run <= '0;
      end
    end
  end

  // pixel output
  logic        issue_valid;
  logic [1:0]  issue_phase;
  logic        issue_first;
  logic        issue_last;
  logic        data_valid;
  logic [1:0]  data_phase;
  logic        data_first;
  logic        data_last;
  logic [63:16] held;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= 1'b0;
      data_valid  <= 1'b0;
      px_valid    <= 1'b0;
      px_first    <= 1'b0;
      px_last     <= 1'b0;
    end else begin
      issue_valid <= state == READ;
      issue_phase <= cycle[1:0];
      issue_first <= cycle == 9'd0;
      issue_last  <= cycle == 9'd511;

      data_valid <= issue_valid;
      data_phase <= issue_phase;
      data_first <= issue_first;
      data_last  <= issue_last;

      px_valid <= data_valid;
      px_first <= data_valid && data_first;
      px_last  <= data_valid && data_last;
      if (data_valid) begin
        case (data_phase)
          2'd0: px_data <= rd_data[47:0];
          2'd1: px_data <= {rd_data[31:0], held[63:48]};
          2'd2: px_data <= {rd_data[15:0], held[63:32]};
          default: px_data <= held[63:16];
        endcase
        if (data_phase != 2'd3)
          held <= rd_data[63:16];
      end
    end
  end

endmodule
