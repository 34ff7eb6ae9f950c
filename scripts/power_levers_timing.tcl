# Lever timing at SS or FF

# read the level's constraints from the repository, as the sign-off does
set ::clock_tree_built 1
set run_dir [pwd]
cd $::env(SDC_ROOT)
read_sdc constraints/hle_bank.func.sdc
cd $run_dir
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] sram_paths.tcl]

proc worst_at {cells property} {
  set worst {}
  foreach cell $cells {
    set slack [get_property [get_pins -of_objects $cell -filter "direction == output"] $property]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc report_timing_of {label {swapped_cells {}}} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  lassign [worst_sram_path from $::srams] from_slack from_start from_end
  lassign [worst_sram_path to $::srams] to_slack to_start to_end
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  result $label setup_ps [format %.1f $setup] hold_ps [format %.1f $hold] \
    from_sram_ps [format %.1f $from_slack] to_sram_ps [format %.1f $to_slack] \
    slew_violations $slews cap_violations $caps
  result $label from_sram_path $from_start $from_end to_sram_path $to_start $to_end

  # hold at the swapped cells, and setup and hold through the stash's compare
  if {$swapped_cells eq ""} { set swapped_cells $::compare_cells }
  result $label compare_hold_ps [format %.1f [worst_at $::compare_cells slack_min]] \
    swapped_hold_ps [format %.1f [worst_at $swapped_cells slack_min]]
  result $label stash_setup_ps [format %.1f [worst_at $::stash_xor_cells slack_max]] \
    stash_hold_ps [format %.1f [worst_at $::stash_xor_cells slack_min]]
}

# paths of the write data and of write_row's data pins
proc report_write_paths {} {
  set write_pins [get_pins -of_objects $::srams -filter "name =~ wd_in*"]
  set setup [get_property [lindex [find_timing_paths -path_delay max -to $write_pins] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -to $write_pins] 0] slack]
  set mover [get_ports {mv_key[*] mv_value[*]}]
  set mover_setup [get_property [lindex [find_timing_paths -path_delay max -from $mover] 0] slack]
  set mover_hold [get_property [lindex [find_timing_paths -path_delay min -from $mover] 0] slack]
  result write_paths wd_in_setup_ps [format %.1f $setup] wd_in_hold_ps [format %.1f $hold] \
    mover_setup_ps [format %.1f $mover_setup] mover_hold_ps [format %.1f $mover_hold]
  set spare_clock [get_pins -of_objects $::spare_flops -filter "name == CLK"]
  set worst {}
  foreach pin $spare_clock {
    set slew [get_property $pin slew_max]
    if {$worst eq "" || $slew > $worst} { set worst $slew }
  }
  result spare_clock_pins [llength $spare_clock] worst_slew_ps [format %.1f $worst]
}

report_timing_of base
report_write_paths
foreach {label which} {compare compare buffers buffers both both every every every_buffers every_buffers} {
  set swapped {}
  if {$which in {compare both}} { lappend swapped {*}[swap_compare] }
  if {$which in {every every_buffers}} { lappend swapped {*}[swap_every_xor] }
  if {$which in {buffers both every_buffers}} { lappend swapped {*}[swap_clock_buffers] }
  if {$which in {every every_buffers}} {
    report_timing_of $label $::every_xor_cells
  } else {
    report_timing_of $label
  }
  unswap $swapped
}
report_timing_of restored
