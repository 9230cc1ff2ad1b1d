# ----------------------------------------------------------------------------
# cts.tcl -- clock trees, balancing, skew group and post-tree repair
# ----------------------------------------------------------------------------

source $::env(FLOW_SRC)/common.tcl

load_stage 9_detail_place
set_estimate_layers
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
estimate_parasitics -placement

source $::env(FLOW_SRC)/clock_tools.tcl

set reports $flow_dir/reports
set clocks  {core_clk hl_clk pix_clk rr_clk}

# ----------------------------------------------------------------------------
# Pad drivers
# ----------------------------------------------------------------------------

# The panel registers drive their pads through an sg13g2_buf_8. Every other
# output pad that a register or the forwarding gate drives directly gets the
# same driver beside it, so that the pad sees a sharp input slew and the
# forwarding pad matches the data pads.
foreach pad [$block getInsts] {
    if {[master_of $pad] ne "sg13g2_IOPadOut16mA"} continue
    set net    [[$pad findITerm c2p] getNet]
    set driver [driver_of $net]
    if {![string match {sg13g2_s[dl]*} [master_of [$driver getInst]]]} continue
    set name [string map {.u_cell {}} [$pad getName]]_driver
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -location [location_of $driver] \
        -buffer_name $name -net_name ${name}_net
    puts "cts: [[$driver getInst] getName] drives [$pad getName] through an sg13g2_buf_8"
}

# Each other pad driver is moved to the core edge point nearest its pad, so
# that the wire into the pad is as short as the SRAMs allow. The legalizer
# then takes each to the nearest free site. The panel pads' drivers stay
# beside their registers, where the resize stage put them: in front of an
# SRAM the nearest free site can lie 250 um from the register, and the
# register's clock-to-output on that wire then sets the panel skew window.
set core [$block getCoreArea]
set moved 0
foreach pad [$block getInsts] {
    if {[master_of $pad] ne "sg13g2_IOPadOut16mA"} continue
    if {[regexp {^u_pad_pnl_(data_[0-9]+|hs|vs|de)\.u_cell$} [$pad getName]]} continue
    set driver [[driver_of [[$pad findITerm c2p] getNet]] getInst]
    if {![string match sg13g2_buf_* [master_of $driver]]} continue
    lassign [[$pad findITerm c2p] getAvgXY] found x y
    set width  [[$driver getMaster] getWidth]
    set height [[$driver getMaster] getHeight]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    incr moved
}
detailed_placement
puts "cts: $moved pad drivers moved to the core edge"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The spare flops stay off the trees while they are built. Placed on their
# domain roots, 80 spare flops on pix_clk and 13 on hl_clk spread the tree
# builder's sinks over tiles that the domains' registers leave empty (release
# 1.1 build of commit 7288e9f: pix_clk target 3.761 ns, 3.647 ns with the
# spare flops left off on the same placement), and two clock insertion
# shares of the budget sheets were exceeded. Each spare flop's root net is
# kept here, and the flop is hung on its root's tree once that is built.
set spare_roots [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^spare_[0-9]+_[0-9]+_flop$} [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} {
        error "cts: spare flop [$inst getName] has no clock"
    }
    dict set spare_roots [$inst getName] [$net getName]
    $clock_pin disconnect
}
set spare_roots [dict create {*}[lsort -stride 2 -index 0 $spare_roots]]
puts "cts: [dict size $spare_roots] spare flops left off the trees while they are built"

# The kit's fanout limit of 8 binds the leaves, so clusters hold 8 sinks.
repair_clock_inverters
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 150 \
    -repair_clock_nets

in_modes { set_propagated_clock [all_clocks] }
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock net repair
# ----------------------------------------------------------------------------

# The tree's upper levels drive up to 16 sinks, past the kit's fanout of 8.
# Such a driver gets a twin on the same input, which takes the half of the
# sinks furthest along x, so that no stage is added.
set twins 0
proc twin_wide_clock_nets {} {
    global block twins
    set pending [lsearch -all -inline -exact -index 1 \
        [lmap net [$block getNets] {list $net [$net getSigType]}] CLOCK]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        set net [lindex $entry 0]
        set driver {}
        set loads  {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads [list [lindex [location_of $iterm] 0] $iterm]
            }
        }
        if {$driver eq {} || [llength $loads] <= 8} continue
        set source [$driver getInst]
        if {![string match sg13g2_buf_* [master_of $source]]} {
            error "cts: clock net [$net getName] has [llength $loads] sinks on [master_of $source]"
        }
        set twin [odb::dbInst_create $block [$source getMaster] [$source getName]_twin_$twins]
        [$twin findITerm A] connect [[$source findITerm A] getNet]
        set twin_net [odb::dbNet_create $block [$net getName]_twin_$twins]
        $twin_net setSigType CLOCK
        [$twin findITerm X] connect $twin_net
        set sorted [lsort -real -index 0 $loads]
        foreach entry [lrange $sorted [expr {[llength $sorted] / 2}] end] {
            set iterm [lindex $entry 1]
            $iterm disconnect
            $iterm connect $twin_net
        }
        $twin setLocation {*}[$source getLocation]
        $twin setPlacementStatus PLACED
        puts "cts: [$source getName] drove [llength $loads] sinks, [$twin getName] takes half"
        incr twins
        lappend pending [list $net CLOCK] [list $twin_net CLOCK]
    }
}
twin_wide_clock_nets
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Spare flops on the trees
# ----------------------------------------------------------------------------

# Each spare flop is hung on its root's tree through a buffer of its own,
# so that the tree sees one buffer input where it is tapped and not the
# wire to the flop (hung on the nets directly, with up to 600 um of wire,
# the spare flops made the pix_clk target 3.870 ns on the same placement).
# The tap is a net reached from the root through buffers alone (no clock
# gate) with fewer than 8 loads, which the clock reaches well before the
# latest register on that tree, so that no spare flop comes after its
# clock's target: of those with a pin within 150 um of the flop and 0.6 ns
# to spare, the one that the clock reaches latest; else the nearest with
# 1.0 ns to spare for the longer wire (on a shallow tree such as hl_clk's,
# 0.6 ns, else any). The buffer is an sg13g2_buf_2, whose input loads the
# tree net least: with an sg13g2_buf_8 at the far taps, on the trunk nets,
# the core_clk target rose from 4.02 to 4.18 ns. The buffer
# stands at the tap's nearest pin; a flop over 150 um from it gets a
# buffer of the far sinks below, and the balancing below delays each spare
# flop to its clock's target, so that a flop taken into use by a
# metal-only change is clocked with its neighbours.
proc tree_root {net} {
    for {set step 0} {$step < 64} {incr step} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [$net getName]
        }
        set master [master_of [$driver getInst]]
        if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
            return ""
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
            return [$net getName]
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

functional_clocks
set spare_roots_used [lsort -unique [dict values $spare_roots]]
set tree_nets [dict create]
set latest_register [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [master_of [$driver getInst]]]} continue
    set root [tree_root $net]
    if {$root ni $spare_roots_used} continue
    set points {}
    set loads 0
    foreach iterm [$net getITerms] {
        lappend points [location_of $iterm]
        if {![$iterm isInputSignal]} continue
        incr loads
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_sdfrbp* [master_of [$iterm getInst]]]} {
            set found [arrival [pin_name $iterm] rise]
            if {![dict exists $latest_register $root] || $found > [dict get $latest_register $root]} {
                dict set latest_register $root $found
            }
        }
    }
    if {$loads >= 8} continue
    dict set tree_nets [$net getName] [dict create root $root points $points loads $loads \
        arrival [arrival [pin_name $driver] rise]]
}

foreach root $spare_roots_used {
    if {![dict exists $latest_register $root]} {
        error "cts: no register hangs on $root's tree without a clock gate"
    }
}
set near_allowance 0.6
set far_allowance  1.0
set hung 0
set beyond 0
dict for {name root} $spare_roots {
    set flop [$block findInst $name]
    lassign [location_of [$flop findITerm CLK]] x y
    set latest  [dict get $latest_register $root]
    set near    {}
    set nearest [dict create]
    dict for {net_name entry} $tree_nets {
        if {[dict get $entry root] ne $root || [dict get $entry loads] >= 8} continue
        set arrival [dict get $entry arrival]
        set best_point {}
        foreach point [dict get $entry points] {
            lassign $point px py
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$best_point eq {} || $distance < [lindex $best_point 0]} {
                set best_point [list $distance $px $py]
            }
        }
        lassign $best_point distance px py
        if {$distance <= 150 && $arrival <= $latest - $near_allowance
            && ($near eq {} || $arrival > [lindex $near 0])} {
            set near [list $arrival $net_name $px $py]
        }
        # nearest nets with 1.0 ns to spare, with 0.6 ns, and with any
        foreach {rank allowance} [list 0 $far_allowance 1 $near_allowance 2 -1e9] {
            if {$arrival <= $latest - $allowance
                && (![dict exists $nearest $rank] || $distance < [lindex [dict get $nearest $rank] 0])} {
                dict set nearest $rank [list $distance $net_name $px $py]
            }
        }
    }
    if {$near ne {}} {
        lassign $near arrival net_name px py
    } else {
        set found 0
        foreach rank {0 1 2} {
            if {[dict exists $nearest $rank]} {
                lassign [dict get $nearest $rank] distance net_name px py
                set found 1
                break
            }
        }
        if {!$found} {
            error "cts: no net of $root's tree has room for spare flop $name"
        }
        incr beyond
    }
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] clock_tap_$name]
    set tap_net [odb::dbNet_create $block clock_tap_net_$name]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect [$block findNet $net_name]
    [$tap findITerm X] connect $tap_net
    [$flop findITerm CLK] connect $tap_net
    $tap setLocation [expr {round($px * $dbu)}] [expr {round($py * $dbu)}]
    $tap setPlacementStatus PLACED
    dict set tree_nets $net_name loads [expr {[dict get $tree_nets $net_name loads] + 1}]
    incr hung
}
detailed_placement
estimate_parasitics -placement
puts "cts: $hung spare flops hung on their trees through a buffer each, $beyond of them from over 150 um"

# The small trees (rr_clk, the register bank gate) leave leaf buffers that
# drive registers up to 500 um away, past the clock-pin slew limit. Register
# and clock gate clock pins over 150 um from their driver get a buffer at
# the centre of each cluster of them within 120 um.
set far_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    lassign [location_of $driver] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        if {![string match {sg13g2_s[dl][fg]*} [master_of [$iterm getInst]]]} continue
        lassign [location_of $iterm] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > 150} {
            lappend far [list $x $y [pin_name $iterm]]
        }
    }
    while {[llength $far]} {
        lassign [lindex $far 0] seed_x seed_y
        set cluster {}
        set rest {}
        foreach sink $far {
            lassign $sink x y
            if {abs($x - $seed_x) <= 120 && abs($y - $seed_y) <= 120} {
                lappend cluster $sink
            } else {
                lappend rest $sink
            }
        }
        set far $rest
        set centre_x [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 0}]] / [llength $cluster]}]
        set centre_y [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / [llength $cluster]}]
        insert_buffer -net [$net getName] -load_pins [lmap sink $cluster {lindex $sink 2}] \
            -buffer_cell sg13g2_buf_8 -location [list $centre_x $centre_y] \
            -buffer_name clock_far_$far_count -net_name clock_far_net_$far_count
        [[find_iterm [lindex $cluster 0 2]] getNet] setSigType CLOCK
        incr far_count
    }
}
detailed_placement
estimate_parasitics -placement
puts "cts: $twins clock drivers twinned, $far_count buffers for far sinks"

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------

# The tree builder balances each gated net on its own, so a large gated
# bank (the prediction window's 3,000 registers) arrives up to 2 ns after the
# rest. Each group of sinks is therefore delayed at its entry to the latest
# group's mean arrival at the slow corner. A group is a clock gate with its
# registers, a leaf buffer with ungated registers, or one SRAM clock pin.
# Timing here is functional: test_mode at 0.
functional_clocks

# Entry pin of the group that a register clock pin belongs to: the CLK pin
# of the first clock gate above it, else the input of its leaf buffer where
# that buffer drives registers alone, else the pin itself. No entry then lies
# below another, so no group is delayed twice.
proc is_register_clock {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "CLK"
        && [string match sg13g2_sdfrbp* [master_of [$iterm getInst]]]}]
}

proc group_entry {iterm} {
    set net  [$iterm getNet]
    set leaf ""
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst   [$driver getInst]
        set master [master_of $inst]
        if {[string match sg13g2_slgcp* $master]} {
            return [$inst findITerm CLK]
        }
        if {![string match sg13g2_buf_* $master]} break
        if {$leaf eq ""} {
            set leaf [$inst findITerm A]
            foreach load [$net getITerms] {
                if {[$load getIoType] eq "INPUT" && ![is_register_clock $load]} {
                    set leaf $iterm
                    break
                }
            }
        }
        set net [[$inst findITerm A] getNet]
    }
    return [expr {$leaf eq "" ? $iterm : $leaf}]
}

proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name {A_CLK B_CLK} {
            set iterm [$inst findITerm $name]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# Groups of one clock: {entry-pin-name {sink-pin-names}}.
proc clock_groups {clock} {
    set groups [dict create]
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {![string match sg13g2_sdfrbp* [master_of [$iterm getInst]]]} continue
        # all_registers ignores case analysis, the arrival does not
        if {$clock ni [lmap found [get_property $pin clocks] {get_name $found}]} continue
        dict lappend groups [pin_name [group_entry $iterm]] [pin_name $iterm]
    }
    return $groups
}

# The panel registers are balanced on their own. A group that holds some of
# them leaves its other sinks to be delayed one by one.
proc without_panel {groups} {
    global panel_clock_pins
    set result [dict create]
    dict for {entry sinks} $groups {
        set kept {}
        foreach pin $sinks {
            if {![dict exists $panel_clock_pins $pin]} {
                lappend kept $pin
            }
        }
        if {[llength $kept] == [llength $sinks]} {
            dict set result $entry $sinks
            continue
        }
        foreach pin $kept {
            dict set result $pin [list $pin]
        }
    }
    return $result
}

# Early offsets against the clock's target, in ns. The single-port SRAMs
# (line-above and stream buffer) are clocked early to widen their read
# path. The stream buffer's read path, into registers at its pins, had
# 0.45 ns of slack at placement against 1.16 ns into its inputs, since its
# access takes 6.42 ns. The credit register leaves 4.5 ns of its window to
# the output pad, so its group is clocked early as well, inside the
# sign-off's 300 ps about the mean.
set early [dict create]
foreach iterm [sram_clock_pins] {
    set inst [$iterm getInst]
    if {[string match RM_IHPSG13_1P* [master_of $inst]]} {
        dict set early [pin_name $iterm] 0.45
    }
}
set credit_pad [$block findInst u_pad_hl_credit.u_cell]
set credit_driver [[driver_of [[$credit_pad findITerm c2p] getNet]] getInst]
set credit_register [[driver_of [[$credit_driver findITerm A] getNet]] getInst]
dict set early [pin_name [group_entry [$credit_register findITerm CLK]]] 0.2

# A group of spare flops alone sets no target. In the release 1.1 build of
# commit 7288e9f the latest pix_clk and hl_clk groups were spare flops behind
# far-sink buffers; every group of those clocks was delayed to them (pix_clk
# target 3.761 ns, against 3.649 ns without spares), and two clock insertion
# shares of the budget sheets were exceeded. A spare group that arrives
# early is still delayed to the target, so a spare flop taken into use
# arrives with its neighbours; one that arrives late stays so.
proc spare_group {sinks} {
    foreach pin $sinks {
        if {![regexp {^spare_[0-9]+_[0-9]+_flop/CLK$} $pin]} {
            return 0
        }
    }
    return 1
}

# The trees of the four clocks share buffers where the test muxes join
# them, so a group entry reached from two clocks is delayed once, for the
# first clock that reaches it. The panel clock goes first.
set delayed [dict create]
foreach clock {pix_clk hl_clk rr_clk core_clk} {
    set groups [without_panel [clock_groups $clock]]
    foreach iterm [sram_clock_pins] {
        set name [pin_name $iterm]
        set found [get_property [get_pins $name] arrival_max_rise]
        if {$found eq "" || $found eq "INF"} continue
        set clocks_at [get_property [get_pins $name] clocks]
        if {$clock ni [lmap c $clocks_at {get_name $c}]} continue
        dict set groups $name [list $name]
    }
    set target 0.0
    set latest ""
    dict for {entry sinks} $groups {
        if {[dict exists $early $entry]} continue
        if {[spare_group $sinks]} continue
        set mean [mean_arrival $sinks]
        if {$mean > $target} {
            set target $mean
            set latest $entry
        }
    }
    set spare_groups [llength [lmap sinks [dict values $groups] {expr {[spare_group $sinks] ? 1 : [continue]}}]]
    puts [format "cts: %-8s %d groups (%d of spare flops alone), the latest at %s" $clock \
        [dict size $groups] $spare_groups $latest]
    set shared 0
    dict for {entry sinks} $groups {
        if {[dict exists $delayed $entry] && [dict get $delayed $entry] ne $clock} {
            dict unset groups $entry
            incr shared
        } else {
            dict set delayed $entry $clock
        }
    }
    for {set pass 0} {$pass < 3} {incr pass} {
        set inserted 0
        dict for {entry sinks} $groups {
            set goal $target
            if {[dict exists $early $entry]} {
                set goal [expr {$target - [dict get $early $entry]}]
            }
            set short [expr {$goal - [mean_arrival $sinks]}]
            if {$short > $tolerance} {
                incr inserted [delay_pin $entry $short]
            }
        }
        estimate_parasitics -placement
        puts [format "cts: %-8s target %.3f ns, pass %d, %d delay cells, %d shared groups left" \
            $clock $target $pass $inserted $shared]
        if {!$inserted} break
    }
}

# ----------------------------------------------------------------------------
# Arrival report
# ----------------------------------------------------------------------------

set arrival_report [open $reports/10_cts_arrivals.txt w]
foreach clock $clocks {
    set values {}
    set spares {}
    dict for {entry sinks} [clock_groups $clock] {
        foreach pin $sinks {
            if {[regexp {^spare_[0-9]+_[0-9]+_flop/CLK$} $pin]} {
                lappend spares [arrival $pin rise]
            } else {
                lappend values [arrival $pin rise]
            }
        }
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%-8s registers %5d  arrival %.3f to %.3f ns, mean %.3f ns" $clock \
        [llength $values] [lindex $values 0] [lindex $values end] $mean]
    puts $arrival_report $line
    puts "cts: $line"
    set means($clock) $mean
    if {[llength $spares]} {
        set spares [lsort -real $spares]
        set line [format "%-8s spare flops %3d  arrival %.3f to %.3f ns" $clock \
            [llength $spares] [lindex $spares 0] [lindex $spares end]]
        puts $arrival_report $line
        puts "cts: $line"
    }
}
foreach iterm [sram_clock_pins] {
    set name [pin_name $iterm]
    set clock [get_name [lindex [get_property [get_pins $name] clocks] 0]]
    set line [format "%-72s %-8s %.3f ns, %+.3f ns from the mean" $name $clock \
        [arrival $name rise] [expr {[arrival $name rise] - $means($clock)}]]
    puts $arrival_report $line
}
close $arrival_report

# The single-port SRAM clocks must lead the core registers by 0.3 ns.
foreach {name offset} $early {
    set lead [expr {$means(core_clk) - [arrival $name rise]}]
    if {$lead < 0.3} {
        error [format "cts: %s leads the core_clk mean by %.3f ns, less than 0.3 ns" $name $lead]
    }
}

# ----------------------------------------------------------------------------
# Test clock entries
# ----------------------------------------------------------------------------

# In mode shift each functional tree takes core_clk through its test mux,
# whose test input the tree builder hangs on a core_clk leaf buffer. On
# commit 5692f63 the pixel tree's test input so came 1.0 ns later than the
# pixel tree needs, and every pixel-domain register arrived in mode shift
# about 1.0 ns after the mean of all registers at this stage, and 1.79 ns
# after it at sign-off, against the 1.2 ns (3% of 40 ns) of sign-off's port
# skew check. A test input that comes more than 0.25 ns late is therefore
# fed again from the core_clk tree net whose arrival best fits, through an
# sg13g2_buf_8 beside the mux. The goal puts the tree's registers at the
# core_clk mean: the tree's depth below the mux and the mux's own delay are
# read on the functional path. Mode func does not see the change, since its
# case analysis blocks the test input.
set entry_allowance 0.20
set test_entries 0
foreach {clock mux} {
    pix_clk u_core.u_clk_rst.u_pix_clk_mux.u_cell
    hl_clk  u_core.u_clk_rst.u_hl_clk_mux.u_cell
    rr_clk  u_core.u_clk_rst.u_rr_clk_mux.u_cell
} {
    set inst [$block findInst $mux]
    if {$inst eq "NULL"} {
        error "cts: no test mux $mux"
    }
    set test_input [$inst findITerm A1]
    set output_pin [pin_name [$inst findITerm X]]
    set mux_delay  [expr {[arrival $output_pin rise] - [arrival [pin_name [$inst findITerm A0]] rise]}]
    set depth      [expr {$means($clock) - [arrival $output_pin rise]}]
    set goal       [expr {$means(core_clk) - $depth - $mux_delay}]
    set now        [arrival [pin_name $test_input] rise]
    set line [format "%-8s test input at %.3f ns, goal %.3f ns (tree depth %.3f ns, mux %.3f ns)" \
        $clock $now $goal $depth $mux_delay]
    if {$now - $goal <= 0.25} {
        puts "cts: $line, kept"
        continue
    }
    set best     ""
    set best_gap 1e9
    set net [$test_input getNet]
    while {1} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [master_of [$driver getInst]]]} break
        set gap [expr {abs([arrival [pin_name $driver] rise] + $entry_allowance - $goal)}]
        if {$gap < $best_gap} {
            set best     $net
            set best_gap $gap
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$best eq ""} {
        error "cts: no core_clk tree net above $mux"
    }
    $test_input disconnect
    $test_input connect $best
    # The estimator learns of the move before the resizer reads the net.
    estimate_parasitics -placement
    set name test_entry_$test_entries
    insert_buffer -net [$best getName] -load_pins [list [pin_name $test_input]] \
        -buffer_cell sg13g2_buf_8 -location [location_of [$inst findITerm X]] \
        -buffer_name $name -net_name ${name}_net
    [$test_input getNet] setSigType CLOCK
    incr test_entries
    estimate_parasitics -placement
    puts [format "cts: %s, fed from %s through %s, now at %.3f ns" $line [$best getName] $name \
        [arrival [pin_name $test_input] rise]]
}
# A test entry buffer is one more load on a core_clk tree net, which the
# spare flops' taps may have filled to 8 (build of commit d252958: net19075
# drove 9, and sign-off's fanout check failed): wide nets are twinned again.
set twins_before $twins
twin_wide_clock_nets
if {$test_entries || $twins > $twins_before} {
    detailed_placement
    estimate_parasitics -placement
}

test_clocks

# ----------------------------------------------------------------------------
# Post-tree repair
# ----------------------------------------------------------------------------

# Reading the constraints a second time into a mode breaks its clock
# gating checks (-6 ns at the gates in mode func), so they are read once.
set ::clock_tree_built 1
in_modes { set_propagated_clock [all_clocks] }

# With both corners loaded, the generated pnl_clk takes its latency from
# either corner, so the panel outputs read up to 7 ns short here. They are
# judged by the project's skew and interface scripts, one corner at a time,
# and are left out of the repair.
in_modes { set_false_path -to [get_ports {pnl_data[*] pnl_hs pnl_vs pnl_de}] }
estimate_parasitics -placement

# The forwarding gate, the pad drivers and the pad nets stay as balanced.
# The registers stay free, since a dont-touch load on a net stops the hold
# repair of its driver (RSZ-3009); the forwarding offset is set afterwards.
set kept [list $clock_gate]
foreach pad [concat $panel_pads [list $clock_pad]] {
    set net [[$pad findITerm c2p] getNet]
    lappend kept $net [[driver_of $net] getInst]
}
foreach object $kept {
    $object setDoNotTouch 1
}

hold_spares
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_utilization 70
repair_design_modes -slew_margin 10 -cap_margin 10
repair_timing -hold  -hold_margin 0.08 -max_utilization 70 -max_buffer_percent 40
check_spares cts
release_spares
detailed_placement

foreach object $kept {
    $object setDoNotTouch 0
}

# ----------------------------------------------------------------------------
# Panel skew group
# ----------------------------------------------------------------------------

# The route stage balances the group and centres the forwarding path on
# global routes. This is the window that it starts from.
lassign [panel_window] lag lead
lassign [report_panel_group $reports/10_cts_skew_group.txt $lag $lead] spread offset
puts [format "cts: panel data lag %.3f ns, lead %.3f ns, spread %.3f ns, forwarding gate offset %.3f ns" \
    $lag $lead $spread $offset]

check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set summary [open $reports/10_cts_summary.txt w]
foreach scene $flow_scenes {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
        set worst [get_property [lindex $paths 0] slack]
        set line [format "%-10s %-6s worst slack %7.3f ns" $scene $check $worst]
        puts $summary $line
        puts "cts: $line"
    }
}
close $summary
report_tns -max -digits 3
report_tns -min -digits 3
report_design_area

save_stage 10_cts
