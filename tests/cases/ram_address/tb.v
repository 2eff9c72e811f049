// Drives the RTL and two netlists of shallow_rams with the same random
// writes and reads and counts the cycles where an output differs.
module tb;
  reg        clk = 0;
  reg        we_a, we_b;
  reg  [1:0] wa_a, ra_a;
  reg  [2:0] ad_b;
  reg  [5:0] di_a;
  reg  [3:0] di_b;
  wire [5:0] do_a_rtl, do_a_net, do_a_tie;
  wire [3:0] do_b_rtl, do_b_net, do_b_tie;
  integer    cycle, errors = 0, seed = 5;

  shallow_rams     rtl (clk, we_a, wa_a, ra_a, di_a, do_a_rtl, we_b, ad_b, di_b, do_b_rtl);
  shallow_rams_net net (clk, we_a, wa_a, ra_a, di_a, do_a_net, we_b, ad_b, di_b, do_b_net);
  shallow_rams_tie tie (clk, we_a, wa_a, ra_a, di_a, do_a_tie, we_b, ad_b, di_b, do_b_tie);

  initial begin
    for (cycle = 0; cycle < 4000; cycle = cycle + 1) begin
      we_a = ($random(seed) & 3) == 0 && cycle > 40;
      we_b = ($random(seed) & 1) && cycle > 40;
      wa_a = $random(seed);
      ra_a = $random(seed);
      ad_b = $random(seed);
      di_a = $random(seed);
      di_b = $random(seed);
      #1;
      if (do_a_net !== do_a_rtl || do_b_net !== do_b_rtl) begin
        errors = errors + 1;
        if (errors < 5) $display("netlist differs at cycle %0d", cycle);
      end
      if (do_a_tie !== do_a_rtl || do_b_tie !== do_b_rtl) begin
        errors = errors + 1;
        if (errors < 5) $display("tied netlist differs at cycle %0d: %h %h against %h %h",
                                 cycle, do_a_tie, do_b_tie, do_a_rtl, do_b_rtl);
      end
      #4 clk = 1;
      #5 clk = 0;
    end
    $display("errors %0d", errors);
    $finish;
  end
endmodule
