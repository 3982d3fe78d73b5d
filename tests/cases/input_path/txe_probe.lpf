# Input path probe

BANK 0 VCCIO 3.3 V;
FREQUENCY PORT "usb_clk" 60 MHz;

LOCATE COMP "usb_clk" SITE "A12";
LOCATE COMP "usb_txe_n" SITE "B13";
LOCATE COMP "stream_valid" SITE "A13";
LOCATE COMP "usb_wr_n" SITE "D11";
LOCATE COMP "usb_data[0]" SITE "C11";
LOCATE COMP "usb_data[1]" SITE "B11";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33;
IOBUF PORT "stream_valid" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33;
