name,figure,value
ilminster_lrc,bench_slice_cycles,3072
ilminster_lrc,cell_area_um2,13587.1
ilminster_lrc,core_area_um2,32151.8
ilminster_lrc,die_area_um2,33689.1
ilminster_lrc,excepted_endpoints,16
ilminster_lrc,exceptions,2
ilminster_lrc,hold_slack_ns,0.004957
ilminster_lrc,period_ns,0.588
ilminster_lrc,power_mw,69.9635
ilminster_lrc,setup_slack_ns,0.033782
ilminster_lrc,synth_cells,72109
ilminster_lrc,timed_endpoints,97541
ilminster_lrc,wire_length_um,513330
ilminster_lrc_1_5,bench_slice_cycles,3072
ilminster_lrc_1_5,cell_area_um2,13439.8
ilminster_lrc_1_5,core_area_um2,32151.8
ilminster_lrc_1_5,die_area_um2,33689.1
ilminster_lrc_1_5,excepted_endpoints,16
ilminster_lrc_1_5,exceptions,2
ilminster_lrc_1_5,hold_slack_ns,0.005166
ilminster_lrc_1_5,period_ns,0.588
ilminster_lrc_1_5,power_mw,70.299
ilminster_lrc_1_5,setup_slack_ns,0.032597
ilminster_lrc_1_5,synth_cells,71464
ilminster_lrc_1_5,timed_endpoints,96167
ilminster_lrc_1_5,wire_length_um,500697
