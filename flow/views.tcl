# ----------------------------------------------------------------------------
# views.tcl -- flat netlist and LEF abstract of the chip
# ----------------------------------------------------------------------------

source $::env(FLOW_SRC)/views_common.tcl

set_thread_count $::env(THREADS)
read_db $::env(FLOW_DIR)/final.odb
set block [ord::get_db_block]
if {[$block getName] ne $top} {
    error "views: the database holds [$block getName], not $top"
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Pad cells, supply pads included, stay in the netlist. The bond pads, pad
# ring fillers, corners and core fill have no Liberty view and no function,
# so they are left out. Supply pins are left out too, because the kit's
# standard cell models have none.
set netlist $views_dir/$top.v
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler* sg13g2_fill_*} $netlist
add_note $netlist [string map {# //} [hash_note $netlist "flat netlist with pad cells" flow/views.tcl "the routed database"]]

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

# Nothing is routed over a chip, so every occupied layer is one obstruction
# over the die and only the bond pads are detailed.
set abstract $views_dir/$top.lef
write_abstract_lef -bloat_occupied_layers $abstract
add_note $abstract [hash_note $abstract "LEF abstract of the chip" flow/views.tcl "the routed database"]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

# Name and die area in microns, for the read-back of the GDS and the LEF.
set die   [$block getDieArea]
set micro [$block getDbUnitsPerMicron]
set channel [open $views_dir/$top.die w]
puts $channel [format "%s %.3f %.3f %.3f %.3f" $top \
    [expr {[$die xMin] / double($micro)}] [expr {[$die yMin] / double($micro)}] \
    [expr {[$die xMax] / double($micro)}] [expr {[$die yMax] / double($micro)}]]
close $channel

puts "views: $netlist, $abstract written"
