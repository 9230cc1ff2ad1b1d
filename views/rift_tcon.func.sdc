# ----------------------------------------------------------------------------
# rift_tcon.func.sdc -- mode func constraints of the flat netlist
# ----------------------------------------------------------------------------
# Written by flow/views_sdc.tcl (make views) from constraints/func.sdc on the flat netlist. Do not edit.

###############################################################################
# Created by write_sdc
###############################################################################
current_design rift_tcon
###############################################################################
# Timing Constraints
###############################################################################
create_clock -name core_clk -period 8.3330 [get_ports {core_clk}]
set_clock_uncertainty -setup 0.2500 core_clk
set_clock_uncertainty -hold 0.0500 core_clk
set_propagated_clock [get_clocks {core_clk}]
create_clock -name hl_clk -period 10.0000 [get_ports {hl_clk}]
set_clock_uncertainty -setup 0.3000 hl_clk
set_clock_uncertainty -hold 0.0500 hl_clk
set_propagated_clock [get_clocks {hl_clk}]
create_clock -name rr_clk -period 100.0000 [get_ports {rr_clk}]
set_clock_uncertainty -setup 3.0000 rr_clk
set_clock_uncertainty -hold 0.0500 rr_clk
set_propagated_clock [get_clocks {rr_clk}]
create_clock -name pix_clk -period 12.9870 -waveform {0.0000 5.8440} [get_ports {pix_clk}]
set_clock_uncertainty -setup 0.3900 pix_clk
set_clock_uncertainty -hold 0.0500 pix_clk
set_propagated_clock [get_clocks {pix_clk}]
create_generated_clock -name pnl_clk -source [get_ports {pix_clk}] -divide_by 1 -invert [get_ports {pnl_clk}]
set_clock_uncertainty -setup 0.3900 pnl_clk
set_clock_uncertainty -hold 0.0500 pnl_clk
set_propagated_clock [get_clocks {pnl_clk}]
set_clock_uncertainty -rise_from [get_clocks {pix_clk}] -fall_to [get_clocks {pix_clk}]  -hold 1.3490
set_clock_uncertainty -fall_from [get_clocks {pix_clk}] -fall_to [get_clocks {pix_clk}]  -hold 1.3490
set_clock_uncertainty -rise_from [get_clocks {pix_clk}] -rise_to [get_clocks {pnl_clk}]  -hold 1.3490
set_clock_uncertainty -fall_from [get_clocks {pix_clk}] -rise_to [get_clocks {pnl_clk}]  -hold 1.3490
set_input_delay 1.0000 -clock [get_clocks {hl_clk}] -min -add_delay [get_ports {hl_data[0]}]
set_input_delay 4.5000 -clock [get_clocks {hl_clk}] -max -add_delay [get_ports {hl_data[0]}]
set_input_delay 1.0000 -clock [get_clocks {hl_clk}] -min -add_delay [get_ports {hl_data[10]}]
set_input_delay 4.5000 -clock [get_clocks {hl_clk}] -max -add_delay [get_ports {hl_data[10]}]
set_input_delay 1.0000 -clock [get_clocks {hl_clk}] -min -add_delay [get_ports {hl_data[11]}]
set_input_delay 4.5000 -clock [get_clocks {hl_clk}] -max -add_delay [get_ports {hl_data[11]}]
set_input_delay 1.0000 -clock [get_clocks {hl_clk}] -min -add_delay [get_ports {hl_data[1]}]
set_input_delay 4.5000 -clock [get_clocks {hl_clk}] -max -add_delay [get_ports {hl_data[1]}]
set_input_delay 1.0000 -clock [get_clocks {hl_clk}] -min -add_delay [get_ports {hl_data[2]}]
set_input_delay 4.5000 -clock [get_clocks {hl_clk}] -max -add_delay [get_ports {hl_data[2]}]
set_input_delay 1.0000 -clock [get_clocks {hl_clk}] -min -add_delay [get_ports {hl_data[3]}]
set_input_delay 4.5000 -clock [get_clocks {hl_clk}] -max -add_delay [get_ports {hl_data[3]}]
set_input_delay 1.0000 -clock [get_clocks {hl_clk}] -min -add_delay [get_ports {hl_data[4]}]
set_input_delay 4.5000 -clock [get_clocks {hl_clk}] -max -add_delay [get_ports {hl_data[4]}]
set_input_delay 1.0000 -clock [get_clocks {hl_clk}] -min -add_delay [get_ports {hl_data[5]}]
set_input_delay 4.5000 -clock [get_clocks {hl_clk}] -max -add_delay [get_ports {hl_data[5]}]
set_input_delay 1.0000 -clock [get_clocks {hl_clk}] -min -add_delay [get_ports {hl_data[6]}]
set_input_delay 4.5000 -clock [get_clocks {hl_clk}] -max -add_delay [get_ports {hl_data[6]}]
set_input_delay 1.0000 -clock [get_clocks {hl_clk}] -min -add_delay [get_ports {hl_data[7]}]
set_input_delay 4.5000 -clock [get_clocks {hl_clk}] -max -add_delay [get_ports {hl_data[7]}]
set_input_delay 1.0000 -clock [get_clocks {hl_clk}] -min -add_delay [get_ports {hl_data[8]}]
set_input_delay 4.5000 -clock [get_clocks {hl_clk}] -max -add_delay [get_ports {hl_data[8]}]
set_input_delay 1.0000 -clock [get_clocks {hl_clk}] -min -add_delay [get_ports {hl_data[9]}]
set_input_delay 4.5000 -clock [get_clocks {hl_clk}] -max -add_delay [get_ports {hl_data[9]}]
set_input_delay 1.0000 -clock [get_clocks {hl_clk}] -min -add_delay [get_ports {hl_valid}]
set_input_delay 4.5000 -clock [get_clocks {hl_clk}] -max -add_delay [get_ports {hl_valid}]
set_input_delay 2.0000 -clock [get_clocks {rr_clk}] -min -add_delay [get_ports {rr_din}]
set_input_delay 50.0000 -clock [get_clocks {rr_clk}] -max -add_delay [get_ports {rr_din}]
set_output_delay 0.0000 -clock [get_clocks {hl_clk}] -min -add_delay [get_ports {hl_credit}]
set_output_delay 2.5000 -clock [get_clocks {hl_clk}] -max -add_delay [get_ports {hl_credit}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[0]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[0]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[10]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[10]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[11]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[11]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[12]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[12]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[13]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[13]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[14]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[14]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[15]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[15]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[16]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[16]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[17]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[17]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[18]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[18]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[19]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[19]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[1]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[1]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[20]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[20]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[21]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[21]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[22]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[22]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[23]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[23]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[24]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[24]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[25]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[25]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[26]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[26]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[27]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[27]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[28]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[28]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[29]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[29]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[2]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[2]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[30]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[30]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[31]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[31]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[32]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[32]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[33]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[33]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[34]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[34]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[35]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[35]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[36]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[36]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[37]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[37]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[38]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[38]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[39]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[39]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[3]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[3]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[40]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[40]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[41]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[41]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[42]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[42]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[43]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[43]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[44]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[44]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[45]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[45]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[46]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[46]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[47]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[47]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[4]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[4]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[5]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[5]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[6]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[6]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[7]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[7]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[8]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[8]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_data[9]}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_data[9]}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_de}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_de}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_hs}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_hs}]
set_output_delay 0.0000 -clock [get_clocks {pnl_clk}] -min -add_delay [get_ports {pnl_vs}]
set_output_delay 5.2000 -clock [get_clocks {pnl_clk}] -max -add_delay [get_ports {pnl_vs}]
set_output_delay 0.0000 -clock [get_clocks {rr_clk}] -min -add_delay [get_ports {rr_dout}]
set_output_delay 45.0000 -clock [get_clocks {rr_clk}] -max -add_delay [get_ports {rr_dout}]
set_max_delay -ignore_clock_latency\
    -from [get_clocks {core_clk}]\
    -to [get_clocks {hl_clk}] 8.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {core_clk}]\
    -to [get_clocks {rr_clk}] 8.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {core_clk}]\
    -to [get_clocks {pix_clk}] 8.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {hl_clk}]\
    -to [get_clocks {core_clk}] 8.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {hl_clk}]\
    -to [get_clocks {rr_clk}] 8.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {hl_clk}]\
    -to [get_clocks {pix_clk}] 8.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {rr_clk}]\
    -to [get_clocks {core_clk}] 8.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {rr_clk}]\
    -to [get_clocks {hl_clk}] 8.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {rr_clk}]\
    -to [get_clocks {pix_clk}] 8.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {pix_clk}]\
    -to [get_clocks {core_clk}] 8.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {pix_clk}]\
    -to [get_clocks {hl_clk}] 8.0000
set_max_delay -ignore_clock_latency\
    -from [get_clocks {pix_clk}]\
    -to [get_clocks {rr_clk}] 8.0000
set_max_delay -ignore_clock_latency\
    -from [list [get_ports {rst_n}]\
           [get_ports {scan_in[0]}]\
           [get_ports {scan_in[1]}]] 8.0000
set_false_path -hold\
    -from [get_clocks {core_clk}]\
    -to [list [get_clocks {hl_clk}]\
           [get_clocks {pix_clk}]\
           [get_clocks {rr_clk}]]
set_false_path -hold\
    -from [get_clocks {hl_clk}]\
    -to [list [get_clocks {core_clk}]\
           [get_clocks {pix_clk}]\
           [get_clocks {rr_clk}]]
set_false_path -hold\
    -from [get_clocks {rr_clk}]\
    -to [list [get_clocks {core_clk}]\
           [get_clocks {hl_clk}]\
           [get_clocks {pix_clk}]]
set_false_path -hold\
    -from [get_clocks {pix_clk}]\
    -to [list [get_clocks {core_clk}]\
           [get_clocks {hl_clk}]\
           [get_clocks {rr_clk}]]
set_false_path -hold\
    -from [list [get_ports {rst_n}]\
           [get_ports {scan_in[0]}]\
           [get_ports {scan_in[1]}]]
###############################################################################
# Environment
###############################################################################
set_load -pin_load 10.0000 [get_ports {hl_credit}]
set_load -pin_load 10.0000 [get_ports {pnl_clk}]
set_load -pin_load 10.0000 [get_ports {pnl_de}]
set_load -pin_load 10.0000 [get_ports {pnl_hs}]
set_load -pin_load 10.0000 [get_ports {pnl_vs}]
set_load -pin_load 10.0000 [get_ports {rr_dout}]
set_load -pin_load 10.0000 [get_ports {pnl_data[47]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[46]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[45]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[44]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[43]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[42]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[41]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[40]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[39]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[38]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[37]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[36]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[35]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[34]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[33]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[32]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[31]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[30]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[29]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[28]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[27]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[26]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[25]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[24]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[23]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[22]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[21]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[20]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[19]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[18]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[17]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[16]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[15]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[14]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[13]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[12]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[11]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[10]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[9]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[8]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[7]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[6]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[5]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[4]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[3]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[2]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[1]}]
set_load -pin_load 10.0000 [get_ports {pnl_data[0]}]
set_load -pin_load 10.0000 [get_ports {scan_out[1]}]
set_load -pin_load 10.0000 [get_ports {scan_out[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {core_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hl_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hl_valid}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {pix_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rr_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rr_din}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {rst_n}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_en}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {test_mode}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hl_data[11]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hl_data[10]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hl_data[9]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hl_data[8]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hl_data[7]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hl_data[6]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hl_data[5]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hl_data[4]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hl_data[3]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hl_data[2]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hl_data[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {hl_data[0]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[1]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin {X} -input_transition_rise 0.0000 -input_transition_fall 0.0000 [get_ports {scan_in[0]}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
###############################################################################
# Design Rules
###############################################################################
