# ----------------------------------------------------------------------------
# eco.tcl -- hold repair on the routed database, as a last stage
# ----------------------------------------------------------------------------

# The post-route stage repairs on extracted routes and then routes the
# changed nets again, whose new wires it could only estimate. On the first
# run with sign-off's RC factors (commit 5692f63) that left fast-corner hold
# at -0.023 ns at an SRAM byte-mask pin, and four SRAM address pins over
# their slew limit. This stage extracts the routed database again, buffers
# slow SRAM inputs, clocks far lockup latches from their launching flop's
# net (see below), repairs hold (and setup, if any path misses) with a
# margin, brings the panel registers back into their skew group, and
# routes only the nets that it changed. Its rounds stop when every scene
# meets setup, and hold by 0.02 ns, on the extracted routes, no SRAM input
# is over 90% of its slew limit, the panel registers' clock arrivals lie
# within 150 ps (rift-tcon design review, R3) and no lockup latch is left
# to move, or after three.

source $::env(FLOW_SRC)/common.tcl

load_stage 11_post_route
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set ::clock_tree_built 1
in_modes { set_propagated_clock [all_clocks] }

# The panel outputs are judged by the project's skew script, as in the
# route stages.
in_modes { set_false_path -to [get_ports {pnl_data[*] pnl_hs pnl_vs pnl_de}] }

source $::env(FLOW_SRC)/clock_tools.tcl
source $::env(FLOW_SRC)/route_tools.tcl
set_route_layers
set delay_prefix eco_panel_delay

# Extraction runs in a session of its own on the database as written (see
# the post-route stage: DRT-1010 otherwise).
proc extract_written {name} {
    global flow_dir
    write_db $flow_dir/$name.odb
    exec env EXTRACT_DB=$flow_dir/$name.odb EXTRACT_SPEF=$flow_dir/$name.spef \
        openroad -no_init -no_splash -exit $::env(FLOW_SRC)/extract.tcl >@ stdout 2>@ stderr
    # A placement estimate first, so that nets which a repair changes are
    # estimated from placement, and no stale net stops the repair (EST-0104).
    estimate_parasitics -placement
    read_extracted $flow_dir/$name.spef
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

# The worst setup and hold slack over the four scenes.
proc worst_slacks {} {
    global flow_scenes
    set setup 1e9
    set hold  1e9
    foreach scene $flow_scenes {
        foreach {delay name} {max setup min hold} {
            set path  [lindex [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
            set slack [get_property $path slack]
            set $name [expr {min([set $name], $slack)}]
        }
    }
    return [list $setup $hold]
}

# SRAM input pins over 90% of the slow corner's slew limit of 0.595 ns,
# grouped by net and SRAM. The post-route stage gives each such net one
# buffer at the mean of its flagged pins, which for an address bit shared by
# the four SRAMs of a column lies up to 500 um from each of them: B_ADDR[3]
# of the east column read 0.746 ns after it.
set sram_limit [expr {0.9 * 0.5952}]
proc slow_sram_inputs {} {
    global block sram_limit
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins [pin_name $iterm]]
            if {[llength [get_property $pin clocks]]} continue
            if {[get_property $pin slew_max] > $sram_limit} {
                dict lappend groups [list [[$iterm getNet] getName] [$inst getName]] [pin_name $iterm]
            }
        }
    }
    return $groups
}

# The spread of the panel registers' clock arrivals at the slow corner,
# on the extracted routes. The post-route stage balances the group on
# estimates for its new nets and then routes them, which can leave it
# wider than the design review's 150 ps.
set panel_limit 0.150
proc panel_spread {} {
    global panel_registers
    functional_clocks
    set arrivals [lmap register $panel_registers {arrival [$register getName]/CLK rise}]
    test_clocks
    return [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

# Balancing reads the placement estimate for its new nets and the
# extracted routes for the rest.
proc eco_refresh {} {
    global flow_dir round
    estimate_parasitics -placement
    read_extracted $flow_dir/11_eco_[expr {$round - 1}].spef
}

extract_written 11_eco_0
report_corners 11_eco_start
lassign [worst_slacks] setup hold
set slow_srams [slow_sram_inputs]
set spread [panel_spread]
puts [format "eco: start, worst setup %.3f ns, worst hold %.3f ns, %d SRAM input groups over %.3f ns, panel spread %.3f ns" \
    $setup $hold [dict size $slow_srams] $sram_limit $spread]

# Endpoint pins under a hold margin in any scene, with their worst slack.
proc hold_endpoints {margin} {
    global flow_scenes
    set found [dict create]
    foreach scene $flow_scenes {
        foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 200 \
                          -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
            set pin   [get_full_name [get_property $path endpoint]]
            set slack [get_property $path slack]
            if {![dict exists $found $pin] || [dict get $found $pin] > $slack} {
                dict set found $pin $slack
            }
        }
    }
    return $found
}

# Worst setup slack at a pin over the scenes.
proc setup_slack_at {pin} {
    global flow_scenes
    set worst 1e9
    foreach scene $flow_scenes {
        set path [lindex [find_timing_paths -path_delay max -scenes $scene -to [get_pins $pin] \
                              -group_path_count 1] 0]
        if {$path ne ""} {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

proc hold_delay_cells {round} {
    global hold_delay_count
    set done {}
    dict for {pin slack} [hold_endpoints 0.02] {
        set setup [setup_slack_at $pin]
        if {$setup < 1.0} {
            puts [format "eco: round %d, %s hold %.3f ns, setup %.3f ns: no delay cell" $round $pin $slack $setup]
            continue
        }
        set iterm [find_iterm $pin]
        set name  eco_hold_delay_[expr {$hold_delay_count + [llength $done]}]
        insert_buffer -net [[$iterm getNet] getName] -load_pins [list $pin] \
            -buffer_cell sg13g2_dlygate4sd1_1 -location [location_of $iterm] \
            -buffer_name $name -net_name ${name}_net
        puts [format "eco: round %d, %s hold %.3f ns, setup %.3f ns: %s" $round $pin $slack $setup $name]
        lappend done $pin
    }
    estimate_parasitics -placement
    read_extracted $::flow_dir/11_eco_[expr {$round - 1}].spef
    return $done
}

# Lockup latches. The scan stage connects a lockup latch to the root net of
# its launching flop's tree, beside that flop. Where the launching flop is a
# spare flop, which the clock stage leaves off the trees and then hangs on
# a buffer of its own, the latch is a lone sink of the tree builder, and it
# is clocked from a net of the upper tree: in the development build of
# commit cae8efe, scan_lockup_0's clock came over 990 um from a trunk buffer
# with a slew of 260 ps at the typical corner, against the clock slew limit
# of 150 ps. A lockup latch whose clock net's driver is farther than
# 150 um takes its launching flop's clock net, found through the buffers
# ahead of its D input, if that net has room under the fanout limit of 8; its
# latch then opens with the edge that launches its data.
proc launching_flop {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate getIoType] eq "OUTPUT"} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        set inst [$driver getInst]
        set master [master_of $inst]
        if {[string match sg13g2_sdfrbp* $master]} {
            return $inst
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
            return NULL
        }
        set net [[$inst findITerm A] getNet]
    }
    return NULL
}

proc driver_distance {net point} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            lassign [location_of $iterm] x y
            return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        }
    }
    return 1e9
}

proc far_lockups {} {
    global block
    set moves {}
    foreach inst [$block getInsts] {
        if {![string match scan_lockup_* [$inst getName]] || [master_of $inst] ne "sg13g2_dllrq_1"} continue
        set gate [$inst findITerm GATE_N]
        set point [location_of $gate]
        set distance [driver_distance [$gate getNet] $point]
        if {$distance <= 150.0} continue
        set flop [launching_flop [$inst findITerm D]]
        if {$flop eq "NULL"} {
            puts [format "eco: %s clocked from %.0f um, no launching flop found" [$inst getName] $distance]
            continue
        }
        set net [[$flop findITerm CLK] getNet]
        set loads [expr {[llength [$net getITerms]] - 1}]
        set near [driver_distance $net $point]
        if {$loads >= 8 || $near >= $distance} {
            puts [format "eco: %s clocked from %.0f um, %s's clock net has %d loads at %.0f um: left" \
                [$inst getName] $distance [$flop getName] $loads $near]
            continue
        }
        puts [format "eco: %s clocked from %.0f um takes %s's clock net %s (%d loads, %.0f um)" \
            [$inst getName] $distance [$flop getName] [$net getName] $loads $near]
        lappend moves [list $gate $net]
    }
    return $moves
}

set lockup_moves [far_lockups]

set round 0
set sram_buffers 0
set hold_delay_count 0
# A round ends above a hold floor of 0.02 ns, the margin under which
# hold_delay_cells acts. In a trial on the development build of cae8efe,
# moving scan_lockup_0 rerouted a core_clk trunk net, and the worst hold at
# the fast corner came out at +0.004 ns (a stream buffer SRAM address pin)
# after the round's repair, against +0.055 ns without the move.
set hold_floor 0.02
while {($setup < 0 || $hold < $hold_floor || [dict size $slow_srams] || [llength $lockup_moves]
        || $spread > $panel_limit) && $round < 3} {
    incr round
    set before_insts [dict create]
    foreach inst [$block getInsts] {
        dict set before_insts [$inst getName] [list [master_of $inst] {*}[$inst getLocation]]
    }
    set before_nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set before_nets [$net getName] [net_pins $net]
    }

    foreach move $lockup_moves {
        lassign $move gate net
        $gate disconnect
        $gate connect $net
    }
    set lockup_moves {}

    # Fill cells go while cells move, and come back after. Removing them
    # leaves the estimator inconsistent (EST-0104), so the placement estimate
    # and the extracted routes are read again after.
    remove_fillers
    estimate_parasitics -placement
    read_extracted $flow_dir/11_eco_[expr {$round - 1}].spef

    # One sg13g2_buf_8 beside each SRAM's slow pins of a net.
    dict for {key pins} $slow_srams {
        set points [lmap pin $pins {location_of [find_iterm $pin]}]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        insert_buffer -net [lindex $key 0] -load_pins $pins -buffer_cell sg13g2_buf_8 -location [list $x $y] \
            -buffer_name eco_sram_input_$sram_buffers -net_name eco_sram_input_net_$sram_buffers
        incr sram_buffers
    }

    # The panel registers first, so that hold repair sees their new clock
    # arrivals.
    if {$spread > $panel_limit} {
        balance_panel "eco: round $round" eco_refresh
    }

    keep_balanced 1
    hold_spares
    if {$setup < 0} {
        repair_timing -setup -setup_margin 0.05 -max_utilization 70
    }
    # A margin of 0.06 ns covers the difference between the estimate of a
    # new net and its route (0.053 ns in the post-route stage).
    repair_timing -hold -hold_margin 0.06 -max_utilization 70 -max_buffer_percent 2
    keep_balanced 0

    # repair_timing -hold can leave a few endpoints unrepaired in a round
    # (RSZ-0064). Each endpoint still under the margin whose setup slack is
    # more than 1 ns gets a delay cell right at its pin.
    set delayed_pins [hold_delay_cells $round]
    set hold_delay_count [expr {$hold_delay_count + [llength $delayed_pins]}]
    check_spares "eco: round $round"
    release_spares

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before_insts $name]} continue
        if {[lindex [dict get $before_insts $name] 0] ne [master_of $inst]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set new_cells 0
    set changed_cells 0
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now  [list [master_of $inst] {*}[$inst getLocation]]
        if {![dict exists $before_insts $name]} {
            incr new_cells
        } elseif {[dict get $before_insts $name] ne $now} {
            incr changed_cells
        } else {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
            dict set touched $name 1
        }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: round $round, $new_cells new cells, $changed_cells resized or moved, [dict size $touched] nets routed again"

    global_route -congestion_iterations 50 -congestion_report_file $reports/11_eco_congestion.rpt
    route_detailed 11_eco
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose

    extract_written 11_eco_$round
    lassign [worst_slacks] setup hold
    set slow_srams [slow_sram_inputs]
    set spread [panel_spread]
    puts [format "eco: round %d, %d SRAM input buffers in all, worst setup %.3f ns, worst hold %.3f ns, %d SRAM input groups over %.3f ns, panel spread %.3f ns" \
        $round $sram_buffers $setup $hold [dict size $slow_srams] $sram_limit $spread]
}

write_db $flow_dir/final.odb
write_def $flow_dir/final.def
file copy -force $flow_dir/11_eco_$round.spef $flow_dir/final.spef
file delete {*}[glob -nocomplain $flow_dir/11_eco_*.odb]

report_corners 11_eco
lassign [panel_window [corner_spef $flow_dir/final.spef slow]] lag lead
lassign [report_panel_group $reports/11_eco_skew_group.txt $lag $lead] spread offset
puts [format "11_eco: %d rounds, %d SRAM input buffers, %d hold delay cells" $round $sram_buffers $hold_delay_count]
puts [format "11_eco: %d rounds, panel data lag %.3f ns, lead %.3f ns, spread %.3f ns, forwarding gate offset %.3f ns" \
    $round $lag $lead $spread $offset]
report_design_area
