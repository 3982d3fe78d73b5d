# The constraints of the pin plan with five faults planted, for the constraint check's own
# test: usb_clk at 48 MHz, lane_l[3] in LVCMOS25, bank 3 at 3.3 V, sdram_dq[0] on a left
# bank pin, and no target for tx_edge_clock.

# Banks
BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 2.5 V;
BANK 3 VCCIO 3.3 V;
BANK 4 VCCIO 3.3 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;

# Clocks
FREQUENCY PORT "osc_clk" 100 MHz;
FREQUENCY PORT "member_l_clk" 180 MHz;
FREQUENCY PORT "member_r_clk" 180 MHz;
FREQUENCY PORT "usb_clk" 48 MHz;
FREQUENCY NET "lane_edge_clock[0]" 180 MHz;
FREQUENCY NET "lane_edge_clock[1]" 180 MHz;
FREQUENCY NET "lane_clock[0]" 90 MHz;
FREQUENCY NET "lane_clock[1]" 90 MHz;
FREQUENCY NET "core_clock" 50 MHz;
FREQUENCY NET "tx_clock" 100 MHz;
FREQUENCY NET "tx_right_edge_clock" 200 MHz;
FREQUENCY NET "tx_right_clock" 100 MHz;
FREQUENCY NET "sdram_clock" 100 MHz;

# Board
LOCATE COMP "osc_clk" SITE "E11";
IOBUF PORT "osc_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "reset_n" SITE "AA22";
IOBUF PORT "reset_n" IO_TYPE=LVCMOS33;
LOCATE COMP "status_led[0]" SITE "AA23";
LOCATE COMP "status_led[1]" SITE "AB24";
LOCATE COMP "status_led[2]" SITE "AA24";
LOCATE COMP "status_led[3]" SITE "AB25";
IOBUF PORT "status_led[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "status_led[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "status_led[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "status_led[3]" IO_TYPE=LVCMOS33;

# Left members, bank 7
LOCATE COMP "member_l_clk" SITE "K4";
IOBUF PORT "member_l_clk" IO_TYPE=LVDS;
LOCATE COMP "member_l[0]" SITE "C4";
LOCATE COMP "member_l[1]" SITE "B1";
LOCATE COMP "member_l[2]" SITE "E3";
LOCATE COMP "member_l[3]" SITE "E4";
LOCATE COMP "member_l[4]" SITE "H5";
LOCATE COMP "member_l[5]" SITE "H4";
LOCATE COMP "member_l[6]" SITE "M6";
LOCATE COMP "member_l[7]" SITE "N6";
IOBUF PORT "member_l[0]" IO_TYPE=LVDS;
IOBUF PORT "member_l[1]" IO_TYPE=LVDS;
IOBUF PORT "member_l[2]" IO_TYPE=LVDS;
IOBUF PORT "member_l[3]" IO_TYPE=LVDS;
IOBUF PORT "member_l[4]" IO_TYPE=LVDS;
IOBUF PORT "member_l[5]" IO_TYPE=LVDS;
IOBUF PORT "member_l[6]" IO_TYPE=LVDS;
IOBUF PORT "member_l[7]" IO_TYPE=LVDS;
LOCATE COMP "overhead_l" SITE "D4";
IOBUF PORT "overhead_l" IO_TYPE=LVDS;

# Right members, bank 2
LOCATE COMP "member_r_clk" SITE "K23";
IOBUF PORT "member_r_clk" IO_TYPE=LVDS;
LOCATE COMP "member_r[0]" SITE "C23";
LOCATE COMP "member_r[1]" SITE "B26";
LOCATE COMP "member_r[2]" SITE "E24";
LOCATE COMP "member_r[3]" SITE "E23";
LOCATE COMP "member_r[4]" SITE "H22";
LOCATE COMP "member_r[5]" SITE "H23";
LOCATE COMP "member_r[6]" SITE "M21";
LOCATE COMP "member_r[7]" SITE "N21";
IOBUF PORT "member_r[0]" IO_TYPE=LVDS;
IOBUF PORT "member_r[1]" IO_TYPE=LVDS;
IOBUF PORT "member_r[2]" IO_TYPE=LVDS;
IOBUF PORT "member_r[3]" IO_TYPE=LVDS;
IOBUF PORT "member_r[4]" IO_TYPE=LVDS;
IOBUF PORT "member_r[5]" IO_TYPE=LVDS;
IOBUF PORT "member_r[6]" IO_TYPE=LVDS;
IOBUF PORT "member_r[7]" IO_TYPE=LVDS;
LOCATE COMP "overhead_r" SITE "D23";
IOBUF PORT "overhead_r" IO_TYPE=LVDS;

# Left output lanes, bank 6
LOCATE COMP "lane_l_clk" SITE "W4";
IOBUF PORT "lane_l_clk" IO_TYPE=LVDS;
LOCATE COMP "lane_l[0]" SITE "L2";
LOCATE COMP "lane_l[1]" SITE "P4";
LOCATE COMP "lane_l[2]" SITE "R4";
LOCATE COMP "lane_l[3]" SITE "V4";
LOCATE COMP "lane_l[4]" SITE "T3";
LOCATE COMP "lane_l[5]" SITE "P2";
LOCATE COMP "lane_l[6]" SITE "V1";
LOCATE COMP "lane_l[7]" SITE "V3";
IOBUF PORT "lane_l[0]" IO_TYPE=LVDS;
IOBUF PORT "lane_l[1]" IO_TYPE=LVDS;
IOBUF PORT "lane_l[2]" IO_TYPE=LVDS;
IOBUF PORT "lane_l[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "lane_l[4]" IO_TYPE=LVDS;
IOBUF PORT "lane_l[5]" IO_TYPE=LVDS;
IOBUF PORT "lane_l[6]" IO_TYPE=LVDS;
IOBUF PORT "lane_l[7]" IO_TYPE=LVDS;

# Right output lanes, bank 3
LOCATE COMP "lane_r_clk" SITE "W23";
IOBUF PORT "lane_r_clk" IO_TYPE=LVDS;
LOCATE COMP "lane_r[0]" SITE "L25";
LOCATE COMP "lane_r[1]" SITE "P23";
LOCATE COMP "lane_r[2]" SITE "R23";
LOCATE COMP "lane_r[3]" SITE "V23";
LOCATE COMP "lane_r[4]" SITE "T24";
LOCATE COMP "lane_r[5]" SITE "P25";
LOCATE COMP "lane_r[6]" SITE "V26";
LOCATE COMP "lane_r[7]" SITE "V24";
IOBUF PORT "lane_r[0]" IO_TYPE=LVDS;
IOBUF PORT "lane_r[1]" IO_TYPE=LVDS;
IOBUF PORT "lane_r[2]" IO_TYPE=LVDS;
IOBUF PORT "lane_r[3]" IO_TYPE=LVDS;
IOBUF PORT "lane_r[4]" IO_TYPE=LVDS;
IOBUF PORT "lane_r[5]" IO_TYPE=LVDS;
IOBUF PORT "lane_r[6]" IO_TYPE=LVDS;
IOBUF PORT "lane_r[7]" IO_TYPE=LVDS;

# USB FIFO bridge
LOCATE COMP "usb_clk" SITE "A12";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_data[0]" SITE "A13";
LOCATE COMP "usb_data[1]" SITE "D11";
LOCATE COMP "usb_data[2]" SITE "B11";
LOCATE COMP "usb_data[3]" SITE "C11";
LOCATE COMP "usb_data[4]" SITE "A11";
LOCATE COMP "usb_data[5]" SITE "A10";
LOCATE COMP "usb_data[6]" SITE "B10";
LOCATE COMP "usb_data[7]" SITE "C10";
IOBUF PORT "usb_data[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[4]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[5]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[6]" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_data[7]" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_rxf_n" SITE "D10";
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_txe_n" SITE "E10";
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_rd_n" SITE "C9";
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_wr_n" SITE "D9";
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_oe_n" SITE "D8";
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33;
LOCATE COMP "usb_siwu_n" SITE "E8";
IOBUF PORT "usb_siwu_n" IO_TYPE=LVCMOS33;

# SDRAM
LOCATE COMP "sdram_clk" SITE "D13";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_cke" SITE "D14";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dq[0]" SITE "H1";
LOCATE COMP "sdram_dq[1]" SITE "A15";
LOCATE COMP "sdram_dq[2]" SITE "D16";
LOCATE COMP "sdram_dq[3]" SITE "E16";
LOCATE COMP "sdram_dq[4]" SITE "B16";
LOCATE COMP "sdram_dq[5]" SITE "C16";
LOCATE COMP "sdram_dq[6]" SITE "A16";
LOCATE COMP "sdram_dq[7]" SITE "A17";
LOCATE COMP "sdram_dq[8]" SITE "B17";
LOCATE COMP "sdram_dq[9]" SITE "C17";
LOCATE COMP "sdram_dq[10]" SITE "D17";
LOCATE COMP "sdram_dq[11]" SITE "E17";
LOCATE COMP "sdram_dq[12]" SITE "C18";
LOCATE COMP "sdram_dq[13]" SITE "D18";
LOCATE COMP "sdram_dq[14]" SITE "E19";
LOCATE COMP "sdram_dq[15]" SITE "D19";
LOCATE COMP "sdram_dq[16]" SITE "C19";
LOCATE COMP "sdram_dq[17]" SITE "B19";
LOCATE COMP "sdram_dq[18]" SITE "A18";
LOCATE COMP "sdram_dq[19]" SITE "A19";
LOCATE COMP "sdram_dq[20]" SITE "A21";
LOCATE COMP "sdram_dq[21]" SITE "A22";
LOCATE COMP "sdram_dq[22]" SITE "B21";
LOCATE COMP "sdram_dq[23]" SITE "C21";
LOCATE COMP "sdram_dq[24]" SITE "D21";
LOCATE COMP "sdram_dq[25]" SITE "E21";
LOCATE COMP "sdram_dq[26]" SITE "C22";
LOCATE COMP "sdram_dq[27]" SITE "D22";
LOCATE COMP "sdram_dq[28]" SITE "A23";
LOCATE COMP "sdram_dq[29]" SITE "B23";
LOCATE COMP "sdram_dq[30]" SITE "A24";
LOCATE COMP "sdram_dq[31]" SITE "A25";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_dqm[0]" SITE "C13";
LOCATE COMP "sdram_dqm[1]" SITE "C14";
LOCATE COMP "sdram_dqm[2]" SITE "B13";
LOCATE COMP "sdram_dqm[3]" SITE "B14";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_cs_n" SITE "A2";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_ras_n" SITE "A3";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_cas_n" SITE "B4";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_we_n" SITE "A4";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_ba[0]" SITE "D5";
LOCATE COMP "sdram_ba[1]" SITE "C5";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a[0]" SITE "E6";
LOCATE COMP "sdram_a[1]" SITE "D6";
LOCATE COMP "sdram_a[2]" SITE "C6";
LOCATE COMP "sdram_a[3]" SITE "B6";
LOCATE COMP "sdram_a[4]" SITE "A5";
LOCATE COMP "sdram_a[5]" SITE "A6";
LOCATE COMP "sdram_a[6]" SITE "A8";
LOCATE COMP "sdram_a[7]" SITE "A9";
LOCATE COMP "sdram_a[8]" SITE "B8";
LOCATE COMP "sdram_a[9]" SITE "C8";
LOCATE COMP "sdram_a[10]" SITE "E13";
LOCATE COMP "sdram_a[11]" SITE "E14";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33;
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33;
