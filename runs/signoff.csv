name,figure,value
tcc_port,bench_latency_cycles,5
tcc_port,bench_mbist_cycles,1282
tcc_port,bench_mpps,900
tcc_port,cell_area_um2,3931.23
tcc_port,core_area_um2,12602.4
tcc_port,die_area_um2,13121.4
tcc_port,excepted_endpoints,0
tcc_port,exceptions,10
tcc_port,hold_slack_ns,0.001411
tcc_port,period_ns,1.111
tcc_port,power_mw,65.5706
tcc_port,setup_slack_ns,0.002025
tcc_port,synth_cells,23263
tcc_port,timed_endpoints,41663
tcc_port,wire_length_um,205896
