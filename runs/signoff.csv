name,figure,value
rift_tcon,bench_decode_mpixel_s,240
rift_tcon,cell_area_um2,1.13909e+06
rift_tcon,core_area_um2,5.00757e+06
rift_tcon,die_area_um2,9.14458e+06
rift_tcon,excepted_endpoints,552
rift_tcon,exceptions,9
rift_tcon,hold_slack_ns,0.057792
rift_tcon,max_delays_ns,8
rift_tcon,period_ns,8.333
rift_tcon,power_mw,123.872
rift_tcon,setup_slack_ns,0.229102
rift_tcon,synth_cells,33114
rift_tcon,timed_endpoints,49705
rift_tcon,wire_length_um,3.31614e+06
