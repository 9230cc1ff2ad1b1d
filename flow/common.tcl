# ----------------------------------------------------------------------------
# common.tcl -- kit views, corners and session set-up for every stage
# ----------------------------------------------------------------------------

set flow_dir   $::env(FLOW_DIR)
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_dir   $kit_dir/sg13g2_sram
set sram_cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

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
# SRAMs are characterised at -55 C for the fast corner. Liberty comes from
# the kit itself, as sign-off reads it; the flow platform's copies are older.
proc kit_libraries {corner} {
    global kit_dir sram_dir sram_cells
    if {$corner eq "slow"} {
        set files [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
        foreach macro $sram_cells {
            lappend files $sram_dir/lib/${macro}_slow_1p08V_125C.lib
        }
    } else {
        set files [list $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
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
    source $platform/setRC.tcl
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
