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
# Panel outputs
# ----------------------------------------------------------------------------

# Every panel output leaves the chip through the same cells: its register
# (sg13g2_sdfrbpq_2, fixed at the core edge by the global placement stage)
# drives an sg13g2_buf_8 beside it, which alone drives the pad. The scan
# path leaves the register through an sg13g2_buf_1, also beside it. So the
# register's own load is two buffer inputs on a short wire, whatever the
# distance to its pad or to the next flop of its chain. Without this, the
# timing-driven placement put the pad buffer of pnl_data[3] 250 um from its
# register, whose clock-to-output then read 0.26 ns over the others and set
# the panel skew window alone.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

set panel_outputs 0
set panel_kept {}
foreach pad [$block getInsts] {
    if {![regexp {^u_pad_(pnl_(data_[0-9]+|hs|vs|de))\.u_cell$} [$pad getName]]} continue
    set name [lindex [regexp -inline {^u_pad_(pnl_[a-z0-9_]+)\.u_cell$} [$pad getName]] 1]
    set pad_pin [$pad findITerm c2p]

    # The buffers that the placement put between register and pad.
    set buffers {}
    set net [$pad_pin getNet]
    while {1} {
        set driver [output_driver $net]
        if {$driver eq "NULL"} {
            error "resize: the pad of $name has no driver"
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        lappend buffers [$inst getName]
        set net [[$inst findITerm A] getNet]
    }
    set register $inst
    if {![string match sg13g2_sdfrbpq_* [[$register getMaster] getName]] || [[$driver getMTerm] getName] ne "Q"} {
        error "resize: the pad of $name is driven by [[$register getMaster] getName], not by a register"
    }
    if {[llength $buffers]} {
        remove_buffers {*}$buffers
    }
    $register swapMaster [[ord::get_db] findMaster sg13g2_sdfrbpq_2]

    # Both buffers start on the register; the detailed placement puts them
    # on the nearest free sites.
    lassign [$register getLocation] x y
    set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set q_net [[$register findITerm Q] getNet]
    set others {}
    foreach iterm [$q_net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" || $iterm eq $pad_pin} continue
        lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    insert_buffer -net [$q_net getName] -load_pins [list [$pad getName]/c2p] -buffer_cell sg13g2_buf_8 \
        -location $location -buffer_name panel_out_$name -net_name panel_out_net_$name
    if {[llength $others]} {
        insert_buffer -net [$q_net getName] -load_pins $others -buffer_cell sg13g2_buf_1 \
            -location $location -buffer_name panel_side_$name -net_name panel_side_net_$name
    }
    # insert_buffer appends a number to the names that it is given.
    set buffer [[output_driver [$pad_pin getNet]] getInst]
    if {[[$buffer getMaster] getName] ne "sg13g2_buf_8" || [[[$buffer findITerm A] getNet] getName] ne [$q_net getName]} {
        error "resize: the pad of $name is not driven by its new sg13g2_buf_8"
    }
    lappend panel_kept $buffer [$pad_pin getNet]
    incr panel_outputs
}
if {$panel_outputs != 51} {
    error "resize: expected 51 panel outputs, found $panel_outputs"
}
# The repairs of this stage leave the pad buffers and their nets as built;
# the later stages keep them with the rest of the balanced panel cells.
foreach object $panel_kept {
    $object setDoNotTouch 1
}
puts "resize: $panel_outputs panel outputs each driven by sg13g2_sdfrbpq_2 and sg13g2_buf_8"

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

hold_spares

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

check_spares resize
release_spares
foreach net $port_nets {
    $net setDoNotTouch 0
}
foreach object $panel_kept {
    $object setDoNotTouch 0
}

save_stage 8_resize
