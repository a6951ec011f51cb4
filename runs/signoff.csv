name,figure,value
pmem,bench_ntt_cycles,3072
pmem,bench_read_latency,8
pmem,bench_read_latency_spread,0
pmem,cell_area_um2,4836.93
pmem,core_area_um2,111485
pmem,die_area_um2,112610
pmem,excepted_endpoints,588
pmem,exceptions,16
pmem,hold_slack_ns,0.005752
pmem,max_delays_ns,1
pmem,period_ns,1
pmem,power_mw,210.487
pmem,setup_slack_ns,0.061551
pmem,synth_cells,19061
pmem,timed_endpoints,29528
pmem,wire_length_um,680616
pmem_bank,bench_cycles,3072
pmem_bank,cell_area_um2,2271.43
pmem_bank,core_area_um2,9035.87
pmem_bank,die_area_um2,9228.56
pmem_bank,excepted_endpoints,0
pmem_bank,exceptions,4
pmem_bank,hold_slack_ns,0.006891
pmem_bank,period_ns,1
pmem_bank,power_mw,23.714
pmem_bank,setup_slack_ns,0.018394
pmem_bank,synth_cells,10416
pmem_bank,timed_endpoints,14080
pmem_bank,wire_length_um,119507
pmem_eco1,bench_ntt_cycles,3072
pmem_eco1,bench_read_latency,8
pmem_eco1,bench_read_latency_spread,0
pmem_eco1,cell_area_um2,4707.88
pmem_eco1,core_area_um2,111485
pmem_eco1,die_area_um2,112610
pmem_eco1,excepted_endpoints,600
pmem_eco1,exceptions,16
pmem_eco1,hold_slack_ns,0.004566
pmem_eco1,max_delays_ns,1
pmem_eco1,period_ns,1
pmem_eco1,power_mw,210.68
pmem_eco1,setup_slack_ns,0.075742
pmem_eco1,synth_cells,18809
pmem_eco1,timed_endpoints,29534
pmem_eco1,wire_length_um,675558
pmem_eco2,bench_ntt_cycles,3072
pmem_eco2,bench_read_latency,8
pmem_eco2,bench_read_latency_spread,0
pmem_eco2,cell_area_um2,4931.38
pmem_eco2,core_area_um2,111485
pmem_eco2,die_area_um2,112610
pmem_eco2,excepted_endpoints,596
pmem_eco2,exceptions,16
pmem_eco2,hold_slack_ns,0.004825
pmem_eco2,max_delays_ns,1
pmem_eco2,period_ns,1
pmem_eco2,power_mw,211.148
pmem_eco2,setup_slack_ns,0.051416
pmem_eco2,synth_cells,18836
pmem_eco2,timed_endpoints,29532
pmem_eco2,wire_length_um,679801
