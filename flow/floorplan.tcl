# ----------------------------------------------------------------------------
# floorplan.tcl -- die, core rows, tracks and the pad ring
# ----------------------------------------------------------------------------

source $::env(FLOW_SRC)/common.tcl
source $::env(FLOW_SRC)/outline.tcl

load_stage 2_scan

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

# Every figure of the outline comes from flow/outline.tcl.
set core_offset $outline(core_offset)
set core_side   $outline(core_side)
set die_side    $outline(die_side)
set pad_offset  $outline(pad_offset)
set pad_depth   $outline(pad_depth)
set corner_side $outline(corner_side)

set core_end [expr {$core_offset + $core_side}]
initialize_floorplan \
    -die_area  [list 0 0 $die_side $die_side] \
    -core_area [list $core_offset $core_offset $core_end $core_end] \
    -site CoreSite

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Metal1 to Metal5 follow the cells' 0.48 um site and 0.42 um pin grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------

make_fake_io_site -name IOLibSite  -width 1           -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth  -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
    -corner_site IOLibCSite -offset $pad_offset

# Pad order and zones
set pad_rows {south IO_SOUTH east IO_EAST north IO_NORTH west IO_WEST}
set pad_map  [dict create south {} east {} north {} west {}]
set map_file [open $::env(FLOW_SRC)/pads.txt]
while {[gets $map_file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line side zone instance cell port
    dict lappend pad_map $side [list $zone $instance $cell]
}
close $map_file

proc find_pad {instance cell} {
    set block [ord::get_db_block]
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        set inst [$block findInst $instance.u_cell]
    }
    if {$inst eq "NULL"} {
        error "floorplan: pad $instance is not in the netlist"
    }
    if {[[$inst getMaster] getName] ne $cell} {
        error "floorplan: pad $instance is [[$inst getMaster] getName], the pad map has $cell"
    }
    return $inst
}

# Pads of one zone are spread evenly along it, so the gaps between them take
# I/O fillers. The corner zone ends where the reserved corner ends.
set pad_width  $outline(pad_width)
set row_start  [expr {$pad_offset + $pad_depth}]
set row_end    [expr {$die_side - $row_start}]
set corner_end [expr {$core_offset + $corner_side}]
set pad_insts {}
dict for {side row} $pad_rows {
    set pads [dict get $pad_map $side]
    foreach zone {corner edge} {
        set members [lsearch -all -inline -index 0 $pads $zone]
        if {![llength $members]} continue
        if {$zone eq "corner"} {
            set start $row_start
            set end   $corner_end
        } elseif {$side in {south west}} {
            set start $corner_end
            set end   $row_end
        } else {
            set start $row_start
            set end   $row_end
        }
        set pitch [expr {($end - $start) / [llength $members]}]
        if {$pitch < $pad_width + 1.0} {
            error "floorplan: [llength $members] pads do not fit the $zone zone of the $side side"
        }
        set slot 0
        foreach member $members {
            lassign $member zone instance cell
            set inst [find_pad $instance $cell]
            set location [expr {round($start + ($slot + 0.5) * $pitch - $pad_width / 2.0)}]
            place_pad -row $row -location $location [$inst getName]
            lappend pad_insts [$inst getName]
            incr slot
        }
    }
}
puts "floorplan: [llength $pad_insts] pads placed"

place_corners sg13g2_Corner

set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}

# Pad supplies
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment

place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $pad_insts
place_io_terminals */pad

# place_io_terminals gives each port a pin on its bond pad, beside the pin
# on the pad cell's edge that the netlist brought. The detailed router takes
# one pin a port (DRT-0302), so the larger one, on the bond pad, is kept.
set removed 0
foreach bterm [$block getBTerms] {
    set pins {}
    foreach bpin [$bterm getBPins] {
        set area 0
        foreach box [$bpin getBoxes] {
            set area [expr {$area + double([$box getDX]) * [$box getDY]}]
        }
        lappend pins [list $area $bpin]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $pins] 1 end] {
        odb::dbBPin_destroy [lindex $entry 1]
        incr removed
    }
}
puts "floorplan: $removed second port pins removed"
remove_io_rows

save_stage 3_floorplan
