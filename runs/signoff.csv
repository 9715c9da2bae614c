name,figure,value
lmac,bench_cycles,66932
lmac,bench_response_latency_ns,137.5
lmac,bench_rx_delivered_permille,1000
lmac,bench_tx_burst_permille,1000
lmac,cell_area_um2,883059
lmac,core_area_um2,2.60318e+06
lmac,die_area_um2,2.78004e+06
lmac,excepted_endpoints,1398
lmac,exceptions,14
lmac,hold_slack_ns,0.122048
lmac,max_delays_ns,8.695
lmac,period_ns,8.695
lmac,power_mw,50.6333
lmac,setup_slack_ns,1.14996
lmac,synth_cells,39990
lmac,timed_endpoints,47811
lmac,wire_length_um,3.32236e+06
