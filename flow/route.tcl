# ----------------------------------------------------------------------------
# route.tcl -- global route, repair, antennas and detailed route
# ----------------------------------------------------------------------------

source $::env(FLOW_SRC)/common.tcl

load_stage 10_cts
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set ::clock_tree_built 1
in_modes { set_propagated_clock [all_clocks] }

# The panel outputs are judged by the project's skew and interface scripts
# with one corner loaded, as in the clock tree stage.
in_modes { set_false_path -to [get_ports {pnl_data[*] pnl_hs pnl_vs pnl_de}] }

source $::env(FLOW_SRC)/clock_tools.tcl
source $::env(FLOW_SRC)/route_tools.tcl
set delay_prefix panel_delay

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_route_layers
set start [clock seconds]
global_route -congestion_iterations 50 -congestion_report_file $reports/11_congestion.rpt -verbose
puts "route: global route took [expr {[clock seconds] - $start}] s"

estimate_parasitics -global_routing
report_corners 11_global_route

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------

# The incremental global route assigns layers to the rerouted nets alone. A
# layer that is full along a narrow band can then end a track over while the
# two-dimensional route has no overflow, so GRT-0116 comes with an empty
# congestion report, and the layer table is logged for that case. Such a
# route is followed by a full global route with the first route's
# congestion iterations. The stage stops if that one is congested too.
proc end_incremental {} {
    if {[catch {global_route -end_incremental -verbose -congestion_report_file $::reports/11_congestion_repair.rpt} message]} {
        if {![string match *GRT-0116* $message]} {
            error $message
        }
        puts "route: the incremental global route ended congested ($message), so the whole design is routed globally again"
        global_route -congestion_iterations 50 -congestion_report_file $::reports/11_congestion_again.rpt
    }
}

# Each batch of edits is legalized and routed again before it is timed.
proc update_routes {} {
    detailed_placement
    end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}

# The estimator writes one file a scene, named after it.
proc global_route_spef {} {
    file delete {*}[glob -nocomplain $::flow_dir/11_global_route*.spef]
    estimate_parasitics -global_routing -spef_file $::flow_dir/11_global_route.spef
    set files [glob -nocomplain $::flow_dir/11_global_route*func_slow*.spef]
    if {[llength $files] != 1} {
        error "route: expected one func_slow SPEF from the global routes, found: [glob -nocomplain $::flow_dir/11_global_route*.spef]"
    }
    return [lindex $files 0]
}

global_route -start_incremental
keep_balanced 1
hold_spares
repair_design_modes -slew_margin 10 -cap_margin 10
keep_balanced 0
update_routes

balance_panel route update_routes

keep_balanced 1
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 70
repair_timing -hold  -hold_margin 0.1 -max_utilization 70 -max_buffer_percent 20
check_spares route
release_spares
keep_balanced 0
update_routes

lassign [center_forwarding route global_route_spef update_routes] lag lead
detailed_placement
end_incremental
file delete {*}[glob -nocomplain $flow_dir/11_global_route_*.spef]

estimate_parasitics -global_routing
report_corners 11_repaired
lassign [report_panel_group $reports/11_repaired_skew_group.txt $lag $lead] spread offset
puts [format "route: panel data lag %.3f ns, lead %.3f ns, spread %.3f ns, forwarding gate offset %.3f ns" \
    $lag $lead $spread $offset]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# On the clock trees of commit 8495885 the reroute inside the antenna repair
# stopped twice with GRT-0228 (horizontal edge usage 65535 against a limit of
# 3400 at GCells (173, 300), with jumpers and diodes, and (173, 249), with
# diodes alone): an edge's usage read below zero as the repair rerouted the
# nets that it had changed. The stage's chain of incremental routes is the
# suspected cause, so the repair starts from a whole global route, which
# counts every net's usage afresh, and inserts diodes only.
global_route -congestion_iterations 50 -congestion_report_file $reports/11_congestion_antenna.rpt
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30 -diode_only
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

route_detailed 11_route
save_stage 11_route
