# Partition views for the top

source [file join [file dirname [info script]] common.tcl]
read_design
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set strip_top [expr {round($m6_strip_height * $dbu)}]

# open the M6 strip to the top's wires
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq [$tech findLayer M6]} {
    odb::dbObstruction_destroy $obstruction
  }
}

# reserve the partition's own routing layers while it is unrouted
# Without signal wires the abstract would show M1 to M6 as free, so the
# layers that the partition will route on are blocked, M6 outside the strip.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  puts "flow: the partition is unrouted, so its routing layers are blocked in the abstract"
  foreach layer {M1 M2 M3 M4 M5} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  odb::dbObstruction_create $block [$tech findLayer M6] \
    [$die xMin] $strip_top [$die xMax] [$die yMax]
}

# write the abstract and the slow corner timing model
set base $::env(STAGE_OUT)/$top_module
file mkdir $::env(STAGE_OUT)
write_abstract_lef $base.lef
estimate_parasitics -placement
write_timing_model -library_name ${top_module}_slow $base.lib
puts "flow: wrote $base.lef and $base.lib"
