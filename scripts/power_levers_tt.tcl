# Lever power at TT

set frequency [expr {1.0 / 0.833e-9}]
set supply 0.7
set sram_power_mw [expr {4 * 1.9}]

# read the ports' loads and drivers, which the run wrote in pF
set_cmd_units -capacitance pF
source $::env(PORT_SDC)
set_cmd_units -capacitance fF

# set an activity from transitions a second
# The command takes a density in the timer's time unit (ps), while the
# activity property gives it a second.
proc activity_set {kind objects density duty} {
  set_power_activity $kind $objects -density [expr {$density * 1e-12}] -duty $duty
}

# read the sign-off run's activity of every pin and port
set annotation [dict create]
set handle [open $::env(ACTIVITY)]
while {[gets $handle line] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
    dict set annotation [subst -nocommands -novariables $name] [list $density $duty]
  }
}
close $handle
puts "levers: [dict size $annotation] annotated names"
if {[dict size $annotation] == 0} {
  puts "levers: FAIL, no activity in $::env(ACTIVITY)"
  exit 1
}

# annotate pins and ports under the run's names
proc activity_name {object} {
  string map {\\ {} / .} [get_full_name $object]
}
set annotated 0
foreach pin [get_pins -hierarchical *] {
  set name [activity_name $pin]
  if {[dict exists $annotation $name]} {
    lassign [dict get $annotation $name] density duty
    activity_set -pins $pin $density $duty
    incr annotated
  }
}
foreach port [get_ports *] {
  set name [activity_name $port]
  if {[dict exists $annotation $name]} {
    lassign [dict get $annotation $name] density duty
    activity_set -input_ports $port $density $duty
    incr annotated
  }
}
result annotated $annotated

# read the workload runs' toggle rates
source $::env(RATES)

# sum the power of a list of instances, in mW
proc power_of {cells} {
  set sums {0 0 0 0}
  foreach cell $cells {
    set parts [sta::instance_power $cell [sta::cmd_scene]]
    set sums [lmap sum $sums part $parts { expr {$sum + $part * 1e3} }]
  }
  return $sums
}
set every_cell [sta::network_leaf_instances]
proc partition_power {} {
  lassign [power_of $::every_cell] internal switching leakage total
  return [expr {$total + $::sram_power_mw}]
}
proc read_data_power {} {
  lindex [power_of $::srams] 1
}

# keep a pin's activity to put it back later
proc saved_activity {pins} {
  lmap pin $pins { list $pin {*}[lrange [get_property $pin activity] 0 1] }
}
proc restore_activity {saved} {
  foreach entry $saved {
    lassign $entry pin density duty
    activity_set -pins $pin $density $duty
  }
}
proc set_rate {pins rate} {
  foreach pin $pins {
    set duty [lindex [get_property $pin activity] 1]
    activity_set -pins $pin [expr {$rate * $::frequency}] $duty
  }
}
proc pin_cap {pin} {
  set cell [get_cells -of_objects $pin]
  get_property [lindex [get_lib_pins */[get_property $cell ref_name]/[get_property $pin lib_pin_name]] 0] capacitance
}
proc switching_mw {cap_ff density} {
  expr {0.5 * $cap_ff * 1e-15 * $::supply * $::supply * $density * 1e3}
}

# write data held in write_row
# The cone is every cell between the registers and the SRAMs' wd_in pins
# whose every load is an SRAM pin or another cell of the cone. Its pins take
# write_row's toggle rates, its inputs leave the registers' nets, and the
# register costs as much as the cmd_key and cmd_value register would at
# write_row's clock and data rates.
set write_pins [get_pins -of_objects $srams -filter "name =~ wd_in*"]
set write_nets {}
foreach pin $write_pins {
  dict set write_nets [get_full_name [get_nets -of_objects $pin]] 1
}
set cone {}
set frontier [dict keys $write_nets]
while {[llength $frontier]} {
  set next {}
  foreach net_name $frontier {
    foreach driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set cell_name [get_full_name $cell]
      if {[dict exists $cone $cell_name] || [sequential $cell]} continue
      set exclusive 1
      foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
        set load_cell [get_cells -of_objects $load]
        if {[get_property $load_cell ref_name] eq "fakeram_256x128"} continue
        if {![dict exists $cone [get_full_name $load_cell]]} { set exclusive 0 }
      }
      if {!$exclusive} continue
      dict set cone $cell_name 1
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        lappend next [get_full_name [get_nets -of_objects $input]]
      }
    }
  }
  set frontier $next
}
set cone_cells [lmap name [dict keys $cone] { get_cells $name }]
result write_nets [dict size $write_nets] cone_cells [llength $cone_cells]
set masters {}
foreach cell $cone_cells { dict incr masters [get_property $cell ref_name] }
result cone_masters {*}$masters

# the bit that each wd_in net carries
set net_bit {}
foreach pin $write_pins {
  regexp {wd_in\[(\d+)\]} [get_full_name $pin] -> bit
  dict set net_bit [get_full_name [get_nets -of_objects $pin]] $bit
}

# cmd_key and cmd_value flops, which write_row copies
set key_flops [get_cells {cmd_key[*]$_DFF_P_}]
set value_flops [get_cells {cmd_value[*]$_DFF_P_}]
set register_flops [concat $key_flops $value_flops]
result register_flops [llength $register_flops] [lsort -unique [lmap cell $register_flops { get_property $cell ref_name }]]

# the gate and tree buffers of the register's clock
set gate {}
set tree {}
set net [get_nets -of_objects [get_pins -of_objects [lindex $key_flops 0] -filter "name == CLK"]]
while {1} {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set cell [get_cells -of_objects $driver]
  if {[string match ICG* [get_property $cell ref_name]]} {
    set gate $cell
    break
  }
  lappend tree $cell
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
}
set gated_sinks 0
set frontier [get_pins -of_objects $gate -filter "direction == output"]
while {[llength $frontier]} {
  set next {}
  foreach pin $frontier {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if {[string match BUF* [get_property [get_cells -of_objects $load] ref_name]]} {
        lappend next {*}[get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
      } else {
        incr gated_sinks
      }
    }
  }
  set frontier $next
}
result register_gate [get_full_name $gate] [get_property $gate ref_name] tree_buffers [llength $tree] gated_sinks $gated_sinks

proc write_data_lever {wdata_rates row_rates} {
  set saved_all {}

  # cone now and with write_row's rates
  set cone_now [lindex [power_of $::cone_cells] 3]
  set relief 0
  foreach cell $::cone_cells {
    foreach pin [get_pins -of_objects $cell] {
      lappend saved_all {*}[saved_activity [list $pin]]
      set net [get_nets -of_objects $pin]
      set net_name [get_full_name $net]
      if {[dict exists $::net_bit $net_name]} {
        set rate [lindex $wdata_rates [dict get $::net_bit $net_name]]
      } else {
        set rate [expr {[tcl::mathop::+ {*}$row_rates] / [llength $row_rates]}]
      }
      if {[get_property $pin direction] eq "input"} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] && ![dict exists $::cone [get_full_name [get_cells -of_objects $driver]]]} {
          set relief [expr {$relief + [switching_mw [pin_cap $pin] [lindex [get_property $pin activity] 0]]}]
        }
      }
      set_rate [list $pin] $rate
    }
  }
  set cone_new [lindex [power_of $::cone_cells] 3]

  # the register at write_row's rates, from the cmd register's layout
  set flops_now [lindex [power_of $::register_flops] 3]
  set gate_tree_now [lindex [power_of [concat $::gate $::tree]] 3]
  set gclk_rate $::rates(write_gclk)
  set extra_d 0
  foreach flop $::register_flops {
    regexp {cmd_(key|value)\[(\d+)\]} [get_full_name $flop] -> field bit
    set row_bit [expr {$field eq "key" ? $bit + 24 : $bit}]
    set clock_pin [get_pins -of_objects $flop -filter "name == CLK"]
    set data_pin [get_pins -of_objects $flop -filter "name == D"]
    set out_pin [get_pins -of_objects $flop -filter "direction == output"]
    lappend saved_all {*}[saved_activity [list $clock_pin $data_pin $out_pin]]
    set_rate [list $clock_pin] $gclk_rate
    set mover_rate [lindex $::rates(mover_row) $row_bit]
    set_rate [list $data_pin] $mover_rate
    set_rate [list $out_pin] [lindex $row_rates $row_bit]
    set extra_d [expr {$extra_d + [switching_mw [expr {[pin_cap $data_pin] + $::data_wire_ff}] [expr {$mover_rate * $::frequency}]]}]
  }
  set flops_new [lindex [power_of $::register_flops] 3]
  foreach pin [get_pins -of_objects $::gate] {
    lappend saved_all {*}[saved_activity [list $pin]]
  }
  set_rate [get_pins -of_objects $::gate -filter "name == ENA"] $::rates(write_load)
  set_rate [get_pins -of_objects $::gate -filter "name == GCLK"] $gclk_rate
  foreach cell $::tree {
    foreach pin [get_pins -of_objects $cell] {
      lappend saved_all {*}[saved_activity [list $pin]]
    }
    set_rate [get_pins -of_objects $cell] $gclk_rate
  }
  set gate_new [lindex [power_of [list $::gate]] 3]
  set tree_new [expr {[lindex [power_of $::tree] 3] * 128.0 / $::gated_sinks}]
  restore_activity $saved_all

  set register [expr {$flops_new + $gate_new + $tree_new + $extra_d}]
  set saving [expr {$cone_now - $cone_new + $relief - $register}]
  return [list $cone_now $cone_new $relief $flops_new $gate_new $tree_new $extra_d $register $saving]
}

# wire added to each mv_key and mv_value net by a write_row data pin, in fF
# The flops stand beside the cmd register, whose data nets come from the
# same input buffers, so about 5 um of wire is taken.
set data_wire_ff 1.0

# spare flops behind one clock gate a cluster
# The gate's cost is one gate cell on a net of its own with the leaf's
# activity and slew, enable tied low, plus the leaf net's change of load.
set spare_gate_cell $::env(SPARE_GATE)
set clusters {}
foreach flop $spare_flops {
  regexp {^spare_([^_]+)_} [get_full_name $flop] -> cluster
  dict lappend clusters $cluster $flop
}
set leaves {}
foreach flop $spare_flops {
  dict set leaves [get_full_name [get_nets -of_objects [get_pins -of_objects $flop -filter "name == CLK"]]] 1
}
result spare_clusters [dict size $clusters] spare_leaf_nets [dict size $leaves]
set gate_clock_cap [get_property [lindex [get_lib_pins */$spare_gate_cell/CLK] 0] capacitance]
set flop_clock_cap [pin_cap [get_pins -of_objects [lindex $spare_flops 0] -filter "name == CLK"]]

set gates {}
dict for {cluster flops} $clusters {
  set clock_pin [get_pins -of_objects [lindex $flops 0] -filter "name == CLK"]
  set slew [get_property $clock_pin slew_max]
  set inst lever_gate_$cluster
  make_instance $inst $spare_gate_cell
  foreach pin_name {CLK ENA SE GCLK} {
    make_net ${inst}_$pin_name
    connect_pin ${inst}_$pin_name $inst/$pin_name
  }
  set_assigned_transition $slew [get_pins $inst/CLK]
  lappend gates [list [get_cells $inst] $clock_pin]
}
proc spare_lever {} {
  set flops_now [lindex [power_of $::spare_flops] 3]
  set clock_pins [get_pins -of_objects $::spare_flops -filter "name == CLK"]
  set saved [saved_activity $clock_pins]
  activity_set -pins $clock_pins 0 0
  set flops_new [lindex [power_of $::spare_flops] 3]
  restore_activity $saved
  set gate_power 0
  set leaf 0
  foreach entry $::gates {
    lassign $entry inst clock_pin
    lassign [get_property $clock_pin activity] density duty
    activity_set -pins [get_pins -of_objects $inst -filter "name == CLK"] $density $duty
    activity_set -pins [get_pins -of_objects $inst -filter "name != CLK"] 0 0
    set gate_power [expr {$gate_power + [lindex [power_of [list $inst]] 3]}]
    set leaf [expr {$leaf + [switching_mw [expr {$::gate_clock_cap - 2 * $::flop_clock_cap}] $density]}]
  }
  set saving [expr {$flops_now - $flops_new - $gate_power - $leaf}]
  return [list $flops_now $flops_new $gate_power $leaf $saving]
}
proc gates_power {} {
  lindex [power_of [lmap entry $::gates { lindex $entry 0 }]] 3
}

# idle registers behind clock gates
# Each new gate is one cell on nets of its own, its clock pin at the leaf's
# activity and slew. The registers' clock pins leave their leaf nets, which
# take the gate's clock pin instead, and the gated net carries the pins and
# their share of the leaf's wire at the gated rate. read_compare and
# read_tables join the SRAM stage's existing gate, so they add no gate.
set idle_gate_cell $::env(IDLE_GATE)
set idle_groups [dict create \
  clear [get_cells {clear_address[*]*}] \
  valid [get_cells {u_stash.entry_valid[*]*}] \
  match [get_cells {u_stash.match_q[*]*}] \
  read [concat [get_cells {read_compare$*}] [get_cells {read_tables[*]*}]]]
dict for {group flops} $idle_groups {
  result idle_group $group flops [llength $flops] [lsort -unique [lmap cell $flops { get_property $cell ref_name }]]
}
set idle_gate_clock_cap [get_property [lindex [get_lib_pins */$idle_gate_cell/CLK] 0] capacitance]
set idle_gate_enable_cap [get_property [lindex [get_lib_pins */$idle_gate_cell/ENA] 0] capacitance]

# wire of a leaf net for each of its sinks, from its driver's switching power
proc wire_per_sink {net} {
  set driver [get_pins -of_objects $net -filter "direction == output"]
  set density [lindex [get_property $driver activity] 0]
  set switching [lindex [power_of [get_cells -of_objects $driver]] 1]
  set total_ff [expr {$switching * 1e-3 / (0.5 * $::supply * $::supply * $density) * 1e15}]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set pins_ff 0
  foreach load $loads { set pins_ff [expr {$pins_ff + [pin_cap $load]}] }
  return [expr {($total_ff - $pins_ff) / [llength $loads]}]
}

set idle_gates {}
dict for {group flops} $idle_groups {
  if {$group eq "read"} continue
  set clock_pin [get_pins -of_objects [lindex $flops 0] -filter "name == CLK"]
  set inst lever_idle_gate_$group
  make_instance $inst $idle_gate_cell
  foreach pin_name {CLK ENA SE GCLK} {
    make_net ${inst}_$pin_name
    connect_pin ${inst}_$pin_name $inst/$pin_name
  }
  set_assigned_transition [get_property $clock_pin slew_max] [get_pins $inst/CLK]
  dict set idle_gates $group [get_cells $inst]
}

proc idle_lever {group} {
  set flops [dict get $::idle_groups $group]
  set rate $::rates(idle_gclk,$group)
  set clock_pins [get_pins -of_objects $flops -filter "name == CLK"]
  set flops_now [lindex [power_of $flops] 3]
  set saved [saved_activity $clock_pins]
  set_rate $clock_pins $rate
  set flops_new [lindex [power_of $flops] 3]
  restore_activity $saved

  set leaf 0
  set gated 0
  set wire 0
  foreach pin $clock_pins {
    set density [lindex [get_property $pin activity] 0]
    set share [wire_per_sink [get_nets -of_objects $pin]]
    set wire [expr {$wire + $share}]
    set leaf [expr {$leaf - [switching_mw [pin_cap $pin] $density]}]
    set gated [expr {$gated + [switching_mw [expr {[pin_cap $pin] + $share}] [expr {$rate * $::frequency}]]}]
  }
  set gate_power 0
  set enable 0
  if {[dict exists $::idle_gates $group]} {
    set inst [dict get $::idle_gates $group]
    set name [get_full_name $inst]
    lassign [get_property [lindex $clock_pins 0] activity] density duty
    activity_set -pins [get_pins $name/CLK] $density $duty
    activity_set -pins [get_pins $name/SE] 0 0
    set_rate [get_pins $name/ENA] $::rates(idle_enable,$group)
    set_rate [get_pins $name/GCLK] $rate
    set gate_power [lindex [power_of [list $inst]] 3]
    activity_set -pins [get_pins -of_objects $inst] 0 0
    set leaf [expr {$leaf + [switching_mw $::idle_gate_clock_cap $density]}]
    set enable [switching_mw $::idle_gate_enable_cap [expr {$::rates(idle_enable,$group) * $::frequency}]]
  }
  set saving [expr {$flops_now - $flops_new - $gate_power - $leaf - $gated - $enable}]
  return [list $flops_now $flops_new $gate_power $leaf $gated $enable [expr {$wire / [llength $clock_pins]}] $saving]
}

# compare cells and SRAM clock buffers
proc swap_lever {which} {
  set before [partition_power]
  set swapped {}
  if {$which in {compare both}} { lappend swapped {*}[swap_compare] }
  if {$which in {every every_buffers}} { lappend swapped {*}[swap_every_xor] }
  if {$which in {buffers both every_buffers}} { lappend swapped {*}[swap_clock_buffers] }
  set after [partition_power]
  unswap $swapped
  return [expr {$before - $after}]
}

# victim multiplexer behind the four SRAMs' read data
set victim_cells {}
foreach pin $read_pins {
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {[regexp {^AO(32|221)x} [get_property $cell ref_name]]} {
      dict set victim_cells [get_full_name $cell] 1
    }
  }
}
set victim_cells [lmap name [dict keys $victim_cells] { get_cells $name }]
set victim_pins [get_pins -of_objects $victim_cells -filter "direction == output"]
proc victim_crossing {cap_ff} {
  set sum 0
  foreach pin $::victim_pins {
    set sum [expr {$sum + [switching_mw $cap_ff [lindex [get_property $pin activity] 0]]}]
  }
  return $sum
}
result victim_cells [llength $victim_cells]

# report every lever at one activity
proc report_levers {label} {
  set total [partition_power]
  lassign [power_of $::every_cell] internal switching leakage cells
  result $label partition_mw [format %.4f $total] internal [format %.4f $internal] switching [format %.4f $switching] leakage [format %.4f $leakage]
  result $label read_data_mw [format %.4f [read_data_power]]
  set victim [power_of $::victim_cells]
  result $label victim_mux_mw [format %.4f [lindex $victim 3]] crossing_14ff_mw [format %.4f [victim_crossing 14.0]]

  set compare_now [lindex [power_of $::compare_cells] 3]
  set buffers_now [lindex [power_of $::clock_buffers] 3]
  set every_now [lindex [power_of $::every_xor_cells] 3]
  set stash_now [lindex [power_of $::stash_xor_cells] 3]
  result $label compare_now_mw [format %.4f $compare_now] buffers_now_mw [format %.4f $buffers_now] \
    every_xor_now_mw [format %.4f $every_now] stash_xor_now_mw [format %.4f $stash_now]
  foreach which {compare buffers both every every_buffers} {
    result $label swap_$which saving_mw [format %.4f [swap_lever $which]]
  }

  lassign [spare_lever] flops_now flops_new gate_power leaf saving
  result $label spares now_mw [format %.4f $flops_now] gated_mw [format %.4f $flops_new] gates_mw [format %.4f $gate_power] leaf_mw [format %.4f $leaf] saving_mw [format %.4f $saving]

  set idle_total 0
  foreach group {clear valid match read} {
    lassign [idle_lever $group] flops_now flops_new gate_power leaf gated enable wire saving
    set idle_total [expr {$idle_total + $saving}]
    result $label idle_$group now_mw [format %.4f $flops_now] gated_mw [format %.4f $flops_new] gate_mw [format %.4f $gate_power] \
      leaf_mw [format %.4f $leaf] gated_net_mw [format %.4f $gated] enable_mw [format %.4f $enable] \
      wire_ff_per_pin [format %.2f $wire] saving_mw [format %.4f $saving]
  }
  result $label idle saving_mw [format %.4f $idle_total]

  set run [expr {$label eq "signoff" ? "write" : "held"}]
  lassign [write_data_lever $::rates(wdata,$run) $::rates(write_row)] cone_now cone_new relief flops gate tree extra_d register saving
  result $label write_data cone_now_mw [format %.4f $cone_now] cone_new_mw [format %.4f $cone_new] relief_mw [format %.4f $relief] \
    flops_mw [format %.4f $flops] gate_mw [format %.4f $gate] tree_mw [format %.4f $tree] data_load_mw [format %.4f $extra_d] \
    register_mw [format %.4f $register] saving_mw [format %.4f $saving]
}

# sign-off activity, with the gates' own power left out of the partition
activity_set -pins [get_pins -of_objects [lmap entry $gates { lindex $entry 0 }]] 0 0
activity_set -pins [get_pins -of_objects [dict values $idle_gates]] 0 0
set every_cell [lmap cell $every_cell { if {[string match lever_* [get_full_name $cell]]} continue; set cell }]
report_levers signoff

# write data nets at the sign-off's activity against the base run
set sum 0
foreach pin $write_pins { set sum [expr {$sum + [lindex [get_property $pin activity] 0]}] }
result signoff wd_in_mean_rate [format %.5f [expr {$sum / [llength $write_pins] / $frequency}]] \
  base_run_rate [format %.5f [expr {[tcl::mathop::+ {*}$rates(wdata,base)] / 128.0}]]

# rd_out held while ce_in is low
# The read data's fanout is left to the timer to propagate, once from the
# sign-off's rd_out activity and once from the held run's, and the
# difference is taken off the sign-off figure.
set read_cone $read_fanout
set cone_pins [get_pins -of_objects $read_cone]
foreach cell $read_cone {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      lappend cone_pins $load
    }
  }
}
set cone_pins [lsort -unique $cone_pins]
result read_cone cells [llength $read_cone] pins [llength $cone_pins]
unset_power_activity -pins $cone_pins
set sum 0
foreach pin $read_pins { set sum [expr {$sum + [lindex [get_property $pin activity] 0]}] }
result signoff rd_out_mean_rate [format %.5f [expr {$sum / [llength $read_pins] / $frequency}]] \
  base_run_rate [format %.5f [expr {([tcl::mathop::+ {*}$rates(rdata,base,0)] + [tcl::mathop::+ {*}$rates(rdata,base,1)] + [tcl::mathop::+ {*}$rates(rdata,base,2)] + [tcl::mathop::+ {*}$rates(rdata,base,3)]) / 512.0}]]
set propagated_signoff [partition_power]
set read_signoff [read_data_power]
foreach pin $read_pins {
  regexp {^u_table(\d)_slot(\d)\.u_ram/rd_out\[(\d+)\]$} [get_full_name $pin] -> table slot bit
  set index [expr {2 * $table + $slot}]
  set duty [lindex [get_property $pin activity] 1]
  activity_set -pins $pin [expr {[lindex $rates(rdata,held,$index) $bit] * $frequency}] $duty
}
set propagated_held [partition_power]
result propagated signoff_mw [format %.4f $propagated_signoff] held_mw [format %.4f $propagated_held] \
  difference_mw [format %.4f [expr {$propagated_signoff - $propagated_held}]] read_data_signoff_mw [format %.4f $read_signoff]
report_levers held
