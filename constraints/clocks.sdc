# ----------------------------------------------------------------------------
# clocks.sdc -- functional clocks, margins and clock crossings
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 8.333  [get_ports core_clk]
create_clock -name hl_clk   -period 10.0   [get_ports hl_clk]
create_clock -name rr_clk   -period 100.0  [get_ports rr_clk]

# pix_clk may have a duty cycle of 45% to 55%. It is created at the 45% end
# (5.844 ns high), where the panel window from its rising to its falling
# edge is shortest.
create_clock -name pix_clk  -period 12.987 -waveform {0.0 5.844} [get_ports pix_clk]

# The panel clock is pix_clk inverted through a clock gate and an output pad,
# so the panel data count from its own pin.
create_generated_clock -name pnl_clk -source [get_ports pix_clk] -divide_by 1 -invert [get_ports pnl_clk]

# ----------------------------------------------------------------------------
# Uncertainty and derates
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks hl_clk]
set_clock_uncertainty -setup 0.39 [get_clocks {pix_clk pnl_clk}]
set_clock_uncertainty -setup 3.0  [get_clocks rr_clk]
set_clock_uncertainty -hold  0.05 [all_clocks]

# At the 55% end of the pix_clk duty cycle its falling edge, and with it the
# pnl_clk rising edge, comes 1.299 ns later than in the waveform above. That
# takes 1.299 ns from the hold of every path captured there (the panel
# outputs and the enable of the pnl_clk forwarding gate), so their hold
# uncertainty is 0.05 ns plus that shift.
set_clock_uncertainty -hold  1.349 -from [get_clocks pix_clk] -rise_to [get_clocks pnl_clk]
set_clock_uncertainty -hold  1.349 -from [get_clocks pix_clk] -fall_to [get_clocks pix_clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# The four clocks are asynchronous. Every path between them passes a
# synchronizer or is held still by a handshake, so it is bounded to the
# specification's 8.0 ns and has no hold check.
foreach from {core_clk hl_clk pix_clk rr_clk} {
    foreach to {core_clk hl_clk pix_clk rr_clk} {
        if {$from eq $to} continue
        # asynchronous pair, bounded
        set_max_delay 8.0 -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
        # asynchronous pair, no hold relation
        set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
}
