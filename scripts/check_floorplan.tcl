# Floorplan and scan check

source [file join [file dirname [info script]] .. flow common.tcl]
read_design
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

# floorplan and scan targets of each level
set targets {
  hle_bank {
    utilization 54.0
    utilization_tolerance 1.5
    min_row_length 14.0
    pin_sides {* right}
    macro_orientations {fakeram_256x128 R180}
  }
  mullite_hle {
    # The outline was sized from 54% at RTL freeze. Release 2.5's mover
    # queue of five entries places 57.6% of the hub inside that outline.
    utilization 57.6
    utilization_tolerance 1.5
    min_row_length 14.0
    max_channel_width 12.0
    pin_sides {req_* top resp_* top ahb_* bottom scan_* bottom clk bottom rst_n bottom
               hclk bottom hresetn bottom pt_in_* left pt_out_* right}
    macro_orientations {u_bank0 R0 u_bank1 MX u_bank2 MY u_bank3 R180}
    pin_list tests/cases/mullite_hle.pins
  }
}
set target [dict get $targets $design]

# On the final layout the fillers fill the core and the channels, so the
# utilization and channel checks judge only the placed design.
set final_layout [expr {[info exists ::env(FINAL_LAYOUT)] && $::env(FINAL_LAYOUT)}]

proc result {name ok detail} {
  if {$::final_layout && $name in {utilization channel_cells}} {
    puts "check: SKIP $name: judged on the placed design, not on the final layout"
  } elseif {$ok} {
    puts "check: PASS $name: $detail"
  } else {
    puts "check: FAIL $name: $detail"
    incr ::failures
  }
}

proc microns {value} {
  expr {$value / $::dbu}
}

proc box_microns {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# every instance is placed
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
result placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# utilization of the placement area
# A partition's placement area is its core. At the top it is the hub between
# the partitions, and the partitions themselves do not count.
set placement_region [box_microns [$block getCoreArea]]
lassign $placement_region px0 py0 px1 py1
if {[llength $hardened_blocks] > 0} {
  set hub_x0 $px0
  set hub_x1 $px1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $hardened_blocks} {
      lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
      if {$x1 < ($px0 + $px1) / 2} {
        set hub_x0 [expr {max($hub_x0, $x1)}]
      } else {
        set hub_x1 [expr {min($hub_x1, $x0)}]
      }
    }
  }
  set placement_region [list $hub_x0 $py0 $hub_x1 $py1]
  lassign $placement_region px0 py0 px1 py1
}
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $hardened_blocks} {
    continue
  }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $area / (($px1 - $px0) * ($py1 - $py0))}]
result utilization [expr {abs($utilization - [dict get $target utilization]) <= [dict get $target utilization_tolerance]}] \
  [format "%.1f%% of %.0f um2 (target %.1f%%)" $utilization [expr {($px1 - $px0) * ($py1 - $py0)}] [dict get $target utilization]]

# no short rows, which would get no tap
set short {}
foreach row [$block getRows] {
  lassign [box_microns [$row getBBox]] x0 y0 x1 y1
  if {$x1 - $x0 < [dict get $target min_row_length]} {
    lappend short [$row getName]
  }
}
result rows [expr {[llength $short] == 0}] "[llength $short] rows shorter than [dict get $target min_row_length] um"

# routing layers agree with the locked limits
set limits_file [open signoff/$design.limits.toml]
set limits [read $limits_file]
close $limits_file
regexp {top_layer\s*=\s*"(\w+)"} $limits -> limit_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer
set highest [lindex [split $signal_layers -] end]
result routing_layers [expr {$highest eq $limit_layer}] \
  "signals up to $highest, limit $limit_layer"
set limit_level [[$tech findLayer $limit_layer] getRoutingLevel]
set supply_level [[$tech findLayer $limit_supply_layer] getRoutingLevel]
set over 0
set supply_pin_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        incr over
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_pin_layers [$layer getName] 1
      } elseif {[$layer getRoutingLevel] > $limit_level} {
        incr over
      }
    }
  }
}
result supply_layers [expr {$over == 0 && [dict exists $supply_pin_layers $limit_supply_layer]}] \
  "supply pins on [dict keys $supply_pin_layers], limit $limit_supply_layer, $over shapes above the limits"

# every port on its side
lassign [box_microns [$block getDieArea]] dx0 dy0 dx1 dy1
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set side ""
  foreach {pattern wanted} [dict get $target pin_sides] {
    if {[string match $pattern [regsub {\[[0-9]+\]$} $name {}]]} {
      set side $wanted
      break
    }
  }
  if {$side eq ""} {
    lappend wrong "$name (no side given)"
    continue
  }
  set box [box_microns [$bterm getBBox]]
  lassign $box x0 y0 x1 y1
  set actual [expr {$x0 <= $dx0 ? "left" : $x1 >= $dx1 ? "right" : $y0 <= $dy0 ? "bottom" : $y1 >= $dy1 ? "top" : "inside"}]
  if {$actual ne $side} {
    lappend wrong "$name on $actual"
  }
  incr checked
}
result pin_sides [expr {[llength $wrong] == 0}] "$checked ports, [llength $wrong] misplaced [lrange $wrong 0 4]"

# every signal port as the pin list places it
# The list gives each port's layer, its rectangle relative to its placement
# point with that point and orientation, its edge and its order along the
# edge, in DEF units. Each port is compared as the box that its pin covers.
set pin_list [expr {[dict exists $target pin_list] ? [dict get $target pin_list] : ""}]
if {[info exists ::env(PIN_LIST)] && $::env(PIN_LIST) ne ""} {
  set pin_list $::env(PIN_LIST)
}
if {$pin_list eq ""} {
  puts "check: no pin list for $design, so its ports are held to their sides alone"
} else {

  # read the list
  set listed [dict create]
  set unread {}
  set units ""
  if {[catch {open $pin_list} handle]} {
    lappend unread "cannot read $pin_list"
  } else {
    set number 0
    while {[gets $handle line] >= 0} {
      incr number
      set words [regexp -all -inline {\S+} $line]
      if {[llength $words] == 0 || [string match #* [lindex $words 0]]} {
        continue
      }
      lassign $words name layer x0 y0 x1 y1 x y orient edge order
      if {$name eq "units" && [llength $words] == 2 && [string is integer -strict $layer] && $units eq ""} {
        set units $layer
        continue
      }
      set readable [expr {[llength $words] == 11 && $name ne "units" && $orient in {N W S E FN FW FS FE}
                          && $edge in {north south west east}}]
      foreach value [list $x0 $y0 $x1 $y1 $x $y $order] {
        if {![string is integer -strict $value]} {
          set readable 0
        }
      }
      if {!$readable} {
        lappend unread "line $number"
        continue
      }
      if {[dict exists $listed $name]} {
        lappend unread "line $number ($name again)"
        continue
      }

      # turn the rectangle by the orientation and move it to the placement point
      lassign [dict get {N {1 0 0 1} W {0 -1 1 0} S {-1 0 0 -1} E {0 1 -1 0}
                         FN {-1 0 0 1} FW {0 -1 -1 0} FS {1 0 0 -1} FE {0 1 1 0}} $orient] a b c d
      set xs [list [expr {$x + $a * $x0 + $b * $y0}] [expr {$x + $a * $x1 + $b * $y1}]]
      set ys [list [expr {$y + $c * $x0 + $d * $y0}] [expr {$y + $c * $x1 + $d * $y1}]]
      set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
      dict set listed $name [list $layer $box $edge $order]
    }
    close $handle
    if {$units eq ""} {
      lappend unread "no units line"
    } elseif {$units != $dbu} {
      lappend unread "units $units, database [expr {int($dbu)}]"
    }
  }

  # layer, box and edge of each signal port in the layout
  set die [$block getDieArea]
  set actual [dict create]
  set along [dict create north {} south {} west {} east {}]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
      dict set actual $name [list "[llength $boxes] shapes" {} none 0]
      continue
    }
    set box [lindex $boxes 0]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set edges {}
    foreach {edge touches} [list north [expr {$y1 >= [$die yMax]}] south [expr {$y0 <= [$die yMin]}] \
                              west [expr {$x0 <= [$die xMin]}] east [expr {$x1 >= [$die xMax]}]] {
      if {$touches} {
        lappend edges $edge
      }
    }
    set edge [expr {[llength $edges] == 1 ? $edges : "none"}]
    dict set actual $name [list [[$box getTechLayer] getName] [list $x0 $y0 $x1 $y1] $edge 0]
    if {$edge ne "none"} {
      dict lappend along $edge [list [expr {$edge in {north south} ? $x0 + $x1 : $y0 + $y1}] [[$box getTechLayer] getName] $name]
    }
  }

  # order each edge from its low end by the middle of each pin
  # Equal middles are ordered by layer, then by name, as the list's writer does.
  dict for {edge entries} $along {
    set order 0
    foreach entry [lsort -integer -index 0 [lsort -ascii -index 1 [lsort -ascii -index 2 $entries]]] {
      incr order
      set name [lindex $entry 2]
      dict set actual $name [lreplace [dict get $actual $name] 3 3 $order]
    }
  }

  # compare both ways
  set missing {}
  set extra {}
  set differing {}
  dict for {name entry} $listed {
    if {![dict exists $actual $name]} {
      lappend missing $name
      continue
    }
    set faults {}
    foreach field {layer box edge order} wanted $entry found [dict get $actual $name] {
      if {$wanted ne $found} {
        lappend faults "$field $found, listed $wanted"
      }
    }
    if {[llength $faults] > 0} {
      lappend differing "$name [join $faults {, }]"
    }
  }
  dict for {name entry} $actual {
    if {![dict exists $listed $name]} {
      lappend extra $name
    }
  }
  set faults [expr {[llength $missing] + [llength $extra] + [llength $differing] + [llength $unread]}]
  result pin_list [expr {$faults == 0 && [dict size $listed] > 0}] \
    "[dict size $actual] signal ports against [dict size $listed] in $pin_list:\
    [llength $missing] missing [lrange $missing 0 4], [llength $extra] extra [lrange $extra 0 4],\
    [llength $differing] differing [lrange $differing 0 4], [llength $unread] faults of the list [lrange $unread 0 2]"
}

# macro orientations
set wrong {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach {pattern wanted} [dict get $target macro_orientations] {
    if {[string match $pattern [$master getName]] || [string match $pattern [$inst getName]]} {
      if {[$inst getOrient] ne $wanted} {
        lappend wrong "[$inst getName] [$inst getOrient]"
      }
    }
  }
}
result macro_orientation [expr {[llength $wrong] == 0}] "[llength $wrong] wrong [lrange $wrong 0 4]"

# buffers and inverters between the bus ports and the bus registers
proc bus_path_cells {} {
  set cells [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set inward [string match pt_in_* [$bterm getName]]
    if {!$inward && ![string match pt_out_* [$bterm getName]]} {
      continue
    }
    set frontier [list [$bterm getNet]]
    while {[llength $frontier] > 0} {
      set next {}
      foreach net $frontier {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [dict exists $cells [$inst getName]]} {
            continue
          }
          if {$inward && [$iterm isInputSignal]} {
            dict set cells [$inst getName] $inst
            lappend next [[$inst findITerm Y] getNet]
          } elseif {!$inward && [$iterm isOutputSignal]} {
            dict set cells [$inst getName] $inst
            lappend next [[$inst findITerm A] getNet]
          }
        }
      }
      set frontier $next
    }
  }
  return $cells
}

# standard cells inside a box
proc cells_inside {box} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && [overlaps [box_microns [$inst getBBox]] $box]} {
      lappend found $inst
    }
  }
  return $found
}

if {$design eq "hle_bank"} {

  # M6 strip along the channel-side edge: blocked for signals, no straps
  set strip [list $dx0 $dy0 $dx1 [expr {$dy0 + $m6_strip_height}]]
  set m6 [$tech findLayer M6]
  set straps 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] eq $m6 && [overlaps [box_microns $sbox] $strip]} {
          incr straps
        }
      }
    }
  }
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lassign [box_microns $box] x0 y0 x1 y1
    if {[$box getTechLayer] eq $m6 && $x0 <= $dx0 && $y0 <= $dy0 && $x1 >= $dx1 && $y1 >= $dy0 + $m6_strip_height} {
      set blocked 1
    }
  }
  set strip_pins 0
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m6 && [overlaps [box_microns $box] $strip]} {
          incr strip_pins
        }
      }
    }
  }
  result m6_strip [expr {$straps == 0 && $blocked && $strip_pins == 0}] \
    "$straps M6 straps and $strip_pins M6 pins in the strip, signal blockage [expr {$blocked ? "present" : "missing"}]"

  # SRAMs flush with the west edge, the gaps between them free of cells
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams [box_microns [$inst getBBox]]
    }
  }
  set srams [lsort -real -index 0 $srams]
  set in_gaps {}
  for {set index 1} {$index < [llength $srams]} {incr index} {
    lassign [lindex $srams [expr {$index - 1}]] x0 y0 x1 y1
    lassign [lindex $srams $index] next_x0
    lappend in_gaps {*}[cells_inside [list $x1 $y0 $next_x0 $y1]]
  }
  result sram_edge [expr {[llength $srams] == 4 && abs([lindex $srams 0 0] - $dx0) < 0.001}] \
    "[llength $srams] SRAMs, the first [format %.3f [expr {[lindex $srams 0 0] - $dx0}]] um from the west edge"
  result sram_gaps [expr {[llength $in_gaps] == 0}] "[llength $in_gaps] cells between the SRAMs"
}

if {$design eq "mullite_hle"} {

  # partitions in two pairs with a narrow channel between each pair
  set banks [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $hardened_blocks} {
      dict set banks [$inst getName] [box_microns [$inst getBBox]]
    }
  }
  set widths {}
  foreach {north south} {u_bank0 u_bank1 u_bank2 u_bank3} {
    if {![dict exists $banks $north] || ![dict exists $banks $south]} {
      lappend widths missing
      continue
    }
    lappend widths [expr {[lindex [dict get $banks $north] 1] - [lindex [dict get $banks $south] 3]}]
  }
  set narrow 1
  foreach width $widths {
    if {![string is double $width] || $width < 0 || $width > [dict get $target max_channel_width]} {
      set narrow 0
    }
  }
  result channel_width $narrow "channels $widths um (at most [dict get $target max_channel_width])"

  # only the bus's port buffers and repeaters in the channels
  set bus_cells [bus_path_cells]
  set in_channels {}
  set channel_boxes {}
  foreach {north south} {u_bank0 u_bank1 u_bank2 u_bank3} {
    if {[dict exists $banks $north] && [dict exists $banks $south]} {
      lassign [dict get $banks $south] x0 y0 x1 y1
      lappend channel_boxes [list $x0 $y1 $x1 [lindex [dict get $banks $north] 1]]
      foreach inst [cells_inside [lindex $channel_boxes end]] {
        if {![dict exists $bus_cells [$inst getName]]} {
          lappend in_channels [$inst getName]
        }
      }
    }
  }
  result channel_cells [expr {[llength $in_channels] == 0}] \
    "[dict size $bus_cells] bus buffers, [llength $in_channels] other cells in the channels [lrange $in_channels 0 4]"

  # hub SRAMs with their pins toward the logic column
  set wrong {}
  set column_x [expr {([lindex $placement_region 0] + [lindex $placement_region 2]) / 2.0}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] in $hardened_blocks} {
      continue
    }
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set west_of_column [expr {$x1 <= $column_x}]
    set facing [expr {[$inst getOrient] in {MY R180} ? "east" : "west"}]
    if {($west_of_column && $facing ne "east") || (!$west_of_column && $facing ne "west")} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  result hub_srams [expr {[llength $wrong] == 0}] "[llength $wrong] SRAMs facing away from the logic column [lrange $wrong 0 4]"
}

# trace each scan chain from its scan_in port
# loads of a net and of the buffers and inverters behind it
# A buffer with an open output ends its branch.
proc loads_past_buffers {net} {
  set loads {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend loads $bterm
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    set frontier $next
  }
  return $loads
}
proc scan_load {net} {
  foreach load [loads_past_buffers $net] {
    if {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
      return $load
    }
  }
  return ""
}
set flop_clock [dict create]
foreach clock [lsort -unique [dict values $scan_chain_clocks]] {
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      dict lappend flop_clock [$inst getName] $clock
    }
  }
}
set on_chain [dict create]
set lengths [dict create]
set chain_faults {}
foreach chain [lsort -integer [dict keys $scan_chain_clocks]] {
  set clock [dict get $scan_chain_clocks $chain]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {$net ne "NULL"} {
    set iterm [scan_load $net]
    if {$iterm eq ""} {
      break
    }
    set inst [$iterm getInst]
    if {[dict exists $on_chain [$inst getName]]} {
      lappend chain_faults "chain $chain meets [$inst getName] twice"
      break
    }
    dict set on_chain [$inst getName] $chain
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  dict set lengths $chain [llength $flops]

  # each flop on this chain's clock alone
  foreach flop $flops {
    set clocks [expr {[dict exists $flop_clock [$flop getName]] ? [dict get $flop_clock [$flop getName]] : {}}]
    if {$clocks ne [list $clock]} {
      lappend chain_faults "chain $chain holds [$flop getName] on {$clocks}"
      break
    }
  }

  # the chain reaches its sink and ends on no first synchronizer stage
  set reached 0
  if {$net ne "NULL"} {
    foreach load [loads_past_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set reached 1
        }
      } elseif {[[[$load getInst] getMaster] isBlock] && [[$load getMTerm] getName] eq "scan_in\[[expr {$chain % 4}]\]"} {
        set reached 1
      }
    }
  }
  if {!$reached} {
    lappend chain_faults "chain $chain does not reach its scan output"
  }
  if {[llength $flops] > 0} {
    foreach pattern $sync_first_stage {
      if {[string match $pattern [[lindex $flops end] getName]]} {
        lappend chain_faults "chain $chain ends on the first stage [[lindex $flops end] getName]"
      }
    }
  }
}
set missing 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![dict exists $on_chain [$inst getName]]} {
    incr missing
  }
}
result chain_cover [expr {$missing == 0 && [dict size $on_chain] > 0}] \
  "[dict size $on_chain] scan flops on chains, $missing on none"
result chain_paths [expr {[llength $chain_faults] == 0}] "[llength $chain_faults] faults [lrange $chain_faults 0 3]"

# chains of one clock balanced to one flop
set spread {}
foreach clock [lsort -unique [dict values $scan_chain_clocks]] {
  set sizes {}
  dict for {chain clock_of_chain} $scan_chain_clocks {
    if {$clock_of_chain eq $clock} {
      lappend sizes [dict get $lengths $chain]
    }
  }
  set sizes [lsort -integer $sizes]
  lappend spread "$clock [lindex $sizes 0]..[lindex $sizes end]"
  if {[lindex $sizes end] - [lindex $sizes 0] > 1} {
    set balanced 0
  }
}
result chain_balance [expr {![info exists balanced]}] [join $spread ", "]

# scan_en reaches every SE pin through buffers and inverter pairs, within
# the fanout limit
set frontier [list [list [[$block findBTerm scan_en] getNet] 0]]
set enabled 0
set inverted 0
set worst_fanout 0
while {[llength $frontier] > 0} {
  set next {}
  foreach entry $frontier {
    lassign $entry net parity
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SE" && [[$inst getMaster] findMTerm SI] ne "NULL"} {
        incr [expr {$parity ? "inverted" : "enabled"}]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        lappend next [list [[$inst findITerm Y] getNet] [expr {$parity ^ [string match INV* $master]}]]
      }
    }
    set worst_fanout [expr {max($worst_fanout, $fanout)}]
  }
  set frontier $next
}
result scan_enable [expr {$enabled == [dict size $on_chain] + $missing && $inverted == 0 && $worst_fanout <= $max_fanout}] \
  "$enabled SE pins reached, $inverted inverted, largest fanout $worst_fanout (limit $max_fanout)"

# spare clusters
# Spares are named spare_cNN_KIND_N, and their tie cells spare_cNN_tielo and
# spare_cNN_tiehi on the nets spare_cNN_lo and spare_cNN_hi.
set spare_kind_cell [dict create tielo TIELOx1_ASAP7_75t_L tiehi TIEHIx1_ASAP7_75t_L]
set spare_kind_tie [dict create]
foreach {kind master count tie} $spare_cells {
  dict set spare_kind_cell $kind $master
  dict set spare_kind_tie $kind $tie
}
dict set spare_kind_cell hdff [dict get $spare_kind_cell dff]
dict set spare_kind_tie hdff [dict get $spare_kind_tie dff]
set spares [dict create]
set spare_clusters [dict create]
set unnamed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {[regexp {^spare_(c[0-9]+)_tie(lo|hi)$} $name -> cluster level]} {
    set kind tie$level
  } elseif {![regexp {^spare_(c[0-9]+)_([a-z0-9]+)_[0-9]+$} $name -> cluster kind]} {
    lappend unnamed $name
    continue
  }
  dict set spares $name [list $inst $cluster $kind]
  dict lappend spare_clusters $cluster $inst
}

# find the grid points that should hold a cluster
# Points in an SRAM, a partition or their halos get none.
set halos {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set halo [expr {[$master getName] in $hardened_blocks ? $bank_halo : $sram_halo}]
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    lappend halos [list "[$inst getName] halo" \
      [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]
  }
}
lassign $spare_region region_x0 region_y0 region_x1 region_y1
lassign $spare_grid columns grid_rows
set grid_points 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$region_x0 + ($column + 0.5) * ($region_x1 - $region_x0) / $columns}]
    set y [expr {$region_y0 + ($row + 0.5) * ($region_y1 - $region_y0) / $grid_rows}]
    set free 1
    foreach area $halos {
      lassign [lindex $area 1] x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set free 0
      }
    }
    incr grid_points $free
  }
}

# count the spares of each kind against the settings
set expected [dict create tielo $grid_points tiehi $grid_points]
foreach {kind master count tie} $spare_cells {
  dict set expected $kind [expr {$grid_points * $count}]
}
set extra_clusters 0
foreach {clock clusters count} $spare_clock_flops {
  dict incr expected hdff [expr {$clusters * $count}]
  incr extra_clusters $clusters
}
set found [dict create]
set wrong_cell {}
dict for {name entry} $spares {
  lassign $entry inst cluster kind
  dict incr found $kind
  if {![dict exists $spare_kind_cell $kind]} {
    lappend wrong_cell "$name (no such kind)"
  } elseif {[[$inst getMaster] getName] ne [dict get $spare_kind_cell $kind]} {
    lappend wrong_cell "$name [[$inst getMaster] getName]"
  }
}
set counted {}
set counts_ok [expr {[llength $wrong_cell] == 0 && [llength $unnamed] == 0 && [dict size $spare_clusters] == $grid_points}]
foreach kind [lsort -unique [concat [dict keys $expected] [dict keys $found]]] {
  set have [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}]
  set want [expr {[dict exists $expected $kind] ? [dict get $expected $kind] : 0}]
  lappend counted "$kind $have/$want"
  if {$have != $want} {
    set counts_ok 0
  }
}
result spare_counts $counts_ok \
  "[dict size $spare_clusters] clusters of $grid_points grid points ($extra_clusters with extra flops): [join $counted {, }];\
  [llength $wrong_cell] of the wrong cell [lrange $wrong_cell 0 3], [llength $unnamed] misnamed [lrange $unnamed 0 3]"

# compare the spares with the places that the place stage wrote
# A metal-only change relies on every spare keeping its cell and place.
set reference [expr {[info exists ::env(SPARE_PLACES)] ? $::env(SPARE_PLACES) : "build/$design/place.spares"}]
set missing {}
set resized {}
set moved {}
set unfixed {}
set listed [dict create]
if {[catch {open $reference} places]} {
  result spare_places 0 "cannot read $reference"
} else {
  set number 0
  set unread {}
  while {[gets $places line] >= 0} {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 5 || ![string is integer [lindex $line 2]] || ![string is integer [lindex $line 3]]} {
      lappend unread "line $number"
      continue
    }
    lassign $line name master x y orient
    dict set listed $name 1
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing $name
    } elseif {[[$inst getMaster] getName] ne $master} {
      lappend resized "$name [[$inst getMaster] getName]"
    } elseif {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
      lappend moved "$name [$inst getLocation] [$inst getOrient]"
    }
    if {$inst ne "NULL" && ![$inst isFixed]} {
      lappend unfixed $name
    }
  }
  close $places
  set unlisted {}
  dict for {name entry} $spares {
    if {![dict exists $listed $name]} {
      lappend unlisted $name
    }
  }
  foreach name $unnamed {
    if {![dict exists $listed $name]} {
      lappend unlisted $name
    }
  }
  set faults [expr {[llength $missing] + [llength $resized] + [llength $moved] + [llength $unlisted] + [llength $unread] + [llength $unfixed]}]
  result spare_places [expr {$faults == 0 && [dict size $listed] > 0}] \
    "[dict size $listed] spares in $reference: [llength $missing] missing [lrange $missing 0 2],\
    [llength $resized] resized [lrange $resized 0 2], [llength $moved] moved [lrange $moved 0 2],\
    [llength $unfixed] not fixed [lrange $unfixed 0 2], [llength $unlisted] not listed [lrange $unlisted 0 2],\
    [llength $unread] lines unread [lrange $unread 0 2]"
}

# follow a net back through buffers and inverters to the input port behind it
# Returns the port and the number of inverters, or an empty port and the cell
# where the walk stopped.
proc source_port {net} {
  set inverters 0
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverters]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list "" "no driver on [$net getName]"]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list "" "[$inst getName] ($master)"]
    }
    incr inverters [string match INV* $master]
    set net [[$inst findITerm A] getNet]
  }
  return [list "" "an open input or a loop"]
}

# check the wiring of each spare
set spare_flop_clock ""
foreach {clock clusters count} $spare_clock_flops {
  set spare_flop_clock $clock
}
set tie_faults {}
set open_faults {}
set clock_faults {}
set enable_faults {}
set flops 0
dict for {name entry} $spares {
  lassign $entry inst cluster kind
  if {[string match tie* $kind]} {
    set level [string range $kind 3 end]
    set net [$block findNet spare_${cluster}_$level]
    set output [$inst findITerm [expr {$level eq "lo" ? "L" : "H"}]]
    if {$net eq "NULL" || $output eq "NULL" || [$output getNet] ne $net} {
      lappend tie_faults "$name does not drive spare_${cluster}_$level"
      continue
    }
    foreach iterm [$net getITerms] {
      set load [[$iterm getInst] getName]
      if {$iterm ne $output && ![string match spare_${cluster}_* $load]} {
        lappend tie_faults "spare_${cluster}_$level reaches $load"
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend tie_faults "spare_${cluster}_$level reaches a port"
    }
    continue
  }
  set is_flop [expr {[[$inst getMaster] findMTerm SI] ne "NULL"}]
  incr flops $is_flop
  set tie_net spare_${cluster}_[expr {[dict exists $spare_kind_tie $kind] ? [dict get $spare_kind_tie $kind] : "lo"}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {$is_flop && $pin eq "QN"} {
        if {$net eq "NULL"} {
          lappend open_faults "$name/QN open"
          continue
        }
        foreach load [loads_past_buffers $net] {
          if {[string match *dbITerm* $load] && ![regexp {^(SI|scan_in)} [[$load getMTerm] getName]]} {
            lappend open_faults "$name/QN reaches [[$load getInst] getName]/[[$load getMTerm] getName]"
          }
        }
      } elseif {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open_faults "$name/$pin drives [$net getName]"
      }
    } elseif {$is_flop && $pin eq "CLK"} {
      set wanted [expr {$kind eq "hdff" ? $spare_flop_clock : $spare_clock}]
      lassign [source_port $net] port detail
      if {$port ne $wanted || $detail % 2} {
        lappend clock_faults "$name/CLK from [expr {$port eq "" ? $detail : "$port with $detail inverters"}]"
      }
    } elseif {$is_flop && $pin eq "SE"} {
      lassign [source_port $net] port detail
      if {$port ne "scan_en" || $detail % 2} {
        lappend enable_faults "$name/SE from [expr {$port eq "" ? $detail : "$port with $detail inverters"}]"
      }
    } elseif {$is_flop && $pin eq "SI"} {
      continue
    } elseif {$net eq "NULL" || [$net getName] ne $tie_net} {
      lappend tie_faults "$name/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
  }
}
result spare_ties [expr {[llength $tie_faults] == 0}] \
  "[llength $tie_faults] inputs off their cluster's tie net or ties reaching other cells [lrange $tie_faults 0 3]"
result spare_outputs [expr {[llength $open_faults] == 0}] \
  "[llength $open_faults] outputs driving a load, flops' QN to the next scan input aside [lrange $open_faults 0 3]"
result spare_clocks [expr {[llength $clock_faults] == 0 && $flops > 0}] \
  "$flops flops, [llength $clock_faults] clocked other than from their clock port through buffers [lrange $clock_faults 0 3]"
result spare_scan_enable [expr {[llength $enable_faults] == 0}] \
  "[llength $enable_faults] SE pins off the scan_en tree [lrange $enable_faults 0 3] (the scan_enable check counts them too)"

# every spare flop on a chain of its own clock
# The chain checks above cover every scan flop, spares included, and this
# names the spares among them.
set chain_faults {}
dict for {name entry} $spares {
  lassign $entry inst cluster kind
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set wanted [expr {$kind eq "hdff" ? $spare_flop_clock : $spare_clock}]
  if {![dict exists $on_chain $name]} {
    lappend chain_faults "$name on no chain"
  } elseif {[dict get $scan_chain_clocks [dict get $on_chain $name]] ne $wanted} {
    lappend chain_faults "$name on chain [dict get $on_chain $name]"
  }
}
result spare_chains [expr {[llength $chain_faults] == 0}] \
  "$flops spare flops, [llength $chain_faults] on no chain or on another clock's [lrange $chain_faults 0 3]"

# keep the spares out of the halos, the pin band and the channels
set forbidden $halos
if {$design eq "hle_bank"} {
  lappend forbidden [list "pin band" [list [expr {$dx1 - $pin_band_width}] $dy0 $dx1 $dy1]]
}
if {[info exists channel_boxes]} {
  foreach box $channel_boxes {
    lappend forbidden [list channel $box]
  }
}
set misplaced {}
dict for {name entry} $spares {
  set box [box_microns [[lindex $entry 0] getBBox]]
  foreach area $forbidden {
    if {[overlaps $box [lindex $area 1]]} {
      lappend misplaced "$name in [lindex $area 0]"
    }
  }
}
result spare_keep_out [expr {[llength $misplaced] == 0}] \
  "[llength $misplaced] spares in [llength $forbidden] halos, keep-outs, bands and channels [lrange $misplaced 0 3]"

# reach of the clusters from every logic cell
set centres {}
dict for {cluster insts} $spare_clusters {
  set box ""
  foreach inst $insts {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    if {$box eq ""} {
      set box [list $x0 $y0 $x1 $y1]
    } else {
      lassign $box bx0 by0 bx1 by1
      set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] [expr {max($by1, $y1)}]]
    }
  }
  lassign $box x0 y0 x1 y1
  lappend centres [list $cluster [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set channel_buffers [dict create]
if {[info exists bus_cells]} {
  dict for {name inst} $bus_cells {
    foreach box $channel_boxes {
      if {[overlaps [box_microns [$inst getBBox]] $box]} {
        dict set channel_buffers $name 1
      }
    }
  }
}
set worst -1.0
set worst_cell ""
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP} || [string match FILLER* [$master getName]]
      || [string match TAPCELL* [$master getName]] || [string match spare_* $name] || [dict exists $channel_buffers $name]} {
    continue
  }
  incr logic_cells
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set nearest ""
  foreach centre $centres {
    set distance [expr {hypot($x - [lindex $centre 1], $y - [lindex $centre 2])}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list [lindex $centre 0] $distance]
    }
  }
  if {$nearest ne "" && [lindex $nearest 1] > $worst} {
    set worst [lindex $nearest 1]
    set worst_cell [format "%s at %.2f %.2f, %.2f um from %s" $name $x $y $worst [lindex $nearest 0]]
  }
}
set spare_reach 20.0
result spare_reach [expr {[llength $centres] > 0 && $logic_cells > 0 && $worst <= $spare_reach}] \
  "$logic_cells logic cells, [dict size $channel_buffers] channel buffers left out, farthest $worst_cell (at most $spare_reach um)"

if {$failures > 0} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: every check passed"
