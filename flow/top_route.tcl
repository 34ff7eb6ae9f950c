# Top routing

set timing_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] top_common.tcl]
read_design
set_dont_use $dont_use_cells
set reports $::env(REPORTS_DIR)

# keep the top's wires off the partitions' own layers
set steering [partition_steering]

# route globally
# Every partition's pins face a hub SRAM column across a narrow gap, and
# their wires cross the SRAMs on M5 to M7, so the congestion report is kept
# for the floorplan's judgement.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -allow_congestion
report_stage global_route global_routing

# repair on the global routes
# The case analysis on scan_en is lifted for the slew repair, as in the
# clock tree stage.
set crossing [channel_crossing]
set_dont_touch $crossing
set scan_hold_margin $route_scan_hold_margin
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis $scan_en_value [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin
repair_hold
legalize_in_hub
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
unset_dont_touch $crossing
report_stage repaired global_routing

# route in detail
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
foreach obstruction $steering {
  odb::dbObstruction_destroy $obstruction
}
write_stage
