# Clocks
FREQUENCY PORT "clock_a" 90 MHz;
FREQUENCY PORT "clock_b" 50 MHz;

# Pins, on sites of the full design's clocks, reset and LEDs
LOCATE COMP "clock_a" SITE "E11";
LOCATE COMP "clock_b" SITE "A12";
LOCATE COMP "reset_n" SITE "AA22";
LOCATE COMP "fifo_parity" SITE "AA24";
LOCATE COMP "level_seen" SITE "AB25";
LOCATE COMP "pulse_seen" SITE "AA25";
LOCATE COMP "other_seen" SITE "AE25";
LOCATE COMP "bank_seen" SITE "AA23";
IOBUF PORT "clock_a" IO_TYPE=LVCMOS33;
IOBUF PORT "clock_b" IO_TYPE=LVCMOS33;
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33;
IOBUF PORT "fifo_parity" IO_TYPE=LVCMOS33;
IOBUF PORT "level_seen" IO_TYPE=LVCMOS33;
IOBUF PORT "pulse_seen" IO_TYPE=LVCMOS33;
IOBUF PORT "other_seen" IO_TYPE=LVCMOS33;
IOBUF PORT "bank_seen" IO_TYPE=LVCMOS33;
