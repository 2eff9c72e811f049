`timescale 1ps/1ps

package tb_pkg;

  string case_dir;

  // setup.txt
  int  cameras;
  int  lines;
  real encoder_hz [2];
  real ppm [4];
  real skew_ps [4][8];
  int  unplug_line [4];
  real unplug_us [4];
  int  slip_line [4];
  int  slip_ui [4];
  int  start_delay [4][int];
  bit  unconnected [4];
  real drain_us = 200.0;
  real flash_program_us = 20.0;
  real flash_erase_us = 100.0;
  int  mdio_phy = 1;
  real phy_wait_us = 5000.0;
  real sdram_return_ns = 3.2;
  bit  setup_loaded;

  // phases and progress
  bit rx_start;
  bit setup_sent;
  bit rx_done;
  bit encoder_start;
  bit camera_done [4];
  real last_line_trigger [4];
  int tx_replies;
  int tx_chunks;
  bit sdram_initialized;
  int errors;
  bit verbose;

  // resolving line and its arrival, per camera, for the latency print
  real line_time [4][65536];
  real plugged_time [4] = '{-1.0, -1.0, -1.0, -1.0};
  int  result_line [4][$];

  // sys_clk resets for the sys_release directive, and the last reconfiguration request
  int  sys_resets;
  real sys_reset_start;
  real sys_reset_end;
  real reconfigure_time = -1.0;
  logic flash_clock;

  function automatic string path(string name);
    return {case_dir, "/", name};
  endfunction

  function automatic void fail(string text);
    $display("tb: error: %s", text);
    errors++;
  endfunction

  function automatic int open_file(string name, string mode);
    int fd = $fopen(path(name), mode);
    if (fd == 0)
      $fatal(1, "tb: cannot open %s", path(name));
    return fd;
  endfunction

  // every line of setup.txt must parse, because a skipped key would change the run silently
  task automatic load_setup();
    int fd, count, index, lane, amount;
    string line, key, kind;
    real value, duration;
    int line_number = 0;

    if (!$value$plusargs("case=%s", case_dir))
      $fatal(1, "tb: +case=DIR is required");
    verbose = $test$plusargs("verbose");
    for (int c = 0; c < 4; c++) begin
      ppm[c] = 0.0;
      unplug_line[c] = -1;
      unplug_us[c] = 0.0;
      slip_line[c] = -1;
      slip_ui[c] = 0;
      unconnected[c] = 0;
      for (int k = 0; k < 8; k++)
        skew_ps[c][k] = 0.0;
    end
    encoder_hz[0] = 0.0;
    encoder_hz[1] = 0.0;
    cameras = -1;
    lines = -1;

    fd = open_file("setup.txt", "r");
    while (!$feof(fd)) begin
      line = "";
      count = $fgets(line, fd);
      line_number++;
      if (count == 0 || line.len() == 0 || line == "\n")
        continue;
      key = "";
      count = $sscanf(line, "%s", key);

      if (key == "cameras") begin
        count = $sscanf(line, "%s %d", key, cameras);
        if (count != 2 || cameras < 1 || cameras > 4)
          $fatal(1, "tb: setup.txt:%0d: bad cameras line", line_number);
      end else if (key == "lines") begin
        count = $sscanf(line, "%s %d", key, lines);
        if (count != 2 || lines < 0)
          $fatal(1, "tb: setup.txt:%0d: bad lines line", line_number);
      end else if (key == "encoder_hz") begin
        count = $sscanf(line, "%s %d %f", key, index, value);
        if (count != 3 || index < 0 || index > 1 || value < 0.0)
          $fatal(1, "tb: setup.txt:%0d: bad encoder_hz line", line_number);
        encoder_hz[index] = value;
      end else if (key == "ppm") begin
        count = $sscanf(line, "%s %d %f", key, index, value);
        if (count != 3 || index < 0 || index > 3 || value > 1000.0 || value < -1000.0)
          $fatal(1, "tb: setup.txt:%0d: bad ppm line", line_number);
        ppm[index] = value;
      end else if (key == "skew_ps") begin
        count = $sscanf(line, "%s %d %d %f", key, index, lane, value);
        if (count != 4 || index < 0 || index > 3 || lane < 0 || lane > 7 || value < 0.0
            || value > 20000.0)
          $fatal(1, "tb: setup.txt:%0d: bad skew_ps line", line_number);
        skew_ps[index][lane] = value;
      end else if (key == "drain_us") begin
        count = $sscanf(line, "%s %f", key, value);
        if (count != 2 || value < 0.0)
          $fatal(1, "tb: setup.txt:%0d: bad drain_us line", line_number);
        drain_us = value;
      end else if (key == "flash_program_us" || key == "flash_erase_us" || key == "phy_wait_us") begin
        count = $sscanf(line, "%s %f", key, value);
        if (count != 2 || value <= 0.0)
          $fatal(1, "tb: setup.txt:%0d: bad %s line", line_number, key);
        if (key == "flash_program_us")
          flash_program_us = value;
        else if (key == "flash_erase_us")
          flash_erase_us = value;
        else
          phy_wait_us = value;
      end else if (key == "sdram_return_ns") begin
        count = $sscanf(line, "%s %f", key, value);
        if (count != 2 || value < 0.0 || value > 7.0)
          $fatal(1, "tb: setup.txt:%0d: bad sdram_return_ns line", line_number);
        sdram_return_ns = value;
      end else if (key == "mdio_phy") begin
        count = $sscanf(line, "%s %d", key, index);
        if (count != 2 || index < 0 || index > 31)
          $fatal(1, "tb: setup.txt:%0d: bad mdio_phy line", line_number);
        mdio_phy = index;
      end else if (key == "unconnected") begin
        count = $sscanf(line, "%s %d", key, index);
        if (count != 2 || index < 0 || index > 3)
          $fatal(1, "tb: setup.txt:%0d: bad unconnected line", line_number);
        unconnected[index] = 1;
      end else if (key == "runs_may_drop") begin
        count = $sscanf(line, "%s %d", key, index);
        if (count != 2)
          $fatal(1, "tb: setup.txt:%0d: bad runs_may_drop line", line_number);
      end else if (key == "start_delay") begin
        count = $sscanf(line, "%s %d %d %d", key, index, lane, amount);
        if (count != 4 || index < 0 || index > 3 || lane < 0 || amount < 0 || amount > 4000)
          $fatal(1, "tb: setup.txt:%0d: bad start_delay line", line_number);
        start_delay[index][lane] = amount;
      end else if (key == "fault") begin
        count = $sscanf(line, "%s %s", key, kind);
        if (kind == "unplug") begin
          count = $sscanf(line, "%s %s %d %d %f", key, kind, index, lane, duration);
          if (count != 5 || index < 0 || index > 3 || lane < 0 || duration <= 0.0)
            $fatal(1, "tb: setup.txt:%0d: bad unplug fault", line_number);
          if (unplug_line[index] >= 0)
            $fatal(1, "tb: setup.txt:%0d: one unplug per camera", line_number);
          unplug_line[index] = lane;
          unplug_us[index] = duration;
        end else if (kind == "slip") begin
          count = $sscanf(line, "%s %s %d %d %d", key, kind, index, lane, amount);
          if (count != 5 || index < 0 || index > 3 || lane < 0 || amount < 1 || amount > 3)
            $fatal(1, "tb: setup.txt:%0d: bad slip fault", line_number);
          slip_line[index] = lane;
          slip_ui[index] = amount;
        end else if (kind == "reset") begin
          // carried out by the register writes in rx_frames.hex
          count = $sscanf(line, "%s %s %s %f", key, kind, key, value);
          if (count != 4)
            $fatal(1, "tb: setup.txt:%0d: bad reset fault", line_number);
        end else
          $fatal(1, "tb: setup.txt:%0d: unknown fault %s", line_number, kind);
      end else
        $fatal(1, "tb: setup.txt:%0d: unknown key %s", line_number, key);
    end
    $fclose(fd);

    if (cameras < 0 || lines < 0)
      $fatal(1, "tb: setup.txt needs cameras and lines");
    setup_loaded = 1;
  endtask

endpackage
