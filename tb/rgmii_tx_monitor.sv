`timescale 1ps/1ps

module rgmii_tx_monitor (
  input logic       txc,
  input logic [3:0] txd,
  input logic       tx_ctl
);
  import tb_pkg::*;

  logic [7:0] bytes [4096];
  int         count;
  logic [3:0] low;
  logic       valid;
  int         fd;
  int         frames;

  initial begin
    wait (setup_loaded);
    fd = open_file("got_tx.txt", "w");
  end

  function automatic void finish_frame();
    int start;
    int camera;
    int y;
    string text;

    start = 0;
    while (start < count && start < 7 && bytes[start] == 8'h55)
      start++;
    if (start != 7 || start >= count || bytes[start] != 8'hD5)
      fail($sformatf("frame %0d at %0.3f us has no preamble and SFD", frames,
                     $realtime / 1.0e6));
    else
      start++;

    text = "";
    for (int k = start; k < count; k++)
      text = {text, $sformatf("%02x", bytes[k])};
    $fwrite(fd, "%s\n", text);
    $fflush(fd);
    frames++;

    // result frames carry UDP source port 0x5245, camera at payload byte 4
    if (count - start >= 42 + 80 && bytes[start + 12] == 8'h08 && bytes[start + 13] == 8'h00
        && bytes[start + 34] == 8'h52 && bytes[start + 35] == 8'h45) begin
`ifndef RMC_NETLIST
      // a netlist keeps no matcher probe to time the result from
      camera = int'(bytes[start + 46]);
      if (camera < 4 && !bytes[start + 47][2]) begin
        if (result_line[camera].size() == 0)
          fail($sformatf("result frame of camera %0d with no result from its matcher", camera));
        else begin
          y = result_line[camera].pop_front();
          $display("tb: latency camera %0d line %04x to result frame end %0.3f us", camera, y,
                   ($realtime - line_time[camera][y]) / 1.0e6);
        end
      end
`endif
    end else begin
      tx_replies++;

      // capture chunks, source port 0x5244 and type 0x83, for the readout rate
      if (count - start >= 42 + 12 && bytes[start + 34] == 8'h52 && bytes[start + 35] == 8'h44
          && bytes[start + 45] == 8'h83) begin
        tx_chunks++;
        $display("tb: chunk end_us=%0.3f camera=%0d number=%0d status=%0d data_bytes=%0d",
                 $realtime / 1.0e6, bytes[start + 46], {bytes[start + 50], bytes[start + 51]},
                 bytes[start + 52], {bytes[start + 38], bytes[start + 39]} - 16'd20);
      end
    end
  endfunction

  // nothing is taken before the first sys_clk reset has ended, when the
  // transmitter's registers may still hold their start values
  always @(posedge txc) begin
    if (tx_ctl && tb_top.u_sys_reset.released) begin
      low <= txd;
      valid <= 1;
    end else begin
      valid <= 0;
      if (count > 0)
        finish_frame();
      count = 0;
    end
  end

  always @(negedge txc)
    if (valid) begin
      if (count < 4096)
        bytes[count] = {txd, low};
      count++;
    end

endmodule
