name,figure,value
osb,bench_array_bits_per_cycle,512
osb,bench_cycles,10534
osb,bench_operand_latency_cycles,5
osb,cell_area_um2,6452.67
osb,core_area_um2,16405.3
osb,die_area_um2,16975.1
osb,excepted_endpoints,184
osb,exceptions,12
osb,hold_slack_ns,0.009281
osb,max_delays_ns,0.909
osb,period_ns,0.909
osb,power_mw,92.1354
osb,setup_slack_ns,0.03773
osb,synth_cells,36326
osb,timed_endpoints,32589
osb,wire_length_um,449568
osb_1200,bench_array_bits_per_cycle,512
osb_1200,bench_cycles,10569
osb_1200,bench_operand_latency_cycles,5
osb_1200,cell_area_um2,6519.65
osb_1200,core_area_um2,16405.3
osb_1200,die_area_um2,16975.1
osb_1200,excepted_endpoints,194
osb_1200,exceptions,12
osb_1200,hold_slack_ns,0.009592
osb_1200,max_delays_ns,0.833
osb_1200,period_ns,0.833
osb_1200,power_mw,100.381
osb_1200,setup_slack_ns,0.019458
osb_1200,synth_cells,36572
osb_1200,timed_endpoints,32695
osb_1200,wire_length_um,443761
osb_eco1,bench_array_bits_per_cycle,512
osb_eco1,bench_cycles,10569
osb_eco1,bench_operand_latency_cycles,5
osb_eco1,cell_area_um2,6475.66
osb_eco1,core_area_um2,16405.3
osb_eco1,die_area_um2,16975.1
osb_eco1,excepted_endpoints,194
osb_eco1,exceptions,12
osb_eco1,hold_slack_ns,0.009281
osb_eco1,max_delays_ns,0.909
osb_eco1,period_ns,0.909
osb_eco1,power_mw,92.1433
osb_eco1,setup_slack_ns,0.038527
osb_eco1,synth_cells,36572
osb_eco1,timed_endpoints,32695
osb_eco1,wire_length_um,451488
osb_lp,bench_array_bits_per_cycle,512
osb_lp,bench_cycles,10569
osb_lp,bench_operand_latency_cycles,5
osb_lp,cell_area_um2,6599.21
osb_lp,core_area_um2,16405.3
osb_lp,die_area_um2,16975.1
osb_lp,excepted_endpoints,194
osb_lp,exceptions,12
osb_lp,hold_slack_ns,0.010076
osb_lp,max_delays_ns,0.909
osb_lp,period_ns,0.909
osb_lp,power_mw,72.2991
osb_lp,setup_slack_ns,0.044663
osb_lp,synth_cells,37438
osb_lp,timed_endpoints,32733
osb_lp,wire_length_um,453870
osb_lp_1200,bench_array_bits_per_cycle,512
osb_lp_1200,bench_cycles,10569
osb_lp_1200,bench_operand_latency_cycles,5
osb_lp_1200,cell_area_um2,6629.83
osb_lp_1200,core_area_um2,16405.3
osb_lp_1200,die_area_um2,16975.1
osb_lp_1200,excepted_endpoints,194
osb_lp_1200,exceptions,12
osb_lp_1200,hold_slack_ns,0.010046
osb_lp_1200,max_delays_ns,0.833
osb_lp_1200,period_ns,0.833
osb_lp_1200,power_mw,79.4122
osb_lp_1200,setup_slack_ns,0.011966
osb_lp_1200,synth_cells,37438
osb_lp_1200,timed_endpoints,32733
osb_lp_1200,wire_length_um,466725
