# Placement

source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir power_report.tcl]
read_design
bar_cells
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# buffer the ports
# scan_en is freed for this, because the buffering skips a held input and
# shift mode times scan_en like any other port.
if {$buffer_ports} {
  unset_case_analysis [get_ports scan_en]
  buffer_ports
  set_case_analysis $scan_en_value [get_ports scan_en]
}

# find the channel and the hub between the partitions
# The channel lies between the partitions of the west pair. Its ends are the
# stretches next to the die's west and east edges, where the bus's port
# buffers stand.
set held {}
set end_blockages {}
set crossing_nets {}
if {[llength $bus_port_ends] > 0} {
  set channel_y0 [$core yMin]
  set channel_y1 [$core yMax]
  set hub_x0 [$core xMin]
  set hub_x1 [$core xMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $hardened_blocks} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
      set hub_x0 [expr {max($hub_x0, [$box xMax])}]
      if {[$box yMax] < ([$core yMin] + [$core yMax]) / 2} {
        set channel_y0 [expr {max($channel_y0, [$box yMax])}]
      } else {
        set channel_y1 [expr {min($channel_y1, [$box yMin])}]
      }
    } else {
      set hub_x1 [expr {min($hub_x1, [$box xMin])}]
    }
  }
  set zone [expr {round($channel_end_zone * $dbu)}]
  set channel_ends [dict create \
    west [list [$core xMin] [expr {[$core xMin] + $zone}]] \
    east [list [expr {[$core xMax] - $zone}] [$core xMax]]]

  # spread the port buffers over the rows of the ends
  # An input's buffer is sized to drive the wire across the channel, which
  # has no rows for repeaters. An output's buffer drives only its pin. Each
  # takes the free site nearest to its pin's height.
  # Every row of an end takes an equal share at an even spacing, because the
  # buffers packed beside their pins drew 2.7 mW in 130 um2 at the west end
  # and made a drop hot spot there.
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  foreach {pattern end} $bus_port_ends {
    lassign [dict get $channel_ends $end] x0 x1
    set cursors {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] >= $channel_y0 && [$box yMax] <= $channel_y1} {
        lappend cursors [list [$box yMin] [expr {max($x0, [$box xMin])}] [expr {min($x1, [$box xMax])}] [$row getOrient]]
      }
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [$box xMax] > $x0 && [$box xMin] < $x1} {
        set index [lsearch -index 0 $cursors [$box yMin]]
        if {$index >= 0} {
          lassign [lindex $cursors $index] y left right
          if {[$box xMin] - $left < $right - [$box xMax]} {
            lset cursors $index 1 [expr {max($left, [$box xMax])}]
          } else {
            lset cursors $index 2 [expr {min($right, [$box xMin])}]
          }
        }
      }
    }
    set buffers {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        set pin [$bterm getBBox]
        foreach iterm [[$bterm getNet] getITerms] {
          lappend buffers [list [expr {([$pin yMin] + [$pin yMax]) / 2}] [$iterm getInst]]
        }
      }
    }

    # give each row its share and the spacing that spreads it over the row
    set port_buffer [expr {[string match pt_out_* $pattern] ? $bus_out_port_buffer : $bus_port_buffer}]
    set share [expr {int(ceil(double([llength $buffers]) / [llength $cursors]))}]
    set width [expr {(([[[ord::get_db] findMaster $port_buffer] getWidth] + $site_width - 1) / $site_width) * $site_width}]
    set index 0
    foreach cursor $cursors {
      lassign $cursor y left right
      set spacing [expr {max($width, (($right - $left) / $share / $site_width) * $site_width)}]
      lset cursors $index [list $y $left $right [lindex $cursor 3] $spacing $share]
      incr index
    }

    foreach entry [lsort -integer -index 0 $buffers] {
      lassign $entry target inst
      replace_cell [sta::db_inst_to_sta $inst] $port_buffer
      set best -1
      set index 0
      foreach cursor $cursors {
        lassign $cursor y left right orient spacing room
        if {$room > 0 && $right - $left >= $width && ($best < 0 || abs($y - $target) < abs([lindex $cursors $best 0] - $target))} {
          set best $index
        }
        incr index
      }
      if {$best < 0} {
        error "flow: no room left for [$inst getName] in the $end end of the channel"
      }
      lassign [lindex $cursors $best] y left right orient spacing room
      $inst setOrient $orient
      $inst setLocation $left $y
      $inst setPlacementStatus FIRM
      lset cursors $best 1 [expr {$left + $spacing}]
      lset cursors $best 5 [expr {$room - 1}]
      lappend held $inst
      foreach pin {A Y} {
        set net [[$inst findITerm $pin] getNet]
        if {[llength [$net getBTerms]] == 0} {
          lappend crossing_nets [sta::db_net_to_sta $net]
        }
      }
    }

    # keep every other cell out of the ends
    lappend end_blockages [create_blockage -region [list [expr {$x0 / $dbu}] [expr {$channel_y0 / $dbu}] \
      [expr {$x1 / $dbu}] [expr {$channel_y1 / $dbu}]]]
  }
  puts "flow: spread [llength $held] port buffers over the ends of the channel"

  # leave the wires across the channel unbuffered
  set_dont_touch $crossing_nets
}

# timing-driven global placement
global_placement -timing_driven -density $place_density
report_stage global

# move the cells that the placer left over the channel to the hub
# The placer may leave a few percent of the cells over a blockage, and
# legalizing would drop them into the rows of the ends.
if {[llength $bus_port_ends] > 0} {
  set inset [expr {round($sram_halo * $dbu)}]
  set moved 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] || [$box yMin] < $channel_y0 || [$box yMin] >= $channel_y1} {
      continue
    }
    if {[$box xMin] < $hub_x0} {
      $inst setLocation [expr {$hub_x0 + $inset}] [$box yMin]
      incr moved
    } elseif {[$box xMax] > $hub_x1} {
      $inst setLocation [expr {$hub_x1 - $inset - [$box dx]}] [$box yMin]
      incr moved
    }
  }
  puts "flow: moved $moved cells from the channel to the hub"

  # strengthen the weak hub-side drivers of the wires across the channel
  # These wires stay unbuffered, so the repair below leaves their drivers as
  # they are.
  set sized 0
  foreach net $crossing_nets {
    set driver [[sta::sta_to_db_net $net] getFirstDriverTerm]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^INVx[1-5]_} $master]} {
      replace_cell [sta::db_inst_to_sta $inst] $bus_crossing_inverter
      incr sized
    } elseif {[regexp {^BUFx[1-5]_} $master]} {
      replace_cell [sta::db_inst_to_sta $inst] $bus_port_buffer
      incr sized
    }
  }
  puts "flow: strengthened $sized drivers of the wires across the channel"
}

# add the spare clusters ahead of stitching, so that their flops join the chains
source [file join $flow_dir spares.tcl]

# stitch the scan chains by location
# The wires across the channel are freed for this, because a bus register
# drives its wire straight from its only output, which the next flop's scan
# input shares.
if {[llength $crossing_nets] > 0} {
  unset_dont_touch $crossing_nets
}
source [file join $flow_dir scan_stitch.tcl]
if {[llength $crossing_nets] > 0} {
  set_dont_touch $crossing_nets
}

# join the supplies of the scan-out buffers that stitching added
global_connect

# buffer scan_en and repair slew, load and fanout
# The mode's case analysis on scan_en is lifted for this repair, because a
# held port keeps all its loads otherwise and scan_en reaches every flop.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis $scan_en_value [get_ports scan_en]

# keep the scan_en tree as built
# Under the functional case analysis scan_en is a constant, and the timing
# repairs of later stages took out buffers of its tree, which left nets of up
# to 60 loads.
hold_scan_enable_tree 1

# fence every movable cell into the hub while legalizing
# The legalizer does not keep cells off a placement blockage.
if {[llength $held] > 0} {
  set hub [odb::dbRegion_create $block hub]
  odb::dbBox_create $hub $hub_x0 [$core yMin] $hub_x1 [$core yMax]
  set hub_cells [odb::dbGroup_create $hub hub_cells]
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} {
      $hub_cells addInst $inst
    }
  }
}

# legalize
detailed_placement
if {[llength $held] > 0} {
  odb::dbGroup_destroy $hub_cells
  odb::dbRegion_destroy $hub
  foreach blockage $end_blockages {
    odb::dbBlockage_destroy $blockage
  }
  unset_dont_touch $crossing_nets
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
optimize_mirroring

# hold the spare cells in place, and their flops against the repairs
# The list of their places is the reference of the floorplan check.
set spares [open $::env(STAGE_OUT).spares w]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts $spares "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]"
  }
}
close $spares
hold_spare_flops 1
check_placement

report_stage place
report_workload_power place
write_stage
