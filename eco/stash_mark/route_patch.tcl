# Route the patch's nets with every other wire held

set platform_dir $::env(PLATFORM_DIR)
source $::env(SETTINGS)

# read the views and the connected layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach cell $macro_cells {
  read_lef $platform_dir/lef/$cell.lef
}
foreach lef [regexp -all -inline {\S+} $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(CONNECTED_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# read the nets to route
set changed {}
set file [open $::env(NETS)]
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file

# make every other routed net special, its shapes special wires
# The router then treats them as fixed metal and moves none of them, where a
# route of the whole block would also move neighbours and clock trunks.
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
set boxes 0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      error "eco: the changed net [$net getName] still has wires"
    }
    continue
  }
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbWireShapeItr_begin $shapes $wire
  while {[odb::dbWireShapeItr_next $shapes $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
      incr boxes
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: held $held nets as $boxes special shapes"

# route the changed nets
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
# A spare pin that the held wires shut in stops the router with its name,
# and the make rule then writes the gate list again without that spare.
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]

# mend the markers that the router left between the patch's own wires
set markers [finish_route]
if {$markers > 0} {
  error "eco: $markers routing markers remain, in $::env(REPORTS_DIR)/eco_route_drc.rpt"
}

# every changed net with a load must have its route
# A tie net whose every load moved to the patch keeps only its tie cell.
set routed 0
set bare 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    incr bare
    continue
  }
  if {[$net getWire] eq "NULL"} {
    error "eco: $name has no route"
  }
  incr routed
}
puts "eco: $bare changed nets kept no load"
write_def $::env(SCRATCH_DEF)
puts "eco: routed $routed nets, wrote $::env(SCRATCH_DEF)"
