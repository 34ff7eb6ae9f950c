# Spare faults for the floorplan check
source flow/common.tcl
read_design
set block [ord::get_db_block]
set fault [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : "places"}]

# free the spares and tie nets that are changed
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 0
  }
}

# move a pin to another net, whatever holds the old one
proc rewire {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
}

if {$fault eq "places"} {

  # move one spare by ten sites
  set inst [$block findInst spare_c03_inv_0]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 540}] $y

  # resize one spare
  [$block findInst spare_c07_buf_0] swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

  # remove one spare
  odb::dbInst_destroy [$block findInst spare_c05_nand2_1]
} elseif {$fault eq "eco"} {

  # read the spares that the change used, with the nets that it set
  set handle [open $::env(SPARE_USED)]
  set used [dict create]
  set order {}
  while {[gets $handle line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] >= 4 && ![string match #* [lindex $words 0]]} {
      dict set used [lindex $words 0] [lrange $words 3 end]
      lappend order [lindex $words 0]
    }
  }
  close $handle

  # join a free gate's input to the output of the first used gate
  foreach name $order {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] findMTerm SI] ne "NULL"} {
      continue
    }
    foreach word [dict get $used $name] {
      set iterm [$inst findITerm [lindex [split $word =] 0]]
      if {$iterm ne "NULL" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set used_gate $name
        set target [$iterm getNet]
        break
      }
    }
    if {[info exists used_gate]} {
      break
    }
  }

  # take a free gate of the same cluster where there is one
  regexp {^spare_(c[0-9]+)_} $used_gate -> cluster
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_c[0-9]+_(nand2|nor2|inv|xor2|buf)_[0-9]+$} $name] && ![dict exists $used $name]} {
      lappend candidates [list [expr {![string match spare_${cluster}_* $name]}] $name]
    }
  }
  set free_gate [lindex [lsort -integer -index 0 [lsort -dictionary -index 1 $candidates]] 0 1]
  set iterm [[$block findInst $free_gate] findITerm A]
  set held [$target isDoNotTouch]
  $target setDoNotTouch 0
  rewire $iterm $target
  $target setDoNotTouch $held
  puts "fault: rewired $free_gate/A to [$target getName], which $used_gate drives"

  # move the first other used spare by ten sites
  foreach name $order {
    if {$name ne $used_gate && [$block findInst $name] ne "NULL"} {
      set inst [$block findInst $name]
      lassign [$inst getLocation] x y
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$x + 540}] $y
      puts "fault: moved $name, which the list gives, by ten sites"
      break
    }
  }

  # hold every spare and tie net again, as the change leaves them
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  foreach net [$block getNets] {
    if {[regexp {^spare_c[0-9]+_(lo|hi)$} [$net getName]]} {
      $net setDoNotTouch 1
    }
  }
} else {

  # tie an input to the other level and another to a neighbour's tie
  set iterm [[$block findInst spare_c01_nor2_0] findITerm A]
  rewire $iterm [$block findNet spare_c01_hi]
  set iterm [[$block findInst spare_c01_nor2_1] findITerm B]
  rewire $iterm [$block findNet spare_c00_lo]

  # load an output
  set net [odb::dbNet_create $block spare_fault_load]
  [[$block findInst spare_c02_xor2_0] findITerm Y] connect $net
  set iterm [[$block findInst spare_c02_inv_1] findITerm A]
  rewire $iterm $net

  # clock a spare flop behind a clock gate and take another off scan_en
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      break
    }
  }
  set iterm [[$block findInst spare_c04_dff_0] findITerm CLK]
  rewire $iterm $gated
  set iterm [[$block findInst spare_c04_dff_1] findITerm SE]
  rewire $iterm [$block findNet spare_c04_lo]

  # move a spare into an SRAM's halo
  set inst [$block findInst spare_c06_buf_0]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation 80000 $y

  # remove the clusters nearest the east edge's middle
  foreach inst [$block getInsts] {
    if {[regexp {^spare_c0[58]_} [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      odb::dbInst_destroy $inst
    }
  }
}

write_db $::env(FAULT_OUT)
puts "fault: wrote $::env(FAULT_OUT) with faults of the $fault"
