# Lever estimates on a copy of the partition

set corner $::env(CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set out_dir $::env(OUT_DIR)
set results [open $out_dir/levers_$corner.tsv w]
puts "levers: hle_bank at $corner, layout $::env(ODB)"

proc result {args} {
  puts $::results [join $args \t]
  puts "levers: [join $args { }]"
}

# read every flavour of the corner's cells and the SRAM
foreach flavor {R L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_2*.lib.gz]
  }
  read_liberty [glob $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_2*.lib]
}
read_liberty $::env(SRAM_LIB)

# read the copy of the final layout and its extracted wires
read_db $::env(ODB)
read_spef $::env(SPEF)
report_parasitic_annotation

# cells of each lever
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram_*"]
set read_pins [get_pins -of_objects $srams -filter "direction == output"]
proc sequential {cell} {
  regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} [get_property $cell ref_name]
}

# combinational cells that a list of pins reaches before any register
proc fanout_cells {pins} {
  set found {}
  set frontier $pins
  while {[llength $frontier]} {
    set next {}
    foreach pin $frontier {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set name [get_full_name $cell]
        if {[dict exists $found $name] || [sequential $cell]} continue
        dict set found $name $cell
        lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
    set frontier $next
  }
  dict values $found
}

set compare_cells {}
set read_fanout [fanout_cells $read_pins]
foreach cell $read_fanout {
  if {[regexp {^X(N)?OR2x(1|2)_} [get_property $cell ref_name]]} {
    lappend compare_cells $cell
  }
}
# every XOR2 and XNOR2 of the logic, spares left out, and those of them that
# compare the stash's stored keys and maps
set every_xor_cells {}
set stash_xor_cells {}
foreach cell [get_cells *] {
  if {![regexp {^X(N)?OR2x(1|2)_} [get_property $cell ref_name]]} continue
  if {[string match spare_* [get_full_name $cell]]} continue
  lappend every_xor_cells $cell
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {[llength $driver] && [string match u_stash.g_entry* [get_full_name [get_cells -of_objects $driver]]]} {
      lappend stash_xor_cells $cell
      break
    }
  }
}
result cells every_xor [llength $every_xor_cells] stash_xor [llength $stash_xor_cells]
set clock_buffers [get_cells sram_clock_buffer_*]
set spare_flops [get_cells spare_*_dff_*]
result cells compare [llength $compare_cells] sram_clock_buffers [llength $clock_buffers] spare_flops [llength $spare_flops]

# swap cells in place, keeping each cell's threshold flavour
proc swap {cells pattern replacement} {
  set swapped {}
  foreach cell $cells {
    set master [get_property $cell ref_name]
    regsub $pattern $master $replacement target
    lappend swapped [list $cell $master]
    replace_cell $cell $target
  }
  return $swapped
}
proc unswap {swapped} {
  foreach entry $swapped {
    lassign $entry cell master
    replace_cell $cell $master
  }
}
proc swap_compare {} {
  swap $::compare_cells {^(X(N)?OR2)x(1|2)_} {\1xp5_}
}
proc swap_every_xor {} {
  swap $::every_xor_cells {^(X(N)?OR2)x(1|2)_} {\1xp5_}
}
proc swap_clock_buffers {} {
  swap $::clock_buffers {^BUFx12f_} {BUFx8_}
}

if {$corner eq "TT"} {
  source [file join [file dirname [info script]] power_levers_tt.tcl]
} else {
  source [file join [file dirname [info script]] power_levers_timing.tcl]
}
close $results
puts "levers: done at $corner"
