date,level,stage,setup_wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,record
2026-12-25,hle_bank,place,180.7,0.0,4.7,,,7407,
2026-12-25,hle_bank,cts,0.0,0.0,-15.3,,,7651,hle_bank_1
2026-12-25,hle_bank,cts,14.6,0.0,5.2,,,,hle_bank_1
2026-12-25,hle_bank,cts,255.9,0.0,9.5,,,7614,hle_bank_1
2026-12-25,hle_bank,route,279.1,0.0,9.4,0,0,7650,hle_bank_2
2026-12-25,hle_bank,signoff,284.4,0.0,9.0,0,0,7622,hle_bank_3
2026-12-25,hle_bank,signoff,284.4,0.0,9.0,0,0,7622,hle_bank_3
2026-12-25,hle_bank,place,186.1,0.0,5.7,,,7407,hle_bank_4
2026-12-25,hle_bank,cts,249.8,0.0,9.3,,,7610,hle_bank_4
2026-12-25,hle_bank,route,264.8,0.0,8.5,0,0,7659,hle_bank_4
2026-12-25,hle_bank,signoff,263.1,0.0,8.5,0,0,7630,hle_bank_4
2026-12-25,hle_bank,signoff,263.1,0.0,8.5,0,0,7630,hle_bank_4
2026-12-25,mullite_hle,place,48.3,0.0,5.3,,,8321,
2026-12-25,mullite_hle,cts,70.3,0.0,10.0,,,8492,
2026-12-25,mullite_hle,route,36.1,0.0,8.5,0,14,,mullite_hle_1
2026-12-25,mullite_hle,route,17.8,0.0,7.5,0,18,8934,mullite_hle_1
2026-12-25,mullite_hle,signoff,35.1,0.0,6.3,0,22,8874,mullite_hle_3
2026-12-25,mullite_hle,place,40.1,0.0,5.0,,,8440,mullite_hle_3
2026-12-25,mullite_hle,cts,34.2,0.0,6.1,,,8771,mullite_hle_3
2026-12-25,mullite_hle,route,27.6,0.0,8.7,0,19,9092,mullite_hle_3
2026-12-25,hle_bank,signoff,263.1,0.0,8.5,0,0,7630,hle_bank_5
2026-12-25,mullite_hle,signoff,28.8,0.0,4.4,0,7,,mullite_hle_4
2026-12-25,mullite_hle,place,22.6,0.0,-1.9,,,8369,mullite_hle_5
2026-12-25,mullite_hle,cts,67.2,0.0,6.2,,,8734,mullite_hle_5
2026-12-25,mullite_hle,route,52.5,0.0,9.0,0,19,9043,mullite_hle_5
2026-12-25,mullite_hle,signoff,76.6,0.0,7.1,0,23,8983,mullite_hle_5
2026-12-25,hle_bank,route,263.5,0.0,8.9,0,0,,mullite_hle_6
2026-12-25,hle_bank,signoff,262.3,0.0,8.7,0,0,,mullite_hle_6
2026-12-25,mullite_hle,cts,40.9,0.0,6.5,,,,mullite_hle_6
2026-12-25,mullite_hle,route,33.1,0.0,9.0,0,0,,mullite_hle_6
2026-12-25,mullite_hle,signoff,48.8,0.0,6.7,0,0,,mullite_hle_6
2026-12-25,mullite_hle,route,26.9,0.0,8.9,0,0,,mullite_hle_ir
2026-12-25,mullite_hle,signoff,64.4,0.0,5.7,,,,mullite_hle_ir
2026-12-25,mullite_hle,route,28.2,0.0,11.1,0,0,,mullite_hle_ir
2026-12-25,mullite_hle,signoff,61.1,0.0,5.3,,,,mullite_hle_ir
2026-12-25,mullite_hle,eco,43.0,0.0,11.6,0,0,,mullite_hle_ir
2026-12-25,hle_bank,signoff,262.3,0.0,8.7,0,0,,clean_signoff
2026-12-25,mullite_hle,signoff,51.1,0.0,10.6,0,0,,clean_signoff
2026-12-25,hle_bank,route,276.6,0.0,6.2,,0,,scan_enable
2026-12-25,hle_bank,timing,277.3,0.0,6.4,,,,scan_enable
2026-12-25,mullite_hle,eco,48.1,0.0,14.0,,2,,scan_enable
2026-12-25,mullite_hle,timing,48.9,0.0,13.9,,,,scan_enable
2026-12-25,hle_bank,signoff,277.3,0.0,9.1,0,0,,release_1_1
2026-12-25,mullite_hle,signoff,64.2,0.0,13.8,0,0,,release_1_1
2026-12-25,hle_bank,signoff,275.0,0.0,9.7,0,0,,release_1_2
2026-12-25,mullite_hle,signoff,59.3,0.0,12.2,0,0,,release_1_2
2026-12-26,mullite_hle_stash_mark,eco,-35.0,-35.0,12.2,,,,release_1_3
2026-12-26,mullite_hle_stash_mark,eco,48.0,0.0,12.2,,,,release_1_3
2026-12-26,hle_bank,signoff,275.0,0.0,9.7,0,0,,release_1_3
2026-12-26,mullite_hle_stash_mark,signoff,55.3,0.0,12.2,0,0,,release_1_3
2026-12-26,mullite_hle_stash_mark,eco,48.0,0.0,12.4,,,,release_1_3_1
2026-12-26,hle_bank,signoff,275.0,0.0,9.7,0,0,,release_1_3_1
2026-12-26,mullite_hle_stash_mark,signoff,55.3,0.0,12.2,0,0,,release_1_3_1
2026-12-26,mullite_hle,place,44.0,0.0,11.6,,,,release_2_0_trial
2026-12-26,hle_bank,place,138.7,0.0,5.3,,,,release_2_0_trial
2026-12-26,hle_bank,cts,124.7,0.0,10.1,,,,release_2_0_trial
2026-12-26,hle_bank,route,122.6,0.0,10.4,,,,release_2_0_trial
2026-12-26,mullite_hle,place,-51.5,-207.3,11.9,,,,release_2_0_trial
2026-12-26,mullite_hle,cts,7.1,0.0,7.0,,,,release_2_0_trial
2026-12-26,mullite_hle,eco,34.6,0.0,13.0,,,,release_2_0_trial
2026-12-26,hle_bank,signoff,130.9,0.0,10.1,0,0,,release_2_0
2026-12-26,mullite_hle,signoff,42.0,0.0,12.8,0,0,,release_2_0
2026-12-26,mullite_hle,signoff_partial,21.2,0.0,11.4,,,,release_2_1_trials
2026-12-26,hle_bank,signoff_partial,132.8,0.0,9.8,,,,release_2_1_trials
2026-12-26,mullite_hle,signoff_partial,27.1,0.0,11.3,,,,release_2_1_trials
2026-12-26,mullite_hle,signoff_partial,32.2,0.0,12.5,,,,release_2_1_trials
2026-12-26,hle_bank,signoff_partial,137.2,0.0,9.7,,,,release_2_1_trials
2026-12-26,mullite_hle,signoff_partial,1.4,0.0,10.7,,,,release_2_1_trials
2026-12-26,mullite_hle,signoff_partial,28.5,0.0,9.8,,,,release_2_1_trials
2026-12-26,mullite_hle,signoff_partial,17.2,0.0,12.6,,,,release_2_1_trials
2026-12-26,mullite_hle,eco,-66.4,-499.0,12.2,,,,release_2_1_trials
2026-12-26,mullite_hle,signoff_partial,34.3,0.0,12.2,,,,release_2_1_trials
2026-12-26,mullite_hle,signoff_partial,26.4,0.0,11.3,,,,release_2_1_trials
2026-12-26,hle_bank,signoff_partial,149.3,0.0,4.5,,,,release_2_1_trials
2026-12-26,mullite_hle,signoff_partial,36.0,0.0,9.6,,,,release_2_1_trials
2026-12-26,mullite_hle,signoff_partial,32.7,0.0,8.2,,,,release_2_1_trials
2026-12-26,hle_bank,signoff,149.3,0.0,4.5,0,0,,release_2_1_trials
2026-12-26,mullite_hle,signoff,32.7,0.0,8.2,0,0,,release_2_1_trials
2026-12-26,mullite_hle,signoff_partial,-16.6,-28.0,12.4,,,,release_2_1_trials
2026-12-26,mullite_hle,signoff_partial,37.6,0.0,11.3,,,,release_2_1_trials
2026-12-26,mullite_hle,signoff_partial,27.1,0.0,10.8,,,,release_2_1_trials
2026-12-26,mullite_hle,signoff_partial,32.7,0.0,8.5,,,,release_2_1_trials
2026-12-26,hle_bank,signoff,149.3,0.0,4.5,0,0,,release_2_1
2026-12-26,mullite_hle,signoff,32.7,0.0,8.5,0,0,,release_2_1
2026-12-26,hle_bank,signoff_partial,145.0,0.0,10.9,,,7524,release_2_2_trials
2026-12-26,hle_bank,signoff_partial,131.1,0.0,10.8,,,7523,release_2_2_trials
2026-12-26,hle_bank,signoff_partial,135.4,0.0,10.9,,,7525,release_2_2_trials
2026-12-26,hle_bank,signoff_partial,189.3,0.0,9.3,,,7459,release_2_2_trials
2026-12-26,hle_bank,signoff_partial,136.4,0.0,10.1,,,7458,release_2_2_trials
2026-12-26,hle_bank,signoff_partial,132.0,0.0,10.4,,,7549,release_2_2_trials
2026-12-26,hle_bank,signoff_partial,150.1,0.0,6.1,,,7571,release_2_2_trials
2026-12-26,hle_bank,signoff_partial,173.3,0.0,10.2,,,7547,release_2_2_trials
2026-12-26,hle_bank,signoff_partial,185.5,0.0,10.6,,,,release_2_2_trials
2026-12-26,hle_bank,signoff_partial,149.5,0.0,9.6,,,,release_2_2_trials
2026-12-26,hle_bank,signoff_partial,125.5,0.0,10.4,,,,release_2_2_trials
2026-12-26,hle_bank,signoff_partial,149.7,0.0,10.9,,,,release_2_2_trials
2026-12-26,hle_bank,signoff_partial,159.6,0.0,7.5,,,,release_2_2_trials
2026-12-26,mullite_hle,signoff_partial,27.1,0.0,11.6,,,,release_2_2_trials
2026-12-26,mullite_hle,signoff_partial,36.9,0.0,12.1,,,,release_2_2_trials
2026-12-26,mullite_hle,signoff_partial,36.0,0.0,10.3,,,,release_2_2_trials
2026-12-26,mullite_hle,signoff_partial,48.4,0.0,10.5,,,,release_2_2_trials
2026-12-26,mullite_hle,signoff_partial,37.4,0.0,12.5,,,,release_2_2_trials
2026-12-26,mullite_hle,signoff_partial,31.2,0.0,12.1,,,,release_2_2_trials
2026-12-26,hle_bank,signoff,159.6,0.0,7.5,0,0,1892,release_2_2
2026-12-26,mullite_hle,signoff,48.4,0.0,10.5,0,0,5112,release_2_2
2026-12-27,mullite_hle,place,-146.4,-12063.0,,,,,release_2_3
2026-12-27,mullite_hle,cts,21.4,0.0,6.9,,,,release_2_3
2026-12-27,mullite_hle,signoff_trial,41.5,0.0,11.9,0,0,5226,release_2_3
2026-12-27,hle_bank,signoff,159.6,0.0,7.5,0,0,1892,release_2_3
2026-12-27,mullite_hle,signoff,41.5,0.0,11.9,0,0,5226,release_2_3
2026-12-27,mullite_hle,place,-124.5,-8888.4,,,,,release_2_4
2026-12-27,mullite_hle,cts,14.0,0.0,6.1,,,,release_2_4
2026-12-27,mullite_hle,signoff_trial,34.7,0.0,12.1,0,,,release_2_4
2026-12-27,mullite_hle,signoff_trial,31.2,0.0,10.8,0,,,release_2_4
2026-12-27,hle_bank,signoff,159.6,0.0,7.5,0,0,1892,release_2_4
2026-12-27,mullite_hle,signoff,31.2,0.0,10.8,0,0,5290,release_2_4
2026-12-27,mullite_hle,signoff_trial,37.8,0.0,11.2,0,,,release_2_5
2026-12-27,hle_bank,signoff_trial,167.1,0.0,9.3,0,,,release_2_5
2026-12-27,mullite_hle,signoff_trial,38.2,0.0,10.5,0,,,release_2_5
2026-12-27,hle_bank,signoff,167.1,0.0,9.3,0,0,1910,release_2_5
2026-12-27,mullite_hle,signoff,38.2,0.0,10.5,0,0,5579,release_2_5
2026-12-27,hle_bank,signoff_trial,182.5,0.0,9.4,0,,,release_2_5
2026-12-27,mullite_hle,signoff_trial,33.2,0.0,11.4,0,,,release_2_5
2026-12-27,hle_bank,signoff,182.5,0.0,9.4,0,0,1902,release_2_5
2026-12-27,mullite_hle,signoff,33.2,0.0,11.4,0,0,5571,release_2_5
2026-12-27,mullite_hle,signoff_trial,38.6,0.0,11.0,0,,,release_2_5
2026-12-27,mullite_hle,signoff_trial,37.0,0.0,11.2,0,,,release_2_5
2026-12-27,mullite_hle,signoff_trial,37.5,0.0,11.2,0,,,release_2_5
2026-12-27,hle_bank,signoff,182.5,0.0,9.4,0,0,1902,release_2_5
2026-12-27,mullite_hle,signoff,37.5,0.0,11.2,0,0,5555,release_2_5
