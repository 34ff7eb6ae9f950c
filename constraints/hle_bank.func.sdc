# Inner-bank partition functional mode

set clk_period 943
set scan_mode 0

source constraints/hle_bank.common.sdc
