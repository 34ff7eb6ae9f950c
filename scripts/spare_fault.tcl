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
} elseif {$fault eq "wiring"} {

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
} else {
  error "fault: no fault mode $fault, only places and wiring"
}

write_db $::env(FAULT_OUT)
puts "fault: wrote $::env(FAULT_OUT) with faults of the $fault"
