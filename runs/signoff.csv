name,figure,value
rift_tcon,cell_area_um2,1.00193e+06
rift_tcon,core_area_um2,4.48084e+06
rift_tcon,die_area_um2,8.42764e+06
rift_tcon,excepted_endpoints,560
rift_tcon,exceptions,9
rift_tcon,hold_slack_ns,0.038269
rift_tcon,max_delays_ns,8
rift_tcon,period_ns,8.333
rift_tcon,power_mw,113.231
rift_tcon,setup_slack_ns,0.087159
rift_tcon,synth_cells,27367
rift_tcon,timed_endpoints,46720
rift_tcon,wire_length_um,2.87926e+06
