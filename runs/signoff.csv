name,figure,value
tcc_port,bench_latency_cycles,5
tcc_port,bench_mbist_cycles,1282
tcc_port,bench_mbist_end_ns,2979
tcc_port,bench_mbist_start_ns,1552
tcc_port,bench_mpps,900
tcc_port,cell_area_um2,4107.04
tcc_port,core_area_um2,12602.4
tcc_port,die_area_um2,13121.4
tcc_port,excepted_endpoints,13827
tcc_port,exceptions,11
tcc_port,hold_slack_ns,0.000588
tcc_port,multicycles,19
tcc_port,period_ns,1.111
tcc_port,power_mw,66.6261
tcc_port,setup_slack_ns,0.006649
tcc_port,synth_cells,24700
tcc_port,timed_endpoints,50873
tcc_port,wire_length_um,223979
tcc_port_mbist,bench_latency_cycles,5
tcc_port_mbist,bench_mbist_cycles,1282
tcc_port_mbist,bench_mbist_end_ns,2979
tcc_port_mbist,bench_mbist_start_ns,1552
tcc_port_mbist,bench_mpps,900
tcc_port_mbist,cell_area_um2,4107.04
tcc_port_mbist,core_area_um2,12602.4
tcc_port_mbist,die_area_um2,13121.4
tcc_port_mbist,excepted_endpoints,13827
tcc_port_mbist,exceptions,11
tcc_port_mbist,hold_slack_ns,0.000588
tcc_port_mbist,multicycles,19
tcc_port_mbist,period_ns,1.111
tcc_port_mbist,power_mw,73.9705
tcc_port_mbist,setup_slack_ns,0.006649
tcc_port_mbist,synth_cells,24700
tcc_port_mbist,timed_endpoints,50873
tcc_port_mbist,wire_length_um,223979
tcc_top,bench_ahb_core_wait_cycles,7
tcc_top,bench_latency_cycles,5
tcc_top,bench_mbist_cycles,2673
tcc_top,bench_mbist_end_ns,4325
tcc_top,bench_mbist_start_ns,1305
tcc_top,bench_mpps,900
tcc_top,bench_workload_end_ns,2368
tcc_top,bench_workload_start_ns,72
tcc_top,cell_area_um2,6008.36
tcc_top,core_area_um2,83083.7
tcc_top,die_area_um2,84501
tcc_top,excepted_endpoints,33989
tcc_top,exceptions,39
tcc_top,hold_slack_ns,0.005856
tcc_top,max_delays_ns,34.443
tcc_top,multicycles,21
tcc_top,period_ns,1.111
tcc_top,power_mw,296.2
tcc_top,setup_slack_ns,0.015624
tcc_top,synth_cells,25098
tcc_top,timed_endpoints,116401
tcc_top,wire_length_um,427445
