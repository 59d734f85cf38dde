name,figure,value
toadflax_demod,bench_cycles,52381
toadflax_demod,bench_throughput_mbps,39.0016
toadflax_demod,cell_area_um2,903316
toadflax_demod,core_area_um2,2.94753e+06
toadflax_demod,die_area_um2,3.06996e+06
toadflax_demod,excepted_endpoints,9702
toadflax_demod,exceptions,18
toadflax_demod,hold_slack_ns,0.07506
toadflax_demod,max_delays_ns,52.82
toadflax_demod,multicycles,3
toadflax_demod,period_ns,12.82
toadflax_demod,power_mw,127.1
toadflax_demod,setup_slack_ns,0.618368
toadflax_demod,synth_cells,73846
toadflax_demod,timed_endpoints,39189
toadflax_demod,wire_length_um,4.9084e+06
toadflax_demod-eco,bench_cycles,52381
toadflax_demod-eco,bench_throughput_mbps,39.0016
toadflax_demod-eco,cell_area_um2,889563
toadflax_demod-eco,core_area_um2,2.94753e+06
toadflax_demod-eco,die_area_um2,3.06996e+06
toadflax_demod-eco,excepted_endpoints,9680
toadflax_demod-eco,exceptions,18
toadflax_demod-eco,hold_slack_ns,0.095266
toadflax_demod-eco,max_delays_ns,52.82
toadflax_demod-eco,multicycles,3
toadflax_demod-eco,period_ns,12.82
toadflax_demod-eco,power_mw,126.692
toadflax_demod-eco,setup_slack_ns,0.274531
toadflax_demod-eco,synth_cells,72474
toadflax_demod-eco,timed_endpoints,38982
toadflax_demod-eco,wire_length_um,5.20198e+06
