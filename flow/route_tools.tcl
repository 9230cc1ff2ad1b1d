# ----------------------------------------------------------------------------
# route_tools.tcl -- routing layers, reports and the balanced panel nets
# ----------------------------------------------------------------------------

set reports $flow_dir/reports

# Metal2 carries most pin access, so it keeps the largest reserve; the
# upper layers are left nearly whole.
proc set_route_layers {} {
    set_estimate_layers
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.50
    set_global_routing_layer_adjustment Metal4 0.15
    set_global_routing_layer_adjustment Metal5 0.15
}

proc report_corners {stage} {
    global reports flow_scenes
    set summary [open $reports/${stage}_summary.txt w]
    foreach scene $flow_scenes {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
            set path  [lindex $paths 0]
            set line  [format "%-10s %-6s worst slack %7.3f ns  %s to %s" $scene $check [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
            puts $summary $line
            puts "$stage: $line"
        }
    }
    close $summary
    report_tns -max -digits 3
    report_tns -min -digits 3
}

# The forwarding gate, the pad drivers and the pad nets stay as balanced.
set kept [list $clock_gate]
foreach pad [concat $panel_pads [list $clock_pad]] {
    set net [[$pad findITerm c2p] getNet]
    lappend kept $net [[driver_of $net] getInst]
}
proc keep_balanced {value} {
    foreach object $::kept {
        $object setDoNotTouch $value
    }
}

# Detailed routes can break antenna rules that the global routes kept. Each
# round of repair routes the changed nets again.
proc route_detailed {stage} {
    global reports
    set start [clock seconds]
    detailed_route \
        -output_drc $reports/${stage}_drc.rpt \
        -droute_end_iter 64 \
        -verbose 1
    puts "$stage: detailed route took [expr {[clock seconds] - $start}] s"
    for {set round 0} {$round <= 3} {incr round} {
        set violations [check_antennas -report_file $reports/${stage}_antennas.rpt]
        puts "$stage: $violations nets with antenna violations after round $round"
        if {!$violations || $round == 3} break
        repair_antennas sg13g2_antennanp -ratio_margin 30
        detailed_route \
            -output_drc $reports/${stage}_drc.rpt \
            -droute_end_iter 64 \
            -verbose 1
    }
    set stream [open $reports/${stage}_drc.rpt]
    set count [regexp -all -line {^\s*violation type:} [read $stream]]
    close $stream
    puts "$stage: router violations $count"
}

