# ----------------------------------------------------------------------------
# grid.tcl -- core ring, mesh, rails and SRAM straps
# ----------------------------------------------------------------------------

source $::env(FLOW_SRC)/common.tcl
source $::env(FLOW_SRC)/outline.tcl

load_stage 4_macros

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS   -pin_pattern {^VSS!$}
add_global_connection -net VDD   -pin_pattern {^vdd$}
add_global_connection -net VSS   -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# The ring sits in the margin between the pads and the core and takes its
# supply from the VDD and VSS pads. The mesh crosses the reserved corner on
# TopMetal1 and TopMetal2 only, so core power reaches its north and east
# edges for the blocks that are added there.
define_pdn_grid -name core_grid -voltage_domains CORE
set ring_width   [list $outline(ring_width) $outline(ring_width)]
set ring_spacing [list $outline(ring_spacing) $outline(ring_spacing)]
set ring_offset  [list $outline(ring_offset) $outline(ring_offset)]
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1    -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 6.0  -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 6.0  -pitch 75.6 -offset 13.6 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4. Metal5 straps cross them over
# the whole macro and join the TopMetal1 mesh above.
define_pdn_grid -name sram_grid -macro -voltage_domains CORE -halo {4.0 4.0 4.0 4.0} \
    -cells $sram_cells -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 12.0 -offset 6.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

save_stage 5_grid
