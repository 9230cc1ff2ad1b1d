# ----------------------------------------------------------------------------
# clock_tools.tcl -- clock arrivals, delay chains and the panel skew group
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Database helpers
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc location_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Mode shift carries core_clk through the test muxes into every tree and
# times the functional clock ports as data inputs, while a pin's arrival is
# the latest over all scenes. Clock balancing therefore reads the functional
# trees alone: in mode shift test_mode is held at 0 and the functional clock
# ports are held still, and both are set back afterwards.
proc functional_clocks {} {
    use_mode shift
    set_case_analysis 0 [get_ports {test_mode hl_clk pix_clk rr_clk}]
    use_mode func
}

proc test_clocks {} {
    use_mode shift
    unset_case_analysis [get_ports {hl_clk pix_clk rr_clk}]
    set_case_analysis 1 [get_ports test_mode]
    use_mode func
}

proc arrival {pin edge} {
    set value [get_property [get_pins $pin] arrival_max_$edge]
    if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
        error "no clock arrival at $pin"
    }
    return $value
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc find_iterm {name} {
    set slash [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "no instance for $name"
    }
    return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# ----------------------------------------------------------------------------
# Delay chains
# ----------------------------------------------------------------------------

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival $pin rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# A chain of delay cells ahead of one pin. A chain of delay cells ends in
# an sg13g2_buf_4 that restores the clock slew; short amounts take buffers
# alone. The delays are the cells' own at the slow corner and a light load,
# taken a little short, and later passes add buffers for what is left.
set delay_cells {sg13g2_dlygate4sd3_1 0.62 sg13g2_dlygate4sd2_1 0.34 sg13g2_dlygate4sd1_1 0.26}
set buffer_delay 0.14
set slew_delay   0.15
set balance_count 0
set delay_prefix  clock_delay

proc delay_chain {amount {rounding 0.9}} {
    global delay_cells buffer_delay slew_delay
    set chain {}
    set left $amount
    if {$left >= [lindex $delay_cells end] + $slew_delay} {
        set left [expr {$left - $slew_delay}]
        foreach {cell delay} $delay_cells {
            while {$left >= $delay} {
                lappend chain $cell
                set left [expr {$left - $delay}]
            }
        }
    }
    while {$left >= $rounding * $buffer_delay} {
        lappend chain sg13g2_buf_2
        set left [expr {$left - $buffer_delay}]
    }
    if {[llength $chain] && [string match sg13g2_dly* [lindex $chain end]]} {
        lappend chain sg13g2_buf_4
    }
    return $chain
}

proc delay_pin {pin amount {rounding 0.9}} {
    global balance_count delay_prefix
    set location [location_of [find_iterm $pin]]
    set chain [delay_chain $amount $rounding]
    # the last cell inserted stands next to the pin
    foreach cell [lreverse $chain] {
        set net [[find_iterm $pin] getNet]
        insert_buffer -net [$net getName] -load_pins [list $pin] -buffer_cell $cell \
            -location $location -buffer_name ${delay_prefix}_$balance_count \
            -net_name ${delay_prefix}_net_$balance_count
        set inserted [[driver_of [[find_iterm $pin] getNet]] getInst]
        set pin [pin_name [$inserted findITerm A]]
        incr balance_count
    }
    return [llength $chain]
}

# ----------------------------------------------------------------------------
# Panel skew group
# ----------------------------------------------------------------------------

# The panel output registers drive their pads through buffers; the
# forwarding gate drives pnl_clk through its own. The pnl_clk falling edge
# at its pin sits midway between the earliest and the latest data change,
# which places it half the pad's rise/fall asymmetry after the falling data.
# The group is balanced with delay cells of its own, outside the pixel
# clock's balancing, so that the least delay stands apart from the shared
# tree, where the derates widen the window.
set tolerance 0.04

proc pad_source {pad} {
    set net [[$pad findITerm c2p] getNet]
    while {1} {
        set inst [[driver_of $net] getInst]
        if {![string match sg13g2_buf_* [master_of $inst]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

set panel_pads {}
set panel_registers {}
foreach pad [$block getInsts] {
    if {![regexp {^u_pad_pnl_(data_[0-9]+|hs|vs|de)\.u_cell$} [$pad getName]]} continue
    lappend panel_pads $pad
    lappend panel_registers [pad_source $pad]
}
if {[llength $panel_pads] != 51} {
    error "expected 51 panel pads, found [llength $panel_pads]"
}
set panel_clock_pins [dict create]
foreach register $panel_registers {
    dict set panel_clock_pins [$register getName]/CLK 1
}

set clock_pad  [$block findInst u_pad_pnl_clk.u_cell]
set clock_gate [pad_source $clock_pad]
if {![string match sg13g2_slgcp* [master_of $clock_gate]]} {
    error "the pnl_clk pad is driven by [master_of $clock_gate], not by the forwarding gate"
}

# With both corners loaded, the generated pnl_clk takes its latency from
# either corner, so lag and lead are measured by the project's skew script
# on a scratch copy of the database, with the slow corner alone. The
# parasitics are placement estimates unless a SPEF file is given.
proc panel_window {{spef ""}} {
    global flow_dir
    set scratch $flow_dir/panel_window.odb
    write_db $scratch
    set environment [list CHECK_DB=$scratch CHECK_CORNER=slow THREADS=$::env(THREADS)]
    if {$spef ne ""} {
        lappend environment CHECK_SPEF=$spef
    }
    catch {exec env {*}$environment \
        openroad -no_init -no_splash -exit $::env(FLOW_SRC)/panel_skew.tcl 2>@1} text
    file delete $scratch
    if {![regexp {worst lag ([-0-9.]+) ns, worst lead ([-0-9.]+) ns} $text -> lag lead]} {
        error "panel skew script gave no result: [string range $text end-400 end]"
    }
    return [list $lag $lead]
}

# Each panel register is brought up to the latest of them at its own clock
# pin, which leaves the group within the delay of one buffer. The update
# script brings the parasitics up to date after each pass.
proc balance_panel {tag update} {
    global panel_registers tolerance
    functional_clocks
    for {set pass 0} {$pass < 2} {incr pass} {
        set latest 0.0
        foreach register $panel_registers {
            set latest [expr {max($latest, [arrival [$register getName]/CLK rise])}]
        }
        set inserted 0
        foreach register $panel_registers {
            set pin [$register getName]/CLK
            set short [expr {$latest - [arrival $pin rise]}]
            if {$short > $tolerance} {
                incr inserted [delay_pin $pin $short]
            }
        }
        puts [format "%s: panel registers brought to %.3f ns, pass %d, %d delay cells" $tag $latest $pass $inserted]
        if {!$inserted} break
        uplevel #0 $update
    }
    test_clocks
}

# The pnl_clk falling edge is centred in the data window: a late window
# delays the forwarding gate, an early one every panel register. The last
# step rounds to the nearest buffer, since a whole buffer is the finest.
proc center_forwarding {tag spef_script update} {
    global panel_registers tolerance clock_gate
    set forward_pin [pin_name [$clock_gate findITerm CLK]]
    for {set pass 0} {$pass < 4} {incr pass} {
        lassign [panel_window [uplevel #0 $spef_script]] lag lead
        puts [format "%s: panel data lag %.3f ns, lead %.3f ns, pass %d" $tag $lag $lead $pass]
        set short [expr {($lag - $lead) / 2.0}]
        if {abs($short) < $tolerance || $pass == 3} break
        if {$short > 0} {
            delay_pin $forward_pin $short 0.5
        } else {
            foreach register $panel_registers {
                delay_pin [$register getName]/CLK [expr {-$short}] 0.5
            }
        }
        uplevel #0 $update
    }
    return [list $lag $lead]
}

# Spread of the group, and the forwarding gate against the register mean.
proc report_panel_group {file lag lead} {
    global panel_registers clock_gate
    functional_clocks
    set arrivals {}
    foreach register $panel_registers {
        lappend arrivals [arrival [$register getName]/CLK rise]
    }
    set arrivals [lsort -real $arrivals]
    set mean   [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
    set offset [expr {[arrival [pin_name [$clock_gate findITerm CLK]] fall] - $mean}]
    set stream [open $file w]
    puts $stream [format "panel registers  %d, clock arrival %.3f to %.3f ns, spread %.3f ns" \
        [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $spread]
    puts $stream [format "forwarding gate  offset %.3f ns after the register mean" $offset]
    puts $stream [format "panel data       lag %.3f ns, lead %.3f ns at the slow corner" $lag $lead]
    close $stream
    test_clocks
    return [list $spread $offset]
}
