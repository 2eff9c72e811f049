`timescale 1ps/1ps
// Single data rate SDRAM, 4 banks x 4,096 rows x 512 columns x 32 bits, CAS
// latency 3 and burst length 1 only. Timing figures are those of a -6 part
// at 125 MHz and are assumed. Every protocol fault is printed with ERROR and
// counted in errors. Read data is driven unknown from tOH to tAC after each
// edge, so a capture outside the valid window returns unknown bits.
module sdram_model #(
  parameter int ROWS_HELD = 256
) (
  input        clk,
  input        cke,
  input        cs_n,
  input        ras_n,
  input        cas_n,
  input        we_n,
  input  [1:0] ba,
  input [12:0] a,
  input  [3:0] dqm,
  inout [31:0] dq,
  input        fpga_oe
);

  localparam time T_AC  = 5400;
  localparam time T_OH  = 2500;
  localparam time T_HZ  = 5400;
  localparam time T_LZ  = 1000;
  localparam time T_IS  = 1500;
  localparam time T_IH  = 800;
  localparam time T_RCD = 18000;
  localparam time T_RP  = 18000;
  localparam time T_RAS = 42000;
  localparam time T_RC  = 60000;
  localparam time T_RFC = 60000;
  localparam int  T_WR_CLOCKS  = 2;
  localparam int  T_MRD_CLOCKS = 2;
  localparam time POWER_UP    = 200_000_000;
  localparam time REFRESH_MAX = 7_800_000;

  // board and pad delay from the clock pin back to the data pins
  time return_delay;
  initial begin
    longint value;
    if ($value$plusargs("return_ps=%d", value)) return_delay = value;
    else return_delay = 2200;
  end

  integer errors = 0;
  integer refreshes = 0;
  time    refresh_gap_max = 0;

  task automatic fault(input string text);
    errors = errors + 1;
    if (errors <= 20) $display("ERROR sdram model at %0t ps: %s", $time, text);
  endtask

  // storage, one slot of 512 words for each row touched
  logic [31:0] memory [0:ROWS_HELD*512-1];
  logic [13:0] row_key [0:ROWS_HELD-1];
  integer      rows_used = 0;

  function automatic integer row_slot(input logic [13:0] key);
    for (int i = 0; i < rows_used; i++)
      if (row_key[i] == key) return i;
    if (rows_used == ROWS_HELD) return -1;
    row_key[rows_used] = key;
    rows_used = rows_used + 1;
    return rows_used - 1;
  endfunction

  // setup and hold at the pins
  time control_change = 0;
  time dq_change = 0;
  time last_edge = 0;
  logic last_edge_wrote = 1'b0;

  always @(cke or cs_n or ras_n or cas_n or we_n or ba or a or dqm) begin
    control_change = $time;
    if ($time > 0 && $time - last_edge < T_IH && cke)
      fault("command or address changed inside the hold time");
  end

  always @(dq) if (fpga_oe) begin
    dq_change = $time;
    if (last_edge_wrote && $time - last_edge < T_IH)
      fault("write data changed inside the hold time");
  end

  // bus contention
  logic [31:0] drive = 'z;
  assign dq = drive;

  always @(drive or fpga_oe)
    if (fpga_oe && drive !== 32'hzzzzzzzz)
      fault("sdram and fpga drive dq together");

  // state
  typedef enum int {POWER_DOWN, WAIT_POWER, WAIT_REFRESH, WAIT_MODE, READY} init_t;
  init_t init_state = POWER_DOWN;
  time   cke_high_since;
  int    init_refreshes;

  logic        open      [4];
  logic [11:0] open_row  [4];
  integer      open_slot [4];
  time         activated [4];
  time         precharged[4];
  longint      written_edge [4];
  time         refreshed = 0;
  time         last_refresh = 0;
  longint      edge_count = 0;
  longint      mode_edge = 0;

  // reads in flight, two edges ahead of their data
  logic        read_due [3];
  logic [31:0] read_word [3];
  logic        driving = 1'b0;

  initial
    for (int b = 0; b < 4; b++) begin
      open[b] = 1'b0;
      precharged[b] = 0;
      activated[b] = 0;
      written_edge[b] = -10;
    end

  initial for (int i = 0; i < 3; i++) read_due[i] = 1'b0;

  logic [3:0] command;
  assign command = {cs_n, ras_n, cas_n, we_n};

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    last_edge_wrote = 1'b0;

    if ($time - control_change < T_IS && cke)
      fault("command or address changed inside the setup time");

    // read data output, valid from tAC after the edge to tOH after the next
    read_due[2] = read_due[1];
    read_word[2] = read_word[1];
    read_due[1] = read_due[0];
    read_word[1] = read_word[0];
    read_due[0] = 1'b0;
    if (read_due[2]) begin
      drive <= #(return_delay + (driving ? T_OH : T_LZ)) 32'hxxxxxxxx;
      drive <= #(return_delay + T_AC) read_word[2];
    end else if (driving) begin
      drive <= #(return_delay + T_OH) 32'hxxxxxxxx;
      drive <= #(return_delay + T_HZ) 32'hzzzzzzzz;
    end
    driving = read_due[2];

    if (!cke) begin
      if (init_state != POWER_DOWN) begin
        init_state = POWER_DOWN;
        for (int b = 0; b < 4; b++) open[b] = 1'b0;
      end
    end else if (init_state == POWER_DOWN) begin
      init_state = WAIT_POWER;
      cke_high_since = $time;
    end

    if (cke && !cs_n) begin
      case (command)
        4'b0111: ;

        4'b0011: begin
          if (init_state != READY) fault("active before initialization");
          if (open[ba]) fault($sformatf("active to bank %0d with a row open", ba));
          if ($time - precharged[ba] < T_RP) fault("tRP");
          if ($time - activated[ba] < T_RC) fault("tRC");
          if ($time - refreshed < T_RFC) fault("tRFC before active");
          if (a[12]) fault("A12 set");
          open[ba] = 1'b1;
          open_row[ba] = a[11:0];
          open_slot[ba] = row_slot({ba, a[11:0]});
          if (open_slot[ba] < 0) fault("model holds no more rows");
          activated[ba] = $time;
        end

        4'b0101, 4'b0100: begin
          if (init_state != READY) fault("read or write before initialization");
          if (!open[ba]) fault($sformatf("read or write to closed bank %0d", ba));
          else if ($time - activated[ba] < T_RCD) fault("tRCD");
          if (a[10]) fault("auto precharge not expected");
          if (a[12:11] != 2'b00 || a[9] != 1'b0) fault("column address bits above 8 set");
          if (open[ba] && open_slot[ba] >= 0) begin
            if (we_n) begin
              if (dqm != 4'h0) fault("read with a byte mask");
              read_due[0] = 1'b1;
              read_word[0] = memory[open_slot[ba] * 512 + a[8:0]];
            end else begin
              if ($time - dq_change < T_IS) fault("write data changed inside the setup time");
              if (^dq === 1'bx) fault("write data unknown");
              if (dqm != 4'h0) fault("write with a byte mask");
              memory[open_slot[ba] * 512 + a[8:0]] = dq;
              written_edge[ba] = edge_count;
              last_edge_wrote = 1'b1;
            end
          end
        end

        4'b0010: begin
          for (int b = 0; b < 4; b++)
            if (a[10] || b == ba) begin
              if (open[b] && $time - activated[b] < T_RAS) fault("tRAS");
              if (open[b] && edge_count - written_edge[b] < T_WR_CLOCKS) fault("tWR");
              open[b] = 1'b0;
              precharged[b] = $time;
            end
          if (init_state == WAIT_POWER) begin
            if ($time - cke_high_since < POWER_UP) fault("precharge before 200 us of power-up wait");
            if (!a[10]) fault("initialization needs precharge all");
            init_state = WAIT_REFRESH;
            init_refreshes = 0;
          end else if (init_state != READY) begin
            fault("precharge out of the initialization order");
          end
        end

        4'b0001: begin
          for (int b = 0; b < 4; b++) begin
            if (open[b]) fault("refresh with a row open");
            if ($time - precharged[b] < T_RP) fault("tRP before refresh");
          end
          if ($time - refreshed < T_RFC) fault("tRFC");
          refreshed = $time;
          if (init_state == WAIT_REFRESH) begin
            init_refreshes = init_refreshes + 1;
            if (init_refreshes == 8) init_state = WAIT_MODE;
          end else if (init_state == READY) begin
            refreshes = refreshes + 1;
            if ($time - last_refresh > refresh_gap_max) refresh_gap_max = $time - last_refresh;
            if ($time - last_refresh > REFRESH_MAX) fault("refresh interval above 7.8 us");
            last_refresh = $time;
          end else if (init_state != WAIT_MODE) begin
            fault("refresh out of the initialization order");
          end
        end

        4'b0000: begin
          if (init_state != WAIT_MODE) fault("mode register load out of order");
          for (int b = 0; b < 4; b++)
            if (open[b]) fault("mode register load with a row open");
          if (a[2:0] != 3'd0) fault("burst length is not 1");
          if (a[3]) fault("interleaved burst");
          if (a[6:4] != 3'd3) fault("CAS latency is not 3");
          if (a[12:7] != 6'd0) fault("reserved mode bits or burst write mode set");
          if (ba != 2'd0) fault("mode register load with bank address set");
          init_state = READY;
          mode_edge = edge_count;
          last_refresh = $time;
        end

        default: fault("unexpected command");
      endcase

      if (command != 4'b0111 && command != 4'b0000 && init_state == READY &&
          edge_count - mode_edge < T_MRD_CLOCKS)
        fault("tMRD");
    end
  end

  // the refresh rule also holds between refreshes, not only at them
  always @(posedge clk)
    if (init_state == READY && $time - last_refresh > REFRESH_MAX + 100_000)
      if (errors < 10000) begin
        fault("no refresh for 7.9 us");
        last_refresh = $time;
      end

endmodule
