name,figure,value
galah_ec,bench_line_period_cycles,256
galah_ec,bench_rx_latency_cycles,4
galah_ec,cell_area_um2,1.01996e+06
galah_ec,core_area_um2,5.74043e+06
galah_ec,die_area_um2,5.82291e+06
galah_ec,excepted_endpoints,16482
galah_ec,exceptions,16
galah_ec,hold_slack_ns,0.053897
galah_ec,max_delays_ns,10
galah_ec,period_ns,10
galah_ec,power_mw,77.6935
galah_ec,setup_slack_ns,0.131203
galah_ec,synth_cells,41153
galah_ec,timed_endpoints,51859
galah_ec,wire_length_um,3.54864e+06
