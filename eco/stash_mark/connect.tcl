# Join the patch's spares in the start layout

read_db $::env(START_ODB)
set block [ord::get_db_block]

# read the gate list
set gates {}
set sinks {}
set file [open $::env(PATCH)]
foreach line [split [read $file] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[lindex $line 0] eq "sink"} {
    lappend sinks [lrange $line 1 end]
  } else {
    lappend gates $line
  }
}
close $file
puts "eco: [llength $gates] spares and [llength $sinks] moved pins in $::env(PATCH)"

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# move one pin to a net, lifting dont-touch where the database needs it
# The database refuses to change a pin of a dont-touch instance or net.
set lifted {}
proc move_pin {inst pin name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] eq $name} {
    return 0
  }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend ::lifted "instance [$inst getName]"
  }
  set net [net_named $name]
  foreach touched [list $old $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
      lappend ::lifted "net [$touched getName]"
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  return 1
}

# connect every used spare
set moved 0
foreach gate $gates {
  lassign $gate name kind spare cell
  set inst [$block findInst $spare]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $cell} {
    error "eco: the start has no $cell named $spare"
  }
  foreach pin_net [lrange $gate 6 end] {
    lassign [split $pin_net =] pin net
    incr moved [move_pin $inst $pin $net]
  }
}

# move the read register's and the decode's pins to the patch
foreach sink $sinks {
  lassign $sink name pin net
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: the start has no instance $name"
  }
  incr moved [move_pin $inst $pin $net]
}
puts "eco: moved $moved pins"
foreach item [lsort -unique $::lifted] {
  puts "eco: lifted dont-touch from $item"
}

# hold every spare and tie net again
set held_insts 0
set held_nets 0
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held_insts
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_c\d+_(lo|hi)$} [$net getName]]} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
foreach item [lsort -unique $::lifted] {
  puts "eco: set dont-touch again on $item"
}
puts "eco: $held_insts spares and $held_nets tie nets are dont-touch"

# no pin of a changed net may float, and every new net needs a driver
set changed {}
set file [open $::env(NETS)]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: the changed net $name is not in the layout"
  }
  set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]]
  set drivers [expr {$drivers + [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]]}]
  if {$drivers != 1} {
    error "eco: $name has $drivers drivers"
  }
  lappend changed $net
}
close $file

# remove the changed nets' wires, which the route step lays again
set removed 0
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "eco: removed the wires of $removed of [llength $changed] changed nets"

write_db $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
puts "eco: wrote $::env(STAGE_OUT).odb and $::env(STAGE_OUT).def"
