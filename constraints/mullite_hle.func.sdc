# Mullite-HLE functional mode

set clk_period 943
set hclk_period 2500
set scan_mode 0

source constraints/mullite_hle.common.sdc
