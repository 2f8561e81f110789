name,figure,value
seamount,bench_pricing_lanes,1
seamount,bench_quote_latency_cycles,24
seamount,bench_spread_cycles,8
seamount,bench_spread_cycles_snapshots,8
seamount,bench_spread_cycles_updates,12.868
seamount,cell_area_um2,9135.35
seamount,core_area_um2,32840.7
seamount,die_area_um2,34470.4
seamount,excepted_endpoints,560
seamount,exceptions,8
seamount,hold_slack_ns,0.004398
seamount,lane_cycles_per_spread,8
seamount,max_delays_ns,1
seamount,period_ns,1.149
seamount,power_mw,61.352
seamount,setup_slack_ns,0.039281
seamount,synth_cells,49816
seamount,timed_endpoints,47404
seamount,wire_length_um,467635
