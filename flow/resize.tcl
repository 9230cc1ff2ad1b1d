# ----------------------------------------------------------------------------
# resize.tcl -- electrical repair and setup repair on the placed netlist
# ----------------------------------------------------------------------------

source $::env(FLOW_SRC)/common.tcl

load_stage 7_scan_chains
set_estimate_layers
estimate_parasitics -placement

# The nets between pads and ports carry the board load, which lies beyond
# the pads' own Liberty limits. They stay as drawn, so the resizer buffers
# no pad.
set port_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
        lappend port_nets $net
        $net setDoNotTouch 1
    }
}

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell of each kind. Each tied pin gets its own
# tie cell beside it: the reset pins of flops without a reset and the SRAMs'
# unused inputs.
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_stdcell_slow_1p08V_125C/sg13g2_tiehi/L_HI
estimate_parasitics -placement

# The kit's cells allow a fanout of 8, and clocks are held to it as well.
in_modes { set_max_fanout 8 [current_design] }
repair_design_modes -slew_margin 10 -cap_margin 10

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin 0.2 -repair_tns 100 -max_utilization 70

# Load splitting in the setup repair can leave a high-fanout net, such as
# scan_en (2,133 sinks on one sg13g2_buf_4, 16 ns of slew), past the design
# rules, so they are repaired once more.
repair_design_modes -slew_margin 10 -cap_margin 10

report_worst_slack -max -digits 3
report_tns -digits 3

foreach net $port_nets {
    $net setDoNotTouch 0
}

save_stage 8_resize
