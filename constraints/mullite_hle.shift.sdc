# Mullite-HLE scan shift mode

set clk_period 10000
set hclk_period 10000
set scan_mode 1

source constraints/mullite_hle.common.sdc
