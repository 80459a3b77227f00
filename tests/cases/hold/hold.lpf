# Pins of the hold test pair, bank 2 at 2.5 V

LOCATE COMP "clk" SITE "N21"; # PCLKT2_0
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
LOCATE COMP "d" SITE "J21";
IOBUF PORT "d" IO_TYPE=LVCMOS25;
LOCATE COMP "q" SITE "P22";
IOBUF PORT "q" IO_TYPE=LVCMOS25;

FREQUENCY PORT "clk" 100 MHZ;
