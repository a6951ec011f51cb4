name,figure,value
pmem,bench_ntt_cycles,3072
pmem,bench_read_latency,8
pmem,bench_read_latency_spread,0
pmem,cell_area_um2,4725.07
pmem,core_area_um2,111485
pmem,die_area_um2,112610
pmem,excepted_endpoints,596
pmem,exceptions,16
pmem,hold_slack_ns,0.0045
pmem,max_delays_ns,1
pmem,period_ns,1
pmem,power_mw,210.53
pmem,setup_slack_ns,0.051783
pmem,synth_cells,18757
pmem,timed_endpoints,29364
pmem,wire_length_um,678275
pmem_bank,bench_cycles,3072
pmem_bank,cell_area_um2,2221.86
pmem_bank,core_area_um2,9035.87
pmem_bank,die_area_um2,9228.56
pmem_bank,excepted_endpoints,0
pmem_bank,exceptions,4
pmem_bank,hold_slack_ns,0.008434
pmem_bank,period_ns,1
pmem_bank,power_mw,23.6831
pmem_bank,setup_slack_ns,0.025711
pmem_bank,synth_cells,10416
pmem_bank,timed_endpoints,14080
pmem_bank,wire_length_um,115901
