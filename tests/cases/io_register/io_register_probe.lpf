# I/O register probe

BANK 0 VCCIO 3.3 V;
BANK 7 VCCIO 2.5 V;
FREQUENCY PORT "clock" 60 MHz;
FREQUENCY PORT "lane_clock_in" 180 MHz;

LOCATE COMP "clock" SITE "A12";
LOCATE COMP "data_in" SITE "A13";
LOCATE COMP "flag_in" SITE "B13";
LOCATE COMP "data_out" SITE "D11";
IOBUF PORT "clock" IO_TYPE=LVCMOS33;
IOBUF PORT "data_in" IO_TYPE=LVCMOS33;
IOBUF PORT "flag_in" IO_TYPE=LVCMOS33;
IOBUF PORT "data_out" IO_TYPE=LVCMOS33;

LOCATE COMP "lane_clock_in" SITE "K4";
LOCATE COMP "lane_in" SITE "C4";
LOCATE COMP "lane_out" SITE "E3";
IOBUF PORT "lane_clock_in" IO_TYPE=LVDS;
IOBUF PORT "lane_in" IO_TYPE=LVDS;
IOBUF PORT "lane_out" IO_TYPE=LVCMOS25;
