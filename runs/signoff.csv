name,figure,value
pmem,bench_ntt_cycles,3072
pmem,bench_read_latency,8
pmem,bench_read_latency_spread,0
pmem,cell_area_um2,4675.66
pmem,core_area_um2,111485
pmem,die_area_um2,112610
pmem,excepted_endpoints,596
pmem,exceptions,16
pmem,hold_slack_ns,0.00226
pmem,max_delays_ns,1
pmem,period_ns,1
pmem,power_mw,210.656
pmem,setup_slack_ns,0.076044
pmem,synth_cells,18757
pmem,timed_endpoints,29364
pmem,wire_length_um,672610
pmem_bank,bench_cycles,3072
pmem_bank,cell_area_um2,2247.1
pmem_bank,core_area_um2,9035.87
pmem_bank,die_area_um2,9228.56
pmem_bank,excepted_endpoints,0
pmem_bank,exceptions,4
pmem_bank,hold_slack_ns,0.008526
pmem_bank,period_ns,1
pmem_bank,power_mw,23.7522
pmem_bank,setup_slack_ns,0.057653
pmem_bank,synth_cells,10416
pmem_bank,timed_endpoints,14080
pmem_bank,wire_length_um,117799
