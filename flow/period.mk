# Layout clock period

# The layout closes at the 125 MHz grade, and sign-off also judges it at 115 MHz
export CLK_PERIOD_NS = 8.000
