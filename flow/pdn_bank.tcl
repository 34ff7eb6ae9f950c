# Partition power grid

source [file join [file dirname [info script]] common.tcl]
read_design

# join every supply pin to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps of the core, with the M6 straps as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap -extend_to_core_ring
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# cross the SRAMs' M4 supply pins with M5 straps of their own
# The halo of half the gap keeps the core's M5 straps out of the gaps, whose
# M5 tracks carry the SRAMs' pin wires.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_cells \
  -halo [expr {$sram_gap / 2}]
add_pdn_stripe -grid sram -layer M5 {*}$sram_m5_strap
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
write_stage
