# Top stage setup

# read each corner's own view of the partitions
# The make flow names the slow views, and the other corners' views lie
# beside them with the corner in the name.
set block_libs [regexp -all -inline {\S+} [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]]
set ::env(BLOCK_LIBS) ""
source [file join [file dirname [info script]] common.tcl]
foreach corner $timing_corners {
  foreach lib $block_libs {
    set view [expr {$corner eq "slow" ? $lib : "[file rootname $lib]_$corner.lib"}]
    if {[llength $timing_corners] > 1} {
      read_liberty -corner $corner $view
    } else {
      read_liberty $view
    }
  }
}

# wires between the bus's port buffers and the hub, and the port nets, with
# the cells at their ends unless ends is 0
# These wires cross the channel, which has no rows for repeaters, so the
# repairs leave them and their end cells as the earlier stages sized them.
# A hold buffer on a port net hid the port buffer from this search, and the
# next repair then buffered the crossing wire.
proc channel_crossing {{ends 1}} {
  set objects {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match pt_* [$bterm getName]]} {
      continue
    }
    lappend objects [sta::db_net_to_sta [$bterm getNet]]
    foreach iterm [[$bterm getNet] getITerms] {
      foreach other [[$iterm getInst] getITerms] {
        set net [$other getNet]
        if {$net ne "NULL" && [$other isOutputSignal] != [$iterm isOutputSignal] && [llength [$net getBTerms]] == 0} {
          lappend objects [sta::db_net_to_sta $net]
          if {!$ends} {
            continue
          }
          foreach end [$net getITerms] {
            lappend objects [sta::db_inst_to_sta [$end getInst]]
          }
        }
      }
    }
  }
  return $objects
}

# repair hold of the functional paths, then of the shift mode
# The scan inputs keep their hold checks under the functional case analysis.
# They are left out of the first repair, which would pad every short hop
# between neighbouring flops to the functional margin, and get the smaller
# margin of the shift mode in the second. That repair frees scan_en, which
# shift mode lets change at each clock's mean arrival, because held at 1 it
# stops the clock at every clock gate in the timer.
proc repair_hold {} {
  if {[llength $::hold_cells] > 0} {
    unset_dont_use $::hold_cells
  }
  set scan_inputs [get_pins -of_objects [all_registers -edge_triggered] -filter "name == SI"]
  set_false_path -hold -to $scan_inputs
  repair_timing -hold -hold_margin $::hold_margin
  unset_path_exceptions -hold -to $scan_inputs
  set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
  set_input_delay {*}[at_mean_arrival hclk] -min 0 -add_delay [get_ports scan_en]
  unset_case_analysis [get_ports scan_en]
  hold_scan_enable_tree 0
  repair_timing -hold -hold_margin $::scan_hold_margin
  hold_scan_enable_tree 1
  set_case_analysis $::scan_en_value [get_ports scan_en]
  if {[llength $::hold_cells] > 0} {
    set_dont_use $::hold_cells
  }
}

# nets from the cells behind each synchronizer's first stage into its second
proc synchronizer_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set stage [$inst findITerm QN]
    if {![string match $::sync_first_stage [$inst getName]] || $stage eq "NULL" || [$stage getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$stage getNet] getITerms] {
      set cell [$iterm getInst]
      if {![$iterm isInputSignal] || [[$cell getMaster] findMTerm SI] ne "NULL"} {
        continue
      }
      set output [$cell findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $nets
}

# obstructions that keep the top's router off the partitions' own layers
# The abstracts of the routed partitions show their free tracks, and top
# wires threaded through them on M6 broke spacing at the partitions' edges.
# Over each partition the top routes on M7, and on M6 only in the strip
# along the channel, where the partition leaves M6 to the bus, and in the
# band along the pin edge, which the partition leaves free on M5 and M6 for
# the vias to its pins. M4 and M5 stay as the abstract has them. The caller
# removes the obstructions after routing.
proc partition_steering {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set strip [expr {round($::m6_strip_height * $dbu)}]
  set master [[ord::get_db] findMaster [lindex $::hardened_blocks 0]]
  set band_edge 0
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "M5"} {
      set band_edge [expr {max($band_edge, [$obstruction xMax])}]
    }
  }
  set pin_band [expr {[$master getWidth] - $band_edge}]
  puts "flow: the partitions leave [format %.3f [expr {$pin_band / double($dbu)}]] um open on M5 at their pin edges"
  set steering {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::hardened_blocks} {
      continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    foreach layer {M1 M2 M3} {
      lappend steering [odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1]
    }
    if {$x1 < [$die xMax] / 2} {
      set x1 [expr {$x1 - $pin_band}]
    } else {
      set x0 [expr {$x0 + $pin_band}]
    }
    if {$y0 > [$die yMax] / 2} {
      lappend steering [odb::dbObstruction_create $block [$tech findLayer M6] $x0 [expr {$y0 + $strip}] $x1 $y1]
    } else {
      lappend steering [odb::dbObstruction_create $block [$tech findLayer M6] $x0 $y0 $x1 [expr {$y1 - $strip}]]
    }
  }
  return $steering
}

# legalize with every movable cell but the bus's port buffers fenced into the
# hub
# The ends of the channel have rows, and the cells crowded at the hub's edges
# spilled into them, as far as 145 um from any spare cluster.
proc legalize_in_hub {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set hub_x0 [$core xMin]
  set hub_x1 [$core xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::hardened_blocks} {
      set box [$inst getBBox]
      if {[$box xMax] < [[$block getDieArea] xMax] / 2} {
        set hub_x0 [expr {max($hub_x0, [$box xMax])}]
      } else {
        set hub_x1 [expr {min($hub_x1, [$box xMin])}]
      }
    }
  }
  set port_buffers [dict create]
  foreach bterm [$block getBTerms] {
    if {[string match pt_* [$bterm getName]]} {
      foreach iterm [[$bterm getNet] getITerms] {
        dict set port_buffers [[$iterm getInst] getName] 1
      }
    }
  }
  set hub [odb::dbRegion_create $block hub]
  odb::dbBox_create $hub $hub_x0 [$core yMin] $hub_x1 [$core yMax]
  set hub_cells [odb::dbGroup_create $hub hub_cells]
  foreach inst [$block getInsts] {
    if {![$inst isFixed] && ![dict exists $port_buffers [$inst getName]]} {
      $hub_cells addInst $inst
    }
  }
  detailed_placement
  odb::dbGroup_destroy $hub_cells
  odb::dbRegion_destroy $hub
}
