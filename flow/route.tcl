# Routing

set timing_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
read_design
set_dont_use $dont_use_cells
set reports $::env(REPORTS_DIR)

# route globally
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt
report_stage global_route global_routing

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis $scan_en_value [get_ports scan_en]
detailed_placement
global_route -end_incremental
report_stage repaired global_routing

# route in detail on M2 to M6
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
write_stage

# time the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
report_stage route extracted
