name,figure,value
toadflax_demod,bench_cycles,52375
toadflax_demod,bench_throughput_mbps,39.0016
toadflax_demod,cell_area_um2,965761
toadflax_demod,core_area_um2,2.99586e+06
toadflax_demod,die_area_um2,3.11376e+06
toadflax_demod,excepted_endpoints,6328
toadflax_demod,exceptions,16
toadflax_demod,hold_slack_ns,0.099955
toadflax_demod,max_delays_ns,52.82
toadflax_demod,period_ns,12.82
toadflax_demod,power_mw,129.788
toadflax_demod,setup_slack_ns,0.08477
toadflax_demod,synth_cells,83782
toadflax_demod,timed_endpoints,39118
toadflax_demod,wire_length_um,5.07808e+06
