`timescale 1ps/1ps

module sdram_model #(
  parameter bit  STOP_ON_ERROR = 1,
  parameter int  CAS_LATENCY   = 3,
  parameter real T_RCD         = 18000.0,
  parameter real T_RP          = 18000.0,
  parameter real T_RAS         = 42000.0,
  parameter real T_RC          = 60000.0,
  parameter real T_RFC         = 60000.0,
  parameter int  T_WR_CLOCKS   = 2,
  parameter int  T_MRD_CLOCKS  = 2,
  parameter real T_AC          = 5400.0,
  parameter real T_OH          = 2500.0,
  parameter real T_SETUP       = 1500.0,
  parameter real T_HOLD        = 800.0,
  parameter real POWER_UP_WAIT = 200.0e6,
  parameter real REFRESH_LIMIT = 15625.0e3,
  parameter int  INIT_REFRESHES = 8
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq,
  input  logic        restart
);

  localparam int WORDS = 1 << 23;
  localparam int COLUMNS = 512;
  localparam int WINDOW = 1250;
  localparam realtime NEVER = -1.0e18;

  bit [31:0] memory [WORDS];

  initial
    for (int k = 0; k < WORDS; k++)
      memory[k] = 32'hD280_0000 | k;

  // errors and report
  int errors;
  string name = "sdram";

  task automatic error(input string text);
    $display("tb: error: %s: %s at %0.3f us", name, text, $realtime / 1.0e6);
    errors++;
    if (STOP_ON_ERROR) begin
      $fflush();
      $fatal(1, "tb: %s error", name);
    end
  endtask

  int count_active, count_read, count_write, count_precharge, count_refresh, count_mode;
  int count_terminate, restarts;
  longint read_words, write_words, cycles;
  longint window_words, window_edges;
  real busiest;
  realtime longest_refresh;

  // clock edges
  longint  edge_count;
  realtime edge_time = NEVER;
  realtime period = 8000.0;

  // initialization
  bit      initialized;
  bit      ever_initialized;
  bit      wait_needed = 1;
  bit      cke_last;
  realtime cke_high_since = NEVER;
  int      init_stage;
  int      init_refreshes;
  bit      restarting;

  // mode register
  int burst_length = 1;
  bit single_write;

  // banks
  bit      bank_open [4];
  int      bank_row [4];
  realtime act_time [4] = '{NEVER, NEVER, NEVER, NEVER};
  realtime pre_time [4] = '{NEVER, NEVER, NEVER, NEVER};
  longint  last_write_edge [4] = '{-100, -100, -100, -100};
  realtime refresh_time = NEVER;
  realtime last_refresh = NEVER;
  longint  mode_edge = -100;

  // bursts
  typedef struct {
    longint   first;
    longint   last;
    bit [1:0] bank;
    int       row;
    int       column;
    int       length;
    bit       auto_precharge;
  } burst_t;

  burst_t reads [$];
  burst_t write_burst;
  bit     write_active;

  // read data drive
  logic [31:0] drive_value;
  logic [3:0]  drive_enable;
  realtime     release_time = NEVER;
  bit          slot_driven;
  bit          was_driven;

  // the clock's way out of the FPGA and the data's way back, which only the read data see
  real return_delay = 0.0;
  logic [3:0]  dqm_previous;

  for (genvar k = 0; k < 4; k++) begin : gen_byte
    assign dq[8*k +: 8] = drive_enable[k] ? drive_value[8*k +: 8] : 8'hzz;
  end

  // input change times for setup and hold
  realtime control_change = NEVER, command_change = NEVER, mask_change = NEVER;
  realtime data_change = NEVER;
  bit      edge_had_command;
  bit      edge_took_data;

  function automatic int column_of(burst_t burst, longint index);
    if (burst.length == COLUMNS)
      return (burst.column + int'(index)) % COLUMNS;
    return (burst.column & ~(burst.length - 1)) | ((burst.column + int'(index)) & (burst.length - 1));
  endfunction

  function automatic int address_of(burst_t burst, longint index);
    return (int'(burst.bank) << 21) | (burst.row << 9) | column_of(burst, index);
  endfunction

  function automatic string bank_text(int bank);
    return $sformatf("bank %0d", bank);
  endfunction

  task automatic check_since(input realtime since, input realtime limit, input string what);
    realtime gap = $realtime - since;
    if (gap < limit - 1.0)
      error($sformatf("%s %0.3f ns, below %0.3f ns", what, gap / 1000.0, limit / 1000.0));
  endtask

  // a read burst stops at edge last; an auto precharge burst must run to its end
  task automatic truncate_reads(input longint last, input int bank, input string command);
    foreach (reads[k])
      if ((bank < 0 || reads[k].bank == bank) && reads[k].last > last) begin
        if (reads[k].auto_precharge && reads[k].first <= reads[k].last)
          error($sformatf("%s interrupts a READ with auto precharge", command));
        reads[k].last = last;
      end
  endtask

  task automatic truncate_write(input longint last, input int bank, input string command);
    if (write_active && (bank < 0 || write_burst.bank == bank) && write_burst.last > last) begin
      if (write_burst.auto_precharge)
        error($sformatf("%s interrupts a WRITE with auto precharge", command));
      write_burst.last = last;
    end
  endtask

  task automatic common_checks(input string command);
    if (edge_count - mode_edge < T_MRD_CLOCKS)
      error($sformatf("%s %0d clocks after LOAD MODE REGISTER, tMRD is %0d", command,
                      edge_count - mode_edge, T_MRD_CLOCKS));
    check_since(refresh_time, T_RFC, {command, " after AUTO REFRESH: tRFC"});
  endtask

  task automatic all_banks_idle(input string command);
    for (int b = 0; b < 4; b++) begin
      if (bank_open[b])
        error($sformatf("%s with %s open", command, bank_text(b)));
      check_since(pre_time[b], T_RP, $sformatf("%s after precharge of %s: tRP", command, bank_text(b)));
    end
  endtask

  task automatic precharge_bank(input int b, input string command);
    if (bank_open[b]) begin
      check_since(act_time[b], T_RAS, $sformatf("%s of %s: tRAS", command, bank_text(b)));
      if (edge_count - last_write_edge[b] < T_WR_CLOCKS)
        error($sformatf("%s of %s %0d clocks after write data, tWR is %0d", command, bank_text(b),
                        edge_count - last_write_edge[b], T_WR_CLOCKS));
      bank_open[b] = 0;
      pre_time[b] = $realtime;
    end
  endtask

  task automatic load_mode();
    int length_code = a[2:0];
    if (ba != 0)
      error($sformatf("LOAD MODE REGISTER with bank address %0d", ba));
    if (a[12:10] != 0)
      error($sformatf("LOAD MODE REGISTER with reserved bits %b", a[12:10]));
    if (a[8:7] != 0)
      error("LOAD MODE REGISTER selects a test mode");
    if (a[6:4] != CAS_LATENCY)
      error($sformatf("LOAD MODE REGISTER with CAS latency %0d, the model has %0d", a[6:4],
                      CAS_LATENCY));
    if (a[3])
      error("LOAD MODE REGISTER with interleaved bursts, which the model does not have");
    case (length_code)
      0: burst_length = 1;
      1: burst_length = 2;
      2: burst_length = 4;
      3: burst_length = 8;
      7: burst_length = COLUMNS;
      default: error($sformatf("LOAD MODE REGISTER with reserved burst length code %0d", length_code));
    endcase
    single_write = a[9];
  endtask

  task automatic start_burst(input bit is_read);
    burst_t burst;
    int     b = ba;
    string  command = is_read ? "READ" : "WRITE";

    if (!bank_open[b]) begin
      error($sformatf("%s to %s with no open row", command, bank_text(b)));
      return;
    end
    check_since(act_time[b], T_RCD, $sformatf("%s to %s: tRCD", command, bank_text(b)));

    burst.bank = 2'(b);
    burst.row = bank_row[b];
    burst.column = a[8:0];
    burst.length = (!is_read && single_write) ? 1 : burst_length;
    burst.auto_precharge = a[10];
    if (burst.auto_precharge && burst.length == COLUMNS)
      error($sformatf("%s with auto precharge in full-page mode", command));

    if (is_read) begin
      truncate_reads(edge_count + CAS_LATENCY - 1, -1, command);
      truncate_write(edge_count - 1, -1, command);
      burst.first = edge_count + CAS_LATENCY;
      burst.last = burst.first + burst.length - 1;
      reads.push_back(burst);
      count_read++;
    end else begin
      truncate_reads(edge_count, -1, command);
      truncate_write(edge_count - 1, -1, command);
      burst.first = edge_count;
      burst.last = burst.first + burst.length - 1;
      write_burst = burst;
      write_active = 1;
      count_write++;
    end

    // auto precharge starts where a PRECHARGE could have been given, but not before tRAS
    if (burst.auto_precharge) begin
      realtime start;
      if (is_read)
        start = $realtime + burst.length * period;
      else
        start = $realtime + (burst.length - 1 + T_WR_CLOCKS) * period;
      if (start < act_time[b] + T_RAS)
        start = act_time[b] + T_RAS;
      bank_open[b] = 0;
      pre_time[b] = start;
    end
  endtask

  task automatic command(input logic [3:0] code);
    string text;
    case (code[2:0])
      3'b011: text = "ACTIVE";
      3'b101: text = "READ";
      3'b100: text = "WRITE";
      3'b110: text = "BURST TERMINATE";
      3'b010: text = a[10] ? "PRECHARGE ALL" : "PRECHARGE";
      3'b001: text = "AUTO REFRESH";
      3'b000: text = "LOAD MODE REGISTER";
      default: text = "NOP";
    endcase
    if (text == "NOP")
      return;

    if (a[12])
      error($sformatf("%s with A12 high", text));
    if (wait_needed && (cke_high_since == NEVER || $realtime - cke_high_since < POWER_UP_WAIT - 1.0)) begin
      error($sformatf("%s %0.3f us after CKE went high, before the %0.0f us power-up wait", text,
                      cke_high_since == NEVER ? 0.0 : ($realtime - cke_high_since) / 1.0e6,
                      POWER_UP_WAIT / 1.0e6));
      wait_needed = 0;
    end
    common_checks(text);

    // initialization order
    if (!initialized) begin
      case (code[2:0])
        3'b010: begin
          if (!a[10])
            error("initialization must start with PRECHARGE ALL, got PRECHARGE");
          else if (init_stage == 0) begin
            init_stage = 1;
            init_refreshes = 0;
          end
        end
        3'b001:
          if (init_stage == 0)
            error("AUTO REFRESH before PRECHARGE ALL, out of the initialization order");
        3'b000:
          if (init_stage == 0 || init_refreshes < INIT_REFRESHES)
            error($sformatf("LOAD MODE REGISTER after %0d of %0d AUTO REFRESH, out of the initialization order",
                            init_refreshes, INIT_REFRESHES));
        default:
          error($sformatf("%s before LOAD MODE REGISTER, out of the initialization order", text));
      endcase
    end

    case (code[2:0])
      3'b011: begin
        int b = ba;
        count_active++;
        if (bank_open[b])
          error($sformatf("ACTIVE to %s, which has row %0d open", bank_text(b), bank_row[b]));
        check_since(pre_time[b], T_RP, $sformatf("ACTIVE to %s: tRP", bank_text(b)));
        check_since(act_time[b], T_RC, $sformatf("ACTIVE to %s: tRC", bank_text(b)));
        bank_open[b] = 1;
        bank_row[b] = a[11:0];
        act_time[b] = $realtime;
      end
      3'b101: start_burst(1);
      3'b100: start_burst(0);
      3'b110: begin
        count_terminate++;
        truncate_reads(edge_count + CAS_LATENCY - 1, -1, text);
        truncate_write(edge_count - 1, -1, text);
      end
      3'b010: begin
        count_precharge++;
        for (int b = 0; b < 4; b++)
          if (a[10] || ba == b) begin
            truncate_reads(edge_count + CAS_LATENCY - 1, b, text);
            truncate_write(edge_count - 1, b, text);
            precharge_bank(b, text);
          end
      end
      3'b001: begin
        count_refresh++;
        all_banks_idle(text);
        if (initialized && last_refresh != NEVER) begin
          realtime gap = $realtime - last_refresh;
          if (gap > longest_refresh)
            longest_refresh = gap;
          if (gap > REFRESH_LIMIT + 1.0)
            error($sformatf("AUTO REFRESH %0.3f us after the one before, above %0.3f us",
                            gap / 1.0e6, REFRESH_LIMIT / 1.0e6));
        end
        if (!initialized)
          init_refreshes++;
        refresh_time = $realtime;
        last_refresh = $realtime;
      end
      3'b000: begin
        count_mode++;
        all_banks_idle(text);
        load_mode();
        mode_edge = edge_count;
        if (!initialized && init_stage == 1 && init_refreshes >= INIT_REFRESHES) begin
          initialized = 1;
          wait_needed = 0;
          if (ever_initialized)
            restarts++;
          ever_initialized = 1;
          tb_pkg::sdram_initialized = 1;
          restarting = 0;
          init_stage = 2;
          // refresh intervals count from the last refresh of the initialization
        end
      end
      default: ;
    endcase
  endtask

  // the controller's own reset: it initializes the part again, which needs no power-up wait
  always @(posedge restart)
    if (ever_initialized) begin
      initialized = 0;
      tb_pkg::sdram_initialized = 0;
      restarting = 1;
      init_stage = 0;
      init_refreshes = 0;
      last_refresh = NEVER;
    end

  // setup and hold
  always @(cke or cs_n) begin
    if ($realtime - edge_time < T_HOLD - 1.0)
      error($sformatf("CKE or CS changed %0.3f ns after the clock edge, hold is %0.3f ns",
                      ($realtime - edge_time) / 1000.0, T_HOLD / 1000.0));
    control_change = $realtime;
  end

  always @(ras_n or cas_n or we_n or ba or a) begin
    if (edge_had_command && $realtime - edge_time < T_HOLD - 1.0)
      error($sformatf("command or address changed %0.3f ns after the clock edge, hold is %0.3f ns",
                      ($realtime - edge_time) / 1000.0, T_HOLD / 1000.0));
    command_change = $realtime;
  end

  always @(dqm) begin
    if (cke_high_since != NEVER && $realtime - edge_time < T_HOLD - 1.0)
      error($sformatf("DQM changed %0.3f ns after the clock edge, hold is %0.3f ns",
                      ($realtime - edge_time) / 1000.0, T_HOLD / 1000.0));
    mask_change = $realtime;
  end

  always @(dq)
    if (drive_enable == 0 && $realtime != release_time) begin
      if (edge_took_data && $realtime - edge_time < T_HOLD - 1.0)
        error($sformatf("write data changed %0.3f ns after the clock edge, hold is %0.3f ns",
                        ($realtime - edge_time) / 1000.0, T_HOLD / 1000.0));
      data_change = $realtime;
    end

  task automatic check_setup(input realtime since, input string what);
    if ($realtime - since < T_SETUP - 1.0)
      error($sformatf("%s changed %0.3f ns before the clock edge, setup is %0.3f ns", what,
                      ($realtime - since) / 1000.0, T_SETUP / 1000.0));
  endtask

  // clock edge
  always @(posedge clk) begin
    logic [31:0] word;
    logic [3:0]  mask;
    bit          next_valid;
    logic [31:0] next_word;
    bit          took;

    if (edge_time != NEVER)
      period = $realtime - edge_time;
    edge_time = $realtime;
    edge_count++;

    // the first edge may come at time zero, with the start values settling in the same step
    if ($realtime > 0)
      check_setup(control_change, "CKE or CS");
    if (cke_high_since != NEVER)
      check_setup(mask_change, "DQM");

    // CKE low is power-down, which only the power-up and a controller reset may use
    if (cke && cke_high_since == NEVER)
      cke_high_since = $realtime;
    if (!cke && !initialized)
      cke_high_since = NEVER;
    if (!cke && initialized)
      error("CKE low after initialization, power-down and self refresh are not used");

    edge_had_command = !cs_n;
    if (!cs_n)
      check_setup(command_change, "command or address");
    if (cke && cke_last && !cs_n)
      command({cs_n, ras_n, cas_n, we_n});
    cke_last = cke;

    // write data
    took = 0;
    if (write_active && edge_count >= write_burst.first && edge_count <= write_burst.last) begin
      int address;
      address = address_of(write_burst, edge_count - write_burst.first);
      check_setup(data_change, "write data");
      if (slot_driven)
        error("WRITE data while unmasked read data are on DQ");
      word = memory[address];
      for (int k = 0; k < 4; k++)
        if (!dqm[k]) begin
          word[8*k +: 8] = dq[8*k +: 8];
          took = 1;
        end
      memory[address] = word;
      last_write_edge[write_burst.bank] = edge_count;
      if (took)
        write_words++;
    end
    if (write_active && edge_count >= write_burst.last)
      write_active = 0;
    edge_took_data = took;

    // read data for the next edge, masked by DQM two clocks before it
    while (reads.size() > 0 && reads[0].last <= edge_count)
      void'(reads.pop_front());
    mask = dqm_previous;
    dqm_previous = dqm;
    next_valid = 0;
    foreach (reads[k])
      if (reads[k].first <= edge_count + 1 && edge_count + 1 <= reads[k].last && mask != 4'hF) begin
        next_valid = 1;
        next_word = memory[address_of(reads[k], edge_count + 1 - reads[k].first)];
      end
    was_driven = slot_driven;
    slot_driven = next_valid;

    if (next_valid) begin
      read_words++;
      fork
        begin
          // the next edge comes before the word is driven when the return delay is long
          automatic logic [31:0] value = next_word;
          automatic logic [3:0]  enable = ~mask;
          #(return_delay + T_OH);
          drive_value = ~value;
          drive_enable = enable;
          #(T_AC - T_OH);
          drive_value = value;
        end
      join_none
    end else if (was_driven) begin
      fork
        begin
          #(return_delay + T_OH);
          drive_value = ~drive_value;
          #(T_AC - T_OH);
          release_time = $realtime;
          drive_enable = 4'h0;
        end
      join_none
    end

    // utilisation after the first initialization
    if (ever_initialized) begin
      cycles++;
      window_edges++;
      window_words += (next_valid ? 1 : 0) + (took ? 1 : 0);
      if (window_edges == WINDOW) begin
        if (real'(window_words) / WINDOW > busiest)
          busiest = real'(window_words) / WINDOW;
        window_edges = 0;
        window_words = 0;
      end
    end
  end

  initial begin
    drive_enable = 4'h0;
    drive_value = '0;
    dqm_previous = 4'hF;
  end

  // end of run
  task automatic finish();
    if (initialized && last_refresh != NEVER && $realtime - last_refresh > REFRESH_LIMIT + 1.0)
      error($sformatf("no AUTO REFRESH in the last %0.3f us of the run, above %0.3f us",
                      ($realtime - last_refresh) / 1.0e6, REFRESH_LIMIT / 1.0e6));
    $display("tb: report sdram init=%0d restarts=%0d cycles=%0d active=%0d read=%0d write=%0d precharge=%0d refresh=%0d mode=%0d terminate=%0d read_words=%0d write_words=%0d utilisation=%0.3f busiest_10us=%0.3f longest_refresh_us=%0.3f",
             ever_initialized, restarts, cycles, count_active, count_read, count_write,
             count_precharge, count_refresh, count_mode, count_terminate, read_words, write_words,
             cycles == 0 ? 0.0 : real'(read_words + write_words) / cycles, busiest,
             longest_refresh / 1.0e6);
  endtask

endmodule
