# Inner-bank partition constraints

# The mode file sets clk_period before this file.
source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Derate the SRAM cells by 10%, because their Liberty has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# lookup and mover channels
# The top launches lk_valid from a register, and the other lk_ fields and
# mv_valid through one gate after a register. It takes lkr_ through a
# four-way multiplexer by partition, and mvr_ through an AND-OR of the four
# partitions under mvr_valid, whose OR also enables its result register's
# clock gate, so its own part is a wire and a few gates, for which 300 ps on
# each side of the boundary is ample.
set clk_outside [at_mean_arrival clk]
set_input_delay {*}$clk_outside -max 300 [get_ports {lk_* mv_* rst}]
set_input_delay {*}$clk_outside -min 0 [get_ports {lk_* mv_* rst}]
set_output_delay {*}$clk_outside -max 300 [get_ports {lkr_* mvr_*}]
set_output_delay {*}$clk_outside -min 0 [get_ports {lkr_* mvr_*}]

# scan chains
set_input_delay {*}$clk_outside -max 300 [get_ports {scan_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {scan_out[*]}]
