`timescale 1ps/1ps

module qspi_flash_model #(
  parameter logic [23:0] JEDEC_ID   = 24'hEF4017,
  parameter real T_CLQV             = 6000.0,
  parameter real T_PERIOD_MIN       = 32000.0,
  parameter real T_DATA_SETUP       = 2000.0,
  parameter real T_DATA_HOLD        = 5000.0,
  parameter real T_SELECT_SETUP     = 5000.0,
  parameter real T_SELECT_HOLD      = 5000.0,
  parameter real T_DESELECT         = 50000.0
) (
  input logic      sck,
  input logic      cs_n,
  inout wire [3:0] io
);

  localparam int BYTES = 1 << 23;
  localparam int PAGE = 256;
  localparam int BLOCK = 1 << 16;
  localparam realtime NEVER = -1.0e18;

  bit [7:0] memory [BYTES];

  initial
    for (int k = 0; k < BYTES; k++)
      memory[k] = 8'hFF;

  real program_us = 20.0;
  real erase_us = 100.0;

  int    errors;
  int    log_fd;
  string name = "flash";

  task automatic error(input string text);
    $display("tb: error: %s: %s at %0.3f us", name, text, $realtime / 1.0e6);
    errors++;
  endtask

  int count_selects, count_read_id, count_read, count_write_enable, count_status;
  int count_program, count_erase, count_ignored, count_unknown;

  // status
  bit busy;
  bit write_enable;
  int operations;

  // one select of the flash
  bit [7:0]  shift_in;
  int        bits_in;
  int        bytes_in;
  bit [7:0]  opcode;
  bit [23:0] address;
  bit [7:0]  received [$];
  bit [7:0]  sent [$];
  int        rises_out;
  bit        output_phase;
  bit [7:0]  shift_out;
  int        bits_out;
  bit [23:0] read_pointer;
  bit        was_busy;

  // timing
  realtime select_time = NEVER, deselect_time = NEVER;
  realtime rise_time = NEVER, data_change = NEVER;

  logic output_enable;
  logic output_value;

  assign io[1] = output_enable ? output_value : 1'bz;

  function automatic bit needs_address(bit [7:0] code);
    return code == 8'h03 || code == 8'h02 || code == 8'hD8;
  endfunction

  function automatic bit [7:0] status();
    return {6'b0, write_enable, busy};
  endfunction

  function automatic bit [7:0] next_output();
    case (opcode)
      8'h9F: return sent.size() < 3 ? JEDEC_ID[23 - 8 * sent.size() -: 8] : 8'h00;
      8'h05: return status();
      8'h03: begin
        bit [7:0] value = memory[read_pointer];
        read_pointer++;
        return value;
      end
      default: return 8'h00;
    endcase
  endfunction

  always @(negedge cs_n) begin
    if ($realtime - deselect_time < T_DESELECT - 1.0)
      error($sformatf("deselected for %0.3f ns, below %0.3f ns", ($realtime - deselect_time) / 1000.0,
                      T_DESELECT / 1000.0));
    select_time = $realtime;
    rise_time = NEVER;
    bits_in = 0;
    bytes_in = 0;
    opcode = 0;
    address = 0;
    received.delete();
    sent.delete();
    rises_out = 0;
    output_phase = 0;
    bits_out = 0;
    was_busy = busy;
  end

  wire data_in = io[0];

  always @(data_in)
    if (!cs_n) begin
      if ($realtime - rise_time < T_DATA_HOLD - 1.0)
        error($sformatf("IO0 changed %0.3f ns after the rising clock edge, hold is %0.3f ns",
                        ($realtime - rise_time) / 1000.0, T_DATA_HOLD / 1000.0));
      data_change = $realtime;
    end

  always @(posedge sck)
    if (!cs_n) begin
      if (rise_time != NEVER && $realtime - rise_time < T_PERIOD_MIN - 1.0)
        error($sformatf("clock period %0.3f ns, below %0.3f ns", ($realtime - rise_time) / 1000.0,
                        T_PERIOD_MIN / 1000.0));
      if (rise_time == NEVER && $realtime - select_time < T_SELECT_SETUP - 1.0)
        error($sformatf("first clock edge %0.3f ns after select, below %0.3f ns",
                        ($realtime - select_time) / 1000.0, T_SELECT_SETUP / 1000.0));
      if ($realtime - data_change < T_DATA_SETUP - 1.0)
        error($sformatf("IO0 changed %0.3f ns before the rising clock edge, setup is %0.3f ns",
                        ($realtime - data_change) / 1000.0, T_DATA_SETUP / 1000.0));
      if (io[2] !== 1'b1 || io[3] !== 1'b1)
        error($sformatf("IO2 and IO3 are %b%b while selected, write protect and hold must be high",
                        io[2], io[3]));
      rise_time = $realtime;

      if (output_phase) begin
        rises_out++;
        if (rises_out % 8 == 0)
          sent.push_back(shift_out);
      end else begin
        shift_in = {shift_in[6:0], data_in};
        bits_in++;
        if (bits_in % 8 == 0) begin
          take_byte(shift_in);
          bytes_in++;
        end
      end
    end

  task automatic take_byte(input bit [7:0] value);
    if (bytes_in == 0) begin
      opcode = value;
      case (value)
        8'h9F: count_read_id++;
        8'h03: count_read++;
        8'h06: count_write_enable++;
        8'h05: count_status++;
        8'h02: count_program++;
        8'hD8: count_erase++;
        default: begin
          count_unknown++;
          error($sformatf("unknown command %02x", value));
        end
      endcase
      if (value == 8'h9F || value == 8'h05)
        output_phase = !was_busy || value == 8'h05;
    end else if (needs_address(opcode) && bytes_in <= 3) begin
      address = {address[15:0], value};
      if (bytes_in == 3 && opcode == 8'h03 && !was_busy) begin
        read_pointer = address;
        output_phase = 1;
      end
    end else
      received.push_back(value);
  endtask

  // mode 0: data out change after the falling edge
  always @(negedge sck)
    if (!cs_n && output_phase) begin
      if (bits_out == 0) begin
        shift_out = next_output();
        bits_out = 8;
      end
      bits_out--;
      fork
        begin
          automatic logic value = shift_out[bits_out];
          #(T_CLQV);
          if (!cs_n) begin
            output_enable = 1;
            output_value = value;
          end
        end
      join_none
    end

  always @(posedge cs_n) begin
    string outcome;
    bit    whole;

    output_enable = 0;
    deselect_time = $realtime;
    if (rise_time != NEVER && $realtime - rise_time < T_SELECT_HOLD - 1.0)
      error($sformatf("deselect %0.3f ns after the last rising clock edge, below %0.3f ns",
                      ($realtime - rise_time) / 1000.0, T_SELECT_HOLD / 1000.0));
    if (rise_time != NEVER) begin
      count_selects++;
      whole = bits_in % 8 == 0;
      outcome = "done";

      if (bytes_in == 0)
        outcome = "cut";
      else if (!(opcode inside {8'h9F, 8'h03, 8'h06, 8'h05, 8'h02, 8'hD8}))
        outcome = "unknown";
      else if (was_busy && opcode != 8'h05)
        outcome = "busy";
      else if (needs_address(opcode) && bytes_in < 4)
        outcome = "cut";
      else if (opcode == 8'h06 && (bytes_in != 1 || !whole))
        outcome = "cut";
      else if (opcode == 8'hD8 && (bytes_in != 4 || !whole))
        outcome = "cut";
      else if (opcode == 8'h02 && (received.size() == 0 || !whole))
        outcome = "cut";
      else if ((opcode == 8'h02 || opcode == 8'hD8) && !write_enable)
        outcome = "nowel";

      if (outcome == "done")
        case (opcode)
          8'h06: write_enable = 1;
          8'h02: program_page();
          8'hD8: erase_block();
          default: ;
        endcase
      else if (outcome != "unknown")
        count_ignored++;

      // The log line is written field by field, because building it as one string takes time
      // quadratic in its length, which stalls a read of a whole image.
      if (log_fd != 0) begin
        $fwrite(log_fd, "%s", bytes_in == 0 ? "--" : $sformatf("%02x", opcode));
        $fwrite(log_fd, "%s", needs_address(opcode) && bytes_in >= 4 ? $sformatf(" %06x", address)
                                                                     : " -");
        if (received.size() + sent.size() == 0)
          $fwrite(log_fd, " -");
        else begin
          $fwrite(log_fd, " ");
          foreach (received[k])
            $fwrite(log_fd, "%02x", received[k]);
          foreach (sent[k])
            $fwrite(log_fd, "%02x", sent[k]);
        end
        $fwrite(log_fd, " %s\n", outcome);
        $fflush(log_fd);
      end
    end
  end

  task automatic program_page();
    bit [7:0] page [PAGE];
    bit       touched [PAGE];
    int       offset = address[7:0];
    foreach (received[k]) begin
      page[(offset + k) % PAGE] = received[k];
      touched[(offset + k) % PAGE] = 1;
    end
    for (int k = 0; k < PAGE; k++)
      if (touched[k])
        memory[{address[23:8], 8'(k)}] &= page[k];
    busy_for(program_us);
  endtask

  task automatic erase_block();
    int base = address & ~(BLOCK - 1);
    for (int k = 0; k < BLOCK; k++)
      memory[base + k] = 8'hFF;
    busy_for(erase_us);
  endtask

  task automatic busy_for(input real us);
    busy = 1;
    operations++;
    fork
      begin
        #(us * 1.0e6);
        busy = 0;
        write_enable = 0;
      end
    join_none
  endtask

  initial begin
    output_enable = 0;
    output_value = 0;
  end

  // testbench side
  task automatic open_log(input string file);
    log_fd = $fopen(file, "w");
    if (log_fd == 0)
      $fatal(1, "tb: cannot open %s", file);
  endtask

  // lines of a page address in six hex digits and 512 hex digits of bytes
  task automatic load(input string file);
    int    fd, number, count;
    string line, bytes_text;
    bit [23:0] page;
    fd = $fopen(file, "r");
    if (fd == 0)
      return;
    number = 0;
    while (!$feof(fd)) begin
      line = "";
      count = $fgets(line, fd);
      if (count == 0)
        break;
      number++;
      if (line.len() > 0 && line.getc(line.len() - 1) == "\n")
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0)
        continue;
      if (line.len() != 6 + 1 + 2 * PAGE || line.getc(6) != " ")
        $fatal(1, "tb: %s:%0d: not a page line", file, number);
      page = 24'(line.substr(0, 5).atohex());
      if ($sformatf("%06x", page) != line.substr(0, 5) || page[7:0] != 0)
        $fatal(1, "tb: %s:%0d: bad page address", file, number);
      for (int k = 0; k < PAGE; k++) begin
        bytes_text = line.substr(7 + 2 * k, 8 + 2 * k);
        memory[page + k] = 8'(bytes_text.atohex());
        if ($sformatf("%02x", memory[page + k]) != bytes_text)
          $fatal(1, "tb: %s:%0d: bad byte %0d", file, number, k);
      end
    end
    $fclose(fd);
  endtask

  task automatic dump(input string file);
    int fd = $fopen(file, "w");
    bit erased;
    if (fd == 0)
      $fatal(1, "tb: cannot open %s", file);
    for (int page = 0; page < BYTES; page += PAGE) begin
      erased = 1;
      for (int k = 0; k < PAGE; k++)
        if (memory[page + k] != 8'hFF)
          erased = 0;
      if (!erased) begin
        $fwrite(fd, "%06x ", page);
        for (int k = 0; k < PAGE; k++)
          $fwrite(fd, "%02x", memory[page + k]);
        $fwrite(fd, "\n");
      end
    end
    $fclose(fd);
  endtask

  task automatic finish();
    $display("tb: report flash selects=%0d read_id=%0d read=%0d write_enable=%0d status=%0d program=%0d erase=%0d ignored=%0d unknown=%0d",
             count_selects, count_read_id, count_read, count_write_enable, count_status,
             count_program, count_erase, count_ignored, count_unknown);
  endtask

endmodule

module programn_monitor (
  input logic programn,
  input real  request_time
);

  realtime low_at = -1.0;

  function automatic string since_request(realtime at);
    if (request_time < 0.0)
      return "none";
    return $sformatf("%0.3f", (at - request_time) / 1.0e6);
  endfunction

  always @(negedge programn)
    low_at = $realtime;

  always @(posedge programn)
    if (low_at >= 0.0) begin
      $display("tb: report programn low_at_us=%0.3f low_for_us=%0.3f held=0 after_write_us=%s",
               low_at / 1.0e6, ($realtime - low_at) / 1.0e6, since_request(low_at));
      low_at = -1.0;
    end

  task automatic finish();
    if (low_at >= 0.0)
      $display("tb: report programn low_at_us=%0.3f low_for_us=%0.3f held=1 after_write_us=%s",
               low_at / 1.0e6, ($realtime - low_at) / 1.0e6, since_request(low_at));
  endtask

endmodule
