# Inner-bank partition settings

# netlist and libraries
set top_module hle_bank
set macro_cells {fakeram_256x128}
set hardened_blocks {}
set vt_flavors {L SL}

# floorplan
# The outline is 2904 sites by 326 rows (156.816 x 88.02 um). The height holds
# the 84 um SRAMs with 4 um of routing space below them, and the width puts
# the placed cells, taps and SRAMs at 54% of the core. The core stops one
# micron short of the east edge to keep the pins clear of the grid.
set die_sites 2904
set die_rows 326
set core_margin_east 1.08
set sram_gap 4.32
set sram_halo 2.16
set m6_strip_height 20.0
set tap_distance 25

# pins
# Groups run from the channel-side (south) end of the east edge to the outer
# end: commands in, then results out.
set pin_pitch 0.096
set pin_end_clearance 1.0

# The partition keeps its own M5 and M6 wires out of a band along the pin
# edge, and M4 to the pins' own tracks there, so that the top can step up
# from every pin. The plan derives the width.
set pin_band_width 0.48
set pin_groups {lk_ mv_ {clk rst scan_en scan_in scan_out} lkr_ mvr_}

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# power grid
set m5_strap {-width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set sram_m5_strap {-width 0.12 -spacing 0.072 -pitch 4.0 -offset 1.0}

# scan
set scan_chain_clocks {0 clk 1 clk 2 clk 3 clk}
set scan_column_width 10.0
set scan_out_buffer BUFx2_ASAP7_75t_L
# After the clock tree, each chain moves on to a leaf clocked at most this
# much later than its current one, where the tree offers one.
set scan_arrival_tolerance 1.0
set sync_first_stage {}

# placement
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}
# The key compare switches every clock, and XOR2xp5 and XNOR2xp5 take about
# 40% less internal energy a transition than the x1 cells, with two thirds of
# their input capacitance. The repairs may size to these two alone of the
# x0.5 cells, because they still hold every net to the slew and capacitance
# limits and hold the cells on SRAM paths, and make sram-paths holds those
# paths to their floors. Synthesis keeps the bar: given the two cells, it
# built a deeper compare behind the SRAMs, whose worst path fell to 233.8 ps
# against a floor of 273.9 ps.
set allowed_cells {XOR2xp5_ASAP7_75t_L XNOR2xp5_ASAP7_75t_L}
# Hold repair alone may use the delay cells, which the pattern above bars.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set buffer_ports 1
set bus_port_ends {}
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
# The clusters stand on a grid of 3 by 4 over the rows east of the SRAMs,
# from the SRAMs' halo to half a micron short of the core's east edge (x and
# y in um).
set spare_region {82.08 0.0 155.196 88.02}
set spare_grid {3 4}
set spare_clock_flops {}

# clock tree
# Flops and clock buffers are LVT. The SRAMs' inputs need 50 ps of hold at
# every corner, which the hold repair pads from the fast corner.
# The tree keeps to BUFx4 and BUFx8, with BUFx12f at the roots and behind
# each clock gate. A BUFx12f draws 1.6 times the internal energy of a BUFx8,
# and as leaves they served 3 to 26 flops.
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set cts_root_buffer BUFx12f_ASAP7_75t_L
set sram_clock_pin clk
# Each SRAM takes a BUFx8 on its clock pin. A BUFx4 there raised the
# clock's slew at the pin to 101 ps, and the worst path from an SRAM lost
# 17.5 ps. A BUFx8 gives 72.5 ps of slew and costs the path from an SRAM
# about 18 ps against a BUFx12f, which release 2.5's partition has to spare
# (311.6 ps against its floor of 273.9 ps), and draws 0.016 mW less.
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_clock_spacing 5.4
set sram_clock_lead 20
set setup_margin 10
# Power recovery keeps 45 ps on the estimated wires of the clock tree stage,
# because the global routes read up to 15 ps worse and the release keeps
# 20 ps at sign-off.
set recovery_margin 45
set hold_margin 10
set scan_hold_margin 3

# routing
set layer_adjustments {M2 0.5 M3 0.3 M4 0.3 M5 0.2 M6 0.2}

# fill
# Synthesis leaves a few SLVT cells, whose implant needs SLVT fillers beside
# them.
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
