# Top clock tree

set timing_corners {slow fast}
source [file join [file dirname [info script]] top_common.tcl]
source [file join $flow_dir power_report.tcl]
read_design
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# free the nets into the synchronizers' second stages, which the stitched
# chains no longer need kept
foreach net [synchronizer_nets] {
  $net setDoNotTouch 0
}

# end every wire across the channel at the hub's edge
# The bus registers stand anywhere in the hub, and the wire from one in its
# far column to a port buffer ran up to 220 um with 0.40 ns of slew. Each
# wire now ends at a crossing buffer at the hub's edge on its port's side.
# Each bus register is moved beside its crossing buffer, the second with
# the cells between them, so that the hub's width lies between the two
# registers, where the path has a whole clock. The pt_in buffers then only
# pass the wire's end on to the register, so they are small. As BUFx12f
# driving registers anywhere in the hub they drew about a tenth of the top's
# cell power. The port buffers, which the repairs had made smaller, get
# their size back.
# The crossing buffers and registers of each side are dealt in turn over
# columns one M7 strap pitch apart. Packed in one column at the east edge
# the buffers drew about 3 mW in 200 um2, past the hub's last M7 strap, and
# made the worst drop of the top. Each column further in lengthens the
# crossing wires, so the west side, whose registers receive the wires from
# the port buffers, keeps fewer.
set dbu [$block getDbUnitsPerMicron]
set column_pitch [expr {round([dict get $m7_strap -pitch] * $dbu)}]
set masters [dict create pt_in [[ord::get_db] findMaster $bus_in_crossing_buffer] \
  pt_out [[ord::get_db] findMaster $bus_crossing_buffer]]
set halo [expr {round($bank_halo * $dbu)}]
set hub_x0 [[$block getCoreArea] xMin]
set hub_x1 [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hardened_blocks} {
    set box [$inst getBBox]
    if {[$box xMax] < [[$block getDieArea] xMax] / 2} {
      set hub_x0 [expr {max($hub_x0, [$box xMax])}]
    } else {
      set hub_x1 [expr {min($hub_x1, [$box xMin])}]
    }
  }
}
set added 0
set moved 0
set bus_out_registers {}
set dealt [dict create pt_in 0 pt_out 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match pt_* $name]} {
    continue
  }
  set side [expr {[string match pt_out_* $name] ? "pt_out" : "pt_in"}]
  set port_buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set size [expr {$side eq "pt_out" ? $bus_out_port_buffer : $bus_port_buffer}]
  if {[[$port_buffer getMaster] getName] ne $size} {
    replace_cell [sta::db_inst_to_sta $port_buffer] $size
  }
  set inset [expr {([dict get $dealt $side] % [dict get $crossing_columns $side]) * $column_pitch}]
  dict incr dealt $side
  set master [dict get $masters $side]
  set buffer [odb::dbInst_create $block $master channel_edge_$added]
  set inner [odb::dbNet_create $block channel_edge_net_$added]
  set pin [$bterm getBBox]
  set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
  if {$side eq "pt_out"} {
    set wire [[$port_buffer findITerm A] getNet]
    set driver [$wire getFirstOutput]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $wire
    set x [expr {$hub_x1 - $halo - [$master getWidth] - $inset}]
    set left $x
    set cell [$driver getInst]
    while {$cell ne "NULL"} {
      set left [expr {$left - [[$cell getMaster] getWidth]}]
      $cell setLocation $left $y
      $cell setPlacementStatus PLACED
      if {[[$cell getMaster] isSequential]} {
        lappend bus_out_registers $cell
        incr moved
        break
      }
      set input [$cell findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL" || [[$input getNet] getFirstOutput] eq "NULL"} {
        break
      }
      set cell [[[$input getNet] getFirstOutput] getInst]
    }
  } else {
    set wire [[$port_buffer findITerm Y] getNet]
    set x [expr {$hub_x0 + $halo + $inset}]
    foreach iterm [$wire getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $inner
        set register [$iterm getInst]
        $register setLocation [expr {$x + [$master getWidth]}] $y
        $register setPlacementStatus PLACED
        incr moved
      }
    }
    [$buffer findITerm A] connect $wire
    [$buffer findITerm Y] connect $inner
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  incr added
}
global_connect
legalize_in_hub
puts "flow: ended the wires across the channel at $added crossing buffers, with $moved registers moved\
  beside theirs, in columns [dict values $crossing_columns]"

# take the hub SRAMs off the clock net
set sram_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] in $macro_cells} {
    set pin [$inst findITerm $sram_clock_pin]
    $pin disconnect
    lappend sram_pins $pin
  }
}
puts "flow: took [llength $sram_pins] SRAM clock pins off the clock net"

# take the pt_out registers off the clock net too
# The tree builder would clock them at the flops' mean, which lies after the
# partitions' flops, and the flat timing takes the output budget from the
# mean of both levels. They get leaf buffers of their own after the tree.
set bus_out_pins {}
foreach register $bus_out_registers {
  set pin [$register findITerm CLK]
  $pin disconnect
  lappend bus_out_pins $pin
}
puts "flow: took [llength $bus_out_pins] pt_out register clock pins off the clock net"

# build the trees from LVT buffers
# The partitions' clock pins stay on the tree, which starts them early by the
# insertion delay of their views. The wide rule of the upper levels is kept
# off the nets into the partitions, whose pins stand 96 nm apart.
hold_spare_flops 0
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer -apply_ndr half
legalize_in_hub

# time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# list the buffered nets of the clk tree, each with its parent
set parents [dict create]
set front [list [[$block findBTerm clk] getNet]]
dict set parents [lindex $front 0] ""
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] in [concat $cts_buffers $cts_root_buffer]} {
        set child [[[$iterm getInst] findITerm Y] getNet]
        dict set parents $child $net
        lappend next $child
      }
    }
  }
  set front $next
}

# give the pt_out registers leaf buffers of their own, in runs of each column
set column_of [dict create]
foreach pin $bus_out_pins {
  lassign [[$pin getInst] getLocation] x y
  dict lappend column_of [expr {($hub_x1 - $x) / $column_pitch}] [list $y $pin]
}
set bus_out_buffers {}
set bus_out_sinks {}
set index 0
foreach column [lsort -integer [dict keys $column_of]] {
  set members [lsort -integer -index 0 [dict get $column_of $column]]
  for {set first 0} {$first < [llength $members]} {incr first $bus_out_leaf_sinks} {
    set run [lrange $members $first [expr {$first + $bus_out_leaf_sinks - 1}]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $bus_out_leaf_buffer] bus_out_clock_buffer_$index]
    set net [odb::dbNet_create $block bus_out_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach member $run {
      [lindex $member 1] connect $net
    }
    set middle [lindex $run [expr {[llength $run] / 2}] 1]
    lassign [[$middle getInst] getLocation] x y
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
    lappend bus_out_buffers $buffer
    lappend bus_out_sinks $middle
    incr index
  }
}

# give each SRAM a clock buffer of its own beside its clock pin
set buffers {}
set index 0
foreach pin $sram_pins {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$pin getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend buffers $buffer
  incr index
}
global_connect
legalize_in_hub

# list the tree nets that may feed them, with the arrival at each driver
# The nets into the partitions' clock pins are left out, because the tree
# starts them early by the partitions' insertion delay. Two SRAMs beside the
# partitions were fed from them and clocked about 75 ps ahead of their aim.
estimate_parasitics -placement
set feeds [dict create]
dict for {net parent} $parents {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set into_partition 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $hardened_blocks} {
      set into_partition 1
    }
  }
  if {!$into_partition} {
    set output [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    dict set feeds $net [get_property $output arrival_max_rise]
  }
}

proc clock_arrival {pin} {
  estimate_parasitics -placement
  get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise
}

# feed a clock buffer from the tree net within reach that clocks its sink
# nearest the target, and no later than it where one clocks it within the
# window before it
# The arrival through each net is foretold from that through the nearest one,
# and the nets foretold nearest the target are then measured. A climb from
# the nearest net toward the root overshot by up to 50 ps, because the tree's
# levels lie that far apart near the root.
proc feed_from_tree {buffer sink target} {
  set reach [expr {round($::clock_feed_reach * [[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign [$buffer getLocation] x y
  set nearby {}
  dict for {net arrival} $::feeds {
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    lappend nearby [list $distance $net $arrival]
  }
  set nearby [lsort -integer -index 0 $nearby]
  lassign [lindex $nearby 0] distance nearest nearest_arrival
  set input [$buffer findITerm A]
  $input connect $nearest
  set offset [expr {[clock_arrival $sink] - $nearest_arrival}]
  set foretold {}
  foreach entry $nearby {
    lassign $entry distance net arrival
    if {$distance <= $reach} {
      lappend foretold [list [expr {abs($arrival + $offset - $target)}] $net]
    }
  }
  set measured {}
  foreach entry [lrange [lsort -real -index 0 $foretold] 0 [expr {$::clock_feed_trials - 1}]] {
    set net [lindex $entry 1]
    $input disconnect
    $input connect $net
    lappend measured [list [clock_arrival $sink] $net]
  }
  set early {}
  set gap ""
  foreach entry $measured {
    lassign $entry arrival net
    if {$arrival <= $target && $arrival >= $target - $::clock_feed_window} {
      lappend early $entry
    }
    if {$gap eq "" || abs($arrival - $target) < $gap} {
      set gap [expr {abs($arrival - $target)}]
      set best $net
    }
  }
  if {[llength $early] > 0} {
    set best [lindex [lsort -real -decreasing -index 0 $early] 0 1]
  }
  $input disconnect
  $input connect $best
  return $best
}

# clock the pt_out registers ahead of the flops' mean by the lead
set target [expr {[mean_clock_arrival clk slow] - $bus_out_clock_lead}]
foreach buffer $bus_out_buffers sink $bus_out_sinks {
  set feed [feed_from_tree $buffer $sink $target]
  puts "flow: [$buffer getName] clocked from [$feed getName] at\
    [format %.1f [clock_arrival $sink]] ps, aiming at [format %.1f $target] ps"
}

# clock each SRAM ahead of the flops' mean by the lead
set target [expr {[mean_clock_arrival clk slow] - $sram_clock_lead}]
foreach pin $sram_pins buffer $buffers {
  set feed [feed_from_tree $buffer $pin $target]
  puts "flow: [[$pin getInst] getName] clocked from [$feed getName] at\
    [format %.1f [clock_arrival $pin]] ps, aiming at [format %.1f $target] ps"
}

# report the partitions' clock pins against the flops
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $hardened_blocks} {
    set pin [get_pins [$inst getName]/clk]
    puts "flow: [$inst getName]/clk at [format %.1f [get_property $pin arrival_max_rise]] ps\
      at the slow corner, flops' mean [format %.1f [mean_clock_arrival clk slow]] ps"
  }
}
# stitch the chains again along the clock tree
source [file join $flow_dir scan_restitch.tcl]
hold_spare_flops 1

report_stage tree_built
report_workload_power tree_built

# repair slew and load, then setup and hold
# The mode's case analysis on scan_en is lifted for the slew repair, because
# a held port is not repaired and scan_en reaches every flop.
set crossing [channel_crossing]
set_dont_touch $crossing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis $scan_en_value [get_ports scan_en]
repair_timing -setup -setup_margin $setup_margin

# The flat timing takes the port budgets from the mean clock arrival of both
# levels, which runs ahead of the top's own, so the pt_in paths are repaired
# against an earlier minimum arrival.
set_input_delay {*}[at_mean_arrival clk] -min [expr {-$bus_in_hold_lead}] [get_ports {pt_in_*}]
repair_hold
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {pt_in_*}]
unset_dont_touch $crossing
legalize_in_hub
check_placement

report_stage cts
report_workload_power cts
report_clock_skew
write_stage
