# ----------------------------------------------------------------------------
# check_floorplan.tcl -- placed design against floorplan and scan targets
# ----------------------------------------------------------------------------

source $::env(FLOW_SRC)/outline.tcl

set check_db    $::env(CHECK_DB)
set pad_file    $::env(FLOW_SRC)/pads.txt
set config_file signoff/rift_tcon.base.toml

# The core is sized for 54% at synthesis. Scan flops, tie cells and repair
# may add up to twelve points before the tree.
set max_utilization   0.66
set corner_side       $outline(corner_side)
set chain_count       2
set chain_balance     0.10
set pin_clearance     40.0
set top_signal_layer  Metal5

read_db $check_db
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

# Wire segments of a routed net as layer name and box in database units,
# read through the wire decoder, since a dbWire gives no shape list in Tcl.
# The first segment after a junction is not returned.
proc wire_segments {wire} {
    set segments {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
            set layer [[$decoder getLayer] getName]
            lassign [$decoder getPoint] x1 y1
            if {[llength $last] == 2} {
                lassign $last x0 y0
                if {$x0 == $x1 || $y0 == $y1} {
                    lappend segments $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]
                }
            }
            set last [list $x1 $y1]
        } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
            # a via keeps the path's point and moves it to the next layer
        } elseif {$op != $::odb::dbWireDecoder_ITERM && $op != $::odb::dbWireDecoder_BTERM && $op != $::odb::dbWireDecoder_RULE} {
            set last {}
        }
    }
    return $segments
}

proc um {value} {
    global dbu
    return [format %.2f [expr {double($value) / $dbu}]]
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# ----------------------------------------------------------------------------
# Core and utilization
# ----------------------------------------------------------------------------

if {[$core dx] != [$core dy]} {
    fail "the core is [um [$core dx]] x [um [$core dy]] um, not square"
}
if {[$core dx] != round($outline(core_side) * $dbu) || [$core xMin] != round($outline(core_offset) * $dbu)} {
    fail "the core is [um [$core dx]] um at [um [$core xMin]] um, the outline gives $outline(core_side) um at $outline(core_offset) um"
}
set die [$block getDieArea]
if {[$die dx] != round($outline(die_side) * $dbu) || [$die dy] != [$die dx]} {
    fail "the die is [um [$die dx]] x [um [$die dy]] um, the outline gives $outline(die_side) um"
}

set corner_x0 [$core xMin]
set corner_y0 [$core yMin]
set corner_x1 [expr {$corner_x0 + round($corner_side * $dbu)}]
set corner_y1 [expr {$corner_y0 + round($corner_side * $dbu)}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] || [$master isCover] || [$master getType] eq "CORE_SPACER"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area  [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $corner_side * $corner_side}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "utilization: %.1f%% (cells %.0f um2, SRAMs %.0f um2, core less corner %.0f um2)" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area]
if {$utilization > $max_utilization} {
    fail [format "utilization %.1f%% is above %.0f%%" [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}

# ----------------------------------------------------------------------------
# Reserved corner
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad] || [[$inst getMaster] isCover]} continue
    if {[overlaps [$inst getBBox] $corner_x0 $corner_y0 $corner_x1 $corner_y1]} {
        fail "[$inst getName] ([[$inst getMaster] getName]) lies in the reserved corner"
    }
}

foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $corner_x0 $corner_y0 $corner_x1 $corner_y1]} {
        fail "row [$row getName] reaches into the reserved corner"
    }
}

set low_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                set layers [list [[$box getBlockVia] getBottomLayer] [[$box getBlockVia] getTopLayer]]
            } else {
                set layers [list $layer]
            }
            foreach layer $layers {
                if {[$layer getName] in $low_layers && [overlaps $box $corner_x0 $corner_y0 $corner_x1 $corner_y1]} {
                    fail "[$net getName] has a [$layer getName] shape in the reserved corner"
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach {layer x0 y0 x1 y1} [wire_segments $wire] {
            if {$layer in $low_layers && $x0 < $corner_x1 && $x1 > $corner_x0 && $y0 < $corner_y1 && $y1 > $corner_y0} {
                fail "net [$net getName] is routed through the reserved corner"
                break
            }
        }
    }
}

# The keep-out must stand in the database, so later stages respect it.
set kept_layers {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $corner_x0 && [$box yMin] <= $corner_y0 && [$box xMax] >= $corner_x1 && [$box yMax] >= $corner_y1} {
        lappend kept_layers [[$box getTechLayer] getName]
    }
}
foreach layer $low_layers {
    if {$layer ni $kept_layers} {
        fail "no $layer routing obstruction covers the reserved corner"
    }
}
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $corner_x0 && [$box yMin] <= $corner_y0 && [$box xMax] >= $corner_x1 && [$box yMax] >= $corner_y1} {
        set blocked 1
    }
}
if {!$blocked} {
    fail "no placement blockage covers the reserved corner"
}

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set expected [dict create south {} east {} north {} west {}]
set map [open $pad_file]
while {[gets $map line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line side zone instance cell port
    dict lappend expected $side [list $instance $cell]
}
close $map

proc side_of {box} {
    global core
    if {[$box yMax] <= [$core yMin]} { return south }
    if {[$box yMin] >= [$core yMax]} { return north }
    if {[$box xMax] <= [$core xMin]} { return west }
    if {[$box xMin] >= [$core xMax]} { return east }
    return inside
}

set pad_count 0
dict for {side pads} $expected {
    set found {}
    foreach entry $pads {
        lassign $entry instance cell
        set inst [$block findInst $instance]
        if {$inst eq "NULL"} {
            set inst [$block findInst $instance.u_cell]
        }
        if {$inst eq "NULL"} {
            fail "pad $instance is missing"
            continue
        }
        incr pad_count
        if {[[$inst getMaster] getName] ne $cell} {
            fail "pad $instance is [[$inst getMaster] getName], not $cell"
        }
        set box [$inst getBBox]
        set placed_side [side_of $box]
        if {$placed_side ne $side} {
            fail "pad $instance stands on the $placed_side side, not the $side"
        }
        set along [expr {$side in {south north} ? [$box xMin] : [$box yMin]}]
        lappend found [list $along $instance]

        # Only I/O supply pads may face the reserved corner.
        if {$side eq "south"} {
            set facing [expr {[$box xMin] < $corner_x1 && [$box xMax] > $corner_x0}]
        } elseif {$side eq "west"} {
            set facing [expr {[$box yMin] < $corner_y1 && [$box yMax] > $corner_y0}]
        } else {
            set facing 0
        }
        if {$facing && $cell ni {sg13g2_IOPadIOVdd sg13g2_IOPadIOVss}} {
            fail "pad $instance ($cell) faces the reserved corner"
        }
    }
    set order [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
    set listed [lmap entry $pads {lindex $entry 0}]
    if {$order ne $listed} {
        fail "the $side pads do not stand in the pad map's order"
    }
}
set pad_insts 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
        incr pad_insts
    }
}
if {$pad_insts != $pad_count} {
    fail "the layout holds $pad_insts pads and the pad map $pad_count"
}
puts "pads: $pad_count on their sides"

# One pin a port, on its bond pad
foreach bterm [$block getBTerms] {
    set pins [llength [$bterm getBPins]]
    if {[[$bterm getNet] isSpecial]} continue
    if {$pins != 1} {
        fail "port [$bterm getName] has $pins pins"
    }
}

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------

# Sign-off feeds each core rail on its ring opposite each of its pads. The
# points in the sign-off configuration must lie on the ring of their net,
# on the side and within the width of one of its pads, and every VDD and
# VSS pad must have one.
set stream [open $config_file]
set config [read $stream]
close $stream
set sources {}
foreach {all net body} [regexp -all -inline {sources\.(\w+)\s*=\s*\[((?:\s*\[[^\]]*\]\s*,?)+)\s*\]} $config] {
    foreach {point layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $body] {
        lappend sources [list $net $layer $x $y]
    }
}
if {![llength $sources]} {
    fail "no supply feed points in $config_file"
}

proc on_ring {net layer x y} {
    global block dbu
    set point_x [expr {round($x * $dbu)}]
    set point_y [expr {round($y * $dbu)}]
    set net [$block findNet $net]
    if {$net eq "NULL"} {
        return 0
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            if {[$box xMin] <= $point_x && $point_x <= [$box xMax] && [$box yMin] <= $point_y && $point_y <= [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}

set fed [dict create]
set expected_sources {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {$cell ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} continue
    set net [expr {$cell eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
    set box  [$inst getBBox]
    set side [side_of $box]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set half [expr {$outline(pad_width) / 2.0}]
    set inner [expr {$outline(ring_offset) + $outline(ring_width) / 2.0}]
    set depth [expr {$net eq "VSS" ? $inner : $inner + $outline(ring_width) + $outline(ring_spacing)}]
    switch $side {
        west  { set point [list TopMetal1 [expr {[$core xMin] / double($dbu) - $depth}] $centre_y] }
        east  { set point [list TopMetal1 [expr {[$core xMax] / double($dbu) + $depth}] $centre_y] }
        south { set point [list TopMetal2 $centre_x [expr {[$core yMin] / double($dbu) - $depth}]] }
        north { set point [list TopMetal2 $centre_x [expr {[$core yMax] / double($dbu) + $depth}]] }
        default { fail "supply pad [$inst getName] is not in the pad ring"; continue }
    }
    lappend expected_sources [format {%s ["%s", %.2f, %.2f]} $net {*}$point]
    set found 0
    foreach source $sources {
        lassign $source source_net layer x y
        if {$source_net ne $net} continue
        if {$side in {west east}} {
            set near [expr {abs($y - $centre_y) <= $half}]
        } else {
            set near [expr {abs($x - $centre_x) <= $half}]
        }
        if {$near && $layer eq [lindex $point 0]} {
            set found 1
            dict set fed $source 1
        }
    }
    if {!$found} {
        fail "supply pad [$inst getName] ($net, $side) has no feed point in $config_file"
    }
}
foreach source $sources {
    lassign $source net layer x y
    if {![on_ring $net $layer $x $y]} {
        fail "feed point $net $layer ($x, $y) lies on no $layer ring shape of $net"
    }
    if {![dict exists $fed $source]} {
        fail "feed point $net $layer ($x, $y) faces no $net pad"
    }
}
puts "supply feed points: [llength $sources] in $config_file; opposite each pad:"
foreach line $expected_sources {
    puts "    $line"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# SRAM pins lie on the bottom edge in R0. The strip in front of them must be
# open core area: no other macro, no core edge and not the reserved corner.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
# Every macro must be one that sign-off knows, and each one that it knows
# must be placed.
set known [regexp -all -inline {\[\[macro\]\]\s*name\s*=\s*"([^"]+)"} $config]
set known [lmap {all name} $known {set name}]
if {![llength $known]} {
    fail "no macros in $config_file"
}
set placed_masters [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]]
foreach master $placed_masters {
    if {$master ni $known} {
        fail "$master is placed but is no macro of $config_file"
    }
}
foreach master $known {
    if {$master ni $placed_masters} {
        fail "$config_file lists $master, which is not placed"
    }
}

set clearance [expr {round($pin_clearance * $dbu)}]
foreach inst $macros {
    set name   [$inst getName]
    set orient [$inst getOrient]
    set box    [$inst getBBox]
    if {$orient ni {R0 MX}} {
        fail "$name is placed $orient; only R0 and MX keep its supply pins upright"
        continue
    }
    if {![$inst isFixed]} {
        fail "$name is not fixed"
    }
    if {$orient eq "R0"} {
        set front [list [$box xMin] [expr {[$box yMin] - $clearance}] [$box xMax] [$box yMin]]
    } else {
        set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $clearance}]]
    }
    lassign $front x0 y0 x1 y1
    if {$y0 < [$core yMin] || $y1 > [$core yMax]} {
        fail "the pins of $name face the core edge"
    }
    if {$x0 < $corner_x1 && $x1 > $corner_x0 && $y0 < $corner_y1 && $y1 > $corner_y0} {
        fail "the pins of $name face the reserved corner"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps [$other getBBox] $x0 $y0 $x1 $y1]} {
            fail "the pins of $name face [$other getName] closer than $pin_clearance um"
        }
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    foreach other $macros {
        if {$other ne $inst && [overlaps [$other getBBox] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            fail "$name overlaps [$other getName]"
        }
    }
    set grid [expr {round(0.005 * $dbu)}]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "$name is off the 0.005 um manufacturing grid"
    }
}
puts "macros: [llength $macros] checked, of [join $placed_masters {, }]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc is_scan_flop {inst} {
    string match sg13g2_sdfrbp* [[$inst getMaster] getName]
}

# Inputs on a net, seen through the buffers that repair may have added.
proc sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[sinks $next]
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# A synchronizer's first stage drives the D input of one flop on its own
# clock tree and nothing else but the chain.
proc is_first_stage {flop} {
    set net [[$flop findITerm Q] getNet]
    set functional {}
    foreach sink [sinks $net] {
        if {[[$sink getMTerm] getName] ne "SCD" && [[[$sink getInst] getMaster] getName] ne "sg13g2_dllrq_1"} {
            lappend functional $sink
        }
    }
    if {[llength $functional] != 1} {
        return 0
    }
    set sink [lindex $functional 0]
    set next [$sink getInst]
    expr {[[$sink getMTerm] getName] eq "D" && [is_scan_flop $next]
          && [clock_root $flop CLK] eq [clock_root $next CLK]}
}

proc clock_root {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            return "undriven"
        }
        set cell [$driver getInst]
        switch -glob [[$cell getMaster] getName] {
            sg13g2_buf_* - sg13g2_inv_* - sg13g2_clkbuf_* - sg13g2_clkinv_* - sg13g2_dly* {
                set net [[$cell findITerm A] getNet]
            }
            sg13g2_slgcp_* - sg13g2_lgcp_* {
                set net [[$cell findITerm CLK] getNet]
            }
            default {
                return [$cell getName]
            }
        }
    }
}

set chained [dict create]
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
    set pad [$block findInst u_pad_scan_in_$index.u_cell]
    set out_pad [$block findInst u_pad_scan_out_$index.u_cell]
    if {$pad eq "NULL" || $out_pad eq "NULL"} {
        fail "chain $index has no scan_in or scan_out pad"
        continue
    }
    set out_net [[$out_pad findITerm c2p] getNet]
    set net  [[$pad findITerm p2c] getNet]
    set length 0
    set last NULL
    set last_latched 0
    set ended 0
    while {!$ended} {
        set next NULL
        foreach sink [sinks $net] {
            set inst [$sink getInst]
            set pin  [[$sink getMTerm] getName]
            if {($pin eq "SCD" && [is_scan_flop $inst]) || [[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
                set next $sink
            }
        }
        if {$next eq "NULL"} {
            # the chain must now reach the scan_out pad through its gate
            set reached 0
            foreach sink [sinks $net] {
                foreach output [[$sink getInst] getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] eq $out_net} {
                        set reached 1
                    }
                }
            }
            if {!$reached} {
                fail "chain $index stops at [expr {$last eq "NULL" ? "scan_in" : [$last getName]}] before scan_out"
            }
            set ended 1
            continue
        }
        set inst [$next getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_dllrq_1"} {
            set net [[$inst findITerm Q] getNet]
            set last_latched 1
            continue
        }
        if {[dict exists $chained [$inst getName]]} {
            fail "[$inst getName] is in two chains or in a loop"
            break
        }
        dict set chained [$inst getName] $index
        if {$last ne "NULL" && !$last_latched && [clock_root $last CLK] ne [clock_root $inst CLK]} {
            fail "chain $index changes clock tree from [$last getName] to [$inst getName] without a lockup latch"
        }
        set last $inst
        set last_latched 0
        set net [[$inst findITerm Q] getNet]
        incr length
    }
    if {$last ne "NULL" && [is_first_stage $last]} {
        fail "chain $index ends on [$last getName], a synchronizer's first stage"
    }
    lappend lengths $length
    puts "scan: chain $index holds $length flops"
}

set flops 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr flops
        if {![dict exists $chained [$inst getName]]} {
            fail "[$inst getName] is in no chain"
        }
    } elseif {[string match sg13g2_df* [[$inst getMaster] getName]]} {
        fail "[$inst getName] is a flop without scan"
    }
}
if {[llength $lengths] == $chain_count} {
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    if {$longest == 0 || ($longest - $shortest) > $chain_balance * $longest} {
        fail "chains of $lengths flops are not balanced within [expr {round(100 * $chain_balance)}]%"
    }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$top ne $top_signal_layer} {
    fail "signals may route up to $top, not $top_signal_layer"
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach {layer x0 y0 x1 y1} [wire_segments $wire] {
        if {[[$tech findLayer $layer] getRoutingLevel] > [$block getMaxRoutingLayer]} {
            fail "net [$net getName] is routed on $layer"
            break
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failures in $check_db"
    exit 1
}
puts "check_floorplan: pass ($check_db)"
