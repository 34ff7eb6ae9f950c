# Pin fault for the floorplan check

source [file join [file dirname [info script]] .. flow common.tcl]
read_design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port $::env(FAULT_PIN)

# find the pin and the track pitch of its layer along its edge
set bterm [$block findBTerm $port]
if {$bterm eq "NULL"} {
  error "fault: no port $port"
}
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set die [$block getDieArea]
set west_or_east [expr {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]}]
set grid [$block findTrackGrid $layer]
set tracks [expr {$west_or_east ? [$grid getGridY] : [$grid getGridX]}]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]

# take the neighbouring track toward the edge's low end, or toward its high
# end where a pin of the same layer already sits on the first
set others {}
foreach other [$block getBTerms] {
  if {$other eq $bterm} {
    continue
  }
  foreach bpin [$other getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[$shape getTechLayer] eq $layer} {
        lappend others [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
foreach step [list [expr {-$pitch}] $pitch] {
  set dx [expr {$west_or_east ? 0 : $step}]
  set dy [expr {$west_or_east ? $step : 0}]
  set moved [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
  set free 1
  foreach shape $others {
    lassign $shape x0 y0 x1 y1
    lassign $moved mx0 my0 mx1 my1
    if {$mx0 < $x1 && $x0 < $mx1 && $my0 < $y1 && $y0 < $my1} {
      set free 0
      break
    }
  }
  if {$free} {
    break
  }
}
if {!$free} {
  error "fault: both tracks beside $port hold a pin of [$layer getName]"
}

# move the pin by that step
set before [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set x [expr {([lindex $moved 0] + [lindex $moved 2]) / 2.0 / $dbu}]
set y [expr {([lindex $moved 1] + [lindex $moved 3]) / 2.0 / $dbu}]
place_pin -pin_name $port -layer [$layer getName] -location [list $x $y] -force_to_die_boundary
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set after [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
if {$after ne $moved} {
  error "fault: $port went to $after, not to $moved"
}
puts "fault: moved $port on [$layer getName] by one track ($step DEF units) along its edge, from {$before} to {$after}"

write_db $::env(FAULT_OUT)
puts "fault: wrote $::env(FAULT_OUT)"
