module shading_sep (
  input  logic        pix_clk,
  input  logic        pix_rst,

  input  logic        px_valid,
  input  logic [47:0] px_data,
  input  logic        px_first,
  input  logic        px_last,
  input  logic [15:0] line_y,
  input  logic        line_gap,
  input  logic        line_long_gap,

  input  logic [13:0] fill_index,
  input  logic [10:0] fill_hue,
  input  logic [9:0]  fill_chroma,

  output logic        ink_valid,
  output logic [79:0] ink_data,
  output logic        ink_first,
  output logic        ink_last,
  output logic [15:0] ink_y,
  output logic        ink_gap,
  output logic        ink_long_gap,
  output logic        ink_change,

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

  localparam int STAGES = 11;

  // a table entry holds one pixel, the word at pair m holds pixel 2m in its
  // low half and pixel 2m+1 in its high half
  localparam int ENTRY = 72;
  localparam logic [ENTRY-1:0] ENTRY_RESET = {{3{16'h1000}}, 24'h000000};

  logic [STAGES:1] pipe_valid;
  logic [STAGES:1] pipe_first;
  logic [STAGES:1] pipe_last;
  logic [17:0]     pipe_line [1:STAGES];

  // shading table
  logic [8:0]         pair_next;
  logic [8:0]         pair;
  logic [2*ENTRY-1:0] table_pair;
  logic               table_write;
  logic [8:0]         table_addr;
  logic [2*ENTRY-1:0] table_wdata;
  logic [2*ENTRY-1:0] table_rdata;

  assign pair = px_first ? 9'd0 : pair_next;

  always_ff @(posedge pix_clk)
    if (px_valid)
      pair_next <= pair + 9'd1;

  pixel_table_ram #(.WIDTH(2 * ENTRY), .DEPTH_LOG2(9)) u_table (
    .clk     (pix_clk),
    .a_en    (px_valid),
    .a_addr  (pair),
    .a_data  (table_pair),
    .b_write (table_write),
    .b_addr  (table_addr),
    .b_wdata (table_wdata),
    .b_rdata (table_rdata)
  );

  // sideband
  always_ff @(posedge pix_clk) begin
    pipe_valid   <= pix_rst ? '0 : {pipe_valid[STAGES-1:1], px_valid};
    pipe_first   <= {pipe_first[STAGES-1:1], px_first};
    pipe_last    <= {pipe_last[STAGES-1:1], px_last};
    pipe_line[1] <= {line_y, line_gap, line_long_gap};
    for (int s = 2; s <= STAGES; s++)
      pipe_line[s] <= pipe_line[s - 1];
  end

  assign ink_valid = pipe_valid[STAGES];
  assign ink_first = pipe_first[STAGES];
  assign ink_last  = pipe_last[STAGES];
  assign {ink_y, ink_gap, ink_long_gap} = pipe_line[STAGES];

  // matrix, written to the shadow and taken at the start of a line
  logic signed [15:0] matrix_shadow [9];
  logic signed [15:0] matrix        [9];

  always_ff @(posedge pix_clk)
    if (pix_rst)
      for (int e = 0; e < 9; e++)
        matrix[e] <= (e % 4 == 0) ? 16'sh1000 : 16'sh0000;
    else if (pipe_valid[4] && pipe_first[4])
      for (int e = 0; e < 9; e++)
        matrix[e] <= matrix_shadow[e];

  // shading
  logic        [7:0]  raw       [2][3];
  logic        [7:0]  raw_held  [2][3];
  logic [2*ENTRY-1:0] table_held;
  logic        [7:0]  dark_off  [2][3];
  logic        [15:0] gain      [2][3];
  logic        [23:0] shaded    [2][3];
  logic        [7:0]  ink_in    [2][3];
  logic signed [24:0] product   [2][3][3];
  logic signed [25:0] pair_sum  [2][3];
  logic signed [25:0] third     [2][3];
  logic signed [26:0] row_sum   [2][3];
  logic        [7:0]  density   [2][3];
  logic        [7:0]  density_k [2][3];
  logic        [7:0]  black     [2];

  // the EBR output goes straight to a register, because its clock-to-out
  // takes more than half of the cycle
  always_ff @(posedge pix_clk) begin
    table_held <= table_pair;
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 3; c++)
        raw_held[p][c] <= raw[p][c];
  end

  always_ff @(posedge pix_clk)
    for (int p = 0; p < 2; p++)
      for (int c = 0; c < 3; c++) begin
        logic [7:0]  dark;
        logic [12:0] rounded;

        raw[p][c] <= px_data[24*p + 8*c +: 8];

        dark = table_held[ENTRY*p + 8*c +: 8];
        dark_off[p][c] <= raw_held[p][c] > dark ? raw_held[p][c] - dark : 8'd0;
        gain[p][c]     <= table_held[ENTRY*p + 24 + 16*c +: 16];

        shaded[p][c] <= dark_off[p][c] * gain[p][c];

        rounded = 13'((25'(shaded[p][c]) + 25'd2048) >> 12);
        ink_in[p][c] <= 8'd255 - (rounded > 13'd255 ? 8'd255 : rounded[7:0]);
      end

  // separation
  always_ff @(posedge pix_clk)
    for (int p = 0; p < 2; p++)
      for (int r = 0; r < 3; r++) begin
        logic signed [14:0] scaled;

        for (int c = 0; c < 3; c++)
          product[p][r][c] <= matrix[3*r + c] * $signed({1'b0, ink_in[p][c]});

        // two stages of two-input adds, so that each maps to one carry chain
        pair_sum[p][r] <= 26'(product[p][r][0]) + 26'(product[p][r][1]);
        third[p][r]    <= 26'(product[p][r][2]) + 26'sd2048;
        row_sum[p][r]  <= 27'(pair_sum[p][r]) + 27'(third[p][r]);

        scaled = 15'(row_sum[p][r] >>> 12);
        density[p][r] <= scaled < 0 ? 8'd0 : scaled > 15'sd255 ? 8'd255 : scaled[7:0];
      end

  // spot plane, from the shaded values before the complement
  logic [47:0] shaded_pair;
  logic [15:0] spot;
  logic        spot_change;
  logic        spot_select;
  logic        spot_refused;
  logic [31:0] spot_value;

  for (genvar p = 0; p < 2; p++) begin : gen_shaded
    for (genvar c = 0; c < 3; c++) begin : gen_channel
      assign shaded_pair[24*p + 8*c +: 8] = ~ink_in[p][c];
    end
  end

  assign spot_select = reg_req && !pix_rst && reg_addr >= 12'h020 && reg_addr <= 12'h024;

  spot_classifier u_spot (
    .pix_clk     (pix_clk),
    .pix_rst     (pix_rst),
    .pair_valid  (pipe_valid[5]),
    .pair_first  (pipe_first[5]),
    .pair_last   (pipe_last[5]),
    .shaded      (shaded_pair),
    .fill_index  (fill_index),
    .fill_hue    (fill_hue),
    .fill_chroma (fill_chroma),
    .spot        (spot),
    .change      (spot_change),
    .reg_select  (spot_select),
    .reg_write   (reg_write),
    .reg_offset  (reg_addr[2:0]),
    .reg_wdata   (reg_wdata[10:0]),
    .reg_refused (spot_refused),
    .reg_value   (spot_value)
  );

  // black and under-color removal
  always_ff @(posedge pix_clk)
    for (int p = 0; p < 2; p++) begin
      logic [7:0] low;

      low = density[p][0] < density[p][1] ? density[p][0] : density[p][1];
      black[p]     <= low < density[p][2] ? low : density[p][2];
      for (int r = 0; r < 3; r++)
        density_k[p][r] <= density[p][r];

      for (int r = 0; r < 3; r++)
        ink_data[40*p + 8*r +: 8] <= density_k[p][r] - black[p];
      ink_data[40*p + 24 +: 8] <= black[p];
      ink_data[40*p + 32 +: 8] <= spot[8*p +: 8];
    end

  always_ff @(posedge pix_clk)
    ink_change <= spot_change;

  // register port
  typedef enum logic [2:0] {
    REG_SWEEP,
    REG_IDLE,
    REG_FETCH,
    REG_READ,
    REG_STORE
  } reg_state_t;

  reg_state_t  reg_state;
  logic [9:0]  pointer;
  logic [8:0]  sweep_addr;
  logic [1:0]  field;
  logic        field_write;
  logic [23:0] field_data;
  logic        collision;
  logic [2*ENTRY-1:0] entry_pair;
  logic [31:0] entry_read;

  // write word: the reset entry while sweeping, otherwise the fetched pair
  // with one field of one pixel replaced
  for (genvar h = 0; h < 2; h++) begin : gen_write_word
    logic mine;
    assign mine = reg_state != REG_SWEEP && pointer[0] == 1'(h);

    for (genvar f = 0; f < 4; f++) begin : gen_field
      localparam int LOW   = f == 0 ? 0 : 8 + 16*f;
      localparam int WIDTH = f == 0 ? 24 : 16;

      assign table_wdata[ENTRY*h + LOW +: WIDTH] =
        reg_state == REG_SWEEP  ? ENTRY_RESET[LOW +: WIDTH] :
        mine && field == 2'(f) ? field_data[WIDTH-1:0] :
                                 entry_pair[ENTRY*h + LOW +: WIDTH];
    end
  end

  assign entry_read = field == 2'd0 ? {8'd0, entry_pair[ENTRY*pointer[0] +: 24]}
                                    : {16'd0, entry_pair[ENTRY*pointer[0] + 8 + 16*field +: 16]};

  assign table_addr  = reg_state == REG_SWEEP ? sweep_addr : pointer[9:1];
  assign collision   = px_valid && pair == table_addr;
  assign table_write = (reg_state == REG_SWEEP || reg_state == REG_STORE) && !collision;

  always_ff @(posedge pix_clk) begin
    reg_ack   <= 1'b0;
    reg_error <= 1'b0;
    reg_rdata <= '0;

    if (pix_rst) begin
      reg_state  <= REG_SWEEP;
      sweep_addr <= '0;
      pointer    <= '0;
      for (int e = 0; e < 9; e++)
        matrix_shadow[e] <= (e % 4 == 0) ? 16'sh1000 : 16'sh0000;
      reg_ack   <= reg_req;
      reg_error <= reg_req;
    end else begin
      case (reg_state)
        REG_SWEEP:
          if (table_write) begin
            sweep_addr <= sweep_addr + 9'd1;
            if (sweep_addr == 9'd511)
              reg_state <= REG_IDLE;
          end
        REG_FETCH: begin
          entry_pair <= table_rdata;
          if (field_write)
            reg_state <= REG_STORE;
          else
            reg_state <= REG_READ;
        end
        REG_READ: begin
          reg_ack   <= 1'b1;
          reg_rdata <= entry_read;
          if (field == 2'd3)
            pointer <= pointer + 10'd1;
          reg_state <= REG_IDLE;
        end
        REG_STORE:
          if (table_write) begin
            reg_ack   <= 1'b1;
            if (field == 2'd3)
              pointer <= pointer + 10'd1;
            reg_state <= REG_IDLE;
          end
        default: ;
      endcase

      // table entries go through the second port, every other register answers at once
      if (reg_req) begin
        if (reg_addr <= 12'h008) begin
          reg_ack <= 1'b1;
          if (reg_write)
            matrix_shadow[reg_addr[3:0]] <= reg_wdata[15:0];
          else
            reg_rdata <= {{16{matrix_shadow[reg_addr[3:0]][15]}}, matrix_shadow[reg_addr[3:0]]};
        end else if (reg_addr == 12'h010) begin
          reg_ack <= 1'b1;
          if (reg_write)
            pointer <= reg_wdata[9:0];
          else
            reg_rdata <= {22'd0, pointer};
        end else if (spot_select) begin
          reg_ack   <= 1'b1;
          reg_error <= spot_refused;
          if (!reg_write)
            reg_rdata <= spot_value;
        end else if (reg_addr >= 12'h011 && reg_addr <= 12'h014 && reg_state == REG_IDLE) begin
          field       <= 2'(reg_addr - 12'h011);
          field_write <= reg_write;
          field_data  <= reg_wdata[23:0];
          reg_state   <= REG_FETCH;
        end else begin
          reg_ack   <= 1'b1;
          reg_error <= 1'b1;
        end
      end
    end
  end

endmodule
