# Anchors and free spares of the start layout

read_db $::env(START_ODB)
set block [ord::get_db_block]
set out [open $::env(ANCHORS_OUT) w]
set dbu [$block getDbUnitsPerMicron]

proc place_of {inst} {
  set box [$inst getBBox]
  return [format "%.3f %.3f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# find the register instances by their RTL names
# The names keep the escapes of the netlist, so the match drops them first.
array set register {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^(u_mover\.u_stash\.count\[\d\]\[\d\]|u_ahb_bridge\.copy_addr\[\d+\]|u_ahb_bridge\.copy_table|u_ahb_bridge\.xfer_rdata\[\d+\]|u_reset_sync\.rst)\$} $name -> rtl]} {
    set register($rtl) $inst
  }
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName] has no net on $pin"
  }
  return [[$iterm getNet] getName]
}

proc register {rtl} {
  if {![info exists ::register($rtl)]} {
    error "eco: the start has no register $rtl"
  }
  return $::register($rtl)
}

# occupancy registers, copied address and table flag: their QN nets
for {set part 0} {$part < 4} {incr part} {
  for {set bit 0} {$bit < 4} {incr bit} {
    set inst [register "u_mover.u_stash.count\[$part\]\[$bit\]"]
    puts $out "anchor nocc$part.$bit [pin_net $inst QN] [place_of $inst]"
  }
}
for {set bit 0} {$bit < 5} {incr bit} {
  set inst [register "u_ahb_bridge.copy_addr\[$bit\]"]
  puts $out "anchor naddr$bit [pin_net $inst QN] [place_of $inst]"
}
set inst [register u_ahb_bridge.copy_table]
puts $out "anchor ntable [pin_net $inst QN] [place_of $inst]"

# read register bits 0 to 3, whose D pins move to the patch
for {set bit 0} {$bit < 4} {incr bit} {
  set inst [register "u_ahb_bridge.xfer_rdata\[$bit\]"]
  puts $out "anchor rdata_old$bit [pin_net $inst D] [place_of $inst]"
  puts $out "sink rdata$bit [$inst getName] D [place_of $inst]"
}

# address bits after their port buffers
# A bit is followed through buffers that are its net's only load.
proc port_bit {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "eco: no port $name"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      return $net
    }
    set buffer [[lindex $loads 0] getInst]
    set net [[$buffer findITerm Y] getNet]
  }
}
for {set bit 4} {$bit < 16} {incr bit} {
  set net [port_bit "ahb_haddr\[$bit\]"]
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  puts $out "anchor haddr$bit [$net getName] [place_of [$driver getInst]]"
}

# the decode's loads of address bit 4
# The address registers take the bit through AO32 multiplexers and the held
# addresses compare it in XOR2 gates. Every other load decodes it.
set net [port_bit "ahb_haddr\[4\]"]
set moved 0
foreach iterm [$net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[regexp {^(AO32|XOR2)} [[$inst getMaster] getName]]} {
    continue
  }
  puts $out "sink decode4 [$inst getName] [[$iterm getMTerm] getName] [place_of $inst]"
  incr moved
}
if {$moved == 0} {
  error "eco: address bit 4 has no decode load"
}

# the engine reset's tree: every net through inverters and buffers, with its
# polarity (1 for rst, 0 for its inverse)
set frontier [list [list [[[register u_reset_sync.rst] findITerm QN] getNet] 0]]
while {[llength $frontier] > 0} {
  lassign [lindex $frontier 0] net polarity
  set frontier [lrange $frontier 1 end]
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend frontier [list $output [expr {[string match INV* $master] ? 1 - $polarity : $polarity}]]
      }
    }
  }
  puts $out "reset [$net getName] $polarity $loads [[[$driver getInst] getMaster] getName] [place_of [$driver getInst]]"
}

# every spare with its pins' nets
foreach inst [$block getInsts] {
  if {![regexp {^spare_c(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> cluster kind]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  puts $out "spare [$inst getName] [[$inst getMaster] getName] $cluster $kind [place_of $inst] [join $pins]"
}
close $out
puts "eco: wrote $::env(ANCHORS_OUT)"
