// Stimulus lines: a 72-bit record in hex, "idle N" (fifo empty for N cycles)
// or "abort N" (abort asserted for N cycles). With +period=N a start-of-line
// record is released no sooner than N cycles after the one before it.
module tb_labeler;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         fifo_rd_en;
  logic [71:0]  fifo_rd_data;
  logic         fifo_empty;
  logic         abort;
  logic         clear_next;
  logic         obj_valid;
  logic [159:0] obj_data;
  logic         obj_ready;
  logic         reg_req;
  logic         reg_write;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         reg_error;

  labeler u_labeler (
    .obj_clk     (clk),
    .obj_rst     (rst),
    .fifo_rd_en  (fifo_rd_en),
    .fifo_rd_data(fifo_rd_data),
    .fifo_empty  (fifo_empty),
    .abort       (abort),
    .clear_next  (clear_next),
    .obj_valid   (obj_valid),
    .obj_data    (obj_data),
    .obj_ready   (obj_ready),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  always #5 clk = !clk;

  // stimulus
  localparam int MAX_ITEMS = 1 << 20;
  logic [71:0] item_data [MAX_ITEMS];
  logic [1:0]  item_kind [MAX_ITEMS];
  int          item_count;
  int          item_index;
  int          idle_left;
  int          abort_left;

  string       stimulus_path;
  string       got_path;
  string       stats_path;
  int          ready_percent;
  int          min_pixels;
  int          period;
  longint      line_start;
  int          got_file;
  int          seed;

  initial begin
    int    file;
    int    code;
    string word;
    longint unsigned high;
    longint unsigned low;
    string line;

    if (!$value$plusargs("stimulus=%s", stimulus_path)) $fatal(1, "no +stimulus");
    if (!$value$plusargs("got=%s", got_path)) $fatal(1, "no +got");
    if (!$value$plusargs("stats=%s", stats_path)) $fatal(1, "no +stats");
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("min=%d", min_pixels)) min_pixels = 4;
    if (!$value$plusargs("period=%d", period)) period = 0;

    file = $fopen(stimulus_path, "r");
    if (file == 0) $fatal(1, "cannot open %s", stimulus_path);
    item_count = 0;
    while (!$feof(file)) begin
      code = $fgets(line, file);
      if (code <= 0) continue;
      if (line.len() > 0 && line[line.len() - 1] == "\n")
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0) continue;
      if (line.len() == 18) begin
        code = $sscanf(line.substr(0, 1), "%h", high);
        code = code + $sscanf(line.substr(2, 17), "%h", low);
        if (code != 2) $fatal(1, "bad record line '%s'", line);
        item_kind[item_count] = 2'd0;
        item_data[item_count] = {high[7:0], low[63:0]};
      end else begin
        code = $sscanf(line, "%s %d", word, low);
        if (code != 2) $fatal(1, "bad stimulus line '%s'", line);
        if (word == "idle") item_kind[item_count] = 2'd1;
        else if (word == "abort") item_kind[item_count] = 2'd2;
        else $fatal(1, "bad stimulus line '%s'", line);
        item_data[item_count] = 72'(low);
      end
      item_count++;
      if (item_count == MAX_ITEMS) $fatal(1, "stimulus too long");
    end
    $fclose(file);
    got_file = $fopen(got_path, "w");
    if (got_file == 0) $fatal(1, "cannot open %s", got_path);
  end

  // register access from the stimulus and at the end
  logic        reg_busy;
  logic [31:0] reg_value;

  task automatic register_access(input logic write, input logic [11:0] address,
                                 input logic [31:0] data);
    @(posedge clk);
    reg_req   <= 1'b1;
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    @(posedge clk);
    reg_req <= 1'b0;
    while (!reg_ack) @(posedge clk);
    reg_value = reg_rdata;
    if (reg_error) $fatal(1, "register 0x%03x answered with an error", address);
  endtask

  // run fifo model: read data is valid in the cycle after rd_en
  longint      cycle;
  longint      first_read;
  longint      last_read;
  longint      records_read;
  longint      runs_read;
  longint      longest_line;

  logic paced;

  // rst and abort are registers, and clear_next is their OR after the next edge
  logic rst_next = 1'b1;
  logic abort_next;

  always @(posedge clk) rst <= rst_next;

  assign abort_next = !rst && abort_left > 1;
  assign clear_next = rst_next || abort_next;

  assign paced      = item_data[item_index][71:70] == 2'b01 && cycle < line_start + longint'(period);
  assign fifo_empty = rst || idle_left != 0 || abort_left != 0 || reg_busy || paced
                      || item_index >= item_count || item_kind[item_index] != 2'd0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      item_index   <= 0;
      idle_left    <= 0;
      abort_left   <= 0;
      abort        <= 1'b0;
      first_read   <= -1;
      last_read    <= 0;
      records_read <= 0;
      runs_read    <= 0;
      line_start   <= -1000000;
      longest_line <= 0;
    end else begin
      abort <= abort_left > 1;
      if (fifo_rd_en) begin
        if (fifo_empty) $fatal(1, "read of an empty fifo");
        fifo_rd_data <= item_data[item_index];
        item_index   <= item_index + 1;
        records_read <= records_read + 1;
        if (item_data[item_index][71:70] == 2'b00) runs_read <= runs_read + 1;
        if (item_data[item_index][71:70] == 2'b01) begin
          line_start <= cycle;
          if (first_read >= 0 && cycle - line_start > longest_line) longest_line <= cycle - line_start;
        end
        if (first_read < 0) first_read <= cycle;
        last_read <= cycle;
      end else if (idle_left != 0) begin
        idle_left <= idle_left - 1;
      end else if (abort_left != 0) begin
        abort_left <= abort_left - 1;
      end else if (!reg_busy && item_index < item_count) begin
        case (item_kind[item_index])
          2'd1: begin idle_left <= int'(item_data[item_index]); item_index <= item_index + 1; end
          2'd2: begin abort_left <= int'(item_data[item_index]) + 1; item_index <= item_index + 1; end
          default: ;
        endcase
      end
    end
  end

  // matcher model
  int unsigned random_state;

  always_ff @(posedge clk) begin
    if (rst) begin
      random_state <= 32'(seed) * 32'd2654435761 + 32'd1;
      obj_ready    <= 1'b1;
    end else begin
      random_state <= random_state * 32'd1664525 + 32'd1013904223;
      obj_ready    <= (random_state >> 16) % 100 < 32'(ready_percent);
      if (obj_valid && obj_ready)
        $fdisplay(got_file, "%040x", obj_data);
    end
  end

  // port trace, a line whenever an output changes, for comparing two builds
  string        trace_path;
  int           trace_file;
  logic [196:0] trace_last;
  logic [196:0] trace_now;

  assign trace_now = {fifo_rd_en, obj_valid, obj_data, reg_ack, reg_error, reg_rdata};

  initial begin
    trace_file = 0;
    if ($value$plusargs("trace=%s", trace_path)) begin
      trace_file = $fopen(trace_path, "w");
      if (trace_file == 0) $fatal(1, "cannot open %s", trace_path);
    end
  end

  always @(posedge clk) begin
    if (trace_file != 0 && (cycle == 0 || trace_now !== trace_last))
      $fdisplay(trace_file, "%0d %050x", cycle, trace_now);
    trace_last <= trace_now;
  end

  // run, then drain and read the counters
  initial begin
    int     stats;
    longint quiet;
    reg_busy  = 1'b1;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    cycle     = 0;
    repeat (3) @(posedge clk);
    rst_next <= 1'b0;
    @(posedge clk);
    register_access(1'b1, 12'h000, 32'(min_pixels));
    register_access(1'b0, 12'h000, '0);
    if (reg_value != 32'(min_pixels)) $fatal(1, "minimum pixel count reads back %0d", reg_value);
    reg_busy = 1'b0;
    quiet = 0;
    while (quiet < 5000) begin
      @(posedge clk);
      if (item_index < item_count || idle_left != 0 || abort_left != 0 || obj_valid)
        quiet = 0;
      else
        quiet++;
      if (cycle > 64'd200000000) $fatal(1, "time-out");
      // a walk that never ends holds the fifo for good
      if (item_index < item_count && cycle > last_read + 64'd200000 && cycle > 64'd200000)
        $fatal(1, "no record read for 200,000 cycles");
    end
    reg_busy = 1'b1;
    stats = $fopen(stats_path, "w");
    $fdisplay(stats, "cycles %0d", last_read - first_read + 1);
    $fdisplay(stats, "records %0d", records_read);
    $fdisplay(stats, "runs %0d", runs_read);
    $fdisplay(stats, "longest_line %0d", longest_line);
    for (int address = 1; address <= 6; address++) begin
      register_access(1'b0, 12'(address), '0);
      $fdisplay(stats, "reg%0d %0d", address, reg_value);
    end
    @(posedge clk);
    reg_req  <= 1'b1;
    reg_addr <= 12'h07f;
    @(posedge clk);
    reg_req <= 1'b0;
    while (!reg_ack) @(posedge clk);
    $fdisplay(stats, "bad_address_error %0d", reg_error);
    $fclose(stats);
    $fclose(got_file);
    if (trace_file != 0) $fclose(trace_file);
    $finish;
  end

endmodule
