run,commit,stage reached,setup WNS ps,setup TNS ps,hold WNS ps,overflow,router DRC,placed cells,utilization pct
place_trial,6f9a2df,placement (scan flops swapped; chains not stitched),26.7,0.0,not measured,not routed,not routed,97908,67.6
place_stitched,52c168f,placement (16 chains stitched),-48.0,-145.8,not measured,not routed,not routed,97940,not measured
