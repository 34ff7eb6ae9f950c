# Synthesis of one level

# take the words top= files= sdc= out= threads= blackbox= macro_libs=
array set arg {threads 4 blackbox {} macro_libs {} slvt_max 0.25}
foreach word $argv {
  if {![regexp {^([a-z_]+)=(.*)$} $word -> key value]} {
    error "synth.tcl: cannot read the word '$word'"
  }
  set arg($key) $value
}
foreach key {top files sdc out} {
  if {![info exists arg($key)]} {
    error "synth.tcl: $key= is missing"
  }
}
set top $arg(top)
set out $arg(out)
file mkdir $out
set_thread_count $arg(threads)

# read LVT first, then SLVT logic for the paths that need it
# The first file sets the units (ps, fF). No SLVT flip-flop is read, so every
# register stays LVT. RVT is left out because its cells have the same area.
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
set libs {}
foreach vt {LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib.gz]
  }
  if {$vt eq "LVT"} {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  }
}
puts "synth.tcl: reading [llength $libs] cell libraries"
read_liberty {*}$libs

# read the macros last
foreach lib $arg(macro_libs) {
  puts "synth.tcl: reading macro library $lib"
  read_liberty $lib
}

# bar the cells that placement or scan cannot use
# Fractional-drive cells are barred as in the platform. DFFHQx4 and the other
# flops without a scan twin would block the scan swap after the floorplan.
# Scan flops and clock gates are never inferred, but the clock gates that the
# RTL instantiates stay.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDF* ICG*}

# keep the registers of the RTL, stored as written
# Constant and equal registers stay, so the checks that pair registers with the
# RTL find every one of them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# read the sources
set list_file [open $arg(files)]
set sources {}
foreach line [split [read $list_file] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend sources $line
  }
}
close $list_file
set rtl_options [list -top $top]
foreach module $arg(blackbox) {
  lappend rtl_options -blackbox $module
}
puts "synth.tcl: $top from [llength $sources] files"
read_rtl {*}$rtl_options {*}$sources

# read the functional constraints
read_sdc -read_dir /opt/signoff $arg(sdc)

# keep instantiated clock gates, also those that are always enabled
set gates [get_cells -hierarchical -quiet -filter {ref_name =~ ICG*}]
if {[llength $gates] > 0} {
  puts "synth.tcl: keeping [llength $gates] clock gates"
  set_dont_touch $gates
}

# Lengthen paths between registers by another 5% over the SDC's derate, to
# leave room for what placement and the clock tree lose.
set_layout_estimate -figures {derate 0.05}

# build
synthesize -stages $out/stages

# write the netlist and reports
write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 10 -format end > $out/paths.txt
report_checks -path_count 10 > $out/paths_full.txt

# count cells, flip-flops and the SLVT share
set cells 0
set flops 0
set slvt 0
set macros 0
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  if {[string match fakeram* $ref] || $ref eq "hle_bank"} {
    incr macros
    continue
  }
  incr cells
  if {[string match DFF* $ref]} {
    incr flops
  }
  if {[string match *_ASAP7_75t_SL $ref]} {
    incr slvt
  }
}
set share [expr {$cells > 0 ? double($slvt) / $cells : 0.0}]
set slack [worst_slack -max]
set summary [open $out/summary.txt w]
puts $summary "top $top"
puts $summary "cells $cells"
puts $summary "macros $macros"
puts $summary "flops $flops"
puts $summary "slvt_cells $slvt"
puts $summary [format "slvt_share %.3f" $share]
puts $summary [format "setup_slack_ps %.1f" $slack]
close $summary
puts [format "synth.tcl: %s has %d cells, %d flip-flops, %d macros, SLVT %.1f%%, worst setup slack %.1f ps" \
  $top $cells $flops $macros [expr {100.0 * $share}] $slack]

# fail on too much SLVT
if {$share > $arg(slvt_max)} {
  puts "synth.tcl: SLVT share [format %.3f $share] is over $arg(slvt_max)"
  exit 1
}
