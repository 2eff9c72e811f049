module capture_regs (
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       camera_rst,
  input  logic             sdram_ready,

  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,
  output logic             reg_error,

  // settings exchange with each pixel side
  input  logic [3:0]       exchange_request,
  output logic [3:0]       exchange_ack,
  output logic [3:0][53:0] settings,
  input  logic [3:0][8:0]  status_lowest,
  input  logic             dropped_valid,
  input  logic [1:0]       dropped_camera,
  input  logic [7:0]       dropped_lines,

  // slot manager
  output logic             release_req,
  output logic [1:0]       release_camera,
  output logic [2:0]       release_slot,
  output logic [15:0]      release_window,
  output logic             read_req,
  output logic [1:0]       read_camera,
  output logic [2:0]       read_slot,
  input  logic [1:0]       read_state,
  input  logic             read_incomplete,
  input  logic [15:0]      read_window,
  input  logic [15:0]      read_y,
  input  logic [17:0]      read_size,
  input  logic [3:0]       skipped,
  input  logic             chunk_sent
);

  logic [3:0]       enable;
  logic [3:0][9:0]  x0;
  logic [3:0][10:0] width;
  logic [3:0][13:0] lines;
  logic [3:0][15:0] period;

  logic [3:0][8:0]  lowest;
  logic [3:0]       changed;
  logic [3:0]       written;

  // exchange: settings out and status in, both held while the other side
  // looks. The top bit tells the pixel side that the SDRAM is initialized,
  // the next that a write came since the last exchange.
  logic [3:0] request_sys;

  cdc_sync #(.WIDTH(4)) u_request_sync (.clk(clk), .d(exchange_request), .q(request_sys));

  for (genvar c = 0; c < 4; c++) begin : gen_exchange
    always_ff @(posedge clk)
      if (camera_rst[c]) begin
        exchange_ack[c] <= 1'b0;
        settings[c]     <= {1'b0, 1'b1, 1'b0, 10'd0, 11'd128, 14'd2048, 16'd1000};
        lowest[c]       <= 9'd256;
        changed[c]      <= 1'b0;
      end else begin
        if (written[c])
          changed[c] <= 1'b1;
        if (request_sys[c] != exchange_ack[c]) begin
          settings[c]     <= {sdram_ready, changed[c], enable[c], x0[c], width[c], lines[c], period[c]};
          lowest[c]       <= status_lowest[c];
          exchange_ack[c] <= request_sys[c];
          changed[c]      <= written[c];
        end
      end
  end

  // event counters in LUT RAM behind one adder: windows skipped and lines
  // dropped per camera, and chunks sent. Sources fire several cycles apart,
  // and each waits at most two cycles for the adder. A counter that has not
  // counted since the reset reads zero.
  (* ram_style = "distributed" *) logic [31:0] count_table [16];
  logic [15:0] counted;
  logic        skip_due;
  logic [1:0]  skip_camera;
  logic        drop_due;
  logic [1:0]  drop_camera;
  logic [7:0]  drop_amount;
  logic        chunk_due;
  logic        count_read;
  logic [3:0]  count_read_address;
  logic [7:0]  count_read_amount;
  logic        count_write;
  logic [3:0]  count_write_address;
  logic [7:0]  count_write_amount;
  logic [31:0] count_base;

  always_ff @(posedge clk) begin
    count_read  <= 1'b0;
    count_write <= count_read && !rst;
    if (skipped != '0) begin
      skip_due    <= 1'b1;
      skip_camera <= skipped[1] ? 2'd1 : skipped[2] ? 2'd2 : skipped[3] ? 2'd3 : 2'd0;
    end
    if (dropped_valid) begin
      drop_due    <= 1'b1;
      drop_camera <= dropped_camera;
      drop_amount <= dropped_lines;
    end
    if (chunk_sent)
      chunk_due <= 1'b1;

    if (drop_due) begin
      count_read         <= 1'b1;
      count_read_address <= {2'd1, drop_camera};
      count_read_amount  <= drop_amount;
      drop_due           <= dropped_valid;
    end else if (skip_due) begin
      count_read         <= 1'b1;
      count_read_address <= {2'd0, skip_camera};
      count_read_amount  <= 8'd1;
      skip_due           <= skipped != '0;
    end else if (chunk_due) begin
      count_read         <= 1'b1;
      count_read_address <= 4'd8;
      count_read_amount  <= 8'd1;
      chunk_due          <= chunk_sent;
    end

    count_write_address <= count_read_address;
    count_write_amount  <= count_read_amount;
    count_base          <= counted[count_read_address] ? count_table[count_read_address] : '0;
    if (count_write)
      count_table[count_write_address] <= count_base + 32'(count_write_amount);

    if (rst) begin
      counted   <= '0;
      skip_due  <= 1'b0;
      drop_due  <= 1'b0;
      chunk_due <= 1'b0;
    end else if (count_write) begin
      counted[count_write_address] <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && ((skipped != '0 && skip_due && drop_due) || (chunk_sent && chunk_due && (drop_due || skip_due))))
      $error("capture_regs: counter event arrived before the last one was counted");
`endif

  // access, answered six cycles after the request: fields, product and
  // data checks, area check, setting checks, the decision, then the write and
  // the answer
  logic        pending;
  logic        step_product;
  logic        step_area;
  logic        step_check;
  logic        step_answer;
  logic [23:0] new_area_held;
  logic        decoded_held;
  logic        pending_write;
  logic [1:0]  camera;
  logic [1:0]  read_back_camera;
  logic [1:0]  window_camera;
  logic        camera_ok;
  logic [11:0] unit_address;
  logic [31:0] data;
  logic [10:0] new_width;
  logic [13:0] new_lines;
  logic [23:0] new_area;

  assign read_req    = pending;
  assign read_camera = camera;
  assign read_slot   = unit_address[2:0];

  always_ff @(posedge clk) begin
    pending <= reg_req && !rst;
    if (reg_req) begin
      pending_write <= reg_write;
      camera_ok     <= reg_addr[15:14] == 2'd0;
      unit_address  <= reg_addr[11:0];
      data          <= reg_wdata;
      new_width     <= reg_addr[11:0] == 12'h002 ? reg_wdata[10:0] : width[reg_addr[13:12]];
      new_lines     <= reg_addr[11:0] == 12'h003 ? reg_wdata[13:0] : lines[reg_addr[13:12]];
    end
  end

  // three copies of the camera, the second and third for the read-back
  // multiplexer. All are kept, or synthesis merges them.
  (* keep *) always_ff @(posedge clk)
    if (reg_req)
      camera <= reg_addr[13:12];

  (* keep *) always_ff @(posedge clk)
    if (reg_req)
      read_back_camera <= reg_addr[13:12];

  (* keep *) always_ff @(posedge clk)
    if (reg_req)
      window_camera <= reg_addr[13:12];

  // window bytes are width x lines x 3, at most 786,432
  assign new_area = 24'(new_width) * 24'(new_lines);

  logic [10:0] data_width;
  logic [9:0]  camera_x0;
  logic [10:0] camera_width;
  logic [13:0] data_lines;
  logic        data_wide;
  logic        bad_x0;
  logic        bad_width;
  logic        bad_lines;
  logic        bad_period;
  logic        bad_release;
  logic        refused;
  logic        decoded;

  // the camera's settings with the request, for the checks
  always_ff @(posedge clk)
    if (reg_req) begin
      camera_x0    <= x0[reg_addr[13:12]];
      camera_width <= width[reg_addr[13:12]];
    end

  assign data_width  = data[10:0];
  assign data_lines  = data[13:0];
  assign data_wide   = data[31:16] != '0;
  assign bad_x0      = data_wide || data[15:10] != '0 || data[0];
  assign bad_width   = data_wide || data[15:11] != '0 || data[1:0] != '0 || data_width == '0
                    || data_width > 11'd1024;
  assign bad_lines   = data_wide || data[15:14] != '0 || data_lines == '0 || data_lines > 14'd8192;
  assign bad_period  = data_wide || data[15:0] == '0;
  assign bad_release = data[31:19] != '0;
  assign decoded     = camera_ok && unit_address <= 12'h021;

  // the checks of the data are registered, then joined with the area check,
  // and the refusal is decided from them in the write cycle. data and
  // unit_address hold from the request to the answer, so every stage sees
  // the same request. The product is compared a cycle after it is taken, so
  // that its register can sit beside the multiplier, which has no fixed site.
  logic [4:0] bad_data;
  logic       x0_over;
  logic       width_over;
  logic       area_over;
  logic [4:0] bad_held;
  logic [5:0] field_held;
  logic       settings_held;

  always_ff @(posedge clk) begin
    area_over     <= new_area_held > 24'd262144;
    bad_data      <= {bad_release, bad_period, bad_lines, bad_width, bad_x0};
    x0_over       <= 11'(data[9:0]) + camera_width > 11'd1024;
    width_over    <= 12'(camera_x0) + 12'(data_width) > 12'd1024;
    bad_held      <= bad_data | {2'b00, area_over, area_over || width_over, x0_over};
    field_held    <= {unit_address == 12'h020, unit_address == 12'h004, unit_address == 12'h003,
                      unit_address == 12'h002, unit_address == 12'h001, unit_address == 12'h000};
    settings_held <= unit_address <= 12'h004;
  end

  assign refused = pending_write && (bad_held & field_held[5:1]) != '0;

`ifndef SYNTHESIS
  always @(posedge clk)
    if (!rst && reg_req && (pending || step_product || step_area || step_check || step_answer))
      $error("capture_regs: request before the answer to the one before");
`endif

  // counter read-back, addressed a cycle after the request and read a cycle
  // later
  logic [3:0]  count_address;
  logic [31:0] count_value;

  always_ff @(posedge clk) begin
    count_address <= {unit_address == 12'h006 ? 2'd1 : unit_address == 12'h021 ? 2'd2 : 2'd0, camera};
    count_value   <= counted[count_address] ? count_table[count_address] : '0;
  end

  always_ff @(posedge clk) begin
    step_product  <= pending && !rst;
    step_area     <= step_product && !rst;
    step_check    <= step_area && !rst;
    new_area_held <= new_area;
    decoded_held  <= decoded;
  end

  // a release goes to the slot manager as soon as it is decoded, because
  // the slot manager may take a few cycles to apply it
  assign release_req    = pending && pending_write && camera_ok && unit_address == 12'h020 && !bad_release;
  assign release_camera = camera;
  assign release_slot   = data[18:16];
  assign release_window = data[15:0];

  // a write is decided in the check cycle and lands with the answer
  logic [3:0] write_go;

  always_ff @(posedge clk)
    for (int c = 0; c < 4; c++) begin
      write_go[c] <= step_check && !camera_rst[c] && decoded_held && pending_write && !refused
                  && camera == 2'(c);
      written[c]  <= step_check && !camera_rst[c] && decoded_held && pending_write && !refused
                  && settings_held && camera == 2'(c);
    end

  // read-back of block 6's own fields, decoded, then formed ahead of the
  // answer. The slot fields arrive in the answer cycle and are merged by a
  // select.
  logic [6:0]  own_field;
  logic [31:0] own_word;
  logic [2:0]  slot_field;

  always_ff @(posedge clk) begin
    own_field  <= {unit_address == 12'h007,
                   unit_address == 12'h005 || unit_address == 12'h006
                   || (unit_address == 12'h021 && camera == 2'd0),
                   unit_address == 12'h004, unit_address == 12'h003, unit_address == 12'h002,
                   unit_address == 12'h001, unit_address == 12'h000};
    own_word   <= (own_field[0] ? 32'(enable[read_back_camera]) : '0)
                | (own_field[1] ? 32'(x0[read_back_camera]) : '0)
                | (own_field[2] ? 32'(width[read_back_camera]) : '0)
                | (own_field[3] ? 32'(lines[window_camera]) : '0)
                | (own_field[4] ? 32'(period[window_camera]) : '0)
                | (own_field[5] ? count_value : '0)
                | (own_field[6] ? 32'({9'd256 - lowest[read_back_camera], 3'b000}) : '0);
    slot_field <= {unit_address[11:3] == 9'h003, unit_address[11:3] == 9'h002,
                   unit_address[11:3] == 9'h001};
  end

  // the slot manager takes the read a cycle after the request and gates its
  // fields a cycle later, so the answer comes a cycle after the checks
  logic answer_error;
  logic answer_read;

  always_ff @(posedge clk) begin
    step_answer  <= step_check && !rst;
    answer_error <= !decoded_held || refused;
    answer_read  <= decoded_held && !pending_write;
  end

  always_ff @(posedge clk) begin
    reg_ack <= 1'b0;

    if (!rst && step_answer) begin
      reg_ack   <= 1'b1;
      reg_error <= answer_error;
      reg_rdata <= '0;
      if (answer_read)
        reg_rdata <= own_word
                   | (slot_field[0] ? {13'd0, read_incomplete, read_state, read_window} : '0)
                   | (slot_field[1] ? 32'(read_y) : '0)
                   | (slot_field[2] ? 32'({read_size, 2'b00}) : '0);
    end
  end

  // settings by camera
  for (genvar c = 0; c < 4; c++) begin : gen_settings
    always_ff @(posedge clk)
      if (camera_rst[c]) begin
        enable[c] <= 1'b0;
        x0[c]     <= '0;
        width[c]  <= 11'd128;
        lines[c]  <= 14'd2048;
        period[c] <= 16'd1000;
      end else if (write_go[c]) begin
        if (field_held[0]) enable[c] <= data[0];
        if (field_held[1]) x0[c] <= data[9:0];
        if (field_held[2]) width[c] <= data[10:0];
        if (field_held[3]) lines[c] <= data[13:0];
        if (field_held[4]) period[c] <= data[15:0];
      end
  end

endmodule
