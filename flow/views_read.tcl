# ----------------------------------------------------------------------------
# views_read.tcl -- LEF abstract and Liberty models read back by OpenROAD
# ----------------------------------------------------------------------------

source $::env(FLOW_SRC)/views_common.tcl

set channel [open $views_dir/$top.die]
lassign [gets $channel] die_name x0 y0 x1 y1
close $channel

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

quiet "$top.lef" {
    read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
    read_lef $views_dir/$top.lef
}
set master [[ord::get_db] findMaster $die_name]
if {$master eq "NULL"} {
    error "views: $top.lef has no macro $die_name"
}
set micro  [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width  [expr {[$master getWidth] / double($micro)}]
set height [expr {[$master getHeight] / double($micro)}]
set die_width  [expr {$x1 - $x0}]
set die_height [expr {$y1 - $y0}]
if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    error "views: $top.lef is $width x $height um, the die $die_width x $die_height um"
}

set signal_pins {}
set supply_pins {}
foreach mterm [$master getMTerms] {
    if {[llength [$mterm getMPins]] == 0} {
        error "views: $top.lef pin [$mterm getName] has no shape"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supply_pins [$mterm getName]
    } else {
        lappend signal_pins [$mterm getName]
    }
}
if {[llength $signal_pins] == 0 || [llength $supply_pins] == 0} {
    error "views: $top.lef has [llength $signal_pins] signal and [llength $supply_pins] supply pins"
}
puts [format "views: %s: macro %s %.3f x %.3f um, %d signal and %d supply pins" \
    $top.lef $die_name $width $height [llength $signal_pins] [llength $supply_pins]]

# ----------------------------------------------------------------------------
# Liberty models
# ----------------------------------------------------------------------------

# Each model must hold the chip with the abstract's pins, setup checks and
# clock-to-output arcs. The model keeps the supply ports as plain pins.
set lef_pins [lsort [concat $signal_pins $supply_pins]]
foreach corner [dict keys $corner_libraries] {
    set model $top.$corner.lib
    quiet $model {
        read_liberty $views_dir/$model
    }
    set cell [get_lib_cells -quiet ${top}_$corner/$top]
    if {$cell eq ""} {
        error "views: $model has no cell $top"
    }
    set pins {}
    foreach port [get_lib_pins -quiet ${top}_$corner/$top/*] {
        if {![$port is_bus]} {
            lappend pins [get_property $port name]
        }
    }
    if {[lsort $pins] ne $lef_pins} {
        error "views: the pins of $model differ from those of $top.lef"
    }
    set roles [dict create setup 0 hold 0 {Reg Clk to Q} 0]
    foreach arc_set [$cell timing_arc_sets] {
        dict incr roles [$arc_set role]
    }
    foreach role {setup {Reg Clk to Q}} {
        if {[dict get $roles $role] == 0} {
            error "views: $model has no $role arcs"
        }
    }
    puts [format "views: %s: %d pins, %d setup, %d hold and %d clock-to-output arcs" $model [llength $pins] \
        [dict get $roles setup] [dict get $roles hold] [dict get $roles {Reg Clk to Q}]]
}
