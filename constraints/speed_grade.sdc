# Engine clock of the speed grade

# 1.2 GHz at SS, for both levels
set clk_period 833
