run,date,commit,stage reached,setup WNS ps,setup TNS ps,hold WNS ps,overflow,router DRC,cells,cell area um2,utilization pct
place_trial,2026-12-24,6f9a2df,placement (scan flops swapped; chains not stitched),26.7,0.0,not measured,not routed,not routed,97908,16009,67.6
place_stitched,2026-12-24,52c168f,placement (16 chains stitched),-48.0,-145.8,not measured,not routed,not routed,97940,not measured,not measured
clock_tree_gates,2026-12-24,153cee5 with work tree,clock tree (placement parasitics),9.7,0.0,5.1,not routed,not routed,103197,16779,not measured
route_macro_access,2026-12-24,153cee5 with work tree,detailed routing,11.6,0.0,-1.2,0,9,104938,16911,not measured
route_hold_margin,2026-12-24,153cee5 with work tree,final (GDS),20.1,0.0,-1.8,0,0,not recorded,not recorded,not measured
final_signoff_slack,2026-12-24,153cee5 with work tree,final (GDS); sign-off slack and clocks pass,41.9,0.0,-2.0,0,0,106185,17023,70.6
