# Partition views for the top

set corner $::env(CORNER)
set timing_corners [list $corner]
set ::clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
read_design
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set folder $::env(STAGE_OUT)
file mkdir $folder

# time the routed wires
set spef [file dirname $folder]/views.$corner.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

# write the abstract with the slow view
# The M6 strip is opened to the top's wires, which cross the partition there.
if {$corner eq "slow"} {
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq [$tech findLayer M6]} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $folder/$top_module.lef
  puts "flow: wrote $folder/$top_module.lef"
}

# write the timing view of this corner
set name [expr {$corner eq "slow" ? $top_module : "${top_module}_$corner"}]
write_timing_model -library_name ${top_module}_$corner $folder/$name.lib
puts "flow: wrote $folder/$name.lib"
