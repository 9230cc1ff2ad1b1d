# ----------------------------------------------------------------------------
# views_sdc.tcl -- constraints of one mode as the flat netlist reads them
# ----------------------------------------------------------------------------

source $::env(FLOW_SRC)/views_common.tcl

set mode $::env(VIEWS_MODE)

read_corner_libraries slow_1p08V_125C
quiet "netlist" {
    read_verilog $views_dir/$top.v
    link_design $top
}
quiet "constraints/$mode.sdc" {
    read_sdc constraints/$mode.sdc
}

# The views are for the routed chip, so its clocks are propagated.
set_propagated_clock [all_clocks]

set sdc $views_dir/$top.$mode.sdc
write_sdc -no_timestamp $sdc
add_note $sdc [hash_note $sdc "mode $mode constraints of the flat netlist" \
    flow/views_sdc.tcl "constraints/$mode.sdc on the flat netlist"]
puts "views: $sdc written"
