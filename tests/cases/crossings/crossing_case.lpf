LOCATE COMP "clk_a" SITE "B29";
IOBUF PORT "clk_a" IO_TYPE=LVCMOS33;
LOCATE COMP "clk_b" SITE "B3";
IOBUF PORT "clk_b" IO_TYPE=LVCMOS33;
LOCATE COMP "led[0]" SITE "AL28";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[1]" SITE "AK28";
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[2]" SITE "AK32";
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "led[3]" SITE "AJ32";
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_a" 100 MHZ;
FREQUENCY PORT "clk_b" 133.333 MHZ;
