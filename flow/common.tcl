# ----------------------------------------------------------------------------
# common.tcl -- kit views, corners and session set-up for every stage
# ----------------------------------------------------------------------------

set flow_dir   $::env(FLOW_DIR)
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_dir   $kit_dir/sg13g2_sram
set sram_cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

proc read_kit_lefs {} {
    global platform sram_dir sram_cells
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef $platform/lef/sg13g2_stdcell.lef
    read_lef $platform/lef/sg13g2_io.lef
    read_lef $platform/lef/bondpad_70x70.lef
    foreach macro $sram_cells {
        read_lef $sram_dir/lef/$macro.lef
    }
}

# The slow corner sets the clock and the fast one the hold repair. The
# SRAMs are characterised at -55 C for the fast corner. Pad cells and SRAMs
# come from the kit. The standard cells' Liberty is the flow platform's
# (revision 0.1.3), which sign-off's timing reads; the kit's own (0.1.4)
# read 0.17 ns slower on the unpacker's worst path, so with it the flow
# repaired against other delays than sign-off judges.
proc kit_libraries {corner} {
    global kit_dir sram_dir sram_cells platform
    if {$corner eq "slow"} {
        set files [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
        foreach macro $sram_cells {
            lappend files $sram_dir/lib/${macro}_slow_1p08V_125C.lib
        }
    } else {
        set files [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
        foreach macro $sram_cells {
            lappend files $sram_dir/lib/${macro}_fast_1p32V_m55C.lib
        }
    }
    return $files
}

proc read_kit_libraries {} {
    foreach corner {slow fast} {
        foreach file [kit_libraries $corner] {
            read_liberty $file
        }
    }
}

# ----------------------------------------------------------------------------
# Stage databases
# ----------------------------------------------------------------------------

# The flow times both sign-off modes, each with its own SDC: mode func
# (test_mode and scan_en at 0) and mode shift (the scan shift at 40 ns on
# core_clk). Each mode has a scene at the slow and at the fast corner, and
# the resizer repairs setup, design rules and hold over all four scenes.
# Shift's setup, at 40 ns, is far from binding, so setup repair is driven by
# mode func. SDC commands that a stage adds go to mode func unless given to
# in_modes.
set flow_modes  {func shift}
set flow_scenes {func_slow func_fast shift_slow shift_fast}

# Any warning while the SDC is read, such as a name that matches nothing,
# stops the stage.
proc read_flow_sdc {} {
    global flow_modes
    set ::sdc_warnings {}
    rename ::sta::sta_warn ::sta::flow_sta_warn
    proc ::sta::sta_warn {id message} {
        lappend ::sdc_warnings "$id $message"
        ::sta::flow_sta_warn $id $message
    }
    foreach mode $flow_modes {
        read_sdc -mode $mode constraints/$mode.sdc
    }
    rename ::sta::sta_warn {}
    rename ::sta::flow_sta_warn ::sta::sta_warn
    if {[llength $::sdc_warnings]} {
        error "constraints: [join $::sdc_warnings {; }]"
    }
}

# The mode that SDC commands and reports address. set_mode leaves the
# command scene where it was, so the mode's slow scene is made current.
proc use_mode {mode} {
    sta::set_cmd_scene [sta::find_scene ${mode}_slow]
}

# Runs an SDC command in every mode, then returns to mode func.
proc in_modes {script} {
    global flow_modes
    foreach mode $flow_modes {
        use_mode $mode
        uplevel 1 $script
    }
    use_mode func
}

# repair_design judges nets in the command mode alone, and a net that is
# constant in one mode (scan_en and test_mode in func) is left to the other,
# so it runs once in each mode.
proc repair_design_modes {args} {
    global flow_modes
    foreach mode [lreverse $flow_modes] {
        use_mode $mode
        repair_design {*}$args
    }
    use_mode func
}

# Every endpoint must be timed. check_setup reads every mode at once. The
# pnl_clk port, the source of the forwarded clock in mode func, is judged by
# the panel skew script.
proc check_endpoints {} {
    sta::redirect_string_begin
    check_setup -unconstrained_endpoints -verbose
    set text [sta::redirect_string_end]
    set missing {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> endpoint] && $endpoint ne "pnl_clk"} {
            lappend missing $endpoint
        }
    }
    if {[llength $missing]} {
        error "unconstrained endpoints: [lrange $missing 0 19] ([llength $missing] in all)"
    }
}

# The scenes are all defined before the first parasitics are set, since the
# estimator takes no scene that is added later.
proc load_stage {stage} {
    global flow_dir platform flow_modes
    read_kit_libraries
    read_db $flow_dir/$stage.odb
    read_flow_sdc
    foreach mode $flow_modes {
        foreach corner {slow fast} {
            define_scene ${mode}_$corner -mode $mode -liberty [kit_libraries $corner]
        }
    }
    use_mode func
    set_scene_rc
}

# ----------------------------------------------------------------------------
# RC corners
# ----------------------------------------------------------------------------

# Sign-off's extracted parasitics carry every capacitance times 1.12 at the
# slow corner (RC corner max) and times 0.88 at the fast one (min), and the
# resistance as extracted: the C_UNIT of its SPEF files. The flow takes the
# same factors, in its route estimates (the platform's layer values, scaled
# for each scene) and in its own extraction (a copy for each corner with
# that C_UNIT). Without them, the flow read the unpacker's worst path
# 0.35 ns faster than sign-off on the same routes.
set rc_cap_factor {slow 1.12 fast 0.88}

proc scene_corner {scene} {
    return [lindex [split $scene _] end]
}

proc set_scene_rc {} {
    global platform flow_scenes rc_cap_factor
    set stream [open $platform/setRC.tcl]
    set lines [split [read $stream] \n]
    close $stream
    foreach scene $flow_scenes {
        set factor [dict get $rc_cap_factor [scene_corner $scene]]
        foreach line $lines {
            set line [string trim $line]
            if {$line eq "" || [string match #* $line]} continue
            if {![regexp {^(set_layer_rc|set_wire_rc)(\s+\S+)+$} $line]} {
                error "set_scene_rc: unparsed line in setRC.tcl: $line"
            }
            set words [regexp -all -inline {\S+} $line]
            set at [lsearch -exact $words -capacitance]
            if {$at >= 0} {
                incr at
                lset words $at [expr {[lindex $words $at] * $factor}]
            }
            {*}$words -corner $scene
        }
    }
}

# A copy of an extracted SPEF file for each corner, with sign-off's factor
# in its C_UNIT line.
proc corner_spef {spef corner} {
    global rc_cap_factor
    set copy [file rootname $spef]_$corner.spef
    if {[file exists $copy] && [file mtime $copy] >= [file mtime $spef]} {
        return $copy
    }
    set factor [dict get $rc_cap_factor $corner]
    set in  [open $spef]
    set out [open $copy w]
    set found 0
    while {[gets $in line] >= 0} {
        if {!$found && $line eq "*C_UNIT 1 PF"} {
            set line "*C_UNIT $factor PF"
            set found 1
        }
        puts $out $line
    }
    close $in
    close $out
    if {!$found} {
        error "corner_spef: $spef has no line '*C_UNIT 1 PF'"
    }
    return $copy
}

# Reads an extracted SPEF file into every scene, each with its corner's
# copy.
proc read_extracted {spef} {
    global flow_scenes
    set copies [dict create]
    foreach corner {slow fast} {
        dict set copies $corner [corner_spef $spef $corner]
    }
    foreach scene $flow_scenes {
        read_spef -corner $scene [dict get $copies [scene_corner $scene]]
    }
}

proc save_stage {stage} {
    global flow_dir
    write_db $flow_dir/$stage.odb
}

# Route estimates use the same layers as the router: signals on Metal2 to
# Metal5, clocks on Metal3 to Metal5.
proc set_estimate_layers {} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# A spare cell that a repair sizes up overlaps the FIRM cell beside it in its
# cluster, and the detailed placement stops (DPL-0033, spare_11_07_flop in a
# post-route repair). The gates and tie cells are dont_touch from the
# placement on. The flops cannot be, because the scan stitcher and the clock
# stage connect them, and a repair that buffers a net with a dont_touch load
# stops (RSZ-3006 in repair_design on a reset net, RSZ-3009 in hold repair).
# While a stage repairs, the other sizes of the spare flop's cell are
# therefore dont_use, for the functional flops as well.
proc spare_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^spare_[0-9]+_[0-9]+_} [$inst getName]]} {
            lappend cells $inst
        }
    }
    return $cells
}

proc hold_spares {} {
    set ::spare_masters [dict create]
    set flop_masters {}
    foreach inst [spare_cells] {
        set master [[$inst getMaster] getName]
        dict set ::spare_masters [$inst getName] $master
        if {[regexp {_flop$} [$inst getName]]} {
            lappend flop_masters $master
        } elseif {![$inst isDoNotTouch]} {
            error "hold_spares: spare gate [$inst getName] is not dont_touch"
        }
    }
    if {![llength $flop_masters]} {
        error "hold_spares: the design holds no spare flops"
    }
    set ::spare_sizes {}
    foreach master [lsort -unique $flop_masters] {
        set family [regsub {_[0-9]+$} $master {}]
        foreach cell [get_lib_cells */${family}_*] {
            if {[get_name $cell] ne $master} {
                lappend ::spare_sizes $cell
            }
        }
    }
    if {[llength $::spare_sizes]} {
        set_dont_use $::spare_sizes
    }
}

proc release_spares {} {
    if {[llength $::spare_sizes]} {
        unset_dont_use $::spare_sizes
    }
}

# Every spare held by hold_spares must stand on its own cell.
proc check_spares {stage} {
    set block [ord::get_db_block]
    set faults {}
    dict for {name master} $::spare_masters {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name removed"
        } elseif {[[$inst getMaster] getName] ne $master} {
            lappend faults "$name from $master to [[$inst getMaster] getName]"
        }
    }
    if {[llength $faults]} {
        error "$stage: repair changed [llength $faults] spare cells: [lrange $faults 0 9]"
    }
    puts "$stage: [dict size $::spare_masters] spare cells held through repair"
}
