name,figure,value
rat_bank,bench_groups_per_cycle,1
rat_bank,bench_latency_cycles,4
rat_bank,bench_stall_groups_per_cycle,0.997
rat_bank,cell_area_um2,3462.95
rat_bank,core_area_um2,6737.13
rat_bank,die_area_um2,6897.62
rat_bank,excepted_endpoints,0
rat_bank,exceptions,2
rat_bank,hold_slack_ns,0.006459
rat_bank,period_ns,1.111
rat_bank,power_mw,15.8847
rat_bank,setup_slack_ns,0.006378
rat_bank,synth_cells,24665
rat_bank,timed_endpoints,6240
rat_bank,wire_length_um,308290
rat_top,bench_groups_per_cycle,1
rat_top,bench_latency_cycles,4
rat_top,bench_stall_groups_per_cycle,0.997
rat_top,cell_area_um2,1162.71
rat_top,core_area_um2,69816
rat_top,die_area_um2,70854.6
rat_top,excepted_endpoints,262
rat_top,exceptions,10
rat_top,hold_slack_ns,0.01617
rat_top,max_delays_ns,1
rat_top,period_ns,1.111
rat_top,power_mw,136.65
rat_top,setup_slack_ns,0.055128
rat_top,synth_cells,4712
rat_top,timed_endpoints,8818
rat_top,wire_length_um,350032
rat_top_eco,bench_groups_per_cycle,1
rat_top_eco,bench_latency_cycles,4
rat_top_eco,bench_stall_groups_per_cycle,0.997
rat_top_eco,cell_area_um2,1165.34
rat_top_eco,core_area_um2,69816
rat_top_eco,die_area_um2,70854.6
rat_top_eco,excepted_endpoints,270
rat_top_eco,exceptions,10
rat_top_eco,hold_slack_ns,0.017075
rat_top_eco,max_delays_ns,1
rat_top_eco,period_ns,1.111
rat_top_eco,power_mw,136.523
rat_top_eco,setup_slack_ns,0.055109
rat_top_eco,synth_cells,4732
rat_top_eco,timed_endpoints,8830
rat_top_eco,wire_length_um,350585
