name,figure,value
bank,bench_fill_latency_cycles,7
bank,bench_ops_per_cycle,1.015
bank,cell_area_um2,9972.15
bank,core_area_um2,32708.9
bank,die_area_um2,33653.5
bank,excepted_endpoints,0
bank,exceptions,3
bank,hold_slack_ns,0.008081
bank,period_ns,1.111
bank,power_mw,53.2385
bank,setup_slack_ns,0.010877
bank,synth_cells,43564
bank,timed_endpoints,52504
bank,wire_length_um,621893
bank_b0,bench_fill_latency_cycles,7
bank_b0,bench_ops_per_cycle,1.015
bank_b0,cell_area_um2,9972.15
bank_b0,core_area_um2,32708.9
bank_b0,die_area_um2,33653.5
bank_b0,excepted_endpoints,0
bank_b0,exceptions,3
bank_b0,hold_slack_ns,0.003081
bank_b0,period_ns,1.111
bank_b0,power_mw,53.2385
bank_b0,setup_slack_ns,0.010877
bank_b0,synth_cells,43564
bank_b0,timed_endpoints,52504
bank_b0,wire_length_um,621893
top,bench_cycles,2720
top,bench_park_regs_per_cycle,8
top,bench_resume_regs_per_cycle,8
top,cell_area_um2,6514.96
top,core_area_um2,329591
top,die_area_um2,331437
top,excepted_endpoints,536
top,exceptions,12
top,hold_slack_ns,0.010863
top,max_delays_ns,3.333
top,period_ns,1.111
top,power_mw,440.018
top,setup_slack_ns,0.011369
top,synth_cells,16770
top,timed_endpoints,36670
top,wire_length_um,1.08713e+06
top_b0,bench_cycles,2720
top_b0,bench_park_regs_per_cycle,8
top_b0,bench_resume_regs_per_cycle,8
top_b0,cell_area_um2,6514.96
top_b0,core_area_um2,329591
top_b0,die_area_um2,331437
top_b0,excepted_endpoints,536
top_b0,exceptions,12
top_b0,hold_slack_ns,0.005863
top_b0,max_delays_ns,3.333
top_b0,period_ns,1.111
top_b0,power_mw,440.026
top_b0,setup_slack_ns,0.019542
top_b0,synth_cells,16770
top_b0,timed_endpoints,36670
top_b0,wire_length_um,1.08713e+06
