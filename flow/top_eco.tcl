# Top timing ECO on the extracted layout

set timing_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] top_common.tcl]
source [file join $flow_dir power_report.tcl]
read_design
set_dont_use $dont_use_cells
set reports $::env(REPORTS_DIR)

# time the routed wires at both corners
# The kit has one set of extraction rules, which serves both corners.
set spef $::env(STAGE_OUT).before.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner $timing_corners {
  read_spef -corner $corner $spef
}
report_stage eco_before extracted
report_workload_power eco_before extracted

# repair setup, then recover power, on the extracted wires
# The bus's crossing wires and their end cells are held, because the
# recovery otherwise sized the crossing buffers up for the output budget.
# The recovery is taken back whole when any path stays under its margin, so
# the setup repair comes first.
set block [ord::get_db_block]
set before [llength [$block getInsts]]
global_route -start_incremental
set crossing [channel_crossing]
set_dont_touch $crossing
repair_timing -setup -setup_margin $setup_margin
recover_power $recovery_margin 0
unset_dont_touch $crossing

# repair slew on the extracted wires
# The wires from the hub's registers into the bus's crossing buffers came
# out over the slew limit once extracted (0.339 ns at SS against 0.32 ns),
# so the crossing buffers may now take a repair buffer ahead of them. The
# crossing wires themselves stay unbuffered. The scan_en tree is freed for
# this repair, because the bus registers that the clock tree stage moves to
# the hub's edges left its nets to them with up to 0.36 ns of slew.
set_dont_touch [channel_crossing 0]
unset_case_analysis [get_ports scan_en]
hold_scan_enable_tree 0
repair_design -slew_margin $slew_margin
hold_scan_enable_tree 1
set_case_analysis $scan_en_value [get_ports scan_en]
unset_dont_touch [channel_crossing 0]

# repair hold on the extracted wires
# The repairs on the global routes leave the shortest hops 2 to 6 ps under
# their margin once the wires are extracted. The bus's crossing wires keep
# the sizes of the earlier stages.
set crossing [channel_crossing]
set_dont_touch $crossing
set scan_hold_margin $route_scan_hold_margin
repair_hold

legalize_in_hub
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
unset_dont_touch $crossing
puts "flow: the repairs on extracted wires added [expr {[llength [$block getInsts]] - $before}] cells"

# route the changed nets in detail, with the partitions steered off as before
set steering [partition_steering]
detailed_route -output_drc $reports/eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
foreach obstruction $steering {
  odb::dbObstruction_destroy $obstruction
}
write_stage

# time the repaired layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
foreach corner $timing_corners {
  read_spef -corner $corner $::env(STAGE_OUT).spef
}
report_stage eco extracted
report_workload_power eco extracted
