name,figure,value
bank,bench_fill_latency_cycles,7
bank,bench_ops_per_cycle,1.012
bank,cell_area_um2,9836.03
bank,core_area_um2,32708.9
bank,die_area_um2,33653.5
bank,excepted_endpoints,0
bank,exceptions,3
bank,hold_slack_ns,0.010119
bank,period_ns,1.111
bank,power_mw,53.3678
bank,setup_slack_ns,0.05387
bank,synth_cells,43003
bank,timed_endpoints,52504
bank,wire_length_um,609875
