name,figure,value
sampler_partition,bench_hit_latency_cycles,19
sampler_partition,bench_lookups_per_cycle,0.992
sampler_partition,cell_area_um2,4643.76
sampler_partition,core_area_um2,14325
sampler_partition,die_area_um2,14878.1
sampler_partition,excepted_endpoints,0
sampler_partition,exceptions,2
sampler_partition,hold_slack_ns,0.001535
sampler_partition,period_ns,0.8889
sampler_partition,power_mw,35.7685
sampler_partition,setup_slack_ns,-0.015183
sampler_partition,synth_cells,25242
sampler_partition,timed_endpoints,23748
sampler_partition,wire_length_um,220378
