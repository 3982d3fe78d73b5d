# I/O register probe

BANK 0 VCCIO 3.3 V;
FREQUENCY PORT "clock" 60 MHz;

LOCATE COMP "clock" SITE "A12";
LOCATE COMP "data_in" SITE "A13";
LOCATE COMP "data_out" SITE "D11";
IOBUF PORT "clock" IO_TYPE=LVCMOS33;
IOBUF PORT "data_in" IO_TYPE=LVCMOS33;
IOBUF PORT "data_out" IO_TYPE=LVCMOS33;
