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

# put the SRAMs' pins on M4 tracks
# In R180 a pin at height y in the macro lands at (macro height - y) above
# the macro's lower edge, so the lower edge is chosen to bring that onto a
# track.
set master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]
set pin_box [lindex [[lindex [[$master findMTerm clk] getMPins] 0] getGeometry] 0]
set pin_centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set m4_grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set m4_origin [expr {[lindex $m4_grid 0] / double($dbu)}]
set m4_pitch [expr {([lindex $m4_grid 1] - [lindex $m4_grid 0]) / double($dbu)}]
set pin_offset [expr {$sram_height - $pin_centre - $m4_origin}]
set sram_y [expr {floor(($die_height - $sram_height + $pin_offset) / $m4_pitch) * $m4_pitch - $pin_offset}]

# place the SRAMs flush with the west and north edges, pins facing east
set x 0.0
foreach name $srams {
  place_macro -macro_name $name -location [list $x $sram_y] -orientation R180 -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts "flow: $name at [format %.3f $x] [format %.3f $sram_y] R180"
  set x [expr {$x + $sram_width + $sram_gap}]
}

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

# list pin slots along the pin edge, M6 only above the strip
proc pin_slots {layer pitch low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
  set origin [expr {[lindex $grid 0] / double($dbu)}]
  set step [expr {([lindex $grid 1] - [lindex $grid 0]) / double($dbu)}]
  set stride [expr {max(1, round($pitch / $step))}]
  set slots {}
  set track [expr {int(ceil(($low - $origin) / $step))}]
  while {1} {
    set y [expr {$origin + $track * $step}]
    if {$y > $high} {
      break
    }
    lappend slots [list $y $layer]
    incr track $stride
  }
  return $slots
}
set top_edge [expr {$die_height - $pin_end_clearance}]
set slots [concat \
  [pin_slots M4 [dict get $pin_pitch M4] $pin_end_clearance $top_edge] \
  [pin_slots M6 [dict get $pin_pitch M6] [expr {$m6_strip_height + $pin_end_clearance}] $top_edge]]
set slots [lsort -real -index 0 $slots]

# order the ports by group
set ports {}
foreach group $pin_groups {
  set members {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set base [regsub {\[[0-9]+\]$} $name {}]
    foreach prefix $group {
      if {([string index $prefix end] eq "_" && [string match $prefix* $base]) || $base eq $prefix} {
        lappend members $name
        break
      }
    }
  }
  lappend ports {*}[lsort -dictionary $members]
}
if {[llength $ports] != [llength [$block getBTerms]]} {
  error "flow: pin groups cover [llength $ports] of [llength [$block getBTerms]] ports"
}
if {[llength $ports] > [llength $slots]} {
  error "flow: [llength $ports] ports for [llength $slots] pin slots"
}

# spread the ports evenly over the slots
set count [llength $ports]
for {set index 0} {$index < $count} {incr index} {
  set slot [lindex $slots [expr {$index * [llength $slots] / $count}]]
  place_pin -pin_name [lindex $ports $index] -layer [lindex $slot 1] \
    -location [list $die_width [lindex $slot 0]] -force_to_die_boundary
}
puts "flow: placed $count pins on [llength $slots] slots of the east edge"

write_stage
