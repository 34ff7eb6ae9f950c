# Shared flow setup

set design $::env(DESIGN)
set flow_dir [file dirname [file normalize [info script]]]
set platform_dir $::env(PLATFORM_DIR)
source $flow_dir/settings/$design.tcl
set_thread_count 8

# words of an environment variable that may be unset
proc env_list {name} {
  if {[info exists ::env($name)]} {
    return [regexp -all -inline {\S+} $::env($name)]
  }
  return {}
}

# technology and cell views
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach cell $macro_cells {
  read_lef $platform_dir/lef/$cell.lef
}
foreach lef [env_list BLOCK_LEFS] {
  read_lef $lef
}

# timing views of the stage's corners
# A stage that sets timing_corners before this file gets those corners, the
# slow one alone otherwise. The SRAMs have a typical view only, which the SDC
# derates.
if {![info exists timing_corners]} {
  set timing_corners {slow}
}
if {[llength $timing_corners] > 1} {
  define_corners {*}$timing_corners
}
set lib_dir $platform_dir/lib/NLDM
foreach corner $timing_corners {
  set tag [dict get {slow SS typical TT fast FF} $corner]
  set scope [expr {[llength $timing_corners] > 1 ? [list -corner $corner] : {}}]
  foreach flavor $vt_flavors {
    foreach group {INVBUF SIMPLE AO OA} {
      read_liberty {*}$scope [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${tag}_nldm_2*.lib.gz]
    }
    read_liberty {*}$scope $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${tag}_nldm_220123.lib
  }
  foreach cell $macro_cells {
    read_liberty {*}$scope $lib_dir/$cell.lib
  }
  foreach lib [env_list BLOCK_LIBS] {
    read_liberty {*}$scope $lib
  }
}

# read the netlist of the first stage, or the database of the last one
proc read_design {} {
  global design top_module
  if {[info exists ::env(STAGE_IN)] && $::env(STAGE_IN) ne ""} {
    puts "flow: reading $::env(STAGE_IN)"
    read_db $::env(STAGE_IN)
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
  } else {
    puts "flow: reading $::env(NETLIST)"
    read_verilog $::env(NETLIST)
    link_design $top_module
  }
  puts "flow: reading $::env(SDC_FILE)"
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# move a placed macro up or down until its signal pins sit on the M4 tracks
proc align_pins_to_tracks {inst direction} {
  set block [ord::get_db_block]
  set grid [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set origin [lindex $grid 0]
  set pitch [expr {[lindex $grid 1] - [lindex $grid 0]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
  set residual [expr {($centre - $origin) % $pitch}]
  set shift [expr {$direction > 0 ? ($pitch - $residual) % $pitch : -$residual}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $shift}]
  return $shift
}

proc report_macro {inst} {
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  lassign [$inst getLocation] x y
  puts [format "flow: %s at %.3f %.3f %s" [$inst getName] [expr {$x / $dbu}] [expr {$y / $dbu}] [$inst getOrient]]
}

# list pin slots on the tracks of one layer between two coordinates
# Slots run along y for a horizontal layer and along x for a vertical one.
proc pin_slots {layer pitch low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set origin [expr {[lindex $tracks 0] / double($dbu)}]
  set step [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
  set stride [expr {max(1, round($pitch / $step))}]
  set slots {}
  for {set track [expr {int(ceil(($low - $origin) / $step))}]} {1} {incr track $stride} {
    set position [expr {$origin + $track * $step}]
    if {$position > $high} {
      break
    }
    lappend slots [list $position $layer]
  }
  return $slots
}

# ports whose names start with a group's prefixes or equal its names, in
# group order
proc ports_of_groups {groups} {
  set ports {}
  foreach group $groups {
    set members {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      set base [regsub {\[[0-9]+\]$} $name {}]
      foreach prefix $group {
        if {([string index $prefix end] eq "_" && [string match $prefix* $base]) || $base eq $prefix} {
          lappend members $name
          break
        }
      }
    }
    lappend ports {*}[lsort -dictionary $members]
  }
  return $ports
}

# spread ports evenly over sorted slots of one edge
# Each pin is pulled in from the edge by half its length, which the placer
# reports for every pin, so that note is silenced.
suppress_message PPL 70
proc place_pins_on_slots {ports slots edge edge_position} {
  set slots [lsort -real -index 0 $slots]
  set count [llength $ports]
  if {$count > [llength $slots]} {
    error "flow: $count ports for [llength $slots] pin slots on the $edge edge"
  }
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $slots [expr {$index * [llength $slots] / $count}]] position layer
    if {$edge in {left right}} {
      set location [list $edge_position $position]
    } else {
      set location [list $position $edge_position]
    }
    place_pin -pin_name [lindex $ports $index] -layer $layer -location $location -force_to_die_boundary
  }
  puts "flow: placed $count pins on [llength $slots] slots of the $edge edge"
}

# save a stage as database and DEF
proc write_stage {} {
  set base $::env(STAGE_OUT)
  file mkdir [file dirname $base]
  write_db $base.odb
  write_def $base.def
  puts "flow: wrote $base.odb and $base.def"
}

# list every endpoint that fails setup, with its worst path's start, logic
# depth and wire share
# The depth counts the cells after the launching register or port. The wire
# share is the part of the data path's delay spent between a driver's output
# and the next input.
proc report_failing {file} {
  set out [open $file w]
  puts $out "# slack_ps depth data_ps wire_pct startpoint endpoint"
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
  foreach path $paths {
    set points [get_property $path points]
    set start_pin [get_property [lindex $points 0] pin]
    set start_inst [expr {[get_property $start_pin is_port] ? "" : [get_full_name [get_property $start_pin instance]]}]
    set depth 0
    set wire 0.0
    set last_out [get_property [lindex $points 0] arrival]
    foreach point [lrange $points 1 end] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin is_port]} {
        set wire [expr {$wire + $arrival - $last_out}]
      } elseif {[get_property $pin direction] eq "output"} {
        if {[get_full_name [get_property $pin instance]] ne $start_inst} {
          incr depth
        }
        set last_out $arrival
      } else {
        set wire [expr {$wire + $arrival - $last_out}]
      }
    }
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set share [expr {$data > 0 ? 100.0 * $wire / $data : 0.0}]
    puts $out [format "%.1f %d %.1f %.1f %s %s" [get_property $path slack] $depth $data $share \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $out
}

# report timing, area and design limits
# Parasitics are estimated from the placement or the global routes; with
# "extracted" the caller has read them already.
proc report_stage {name {parasitics placement}} {
  set folder $::env(REPORTS_DIR)
  file mkdir $folder
  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {fanout cap slew} \
    > $folder/$name.setup.rpt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {fanout cap slew} \
    > $folder/$name.hold.rpt
  report_tns > $folder/$name.summary.rpt
  report_wns >> $folder/$name.summary.rpt
  report_worst_slack -min >> $folder/$name.summary.rpt
  report_design_area >> $folder/$name.summary.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    >> $folder/$name.summary.rpt
  report_failing $folder/$name.failing.txt
  puts "flow: $name setup WNS [format %.1f [worst_slack -max]] ps,\
    TNS [format %.1f [total_negative_slack -max]] ps,\
    hold WNS [format %.1f [worst_slack -min]] ps"
  report_design_area
}

# bar the cells of the level's dont-use list, but for those that its
# settings allow
proc bar_cells {} {
  set_dont_use $::dont_use_cells
  if {[info exists ::allowed_cells]} {
    unset_dont_use $::allowed_cells
  }
}

# set or clear dont-touch on the scan_en net and the buffers of its tree
proc hold_scan_enable_tree {hold} {
  set frontier [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      $net setDoNotTouch $hold
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
          $inst setDoNotTouch $hold
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set frontier $next
  }
}

# set or clear dont-touch on the spare flops
# The tree builder reconnects every clock pin, so a held flop stops it.
proc hold_spare_flops {hold} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] findMTerm SI] ne "NULL"} {
      $inst setDoNotTouch $hold
    }
  }
}

# cells of the logic between a set of nets and the registers, forward to
# their loads or back to their drivers
proc logic_cone {nets direction} {
  set cells [dict create]
  set frontier $nets
  while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [dict exists $cells [$inst getName]]} {
          continue
        }
        dict set cells [$inst getName] $inst
        foreach other [$inst getITerms] {
          set onward [$other getNet]
          if {$onward ne "NULL" && ($direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal])} {
            lappend next $onward
          }
        }
      }
    }
    set frontier $next
  }
  return [dict values $cells]
}

# recover power on paths with slack to spare
# The cells on paths from and to the SRAMs are held, because the SRAMs are
# timed on a typical view that reads about 57 ps faster than a slow-corner
# read would be. With boundary set, so are the cells between the ports and
# the registers, whose budgets are no measure of the slack that the top
# leaves them.
proc recover_power {margin boundary} {
  set block [ord::get_db_block]
  set forward {}
  set back {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::macro_cells} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        lappend forward $net
      } elseif {[$iterm isInputSignal]} {
        lappend back $net
      }
    }
  }
  set held [concat [logic_cone $forward forward] [logic_cone $back back]]
  set sram_cells [llength $held]
  if {$boundary} {
    set inputs {}
    set outputs {}
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {[$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk rst rst_n scan_en}} {
        continue
      }
      if {[$bterm getIoType] eq "INPUT"} {
        lappend inputs $net
      } else {
        lappend outputs $net
      }
    }
    set held [concat $held [logic_cone $inputs forward] [logic_cone $outputs back]]
  }
  set freed {}
  foreach inst $held {
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend freed $inst
    }
  }
  puts "flow: power recovery to $margin ps holds [llength $freed] cells, $sram_cells of them on SRAM paths"
  repair_timing -recover_power 100 -setup_margin $margin
  foreach inst $freed {
    $inst setDoNotTouch 0
  }
}
