module spot_classifier (
  input  logic        pix_clk,
  input  logic        pix_rst,

  input  logic        pair_valid,
  input  logic        pair_first,
  input  logic        pair_last,
  input  logic [47:0] shaded,

  input  logic [13:0] fill_index,
  input  logic [10:0] fill_hue,
  input  logic [9:0]  fill_chroma,

  output logic [15:0] spot,
  output logic        change,

  input  logic        reg_select,
  input  logic        reg_write,
  input  logic [2:0]  reg_offset,
  input  logic [10:0] reg_wdata,
  output logic        reg_refused,
  output logic [31:0] reg_value
);

  localparam int ENTRIES_LOG2 = 14;
  localparam logic [10:0] HUE_LAST = 11'd1535;

  // A fill writes LEAD cycles after its first issue, as it did with a divider
  // of its own. LEAD must not fall below the 11 cycles from the index counter
  // of spot_fill to a table write here, because a reset restarts both on one
  // edge and the stream is not consistent for its first cycles.
  localparam int LEAD = 11;

  // registers
  logic        enable;
  logic [10:0] hue_start;
  logic [10:0] hue_end;
  logic [7:0]  chroma_floor;
  logic        wraps;
  logic        busy;
  logic        restart;
  logic        line_effect;
  logic        line_change;

  logic window_write;
  logic hue_write;

  assign window_write = reg_select && reg_write && reg_offset >= 3'd1 && reg_offset <= 3'd3;
  assign hue_write    = reg_offset == 3'd1 || reg_offset == 3'd2;

  assign reg_refused = reg_select && reg_write &&
                       (reg_offset == 3'd0 ? reg_wdata[0] && busy
                                           : reg_offset <= 3'd3 && (enable || hue_write && reg_wdata > HUE_LAST));

  assign restart = window_write && !reg_refused;

  always_comb
    case (reg_offset)
      3'd0:    reg_value = {31'd0, enable};
      3'd1:    reg_value = {21'd0, hue_start};
      3'd2:    reg_value = {21'd0, hue_end};
      3'd3:    reg_value = {24'd0, chroma_floor};
      default: reg_value = {30'd0, line_effect, busy};
    endcase

  always_ff @(posedge pix_clk)
    if (pix_rst) begin
      enable       <= 1'b0;
      hue_start    <= '0;
      hue_end      <= '0;
      chroma_floor <= '0;
    end else if (reg_select && reg_write && !reg_refused)
      case (reg_offset)
        3'd0: enable       <= reg_wdata[0];
        3'd1: hue_start    <= reg_wdata;
        3'd2: hue_end      <= reg_wdata;
        3'd3: chroma_floor <= reg_wdata[7:0];
        default: ;
      endcase

  // a window write restarts the fill, whose first entry reaches the window
  // test at least ten cycles later, so wraps may follow the registers by a cycle
  always_ff @(posedge pix_clk)
    wraps <= hue_start > hue_end;

  // line switching at the classifier
  logic reading;
  logic pair_change;
  logic table_valid;
  logic table_last;

  assign pair_change = pair_first ? enable != line_effect : line_change;

  always_ff @(posedge pix_clk)
    if (pix_rst) begin
      line_effect <= 1'b0;
      line_change <= 1'b0;
      reading     <= 1'b0;
    end else begin
      if (pair_valid && pair_first) begin
        line_effect <= enable;
        line_change <= enable != line_effect;
      end

      // port b belongs to the pixels from the first pair of an in-effect
      // line until its last pair has presented its address
      if (pair_valid && pair_first)
        reading <= enable;
      else if (table_valid && table_last)
        reading <= 1'b0;
    end

  // table index and chroma
  logic [ENTRIES_LOG2-1:0] index [2];
  logic [7:0]  high_pair [2];
  logic [7:0]  low_pair  [2];
  logic [7:0]  blue      [2];
  logic [7:0]  high      [2];
  logic [7:0]  low       [2];
  logic [7:0]  chroma    [2];
  logic [1:0]  effect_pipe;
  logic [3:0]  change_pipe;

  always_ff @(posedge pix_clk) begin
    table_valid <= pair_valid && !pix_rst;
    table_last  <= pair_last;

    for (int p = 0; p < 2; p++) begin
      logic [7:0] r, g, b;

      r = shaded[24*p +: 8];
      g = shaded[24*p + 8 +: 8];
      b = shaded[24*p + 16 +: 8];
      index[p] <= {7'((9'(r) - 9'(g)) >> 2), 7'((9'(g) - 9'(b)) >> 2)};

      high_pair[p] <= r > g ? r : g;
      low_pair[p]  <= r > g ? g : r;
      blue[p]      <= b;

      high[p] <= high_pair[p] > blue[p] ? high_pair[p] : blue[p];
      low[p]  <= low_pair[p] < blue[p] ? low_pair[p] : blue[p];

      chroma[p] <= high[p] - low[p];
    end

    effect_pipe <= {effect_pipe[0], reading};
    change_pipe <= {change_pipe[2:0], pair_change};
  end

  // hue table
  logic                    fill_write;
  logic                    fill_entry;
  logic [ENTRIES_LOG2-1:0] fill_address;
  logic                    entry      [2];
  logic                    entry_held [2];

  pixel_table_ram #(.WIDTH(1), .DEPTH_LOG2(ENTRIES_LOG2)) u_table (
    .clk     (pix_clk),
    .a_en    (1'b1),
    .a_addr  (index[0]),
    .a_data  (entry[0]),
    .b_write (fill_write),
    .b_addr  (reading ? index[1] : fill_address),
    .b_wdata (fill_entry),
    .b_rdata (entry[1])
  );

  // spot value, five cycles after the pair
  logic [15:0] spot_early;

  always_ff @(posedge pix_clk) begin
    for (int p = 0; p < 2; p++) begin
      entry_held[p] <= entry[p];
      spot_early[8*p +: 8] <= effect_pipe[1] && entry_held[p] ? chroma[p] : 8'd0;
    end
    spot   <= spot_early;
    change <= change_pipe[3];
  end

  // fill from the shared stream, which steps through every index once in
  // 16,384 cycles, so consecutive writes cover the table
  logic [ENTRIES_LOG2-1:0] stream_index;
  logic [10:0]             stream_hue;
  logic [9:0]              stream_chroma;
  logic                    issue;
  logic [LEAD-1:0]         issued;
  logic [ENTRIES_LOG2-1:0] written;
  logic                    after_start;
  logic                    before_end;
  logic                    chroma_ok;

  // every camera keeps its own copy of the stream next to its window test:
  // without keep, synthesis merges the four cameras' identical registers
  // into one, whose outputs then cross the device into each test
  (* keep *) always_ff @(posedge pix_clk) begin
    stream_index  <= fill_index;
    stream_hue    <= fill_hue;
    stream_chroma <= fill_chroma;
  end

  assign issue       = busy && !reading;
  assign fill_write  = busy && issued[LEAD-1];
  assign after_start = stream_hue >= hue_start;
  assign before_end  = stream_hue <= hue_end;
  assign chroma_ok   = stream_chroma >= {1'b0, chroma_floor, 1'b0};

  always_ff @(posedge pix_clk) begin
    fill_entry   <= chroma_ok && (wraps ? after_start || before_end : after_start && before_end);
    fill_address <= stream_index;

    if (pix_rst || restart) begin
      busy    <= 1'b1;
      issued  <= '0;
      written <= '0;
    end else begin
      issued <= {issued[LEAD-2:0], issue};

      if (fill_write) begin
        written <= written + 1'b1;
        if (&written)
          busy <= 1'b0;
      end
    end
  end

endmodule
