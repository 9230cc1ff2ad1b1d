# ----------------------------------------------------------------------------
# outline.tcl -- the chip outline: every figure that places the die, the
# core, the pad rows, the reserved corner and the SRAMs is set here once
# ----------------------------------------------------------------------------

# The core outline was frozen at RTL freeze (design specification, section
# 10.1): 74 steps of 30.24 um, the least common multiple of the 0.48 um site
# and the 3.78 um row, so the rows fill the square core exactly.
set outline(core_side)    [expr {74 * 30.24}]

# The pad row is 180 um deep behind 140 um of bond pad and seal ring. The
# 73.12 um between the pads and the core carry the core ring and the routes
# from the pads to the channel mouths.
set outline(pad_offset)   140.0
set outline(pad_depth)    180.0
set outline(pad_width)     80.0
set outline(core_offset)  393.12
set outline(die_side)     [expr {2 * $outline(core_offset) + $outline(core_side)}]

# The reserved corner at the core's south-west (design specification,
# section 10): no cell, macro or Metal1 to Metal5 shape.
set outline(corner_side)  400.0

# Core ring: two rings on TopMetal1 (upright) and TopMetal2 (across),
# VDD outside, VSS inside, 8 um from the core. The rings are 5 um apart,
# the least space that the kit's rule TM2.bR allows beside a TopMetal2 line
# wider than 5 um over a run of more than 50 um.
set outline(ring_width)    12.0
set outline(ring_spacing)   5.0
set outline(ring_offset)    8.0

# SRAM plan, in um from the core's lower-left corner.
# The line-above row runs along the south edge east of the reserved corner,
# 30 um apart, with its pins facing north into the logic.
set outline(above_y)       60.0
set outline(above_x0)     [expr {$outline(corner_side) + 20.0}]
set outline(above_gap)     30.0
# The slot columns stand on the west and east edges as pairs whose pins face
# each other across a channel, from the height of `slot_y0` up to the
# north strip, which keeps the north pads' logic. Each column ends in one
# SRAM under the north strip: a slot facing north in the east, and the
# stream buffer facing south across the gap behind the top pair in the
# west. The space that is left goes to the back-to-back gaps between pairs.
set outline(slot_y0)      490.0
set outline(channel)      120.0
set outline(north_strip)  257.0
