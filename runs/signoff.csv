name,figure,value
balsam_cluster,bench_cycles,3706
balsam_cluster,bench_encode_cycles,108
balsam_cluster,bench_symbols_per_cycle,16
balsam_cluster,cell_area_um2,28565.9
balsam_cluster,core_area_um2,52104.1
balsam_cluster,die_area_um2,326032
balsam_cluster,excepted_endpoints,975
balsam_cluster,exceptions,14
balsam_cluster,hold_slack_ns,0.009318
balsam_cluster,max_delays_ns,0.714
balsam_cluster,period_ns,0.714
balsam_cluster,power_mw,719.584
balsam_cluster,setup_slack_ns,0.000506
balsam_cluster,synth_cells,104002
balsam_cluster,timed_endpoints,192661
balsam_cluster,wire_length_um,1.45487e+06
balsam_part,bench_cycles,3706
balsam_part,bench_encode_cycles,108
balsam_part,bench_symbols_per_cycle,16
balsam_part,cell_area_um2,21619
balsam_part,core_area_um2,64825.6
balsam_part,die_area_um2,65930.2
balsam_part,excepted_endpoints,103
balsam_part,exceptions,9
balsam_part,hold_slack_ns,0.004874
balsam_part,max_delays_ns,0.714
balsam_part,period_ns,0.714
balsam_part,power_mw,171.819
balsam_part,setup_slack_ns,-0.001447
balsam_part,synth_cells,114340
balsam_part,timed_endpoints,111538
balsam_part,wire_length_um,1.81709e+06
