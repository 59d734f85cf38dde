name,figure,value
toadflax_demod,cell_area_um2,850882
toadflax_demod,core_area_um2,2.99586e+06
toadflax_demod,die_area_um2,3.11376e+06
toadflax_demod,hold_slack_ns,0.027012
toadflax_demod,period_ns,12.82
toadflax_demod,power_mw,124.569
toadflax_demod,setup_slack_ns,-0.166754
