# Final layout of the stash mark ECO

set timing_corners {slow fast}
set ::clock_tree_built 1
source [file join $::env(FLOW_DIR) top_common.tcl]

# read the routed layout
puts "eco: reading $::env(ROUTED_DEF)"
read_def $::env(ROUTED_DEF)
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# hold every spare and tie net again, which DEF does not carry
set held 0
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_c\d+_(lo|hi)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
puts "eco: $held spares are dont-touch"

# the patch moves no cell and leaves no open wire
check_placement
set faults [check_wiring]
if {$faults > 0} {
  error "eco: the wiring has $faults opens or dead ends"
}

# time the layout at both corners on extracted wires
set spef $::env(STAGE_OUT).spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner $timing_corners {
  read_spef -corner $corner $spef
}
report_stage eco_final extracted

# report the paths and wires of the patch
set patch_nets [get_nets eco_stash_*]
puts "eco: [llength $patch_nets] new nets"
report_checks -path_delay max -corner slow -through $patch_nets -group_path_count 5 \
  -fields {fanout cap slew} > $reports/eco_patch.setup.rpt
report_checks -path_delay min -corner fast -through $patch_nets -group_path_count 5 \
  -fields {fanout cap slew} > $reports/eco_patch.hold.rpt
set wires [open $reports/eco_patch.nets.rpt w]
puts $wires "# net driver fanout capacitance_fF slew_ps at the slow corner"
foreach net $patch_nets {
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  set slew [get_property $driver slew_max]
  set load [get_property $net capacitance]
  puts $wires [format "%s %s %d %.2f %.1f" [get_full_name $net] [get_full_name $driver] \
    [expr {[llength [get_pins -of_objects $net]] - 1}] $load $slew]
}
close $wires
puts "eco: wrote $reports/eco_patch.setup.rpt, eco_patch.hold.rpt and eco_patch.nets.rpt"

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
puts "eco: wrote $::env(STAGE_OUT).odb and $::env(STAGE_OUT).def"
