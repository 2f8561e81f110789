name,figure,value
seamount,bench_pricing_lanes,1
seamount,bench_quote_latency_cycles,24
seamount,bench_spread_cycles,8
seamount,bench_spread_cycles_snapshots,8
seamount,bench_spread_cycles_updates,12.868
seamount,cell_area_um2,9137.56
seamount,core_area_um2,32840.7
seamount,die_area_um2,34470.4
seamount,eco_touched_pct,0.0632437
seamount,excepted_endpoints,560
seamount,exceptions,8
seamount,hold_slack_ns,0.012088
seamount,lane_cycles_per_spread,8
seamount,max_delays_ns,1
seamount,period_ns,1.149
seamount,power_mw,61.3522
seamount,setup_slack_ns,0.03916
seamount,synth_cells,49816
seamount,timed_endpoints,47404
seamount,wire_length_um,467674
seamount-950,bench_pricing_lanes,1
seamount-950,bench_quote_latency_cycles,24
seamount-950,bench_spread_cycles,8
seamount-950,bench_spread_cycles_snapshots,8
seamount-950,bench_spread_cycles_updates,12.868
seamount-950,cell_area_um2,9137.93
seamount-950,core_area_um2,32840.7
seamount-950,die_area_um2,34470.4
seamount-950,eco_touched_pct,1.10177
seamount-950,excepted_endpoints,560
seamount-950,exceptions,8
seamount-950,hold_slack_ns,0.010865
seamount-950,lane_cycles_per_spread,8
seamount-950,max_delays_ns,1
seamount-950,period_ns,1.052
seamount-950,power_mw,64.7454
seamount-950,setup_slack_ns,0.001469
seamount-950,synth_cells,49816
seamount-950,timed_endpoints,47404
seamount-950,wire_length_um,467677
seamount-eco,bench_pricing_lanes,1
seamount-eco,bench_quote_latency_cycles,24
seamount-eco,bench_spread_cycles,8
seamount-eco,bench_spread_cycles_snapshots,8
seamount-eco,bench_spread_cycles_updates,12.868
seamount-eco,cell_area_um2,9137.56
seamount-eco,core_area_um2,32840.7
seamount-eco,die_area_um2,34470.4
seamount-eco,eco_touched_pct,0.0732296
seamount-eco,excepted_endpoints,560
seamount-eco,exceptions,8
seamount-eco,hold_slack_ns,0.012088
seamount-eco,lane_cycles_per_spread,8
seamount-eco,max_delays_ns,1
seamount-eco,period_ns,1.111
seamount-eco,power_mw,62.6015
seamount-eco,setup_slack_ns,0.015646
seamount-eco,synth_cells,49816
seamount-eco,timed_endpoints,47404
seamount-eco,wire_length_um,467674
seamount2,bench_pricing_lanes,2
seamount2,bench_quote_latency_cycles,20
seamount2,bench_spread_cycles,4
seamount2,bench_spread_cycles_snapshots,4.444
seamount2,bench_spread_cycles_updates,14.275
seamount2,cell_area_um2,14428.5
seamount2,core_area_um2,41780.4
seamount2,die_area_um2,43613.1
seamount2,excepted_endpoints,560
seamount2,exceptions,8
seamount2,hold_slack_ns,0.013286
seamount2,max_delays_ns,1
seamount2,period_ns,1.149
seamount2,power_mw,64.5666
seamount2,setup_slack_ns,0.024084
seamount2,synth_cells,79518
seamount2,timed_endpoints,66136
seamount2,wire_length_um,722449
seamount2-eco,bench_pricing_lanes,2
seamount2-eco,bench_quote_latency_cycles,20
seamount2-eco,bench_spread_cycles,4
seamount2-eco,bench_spread_cycles_snapshots,4.444
seamount2-eco,bench_spread_cycles_updates,14.275
seamount2-eco,cell_area_um2,14428.5
seamount2-eco,core_area_um2,41780.4
seamount2-eco,die_area_um2,43613.1
seamount2-eco,eco_touched_pct,0.15128
seamount2-eco,excepted_endpoints,560
seamount2-eco,exceptions,8
seamount2-eco,hold_slack_ns,0.010429
seamount2-eco,max_delays_ns,1
seamount2-eco,period_ns,1.111
seamount2-eco,power_mw,65.9135
seamount2-eco,setup_slack_ns,0.016652
seamount2-eco,synth_cells,79518
seamount2-eco,timed_endpoints,66136
seamount2-eco,wire_length_um,722449
