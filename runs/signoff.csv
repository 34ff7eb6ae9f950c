name,figure,value
hle_bank,cell_area_um2,2012.48
hle_bank,core_area_um2,6487.95
hle_bank,die_area_um2,13802.9
hle_bank,excepted_endpoints,0
hle_bank,exceptions,1
hle_bank,hold_slack_ns,0.008543
hle_bank,period_ns,0.943
hle_bank,setup_slack_ns,0.263065
hle_bank,synth_cells,8258
hle_bank,timed_endpoints,13650
hle_bank,wire_length_um,125801
