FREQUENCY PORT "clock" 100 MHz;
FREQUENCY PORT "pll_clock" 50 MHz;
