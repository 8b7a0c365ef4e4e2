# CLOCK ON PCLKT6_0
LOCATE COMP "rxc" SITE "H2";
IOBUF PORT "rxc" IO_TYPE=LVCMOS25;
FREQUENCY PORT "rxc" 125 MHZ;

# I/O CELLS
LOCATE COMP "rxd[0]" SITE "K3";
IOBUF PORT "rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "rxd[1]" SITE "L1";
IOBUF PORT "rxd[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "txd[0]" SITE "U6";
IOBUF PORT "txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "txd[1]" SITE "W6";
IOBUF PORT "txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# SLICE FLOPS
LOCATE COMP "data_in" SITE "L3";
IOBUF PORT "data_in" IO_TYPE=LVCMOS25;
LOCATE COMP "data_out" SITE "W5";
IOBUF PORT "data_out" IO_TYPE=LVCMOS25;
