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
set bank_halo 3.024
set channel_end_zone 15.0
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
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m7_strap {-width 0.544 -spacing 0.512 -pitch 10.8 -offset 2.0}
set m8_strap {-width 1.6 -spacing 2.4 -pitch 24.0}
set m9_strap {-width 1.6 -spacing 2.4 -pitch 24.0}
set sram_m5_strap {-width 0.12 -spacing 0.072 -pitch 4.0 -offset 1.0}
set bump_pitch 48.0

# scan
set scan_chain_clocks {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend scan_chain_clocks $chain clk
}
lappend scan_chain_clocks 16 hclk
set scan_column_width 10.0
set scan_out_buffer BUFx2_ASAP7_75t_L
set sync_first_stage {*_sync.meta*}

# placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}
set buffer_ports 1
set bus_port_ends {pt_in_* west pt_out_* east}
set bus_port_buffer BUFx6f_ASAP7_75t_L
set bus_crossing_inverter INVx8_ASAP7_75t_L
set place_density 0.60
set max_fanout 24
set scan_en_value 0
