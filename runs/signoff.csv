name,figure,value
ilminster_lrc,bench_slice_cycles,1536
ilminster_lrc,cell_area_um2,17020.9
ilminster_lrc,core_area_um2,37412.4
ilminster_lrc,die_area_um2,39040.3
ilminster_lrc,excepted_endpoints,16
ilminster_lrc,exceptions,2
ilminster_lrc,hold_slack_ns,0.006129
ilminster_lrc,period_ns,0.69
ilminster_lrc,power_mw,118.673
ilminster_lrc,setup_slack_ns,0.043827
ilminster_lrc,synth_cells,95160
ilminster_lrc,timed_endpoints,104809
ilminster_lrc,wire_length_um,622405
