// The committed-line count, the header slot and the CRC error count are set
// at configuration and never reset. A camera reset then leaves the count
// that pix_clk follows untouched, and the write side restarts at the last
// committed line.
//
// A line is kept only if the reader has taken every committed line by the
// time the line reaches its word 128, and is discarded from there otherwise.
// The reader takes the header with the line, so at most one committed line
// is waiting at any time and one header slot is enough.
module link_deframer (
  input  logic        clk,
  input  logic        rst,

  input  logic        aligned,
  input  logic [31:0] word,
  input  logic        word_idle_a,
  input  logic        word_idle_b,
  input  logic        word_sol,

  input  logic [3:0]  taken_gray,
  output logic [3:0]  committed_gray,
  output logic [23:0] header_slot,
  output logic [3:0]  crc_error_gray,

  output logic        wr_en,
  output logic [9:0]  wr_addr,
  output logic [31:0] wr_data,

  output logic        rx_loss
);

  localparam logic [31:0] CRC_POLY = 32'hEDB8_8320;

  function automatic logic [31:0] crc_advance(input logic [31:0] crc, input logic [31:0] data);
    logic [31:0] next;
    logic        feedback;
    next = crc;
    for (int b = 0; b < 32; b++) begin
      feedback = next[0] ^ data[b];
      next     = next >> 1;
      if (feedback)
        next = next ^ CRC_POLY;
    end
    return next;
  endfunction

  function automatic logic [31:0] start_term();
    logic [31:0] term;
    term = '1;
    for (int w = 0; w < rmc_pkg::LINE_WORDS + 1; w++)
      term = crc_advance(term, '0);
    return term;
  endfunction

  localparam logic [31:0] START_TERM = start_term();

  // crc bits that feed one bit of the next crc
  function automatic logic [31:0] feedback_mask(input logic [4:0] row);
    logic [31:0] column;
    for (int c = 0; c < 32; c++) begin
      column = crc_advance(32'd1 << c, '0);
      feedback_mask[c] = column[row];
    end
  endfunction

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    for (int b = 0; b < 4; b++)
      gray_to_binary[b] = ^(gray >> b);
  endfunction

  // lines taken by the reader
  logic [3:0] taken_sync;
  logic [3:0] taken;

  cdc_sync #(.WIDTH(4)) u_taken_sync (.clk(clk), .d(taken_gray), .q(taken_sync));

  always_ff @(posedge clk)
    taken <= gray_to_binary(taken_sync);

  // The idle timer is an 11-bit LFSR (x^11 + x^9 + 1, XNOR feedback, started
  // from zero), whose states do not repeat within 2,047 steps. It stops at
  // the state of step 1,023, where a 10-bit count stopped at all ones.
  function automatic logic [10:0] idle_step(input logic [10:0] count);
    return {count[9:0], !(count[10] ^ count[8])};
  endfunction

  function automatic logic [10:0] idle_after(input int steps);
    logic [10:0] count;
    count = '0;
    for (int step_index = 0; step_index < steps; step_index++)
      count = idle_step(count);
    return count;
  endfunction

  localparam logic [10:0] IDLE_LIMIT = idle_after(1023);

  // idle tracking
  logic        word_idle;
  logic        last_idle_b;
  logic [2:0]  idle_count;
  logic [10:0] idle_timer;
  logic        idle_full;

  assign word_idle = word_idle_a || word_idle_b;

  always_ff @(posedge clk) begin
    last_idle_b <= word_idle_b;
    if (!word_idle)
      idle_count <= '0;
    else if (idle_count != 3'd7)
      idle_count <= idle_count + 1'b1;
  end

  // line framing
  typedef enum logic [1:0] {HUNT, HEADER, PIXELS, CHECKSUM} state_t;

  state_t      state;
  logic        accept;
  logic [9:0]  address;
  logic [23:0] header;
  logic [3:0]  committed;
  logic [1:0]  base;

  initial begin
    committed      = '0;
    committed_gray = '0;
    crc_error_gray = '0;
    header_slot    = '0;
  end

  // a line takes three blocks of 256 words from the block of its first word
  assign base = 2'd0 - committed[1:0];

  logic all_taken;

  always_ff @(posedge clk)
    all_taken <= taken == committed;

  // The line before can be committed a few words before this SOL, and its
  // take comes back about 13 words after its CRC word, so the reader is
  // checked at word 128 and not at SOL. Words 0 to 255 go to the last block
  // of the line before that one. The reader took that line before word 128
  // of the line before, at least 640 words before this line's word 0, and
  // reaches its last block 346 pix_clk cycles (484 words) after the take,
  // after which it stays ahead. From word 256 on the line overwrites the
  // line before, which the reader has taken by word 128 and reads faster
  // than it is written.

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HUNT;
      wr_en <= 1'b0;
    end else begin
      wr_en <= 1'b0;
      case (state)
        HUNT:
          if (aligned && word_sol && last_idle_b && idle_count >= 3'd4) begin
            accept <= 1'b1;
            state  <= HEADER;
          end

        HEADER: begin
          header  <= {word[31:24], word[15:0]};
          address <= {base, 8'd0};
          state   <= PIXELS;
        end

        PIXELS: begin
          wr_en   <= accept;
          wr_addr <= address;
          wr_data <= word;
          address <= address + 1'b1;
          if (address[7:0] == 8'd128 && !all_taken)
            accept <= 1'b0;
          if (address == {base + 2'd2, 8'hFF})
            state <= CHECKSUM;
        end

        CHECKSUM:
          state <= HUNT;

        default: state <= HUNT;
      endcase
    end
  end

  // A 32-bit step of this crc is a linear map F of (crc ^ word), so the
  // register holds the crc with the next word already added, and the loop
  // needs no separate data term. It starts from zero, and the all-ones start
  // value adds a constant at the end, because every line has the same length.
  // The received crc word is added like any other, so that a good line
  // leaves a constant in the register.
  logic [31:0] crc;
  logic [31:0] crc_feedback;

  // up to 17 terms per bit, built as fixed groups of four register bits and
  // a tree over the groups, three LUTs deep with the word
  for (genvar i = 0; i < 32; i++) begin : gen_feedback
    localparam logic [31:0] MASK = feedback_mask(5'(i));

    (* keep *) logic [7:0] group_sum;

    for (genvar g = 0; g < 8; g++) begin : gen_group
      assign group_sum[g] = ^(crc[4*g +: 4] & MASK[4*g +: 4]);
    end

    assign crc_feedback[i] = ^group_sum;
  end

  always_ff @(posedge clk)
    if (state == HUNT)
      crc <= '0;
    else
      crc <= crc_feedback ^ word;

  // check and commit
  logic check;
  logic crc_good;
  logic verdict;
  logic commit;

  always_ff @(posedge clk) begin
    if (rst) begin
      check   <= 1'b0;
      verdict <= 1'b0;
      commit  <= 1'b0;
    end else begin
      check    <= state == CHECKSUM;
      crc_good <= crc == ~START_TERM;
      verdict  <= check;
      commit   <= verdict && accept && crc_good;
    end
  end

  // the header slot is written a cycle before the count steps
  always_ff @(posedge clk) begin
    if (verdict && accept && crc_good && !rst)
      header_slot <= header;
    if (commit && !rst) begin
      committed      <= committed + 1'b1;
      committed_gray <= (committed + 1'b1) ^ ((committed + 1'b1) >> 1);
    end
  end

  // receiver loss
  logic [3:0] crc_error_count;
  logic [3:0] failed_lines;

  initial crc_error_count = '0;

  always_ff @(posedge clk) begin
    if (verdict && !crc_good && !rst) begin
      crc_error_count <= crc_error_count + 1'b1;
      crc_error_gray  <= (crc_error_count + 1'b1) ^ ((crc_error_count + 1'b1) >> 1);
    end

    if (rst || !aligned) begin
      failed_lines <= '0;
      rx_loss      <= 1'b0;
    end else begin
      if (verdict)
        failed_lines <= crc_good ? '0 : failed_lines + 1'b1;
      if (idle_full || failed_lines == 4'd8)
        rx_loss <= 1'b1;
    end
  end

  // The idle timer counts the words since the last idle word and stops at
  // IDLE_LIMIT. idle_full is idle_timer == IDLE_LIMIT, registered from the
  // next count, so that the stop and the loss take a flop and not a compare.
  // Both are cleared at reset, while not aligned and by an idle word through
  // their data inputs, with no enable or set/reset of their own: with a
  // LUT-driven set/reset of their own some timer bits were placed 60 rows
  // from the others on one seed and missed cam_clk.
  logic idle_clear;
  assign idle_clear = rst || !aligned || word_idle;

  always_ff @(posedge clk) begin
    idle_timer <= {11{!idle_clear}} & (idle_full ? idle_timer : idle_step(idle_timer));
    idle_full  <= !idle_clear && (idle_full || idle_step(idle_timer) == IDLE_LIMIT);
  end

`ifndef SYNTHESIS
  // armed by the first reset, which clears both
  logic idle_armed;

  initial idle_armed = 1'b0;

  always @(posedge clk) begin
    idle_armed <= idle_armed || rst;
    if (idle_armed && !$isunknown(idle_timer) && idle_full !== (idle_timer == IDLE_LIMIT))
      $error("link_deframer: idle_full %b out of step with the idle timer", idle_full);
  end

  // header slot overwritten while a committed line waits
  always @(posedge clk)
    if (idle_armed && commit && !rst && all_taken !== 1'b1)
      $error("link_deframer: line committed with committed line %0d not taken", committed);
`endif

endmodule
