# ----------------------------------------------------------------------------
# post_route.tcl -- repair on extracted routes, fill and final reports
# ----------------------------------------------------------------------------

source $::env(FLOW_SRC)/common.tcl

load_stage 11_route
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set ::clock_tree_built 1
in_modes { set_propagated_clock [all_clocks] }

# The panel outputs are judged by the project's skew script, as in the
# route stage.
in_modes { set_false_path -to [get_ports {pnl_data[*] pnl_hs pnl_vs pnl_de}] }

source $::env(FLOW_SRC)/clock_tools.tcl
source $::env(FLOW_SRC)/route_tools.tcl
set delay_prefix post_route_delay

set_route_layers

# ----------------------------------------------------------------------------
# Post-route repair
# ----------------------------------------------------------------------------

# Slew, capacitance and hold are repaired once more on extracted
# parasitics, and the forwarding path is centred on them. Cells that the
# repair leaves alone stay where they are, and only nets whose pins changed
# or moved lose their wires.
# The extractor rewrites the wires that it reads, and the detailed router
# then takes the off-track pin wires at the SRAMs and pads for diagonal
# (DRT-1010). Each extraction therefore runs in a session of its own on the
# database as written.
proc extract_routed {name} {
    global flow_dir
    exec env EXTRACT_DB=$flow_dir/$name.odb EXTRACT_SPEF=$flow_dir/$name.spef \
        openroad -no_init -no_splash -exit $::env(FLOW_SRC)/extract.tcl >@ stdout 2>@ stderr
    read_extracted $flow_dir/$name.spef
}

extract_routed 11_route
report_corners 11_route
lassign [panel_window [corner_spef $flow_dir/11_route.spef slow]] lag lead
set short [expr {($lag - $lead) / 2.0}]
puts [format "post-route: routed panel data lag %.3f ns, lead %.3f ns" $lag $lead]

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

set before_insts [dict create]
foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [list [master_of $inst] {*}[$inst getLocation]]
}
set before_nets [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before_nets [$net getName] [net_pins $net]
}

# The edits since the last repair leave the estimator with stale nets, and
# repair stops on them (EST-0104). A placement estimate clears them, and the
# extracted values are read again over it. Nets that the repair changes are
# then estimated from placement.
estimate_parasitics -placement
read_extracted $flow_dir/11_route.spef

keep_balanced 1
hold_spares

# repair_design judges nets by its own estimates, which miss the detour of
# a route into an SRAM channel. Each net whose extracted slew at an SRAM
# input is over 70% of the slow corner's limit of 0.595 ns gets an
# sg13g2_buf_8 beside those pins, which drives them over a short stub.
set sram_limit   [expr {0.7 * 0.5952}]
set sram_buffers 0
set sram_nets    [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set name [pin_name $iterm]
        set pin  [get_pins $name]
        if {[llength [get_property $pin clocks]]} continue
        if {[get_property $pin slew_max] > $sram_limit} {
            dict lappend sram_nets [[$iterm getNet] getName] $name
        }
    }
}
dict for {net pins} $sram_nets {
    set points [lmap pin $pins {location_of [find_iterm $pin]}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    insert_buffer -net $net -load_pins $pins -buffer_cell sg13g2_buf_8 -location [list $x $y] \
        -buffer_name sram_input_$sram_buffers -net_name sram_input_net_$sram_buffers
    incr sram_buffers
}
puts "post-route: $sram_buffers buffers at SRAM inputs over [format %.3f $sram_limit] ns"

# The SRAM read pins allow 64 fF, and repair_design leaves nets that an
# SRAM drives as they are: two read pins of slot SRAMs were at 68.26 and
# 65.53 fF in sign-off. Each read net over half the limit at the slow
# corner gets an sg13g2_buf_4 at the pin, which takes the rest of the net.
set sram_cap_limit [expr {0.5 * 0.064e-12}]
set sram_outputs 0
set slow_scene [sta::find_scene func_slow]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [get_nets -of_objects [get_pins [pin_name $iterm]]]
        if {[sta::Net_capacitance $net $slow_scene max] <= $sram_cap_limit} continue
        insert_buffer -net [[$iterm getNet] getName] -buffer_cell sg13g2_buf_4 -location [location_of $iterm] \
            -buffer_name sram_output_$sram_outputs -net_name sram_output_net_$sram_outputs
        incr sram_outputs
    }
}
puts "post-route: $sram_outputs buffers at SRAM read pins over [format %.1f [expr {$sram_cap_limit * 1e15}]] fF"

# The same holds for the other nets. With the design's slew and capacitance
# limits at 85% of the Liberty defaults for the rest of this session, each
# net that the extraction puts over them gets a stronger driver: a small
# buffer becomes an sg13g2_buf_8, and any other driver gets one beside it.
# Pad pins face the board, and clock nets keep their balance: both are left
# out.
in_modes {
    set_max_transition   [expr {0.85 * 2.5074}] [current_design]
    set_max_capacitance  [expr {0.85 * 0.3}] [current_design]
}
set text ""
foreach mode $flow_modes {
    use_mode $mode
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    append text [sta::redirect_string_end] \n
}
use_mode func
set weak_nets [dict create]
foreach line [split $text \n] {
    if {![string match {*(VIOLATED)} $line]} continue
    if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)?\s*\(VIOLATED\)$} $line -> name]} {
        error "post-route: unparsed line: $line"
    }
    if {[string match */pad $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [llength [get_property $pin clocks]]} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set weak_nets [$net getName] $net
}
set swapped  0
set buffered 0
dict for {name net} $weak_nets {
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {[$inst isDoNotTouch] || [$net isDoNotTouch]} continue
    if {[regexp {^sg13g2_buf_[124]$} [master_of $inst]]} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
        incr swapped
    } else {
        insert_buffer -net $name -buffer_cell sg13g2_buf_8 -location [location_of $driver] \
            -buffer_name weak_net_$buffered -net_name weak_net_net_$buffered
        incr buffered
    }
}
puts "post-route: [dict size $weak_nets] nets near their limits, $swapped drivers sized up, $buffered buffered"

# The routes into the SRAM channels run about twice their estimated length,
# so the repair aims at 60% of the slew limits and 80% of the capacitance
# limits.
repair_design_modes -slew_margin 40 -cap_margin 20

# Setup is repaired on the extracted routes to a margin of 0.15 ns before
# hold is: the route stage's repair works on global-route estimates, and
# sign-off read the unpacker's worst path at -0.061 ns after it.
repair_timing -setup -setup_margin 0.15 -repair_tns 100 -max_utilization 70
repair_timing -hold -hold_margin 0.03 -max_utilization 70 -max_buffer_percent 5
check_spares post-route
release_spares
keep_balanced 0

# Panel skew group
# Detailed routes move the group's clock pins apart by up to twice their
# spread on global routes, so the group is balanced once more on the
# extracted routes and the forwarding offset is taken afresh. Nets that
# the balance adds are estimated from placement until they are routed.
proc refresh_extracted {} {
    estimate_parasitics -placement
    read_extracted $::flow_dir/11_route.spef
}
balance_panel post-route refresh_extracted
lassign [panel_window [corner_spef $flow_dir/11_route.spef slow]] lag lead
set short [expr {($lag - $lead) / 2.0}]
puts [format "post-route: balanced panel data lag %.3f ns, lead %.3f ns" $lag $lead]

if {$short > $tolerance} {
    delay_pin [pin_name [$clock_gate findITerm CLK]] $short 0.5
} elseif {$short < -$tolerance} {
    foreach register $panel_registers {
        delay_pin [$register getName]/CLK [expr {-$short}] 0.5
    }
}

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
puts "post-route: $new_cells new cells, $changed_cells resized or moved, [dict size $touched] nets routed again"

global_route -congestion_iterations 50 -congestion_report_file $reports/11_post_route_congestion.rpt
route_detailed 11_post_route

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------

# Plain fill only: the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

write_db $flow_dir/11_post_route.odb

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

extract_routed 11_post_route
report_corners 11_post_route
lassign [panel_window [corner_spef $flow_dir/11_post_route.spef slow]] lag lead
lassign [report_panel_group $reports/11_post_route_skew_group.txt $lag $lead] spread offset
puts [format "11_post_route: panel data lag %.3f ns, lead %.3f ns, spread %.3f ns, forwarding gate offset %.3f ns" \
    $lag $lead $spread $offset]
report_design_area
