`timescale 1ns / 1ps

// Behavioral model of the ECP5 fixed delay. USER_DEFINED mode takes taps of
// 25 ps, the same assumed step as DELAYF. Pulses shorter than the delay are
// not modeled, because every use here delays a 125 MHz clock by less than
// half its period. SCLK_CENTERED matches the clock network's insertion delay,
// which the models leave out, so it adds none here.
module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  output Z
);

  localparam real DELAY_NS = DEL_MODE == "SCLK_CENTERED" ? 0.0 : DEL_VALUE * 0.025;

  initial
    if (DEL_MODE != "USER_DEFINED" && DEL_MODE != "SCLK_CENTERED")
      $fatal(1, "DELAYG %m: DEL_MODE %s is not modeled", DEL_MODE);

  assign #(DELAY_NS) Z = A;

endmodule
