# ----------------------------------------------------------------------------
# interface_timing.tcl -- pad interface slack and split against the budgets
# ----------------------------------------------------------------------------

package require json

set database $::env(CHECK_DB)
set mode     $::env(CHECK_MODE)
set corner   $::env(CHECK_CORNER)
set spef     [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# ----------------------------------------------------------------------------
# Budget shares
# ----------------------------------------------------------------------------

# Shares of the budget sheet in ns, slow corner then fast corner. A setup
# share bounds that part of the worst setup path; the hold share bounds the
# capture clock insertion (clock pad and tree) of the worst hold path. A
# share named with _min is a floor, such as the hold delay that the core
# route of an input must keep.
# The shares follow the trees as built (budget sheets, section 9). The
# credit output's and the panel's setup shares and the ring input's hold
# shares were re-derived from the build of commit 5922883, with pix_clk
# timed at the 45% end of its duty cycle; the others stand from the release
# build of commit 0759499.
set interfaces {
    func {
        link_in     {ports {hl_data[*] hl_valid} side input
                     setup {pad {1.05 0.45} route {1.50 0.70} flop {0.50 0.20}}
                     hold  {insertion {1.85 0.80} route_min {1.00 0.40}}}
        link_credit {ports {hl_credit} side output
                     setup {insertion {1.70 0.75} flop {0.38 0.20} route {0.20 0.10} pad {4.55 2.00}}
                     hold  {}}
        panel       {ports {pnl_data[*] pnl_hs pnl_vs pnl_de} side output
                     setup {insertion {3.10 1.42} flop {0.45 0.20} route {0.22 0.09} pad {4.55 1.95}}
                     hold  {}}
        ring_in     {ports {rr_din} side input
                     setup {pad {1.05 0.45} route {20.0 10.0} flop {0.60 0.30}}
                     hold  {insertion {2.50 1.05} route_min {0.40 0.15}}}
        ring_out    {ports {rr_dout} side output
                     setup {insertion {2.20 0.95} flop {1.00 0.50} route {5.00 2.50} pad {5.00 2.20}}
                     hold  {}}
    }
    shift {
        shift_in    {ports {hl_valid hl_data[*] rr_din scan_en scan_in[*]} side input
                     setup {pad {1.05 0.45} route {6.00 3.00} flop {0.60 0.30}}
                     hold  {insertion {3.40 1.55} route_min {0.00 0.00}}}
        shift_out   {ports {hl_credit pnl_data[*] pnl_hs pnl_vs pnl_de rr_dout scan_out[*]} side output
                     setup {insertion {4.40 2.10} flop {1.50 0.70} route {10.0 5.00} pad {5.00 2.20}}
                     hold  {}}
    }
}
set column [expr {$corner eq "slow" ? 0 : 1}]

# ----------------------------------------------------------------------------
# Views and constraints
# ----------------------------------------------------------------------------

set libraries [dict create \
    slow {sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
          sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
          sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
          sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
          sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib} \
    fast {sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
          sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
          sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
          sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
          sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib}]
# The standard cells' Liberty is the flow platform's, which sign-off's
# timing reads; pad cells and SRAMs come from the kit.
foreach library [dict get $libraries $corner] {
    if {[string match sg13g2_stdcell/* $library]} {
        read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[file tail $library]
    } else {
        read_liberty $kit/$library
    }
}

read_db $database
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted parasitics from $spef"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
    estimate_parasitics -placement
    set parasitics "placement estimates, no routing"
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# A clock net with more sinks than the kit's fanout of 8 has no tree yet. Such
# a net and its driver are taken as ideal (zero delay) with the sign-off
# clock-pin slew of 150 ps at every sink, so that the pad, forwarding and
# register figures still read true before the tree is built.
set sinks [concat [all_registers -clock_pins] \
                  [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ *lgcp*" *] -filter "name == CLK"]]
set clock_nets {}
foreach pin $sinks {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
        dict set clock_nets [get_full_name $net] $net
    }
}
set ideal_nets 0
dict for {name net} $clock_nets {
    set loads  [get_pins -quiet -of_objects $net -filter "direction == input"]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] <= 8 || [llength $driver] != 1} {
        continue
    }
    set cell   [get_cells -of_objects $driver]
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[llength [get_timing_edges -from $input -to $driver]]} {
            set_assigned_delay -cell -from $input -to $driver 0.0
        }
    }
    set_assigned_delay -net -from $driver -to $loads 0.0
    set_assigned_transition 0.15 [concat $driver $loads]
    incr ideal_nets
}
if {$ideal_nets} {
    set tree "not built, $ideal_nets clock nets ideal after their driver's input"
} else {
    set tree "built and propagated"
}

puts "interface timing: mode $mode, corner $corner"
puts "parasitics:       $parasitics"
puts "clock tree:       $tree"

# ----------------------------------------------------------------------------
# Path split
# ----------------------------------------------------------------------------

# Each step of a path is charged to the board driver model, the pad cell, the
# register (clock to output) or the core route. A clock path is split into
# its input pad and the rest (mux, tree, gate), which together make the
# insertion.
proc split_path {points kind} {
    set inner    [expr {$kind eq "clock" ? "tree" : "route"}]
    set split    [dict create board 0.0 pad 0.0 route 0.0 flop 0.0 tree 0.0]
    set part     start
    set previous {}
    foreach point $points {
        set arrival [expr {[dict get $point arrival] * 1e9}]
        if {$previous eq {}} {
            dict set split start $arrival
        } else {
            set cell [dict get $point cell]
            if {[dict get $point instance] eq ""} {
                set part pad
            } elseif {![dict exists $point capacitance]} {
                set part [expr {$part eq "start" ? "board" : $inner}]
            } elseif {[string match sg13g2_IOPad* $cell]} {
                set part pad
            } elseif {[string match */Q [dict get $point pin]]} {
                set part flop
            } else {
                set part $inner
            }
            dict set split $part [expr {[dict get $split $part] + $arrival - $previous}]
        }
        set previous $arrival
    }
    return $split
}

proc worst_path {check ports side} {
    set direction [expr {$side eq "input" ? "-from" : "-to"}]
    set path_delay [expr {$check eq "setup" ? "max" : "min"}]
    sta::redirect_string_begin
    report_checks -format json -path_delay $path_delay $direction $ports
    set text [sta::redirect_string_end]
    set checks [dict get [json::json2dict $text] checks]
    if {![llength $checks]} {
        return {}
    }
    set worst [lindex $checks 0]

    set data [split_path [dict get $worst source_path] data]
    set insertion 0.0
    foreach side_path {source_clock_path target_clock_path} {
        if {[dict exists $worst $side_path]} {
            set clock [split_path [dict get $worst $side_path] clock]
            set insertion [expr {[dict get $clock pad] + [dict get $clock tree]}]
            if {$side_path eq "source_clock_path"} {
                set launch [expr {[dict get [lindex [dict get $worst $side_path] end] arrival] * 1e9}]
                dict set data flop [expr {[dict get $data start] - $launch}]
            }
        }
    }
    if {$side eq "input"} {
        dict set data flop [expr {[dict get $worst margin] * 1e9}]
    }
    dict set data insertion $insertion
    dict set data slack [expr {[dict get $worst slack] * 1e9}]
    dict set data startpoint [dict get $worst startpoint]
    dict set data endpoint [dict get $worst endpoint]
    return $data
}

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

set failed 0
set verdicts {}
dict for {interface budget} [dict get $interfaces $mode] {
    set ports [get_ports -quiet [dict get $budget ports]]
    set side  [dict get $budget side]
    set faults {}
    foreach name [dict get $budget ports] {
        if {![llength [get_ports -quiet $name]]} {
            lappend faults "no port matches $name"
        }
    }
    if {[llength $faults]} {
        lappend verdicts [format "%-12s FAIL  %s" $interface [join $faults {, }]]
        incr failed
        continue
    }
    foreach check {setup hold} {
        set path [worst_path $check $ports $side]
        if {$path eq {}} {
            lappend faults "no $check path"
            puts [format "%-12s %-5s no path found" $interface $check]
            continue
        }
        puts [format "%-12s %-5s slack %8.3f  %s -> %s" $interface $check \
            [dict get $path slack] [dict get $path startpoint] [dict get $path endpoint]]
        set line [format "%-12s %-5s split" "" ""]
        set growth 0.0
        foreach part {insertion flop route pad} {
            set value [dict get $path $part]
            set shares [dict get $budget $check]
            if {[dict exists $shares $part]} {
                set share [lindex [dict get $shares $part] $column]
                append line [format "  %s %.3f/%.2f" $part $value $share]
                if {$value > $share} {
                    lappend faults [format "%s %s %.3f over %.2f" $check $part $value $share]
                }
                set growth [expr {$growth + max(0.0, $share - $value)}]
            } elseif {[dict exists $shares ${part}_min]} {
                set share [lindex [dict get $shares ${part}_min] $column]
                append line [format "  %s %.3f/>%.2f" $part $value $share]
                if {$value < $share} {
                    lappend faults [format "%s %s %.3f under %.2f" $check $part $value $share]
                }
                set growth [expr {$growth + max(0.0, $value - $share)}]
            } else {
                append line [format "  %s %.3f" $part $value]
            }
        }
        puts $line

        # Margin: the slack that is left once every part has grown to its
        # share, which the sheet's shares must keep at zero or above.
        set margin [expr {[dict get $path slack] - $growth}]
        puts [format "%-12s %-5s margin %.3f with every share used" "" "" $margin]
        if {$margin < 0.0} {
            lappend faults [format "%s margin %.3f with every share used" $check $margin]
        }
        if {[dict get $path slack] < 0.0} {
            lappend faults "$check slack [format %.3f [dict get $path slack]]"
        }
    }
    if {[llength $faults]} {
        lappend verdicts [format "%-12s FAIL  %s" $interface [join $faults {, }]]
        incr failed
    } else {
        lappend verdicts [format "%-12s PASS" $interface]
    }
}

puts ""
foreach verdict $verdicts {
    puts $verdict
}
puts "figures are $parasitics, clock tree $tree"
exit [expr {$failed ? 1 : 0}]
