name,figure,value
toadflax_demod,bench_cycles,52375
toadflax_demod,bench_throughput_mbps,39.0016
toadflax_demod,cell_area_um2,953646
toadflax_demod,core_area_um2,2.99586e+06
toadflax_demod,die_area_um2,3.11376e+06
toadflax_demod,excepted_endpoints,6300
toadflax_demod,exceptions,16
toadflax_demod,hold_slack_ns,0.095329
toadflax_demod,max_delays_ns,52.82
toadflax_demod,period_ns,12.82
toadflax_demod,power_mw,128.905
toadflax_demod,setup_slack_ns,0.098492
toadflax_demod,synth_cells,83782
toadflax_demod,timed_endpoints,38708
toadflax_demod,wire_length_um,5.13621e+06
