# SRAM path slack of one level

set level $::env(LEVEL)
set level_out $::env(LEVEL_OUT)
set mode func
set corner SS
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
puts "sram: $level in $mode at $corner, from $level_out"

# read the corner's cells, the SRAMs and the partition's views
foreach flavor {L SL} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_2*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_2*.lib]
}
foreach sram {fakeram_256x64 fakeram_256x128} {
  read_liberty $lib_dir/$sram.lib
}
foreach block_lib $::env(BLOCK_LIBS) {
  if {![file exists $block_lib]} {
    puts "sram: FAIL, $block_lib is missing"
    exit 1
  }
  read_liberty $block_lib
}

# link the level's final netlist
set netlist $level_out/layout/final.v
if {![file exists $netlist]} {
  puts "sram: FAIL, $netlist is missing"
  exit 1
}
read_verilog $netlist
link_design $level

# annotate the extracted wires
read_spef $level_out/parasitics/$corner.spef
report_parasitic_annotation

# read the level's constraints after the wires, as flat timing does, from
# SDC_ROOT
set ::clock_tree_built 1
set run_dir [pwd]
cd $::env(SDC_ROOT)
read_sdc constraints/$level.$mode.sdc
cd $run_dir
set_propagated_clock [all_clocks]

# find the worst paths from and to the SRAMs
source [file join [file dirname [info script]] sram_paths.tcl]
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram_*"]
puts "sram: [llength $srams] SRAMs: [lsort [lmap sram $srams { get_full_name $sram }]]"
lassign [worst_sram_path from $srams] from_slack from_start from_end
lassign [worst_sram_path to $srams] to_slack to_start to_end
puts [format "sram: worst setup path from an SRAM %.1f ps, %s to %s" $from_slack $from_start $from_end]
puts [format "sram: worst setup path to an SRAM %.1f ps, %s to %s" $to_slack $to_start $to_end]
puts [format "sram: worst setup slack of the level %.1f ps" [worst_slack -max]]

# show both paths in full
report_checks -path_delay max -from [get_pins $from_start] -to [get_pins $from_end] -fields {slew cap fanout} -digits 1
report_checks -path_delay max -from [get_pins $to_start] -to [get_pins $to_end] -fields {slew cap fanout} -digits 1

puts [format "sram-paths: %s from SRAM %.1f ps, to SRAM %.1f ps" $level $from_slack $to_slack]

# hold both to their floors
foreach {direction slack} [list from $from_slack to $to_slack] {
  set floor $::env([string toupper $direction]_FLOOR)
  if {$slack < $floor} {
    puts [format "sram: FAIL, the worst path %s an SRAM has %.1f ps, under its floor of %.1f ps" $direction $slack $floor]
    exit 1
  }
}
puts "sram: PASS, both directions at or above their floors"
