`timescale 1ps/1ps

module phy_mdio_model #(
  parameter logic [15:0] ID1      = 16'h0022,
  parameter logic [15:0] ID2      = 16'h1622,
  parameter real T_HIGH_MIN       = 160000.0,
  parameter real T_LOW_MIN        = 160000.0,
  parameter real T_PERIOD_MIN     = 400000.0,
  parameter real T_SETUP          = 10000.0,
  parameter real T_HOLD           = 10000.0,
  parameter real T_ANSWER         = 300000.0
) (
  input logic mdc,
  inout wire  mdio,
  input logic reset_n,
  input logic station_drive
);

  localparam realtime NEVER = -1.0e18;

  int  phy_address = 1;
  real wait_us = 5000.0;
  real reset_min_us = 10000.0;

  int    errors;
  int    log_fd;
  string name = "mdio";

  task automatic error(input string text);
    $display("tb: error: %s: %s at %0.3f us", name, text, $realtime / 1.0e6);
    errors++;
  endtask

  int count_frames, count_reads, count_writes, count_other;

  logic [15:0] registers [32];

  task automatic reset_registers();
    for (int k = 0; k < 32; k++)
      registers[k] = 16'h0000;
    registers[0] = 16'h1140;
    registers[1] = 16'h796D;
    registers[2] = ID1;
    registers[3] = ID2;
  endtask

  initial
    reset_registers();

  // frame fields in the order they arrive
  typedef enum {IDLE, START, OPERATION, ADDRESS, REGISTER, TURNAROUND, DATA} field_t;

  field_t      field = IDLE;
  int          ones;
  int          bits;
  logic [1:0]  operation;
  logic [4:0]  address;
  logic [4:0]  register;
  logic [1:0]  turnaround;
  logic [15:0] data;
  bit          answering;

  logic answer_enable;
  logic answer_value;

  assign mdio = answer_enable ? answer_value : 1'bz;

  // timing
  realtime rise_time = NEVER, fall_time = NEVER, station_change = NEVER;
  realtime reset_low_at = NEVER, reset_high_at = NEVER;

  task automatic station_event();
    if (rise_time != NEVER && $realtime - rise_time < T_HOLD - 1.0)
      error($sformatf("MDIO changed %0.3f ns after the rising MDC edge, hold is %0.3f ns",
                      ($realtime - rise_time) / 1000.0, T_HOLD / 1000.0));
    station_change = $realtime;
  endtask

  always @(mdio)
    if (station_drive)
      station_event();

  always @(station_drive)
    station_event();

  // a read is answered T_ANSWER after the rising edge, as the PHY may take that long
  task automatic answer(input logic enable, input logic value);
    fork
      begin
        #(T_ANSWER);
        if (reset_n) begin
          answer_enable = enable;
          answer_value = value;
        end
      end
    join_none
  endtask

  always @(negedge mdc) begin
    if (rise_time != NEVER && $realtime - rise_time < T_HIGH_MIN - 1.0)
      error($sformatf("MDC high for %0.3f ns, below %0.3f ns", ($realtime - rise_time) / 1000.0,
                      T_HIGH_MIN / 1000.0));
    fall_time = $realtime;
  end

  always @(posedge mdc) begin
    logic level;

    if (fall_time != NEVER && $realtime - fall_time < T_LOW_MIN - 1.0)
      error($sformatf("MDC low for %0.3f ns, below %0.3f ns", ($realtime - fall_time) / 1000.0,
                      T_LOW_MIN / 1000.0));
    if (rise_time != NEVER && $realtime - rise_time < T_PERIOD_MIN - 1.0)
      error($sformatf("MDC period %0.3f ns, below %0.3f ns", ($realtime - rise_time) / 1000.0,
                      T_PERIOD_MIN / 1000.0));
    if (station_drive && $realtime - station_change < T_SETUP - 1.0)
      error($sformatf("MDIO changed %0.3f ns before the rising MDC edge, setup is %0.3f ns",
                      ($realtime - station_change) / 1000.0, T_SETUP / 1000.0));
    rise_time = $realtime;
    level = mdio;

    case (field)
      IDLE:
        if (level)
          ones++;
        else begin
          if (ones < 32)
            error($sformatf("frame start after a preamble of %0d ones", ones));
          if (!reset_n)
            error("MDIO frame while phy_reset_n is low");
          else if (reset_high_at != NEVER && $realtime - reset_high_at < wait_us * 1.0e6)
            error($sformatf("MDIO frame %0.3f us after phy_reset_n went high, within the %0.0f us wait",
                            ($realtime - reset_high_at) / 1.0e6, wait_us));
          field = START;
        end
      START: begin
        if (!level)
          error("frame start 00, expected 01");
        field = OPERATION;
        bits = 0;
      end
      OPERATION: begin
        operation = {operation[0], level};
        if (++bits == 2) begin
          if (operation != 2'b10 && operation != 2'b01)
            error($sformatf("operation %b, expected 10 or 01", operation));
          field = ADDRESS;
          bits = 0;
        end
      end
      ADDRESS: begin
        address = {address[3:0], level};
        if (++bits == 5) begin
          field = REGISTER;
          bits = 0;
        end
      end
      REGISTER: begin
        register = {register[3:0], level};
        if (++bits == 5) begin
          field = TURNAROUND;
          bits = 0;
          answering = operation == 2'b10 && address == 5'(phy_address) && reset_n;
        end
      end
      TURNAROUND: begin
        turnaround = {turnaround[0], level};
        if (operation == 2'b10 && station_drive)
          error("station drives MDIO in the turnaround of a read");
        // the PHY drives the second turnaround bit low, then the data
        if (answering && bits == 0)
          answer(1, 0);
        if (answering && bits == 1)
          answer(1, registers[register][15]);
        if (++bits == 2) begin
          if (operation == 2'b01 && turnaround != 2'b10)
            error($sformatf("write turnaround %b, expected 10", turnaround));
          field = DATA;
          bits = 0;
        end
      end
      DATA: begin
        data = {data[14:0], level};
        if (operation == 2'b10 && station_drive)
          error("station drives MDIO in the data of a read");
        bits++;
        if (answering)
          answer(bits < 16, bits < 16 ? registers[register][15 - bits] : 1'b0);
        if (bits == 16) begin
          finish_frame();
          field = IDLE;
          ones = 0;
        end
      end
    endcase
  end

  task automatic finish_frame();
    bit write = operation == 2'b01;
    count_frames++;
    if (operation == 2'b10)
      count_reads++;
    if (write)
      count_writes++;
    if (address != 5'(phy_address))
      count_other++;
    else if (write && !(register inside {[1:3]}))
      registers[register] = data;
    if (log_fd != 0) begin
      $fwrite(log_fd, "%s %02x %02x %04x\n", write ? "w" : "r", address, register, data);
      $fflush(log_fd);
    end
  endtask

  // a PHY in reset forgets the frame and its registers
  always @(negedge reset_n) begin
    reset_low_at = $realtime;
    field = IDLE;
    ones = 0;
    answering = 0;
    answer_enable = 0;
    reset_registers();
  end

  // the PHY needs the whole pulse, so a short one is an error and not only a report
  always @(posedge reset_n) begin
    realtime low_for;
    low_for = $realtime - (reset_low_at == NEVER ? 0.0 : reset_low_at);
    if (low_for < reset_min_us * 1.0e6)
      error($sformatf("phy_reset_n low for %0.3f us, below %0.3f us", low_for / 1.0e6,
                      reset_min_us));
    reset_high_at = $realtime;
    $display("tb: report phy_reset_n low_at_us=%0.3f low_for_us=%0.3f held=0",
             (reset_low_at == NEVER ? 0.0 : reset_low_at) / 1.0e6,
             ($realtime - (reset_low_at == NEVER ? 0.0 : reset_low_at)) / 1.0e6);
    reset_low_at = NEVER;
  end

  initial begin
    answer_enable = 0;
    answer_value = 0;
    #1;
    if (!reset_n && reset_low_at == NEVER)
      reset_low_at = 0.0;
  end

  task automatic open_log(input string file);
    log_fd = $fopen(file, "w");
    if (log_fd == 0)
      $fatal(1, "tb: cannot open %s", file);
  endtask

  task automatic finish();
    if (!reset_n)
      $display("tb: report phy_reset_n low_at_us=%0.3f low_for_us=%0.3f held=1",
               (reset_low_at == NEVER ? 0.0 : reset_low_at) / 1.0e6,
               ($realtime - (reset_low_at == NEVER ? 0.0 : reset_low_at)) / 1.0e6);
    $display("tb: report mdio frames=%0d reads=%0d writes=%0d other_address=%0d", count_frames,
             count_reads, count_writes, count_other);
  endtask

endmodule
