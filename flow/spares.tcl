# Spare cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]

# boxes that no cluster may stand in
# Macros and hardened blocks keep their halos free of rows, so a cluster
# there would be legalized far from its place.
set keep_out {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set halo [expr {round(([$master getName] in $hardened_blocks ? $bank_halo : $sram_halo) * $dbu)}]
  set box [$inst getBBox]
  lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}

# place the cluster centres on the grid, leaving out those in a keep-out
lassign $spare_region region_x0 region_y0 region_x1 region_y1
lassign $spare_grid columns grid_rows
set centres {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round(($region_x0 + ($column + 0.5) * ($region_x1 - $region_x0) / $columns) * $dbu)}]
    set y [expr {round(($region_y0 + ($row + 0.5) * ($region_y1 - $region_y0) / $grid_rows) * $dbu)}]
    set free 1
    foreach box $keep_out {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        set free 0
      }
    }
    if {$free} {
      lappend centres [list $x $y]
    }
  }
}

# give the extra spare flops of other clocks to the clusters nearest their
# domain's flops
set extra_flops [dict create]
foreach {clock clusters count} $spare_clock_flops {
  set sum_x 0.0
  set sum_y 0.0
  set flops [all_registers -clock $clock -cells]
  foreach cell $flops {
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set domain_x [expr {$sum_x / [llength $flops]}]
  set domain_y [expr {$sum_y / [llength $flops]}]
  set ranked {}
  set index 0
  foreach centre $centres {
    lassign $centre x y
    lappend ranked [list [expr {hypot($x - $domain_x, $y - $domain_y)}] $index]
    incr index
  }
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$clusters - 1}]] {
    dict lappend extra_flops [lindex $entry 1] $clock $count
  }
}

# row nearest to a height, with its orientation
proc nearest_row {y} {
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$best eq "" || abs([$box yMin] - $y) < $best_span} {
      set best $row
      set best_span [expr {abs([$box yMin] - $y)}]
    }
  }
  return $best
}

# nets of the clock ports and of the scan enable at the flops
set clock_nets [dict create]
foreach {clock clusters count} $spare_clock_flops {
  dict set clock_nets $clock [[$block findBTerm $clock] getNet]
}
dict set clock_nets $spare_clock [[$block findBTerm $spare_clock] getNet]
foreach {kind master count tie} $spare_cells {
  if {$kind eq "dff"} {
    set spare_flop $master
  }
}
set scan_enable ""
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set scan_enable [[$inst findITerm SE] getNet]
    break
  }
}

# build each cluster
# Every input but a flop's clock, scan enable and scan input is tied. The
# tie nets and the cells are held against the repairs of later stages; the
# flops are held once the chains are stitched, because the tree builder
# must still reconnect their clock pins.
set report [open $::env(REPORTS_DIR)/spares.rpt w]
set created 0
set index 0
foreach centre $centres {
  lassign $centre x y
  set cluster [format c%02d $index]
  set cells {}
  set ties [dict create]
  foreach {level master pin} {lo TIELOx1_ASAP7_75t_L L hi TIEHIx1_ASAP7_75t_L H} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${cluster}_tie$level]
    set net [odb::dbNet_create $block spare_${cluster}_$level]
    [$tie findITerm $pin] connect $net
    dict set ties $level $net
    lappend cells $tie
  }

  set entries {}
  foreach {kind master count tie} $spare_cells {
    lappend entries $kind $master $count $tie $spare_clock
  }
  if {[dict exists $extra_flops $index]} {
    foreach {clock count} [dict get $extra_flops $index] {
      lappend entries hdff $spare_flop $count lo $clock
    }
  }
  foreach {kind master count tie clock} $entries {
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_${cluster}_${kind}_$copy]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK {$iterm connect [dict get $clock_nets $clock]}
          SE {$iterm connect $scan_enable}
          SI {}
          default {$iterm connect [dict get $ties $tie]}
        }
      }
      lappend cells $inst
    }
  }
  foreach inst $cells {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
  dict for {level net} $ties {
    $net setDoNotTouch 1
  }

  # pack the cluster in two rows about its centre
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set lower [nearest_row [expr {$y - $row_height}]]
  set upper [nearest_row $y]
  set start [expr {(($x - $width / 4) / $site_width) * $site_width}]
  set row $lower
  set cursor $start
  foreach inst $cells {
    if {$row eq $lower && $cursor - $start >= $width / 2} {
      set row $upper
      set cursor $start
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor [[$row getBBox] yMin]
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
    puts $report [format "%-24s %-22s %s" [$inst getName] [[$inst getMaster] getName] $cluster]
    incr created
  }
  incr index
}
close $report
global_connect
puts "flow: placed $created spare cells in [llength $centres] clusters"
