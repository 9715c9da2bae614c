name,figure,value
lmac,bench_cycles,66932
lmac,bench_response_latency_ns,137.5
lmac,bench_rx_delivered_permille,1000
lmac,bench_tx_burst_permille,1000
lmac,cell_area_um2,873204
lmac,core_area_um2,2.49325e+06
lmac,die_area_um2,2.67283e+06
lmac,excepted_endpoints,1400
lmac,exceptions,14
lmac,hold_slack_ns,0.087967
lmac,max_delays_ns,8.695
lmac,period_ns,8.695
lmac,power_mw,25.4827
lmac,setup_slack_ns,0.901639
lmac,synth_cells,33032
lmac,timed_endpoints,48244
lmac,wire_length_um,3.44023e+06
lmac-rx-restart,bench_cycles,66932
lmac-rx-restart,bench_response_latency_ns,137.5
lmac-rx-restart,bench_rx_delivered_permille,1000
lmac-rx-restart,bench_tx_burst_permille,1000
lmac-rx-restart,cell_area_um2,873204
lmac-rx-restart,core_area_um2,2.49325e+06
lmac-rx-restart,die_area_um2,2.67283e+06
lmac-rx-restart,excepted_endpoints,1400
lmac-rx-restart,exceptions,14
lmac-rx-restart,hold_slack_ns,0.087967
lmac-rx-restart,max_delays_ns,8.695
lmac-rx-restart,period_ns,8.695
lmac-rx-restart,power_mw,25.4872
lmac-rx-restart,setup_slack_ns,0.492515
lmac-rx-restart,synth_cells,33114
lmac-rx-restart,timed_endpoints,48244
lmac-rx-restart,wire_length_um,3.44173e+06
lmac135,bench_cycles,77802
lmac135,bench_response_latency_ns,125
lmac135,bench_rx_delivered_permille,1000
lmac135,bench_tx_burst_permille,1000
lmac135,cell_area_um2,893757
lmac135,core_area_um2,2.49325e+06
lmac135,die_area_um2,2.67283e+06
lmac135,excepted_endpoints,1402
lmac135,exceptions,14
lmac135,hold_slack_ns,0.115291
lmac135,max_delays_ns,7.407
lmac135,period_ns,7.407
lmac135,power_mw,29.8106
lmac135,setup_slack_ns,0.062967
lmac135,synth_cells,34566
lmac135,timed_endpoints,49637
lmac135,wire_length_um,3.52148e+06
lmac135-eco-trial,bench_cycles,77802
lmac135-eco-trial,bench_response_latency_ns,125
lmac135-eco-trial,bench_rx_delivered_permille,1000
lmac135-eco-trial,bench_tx_burst_permille,1000
lmac135-eco-trial,cell_area_um2,893757
lmac135-eco-trial,core_area_um2,2.49325e+06
lmac135-eco-trial,die_area_um2,2.67283e+06
lmac135-eco-trial,excepted_endpoints,1402
lmac135-eco-trial,exceptions,14
lmac135-eco-trial,hold_slack_ns,0.115291
lmac135-eco-trial,max_delays_ns,7.407
lmac135-eco-trial,period_ns,7.407
lmac135-eco-trial,power_mw,29.8106
lmac135-eco-trial,setup_slack_ns,0.062967
lmac135-eco-trial,synth_cells,34566
lmac135-eco-trial,timed_endpoints,49637
lmac135-eco-trial,wire_length_um,3.52179e+06
