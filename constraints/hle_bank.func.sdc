# Inner-bank partition functional mode

source constraints/speed_grade.sdc

# Hold scan_en at 0, so that func times the data pins of the flip-flops.
# The partition's timing views are written without this line, so that they
# keep the setup and hold checks of scan_en for the top's shift mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/hle_bank.common.sdc
