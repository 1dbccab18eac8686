run,date,commit,stage reached,setup WNS ps,setup TNS ps,hold WNS ps,overflow,router DRC,cells,cell area um2,utilization pct
place_trial,2026-12-24,6f9a2df,placement (scan flops swapped; chains not stitched),26.7,0.0,not measured,not routed,not routed,97908,16009,67.6
place_stitched,2026-12-24,52c168f,placement (16 chains stitched),-48.0,-145.8,not measured,not routed,not routed,97940,not measured,not measured
clock_tree_gates,2026-12-24,153cee5 with work tree,clock tree (placement parasitics),9.7,0.0,5.1,not routed,not routed,103197,16779,not measured
route_macro_access,2026-12-24,153cee5 with work tree,detailed routing,11.6,0.0,-1.2,0,9,104938,16911,not measured
route_hold_margin,2026-12-24,153cee5 with work tree,final (GDS),20.1,0.0,-1.8,0,0,not recorded,not recorded,not measured
final_signoff_slack,2026-12-24,153cee5 with work tree,final (GDS); sign-off slack and clocks pass,41.9,0.0,-2.0,0,0,106185,17023,70.6
signoff_full_1,2026-12-24,b43681a,final (GDS); sign-off FAIL: static drop 3.18/4.45%, 103 deck markers, structure lists; bench config run,47.7,0.0,5.3,0,0,not recorded,17039,not measured
grid_m2_rails,2026-12-24,work tree between 309ee92 and fd96595 (M2 rails; signals from M2),final (GDS); sign-off drop VSS 2.12%,67.9,0.0,2.8,0,0,not recorded,not recorded,not measured
grid_channel_straps,2026-12-24,work tree between 309ee92 and fd96595 (and channel straps),final (GDS); sign-off hold in shift -6.9 ps,57.9,0.0,-6.9,0,0,not recorded,not recorded,not measured
layout_sdc_first,2026-12-24,work tree before c67ff2e (scan_en free; scan outputs timed),stopped after global routing at -249.3 ps,-249.3,-3179.8,10.0,not routed,not routed,not recorded,not recorded,not measured
signoff_full_2,2026-12-24,c67ff2e,final (GDS); sign-off FAIL: slew of 2 hold buffers at 331.7 and 321.5 ps,43.7,0.0,6.2,0,0,107193,17021,70.4
signoff_full_3,2026-12-24,8210e51,final (GDS) after the slew change; SIGNOFF PASS,43.8,0.0,6.1,0,0,107193,17021,70.4
clock_structure,2026-12-25,e08a352,final (GDS); clock tree check pass (insertion 301.0 ps and spread 44.3 ps at SS); 2633 hold buffers,58.6,0.0,4.3,0 short of tracks (3 edges over adjusted capacity),0,104606,16806,not measured
two_lanes_single_tree,2026-12-25,baadf04,final (GDS); own checks pass; sign-off not run,40.4,0.0,7.8,0,0,80662,13377,70.5
two_lanes_branches,2026-12-25,e63b3c0,final (GDS); SIGNOFF PASS,45.5,0.0,9.0,0,0,79008,13266,70.2
release_make_signoff,2026-12-25,7756e0c,make signoff from a clean checkout: final (GDS) and views; SIGNOFF PASS; own checks pass,45.5,0.0,9.0,0,0,79008,13266,70.2
release_run_1,2026-12-25,7756e0c,signoff --release on that build; SIGNOFF FAIL: two planted clock faults found no net,45.5,0.0,9.0,0,0,79008,13266,70.2
release_run_2,2026-12-25,7ee262c,signoff --release on that build; SIGNOFF PASS; 11 of 11 faults caught,45.5,0.0,9.0,0,0,79008,13266,70.2
start_rebuild,2026-12-25,48e24d0,release 1.0 start rebuilt from an empty build/start: final DEF and netlist equal release 1.0; figures as release_make_signoff,45.5,0.0,9.0,0,0,79008,13266,70.2
change_1_1,2026-12-25,e147ed3,release 1.1 change stage on the rebuilt start and final stage (layout extraction): 382 cells copied; 353 swept; 0 moved; 1000 spare cells,36.9,0.0,2.6,0,0,80039,13359,70.5
signoff_1_1,2026-12-25,e147ed3,signoff --record on that build; SIGNOFF PASS; 30 passed; frozen kept,45.1,0.0,9.0,0,0,80039,13359,70.5
release_1_1_make_signoff,2026-12-25,5dd38c3,make signoff from a clean checkout: start (checksums equal); change; final; views; SIGNOFF PASS 31 passed; own checks pass; frozen cells_added 1344 removed 353 resized 13 moved 0 nets_rerouted 1432,45.1,0.0,9.0,0,0,80039,13359,70.5
release_1_1_release,2026-12-25,5dd38c3,signoff --release on that build; SIGNOFF PASS; 14 of 14 faults caught,45.1,0.0,9.0,0,0,80039,13359,70.5
ci_1_1,2026-12-25,13439bd,.ci/run in a clean clone with an empty HOME: start; change; frozen; floorplan; equivalence; clock tree; scan shift; passed in 27 min 12 s,45.1,0.0,9.0,0,0,80039,13359,70.5
ci_1_1_record,2026-12-25,95eb549,.ci/run in a clean clone with an empty HOME; passed in 30 min 16 s,45.1,0.0,9.0,0,0,80039,13359,70.5
releases_clean_clone,2026-12-25,5b04f05,make releases in a clean clone with an empty build folder: release 1.0 start and release 1.1 equal to their checksums; 549 s at 8 threads,45.1,0.0,9.0,0,0,80039,13359,70.5
releases_planted_1_2_setting,2026-12-25,5b04f05 with SRAM_CLOCK_ADVANCE 38 (patch written again) and a new flow file,make releases: copy made again; no stage redone; both equal; 5 s,45.1,0.0,9.0,0,0,80039,13359,70.5
releases_planted_1_1_input,2026-12-25,5b04f05 with flow/tapcell.tcl changed,make releases failed at the manifest check of the copy; 0 s,not built,not built,not built,not built,not built,not built,not built,not built
release_1_2_flow,2026-12-25,5b04f05,make final THREADS=4 from scratch in 405 s; check; equivalence; clock tree func and shift; scan shift pass (layout's extraction),45.9,0.0,1.1,0,0,77996,13151,not measured
release_1_2_frozen_faults,2026-12-25,aaa5957 and 9f95e0c,signoff --only frozen then --only faults: frozen 4 of 4 against the rebuilt release 1.1; faults 10 of 11 then 11 of 11 with slow_horner_loop at factor 10,45.9,0.0,1.1,0,0,77996,13151,not measured
ci_1_2_layout,2026-12-25,9f95e0c,.ci/run in a clean clone with an empty HOME: tests; front-end sign-off; release 1.2 layout; floorplan; equivalence; clock tree func and shift; scan shift; passed in 25 min 31 s,45.9,0.0,1.1,0,0,77996,13151,not measured
hold_classes_1_1_flow,2026-12-25,6539047 with the write before repair,clock tree (placement parasitics; release 1.1 clock; lead 30 ps; 1411 repair cells),36.1,0.0,10.0,not routed,not routed,77316,13096,not measured
hold_classes_1_1_lead44,2026-12-25,6539047 with SRAM_CLOCK_ADVANCE=44,clock tree (placement parasitics; release 1.1 clock; 1039 repair cells),47.0,0.0,10.0,not routed,not routed,76912,13082,not measured
clock_groups_lead25,2026-12-25,6d19270,clock tree (placement parasitics; SRAM groups; lead 25 ps; spread 42.5/35.7/35.0 ps; 1147 repair cells),49.3,0.0,9.9,not routed,not routed,76922,13058,not measured
clock_groups_lead28,2026-12-25,76e5261,clock tree (placement parasitics; SRAM groups; lead 28 ps; spread 45.6/39.3/39.3 ps; 1146 repair cells),50.2,0.0,9.9,not routed,not routed,76934,13060,not measured
hold_classes_1_1_flow_grt,2026-12-25,6539047 (release 1.1 clock scripts),global routing (release 1.1 clock; lead 30 ps; 2084 repair cells),38.8,0.0,10.1,1 track,not routed,77996,13151,not measured
clock_groups_lead28_grt,2026-12-25,76e5261,global routing (SRAM groups; lead 28 ps; 1865 repair cells),43.1,0.0,8.5,1 track,not routed,77653,13119,not measured
hold_after_route,2026-12-25,8dfa7b5,final from scratch at 4 threads; signoff --only timing (8 of 8 groups passed); 1362 hold delay cells,60.9,0.0,9.2,0,0,78061,13160,69.9
hold_before_route_0ps,2026-12-25,587dac8,change stage (layout stage figures); HOLD_SLACK_MARGIN=0 before routing; 2030 hold buffers and 132 delay cells,54.6,0.0,9.5,0,0,not measured,not measured,not measured
grid_old_4_threads,2026-12-25,8aca596,layout from synthesis at 4 threads with the release 1.1 grid (flow/pdn.tcl of 6539047); final from the routed database; signoff ir VDD 1.23% VSS 1.79% at 112.8 mW; setup is the routed stage report at SS,45.9,0.0,1.1,0,0,77996,not measured,not measured
grid_run_1,2026-12-25,b3da34b,layout from synthesis at 4 threads with M5 M6 M7 pairs centred on the mesh and M7 every 5.4 um per rail; change stage stopped on hold -2.4 ps at FF; final from the routed database; signoff ir VDD 0.64% VSS 0.69% at 111.4 mW; setup is the routed stage report at SS,55.4,0.0,-2.4,0,0,78470,not measured,not measured
grid_run_2,2026-12-25,8aca596,as grid_run_1 with SRAM straps every 1.35 um; final from the routed database; signoff ir VDD 0.52% VSS 0.55% at 111.7 mW; signoff slack setup +55.8 ps at SS and hold -1.9 ps at FF (scan_in[13]),55.8,0.0,-1.9,0,0,78221,not measured,not measured
release_1_2_run_1,2026-12-25,d521c57,final at 8 threads with grid clock groups scan order spares and hold repair after routing (5 ps margin); signoff --only timing failed parasitics on the SRAM pin stage nets; 1712 hold delay cells; clock spread 60.5 ps at SS,55.2,0.0,9.2,0,0,not measured,not measured,not measured
release_1_2_run_2,2026-12-25,8fafc9e,as run 1 with the pin stage buffers renamed and a 2 ps hold margin; signoff --only timing 8 of 8; 885 hold delay cells; clock spread 51.7 ps at SS (check failed),55.2,0.0,6.5,0,0,not measured,not measured,not measured
release_1_2_run_3,2026-12-25,8fafc9e,groups aimed 10 ps early at padding only; signoff ir VDD 0.58% VSS 0.62%; 1145 hold delay cells; spread 48.6 ps at SS; sign-off record (setup and hold) not kept,51.9,0.0,6.9,0,0,not measured,13149,not measured
release_1_2_run_4,2026-12-25,1d9facf,release 1.2 layout; group sizing aimed early too; signoff --only bench size placement routing slack exceptions power goals --record; 807 hold delay cells; spread 43.3 ps at SS; own checks floorplan and equivalence pass,56.3,0.0,3.6,0,0,77788,13110,69.7
release_1_2_make_signoff,2026-12-25,83de101,clean clone; make signoff: releases 1.0 and 1.1 equal to their checksums; release 1.2 to GDS and views; SIGNOFF PASS 31 passed (frozen 4/4 faults 12/12 record 15/15); own checks floorplan and equivalence pass; 3137 s; ir VDD 0.58% VSS 0.60%,56.3,0.0,3.6,0,0,77788,13110,69.7
release_1_2_ci,2026-12-25,83de101,clean clone with empty HOME; .ci/run passed in 1759 s; final DEF and netlist equal to the release build,56.3,0.0,3.6,0,0,77788,13110,69.7
releases_1_3_clean,2026-12-25,2b86a73,make releases with an empty build folder: releases 1.0; 1.1 and 1.2 equal to their checksums; 672 s at 8 threads (990 s under a system-call trace at 31ef884); figures as release_1_2_make_signoff,56.3,0.0,3.6,0,0,77788,13110,69.7
releases_1_3_planted_setting,2026-12-25,2b86a73 with SRAM_CLOCK_ADVANCE 20 and a new flow file (patches written again),make releases THREADS=4 FINAL_FROM=route SRAM_CLOCK_ADVANCE=38: release 1.2 copy made again; no stage redone; all three equal; 4 s,56.3,0.0,3.6,0,0,77788,13110,69.7
releases_1_3_planted_input,2026-12-25,2b86a73 with flow/clock_prepare.tcl changed,make releases: releases 1.0 and 1.1 equal; release 1.2 failed at its manifest check; 3 s,not built,not built,not built,not built,not built,not built,not built,not built
release_1_3_run4,2026-12-25,2296f02 (flow of 78011d0),synthesis to GDS at 8 threads with SRAM and register gates; sign-off full run passed every check but record; figures recorded with --record,72.6,0.0,4.4,0,0,77326,13162,69.9
release_1_3_make_signoff,2026-12-25,45aba9c,clean clone with empty build and HOME: make signoff rebuilt release 1.2 (equal) and release 1.3; SIGNOFF PASS (31 passed; faults 13 of 13; record 15 of 15); own checks; floorplan; equivalence; 3009 s; --release SIGNOFF PASS with 17 of 17 faults in 2020 s; make releases all three equal in 373 s,72.6,0.0,4.4,0,0,77326,13162,69.9
release_1_3_ci,2026-12-25,45aba9c,clean clone with empty HOME; .ci/run passed in 1770 s; final DEF equal to the release build,72.6,0.0,4.4,0,0,77326,13162,69.9
release_1_3_ci_readme,2026-12-25,3f79c4f,clean clone with empty HOME; .ci/run passed in 1225 s with nothing else running; final DEF equal to the release build,72.6,0.0,4.4,0,0,77326,13162,69.9
release_1_4_trial,2026-12-26,2a15993 (periods 588 and 1176 ps),synthesis to the clock tree at 8 threads; class report make path-classes on placement parasitics; no routing,24.2,0.0,-33.6 (FF before hold repair),not routed,not routed,77958,13400,70.6
release_1_4_candidate,2026-12-26,856fa3e,synthesis to GDS at 8 threads at 588 ps; sign-off full run SIGNOFF PASS (30 passed; faults 13 of 13) with figures recorded by --record; own checks pass,32.9,0.0,5.2,0,0,78765,13440,70.7
release_1_4_make_signoff_822fc82,2026-12-26,822fc82,clean clone with empty build and HOME: make signoff rebuilt release 1.3 (equal) and release 1.4; SIGNOFF PASS (31 passed; faults 13 of 13; record 15 of 15); own checks and floorplan pass; own equivalence exit 2 (paired layout job undecided); make exit 2 after 2521 s,32.9,0.0,5.2,0,0,78765,13440,70.7
release_1_4_make_signoff,2026-12-26,6ecda5b,clean clone with empty build and HOME: make signoff rebuilt release 1.3 (equal) and release 1.4; SIGNOFF PASS (31 passed; faults 13 of 13; record 15 of 15); own checks; floorplan; equivalence (settled job); 2639 s; --release SIGNOFF PASS with 17 of 17 faults in 2857 s; make releases (61b38cc) all four equal in 553 s,32.9,0.0,5.2,0,0,78765,13440,70.7
release_1_4_ci,2026-12-26,14030b8,clean clone with empty HOME; .ci/run passed in 1308 s beside the release run; final DEF equal to the release build,32.9,0.0,5.2,0,0,78765,13440,70.7
release_1_4_ci_release,2026-12-26,61b38cc,clean clone with empty HOME; .ci/run passed in 1217 s with nothing else running; final DEF equal to the release build,32.9,0.0,5.2,0,0,78765,13440,70.7
output_port_classes,2026-12-26,b526df2,release 1.4 final layout; class report with output budgets counted as sign-off counts them: worst output +89.9 ps against sign-off +91.4 ps (+60.5 ps before),32.3,0.0,0.3,0,0,78765,13440,70.7
release_1_5_metal_route,2026-12-26,3ac3b03,metal-only change of the release 1.4 final DEF with the change's 21 new nets: routed with every other net held; GDS; held layers M6 to M9 and V5 to V8 unchanged; figures from the flow's final report (not sign-off),-121.4,-121.4,0.3,0,0,78765,13440,70.7
release_1_5_try,2026-12-26,8e4a828,sign-off of the change's configuration on the first changed layout (19 spares): SIGNOFF FAIL on equiv and rtl (rdata_q[28] and [29]; difference matched on random patterns); parasitics (five tapped nets partly unjoined); goals (cells_removed 2: freed tie cells unconnected); record (no row); other checks passed,32.9,0.0,5.2,0,0,78765,13440,70.7
release_1_5_record,2026-12-26,46eee69,signoff run --record of the change's configuration on the changed layout (21 spares; 54 nets; exact differences; ordered branches; tie nets): SIGNOFF PASS; 30 passed; faults 12 of 12; goals 7 of 7; frozen 13 of 13 with nets_rerouted 52,32.6,0.0,5.2,0,0,78765,13440,70.7
release_1_5_make_signoff,2026-12-26,46eee69,clean clone with empty build and HOME: make signoff rebuilt release 1.3 and release 1.4 (equal) and the change (final DEF and netlist equal to the record build); own checks of both layouts; ilminster_lrc SIGNOFF PASS (31 passed; faults 13 of 13); ilminster_lrc_1_5 SIGNOFF PASS (31 passed; faults 12 of 12; goals 7 of 7); 7384 s beside CI; --release ilminster_lrc 17 of 17 faults in 3052 s; --release ilminster_lrc_1_5 (record build) 16 of 16 faults in 2164 s; make releases all four equal in 616 s,32.6,0.0,5.2,0,0,78765,13440,70.7
release_1_5_ci,2026-12-26,0d67cbe,clean clone with empty HOME; .ci/run passed in 2015 s beside make signoff; release 1.4 and change final DEFs equal to the release builds,32.6,0.0,5.2,0,0,78765,13440,70.7
release_1_6_layout,2026-12-26,cda0434,synthesis to GDS at 8 threads (4 min 28 s); placement -17.8 ps; clock tree +28.7 ps; engineering change stage +29.5 ps setup and +0.6 ps hold over its 6 ps margin with 449 delay cells; no router marker,29.5,0.0,0.6,0,0,79762,13587,71.2
release_1_6_record,2026-12-26,cda0434,signoff run --record on the release 1.6 layout: 29 passed; faults 12 of 13 (a planted fault's patch no longer applied); 13 figures written,33.8,0.0,5.0,0,0,79762,13587,71.2
release_1_6_check,2026-12-26,8d45104,signoff run --only bench gatesim mutants faults on the same layout with the port runs in sign-off's bench: bench 21 of 21; gatesim 34 of 34; mutant 98 killed; faults 13 of 13; then --only bench --record wrote the port runs' figures,33.8,0.0,5.0,0,0,79762,13587,71.2
release_1_6_make_signoff,2026-12-27,8ae552b,clean clone with empty build and HOME: make signoff rebuilt release 1.3 (equal) and the release 1.6 layout (final DEF and netlist equal to the record build); own checks; SIGNOFF PASS (31 passed; faults 13 of 13; record 15 of 15); 2377 s beside CI; --release SIGNOFF PASS (faults 17 of 17) in 1598 s; make releases all four equal in 718 s,33.8,0.0,5.0,0,0,79762,13587,71.2
release_1_6_ci,2026-12-27,8ae552b,clean clone with empty HOME; .ci/run passed in 1022 s beside make signoff; early sign-off 218 s,33.8,0.0,5.0,0,0,79762,13587,71.2
