name,figure,value
srio_exerciser,bench_recovery_cycles,10
srio_exerciser,bench_rx_gbps,7.995
srio_exerciser,bench_tx_gbps,7.995
srio_exerciser,cell_area_um2,1.43054e+06
srio_exerciser,core_area_um2,3.81891e+06
srio_exerciser,die_area_um2,4.05923e+06
srio_exerciser,excepted_endpoints,3718
srio_exerciser,exceptions,39
srio_exerciser,hold_slack_ns,0.023103
srio_exerciser,max_delays_ns,89.518
srio_exerciser,period_ns,7.518
srio_exerciser,power_mw,155.023
srio_exerciser,setup_slack_ns,0.123605
srio_exerciser,synth_cells,119299
srio_exerciser,timed_endpoints,87729
srio_exerciser,wire_length_um,4.61539e+06
