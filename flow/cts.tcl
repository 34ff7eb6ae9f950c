# Clock tree

set timing_corners {slow fast}
source [file join [file dirname [info script]] common.tcl]
source [file join $flow_dir power_report.tcl]
read_design
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# take the SRAMs off the clock net
# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops. They are hung on the register tree once it stands.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $sram_clock_pin]
    $pin disconnect
    lappend sram_pins $pin
  }
}
puts "flow: took [llength $sram_pins] SRAM clock pins off the clock net"

# build the tree from LVT buffers
hold_spare_flops 0
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer
detailed_placement

# time the ports against the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# list the nets of the tree ahead of the clock gates, each with its parent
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

# give each SRAM a clock buffer of its own, spread along the rows above the
# M6 strip
# The SRAMs' clock pins lie at the foot of their pin edges, up to 65 um from
# the nearest row. Stacked in the rows next to the pins, the four buffers
# made the worst static drop of the partition, since cells in the strip are
# fed over M5 alone.
set dbu [$block getDbUnitsPerMicron]
set west 0
foreach pin $sram_pins {
  lassign [$pin getAvgXY] found x y
  set west [expr {max($west, $x)}]
}
set buffers {}
set index 0
foreach pin $sram_pins {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {$west + round(($sram_halo + $index * $sram_clock_spacing) * $dbu)}] \
    [expr {round(($m6_strip_height + 1.0) * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend buffers $buffer
  incr index
}
global_connect
detailed_placement

# feed each buffer from the tree, moving up from the nearest leaf net
# Each SRAM is clocked no later than the flops' mean arrival less
# sram_clock_lead, so the SRAMs' inputs need little hold padding.
proc sram_arrival {pin} {
  estimate_parasitics -placement
  get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise
}
set target [expr {[mean_clock_arrival clk slow] - $sram_clock_lead}]
foreach pin $sram_pins buffer $buffers {
  lassign [$buffer getLocation] x y
  set feed ""
  dict for {net parent} $parents {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$feed eq "" || $distance < $nearest} {
      set feed $net
      set nearest $distance
    }
  }
  [$buffer findITerm A] connect $feed
  while {[sram_arrival $pin] > $target && [dict get $parents $feed] ne ""} {
    set feed [dict get $parents $feed]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
  }
  puts "flow: [[$pin getInst] getName] clocked from [$feed getName] at\
    [format %.1f [sram_arrival $pin]] ps, aiming at [format %.1f $target] ps"
}

# stitch the chains again along the clock tree
source [file join $flow_dir scan_restitch.tcl]
hold_spare_flops 1

report_stage tree_built
report_workload_power tree_built

# repair setup, recover power, then repair hold
repair_timing -setup -setup_margin $setup_margin
recover_power $recovery_margin 1
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin

# repair hold of the shift mode, with scan_en free to change at the mean
# clock arrival
# Held at 1, scan_en would stop the clock at every clock gate in the timer.
# The scan hops are short and direct, so their estimate is close to the
# extracted delay and a margin of a few ps serves.
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
unset_case_analysis [get_ports scan_en]
hold_scan_enable_tree 0
repair_timing -hold -hold_margin $scan_hold_margin
hold_scan_enable_tree 1
set_case_analysis $scan_en_value [get_ports scan_en]
set_dont_use $hold_cells
detailed_placement
check_placement

report_stage cts
report_workload_power cts
report_clock_skew
write_stage
