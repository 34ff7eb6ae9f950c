# Partition floorplan

source [file join [file dirname [info script]] common.tcl]
read_design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline from whole sites and rows
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set die_width [expr {$die_sites * $site_width}]
set die_height [expr {$die_rows * $row_height}]
set core_width [expr {$die_width - $core_margin_east}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $core_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts "flow: outline [format %.3f $die_width] x [format %.3f $die_height] um"

# find the SRAMs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [$inst getName]
  }
}
set srams [lsort -dictionary $srams]
if {[llength $srams] != 4} {
  error "flow: expected 4 SRAMs, found [llength $srams]"
}

# place the SRAMs flush with the west and north edges, pins facing east
set master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_y [expr {$die_height - [$master getHeight] / double($dbu)}]
set x 0.0
foreach name $srams {
  set inst [$block findInst $name]
  place_macro -macro_name $name -location [list $x $sram_y] -orientation R180 -exact
  align_pins_to_tracks $inst -1
  $inst setPlacementStatus FIRM
  report_macro $inst
  set x [expr {$x + $sram_width + $sram_gap}]
}
set sram_y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]

# cut rows and add taps
# A halo of half the gap removes the rows between the SRAMs, and one that
# reaches the south edge removes those below them, so no short or isolated
# row is left.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $sram_halo \
  -halo_width_y $sram_y

# keep M6 free along the channel-side edge
# The top's pass-through bus crosses above this strip on M6.
set m6 [[ord::get_db_tech] findLayer M6]
odb::dbObstruction_create $block $m6 0 0 \
  [expr {round($die_width * $dbu)}] [expr {round($m6_strip_height * $dbu)}]

# list pin slots along the pin edge
# Pins stay on M4, so that mirrored copies at the top can put every pin on a
# track.
set top_edge [expr {$die_height - $pin_end_clearance}]
set slots [pin_slots M4 $pin_pitch $pin_end_clearance $top_edge]

# spread the ports, ordered by group, evenly over the slots
set ports [ports_of_groups $pin_groups]
if {[llength $ports] != [llength [$block getBTerms]]} {
  error "flow: pin groups cover [llength $ports] of [llength [$block getBTerms]] ports"
}
place_pins_on_slots $ports $slots right $die_width

write_stage
