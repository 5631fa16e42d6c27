name,figure,value
mtt_slice,bench_hit_latency_cycles,10
mtt_slice,bench_lookups_per_cycle,1
mtt_slice,cell_area_um2,3440.33
mtt_slice,core_area_um2,15723.7
mtt_slice,die_area_um2,16274
mtt_slice,excepted_endpoints,0
mtt_slice,exceptions,2
mtt_slice,hold_slack_ns,0.00457
mtt_slice,period_ns,1.176
mtt_slice,power_mw,36.2308
mtt_slice,setup_slack_ns,0.016581
mtt_slice,synth_cells,16504
mtt_slice,timed_endpoints,19356
mtt_slice,wire_length_um,196380
