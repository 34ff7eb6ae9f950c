# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
read_design
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# list the flops that have a scan twin
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx[0-9]+_ASAP7_75t_} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
puts "flow: swapping [llength $flops] flops"

# replace each by its twin under the same name, with SE on scan_en
# SDFH has the pins of DFFHQN plus SE and SI, so D, CLK and QN keep their
# nets. SI stays open until the chains are stitched after global placement.
set swapped 0
foreach inst $flops {
  set name [$inst getName]
  set twin_name [regsub {^DFFHQN} [[$inst getMaster] getName] SDFH]
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL"} {
    error "flow: no scan twin $twin_name for $name"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# fail on any flop left without a twin
# The reset synchronizer's two flops have an asynchronous set, which no scan
# flop has, so they stay plain flops off the chains.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQN} $master]} {
    puts "flow: [$inst getName] ($master) stays off the chains"
    continue
  }
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    error "flow: [$inst getName] ($master) has no scan twin"
  }
}
puts "flow: $swapped flops are scan flops"

write_stage
