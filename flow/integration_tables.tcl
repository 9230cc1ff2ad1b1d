# ----------------------------------------------------------------------------
# integration_tables.tcl -- reserved corner power and pad tables
# ----------------------------------------------------------------------------

# Run as:
#   INTEGRATION_DB=build/flow/5_grid.odb INTEGRATION_OUT=build/integration/tables.rst \
#       openroad -no_init -no_splash -exit flow/integration_tables.tcl

set flow_src [file dirname [file normalize [info script]]]
source $flow_src/outline.tcl

set_thread_count 1
foreach name {INTEGRATION_DB INTEGRATION_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "integration: $name is not set"
    }
}
set database $::env(INTEGRATION_DB)
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Corner box in database units, die coordinates
set corner_x0 [$core xMin]
set corner_y0 [$core yMin]
set corner_x1 [expr {$corner_x0 + round($outline(corner_side) * $dbu)}]
set corner_y1 [expr {$corner_y0 + round($outline(corner_side) * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc um {value} {
    global dbu
    format %.2f [expr {double($value) / $dbu}]
}

proc overlaps_corner {x0 y0 x1 y1} {
    global corner_x0 corner_y0 corner_x1 corner_y1
    expr {$x0 < $corner_x1 && $x1 > $corner_x0 && $y0 < $corner_y1 && $y1 > $corner_y0}
}

# ----------------------------------------------------------------------------
# Supply shapes
# ----------------------------------------------------------------------------

set low_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set in_corner [dict create]
set rails   {}
set stripes {}
set rings   {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "integration: no net $net_name in $database"
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

            # A via counts by its lowest layer, so a stack from Metal1 shows.
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [[$via getBottomLayer] getName]
                if {[overlaps_corner {*}$corners]} {
                    if {$layer in $low_layers} {
                        error "integration: $net_name via [$via getName] in the reserved corner at ([um [$box xMin]], [um [$box yMin]])"
                    }
                    dict incr in_corner [list "$layer to [[$via getTopLayer] getName] via" $net_name]
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            set shape [$box getWireShapeType]
            if {[overlaps_corner {*}$corners]} {
                if {$layer in $low_layers} {
                    error "integration: $net_name $layer $shape shape in the reserved corner at ([um [$box xMin]], [um [$box yMin]])"
                }
                dict incr in_corner [list "$layer [string tolower $shape]" $net_name]
            }
            set entry [list $net_name $layer {*}$corners]
            switch $shape {
                FOLLOWPIN { lappend rails $entry }
                STRIPE    { lappend stripes $entry }
                RING      { lappend rings $entry }
            }
        }
    }
}
if {![llength $rails] || ![llength $stripes] || ![llength $rings]} {
    error "integration: $database holds [llength $rails] rails, [llength $stripes] stripes and [llength $rings] ring shapes"
}

# ----------------------------------------------------------------------------
# Table writer
# ----------------------------------------------------------------------------

# A reStructuredText simple table from a header row and data rows.
proc table {header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            if {[string length $cell] > [lindex $widths $index]} {
                lset widths $index [string length $cell]
            }
            incr index
        }
    }
    set rule {}
    foreach width $widths {
        lappend rule [string repeat = $width]
    }
    set lines [list [join $rule " "]]
    foreach row [concat [list $header] [list RULE] $rows] {
        if {$row eq "RULE"} {
            lappend lines [join $rule " "]
            continue
        }
        set cells {}
        set index 0
        foreach cell $row {
            lappend cells [format "%-*s" [lindex $widths $index] $cell]
            incr index
        }
        lappend lines [string trimright [join $cells " "]]
    }
    lappend lines [join $rule " "]
    return [join $lines \n]
}

# Splits sorted positions into runs of one pitch: first, last, pitch, count.
proc progressions {positions} {
    set runs {}
    set start [lindex $positions 0]
    set previous $start
    set pitch ""
    set count 1
    foreach position [lrange $positions 1 end] {
        set step [expr {$position - $previous}]
        if {$pitch eq "" || $step == $pitch} {
            set pitch $step
            incr count
        } else {
            lappend runs [list $start $previous $pitch $count]
            set start $position
            set pitch ""
            set count 1
        }
        set previous $position
    }
    lappend runs [list $start $previous $pitch $count]
    return $runs
}

set output {}

# ----------------------------------------------------------------------------
# Corner and its neighbours
# ----------------------------------------------------------------------------

# Rows beside the corner start at its east edge, rows above it span the core.
set east_start ""
set north_start ""
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $corner_y1} {
        if {[$box xMin] < $corner_x1} {
            error "integration: row [$row getName] reaches into the reserved corner"
        }
        if {$east_start eq "" || [$box xMin] < $east_start} {
            set east_start [$box xMin]
        }
    } elseif {[$box xMin] <= $corner_x0 && ($north_start eq "" || [$box yMin] < $north_start)} {
        set north_start [$box yMin]
    }
}
if {$east_start eq "" || $north_start eq ""} {
    error "integration: no rows beside or above the reserved corner"
}
set rows [list \
    [list {reserved corner} "[um $corner_x0] to [um $corner_x1]" "[um $corner_y0] to [um $corner_y1]"] \
    [list {rows beside the east edge} "from [um $east_start]" "[um $corner_y0] to [um $north_start]"] \
    [list {rows above the north edge} "[um [$core xMin]] to [um [$core xMax]]" "from [um $north_start]"]]

# SRAMs within 100 um of the corner
set reach [expr {round(100.0 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < $corner_x1 + $reach && [$box yMin] < $corner_y1 + $reach} {
        set name [string map {\\ ""} [$inst getName]]
        lappend rows [list $name "[um [$box xMin]] to [um [$box xMax]]" "[um [$box yMin]] to [um [$box yMax]]"]
    }
}
lappend output [table {Item x y} $rows]

# Supply shapes that share area with the corner
set rows {}
foreach key [lsort [dict keys $in_corner]] {
    lappend rows [list {*}$key [dict get $in_corner $key]]
}
lappend output [table {Shape Net Count} $rows]

# ----------------------------------------------------------------------------
# Core ring beside the corner
# ----------------------------------------------------------------------------

# The ring runs on TopMetal1 up the west side and on TopMetal2 along the
# south side, outside the core.
set rows {}
foreach entry [lsort -index 2 -integer $rings] {
    lassign $entry net layer x0 y0 x1 y1
    if {$layer eq "TopMetal1" && $x1 <= $corner_x0} {
        lappend rows [list west $net $layer "x [um [expr {($x0 + $x1) / 2}]]" [um [expr {$x1 - $x0}]] "y [um $y0] to [um $y1]"]
    }
}
foreach entry [lsort -index 3 -integer $rings] {
    lassign $entry net layer x0 y0 x1 y1
    if {$layer eq "TopMetal2" && $y1 <= $corner_y0} {
        lappend rows [list south $net $layer "y [um [expr {($y0 + $y1) / 2}]]" [um [expr {$y1 - $y0}]] "x [um $x0] to [um $x1]"]
    }
}
if {[llength $rows] != 4} {
    error "integration: expected four ring segments on the west and south sides, found [llength $rows]"
}
lappend output [table {Side Net Layer Centre Width Extent} $rows]

# ----------------------------------------------------------------------------
# Metal1 rails at the east edge
# ----------------------------------------------------------------------------

# Rails of the rows beside the corner begin at the first site east of it.
# Rails in one run share their net, both ends and one pitch.
set groups [dict create]
foreach entry $rails {
    lassign $entry net layer x0 y0 x1 y1
    set centre [expr {($y0 + $y1) / 2}]
    if {$centre < $corner_y0 || $centre >= $corner_y1} continue
    if {$x0 < $corner_x1 || $x0 >= $corner_x1 + $site_width} continue
    dict lappend groups [list $net $x0 $x1 [expr {$y1 - $y0}]] $centre
}
if {![dict size $groups]} {
    error "integration: no Metal1 rail begins at the corner's east edge"
}
set rows {}
foreach key [lsort -index 0 [dict keys $groups]] {
    lassign $key net x0 x1 width
    foreach run [progressions [lsort -integer [dict get $groups $key]]] {
        lassign $run first last pitch count
        set pitch_text [if {$pitch eq ""} {list} {um $pitch}]
        lappend rows [list $first [list $net [um $first] [um $last] $pitch_text $count [um $width] [um $x0] [um $x1]]]
    }
}
set rows [lmap row [lsort -index 0 -integer $rows] {lindex $row 1}]
lappend output [table {Net {First y} {Last y} Pitch Count Width {West end x} {East end x}} $rows]

# ----------------------------------------------------------------------------
# Metal1 rails along the north edge
# ----------------------------------------------------------------------------

# The nearest rail of each net above the corner that spans its width.
set rows {}
foreach net_name {VSS VDD} {
    set best {}
    foreach entry $rails {
        lassign $entry net layer x0 y0 x1 y1
        if {$net ne $net_name || $y0 < $corner_y1 || $x0 > $corner_x0 || $x1 < $corner_x1} continue
        if {![llength $best] || $y0 < [lindex $best 3]} {
            set best $entry
        }
    }
    if {![llength $best]} {
        error "integration: no $net_name rail spans the corner's north edge"
    }
    lassign $best net layer x0 y0 x1 y1
    lappend rows [list $net [um [expr {($y0 + $y1) / 2}]] [um [expr {$y1 - $y0}]] [um $x0] [um $x1]]
}
set rows [lsort -index 1 -real $rows]
lappend output [table {Net {Centre y} Width {West end x} {East end x}} $rows]

# ----------------------------------------------------------------------------
# TopMetal stripes across the corner
# ----------------------------------------------------------------------------

# TopMetal1 runs upright and TopMetal2 across. A TopMetal1 stripe counts
# when it crosses the whole corner, a TopMetal2 stripe when it crosses the
# east edge. Any other stripe in the corner stops the script.
set upright {}
set across  {}
foreach entry $stripes {
    lassign $entry net layer x0 y0 x1 y1
    if {$layer eq "TopMetal1" && $x0 >= $corner_x0 && $x1 <= $corner_x1 && $y0 <= $corner_y0 && $y1 >= $corner_y1} {
        dict lappend upright [list $net [expr {$x1 - $x0}] $y0 $y1] [expr {($x0 + $x1) / 2}]
    } elseif {$layer eq "TopMetal2" && $y0 >= $corner_y0 && $y1 <= $corner_y1 && $x0 < $corner_x1 && $x1 >= $corner_x1} {
        lappend across [list [expr {($y0 + $y1) / 2}] $net [expr {$y1 - $y0}] $x0 $x1]
    } elseif {$layer in {TopMetal1 TopMetal2} && [overlaps_corner $x0 $y0 $x1 $y1]} {
        error "integration: $net $layer stripe ([um $x0], [um $y0]) to ([um $x1], [um $y1]) stops inside the corner"
    }
}
if {![dict size $upright] || ![llength $across]} {
    error "integration: [dict size $upright] TopMetal1 and [llength $across] TopMetal2 stripe groups cross the corner"
}

set rows {}
foreach key [lsort -index 0 [dict keys $upright]] {
    lassign $key net width y0 y1
    foreach run [progressions [lsort -integer [dict get $upright $key]]] {
        lassign $run first last pitch count
        set pitch_text [if {$pitch eq ""} {list} {um $pitch}]
        lappend rows [list $net [um $first] [um $last] $pitch_text $count [um $width] [um $y0] [um $y1]]
    }
}
lappend output [table {Net {First x} {Last x} Pitch Count Width {South end y} {North end y}} $rows]

set rows {}
foreach entry [lsort -index 0 -integer $across] {
    lassign $entry centre net width x0 x1
    lappend rows [list $net [um $centre] [um $width] [um $x0] [um $x1]]
}
lappend output [table {Net {Centre y} Width {West end x} {East end x}} $rows]

# ----------------------------------------------------------------------------
# Pads facing the corner
# ----------------------------------------------------------------------------

set rows {}
set map_file [open $flow_src/pads.txt]
while {[gets $map_file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line side zone instance cell port pin
    if {$zone ne "corner"} continue
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        set inst [$block findInst $instance.u_cell]
    }
    if {$inst eq "NULL"} {
        error "integration: corner pad $instance is not in $database"
    }
    set box [$inst getBBox]
    switch $side {
        south   { set span "x [um [$box xMin]] to [um [$box xMax]]" }
        west    { set span "y [um [$box yMin]] to [um [$box yMax]]" }
        default { error "integration: corner pad $instance stands on the $side side" }
    }
    lappend rows [list $side $instance $cell $port $pin $span]
}
close $map_file
if {![llength $rows]} {
    error "integration: flow/pads.txt has no pad in zone corner"
}
lappend output [table {Side Instance Cell Supply Pin {Pad cell}} $rows]

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set channel [open $::env(INTEGRATION_OUT) w]
puts $channel ".. Generated by flow/integration_tables.tcl from [file tail $database]."
puts $channel ".. Corner x [um $corner_x0] to [um $corner_x1], y [um $corner_y0] to [um $corner_y1] um, die coordinates.\n"
puts $channel [join $output "\n\n"]
close $channel
puts "integration: [llength $output] tables written to $::env(INTEGRATION_OUT)"
