# Workload power of a stage

# role of one instance in the power summary
proc power_role {name master} {
  if {[regexp {^ICG} $master]} {
    return "clock gates"
  }
  if {[regexp {^(DFF|SDF)} $master] && ![string match spare_* $name]} {
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
      return "registers $unit"
    }
    return "registers of the level"
  }
  foreach {pattern role} {
    clkbuf_* "clock tree buffers"
    sram_clock_buffer_* "clock tree buffers"
    hold* "hold buffers"
    input* "port buffers"
    output* "port buffers"
    channel_edge_* "channel buffers"
    spare_* "spare cells"
    TAP_* "taps and end caps"
    PHY_* "taps and end caps"
    rebuffer* "repair buffers"
    fanout* "repair buffers"
    load_slew* "repair buffers"
    max_length* "repair buffers"
    split* "repair buffers"
  } {
    if {[string match $pattern $name]} {
      return $role
    }
  }
  return "synthesized logic"
}

# report the power of a stage with the workload activity in ACTIVITY
# The macros (SRAMs and partitions) are listed apart from the level's own
# cells, whose figure the one-line summary gives. Parasitics are estimated as
# report_stage estimates them, so the figure follows the same wires.
proc report_workload_power {name {parasitics placement}} {
  if {![info exists ::env(ACTIVITY)] || $::env(ACTIVITY) eq ""} {
    puts "flow: $name power skipped, no workload activity given (ACTIVITY)"
    return
  }
  if {![file readable $::env(ACTIVITY)]} {
    error "flow: workload activity $::env(ACTIVITY) not found"
  }
  uplevel #0 [list source $::env(ACTIVITY)]
  if {$parasitics ne "extracted"} {
    estimate_parasitics -$parasitics
  }
  set corner_name [lindex $::timing_corners 0]
  set corner [sta::cmd_corner]
  set scope [expr {[llength $::timing_corners] > 1 ? [list -corner $corner_name] : {}}]
  set folder $::env(REPORTS_DIR)
  file mkdir $folder
  set file $folder/$name.power.rpt

  # total and groups
  set out [open $file w]
  puts $out "Workload power of $::design at $name, at the $corner_name corner, activity from $::env(ACTIVITY)"
  puts $out ""
  close $out
  report_power {*}$scope >> $file
  lassign [lrange [sta::design_power $corner] 7 end] sequential - - - combinational - - - clock - - - macro
  set out [open $file a]
  puts $out [format "Groups in mW: sequential %.3f, combinational %.3f, clock %.3f, macro %.3f\n" \
    [expr {$sequential * 1e3}] [expr {$combinational * 1e3}] [expr {$clock * 1e3}] [expr {$macro * 1e3}]]
  close $out
  report_activity_annotation >> $file

  # sum the instances by role, and the macros one by one
  set roles [dict create]
  set macros {}
  set macro_total 0.0
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    lassign [sta::instance_power $inst $corner] internal switching leakage total
    if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
      lappend macros [list [get_full_name $inst] $master $internal $switching $leakage $total]
      set macro_total [expr {$macro_total + $total}]
      continue
    }
    set role [power_role [get_full_name $inst] $master]
    if {![dict exists $roles $role]} {
      dict set roles $role {0 0.0 0.0 0.0 0.0}
    }
    lassign [dict get $roles $role] count sum_internal sum_switching sum_leakage sum_total
    dict set roles $role [list [incr count] [expr {$sum_internal + $internal}] [expr {$sum_switching + $switching}] \
      [expr {$sum_leakage + $leakage}] [expr {$sum_total + $total}]]
  }
  set out [open $file a]
  puts $out "\nOwn cells by role (mW)"
  puts $out [format "%-28s %7s %9s %9s %9s %9s" role cells internal switching leakage total]
  set own {0.0 0.0 0.0 0.0}
  foreach role [lsort [dict keys $roles]] {
    lassign [dict get $roles $role] count internal switching leakage total
    puts $out [format "%-28s %7d %9.4f %9.4f %9.4f %9.4f" $role $count \
      [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
    set own [lmap sum $own part [list $internal $switching $leakage $total] {expr {$sum + $part}}]
  }
  lassign $own internal switching leakage total
  puts $out [format "%-28s %7s %9.4f %9.4f %9.4f %9.4f" "own cells" "" \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
  puts $out "\nMacros, listed apart (mW)"
  foreach macro [lsort -index 0 $macros] {
    lassign $macro inst_name master macro_internal macro_switching macro_leakage macro_sum
    puts $out [format "%-40s %-16s %9.4f %9.4f %9.4f %9.4f" $inst_name $master \
      [expr {$macro_internal * 1e3}] [expr {$macro_switching * 1e3}] [expr {$macro_leakage * 1e3}] [expr {$macro_sum * 1e3}]]
  }
  puts $out ""
  close $out
  report_power {*}$scope -highest_power_instances 20 >> $file

  # take the activity off again
  # The repairs later in the stage size otherwise while pins hold an
  # activity, so the report must leave none behind to keep the layout as a
  # run without it would make it.
  unset_power_activity -input_ports [all_inputs]
  unset_power_activity -pins [get_pins */*]

  puts [format "flow: %s power %.3f mW (internal %.3f, switching %.3f, leakage %.3f mW) at the %s corner,\
    macros %.3f mW apart, in %s" $name [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
    [expr {$leakage * 1e3}] $corner_name [expr {$macro_total * 1e3}] $file]
}
