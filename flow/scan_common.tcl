# Scan chain helpers

# centre of a port or of an instance pin's cell, in microns
proc centre {object} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
  } else {
    set box [[$object getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
               [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# wire length of a chain from its start through its flops to its sink
proc chain_length {start flops sink} {
  set length 0.0
  set previous [centre $start]
  foreach flop $flops {
    set here [centre [$flop findITerm SI]]
    set length [expr {$length + [distance $previous $here]}]
    set previous $here
  }
  expr {$length + [distance $previous [centre $sink]]}
}

# net behind the port buffers of a net that drives only a buffer
proc past_buffers {net} {
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# flop that a first synchronizer stage feeds, directly or through one inverter
# The scan input that a stitched stage may also feed is passed over.
proc second_stage {flop} {
  set net [[$flop findITerm QN] getNet]
  foreach hop {0 1} {
    set forward {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "D" && [[$inst getMaster] findMTerm SI] ne "NULL"} {
        return $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend forward [$output getNet]
        }
      }
    }
    if {[llength $forward] != 1} {
      break
    }
    set net [lindex $forward 0]
  }
  error "flow: no second stage found after [$flop getName]"
}

# move every first synchronizer stage just ahead of its second stage
proc pair_sync_stages {flops} {
  foreach pattern $::sync_first_stage {
    foreach flop $flops {
      if {[string match $pattern [$flop getName]]} {
        set second [second_stage $flop]
        set flops [lsearch -all -inline -not -exact $flops $flop]
        set flops [linsert $flops [lsearch -exact $flops $second] $flop]
      }
    }
  }
  return $flops
}

proc is_first_stage {flop} {
  foreach pattern $::sync_first_stage {
    if {[string match $pattern [$flop getName]]} {
      return 1
    }
  }
  return 0
}

# cut an order of flops into segments of equal length, never inside a pair
proc cut_segments {ordered count} {
  set segments {}
  set first 0
  for {set index 1} {$index <= $count} {incr index} {
    set last [expr {$index * [llength $ordered] / $count - 1}]
    if {$last < [llength $ordered] - 1 && [is_first_stage [lindex $ordered $last]]} {
      incr last
    }
    lappend segments [lrange $ordered $first $last]
    set first [expr {$last + 1}]
  }
  return $segments
}

# give each chain the segment that costs it the least wire
# ends holds the start, the sink and the start net of each chain.
proc assign_segments {chains segments ends} {
  set pairs {}
  foreach chain $chains {
    lassign [dict get $ends $chain] start sink
    set index 0
    foreach segment $segments {
      lappend pairs [list [chain_length $start $segment $sink] $chain $index]
      incr index
    }
  }
  set assigned [dict create]
  set taken {}
  foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair cost chain index
    if {![dict exists $assigned $chain] && $index ni $taken} {
      dict set assigned $chain [lindex $segments $index]
      lappend taken $index
    }
  }
  return $assigned
}
