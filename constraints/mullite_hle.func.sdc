# Mullite-HLE functional mode

source constraints/speed_grade.sdc
set hclk_period 2500

# Hold scan_en at 0, so that func times the data pins of the flip-flops.
# The block's timing views are written without this line, so that they keep
# the setup and hold checks of scan_en for chip timing in shift mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/mullite_hle.common.sdc
