# ----------------------------------------------------------------------------
# views_common.tcl -- corners and file notes for the hand-off views
# ----------------------------------------------------------------------------

set views_dir $::env(VIEWS_DIR)
set kit_dir   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform  $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top       rift_tcon

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Standard cells, pad cells and SRAMs at each sign-off corner. The SRAMs
# are characterised at -55 C for the fast corner.
#
# The standard cells come from the flow platform's Liberty (revision 0.1.3),
# which the flow and sign-off read. The kit's own revision 0.1.4 has wider
# pin capacitance ranges and other delay tables for some cells, and with it
# the views timed 0.18 ns worse in setup than sign-off.
set corner_libraries {
    slow_1p08V_125C {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
    typ_1p20V_25C   {stdcell typ_1p20V_25C   io typ_1p2V_3p3V_25C    sram typ_1p20V_25C}
    fast_1p32V_m40C {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}

proc read_corner_libraries {corner} {
    global kit_dir platform corner_libraries
    if {![dict exists $corner_libraries $corner]} {
        error "views: unknown corner $corner"
    }
    set names [dict get $corner_libraries $corner]
    read_liberty $platform/lib/sg13g2_stdcell_[dict get $names stdcell].lib
    read_liberty $kit_dir/sg13g2_io/lib/sg13g2_io_[dict get $names io].lib
    foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
        read_liberty $kit_dir/sg13g2_sram/lib/${macro}_[dict get $names sram].lib
    }
}

# ----------------------------------------------------------------------------
# Parasitics of a corner
# ----------------------------------------------------------------------------

# Sign-off scales the extracted capacitance by 1.12 at the slow corner and
# by 0.88 at the fast one. The nominal SPEF is copied to the log folder with
# that factor in its C_UNIT line, and the copy's path is returned.
set rc_factors {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88}

proc corner_parasitics {corner} {
    global views_dir top rc_factors
    set corner_rc $views_dir/logs/$top.nom_$corner.spef
    set in  [open $views_dir/$top.nom.spef]
    set out [open $corner_rc w]
    set found 0
    while {[gets $in line] >= 0} {
        if {!$found && $line eq "*C_UNIT 1 PF"} {
            set line "*C_UNIT [dict get $rc_factors $corner] PF"
            set found 1
        }
        puts $out $line
    }
    close $in
    close $out
    if {!$found} {
        error "views: $top.nom.spef has no line '*C_UNIT 1 PF'"
    }
    return $corner_rc
}

# ----------------------------------------------------------------------------
# Generator note
# ----------------------------------------------------------------------------

# Puts a comment block in front of a view that a tool has just written.
proc add_note {file note} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set channel [open $file w]
    puts $channel $note
    puts -nonewline $channel $text
    close $channel
}

proc hash_note {file description generator source} {
    set rule "# [string repeat - 76]"
    return [join [list $rule "# [file tail $file] -- $description" $rule \
        "# Written by $generator (make views) from $source. Do not edit." ""] \n]
}

# ----------------------------------------------------------------------------
# Reading without warnings
# ----------------------------------------------------------------------------

# Runs a step that reads a view and stops on any warning that it gives,
# such as a name that matches nothing or a net that the SPEF does not know.
# OpenROAD sends the timer's messages through its own logger, and OpenSTA
# keeps them itself, so each is captured where it goes.
proc quiet {step script} {
    set logger [llength [info commands ::utl::redirectStringBegin]]
    if {$logger} { utl::redirectStringBegin } else { sta::redirect_string_begin }
    set failed [catch {uplevel 1 $script} message]
    if {$logger} { set text [utl::redirectStringEnd] } else { set text [sta::redirect_string_end] }
    puts -nonewline $text
    if {$failed} {
        error "views: $step: $message"
    }
    if {[regexp -line {^(Warning|\[WARNING).*$} $text line]} {
        error "views: $step: $line"
    }
}
