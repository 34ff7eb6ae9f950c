# Routing

set timing_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
read_design
bar_cells
set reports $::env(REPORTS_DIR)

# keep the band along the pin edge free of the partition's own wires
# The top reaches each M4 pin by vias onto M5 and M6 in this band, so the
# partition routes there only on M4, along its pins' own tracks. The
# obstructions only steer the router and are removed after it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set band_x0 [expr {[$die xMax] - round($pin_band_width * $dbu)}]
set steering {}
foreach layer {M5 M6} {
  lappend steering [odb::dbObstruction_create $block [$tech findLayer $layer] \
    $band_x0 [$die yMin] [$die xMax] [$die yMax]]
}

# close the M4 tracks between the pins in the band
# Each closed track gets an obstruction of the wire's own width, because a
# wider one would need the wide-metal spacing from the pins.
set m4 [$tech findLayer M4]
set half_width [expr {[$m4 getWidth] / 2}]
set pin_tracks {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  dict set pin_tracks [expr {([$box yMin] + [$box yMax]) / 2}] 1
}
lassign [[$block findTrackGrid $m4] getGridPatternY 0] origin count step
for {set index 0} {$index < $count} {incr index} {
  set track [expr {$origin + $index * $step}]
  if {![dict exists $pin_tracks $track]} {
    lappend steering [odb::dbObstruction_create $block $m4 \
      $band_x0 [expr {$track - $half_width}] [$die xMax] [expr {$track + $half_width}]]
  }
}
puts "flow: band of [format %.3f $pin_band_width] um at the pin edge kept for the top,\
  [dict size $pin_tracks] pin tracks open on M4"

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

# repair hold with scan_en free, as in shift mode
# Shift mode lets scan_en change at the mean clock arrival. The flops nearest
# the pin are clocked after the mean, and missed hold by up to 35 ps at
# sign-off while this repair saw no delay on scan_en.
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
unset_case_analysis [get_ports scan_en]
unset_dont_use $hold_cells
hold_scan_enable_tree 0
repair_timing -hold -hold_margin $hold_margin
hold_scan_enable_tree 1
set_dont_use $hold_cells
set_case_analysis $scan_en_value [get_ports scan_en]
detailed_placement
global_route -end_incremental
report_stage repaired global_routing

# route in detail on M2 to M6
detailed_route -output_drc $reports/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
foreach obstruction $steering {
  odb::dbObstruction_destroy $obstruction
}
write_stage

# time the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(STAGE_OUT).spef
read_spef $::env(STAGE_OUT).spef
report_stage route extracted
