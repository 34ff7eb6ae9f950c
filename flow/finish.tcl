# Fill and final checks

set timing_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
read_design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# fill every row and join the fillers to the supplies
filler_placement $filler_cells
global_connect
check_placement

# fail on wires of the partition in the M6 strip
set strip_top [expr {round($m6_strip_height * $dbu)}]
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set intruders {}
set m6_shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWireShapeItr_begin $shapes [$net getWire]
  while {[odb::dbWireShapeItr_next $shapes $shape]} {
    if {[odb::dbShape_isVia $shape] || [[odb::dbShape_getTechLayer $shape] getName] ne "M6"} {
      continue
    }
    incr m6_shapes
    if {[odb::dbShape_yMin $shape] < $strip_top} {
      lappend intruders [$net getName]
      break
    }
  }
}
if {[llength $intruders] > 0} {
  error "flow: [llength $intruders] nets run on M6 in the strip, such as [lindex $intruders 0]"
}
puts "flow: none of $m6_shapes signal wires on M6 lies below [format %.1f $m6_strip_height] um"

write_stage
