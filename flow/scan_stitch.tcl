# Scan chain stitching by location

source [file join [file dirname [info script]] scan_common.tcl]
set block [ord::get_db_block]

# group the chains by clock
set chains_of_clock [dict create]
foreach chain [lsort -integer [dict keys $scan_chain_clocks]] {
  dict lappend chains_of_clock [dict get $scan_chain_clocks $chain] $chain
}
set stitched [dict create]
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]

dict for {clock chains} $chains_of_clock {

  # gather the scan flops of this clock
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
      continue
    }
    if {[dict exists $stitched [$inst getName]]} {
      error "flow: [$inst getName] is clocked by [dict get $stitched [$inst getName]] and $clock"
    }
    dict set stitched [$inst getName] $clock
    lappend flops $inst
  }
  set count [llength $chains]
  puts "flow: $clock has [llength $flops] scan flops for $count chains"

  # order the flops along columns, up one and down the next
  set keyed {}
  foreach flop $flops {
    lassign [centre [$flop findITerm SI]] x y
    set column [expr {int($x / $scan_column_width)}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  set ordered [pair_sync_stages $ordered]

  # cut the order into segments of equal length, never inside a pair
  set segments [cut_segments $ordered $count]

  # find where each chain starts and where it must end
  # A scan_in port that already drives a partition's scan input, maybe through
  # its port buffer, ends its chain there; otherwise the chain ends on its own
  # scan_out port.
  set ends [dict create]
  foreach chain $chains {
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL"} {
      error "flow: no port scan_in\[$chain\]"
    }
    set sink [$block findBTerm "scan_out\[$chain\]"]
    set start_net [past_buffers [$start getNet]]
    if {$start_net ne "NULL"} {
      foreach iterm [$start_net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set sink $iterm
        }
      }
    }
    dict set ends $chain [list $start $sink $start_net]
  }

  # give each chain the segment that costs it the least wire
  set assigned [assign_segments $chains $segments $ends]

  foreach chain $chains {
    lassign [dict get $ends $chain] start sink net

    # run the segment in the shorter direction
    set segment [dict get $assigned $chain]
    set reversed [pair_sync_stages [lreverse $segment]]
    if {[chain_length $start $reversed $sink] < [chain_length $start $segment $sink]} {
      set segment $reversed
    }
    if {[is_first_stage [lindex $segment end]]} {
      error "flow: chain $chain would end on the first stage [[lindex $segment end] getName]"
    }

    # connect the scan_in port to the first flop and each flop to the next
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in_net_$chain"]
      $start connect $net
    }
    if {[string match *dbITerm* $sink]} {
      $sink disconnect
    }
    foreach flop $segment {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_net_[$flop getId]"]
        $output connect $net
      }
    }

    # connect the last flop to the partition's chain, or through a buffer to
    # the scan_out port in place of its tie cell
    if {[string match *dbITerm* $sink]} {
      $sink connect $net
      set sink_name "[[$sink getInst] getName]/[[$sink getMTerm] getName]"
    } else {
      set port_net [$sink getNet]
      foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $scan_out_buffer] \
        "scan_out_buffer_$chain"]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $port_net
      set box [[lindex $segment end] getBBox]
      $buffer setLocation [$box xMin] [$box yMin]
      $buffer setPlacementStatus PLACED
      set sink_name [$sink getName]
    }

    set length [chain_length $start $segment $sink]
    puts $report [format "chain %2d  %-5s %5d flops %9.1f um  %s to %s" $chain $clock \
      [llength $segment] $length [$start getName] $sink_name]
    puts "flow: chain $chain on $clock, [llength $segment] flops, [format %.0f $length] um to $sink_name"
  }
}
close $report

# every scan flop must be on a chain
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL" && ![dict exists $stitched [$inst getName]]} {
    error "flow: [$inst getName] is on no chain"
  }
}
