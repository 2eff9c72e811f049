`timescale 1ns / 1ps

// SPI NOR flash in mode 0 with the commands that flash_ctrl uses. Page program
// and block erase leave the part busy for PROGRAM_NS and ERASE_NS.
module flash_model #(
  parameter int          SIZE       = 8 * 1024 * 1024,
  parameter logic [23:0] JEDEC_ID   = 24'hEF4017,
  parameter real         PROGRAM_NS = 5_000.0,
  parameter real         ERASE_NS   = 20_000.0,
  parameter real         OUTPUT_NS  = 6.0
) (
  input  logic sclk,
  input  logic cs_n,
  input  logic mosi,
  output wire  miso,
  input  logic wp_n,
  input  logic hold_n
);

  logic [7:0] memory [SIZE];
  logic       miso_drive = 1'bz;

  assign miso = miso_drive;

  // knobs and counters for the bench
  logic [23:0] identity = JEDEC_ID;
  logic ignore_enable = 1'b0;
  logic stuck_busy    = 1'b0;
  int   selects       = 0;
  int   timing_faults = 0;
  int   commands [256];

  logic        busy = 1'b0;
  logic        write_enable = 1'b0;
  logic [7:0]  opcode;
  logic [23:0] address;
  logic [7:0]  in_byte;
  logic [7:0]  out_byte;
  int          bit_count;
  int          byte_count;
  logic [7:0]  page [256];
  logic [7:0]  page_start;
  int          page_bytes;

  initial begin
    for (int i = 0; i < SIZE; i++)
      memory[i] = 8'hFF;
    for (int i = 0; i < 256; i++)
      commands[i] = 0;
  end

  function automatic logic [7:0] status();
    return {6'd0, write_enable, busy || stuck_busy};
  endfunction

  // timing at the pins: 31.25 MHz at most, 5 ns setup and hold of mosi,
  // 50 ns deselect, clock low at select and deselect
  realtime last_rise = 0;
  realtime last_mosi = 0;
  realtime last_deselect = -1000;

  always @(mosi)
    last_mosi = $realtime;

  always @(posedge sclk) begin
    if (!cs_n) begin
      if (last_rise > 0 && $realtime - last_rise < 31.9) begin
        timing_faults++;
        $display("%t flash: clock period %0.1f ns", $realtime, $realtime - last_rise);
      end
      if ($realtime - last_mosi < 5.0) begin
        timing_faults++;
        $display("%t flash: mosi setup %0.1f ns", $realtime, $realtime - last_mosi);
      end
      last_rise = $realtime;
      #5.0;
      if ($realtime - last_mosi < 5.0) begin
        timing_faults++;
        $display("%t flash: mosi hold", $realtime);
      end
    end
  end

  always @(negedge cs_n) begin
    selects++;
    if (sclk) begin
      timing_faults++;
      $display("%t flash: clock high at select", $realtime);
    end
    if ($realtime - last_deselect < 50.0) begin
      timing_faults++;
      $display("%t flash: deselect %0.1f ns", $realtime, $realtime - last_deselect);
    end
    if (!wp_n || !hold_n) begin
      timing_faults++;
      $display("%t flash: wp or hold low", $realtime);
    end
    bit_count  = 0;
    byte_count = 0;
    last_rise  = 0;
  end

  // command bytes in
  always @(posedge sclk) begin
    if (!cs_n) begin
      in_byte = {in_byte[6:0], mosi};
      bit_count++;
      if (bit_count == 8) begin
        bit_count = 0;
        take_byte(in_byte);
        byte_count++;
      end
    end
  end

  task automatic take_byte(input logic [7:0] value);
    if (byte_count == 0) begin
      opcode = value;
      commands[value]++;
      if (opcode == 8'h06 && !busy && !ignore_enable)
        write_enable = 1'b1;
    end else if (byte_count <= 3) begin
      address = {address[15:0], value};
      if (byte_count == 3 && opcode == 8'h02) begin
        page_start = address[7:0];
        page_bytes = 0;
      end
    end else if (opcode == 8'h02) begin
      page[8'(page_start + page_bytes)] = value;
      page_bytes++;
    end
  endtask

  // data out, changed after the falling edge
  always @(negedge sclk) begin
    if (!cs_n) begin
      if (bit_count == 0) begin
        case (opcode)
          8'h05: out_byte = status();
          8'h9F: out_byte = byte_count == 1 ? identity[23:16] :
                            byte_count == 2 ? identity[15:8] : identity[7:0];
          8'h03: out_byte = byte_count >= 4 ?
                            memory[(address + 24'(byte_count - 4)) % SIZE] : 8'hFF;
          default: out_byte = 8'hFF;
        endcase
      end
      if (byte_count >= 1 && (opcode == 8'h05 || opcode == 8'h9F ||
                              opcode == 8'h03 && byte_count >= 4))
        miso_drive <= #(OUTPUT_NS) out_byte[7 - bit_count];
    end
  end

  always @(posedge cs_n) begin
    last_deselect = $realtime;
    if (sclk) begin
      timing_faults++;
      $display("%t flash: clock high at deselect", $realtime);
    end
    miso_drive <= #(OUTPUT_NS) 1'bz;
    if (bit_count == 0 && !busy && write_enable) begin
      if (opcode == 8'h02 && byte_count >= 5) begin
        for (int i = 0; i < 256 && i < page_bytes; i++)
          memory[{address[23:8], 8'(page_start + i)}] &= page[8'(page_start + i)];
        start_busy(PROGRAM_NS);
      end else if (opcode == 8'hD8 && byte_count == 4) begin
        for (int i = 0; i < 65536; i++)
          memory[{address[23:16], 16'(i)}] = 8'hFF;
        start_busy(ERASE_NS);
      end
    end
  end

  task automatic start_busy(input real length);
    busy = 1'b1;
    fork
      begin
        #(length);
        busy = 1'b0;
        write_enable = 1'b0;
      end
    join_none
  endtask

endmodule
