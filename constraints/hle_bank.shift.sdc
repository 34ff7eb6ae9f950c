# Inner-bank partition scan shift mode

set clk_period 10000
set scan_mode 1

source constraints/hle_bank.common.sdc
