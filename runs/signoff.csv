name,figure,value
ilminster_lrc,bench_slice_cycles,3072
ilminster_lrc,cell_area_um2,13439.8
ilminster_lrc,core_area_um2,32151.8
ilminster_lrc,die_area_um2,33689.1
ilminster_lrc,excepted_endpoints,16
ilminster_lrc,exceptions,2
ilminster_lrc,hold_slack_ns,0.005169
ilminster_lrc,period_ns,0.588
ilminster_lrc,power_mw,70.2967
ilminster_lrc,setup_slack_ns,0.032877
ilminster_lrc,synth_cells,71203
ilminster_lrc,timed_endpoints,96163
ilminster_lrc,wire_length_um,499917
