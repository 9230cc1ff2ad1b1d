# ----------------------------------------------------------------------------
# macros.tcl -- SRAM placement from the data flow, and the reserved corner
# ----------------------------------------------------------------------------

source $::env(FLOW_SRC)/common.tcl
source $::env(FLOW_SRC)/outline.tcl

load_stage 3_floorplan

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_side [expr {double([$core dx]) / $dbu}]

# ----------------------------------------------------------------------------
# Data flow
# ----------------------------------------------------------------------------

# Distance in cells from the given output pins to the macros and pads that
# they reach. The search stops at macros and pads, and after the first level
# that reaches one of the wanted targets.
proc reach {start_pins wanted} {
    set distance [dict create]
    set seen     [dict create]
    set front    $start_pins
    set level    0
    set found    0
    while {[llength $front] && !$found} {
        incr level
        set next {}
        foreach pin $front {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            foreach sink [$net getITerms] {
                if {[$sink getIoType] ne "INPUT"} continue
                set inst [$sink getInst]
                set master [$inst getMaster]
                if {[$master isBlock] || [$master isPad]} {
                    set target [$inst getName]
                    if {![dict exists $distance $target]} {
                        dict set distance $target $level
                        if {[dict exists $wanted $target]} {
                            set found 1
                        }
                    }
                    continue
                }
                if {[dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                foreach out [$inst getITerms] {
                    if {[$out getIoType] eq "OUTPUT"} {
                        lappend next $out
                    }
                }
            }
        }
        set front $next
    }
    return $distance
}

proc output_pins {inst prefix} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [string match $prefix* [[$iterm getMTerm] getName]]} {
            lappend pins $iterm
        }
    }
    return $pins
}

# The panel pads of each colour, red 23:16 and 47:40, green 15:8 and 39:32,
# blue 7:0 and 31:24.
set colour_pads [dict create]
foreach {colour low high} {red 16 23 red 40 47 green 8 15 green 32 39 blue 0 7 blue 24 31} {
    for {set bit $low} {$bit <= $high} {incr bit} {
        dict set colour_pads u_pad_pnl_data_$bit.u_cell $colour
    }
}

# The colour whose targets lie nearest.
proc nearest_colour {distance colour_of} {
    set best ""
    set best_level 0
    dict for {target level} $distance {
        if {![dict exists $colour_of $target]} continue
        set colour [dict get $colour_of $target]
        if {$best eq "" || $level < $best_level} {
            set best $colour
            set best_level $level
        } elseif {$level == $best_level && $colour ne $best} {
            set best "ambiguous"
        }
    }
    return $best
}

set slot_srams   {}
set above_srams  {}
set stream_srams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_2P_512x32_c2_bm_bist { lappend slot_srams   $inst }
        RM_IHPSG13_1P_512x32_c2_bm_bist { lappend above_srams  $inst }
        RM_IHPSG13_1P_512x64_c2_bm_bist { lappend stream_srams $inst }
        default {
            if {[[$inst getMaster] isBlock]} {
                error "macros: no place planned for [$inst getName] ([[$inst getMaster] getName])"
            }
        }
    }
}
if {[llength $slot_srams] != 9 || [llength $above_srams] != 3 || [llength $stream_srams] != 1} {
    error "macros: expected 9 slot, 3 line-above and 1 stream buffer SRAMs, found [llength $slot_srams],\
        [llength $above_srams] and [llength $stream_srams]"
}
set stream_sram [[lindex $stream_srams 0] getName]

# Slot SRAMs take the colour of the panel pads that their read port feeds.
set sram_colour [dict create]
foreach inst $slot_srams {
    set colour [nearest_colour [reach [output_pins $inst B_DOUT] $colour_pads] $colour_pads]
    if {$colour ni {red green blue}} {
        error "macros: the read data of [$inst getName] reach no single colour of panel pads ($colour)"
    }
    dict set sram_colour [$inst getName] $colour
}

# Line-above SRAMs take the colour of the slot SRAMs that their data reach.
foreach inst $above_srams {
    set colour [nearest_colour [reach [output_pins $inst A_DOUT] $sram_colour] $sram_colour]
    if {$colour ni {red green blue}} {
        error "macros: the read data of [$inst getName] reach no single colour of slot SRAMs ($colour)"
    }
    dict set sram_colour [$inst getName] $colour
}

# Slots of one colour are alike in the data flow and are taken in name order.
proc by_colour {insts colour} {
    global sram_colour
    set names {}
    foreach inst $insts {
        if {[dict get $sram_colour [$inst getName]] eq $colour} {
            lappend names [$inst getName]
        }
    }
    return [lsort -dictionary $names]
}

foreach colour {red green blue} {
    set slots($colour) [by_colour $slot_srams $colour]
    set above($colour) [by_colour $above_srams $colour]
    if {[llength $slots($colour)] != 3 || [llength $above($colour)] != 1} {
        error "macros: $colour has [llength $slots($colour)] slot and [llength $above($colour)] line-above SRAMs"
    }
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Offsets in um from the core's lower-left corner, all from the outline
# (flow/outline.tcl). The pins lie on the bottom edge in R0, so MX faces
# them north. Every macro keeps its upright orientation, because its supply
# pins run upright on Metal4 and the Metal5 straps that join them run across.
set slot_width  [expr {double([[[lindex $slot_srams 0] getMaster] getWidth]) / $dbu}]
set slot_height [expr {double([[[lindex $slot_srams 0] getMaster] getHeight]) / $dbu}]
set above_width [expr {double([[[lindex $above_srams 0] getMaster] getWidth]) / $dbu}]
set channel     $outline(channel)
set east_x      [expr {$core_side - $slot_width}]

# Each column holds two pairs and a single SRAM below the north strip, the
# last green slot in the east column and the stream buffer in the west. What
# is left of the column height goes to the two gaps behind the pairs.
set stack       [expr {$core_side - $outline(north_strip) - $outline(slot_y0)}]
set pair_gap    [expr {($stack - 5 * $slot_height - 2 * $channel) / 2.0}]
if {$pair_gap < 40.0} {
    error "macros: the slot columns leave only [format %.2f $pair_gap] um between pairs"
}
set pair_1      $outline(slot_y0)
set pair_2      [expr {$pair_1 + 2 * $slot_height + $channel + $pair_gap}]
set top_single  [expr {$pair_2 + 2 * $slot_height + $channel + $pair_gap}]
puts [format "macros: pin channels %.2f um, gaps behind pairs %.2f um" $channel $pair_gap]

# The stream buffer SRAM is 99 um wider than a slot, so it reaches into the
# spine, and 28 um lower. It stands against the north strip with its pins
# facing south across the gap behind the top pair, toward the host FIFO and
# the unpacker that its logic joins. The north strip is left to the north
# pads' logic.
set stream_height [expr {double([[[lindex $stream_srams 0] getMaster] getHeight]) / $dbu}]
set stream_y      [expr {$core_side - $outline(north_strip) - $stream_height}]

proc above_x {index} {
    global outline above_width
    expr {$outline(above_x0) + $index * ($above_width + $outline(above_gap))}
}
set above_y $outline(above_y)

set plan [list \
    [lindex $above(red) 0]      [above_x 0]  $above_y                                    MX \
    [lindex $above(green) 0]    [above_x 1]  $above_y                                    MX \
    [lindex $above(blue) 0]     [above_x 2]  $above_y                                    MX \
    [lindex $slots(red) 0]          0.0  $pair_1                                        MX \
    [lindex $slots(red) 1]          0.0  [expr {$pair_1 + $slot_height + $channel}]     R0 \
    [lindex $slots(red) 2]          0.0  $pair_2                                        MX \
    [lindex $slots(green) 0]        0.0  [expr {$pair_2 + $slot_height + $channel}]     R0 \
    $stream_sram                    0.0  $stream_y                                      R0 \
    [lindex $slots(blue) 0]     $east_x  $pair_1                                        MX \
    [lindex $slots(blue) 1]     $east_x  [expr {$pair_1 + $slot_height + $channel}]     R0 \
    [lindex $slots(blue) 2]     $east_x  $pair_2                                        MX \
    [lindex $slots(green) 1]    $east_x  [expr {$pair_2 + $slot_height + $channel}]     R0 \
    [lindex $slots(green) 2]    $east_x  $top_single                                    MX \
]

# Corners snap to the site and row grid, so rows end cleanly at the macros.
set site_width 0.48
set row_height 3.78
foreach {name x y orient} $plan {
    set inst  [$block findInst $name]
    set width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
    set x [expr {$core_x + $site_width * round($x / $site_width)}]
    set y [expr {$core_y + $row_height * round($y / $row_height)}]
    if {$x + $width > $core_x + $core_side} {
        set x [expr {$core_x + $site_width * floor(($core_side - $width) / $site_width)}]
    }
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set role [expr {$name eq $stream_sram ? "stream" : [dict get $sram_colour $name]}]
    puts [format "macros: %-50s %-6s %8.2f %8.2f %s" $name $role $x $y $orient]
}

# ----------------------------------------------------------------------------
# Reserved corner
# ----------------------------------------------------------------------------

# The corner is kept for the process monitor and the power-on reset: no
# cell, no macro and no Metal1 to Metal5 shape.
set corner_side $outline(corner_side)
set corner_x1 [expr {round(($core_x + $corner_side) * $dbu)}]
set corner_y1 [expr {round(($core_y + $corner_side) * $dbu)}]
set corner_blockage [odb::dbBlockage_create $block [$core xMin] [$core yMin] $corner_x1 $corner_y1]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$core xMin] [$core yMin] $corner_x1 $corner_y1
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

# Rows stop 3.84 um short of each macro, so cells keep clear of its pins.
cut_rows -halo_width_x 3.84 -halo_width_y 3.78 -row_min_width 10

# cut_rows ignores placement blockages, so rows in the reserved corner are
# cut back to its east edge here. No rail is then drawn in the corner.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $corner_y1 || [$box xMin] >= $corner_x1} continue
    set site   [$row getSite]
    set name   [$row getName]
    set orient [$row getOrient]
    set end    [$box xMax]
    set width  [$site getWidth]
    odb::dbRow_destroy $row
    if {$end <= $corner_x1} continue
    set start [expr {[$core xMin] + $width * int(ceil(double($corner_x1 - [$core xMin]) / $width))}]
    set sites [expr {($end - $start) / $width}]
    odb::dbRow_create $block $name $site $start [$box yMin] $orient HORIZONTAL $sites $width
}

save_stage 4_macros
