# Worst paths at the SRAMs

# Return the slack, startpoint and endpoint of the worst setup path that the
# SRAMs launch (from) or that ends at one of their inputs (to).
# A search that finds no SRAM or no constrained path is an error, so that a
# missing path never reads as a figure.
proc worst_sram_path {direction srams} {
  if {[llength $srams] == 0} {
    error "no SRAM to time the paths $direction"
  }
  set clock_pins [get_pins -of_objects $srams -filter "is_register_clock == 1"]
  if {$direction eq "from"} {
    set outputs [get_pins -of_objects $srams -filter "direction == output"]
    set path_ends [find_timing_paths -path_delay max -from $clock_pins -through $outputs]
  } else {
    set inputs [get_pins -of_objects $srams -filter "direction == input && is_register_clock == 0"]
    set path_ends [find_timing_paths -path_delay max -to $inputs]
  }

  # pick the worst of the path groups
  set worst {}
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if {$slack > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  if {$worst eq ""} {
    error "no constrained setup path $direction [llength $srams] SRAMs"
  }
  return $worst
}
