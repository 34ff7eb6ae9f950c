# Top level settings

# netlist and libraries
set top_module mullite_hle
set macro_cells {fakeram_256x64}
set hardened_blocks {hle_bank}
set vt_flavors {L SL}

# floorplan
# The die is two partitions wide plus the hub, and two partitions tall plus
# the channel, with a margin of about 2 um all round. The hub width puts the
# top's placed cells, taps and SRAMs at 54% of the hub.
set margin_x 2.052
set margin_y 2.16
set channel_rows 44
set hub_sites 1490
set bank_places {
  u_bank0 {west north R0}
  u_bank1 {west south MX}
  u_bank2 {east north MY}
  u_bank3 {east south R180}
}
set outer_sram_pattern *u_outer*
set descriptor_sram_pattern *u_descriptor*
set sram_gap_to_bank 3.024
set sram_halo 2.16
# Stacked SRAMs stand apart by four rows. Abutted, the end pin of one lies
# 24 nm from the other's M4 obstruction, which the router could not space.
set sram_stack_gap 1.08
set bank_halo 3.024
# The ends are 30 um long, so that the bus's port buffers, spread evenly
# over every row, fill about a quarter of each end.
set channel_end_zone 30.0
set tap_distance 25

# pins
# The bus bits of pt_in and pt_out share their heights, so each bit runs
# straight across. M4 pins stay within the channel, where the partitions
# leave M4 open.
set m6_strip_height 20.0
set bus_pitch {M4 0.096 M6 0.064}
set edge_pitch {M5 0.192 M7 0.256}
set pin_end_clearance 1.0
set north_groups {req_ resp_}
set south_groups {ahb_ {hclk hresetn} {scan_en scan_in scan_out} {clk rst_n}}

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# power grid
# The hub draws about 6 W/mm2 at the power-virus estimate, so its M5 and M6
# straps pair every 2.7 um and M5 takes the wider 0.216 um strap. M8 and M9
# carry power alone and are as wide as the rules allow, paired every 6 um,
# because M9 is thin. The first grid (M5 and M6 every 5.4 um, M8 and M9
# 1.6 um wide every 24 um) dropped 97 mV in the estimate.
set m5_strap {-width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513}
set m7_strap {-width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0}
set m8_strap {-width 2.0 -spacing 1.0 -pitch 6.0}
set m9_strap {-width 2.0 -spacing 1.0 -pitch 6.0}
set sram_m5_strap {-width 0.12 -spacing 0.072 -pitch 4.0 -offset 1.0}
set bump_pitch 48.0

# Each bump is taken as a square pad of a third of the pitch, which lands on
# two or three M9 straps of its net.
set bump_size 16.0

# static drop estimate
# Every net toggles on 30% of the clocks, the clocks on every one. The SRAMs
# take the specification's power and the partitions the power of their own
# netlist at that activity, with their SRAMs.
set virus_activity 0.3
set supply_volts 0.7
set macro_power_mw {fakeram_256x64 1.1 hle_bank 20.4}

# scan
set scan_chain_clocks {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_chain_clocks $chain clk
}
lappend scan_chain_clocks 16 hclk
set scan_column_width 10.0
set scan_out_buffer BUFx2_ASAP7_75t_L
# After the clock tree, each chain moves on to a leaf clocked at most this
# much later than its current one, where the tree offers one.
set scan_arrival_tolerance 1.0
set sync_first_stage {*_sync.meta*}

# placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}
# Hold repair may use the delay cells, which the pattern above bars. They
# take about as many cells as buffers, at less than half a BUFx2's internal
# energy.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set buffer_ports 1
set bus_port_ends {pt_in_* west pt_out_* east}
# The wires across the channel run about 140 um without a repeater, so
# each ends at a crossing buffer at the hub's edge, which the clock tree
# stage puts in. Driven from registers deep in the hub, they reached 0.58 ns
# of slew against the limit of 0.32 ns. The pt_in port buffers are BUFx4f,
# which draw less than the BUFx6f of release 2.4 and keep the slew and the
# flat timing: with them and the BUFx4 leaves below, the block drew 65.905 mW
# at the workload against 66.074 mW, and the flat setup at SS read +24.6 ps.
# A pt_in crossing buffer drives only its register beside it. Without the
# pt_in crossing buffers the registers' hold at FF fell to -2.1 ps, with no
# net left to pad. A pt_out port buffer drives only its pin's 5 fF, but
# receives the crossing wire's slow edge: with a BUFx2 there the flat timing
# of the pt_out paths read 11.1 ps, with a BUFx4f 24.7 ps and with a BUFx6f
# 28.8 ps.
set bus_port_buffer BUFx4f_ASAP7_75t_L
set bus_out_port_buffer BUFx4f_ASAP7_75t_L
set bus_crossing_inverter INVx8_ASAP7_75t_L
set bus_crossing_buffer BUFx6f_ASAP7_75t_L
set bus_in_crossing_buffer BUFx2_ASAP7_75t_L
# The pt_in crossing wires, driven by release 2.4's BUFx6f port buffers, reached
# 0.34 ns of slew at SS with four columns of crossing buffers, and the pt_out
# wires 0.324 ns at the port buffers.
set crossing_columns {pt_in 1 pt_out 3}
set place_density 0.60
set max_fanout 24
set scan_en_value 0

# spare cells
# Each cluster holds the gates that a metal-only change most often needs.
# The kit has no multiplexer, so the AO22 with one of the inverters makes
# one. Entries give the kind, the cell, the count and the tie of its inputs.
set spare_cells {
  dff   SDFHx1_ASAP7_75t_L  2 lo
  nand2 NAND2x1_ASAP7_75t_L 2 hi
  nor2  NOR2x1_ASAP7_75t_L  2 lo
  inv   INVx2_ASAP7_75t_L   2 lo
  inv4  INVx4_ASAP7_75t_L   1 lo
  ao22  AO22x1_ASAP7_75t_L  1 hi
  ao21  AO21x1_ASAP7_75t_L  1 hi
  oa21  OA21x2_ASAP7_75t_L  1 hi
  xor2  XOR2x1_ASAP7_75t_L  1 lo
  buf   BUFx4_ASAP7_75t_L   1 lo
}
set spare_clock clk
# The clusters stand on a grid of 4 by 13 over the hub, between the
# partitions' halos (x and y in um). Points in an SRAM or its halo are left
# out. The two clusters nearest the AHB-Lite slave's flops take two more
# flops each, on hclk.
set spare_region {161.892 2.16 236.304 190.08}
set spare_grid {4 13}
set spare_clock_flops {hclk 2 2}

# clock tree
# The tree builder balances the partitions' clock pins to the insertion delay
# that their timing views give. The SRAMs are hung on the register tree
# afterwards, each from a buffer of its own, because the tree builder would
# clock them on a macro tree well ahead of the flops.
# The tree keeps its BUFx12f and BUFx16f, because without them the
# insertion delay rose by about 40 ps and the request port's registers,
# clocked early, kept 1.4 ps of setup slack at sign-off.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_root_buffer BUFx16f_ASAP7_75t_L
set sram_clock_pin clk
set sram_clock_buffer BUFx4_ASAP7_75t_L
set sram_clock_lead 20
# The pt_out registers take their clock from leaf buffers of their own, fed
# ahead of the flops' mean by the lead. The tree clocks the partitions' flops
# ahead of the top's, so the flat timing's reference for the ports, the mean
# of both levels, lies about 18 ps ahead of the top's own at SS. On the tree
# with the other flops, these registers launched 40 to 60 ps after that
# reference, and the bus outputs read +10.8 ps flat in release 2.4. The feed
# compares the registers' late arrival with the mean, which puts them about
# 15 ps ahead of it as sign-off counts, midway between early and late. A lead
# of 10 ps left one of them 37.7 ps off the mean at SS, against the 41.65 ps
# that sign-off allows a port register, so the lead is 0. With the BUFx4f
# pt_in port buffers, BUFx8 leaves left 24 registers up to 45.0 ps early, so
# the leaves are BUFx4, which also draw less.
set bus_out_leaf_buffer BUFx4_ASAP7_75t_L
set bus_out_leaf_sinks 24
set bus_out_clock_lead 0
# A clock buffer of the SRAMs or the pt_out registers is fed from a tree net
# within the reach, of which the trials are measured, and clocks its sinks
# in the window before its target where it can.
set clock_feed_reach 60.0
set clock_feed_trials 6
set clock_feed_window 15
# The repairs keep 30 ps of setup slack in the flow's timer, because the
# release keeps 20 ps at sign-off and the request port's paths read up to
# 2.5 ps worse there than in the timing ECO stage.
set setup_margin 30
# Power recovery on the extracted wires keeps 30 ps, because this stage read
# 7.4 ps under the top's sign-off, the flat timing 11.3 ps under it again,
# and the release keeps 20 ps flat.
set recovery_margin 30
set hold_margin 10
set scan_hold_margin 3
# The route stage repairs the scan hops to 10 ps, because extraction at the
# fast corner leaves them 2 to 6 ps under the estimate on the global routes.
# A margin of 13 ps gave 5.3 ps against 5.7 ps, so the wider margin alone does
# not hold them.
set route_scan_hold_margin 10
# The flat timing's reference for the ports sits about 18 ps ahead of the
# top's own at SS: release 2.4's first layout read +16.4 ps of hold at the
# top and -1.8 ps flat, on the pt_in paths into the bus's first registers.
# A lead of 12 ps padded none of them, and 30 ps gave +0.6 ps flat.
set bus_in_hold_lead 30

# routing
# Repairs keep slew 20% under the limits, because the estimates read about
# 5% less slew than extraction on long nets in the hub, and 12 pins of one
# such net ended over the limit at the slow corner.
set slew_margin 20
set layer_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0.2 M7 0.2}

# fill
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
