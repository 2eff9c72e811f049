package rmc_pkg;

  localparam int PIXELS      = 1024;
  localparam int LINE_WORDS  = 768;
  localparam int PLANES      = 5;
  localparam int LABELS      = 512;
  localparam int MARKS       = 32;

  localparam logic [31:0] IDLE_A = 32'h0000_00FF;
  localparam logic [31:0] IDLE_B = 32'hFF00_FFFF;
  localparam logic [31:0] SOL    = 32'h1ACF_FC1D;

  localparam int MIN_TRIGGER_PERIOD = 640;

  // run fifo record kinds
  localparam logic [1:0] REC_RUN = 2'b00;
  localparam logic [1:0] REC_SOL = 2'b01;
  localparam logic [1:0] REC_EOL = 2'b10;

  // object flags
  localparam int FLAG_DROPPED   = 0;
  localparam int FLAG_GAP       = 1;
  localparam int FLAG_TRUNCATED = 2;
  localparam int FLAG_CONTINUED = 3;

  localparam logic [2:0] PLANE_TICK = 3'd7;

  localparam int HEIGHT_LIMIT = 4095;

endpackage
