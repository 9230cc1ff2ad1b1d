# ----------------------------------------------------------------------------
# report_timing.tcl -- timing of one stage database in one sign-off mode
# ----------------------------------------------------------------------------

source $::env(FLOW_SRC)/common.tcl

set stage $::env(REPORT_STAGE)
set mode  $::env(REPORT_MODE)

load_stage $stage
use_mode $mode
set scene ${mode}_slow
set_estimate_layers
estimate_parasitics -placement

set reports $flow_dir/reports
set prefix  $reports/${stage}_$mode
report_checks -path_delay max -scenes $scene -group_path_count 1 -format end > ${prefix}_groups.txt
report_checks -path_delay max -scenes $scene -group_path_count 3 -fields {slew cap fanout} -digits 3 \
    -format full_clock_expanded                                    > ${prefix}_setup.txt
report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.txt

set summary [open ${prefix}_summary.txt w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set paths [find_timing_paths -path_delay max -scenes $scene -group_path_count 1 -path_group $clock]
    if {![llength $paths]} continue
    set line [format "%-9s worst setup slack %7.3f ns" $clock [get_property [lindex $paths 0] slack]]
    puts $summary $line
    puts "$mode: $line"
}
close $summary
