LOCATE COMP "clk" SITE "A18";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 25 MHz;

LOCATE COMP "d" SITE "A3";
IOBUF PORT "d" IO_TYPE=LVCMOS33;
LOCATE COMP "q" SITE "B3";
IOBUF PORT "q" IO_TYPE=LVCMOS33;
LOCATE COMP "count_top" SITE "A4";
IOBUF PORT "count_top" IO_TYPE=LVCMOS33;
