name,figure,value
oitc_tile,bench_cycles,3072
oitc_tile,bench_fragments_per_cycle,8
oitc_tile,bench_virus_end_ns,3110.1
oitc_tile,bench_virus_start_ns,315.9
oitc_tile,cell_area_um2,2681.33
oitc_tile,core_area_um2,4206.97
oitc_tile,die_area_um2,4495.77
oitc_tile,excepted_endpoints,0
oitc_tile,exceptions,2
oitc_tile,hold_slack_ns,0.007526
oitc_tile,period_ns,0.909
oitc_tile,power_mw,13.7742
oitc_tile,setup_slack_ns,0.004225
oitc_tile,synth_cells,16760
oitc_tile,timed_endpoints,14098
oitc_tile,wire_length_um,117881
oitc_top,bench_cycles,3072
oitc_top,bench_fragments_per_cycle,8
oitc_top,bench_virus_end_ns,3110.1
oitc_top,bench_virus_start_ns,315.9
oitc_top,cell_area_um2,5482.36
oitc_top,core_area_um2,112868
oitc_top,die_area_um2,115670
oitc_top,excepted_endpoints,508
oitc_top,exceptions,9
oitc_top,hold_slack_ns,0.004626
oitc_top,max_delays_ns,13.409
oitc_top,period_ns,0.909
oitc_top,power_mw,233.816
oitc_top,setup_slack_ns,0.019724
oitc_top,synth_cells,29291
oitc_top,timed_endpoints,75028
oitc_top,wire_length_um,713443
