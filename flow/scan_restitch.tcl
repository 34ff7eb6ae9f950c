# Scan chain stitching along the clock tree

source [file join [file dirname [info script]] scan_common.tcl]
set block [ord::get_db_block]

# loads of a net, and of the buffers and inverters behind it
proc loads_past_buffers {net} {
  set loads {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        lappend loads $bterm
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![string match scan_out_buffer_* [$inst getName]]} {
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

# start net, flops and sink of a stitched chain
proc traced_chain {chain} {
  set start [[ord::get_db_block] findBTerm "scan_in\[$chain\]"]
  set start_net [past_buffers [$start getNet]]
  set net $start_net
  set flops {}
  while 1 {
    set next ""
    set sink ""
    foreach load [loads_past_buffers $net] {
      if {[string match *dbBTerm* $load]} {
        continue
      }
      set inst [$load getInst]
      if {[[$load getMTerm] getName] eq "SI" && [[$inst getMaster] findMTerm SI] ne "NULL"} {
        set next $inst
      } elseif {([[$inst getMaster] isBlock] && [string match scan_in* [[$load getMTerm] getName]]) || \
                [$inst getName] eq "scan_out_buffer_$chain"} {
        set sink $load
      }
    }
    if {$next eq ""} {
      break
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  if {$sink eq ""} {
    error "flow: chain $chain ends at no sink after [llength $flops] flops"
  }
  return [list $start $sink $start_net $flops]
}

# cell that drives a flop's clock pin, and the flop's clock arrival at the
# fast corner
proc clock_leaf {flop} {
  [[[$flop findITerm CLK] getNet] getFirstOutput] getInst
}
proc clock_arrival {flop} {
  set pin [get_pins -of_objects [sta::db_inst_to_sta $flop] -filter "name == CLK"]
  get_property $pin arrival_min_rise
}

# order flops leaf by leaf of the clock tree
# Flops on one leaf share their clock edge, so a hop between them needs no
# hold buffer. From each leaf the order moves to the nearest leaf clocked no
# later than the current one, within the tolerance, because a hop towards an
# earlier clock gains hold slack; only where no such leaf is left does it take
# the nearest leaf. Inside a leaf it takes the nearest flop next.
proc order_along_tree {flops start_point tolerance} {
  set members [dict create]
  foreach flop $flops {
    dict lappend members [[clock_leaf $flop] getName] $flop
  }
  set arrival [dict create]
  set centre_of [dict create]
  dict for {leaf group} $members {
    set sum 0.0
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $group {
      set sum [expr {$sum + [clock_arrival $flop]}]
      lassign [centre [$flop findITerm SI]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $group]
    dict set arrival $leaf [expr {$sum / $count}]
    dict set centre_of $leaf [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }

  set ordered {}
  set here $start_point
  set current ""
  set uphill 0
  while {[dict size $members] > 0} {
    set nearest ""
    set nearest_earlier ""
    dict for {leaf group} $members {
      set span [distance $here [dict get $centre_of $leaf]]
      if {$nearest eq "" || $span < $nearest_span} {
        set nearest $leaf
        set nearest_span $span
      }
      if {$current ne "" && [dict get $arrival $leaf] <= $current + $tolerance && \
          ($nearest_earlier eq "" || $span < $earlier_span)} {
        set nearest_earlier $leaf
        set earlier_span $span
      }
    }
    set leaf [expr {$nearest_earlier ne "" ? $nearest_earlier : $nearest}]
    if {$current ne "" && $nearest_earlier eq ""} {
      incr uphill
    }
    set current [dict get $arrival $leaf]

    set group [dict get $members $leaf]
    dict unset members $leaf
    while {[llength $group] > 0} {
      set best 0
      set best_span ""
      set index 0
      foreach flop $group {
        set span [distance $here [centre [$flop findITerm SI]]]
        if {$best_span eq "" || $span < $best_span} {
          set best $index
          set best_span $span
        }
        incr index
      }
      set flop [lindex $group $best]
      set group [lreplace $group $best $best]
      lappend ordered $flop
      set here [centre [$flop findITerm SI]]
    }
  }
  return [list $ordered $uphill]
}

# remove buffers and inverters that drive nothing any more
proc remove_dangling_buffers {} {
  set removed 0
  while 1 {
    set dangling {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        lappend dangling $inst
      }
    }
    if {[llength $dangling] == 0} {
      return $removed
    }
    foreach inst $dangling {
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}

# group the chains by clock
set chains_of_clock [dict create]
foreach chain [lsort -integer [dict keys $scan_chain_clocks]] {
  dict lappend chains_of_clock [dict get $scan_chain_clocks $chain] $chain
}
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/scan_chains_restitched.rpt w]

dict for {clock chains} $chains_of_clock {

  # trace the chains as stitched at placement
  set ends [dict create]
  set flops {}
  set sum_x 0.0
  set sum_y 0.0
  foreach chain $chains {
    lassign [traced_chain $chain] start sink start_net chain_flops
    dict set ends $chain [list $start $sink $start_net]
    lappend flops {*}$chain_flops
    lassign [centre $start] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set expected 0
  foreach cell [all_registers -clock $clock -cells] {
    if {[[[sta::sta_to_db_inst $cell] getMaster] findMTerm SI] ne "NULL"} {
      incr expected
    }
  }
  if {[llength $flops] != $expected || [llength [lsort -unique $flops]] != $expected} {
    error "flow: the chains of $clock hold [llength $flops] flops, and $clock clocks $expected scan flops"
  }

  # order the flops along the tree from the chains' scan inputs
  set start_point [list [expr {$sum_x / [llength $chains]}] [expr {$sum_y / [llength $chains]}]]
  lassign [order_along_tree $flops $start_point $scan_arrival_tolerance] ordered uphill
  set ordered [pair_sync_stages $ordered]
  set segments [cut_segments $ordered [llength $chains]]
  set assigned [assign_segments $chains $segments $ends]

  # connect each chain's flops in the new order
  foreach chain $chains {
    lassign [dict get $ends $chain] start sink net
    set segment [dict get $assigned $chain]
    if {[is_first_stage [lindex $segment end]]} {
      error "flow: chain $chain would end on the first stage [[lindex $segment end] getName]"
    }
    set hops 0
    set previous ""
    foreach flop $segment {
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $net
      set net [[$flop findITerm QN] getNet]
      if {$previous ne "" && [clock_leaf $previous] ne [clock_leaf $flop]} {
        incr hops
      }
      set previous $flop
    }
    $sink disconnect
    $sink connect $net

    # keep the scan-out buffer beside the chain's last flop
    set sink_inst [$sink getInst]
    if {[string match scan_out_buffer_* [$sink_inst getName]]} {
      set box [[lindex $segment end] getBBox]
      $sink_inst setLocation [$box xMin] [$box yMin]
      $sink_inst setPlacementStatus PLACED
    }

    set length [chain_length $start $segment $sink]
    puts $report [format "chain %2d  %-5s %5d flops %9.1f um  %4d hops between leaves" $chain $clock \
      [llength $segment] $length $hops]
    puts "flow: chain $chain on $clock restitched, [llength $segment] flops,\
      [format %.0f $length] um, $hops hops between leaves"
  }
  puts $report "$clock: $uphill moves to a later leaf"
  puts "flow: $clock has $uphill moves to a later leaf"
}
close $report

# drop the buffers that fed the old order alone
set removed [remove_dangling_buffers]
puts "flow: removed $removed buffers left without loads"
detailed_placement
