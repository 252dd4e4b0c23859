name,figure,value
rat_bank,bench_groups_per_cycle,1
rat_bank,bench_latency_cycles,4
rat_bank,bench_stall_groups_per_cycle,0.997
rat_bank,cell_area_um2,3428.53
rat_bank,core_area_um2,7096.38
rat_bank,die_area_um2,7261.07
rat_bank,excepted_endpoints,0
rat_bank,exceptions,2
rat_bank,hold_slack_ns,0.003179
rat_bank,period_ns,1.111
rat_bank,power_mw,15.2838
rat_bank,setup_slack_ns,0.011
rat_bank,synth_cells,24665
rat_bank,timed_endpoints,6240
rat_bank,wire_length_um,279681
rat_top,bench_groups_per_cycle,1
rat_top,bench_latency_cycles,4
rat_top,bench_stall_groups_per_cycle,0.997
