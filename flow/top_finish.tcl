# Top fill and final checks

set timing_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] top_common.tcl]
read_design
set block [ord::get_db_block]

# fill every row and join the fillers to the supplies
filler_placement $filler_cells
global_connect
check_placement

# fail on signal wires above the top's routing layers
set top_level [[[ord::get_db_tech] findLayer [lindex [split $signal_layers -] 1]] getRoutingLevel]
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWireShapeItr_begin $shapes [$net getWire]
  while {[odb::dbWireShapeItr_next $shapes $shape]} {
    if {![odb::dbShape_isVia $shape] && [[odb::dbShape_getTechLayer $shape] getRoutingLevel] > $top_level} {
      lappend high [$net getName]
      break
    }
  }
}
if {[llength $high] > 0} {
  error "flow: [llength $high] signal nets run above [lindex [split $signal_layers -] 1], such as [lindex $high 0]"
}
puts "flow: every signal wire lies on [lindex [split $signal_layers -] 0] to [lindex [split $signal_layers -] 1]"

write_stage
