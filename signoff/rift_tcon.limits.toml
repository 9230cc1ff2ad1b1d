# ----------------------------------------------------------------------------
# rift_tcon.limits.toml -- specification limits of the rift_tcon chip
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 62000                     # twice the planned 31,000

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc   = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc   = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc   = "min"

# ----------------------------------------------------------------------------
# Power, routing and decks
# ----------------------------------------------------------------------------

[limits]
ir_drop_pct = 3.0

# The chip's ports are the kit's bond pads on TopMetal2, which a top_layer
# limit would count as signal nets. Signal wires are held to Metal1 to
# Metal5 by the goals on TopMetal1 and TopMetal2 wire length below.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[timing]
max_delay_ns = 8.0                # crossings and asynchronous inputs

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name           = ["hl_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name           = ["pix_clk", "pnl_clk"]
modes          = ["func"]
period_ns      = 12.987
uncertainty_ns = [0.05, 0.39]

[[timing.clock]]
name           = ["rr_clk"]
modes          = ["func"]
period_ns      = 100.0
uncertainty_ns = [0.05, 3.0]

# every domain on the core clock pad
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.2]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# host link, to hl_clk
[[timing.port]]
name     = ["hl_data*", "hl_valid"]
modes    = ["func"]
input_ns = [1.0, 4.5]

[[timing.port]]
name      = ["hl_credit"]
modes     = ["func"]
output_ns = [0.0, 2.5]

# panel, to the forwarded pnl_clk
[[timing.port]]
name      = ["pnl_data*", "pnl_hs", "pnl_vs", "pnl_de"]
modes     = ["func"]
output_ns = [0.0, 5.2]

# register ring, system-synchronous to rr_clk
[[timing.port]]
name     = ["rr_din"]
modes    = ["func"]
input_ns = [2.0, 50.0]

[[timing.port]]
name      = ["rr_dout"]
modes     = ["func"]
output_ns = [0.0, 45.0]

# tester, to core_clk
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [5.0, 10.0]
output_ns = [0.0, 10.0]

# board
[[timing.port]]
name    = ["*"]
driver  = "sg13g2_buf_4"
load_ff = 10000

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_decode_mpixel_s"
min    = 240

# no signal or clock wire on the grid and pad-strap layers
[[goal]]
figure = "wire_length_TopMetal1_um"
max    = 0

[[goal]]
figure = "wire_length_TopMetal2_um"
max    = 0

# frozen outline: core 2237.76 um square, die 3024.0 um square
[[goal]]
figure = "die_area_um2"
max    = 9144576
