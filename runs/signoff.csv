name,figure,value
rac_channel,bench_cycles,11702
rac_channel,bench_payload_gbps,1600.2
rac_channel,cell_area_um2,7330.37
rac_channel,core_area_um2,19164
rac_channel,die_area_um2,19785.2
rac_channel,excepted_endpoints,0
rac_channel,exceptions,2
rac_channel,hold_slack_ns,0.009937
rac_channel,period_ns,0.6779
rac_channel,power_mw,80.1052
rac_channel,setup_slack_ns,0.014087
rac_channel,synth_cells,33102
rac_channel,timed_endpoints,47144
rac_channel,wire_length_um,371549
rac_sched,bench_cycles,11702
rac_sched,bench_payload_gbps,1600.2
rac_sched,cell_area_um2,5509.68
rac_sched,core_area_um2,9844.42
rac_sched,die_area_um2,10279.2
rac_sched,excepted_endpoints,0
rac_sched,exceptions,2
rac_sched,hold_slack_ns,0.009146
rac_sched,period_ns,0.6779
rac_sched,power_mw,29.4535
rac_sched,setup_slack_ns,0.005123
rac_sched,synth_cells,23831
rac_sched,timed_endpoints,36896
rac_sched,wire_length_um,423619
rac_top,bench_cycles,11702
rac_top,bench_payload_gbps,1600.2
rac_top,cell_area_um2,3776.6
rac_top,core_area_um2,129472
rac_top,die_area_um2,131704
rac_top,excepted_endpoints,892
rac_top,exceptions,17
rac_top,hold_slack_ns,0.008395
rac_top,max_delays_ns,7.6779
rac_top,period_ns,0.6779
rac_top,power_mw,373.905
rac_top,setup_slack_ns,0.023685
rac_top,synth_cells,11941
rac_top,timed_endpoints,25050
rac_top,wire_length_um,632707
