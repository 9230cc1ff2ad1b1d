# ----------------------------------------------------------------------------
# panel_skew.tcl -- panel data against the pnl_clk falling edge
# ----------------------------------------------------------------------------

package require json

set database $::env(CHECK_DB)
set corner   $::env(CHECK_CORNER)
set spef     [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# The specification's limit. A smaller value may be given to see the check
# fail, never a larger one.
set limit 1.0
if {[info exists ::env(CHECK_SKEW_LIMIT)]} {
    if {$::env(CHECK_SKEW_LIMIT) > $limit} {
        error "CHECK_SKEW_LIMIT $::env(CHECK_SKEW_LIMIT) is above the specification's $limit ns"
    }
    set limit $::env(CHECK_SKEW_LIMIT)
}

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
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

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
# clock-pin slew of 150 ps at every sink. The panel registers and the
# forwarding inverter then see one clock arrival, so the figures hold the
# pads, registers and forwarding cells but no tree spread and no tree OCV.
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
    set cell [get_cells -of_objects $driver]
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

# ----------------------------------------------------------------------------
# Skew window
# ----------------------------------------------------------------------------

# The data are compared with the pnl_clk falling edge at the pins, on the
# same edge (multicycle 0 for setup, -1 for hold), so the window is
# [-limit, +limit]. The derates of the mode stay, and clock uncertainty is
# taken out because both edges come from one pix_clk edge.
set panel [get_ports -quiet {pnl_data[*] pnl_hs pnl_vs pnl_de}]
set clock_port [get_ports -quiet pnl_clk]
if {[llength $panel] != 51 || [llength $clock_port] != 1} {
    error "expected 51 panel outputs and pnl_clk, found [llength $panel] and [llength $clock_port]"
}

unset_output_delay $panel
set_output_delay -clock pnl_clk -clock_fall -max [expr {-$limit}] $panel
set_output_delay -clock pnl_clk -clock_fall -min $limit $panel
set_multicycle_path -setup 0 -to $panel
set_multicycle_path -hold -1 -to $panel
set_clock_uncertainty 0 [get_clocks {pix_clk pnl_clk}]

# ----------------------------------------------------------------------------
# Lead and lag
# ----------------------------------------------------------------------------

proc worst_path {path_delay edge ports} {
    sta::redirect_string_begin
    report_checks -format json -path_delay $path_delay -${edge}_to $ports
    set text [sta::redirect_string_end]
    set checks [dict get [json::json2dict $text] checks]
    if {![llength $checks]} {
        error "no $path_delay path to a $edge edge at the panel outputs"
    }
    return [lindex $checks 0]
}

puts "panel skew: corner $corner, limit $limit ns"
puts "parasitics: $parasitics"
puts "clock tree: $tree"

set clock_pad   [get_pins -of_objects [get_nets pnl_clk] -filter "direction == output"]
set clock_late  [get_property $clock_pad arrival_max_fall]
set clock_early [get_property $clock_pad arrival_min_fall]
puts [format "pnl_clk falling edge at the pin: %.3f to %.3f ns" $clock_early $clock_late]

set worst_lag  -1e9
set worst_lead -1e9
foreach edge {rise fall} label {rising falling} {
    set lag_path  [worst_path max $edge $panel]
    set lead_path [worst_path min $edge $panel]
    set lag  [expr {$limit - [dict get $lag_path slack] * 1e9}]
    set lead [expr {$limit - [dict get $lead_path slack] * 1e9}]
    puts [format "%-7s data  lag %6.3f ns at %-14s lead %6.3f ns at %s" $label \
        $lag [dict get $lag_path endpoint] $lead [dict get $lead_path endpoint]]
    set worst_lag  [expr {max($worst_lag, $lag)}]
    set worst_lead [expr {max($worst_lead, $lead)}]
}

set verdict [expr {$worst_lag <= $limit && $worst_lead <= $limit ? "PASS" : "FAIL"}]
puts [format "worst lag %.3f ns, worst lead %.3f ns, limit %.3f ns: %s" $worst_lag $worst_lead $limit $verdict]
puts "figures are $parasitics, clock tree $tree"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
