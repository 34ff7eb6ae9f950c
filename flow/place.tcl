# Placement

source [file join [file dirname [info script]] common.tcl]
read_design
set_dont_use $dont_use_cells

# buffer the ports
if {$buffer_ports} {
  buffer_ports
}

# timing-driven global placement
global_placement -timing_driven -density $place_density
report_stage global

# stitch the scan chains by location
source [file join $flow_dir scan_stitch.tcl]

# buffer scan_en and repair slew, load and fanout
# The mode's case analysis on scan_en is lifted for this repair, because a
# held port keeps all its loads otherwise and scan_en reaches every flop.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis $scan_en_value [get_ports scan_en]

# legalize
detailed_placement
optimize_mirroring
check_placement

report_stage place
write_stage
