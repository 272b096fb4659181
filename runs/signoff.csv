name,figure,value
galah_ec,bench_line_period_cycles,256
galah_ec,bench_rx_latency_cycles,4
galah_ec,cell_area_um2,1.02679e+06
galah_ec,core_area_um2,5.74043e+06
galah_ec,die_area_um2,5.82291e+06
galah_ec,excepted_endpoints,16484
galah_ec,exceptions,16
galah_ec,hold_slack_ns,0.049798
galah_ec,max_delays_ns,10
galah_ec,period_ns,10
galah_ec,power_mw,78.143
galah_ec,setup_slack_ns,0.105875
galah_ec,synth_cells,41829
galah_ec,timed_endpoints,51859
galah_ec,wire_length_um,3.50917e+06
