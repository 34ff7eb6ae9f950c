# Placement checks

source [file join [file dirname [info script]] common.tcl]
puts "flow: reading $::env(STAGE_IN)"
read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set failures 0
file mkdir $::env(REPORTS_DIR)
set report [open $::env(REPORTS_DIR)/place_checks.rpt w]

proc result {name ok detail} {
  set line "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
  puts "check: $line"
  puts $::report $line
  if {!$ok} {
    incr ::failures
  }
}

# keep the first lines of a list of faults for the report
proc first_lines {lines} {
  set shown [lrange $lines 0 4]
  if {[llength $lines] > 5} {
    lappend shown "... and [expr {[llength $lines] - 5}] more"
  }
  return [join $shown "; "]
}

# read each mode's constraints and keep the messages of the reader
# A name that matches nothing is only a warning of the timer (STA-0361 to
# STA-0366, and STA-0472 or STA-0473 for a command left with an empty list),
# so every message that read_sdc prints counts as a fault here. The one
# exception is STA-9735 in the modes after the first, which notes that the
# mode defines clk again.
set modes [env_list SDC_FILES]
if {[llength $modes] == 0} {
  error "place_checks: SDC_FILES names no constraint file"
}
foreach sdc $modes {
  set messages {}
  set sdc_output ""
  if {[catch {tee -quiet -variable sdc_output [list read_sdc $sdc]} error_text]} {
    lappend messages $error_text
  }
  foreach line [split $sdc_output \n] {
    if {$sdc ne [lindex $modes 0] && [string match {*STA-9735*} $line]} {
      continue
    }
    if {[regexp {\[(WARNING|ERROR)} $line]} {
      lappend messages [string trim $line]
    }
  }
  result "constraints_match [file tail $sdc]" [expr {[llength $messages] == 0}] \
    "[llength $messages] messages from read_sdc [first_lines $messages]"

  # find endpoints and ports that no constraint times in this mode
  # The constraints of each mode replace those of the one before, since every
  # mode sets the same clock and delays. The case analysis of func on scan_en
  # stays in force in the modes after it.
  tee -quiet -variable setup_output {check_setup -verbose}
  set gaps {}
  foreach line [split $setup_output \n] {
    if {[string trim $line] ne ""} {
      lappend gaps [string trim $line]
    }
  }
  result "constraints_cover [file tail $sdc]" [expr {[llength $gaps] == 0}] \
    "[llength $gaps] lines from check_setup [first_lines $gaps]"
}

# macros placed, fixed, on the grid and inside the core
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set faults {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "$name is [$inst getPlacementStatus]"
  }
  if {$x % $grid != 0 || $y % $grid != 0} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name reaches out of the core"
  }
}

# macros apart from each other and from every standard cell
for {set first 0} {$first < [llength $macros]} {incr first} {
  set box [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend faults "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax] && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax]} {
      lappend faults "[$inst getName] overlaps [$macro getName]"
    }
  }
}

# macro signal pins on the M4 tracks, which the router reaches them by
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set origin [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
foreach macro $macros {
  set off 0
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    if {(([$box yMin] + [$box yMax]) / 2 - $origin) % $pitch != 0} {
      incr off
    }
  }
  if {$off > 0} {
    lappend faults "[$macro getName] has $off pins off the M4 tracks"
  }
}
result macros [expr {[llength $macros] > 0 && [llength $faults] == 0}] \
  "[llength $macros] macros, [llength $faults] faults [first_lines $faults]"

# every supply pin on its net
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply_pins [expr {[llength $open] == 0}] "[llength $open] supply pins on no supply net [first_lines $open]"

# every shape of each supply net joined to the grid
foreach net {VDD VSS} {
  set error_file $::env(REPORTS_DIR)/place_checks.$net.rpt
  file delete $error_file
  if {[catch {check_power_grid -net $net -error_file $error_file} joined]} {
    set joined 0
  }
  result "power_grid $net" [expr {$joined == 1 && ![file exists $error_file]}] \
    [expr {$joined == 1 ? "every shape joined" : "faults in [file tail $error_file]"}]
}

close $report
if {$failures > 0} {
  puts "check: $failures placement checks failed"
  exit 1
}

# write the placed netlist for the equivalence check
# Tap cells have no function and no Liberty, so they are left out.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" && [$master getName] ni $physical} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
puts "check: every placement check passed, netlist in $::env(NETLIST_OUT)"
