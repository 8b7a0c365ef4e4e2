LOCATE COMP "clk" SITE "P3";
LOCATE COMP "d" SITE "P4";
LOCATE COMP "q" SITE "P5";
IOBUF PORT "clk" IO_TYPE=LVCMOS33;
IOBUF PORT "d" IO_TYPE=LVCMOS33;
IOBUF PORT "q" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk" 50 MHZ;
