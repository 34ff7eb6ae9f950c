# Flat timing across the hierarchy

set mode $::env(MODE)
set corner $::env(CORNER)
set top_out $::env(TOP_OUT)
set block_out $::env(BLOCK_OUT)
set setup_bar $::env(SETUP_BAR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set block_instances {u_bank0 u_bank1 u_bank2 u_bank3}
puts "flat: mode $mode, corner $corner"

# read the corner's cells and SRAMs
foreach flavor {L SL} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_2*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_2*.lib]
}
foreach sram {fakeram_256x64 fakeram_256x128} {
  read_liberty $lib_dir/$sram.lib
}

# link both levels' final netlists into one design
foreach netlist [list $block_out/layout/final.v $top_out/layout/final.v] {
  if {![file exists $netlist]} {
    puts "flat: FAIL, $netlist is missing"
    exit 1
  }
  read_verilog $netlist
}
link_design mullite_hle

# annotate every level's extracted wires
read_spef $top_out/parasitics/$corner.spef
foreach instance $block_instances {
  read_spef -path $instance $block_out/parasitics/$corner.spef
}
report_parasitic_annotation

# read the top's constraints after the wires, since the port budgets follow
# the clock tree's arrivals
# Read them from SDC_ROOT, a folder that holds a constraints folder, because
# they source each other by paths from the project's root.
set ::clock_tree_built 1
set run_dir [pwd]
cd $::env(SDC_ROOT)
read_sdc constraints/mullite_hle.$mode.sdc
cd $run_dir
set_propagated_clock [all_clocks]

# Derate the partitions' SRAMs by 10%, as their own constraints do, because
# their Liberty has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# report the worst paths
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1

# report the worst paths that cross a partition's boundary
foreach instance $block_instances {
  report_checks -path_delay max -through [get_pins $instance/*] -digits 1 -format end
  report_checks -path_delay min -through [get_pins $instance/*] -digits 1 -format end
}

# report the worst paths at the SRAMs of the partitions and of the top
source [file join [file dirname [info script]] sram_paths.tcl]
foreach {sram_cell owner} {fakeram_256x128 "partitions'" fakeram_256x64 "top's"} {
  set srams [get_cells -hierarchical -filter "ref_name == $sram_cell"]
  lassign [worst_sram_path from $srams] from_slack from_start from_end
  lassign [worst_sram_path to $srams] to_slack to_start to_end
  puts [format "flat: %s %s %s SRAMs, setup from %.1f ps (%s to %s), to %.1f ps (%s to %s)" \
    $mode $corner $owner $from_slack $from_start $from_end $to_slack $to_start $to_end]
}

# fail on setup slack under the bar or on negative hold slack
set setup [worst_slack -max]
set hold [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
puts [format "flat: %s %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
  $mode $corner $setup $setup_tns $hold $hold_tns]
set failed 0
if {$setup < $setup_bar} {
  puts [format "flat: FAIL in %s at %s, setup WNS %.1f ps is under the bar of %s ps" $mode $corner $setup $setup_bar]
  set failed 1
}
if {$hold < 0} {
  puts [format "flat: FAIL in %s at %s, hold WNS %.1f ps is negative" $mode $corner $hold]
  set failed 1
}
if {$failed} {
  exit 1
}
puts "flat: PASS in $mode at $corner, setup at least $setup_bar ps and hold at least 0 ps"
