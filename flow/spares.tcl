# ----------------------------------------------------------------------------
# spares.tcl -- spare cell clusters on a grid over the placed logic
# ----------------------------------------------------------------------------

# Sourced by global_place.tcl once the logic is placed. The pitch and the mix
# are derived in the design specification, section 10.4.

set spare_pitch     151.2
set spare_min_fill  0.05
set spare_per_tie   8

source $::env(FLOW_SRC)/spare_cells.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]

# ----------------------------------------------------------------------------
# Keep-out boxes
# ----------------------------------------------------------------------------

# The reserved corner with a margin, every SRAM with its halo, and the pin
# channel in front of every SRAM: up to the SRAM that faces it, or 40 um.
set keep_out {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set margin [expr {round(10.0 * $dbu)}]
    lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                           [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}

set halo      [expr {round(4.0 * $dbu)}]
set clearance [expr {round(40.0 * $dbu)}]
set channel   [expr {round(130.0 * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]

    # The pins are on the bottom edge in R0 and on the top edge in MX.
    set facing_up [expr {[$inst getOrient] eq "MX"}]
    set depth $clearance
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} continue
        set gap [expr {$facing_up ? [$other_box yMin] - [$box yMax] : [$box yMin] - [$other_box yMax]}]
        if {$gap >= 0 && $gap <= $channel} {
            set depth [expr {max($depth, $gap)}]
        }
    }
    if {$facing_up} {
        lappend keep_out [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
    } else {
        lappend keep_out [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
    }
}

proc in_keep_out {x0 y0 x1 y1} {
    global keep_out
    foreach box $keep_out {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Tiles that hold logic
# ----------------------------------------------------------------------------

set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set logic_area [dict create]
set register_count [dict create]
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$master getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    set column [expr {($x - [$core xMin]) / $pitch}]
    set row    [expr {($y - [$core yMin]) / $pitch}]
    dict incr logic_area "$column $row" [expr {[$master getWidth] * [$master getHeight]}]
    if {[string match sg13g2_sdfrbp* [$master getName]]} {
        lappend flops $inst
        dict incr register_count "$column $row"
    }
}

# ----------------------------------------------------------------------------
# Clock and reset of a spare flop
# ----------------------------------------------------------------------------

# A spare flop is clocked from the root net of the clock domain that holds
# most flops of its tile, ahead of every clock gate, and takes the reset of
# the nearest flop of that domain. A flop taken into use is then clocked and
# reset with its neighbours, and it stays in the tree and the scan chains.
proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc clock_root {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_IOPadIn - sg13g2_mux2_* { return $net }
            sg13g2_buf_*                   { set net [[$inst findITerm A] getNet] }
            sg13g2_slgcp_* - sg13g2_lgcp_* { set net [[$inst findITerm CLK] getNet] }
            default                        { return "" }
        }
    }
    return ""
}

# The first cell ahead of a reset net that is not a buffer: a spare flop copies
# no reset that is tied, and none that comes from the rst_n pad with no
# synchronizer in between (the first stages of the reset synchronizers).
proc reset_source {net} {
    while {$net ne "NULL"} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master]} {
            return $master
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set domain_flops [dict create]
set tile_domains [dict create]
foreach flop $flops {
    set root [clock_root $flop]
    set reset [[$flop findITerm RESET_B] getNet]
    if {$root eq "" || $reset eq "NULL"} continue
    set source [reset_source $reset]
    if {$source in {sg13g2_tiehi sg13g2_tielo} || [string match sg13g2_IOPad* $source]} continue
    lassign [$flop getLocation] x y
    dict lappend domain_flops $root [list $x $y $reset]
    set tile "[expr {($x - [$core xMin]) / $pitch}] [expr {($y - [$core yMin]) / $pitch}]"
    dict set tile_domains $tile $root [expr {[dict exists $tile_domains $tile $root] ? [dict get $tile_domains $tile $root] + 1 : 1}]
}
if {![dict size $domain_flops]} {
    error "spares: no flop traces its clock to a pad or a clock mux"
}

proc nearest_flop {x y roots} {
    global domain_flops
    set best ""
    foreach root $roots {
        foreach entry [dict get $domain_flops $root] {
            lassign $entry fx fy reset
            set distance [expr {abs($fx - $x) + abs($fy - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $root $reset]
            }
        }
    }
    return [lrange $best 1 2]
}

proc spare_clock {tile x y} {
    global tile_domains domain_flops
    if {![dict exists $tile_domains $tile]} {
        return [nearest_flop $x $y [dict keys $domain_flops]]
    }
    set best ""
    dict for {root count} [dict get $tile_domains $tile] {
        if {$best eq "" || $count > [lindex $best 1]} {
            set best [list $root $count]
        }
    }
    return [nearest_flop $x $y [list [lindex $best 0]]]
}

set scan_enable [[[$block findInst u_pad_scan_en.u_cell] findITerm p2c] getNet]

# The later stages' global_connect passes over dont_touch cells, so every
# spare joins the core supplies here.
set supplies [list VDD [$block findNet VDD] VSS [$block findNet VSS]]
foreach {pin net} $supplies {
    if {$net eq "NULL"} {
        error "spares: no supply net $pin"
    }
}

# ----------------------------------------------------------------------------
# Cluster spot
# ----------------------------------------------------------------------------

# The cluster's two rows start at the same x. The spot nearest the tile
# centre is taken whose rows exist under the whole cluster and which clears
# every keep-out box and every earlier cluster. A tile that lies mostly in an
# SRAM channel has no such spot, so its cluster goes to the nearest clear spot
# within two pitches around the tile, at the channel mouth or in the gap
# behind an SRAM pair.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set cluster_width 0
foreach cells $spare_rows {
    set width 0
    foreach cell $cells {
        incr width [[$db findMaster [lindex $cell 1]] getWidth]
    }
    set cluster_width [expr {max($cluster_width, $width)}]
}

set row_at [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_at [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc row_orient {x0 x1 y} {
    global row_at
    if {![dict exists $row_at $y]} {
        return ""
    }
    foreach span [dict get $row_at $y] {
        lassign $span low high orient
        if {$x0 >= $low && $x1 <= $high} {
            return $orient
        }
    }
    return ""
}

proc cluster_spot {column row margin step_sites step_rows} {
    global core pitch site_width row_height cluster_width
    set tile_x0 [expr {[$core xMin] + $column * $pitch}]
    set tile_y0 [expr {[$core yMin] + $row * $pitch}]
    set tile_x1 [expr {min($tile_x0 + $pitch, [$core xMax])}]
    set tile_y1 [expr {min($tile_y0 + $pitch, [$core yMax])}]
    set centre_x [expr {($tile_x0 + $tile_x1 - $cluster_width) / 2}]
    set centre_y [expr {($tile_y0 + $tile_y1) / 2 - $row_height}]
    set low_x  [expr {max($tile_x0 - $margin, [$core xMin])}]
    set low_y  [expr {max($tile_y0 - $margin, [$core yMin])}]
    set high_x [expr {min($tile_x1 + $margin, [$core xMax])}]
    set high_y [expr {min($tile_y1 + $margin, [$core yMax])}]

    set candidates {}
    for {set y [expr {[$core yMin] + $row_height * (($low_y - [$core yMin] + $row_height - 1) / $row_height)}]} \
        {$y + 2 * $row_height <= $high_y} {incr y [expr {$step_rows * $row_height}]} {
        for {set x [expr {[$core xMin] + $site_width * (($low_x - [$core xMin] + $site_width - 1) / $site_width)}]} \
            {$x + $cluster_width <= $high_x} {incr x [expr {$step_sites * $site_width}]} {
            lappend candidates [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $x $y]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate cost x y
        set x1 [expr {$x + $cluster_width}]
        set y1 [expr {$y + 2 * $row_height}]
        if {[in_keep_out $x $y $x1 $y1]} continue
        set lower [row_orient $x $x1 $y]
        set upper [row_orient $x $x1 [expr {$y + $row_height}]]
        if {$lower eq "" || $upper eq ""} continue
        return [list $x $y $lower $upper]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$iterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            lappend pins $iterm
        }
    }
    return $pins
}

set tile_area [expr {double($pitch) * $pitch}]
set clusters 0
set skipped  0
set moved_out 0
set cell_count 0
set report [open $flow_dir/reports/spares.txt w]
for {set row 0} {$row < $grid_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        if {![dict exists $logic_area "$column $row"]} continue
        if {[dict get $logic_area "$column $row"] < $spare_min_fill * $tile_area
            && ![dict exists $register_count "$column $row"]} continue
        set spot [cluster_spot $column $row 0 4 1]
        if {$spot eq ""} {
            set spot [cluster_spot $column $row [expr {2 * $pitch}] 16 4]
            incr moved_out
        }
        if {$spot eq ""} {
            puts $report [format "tile %2d %2d  no spot clear of the keep-out boxes" $column $row]
            incr skipped
            continue
        }
        lassign $spot x y lower upper
        set tag [format "spare_%02d_%02d" $column $row]
        lappend keep_out [list $x $y [expr {$x + $cluster_width}] [expr {$y + 2 * $row_height}]]

        set cells {}
        set row_y $y
        foreach row_cells $spare_rows orient [list $lower $upper] {
            set cell_x $x
            foreach cell $row_cells {
                lassign $cell kind master_name
                set master [$db findMaster $master_name]
                set inst [odb::dbInst_create $block $master ${tag}_$kind]
                $inst setOrient $orient
                $inst setLocation $cell_x $row_y
                $inst setPlacementStatus FIRM
                foreach {pin net} $supplies {
                    [$inst findITerm $pin] connect $net
                }
                incr cell_x [$master getWidth]
                lappend cells $kind $inst
                incr cell_count
            }
            incr row_y $row_height
        }

        # Tied inputs, eight to a tie cell. The flop's scan pins and its
        # clock and reset are wired, its data input is tied.
        set tied {}
        foreach {kind inst} $cells {
            if {[string match tie_* $kind]} continue
            foreach iterm [input_pins $inst] {
                set pin [[$iterm getMTerm] getName]
                if {$kind eq "flop" && $pin ne "D"} continue
                lappend tied $iterm
            }
        }
        set ties {}
        foreach {kind inst} $cells {
            if {[string match tie_* $kind]} {
                lappend ties $inst
            }
        }
        if {[llength $tied] > $spare_per_tie * [llength $ties]} {
            error "spares: [llength $tied] tied inputs for [llength $ties] tie cells"
        }
        for {set index 0} {$index < [llength $ties]} {incr index} {
            set tie [lindex $ties $index]
            set net [odb::dbNet_create $block ${tag}_low_$index]
            [$tie findITerm L_LO] connect $net
            foreach iterm [lrange $tied [expr {$index * $spare_per_tie}] [expr {($index + 1) * $spare_per_tie - 1}]] {
                $iterm connect $net
            }
            $net setDoNotTouch 1
        }

        set flop [dict get $cells flop]
        lassign [spare_clock "$column $row" [expr {$x + $cluster_width / 2}] [expr {$y + $row_height}]] clock reset
        [$flop findITerm CLK]     connect $clock
        [$flop findITerm RESET_B] connect $reset
        [$flop findITerm SCE]     connect $scan_enable

        # The flop stays free: the tree builder and the scan stitcher
        # reconnect its pins, which a dont_touch instance refuses.
        foreach {kind inst} $cells {
            if {$kind ne "flop"} {
                $inst setDoNotTouch 1
            }
        }
        puts $report [format "%s  x %9.2f  y %9.2f  clock %s" $tag \
            [expr {double($x - [$core xMin]) / $dbu}] [expr {double($y - [$core yMin]) / $dbu}] [$clock getName]]
        incr clusters
    }
}
close $report
puts "spares: $clusters clusters of [expr {$cell_count / max($clusters, 1)}] cells on a $spare_pitch um grid, $moved_out beside their tile, $skipped tiles without a clear spot"
if {!$clusters} {
    error "spares: no cluster placed"
}
