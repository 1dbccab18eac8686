name,figure,value
ilminster_lrc,bench_slice_cycles,3072
ilminster_lrc,cell_area_um2,13162
ilminster_lrc,core_area_um2,32151.8
ilminster_lrc,die_area_um2,33689.1
ilminster_lrc,excepted_endpoints,16
ilminster_lrc,exceptions,2
ilminster_lrc,hold_slack_ns,0.004407
ilminster_lrc,period_ns,0.69
ilminster_lrc,power_mw,59.2073
ilminster_lrc,setup_slack_ns,0.072581
ilminster_lrc,synth_cells,70077
ilminster_lrc,timed_endpoints,95485
ilminster_lrc,wire_length_um,487754
