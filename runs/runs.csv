run,level,stage,rtl,cells,area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,slvt_pct,minutes,record
01,lsr_lane,synth P=2,snapshot 07:36,23824,4780,,,,,,,5.4,0.1,01_first_synthesis.rst
01,lsr_lane,synth P=1,snapshot 07:36,20451,4214,,,,,,,7.0,0.1,01_first_synthesis.rst
01,meaford_lsr,synth P=2,snapshot 07:36 with fetcher stand-in,206552,31944,,,,,,,7.9,1.0,01_first_synthesis.rst
01,meaford_lsr,synth P=1,snapshot 07:36 with fetcher stand-in,146307,24297,,,,,,,8.6,0.5,01_first_synthesis.rst
01,lsr_lane,synth P=2,snapshot 10:16,23824,4780,,,,,,,5.4,0.1,01_first_synthesis.rst
01,lsr_lane,synth P=1,snapshot 10:16,20451,4214,,,,,,,7.0,0.1,01_first_synthesis.rst
01,meaford_lsr,synth P=2,snapshot 10:16,121122,17224,,,,,,,9.3,0.7,01_first_synthesis.rst
01,meaford_lsr,synth P=1,snapshot 10:16,96020,13822,,,,,,,13.5,0.6,01_first_synthesis.rst
02,lsr_lane,place,snapshot 07:36,26120,5745,69.9,0.0,0.0,-5.5,none (placer estimate 0.76),,6.7,0.3,02_lane_placement.rst
03a,meaford_lsr,place (failed legality check),snapshot 07:36,,,,-1283.9,-2359246,,placer estimate 1.7,,,11.6,03_top_placement.rst
03b,meaford_lsr,place,snapshot 07:36,323544,185146,75.8,-981.8,-1613715,-180.0,placer estimate 1.5,,52.7,6.6,03_top_placement.rst
03c,meaford_lsr,place,snapshot 07:36,327740,185474,75.9,-961.8,-2314311,-180.0,placer estimate 1.5,,24.0,6.5,03_top_placement.rst
04,meaford_lsr,floorplan check on a bad DEF,snapshot 07:36,,,,,,,,,,1.0,04_floorplan_check.rst
05,meaford_lsr,place,snapshot 10:16,189248,163947,67.1,-1169.4,-3752888,-180.0,placer estimate 1.4,,24.0,9.1,05_top_placement_fetcher.rst
06,meaford_lsr,place (clean CI run),commit 1039552,185332,163962,67.1,-880.0,-1187006,-180.0,placer estimate,,24.0,8.8,06_crossbar_roles.rst
07,lsr_lane,synth P=1,commit 8383f3c,20475,4219,,,,,,,6.9,0.1,07_pixels_per_cycle.rst
07,meaford_lsr,synth P=1,commit 8383f3c,92047,13665,,,,,,,6.9,0.6,07_pixels_per_cycle.rst
07,lsr_lane,synth P=2,commit 8383f3c,23638,4762,,,,,,,3.5,0.2,07_pixels_per_cycle.rst
07,meaford_lsr,synth P=2,commit 8383f3c,117266,17015,,,,,,,6.6,0.8,07_pixels_per_cycle.rst
08a,meaford_lsr,place,commit 8383f3c,151210,,63.8,-448.6,-355354,,,,,,08_top_timing_p1.rst
08a,meaford_lsr,place,pose fetcher and crossbar changes,114753,,55.1,-216.0,-63751,,,,,,08_top_timing_p1.rst
08b,meaford_lsr,place,commit 8383f3c,108514,,54.8,-177.3,-52450,,,,,,08_top_timing_p1.rst
08b,meaford_lsr,place,commit 81a3a3f,110887,,,-233.9,-43700,,,,,,08_top_timing_p1.rst
10,meaford_lsr,place,commit 8383f3c,108336,,55.5,-254.7,-92500,,,,,6.7,10_top_first_pass.rst
10,meaford_lsr,cts,commit 8383f3c,118274,,,-386.8,-201800,-3.8,,,,4.9,10_top_first_pass.rst
10,meaford_lsr,final (routed and extracted),commit 8383f3c,126490,,,-515.4,-739800,-3.7,0,0,19.1,20.4,10_top_first_pass.rst
11,meaford_lsr,own checks on runs 09 and 10,commit 8383f3c,,,,-495.5,-491831,-10.6,,,,5.9,11_own_checks.rst
09,lsr_lane,place,commit 8383f3c,21671,,69.4,0.0,0.0,,,,9.4,0.5,09_lane_first_pass.rst
09,lsr_lane,cts,commit 8383f3c,23968,,73.0,20.1,0.0,10.0,,,,0.8,09_lane_first_pass.rst
09,lsr_lane,final (routed and extracted),commit 8383f3c,24571,5396,73.6,15.7,0.0,8.9,0,0,10.4,3.4,09_lane_first_pass.rst
12,lsr_lane,final (CI),commit 541816d,,,,0.0,0.0,8.9,0,0,,,12_ci_full_flow.rst
12,meaford_lsr,final (CI),commit 541816d,132592,,55.7,-677.8,-690396,-5.8,0,0,,40.9,12_ci_full_flow.rst
13,meaford_lsr,cts (trial before the three new gates),commit bd47f5c,117963,,55.3,-270.3,-49096.4,-8.0,,,20.2,2.8,13_top_clock_tree.rst
13,meaford_lsr,cts,commit 3084079,123931,148110,55.5,-1004.9,-541291.7,-6.6,,,22.7,5.5,13_top_clock_tree.rst
13,meaford_lsr,final (routed and extracted),commit 3084079,127543,148419,55.6,-1055.3,-895200.4,-6.3,0,0,22.0,38.9,13_top_clock_tree.rst
14a,meaford_lsr,place,commit 60669e9,121450,148335,55.5,-203.0,-16302,,,,18.5,4.2,14_planner_second_pass.rst
14b,meaford_lsr,place,60669e9 with the residency row bits a cycle early,129271,149104,55.8,-264.6,-121970,,,,18.7,6.6,14_planner_second_pass.rst
14c,meaford_lsr,place,60669e9 with the fill entry compares a cycle early,126317,148860,55.7,-167.0,-27150,,,,15.0,5.4,14_planner_second_pass.rst
14d,meaford_lsr,place,60669e9 with fill entries in the lanes and bottom row selects,126134,148898,55.8,-229.9,-61481,,,,17.6,6.9,14_planner_second_pass.rst
14e,meaford_lsr,place,60669e9 with a part address register,122443,148623,55.7,-177.7,-28335,,,,15.6,4.5,14_planner_second_pass.rst
14f,meaford_lsr,place,60669e9 with the changes of 14d and 14e,126302,149070,55.8,-270.6,-65283,,,,17.4,5.5,14_planner_second_pass.rst
15,meaford_lsr,final (rebuilt to GDS; whole sign-off stopped by memory),commit 02c891b,132592,148762,55.7,-677.8,-690395.5,-5.8,0,0,18.5,,15_top_partial_signoff.rst
16,lsr_lane,final (rebuilt) and whole sign-off,commit 61713b8,24526,5397,73.6,15.7,0.0,8.9,0,0,9.7,3.6,16_lane_signoff.rst
17,meaford_lsr,place,commit 790e4ff,122992,148580,55.6,-101.6,-10570.9,,,,16.3,4.7,17_ci_merged.rst
17,meaford_lsr,cts,commit 790e4ff,134029,149806,56.1,-325.5,-48278.5,-7.4,,,18.2,2.5,17_ci_merged.rst
17,meaford_lsr,final (routed and extracted),commit 790e4ff,141454,150424,56.3,-350.4,-234816.1,-6.5,0,0,17.2,,17_ci_merged.rst
18a,meaford_lsr,place (4 threads),commit 8542f78,122992,148580,55.6,-101.6,-10570.9,,,,16.3,5.7,18_top_placement.rst
18c,meaford_lsr,place,8542f78 with the planners in a hard region,122854,148783,55.7,-182.9,-22820.2,,,,14.1,5.2,18_top_placement.rst
18d,meaford_lsr,place,8542f78 with the planners and shared control in a hard region,120964,148663,55.7,-203.8,-86724.4,,,,14.2,6.6,18_top_placement.rst
18e,meaford_lsr,place,8542f78 with the planners and return paths in hard regions,125129,149391,55.9,-347.4,-312020.0,,,,16.5,9.6,18_top_placement.rst
18f,meaford_lsr,place,8542f78 with the outer planners in a hard region,129272,149161,55.9,-560.3,-529252.6,,,,15.5,7.2,18_top_placement.rst
18g,meaford_lsr,place,8542f78 with the outer planners gathered,120868,148334,55.5,-60.1,-743.9,,,,13.5,5.4,18_top_placement.rst
18h,meaford_lsr,place,8542f78 with the outer planners gathered and repair at high effort,121348,148356,55.6,-44.7,-1308.2,,,,14.0,4.0,18_top_placement.rst
18i,meaford_lsr,place,8542f78 with all planners gathered and repair at high effort,122335,148494,55.6,-68.8,-3051.6,,,,15.4,3.3,18_top_placement.rst
18h,meaford_lsr,cts,8542f78 with the outer planners gathered and repair at high effort,132053,149493,56.0,-337.8,-18044.9,-8.0,,,15.7,2.5,18_top_placement.rst
19,meaford_lsr,place,commit aa8c7b0,127781,148942,55.8,-140.4,-12434.4,,,,14.0,6.5,19_cache_gate_enables.rst
19,meaford_lsr,cts,commit aa8c7b0,139239,150090,56.2,-256.2,-34766.6,-6.4,,,15.4,3.4,19_cache_gate_enables.rst
19,meaford_lsr,final (routed and extracted),commit aa8c7b0,149278,150924,56.5,-364.3,-521773.7,-6.3,0,0,14.4,18.9,19_cache_gate_enables.rst
20,meaford_lsr,cts,commit a03bdd1,133678,149797,56.1,-290.5,-45078.2,-8.7,,,18.5,4.5,20_top_clock.rst
20,meaford_lsr,final (routed and extracted),commit a03bdd1,140827,150388,56.3,-387.8,-227148.9,-7.2,0,0,17.6,14.8,20_top_clock.rst
21a,meaford_lsr,place,commit bf4e464,127709,148903,55.8,-143.3,-5213.6,,,,13.9,4.1,21_top_integration.rst
21a,meaford_lsr,cts,commit bf4e464,137492,,56.2,-276.2,-16446.3,-7.9,,,13.1,2.3,21_top_integration.rst
21a,meaford_lsr,final (routed and extracted),commit bf4e464,154224,151360,56.7,-331.7,-487146.8,-6.9,0,0,13.9,16.1,21_top_integration.rst
21b,meaford_lsr,place,bf4e464 without the ungated list,123586,148574,55.6,-148.8,-7353.3,,,,15.5,4.2,21_top_integration.rst
21c,meaford_lsr,place,commit ab643f6,128368,,55.8,-12.3,-85.2,,,,,4.1,21_top_integration.rst
21d,meaford_lsr,place,21c with port buffers,128160,148951,55.8,-116.9,-8536.5,,,,14.0,3.2,21_top_integration.rst
21e,meaford_lsr,place,commit 641e8f9,127728,148899,55.8,-20.0,-365.4,,,,13.0,4.2,21_top_integration.rst
21f,meaford_lsr,place,641e8f9 with the two boxes swapped,127888,148916,55.8,-31.4,-280.2,,,,12.7,4.2,21_top_integration.rst
24,lsr_lane,final (routed and extracted),commit 4c67c6a,24526,,73.6,0.0,0.0,8.9,0,0,9.8,3.5,24_ci_integrated.rst
24,meaford_lsr,place,commit 4c67c6a,128688,,55.8,13.4,0.0,,,,,5.5,24_ci_integrated.rst
24,meaford_lsr,cts,commit 4c67c6a,139023,,56.2,-197.4,-2080.0,-7.3,,,,3.5,24_ci_integrated.rst
24,meaford_lsr,final (routed and extracted),commit 4c67c6a,150701,151096,56.6,-223.6,-173370.2,-6.7,0,0,14.9,20.2,24_ci_integrated.rst
25a,meaford_lsr,final (routed and extracted),commit 8cb8ee1,147109,,56.5,-225.7,-173054.2,-6.7,0,0,,15.4,25_top_timing.rst
25b,meaford_lsr,final (routed and extracted),commit 8cb8ee1,141033,,56.4,-107.1,-14088.9,-6.1,0,0,,12.6,25_top_timing.rst
25c,meaford_lsr,final (routed and extracted),commit 8cb8ee1,141599,,56.4,-23.9,-2547.5,-6.0,0,0,,18.0,25_top_timing.rst
25d,meaford_lsr,cts,commit cb3d7a3,136920,,56.2,-12.4,-46.7,10.0,,,14.1,3.1,25_top_timing.rst
25d,meaford_lsr,final (routed and extracted),commit cb3d7a3,139311,,56.5,-116.6,-8480.9,7.9,0,0,,12.8,25_top_timing.rst
25e,meaford_lsr,final (routed and extracted),commit cb3d7a3,139517,,56.5,-137.5,-15814.4,10.1,0,0,,14.2,25_top_timing.rst
26,meaford_lsr,synth,commit db02d55,102579,,,,,,,,,,26_noc_gate.rst
26,meaford_lsr,final (routed and extracted),commit db02d55,,,,-325.6,-81200.0,-7.2,,0,,,26_noc_gate.rst
27,lsr_lane,final (routed and extracted),commit 9eb185d,24526,,73.6,0.0,0.0,8.9,0,0,,1.5,27_ci_timing.rst
27,meaford_lsr,synth,commit 9eb185d,102610,,,,,,,,6.3,0.5,27_ci_timing.rst
27,meaford_lsr,place,commit 9eb185d,126771,,55.7,0.0,0.0,,,,,2.9,27_ci_timing.rst
27,meaford_lsr,cts,commit 9eb185d,136920,,56.2,-12.4,-46.7,10.0,,,,10.1,27_ci_timing.rst
27,meaford_lsr,final (routed and extracted),commit 9eb185d,139311,,56.5,-116.6,-8480.9,7.9,0,0,,10.8,27_ci_timing.rst
30a,meaford_lsr,final (routed and extracted),commit 489ff7f,139175,,56.5,-18.9,-183.3,10.0,0,0,25.9,7.6,30_idle_power.rst
30b,meaford_lsr,synth,commit da9dc9e,101137,,,,,,,,5.3,0.4,30_idle_power.rst
30b,meaford_lsr,place,commit da9dc9e,125086,,55.7,0.0,0.0,,,,13.7,3.1,30_idle_power.rst
30b,meaford_lsr,cts,commit da9dc9e,133627,,56.1,-16.6,-86.2,10.0,,,16.3,4.7,30_idle_power.rst
30b,meaford_lsr,final (routed and extracted),commit da9dc9e,141005,,56.4,-139.5,-15479.5,10.4,0,0,22.1,10.4,30_idle_power.rst
30c,meaford_lsr,final (routed and extracted),commit da9dc9e with power recovery,140990,,56.4,-186.1,-15549.7,10.2,0,0,22.1,9.4,30_idle_power.rst
33b,meaford_lsr,final (routed and extracted),commit 95dc99c,139151,,50.7,-0.7,-1.1,8.2,0,0,,,33_array_bands.rst
34,meaford_lsr,synth,commit 67f941a,102606,,,,,,,,6.3,0.3,34_merged_signoff.rst
34,meaford_lsr,place,commit 67f941a,126932,148949,54.3,-34.0,-757.2,,,,15.0,1.7,34_merged_signoff.rst
34,meaford_lsr,cts,commit 67f941a,135894,149901,54.6,-17.1,-37.6,9.8,,,20.2,2.6,34_merged_signoff.rst
34,meaford_lsr,final (routed and extracted),commit 67f941a,138289,150297,54.8,-0.0,-0.0,10.0,0,0,23.4,4.7,34_merged_signoff.rst
31,meaford_lsr,place,commit 668f5a1,128848,,55.2,-11.7,-150.3,,,,15.5,3.7,31_link_buffers.rst
31,meaford_lsr,cts,commit 668f5a1,137384,,55.5,-41.6,-180.1,10.0,,,17.4,3.6,31_link_buffers.rst
31,meaford_lsr,final (routed and extracted),commit 668f5a1,143808,,55.8,-100.0,-26504.3,10.1,0,0,25.2,12.2,31_link_buffers.rst
35,meaford_lsr,place,commit b06a293,127810,148953,54.3,-9.8,-71.5,,,,15.4,1.8,34_merged_signoff.rst
35,meaford_lsr,cts,commit b06a293,136990,150022,54.7,-23.0,-129.0,9.4,,,19.1,2.6,34_merged_signoff.rst
35,meaford_lsr,final (routed and extracted),commit b06a293,141236,150569,54.9,-61.9,-6713.8,10.1,0,0,22.0,9.0,34_merged_signoff.rst
36,meaford_lsr,eco (routed and extracted),commit ab34675,141236,150569,54.9,-36.3,-4866.1,10.0,0,0,22.0,2.0,36_top_eco.rst
36,meaford_lsr,final (routed and extracted),commit ab34675,141236,150569,54.9,-36.3,-4866.1,10.0,0,0,22.0,0.3,36_top_eco.rst
38,meaford_lsr,synth,commit 27c8ccc,101948,,,,,,,,5.7,0.3,38_hclk_gates.rst
38,meaford_lsr,place,commit 27c8ccc,127631,148990,54.3,0.0,0.0,,,,18.5,2.5,38_hclk_gates.rst
38,meaford_lsr,cts,commit 27c8ccc,138442,150226,54.8,-60.5,-421.6,10.0,,,19.3,1.9,38_hclk_gates.rst
38,meaford_lsr,route (routed and extracted),commit 27c8ccc,140661,150550,54.9,-93.7,-4806.2,10.2,0,0,23.6,8.4,38_hclk_gates.rst
38,meaford_lsr,eco (routed and extracted),commit 27c8ccc,141024,150607,54.9,-20.1,-120.6,10.0,0,0,23.7,4.0,38_hclk_gates.rst
38,meaford_lsr,final (routed and extracted),commit 27c8ccc,141024,150607,54.9,-20.1,-120.6,10.0,0,0,23.7,0.6,38_hclk_gates.rst
39,meaford_lsr,eco (routed and extracted),commit 27c8ccc,141069,150612,54.9,0.0,0.0,10.1,0,0,23.8,4.1,39_gate_skew.rst
39,meaford_lsr,final (routed and extracted),commit 27c8ccc,141069,150612,54.9,0.0,0.0,10.1,0,0,23.8,0.4,39_gate_skew.rst
40,meaford_lsr,placed,interim (before 6dbdf2e),125162,149002,54.3,0.0,0.0,-118.2,,,15.3,2.3,41_mended_rtl.rst
40,meaford_lsr,clock tree,interim (before 6dbdf2e),133723,149984,54.7,-26.8,-137.5,10.0,,,15.2,4.4,41_mended_rtl.rst
40,meaford_lsr,global route repaired,interim (before 6dbdf2e),140855,151044,55.1,-182.7,-9346.0,-14.8,,,25.9,,41_mended_rtl.rst
40,meaford_lsr,eco (routed and extracted),interim (before 6dbdf2e),141168,151053,55.1,-9.7,-62.1,10.1,0,0,25.8,17.0,41_mended_rtl.rst
40,meaford_lsr,final (routed and extracted),interim (before 6dbdf2e),141168,151053,55.1,-9.7,-62.1,10.1,0,0,25.8,0.6,41_mended_rtl.rst
41,meaford_lsr,placed,commit 6dbdf2e,127237,149152,54.4,0.0,0.0,-118.2,,,13.9,2.3,41_mended_rtl.rst
41,meaford_lsr,clock tree,commit 6dbdf2e,135727,150347,54.8,-37.6,-40.7,10.0,,,23.6,3.1,41_mended_rtl.rst
41,meaford_lsr,global route repaired,commit 6dbdf2e,142176,150915,55.0,-236.6,-39573.2,-19.8,,,25.2,,41_mended_rtl.rst
41,meaford_lsr,eco (routed and extracted),commit 6dbdf2e,142728,150964,55.0,-59.0,-17684.8,10.0,0,0,25.1,8.9,41_mended_rtl.rst
41,meaford_lsr,final (routed and extracted),commit 6dbdf2e,142728,150964,55.0,-59.0,-17686.2,10.0,0,0,25.1,0.5,41_mended_rtl.rst
42,meaford_lsr,placed,commit bef9d30,126043,149085,54.4,-4.0,-4.3,,,,13.7,2.9,42_held_pull.rst
42,meaford_lsr,clock tree,commit bef9d30,134883,150154,54.7,-7.2,-9.8,10.0,,,19.3,4.3,42_held_pull.rst
42,meaford_lsr,global route repaired,commit bef9d30,139040,151152,55.1,-331.9,-61472.7,-8.9,,,26.1,,42_held_pull.rst
43,meaford_lsr,eco (routed and extracted),commit 6dbdf2e,142741,150968,55.0,-58.7,-13036.9,10.0,0,0,10.6,14.1,43_eco_closure.rst
43,meaford_lsr,final (routed and extracted),commit 6dbdf2e,142741,150968,55.0,-58.7,-13038.3,10.0,0,0,10.6,0.5,43_eco_closure.rst
44,meaford_lsr,eco (routed and extracted),commit 6dbdf2e,142761,150970,55.0,-58.7,-13129.7,10.1,0,0,10.6,11.5,44_clock_span.rst
44,meaford_lsr,final (routed and extracted),commit 6dbdf2e,142761,150970,55.0,-58.7,-13131.0,10.1,0,0,10.6,0.4,44_clock_span.rst
