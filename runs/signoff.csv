name,figure,value
pmem,bench_ntt_cycles,3072
pmem,bench_read_latency,8
pmem,bench_read_latency_spread,0
pmem,cell_area_um2,4996.96
pmem,core_area_um2,111485
pmem,die_area_um2,112610
pmem,excepted_endpoints,596
pmem,exceptions,16
pmem,hold_slack_ns,0.012418
pmem,max_delays_ns,1
pmem,period_ns,1
pmem,power_mw,253.25
pmem,setup_slack_ns,0.020479
pmem,synth_cells,18774
pmem,timed_endpoints,29362
pmem,wire_length_um,680049
pmem_bank,bench_cycles,3072
pmem_bank,cell_area_um2,2249.48
pmem_bank,core_area_um2,9035.87
pmem_bank,die_area_um2,9228.56
pmem_bank,excepted_endpoints,0
pmem_bank,exceptions,4
pmem_bank,hold_slack_ns,0.0082
pmem_bank,period_ns,1
pmem_bank,power_mw,28.8473
pmem_bank,setup_slack_ns,0.024415
pmem_bank,synth_cells,10351
pmem_bank,timed_endpoints,14056
pmem_bank,wire_length_um,118934
