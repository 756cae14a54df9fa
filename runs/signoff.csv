name,figure,value
bohorok_tex,bench_hit_latency_cycles,19
bohorok_tex,bench_lookups_per_cycle,0.9914
bohorok_tex,cell_area_um2,3395.42
bohorok_tex,core_area_um2,80838.8
bohorok_tex,die_area_um2,82099.1
bohorok_tex,excepted_endpoints,1760
bohorok_tex,exceptions,8
bohorok_tex,hold_slack_ns,0.005876
bohorok_tex,max_delays_ns,10.8889
bohorok_tex,period_ns,0.8889
bohorok_tex,power_mw,87.1843
bohorok_tex,setup_slack_ns,0.003914
bohorok_tex,synth_cells,15728
bohorok_tex,timed_endpoints,17992
bohorok_tex,wire_length_um,345201
bohorok_tex_eco1,bench_hit_latency_cycles,19
bohorok_tex_eco1,bench_lookups_per_cycle,0.992
bohorok_tex_eco1,cell_area_um2,3332.86
bohorok_tex_eco1,core_area_um2,80838.8
bohorok_tex_eco1,die_area_um2,82099.1
bohorok_tex_eco1,excepted_endpoints,1760
bohorok_tex_eco1,exceptions,8
bohorok_tex_eco1,hold_slack_ns,0.004228
bohorok_tex_eco1,max_delays_ns,10.8889
bohorok_tex_eco1,period_ns,0.8889
bohorok_tex_eco1,power_mw,86.9788
bohorok_tex_eco1,setup_slack_ns,0.008841
bohorok_tex_eco1,synth_cells,15606
bohorok_tex_eco1,timed_endpoints,17900
bohorok_tex_eco1,wire_length_um,344865
sampler_partition,bench_hit_latency_cycles,19
sampler_partition,bench_lookups_per_cycle,0.9914
sampler_partition,cell_area_um2,4688.42
sampler_partition,core_area_um2,14325
sampler_partition,die_area_um2,14878.1
sampler_partition,excepted_endpoints,0
sampler_partition,exceptions,2
sampler_partition,hold_slack_ns,0.003752
sampler_partition,period_ns,0.8889
sampler_partition,power_mw,19.493
sampler_partition,setup_slack_ns,0.009041
sampler_partition,synth_cells,25417
sampler_partition,timed_endpoints,23834
sampler_partition,wire_length_um,219578
sampler_partition_eco1,bench_hit_latency_cycles,19
sampler_partition_eco1,bench_lookups_per_cycle,0.992
sampler_partition_eco1,cell_area_um2,4675.37
sampler_partition_eco1,core_area_um2,14325
sampler_partition_eco1,die_area_um2,14878.1
sampler_partition_eco1,excepted_endpoints,0
sampler_partition_eco1,exceptions,2
sampler_partition_eco1,hold_slack_ns,0.004262
sampler_partition_eco1,period_ns,0.8889
sampler_partition_eco1,power_mw,19.4866
sampler_partition_eco1,setup_slack_ns,0.008285
sampler_partition_eco1,synth_cells,25331
sampler_partition_eco1,timed_endpoints,23770
sampler_partition_eco1,wire_length_um,220421
