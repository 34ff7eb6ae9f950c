# Top static drop estimate

set timing_corners {typical}
set ::clock_tree_built 1
source [file join [file dirname [info script]] top_common.tcl]
read_design
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
file mkdir $reports

# Give M8 and M9 the resistance of the extraction rules, because the
# platform leaves them at none and the analysis stops on them.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# set the power-virus activity
# Every net and input toggles on the share of clocks that virus_activity
# gives, and the clocks twice a period.
set_power_activity -global -activity $virus_activity
set_power_activity -input -activity $virus_activity
set_power_activity -input_ports [get_ports {clk hclk}] -activity 2.0

# take the macros' powers from the specification and the partitions' runs
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power_mw $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_power_mw $master] * 1e-3}]
  }
}
report_power

# feed each rail where its bumps' pads land on the M9 straps
foreach net {VDD VSS} {
  set sources [open $reports/bumps_$net.vsrc w]
  set bumps [open $reports/bumps.txt]
  while {[gets $bumps line] >= 0} {
    if {[string index $line 0] eq "#" || [lindex $line 0] ne $net} {
      continue
    }
    lassign $line name layer x y
    puts $sources [format "%.3f, %.3f, %.1f, %.3f" $x $y [dict get $m9_strap -width] [expr {$net eq "VDD" ? $supply_volts : 0.0}]]
  }
  close $bumps
  close $sources
  analyze_power_grid -net $net -vsrc $reports/bumps_$net.vsrc \
    -voltage_file $reports/ir_$net.csv -error_file $reports/ir_$net.errors
}
