.. ----------------------------------------------------------------------------
.. budgets.rst -- pad interface budget sheets
.. ----------------------------------------------------------------------------

===================================
rift-tcon pad interface budgets
===================================

1 Budgets
=========

Every signal port of rift-tcon passes one IHP SG13G2 pad cell, so each
interface window of the rift-tcon interface specification is divided among
the pad cell, the core route and the port register on the data side and the
clock input pad and the clock tree on the clock side. This document splits
each window at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V,
-40 C). Both corners carry the mode's derates of 5% early and late on cells
and nets, the 10 pF board load on every output and the board driver model
``sg13g2_buf_4`` on every input, clocks included. Setup uncertainty is 3% of
the period and hold uncertainty 50 ps. ``pix_clk`` may have a duty cycle of
45% to 55%. For setup it is timed at the 45% end, with a high time of
5.844 ns. The 55% end moves its falling edge 1.299 ns later, so the paths
captured at the rising edge of ``pnl_clk`` or the falling edge of ``pix_clk``
are timed for hold with 1.349 ns of uncertainty, the 50 ps plus that shift.
All times are in ns.

Every figure comes from OpenSTA on a sample netlist that holds one port of
each kind, built as in the chip: the pad cell, the root clock mux
(``sg13g2_mux2_2``), a scan register beside the pad and one ``sg13g2_buf_8``
between each output register and its pad. The sample has no clock tree after
the root mux and no core wire, so the tree insertion and the core route are
the shares that the sheets give them. The sample is timed with the project's
own constraint files. Each figure names its run and its key in that run, for
example ``func-slow link_in.setup.data_pad``.

The following table lists the runs. Appendix A gives the commands. The
shares of sections 2, 3, 5 and 6 were set before the clock trees were built.
Section 9 gives the shares re-derived from the trees as built, which
``flow/interface_timing.tcl`` holds the chip to.

=========== ====== ====== ==============================================================
Run         Mode   Corner Liberty of the kit
=========== ====== ====== ==============================================================
func-slow   func   slow   sg13g2_stdcell_slow_1p08V_125C, sg13g2_io_slow_1p08V_3p0V_125C
func-fast   func   fast   sg13g2_stdcell_fast_1p32V_m40C, sg13g2_io_fast_1p32V_3p6V_m40C
shift-slow  shift  slow   as func-slow
shift-fast  shift  fast   as func-fast
=========== ====== ====== ==============================================================

A sheet lists a window, then the fixed terms taken from the sample, and ends
with what is left for the core route and the clock tree. A term that the
clock path adds on the capture side is a credit and is shown negative. The
board driver model is a term of its own, because the timer adds its delay to
the external delay at every input.

2 Host link inputs
==================

``hl_data`` and ``hl_valid`` are valid at the pins from 4.5 ns after a rising
edge of ``hl_clk`` to 1.0 ns after the next one (period 10 ns). They are
captured by registers beside their pads, clocked through the ``hl_clk`` pad
and root mux. The following table splits the window.

================================== ========== ========== ==================================
Term                               Slow       Fast       Key (run func-slow, func-fast)
================================== ========== ========== ==================================
Setup window, 10.0 - 4.5            5.500      5.500
Setup uncertainty                   0.300      0.300
Board driver on the data            0.246      0.100     link_in.setup.data_board
Data input pad                      0.777      0.323     link_in.setup.data_pad
Register setup time                 0.367      0.137     link_in.setup.margin
Clock board driver, early          -0.218     -0.091     link_in.setup.capture_board
Clock input pad, early             -0.098     -0.039     link_in.setup.capture_pad
Root clock mux, early              -0.162     -0.066     link_in.setup.capture_tree
Left for route and tree             4.288      4.836     link_in.setup.slack
Hold window, input delay            1.000      1.000
Board driver and pad, early         0.315      0.130     link_in.hold.data_board, data_pad
Register hold time (negative)       0.241      0.099     link_in.hold.margin
Clock board driver, late           -0.297     -0.121     link_in.hold.capture_board
Clock input pad, late              -0.108     -0.044     link_in.hold.capture_pad
Root clock mux, late               -0.184     -0.075     link_in.hold.capture_tree
Hold uncertainty                   -0.050     -0.050
Left for tree, less the route       0.917      0.940     link_in.hold.slack
================================== ========== ========== ==================================

The hold side binds. The capture registers can take no more than 0.92 ns of
tree insertion beyond the root mux at the slow corner before the input must
be delayed in the core route. The setup side leaves over 4 ns, so hold
delay in the route is cheap where a longer tree is needed.

The shares of this interface are given in the following table. The pad
share covers the placed pad ring, where the bond pad and the pad net load
the board driver more than in the sample (0.966 and 0.391 ns measured in
section 8). Insertion is the clock input pad plus the tree with its mux.

================================ =========== =========== ===================================
Share                            Slow        Fast        Check
================================ =========== =========== ===================================
Data input pad                   1.05        0.45        worst setup path
Core route                       1.50        0.70        worst setup path
Register setup time              0.50        0.20        worst setup path
Capture clock insertion          0.90        0.60        worst hold path
================================ =========== =========== ===================================

With every share used and no tree beyond the mux, 2.38 ns of setup and
0.31 ns of hold are left at the slow corner, and 0.46 ns of hold at the fast
corner.

3 Host link credit output
=========================

``hl_credit`` leaves a register beside its pad and must be valid at the pin
2.5 ns before the next rising edge of ``hl_clk`` and hold past the edge
itself. The following table splits the window.

================================== ========== ========== ==================================
Term                               Slow       Fast       Key (run func-slow, func-fast)
================================== ========== ========== ==================================
Setup window, 10.0 - 2.5            7.500      7.500
Setup uncertainty                   0.300      0.300
Clock board driver, late            0.297      0.121     link_credit.setup.launch_board
Clock input pad, late               0.108      0.044     link_credit.setup.launch_pad
Root clock mux, late                0.184      0.075     link_credit.setup.launch_tree
Register clock to output            0.377      0.159     link_credit.setup.data_flop
Pad driver ``sg13g2_buf_8``         0.146      0.060     link_credit.setup.data_route
Output pad at 10 pF                 4.470      1.907     link_credit.setup.data_pad
Left for route and tree             1.617      4.833     link_credit.setup.slack
Hold, earliest change at the pin    4.796      1.806     sum of the hold path terms
Hold uncertainty                    0.050      0.050
Hold slack                          4.746      1.756     link_credit.hold.slack
================================== ========== ========== ==================================

The output pad alone takes 4.47 ns of the 7.2 ns at the slow corner. Its
delay rises with the slew at its input (4.94 ns at 0.62 ns of slew in
section 8), so the pad driver must stand beside the pad. The shares are given in the following table.

================================ =========== =========== ===================================
Share                            Slow        Fast        Check
================================ =========== =========== ===================================
Launch clock insertion           1.10        0.50        worst setup path
Register clock to output         0.45        0.20        worst setup path
Core route with the pad driver   0.60        0.30        worst setup path
Output pad at 10 pF              4.60        2.00        worst setup path
================================ =========== =========== ===================================

With the clock board driver, the shares add up to 7.05 ns against 7.2 ns at
the slow corner. Hold is never at risk, because the output pad alone delays
the credit by more than 1.4 ns at the fast corner.

4 Panel outputs
===============

4.1 Setup against the rising edge
---------------------------------

The 51 panel outputs change on the falling edge of ``pnl_clk`` and must be
valid 5.2 ns before its rising edge. ``pnl_clk`` is ``pix_clk`` inverted
through ``sg13g2_inv_1``, the clock gate ``sg13g2_slgcp_1``, a pad driver and
an output pad, so its rising edge comes from the falling edge of the
``pix_clk`` input pad. The following table gives the setup and hold checks
of the sample with ``pix_clk`` at 45% duty, from runs func-slow and
func-fast at commit cae8efe.

================================== ========== ========== ==================================
Term                               Slow       Fast       Key (run func-slow, func-fast)
================================== ========== ========== ==================================
Data arrival at the pin             5.623      2.385     panel.setup (data path)
Required time at the pin            5.879      2.634     panel.setup (required)
Slack                               0.256      0.249     panel.setup.slack
Hold slack                          4.551      5.039     panel.hold.slack
================================== ========== ========== ==================================

At 45% duty the falling edge of ``pix_clk`` comes 0.650 ns earlier than at
50%, so the required time and the setup slack are 0.650 ns lower at both
corners, and the data arrival does not change. The hold check is made
against the ``pnl_clk`` rising edge one period earlier. It gains the same
0.650 ns from the earlier edge and loses the 1.299 ns of the 55% end, so
the hold slack is also 0.650 ns lower.

At the slow corner the ``pix_clk`` pad falls in 0.678 ns and rises in
0.108 ns (report func-slow.rpt), which moves the rising ``pnl_clk`` edge
about 0.57 ns later and gives the setup side its margin. Note that the timer
removes 0.118 ns of common path pessimism between the rising and the falling
edge of the common pad and mux. Without it the slack would be about
0.14 ns. At 45% duty the skew limit of section 4.2 is no longer the only
tight check, and on the built chip the panel setup check binds (section 9).

4.2 Skew to the falling edge
----------------------------

Every output must change within 1.0 ns of the falling edge of ``pnl_clk`` at
the pins, rising and falling data alike. The check compares the data with
that edge on the same ``pix_clk`` edge, with OCV and without clock
uncertainty. The terms of the window are given in the following table. The
nominal terms come from a pass without derates and the OCV terms from the
difference between the derated and the nominal pass.

========================================= ========== ========== ===========================
Term                                      Slow       Fast       Key (run func-slow, -fast)
========================================= ========== ========== ===========================
Output pad rise/fall asymmetry at 10 pF    0.200      0.324     skew.asymmetry
Half of it, each way once centred          0.100      0.162
Pad OCV, data pad and forwarding pad       0.415      0.166     skew.pad_ocv
OCV of register, buffers, inverter, gate   0.042      0.017     skew.local_ocv
Skew group of 51 registers and the gate    0.150      0.150     share
OCV of the pixel tree off common path      0.150      0.150     share
Centring error                             0.000      0.120     see below
Total, each way                            0.857      0.765
Margin to 1.0 ns                           0.143      0.235
========================================= ========== ========== ===========================

The pixel tree off the common path gets its own share of 0.150 ns, which is
5% late on one branch and 5% early on the other over 1.5 ns of insertion off
the common path at the slow corner. The skew group holds the clock pins of
the 51 output registers and of the forwarding gate within 150 ps of their
targets at the slow corner. The group spread and the tree off the common path
both grow with the tree, so the pixel tree must branch to the three output
sides as late as it can.

In the sample, with no tree, falling data lag the falling ``pnl_clk`` edge by
0.199 ns and rising data by 0.399 ns at the slow corner (0.084 and 0.408 ns
at the fast corner), keys ``skew_nominal.fall.lag`` and
``skew_nominal.rise.lag``. The register's clock to output is slower than the
inverter and the gate together, so the clock edge leads both.

4.3 Offset of the forwarding path
---------------------------------

The forwarding path is not balanced to zero against the registers. Its edge
is placed half the asymmetry after the falling data, which is 0.10 ns toward
the rising-data arrival at the slow corner and 0.16 ns at the fast corner.
Against the sample this lengthens the forwarding path by 0.299 ns at the slow
corner (key ``skew.centre_offset``), between the tree and the gate or
between the gate and its pad driver. Such a delay scales with the cells, in
the ratio of the gate's own delays (0.136 ns slow, 0.059 ns fast, keys
``skew_nominal.forward_max.gate``), so it gives about 0.13 ns at the fast
corner where 0.246 ns would centre the window. The remaining 0.12 ns leaves
the fast corner toward the lag side, as entered in the table of section 4.2.
The skew group is balanced to its latest register, and the forwarding path
is then delayed until the project's skew script finds the pnl_clk edge
midway between the earliest and the latest data change at the slow corner.
The 150 ps is the spread of the registers about their latest arrival.

The forwarding gate must drive its pad through the same ``sg13g2_buf_8`` as
the registers, at the same distance, so that its pad sees the same input
slew. The setup shares of the panel outputs are given in section 9, where
they were derived from the trees as built, at 45% duty.
The skew limit of section 4.2 is held by the panel skew script (section 7).

5 Register ring
===============

The ring is system-synchronous to ``rr_clk`` (period 100 ns). ``rr_din`` is
valid from 50 ns after an edge to 2 ns after the next, and ``rr_dout`` must
be valid 45 ns before the next edge. The following table gives the sample's
checks, with setup uncertainty of 3.0 ns.

================================== ========== ========== ====================================
Term                               Slow       Fast       Key (run func-slow, func-fast)
================================== ========== ========== ====================================
``rr_din`` setup window            47.000     47.000     100 - 50 - 3.0
Board driver and data pad          1.020      0.420      ring_in.setup.data_board, data_pad
Register setup time                0.370      0.138      ring_in.setup.margin
Capture clock, early               -0.472     -0.192     ring_in.setup.capture_board, pad, tree
Left for route and tree            46.080     46.630     ring_in.setup.slack
Left on the hold side              1.926      1.944      ring_in.hold.slack
``rr_dout`` setup window           52.000     52.000     100 - 45 - 3.0
Launch clock, late                 0.581      0.236      ring_out.setup.launch_board, pad, tree
Register, pad driver and pad       4.989      2.125      ring_out.setup.data_flop, route, pad
Left for route and tree            46.430     49.640     ring_out.setup.slack
Hold slack                         4.736      1.752      ring_out.hold.slack
================================== ========== ========== ====================================

The ring input runs through the frame decoder before its register, so its
core route share holds logic as well as wire. The shares are given in the
following table.

================================ =========== =========== ===================================
Share                            Slow        Fast        Check
================================ =========== =========== ===================================
``rr_din`` pad                   1.05        0.45        worst setup path
``rr_din`` route and logic       20.0        10.0        worst setup path
``rr_din`` register setup time   0.60        0.30        worst setup path
``rr_din`` capture insertion     1.50        0.80        worst hold path
``rr_dout`` launch insertion     1.50        0.80        worst setup path
``rr_dout`` register             1.00        0.50        worst setup path
``rr_dout`` route                5.00        2.50        worst setup path
``rr_dout`` pad at 10 pF         5.00        2.20        worst setup path
================================ =========== =========== ===================================

6 Shift mode
============

In mode ``shift`` every domain runs on ``core_clk`` at 40 ns, inputs are
valid from 10 ns after an edge to 5 ns after the next, and outputs must be
valid 10 ns before the next edge. The following table gives the sample's
worst checks, with setup uncertainty of 1.2 ns.

================================== ========== ========== ==================================
Term                               Slow       Fast       Key (run shift-slow, shift-fast)
================================== ========== ========== ==================================
Input setup slack                    8.632      8.741    shift_in.setup.slack
Input hold slack                     4.890      4.928    shift_in.hold.slack
Output setup slack                  23.150     26.400    shift_out.setup.slack
Output hold slack                    4.599      1.697    shift_out.hold.slack
``pnl_clk`` fall at its pin          4.670      1.756    shift_pnl_clk.arrival_min_fall
to                                   5.250      1.979    shift_pnl_clk.arrival_max_fall
================================== ========== ========== ==================================

The worst input path is ``scan_en`` into the test enable of the forwarding
gate, which is clocked by the inverted clock and so has half a period. In
shift the ``pnl_clk`` pad carries ``core_clk`` as data. OpenSTA starts no
data path at a clock, so the sheet gives the clock's own arrival at the pin,
which lies well inside the 0 to 28.8 ns that the output delays allow. The
shares are given in the following table.

================================ =========== =========== ===================================
Share                            Slow        Fast        Check
================================ =========== =========== ===================================
Input pad                        1.05        0.45        worst setup path
Input route                      6.00        3.00        worst setup path
Input register setup time        0.60        0.30        worst setup path
Input capture insertion          4.00        2.00        worst hold path
Output launch insertion          4.00        2.00        worst setup path
Output register                  1.50        0.70        worst setup path
Output route                     10.0        5.00        worst setup path
Output pad at 10 pF              5.00        2.20        worst setup path
================================ =========== =========== ===================================

7 Checks on the layout
======================

``flow/interface_timing.tcl`` times the chip database in one mode at one
corner, with extracted parasitics when a SPEF is given and placement
estimates otherwise, and says which. For every interface it reports the
worst setup and hold slack of its port paths and the split of the worst path
into clock insertion, register, core route and pad against the shares above.
An interface fails on a negative slack, on a part over its share, or on a
port name that matches nothing, and the script then exits with 1. A clock
tree that is not yet built (a clock net over the kit's fanout of 8) is taken
as ideal after its driver's input, with the sign-off clock-pin slew of 150 ps
at its sinks. Its insertion then reads zero, and where a clock pad drives
such a net directly (``core_clk``) the clock pad reads zero too.

``flow/panel_skew.tcl`` times the chip database in mode ``func`` at one
corner and compares every panel output with the falling edge of ``pnl_clk``
at the pins, rising and falling data apart, with the mode's derates and
without clock uncertainty. It prints the worst lag and lead against 1.0 ns
and exits with 1 when either is over.

8 Placement estimates
=====================

Both scripts were run on the detail-placed database of the flow. These
figures are placement estimates: no routing, no extracted parasitics and no
clock tree, so every tree reads as ideal. The following table gives the
interface results.

============ ====== ======= ======= =====================================================
Interface    Corner Setup   Hold    Result
============ ====== ======= ======= =====================================================
link_in      slow    3.816   1.120  pass
link_in      fast    4.598   1.015  pass
link_credit  slow    0.648   5.188  fail, route 0.718 and pad 4.936 over their shares
link_credit  fast    4.259   2.063  fail, route 0.384 and pad 2.156 over their shares
panel        slow    1.700   4.008  fail, register 0.555 over its share
panel        fast    1.213   5.180  fail, register 0.251 over its share
ring_in      slow   41.780   3.137  pass
ring_in      fast   44.880   2.351  pass
ring_out     slow   43.660   6.631  fail, pad 5.010 over its share
ring_out     fast   48.010   2.926  fail, pad 2.204 over its share
shift_in     slow    5.792   5.323  pass
shift_in     fast    7.459   5.107  pass
shift_out    slow   21.350   4.547  fail, pad 5.010 (``rr_dout``) over its share
shift_out    fast   25.430   1.702  fail, pad 2.205 (``rr_dout``) over its share
============ ====== ======= ======= =====================================================

Every slack is positive, and the failures are parts over their shares. These
runs were made with ``pix_clk`` at 50% duty, so the panel setup slacks are
0.650 ns higher than at the 45% now timed (section 4.1). The credit and
ring output registers drive an ``sg13g2_buf_2`` that stands 0.2 pF of wire
away from its pad, so the pad input slew is 0.62 to 0.67 ns at the slow
corner. The panel register behind ``pnl_data[24]`` drives two
loads over 0.05 pF besides its pad driver. The panel skew results are given
in the following table.

====== ========= ========= ========= ========= =======
Corner Rise lag  Rise lead Fall lag  Fall lead Result
====== ========= ========= ========= ========= =======
slow   0.602     0.652     0.350     0.851     pass
fast   0.476     0.068     0.116     0.378     pass
====== ========= ========= ========= ========= =======

At the slow corner the falling data lead the ``pnl_clk`` edge by 0.851 ns,
where section 4.3 plans a lag of 0.10 ns. The forwarding gate drives its pad
directly over 0.156 pF of wire, so its output slew is 0.80 ns and the gate
takes 0.657 ns. The forwarding gate needs the pad driver and placement of
section 4.3 before the tree is built, or the tree spread will take the lead
over the limit.

9 Shares of the built chip
==========================

The clock insertion of every interface grew with the balanced trees, to
between 1.5 and 4.1 ns at the slow corner, so the shares were re-derived
from the trees as built. Each share is the figure measured on the chip,
rounded up with a small allowance. A share named "at least" is a floor on
the hold delay that the core route of an input must keep. The margin is the
interface's slack once every part has grown to its share, and it must stay
at zero or above. ``flow/interface_timing.tcl`` fails an interface where a
part is over its share, under its floor or the margin is negative.

The shares of the link input, the ring output and the shift outputs were
taken from the trees of commit ecab7d4, and those of the scan inputs from
the release build of commit 0759499 (run record "Release 1.0 build"). The
credit output's and the panel's setup shares and the ring input's hold
shares come from the build of commit 5922883 (run record "Release 1.2
build"), timed with ``pix_clk`` at its 45% high time: there the credit
output's insertion was 1.670 ns, the panel's 3.053 ns (1.388 ns fast) and
the ring input's capture insertion 2.436 ns (1.011 ns fast), each over the
share that the release 1.0 trees had given, with positive slack. The credit
output's flop and route shares were cut to keep its margin at the slow
corner. The ring input's capture tree is 0.49 ns later at the slow corner
than on release 1.0, and its route 0.447 ns (0.187 ns fast), so its floors
were lowered to 0.40 and 0.15 ns; its hold slack is 0.410 ns.

The tables give the shares and the measured figures from
``flow/interface_timing.tcl`` on sign-off's extracted parasitics of the
build of commit 5922883 (run record "Release 1.2 build"). Every interface
passes at both corners in both modes. The credit output binds at the slow
corner, with a margin of 0.072 ns, ahead of the panel (0.127 ns). The
following table gives the shares and measured figures at the slow corner,
in ns.

============ ======= =================================== ========= ========
Interface    Check   Shares (measured)                   Slack     Margin
============ ======= =================================== ========= ========
link_in      setup   flop 0.50 (0.353), route 1.50       4.220     3.629
                     (1.317), pad 1.05 (0.789)
link_in      hold    insertion 1.85 (1.821), route at    0.489     0.377
                     least 1.00 (1.083)
link_credit  setup   insertion 1.70 (1.670), flop 0.38   0.246     0.072
                     (0.341), route 0.20 (0.168), pad
                     4.55 (4.477)
panel        setup   insertion 3.10 (3.053), flop 0.45   0.349     0.127
                     (0.387), route 0.22 (0.178), pad
                     4.55 (4.480)
ring_in      setup   flop 0.60 (0.446), route 20.00      43.510    27.196
                     (3.990), pad 1.05 (0.900)
ring_in      hold    insertion 2.50 (2.436), route at    0.410     0.298
                     least 0.40 (0.447)
ring_out     setup   insertion 2.20 (2.072), flop 1.00   44.630    38.506
                     (0.337), route 5.00 (0.181), pad
                     5.00 (4.486)
shift_in     setup   flop 0.60 (0.377), route 6.00       9.680     5.206
                     (1.990), pad 1.05 (0.810)
shift_in     hold    insertion 3.40 (3.374), route at    2.206     2.103
                     least 0.00 (0.077)
shift_out    setup   insertion 4.40 (3.155), flop 1.50   18.940    7.572
                     (0.867), route 10.00 (0.877), pad
                     5.00 (4.633)
============ ======= =================================== ========= ========

The following table gives the same at the fast corner.

============ ======= =================================== ========= ========
Interface    Check   Shares (measured)                   Slack     Margin
============ ======= =================================== ========= ========
link_in      setup   flop 0.20 (0.135), route 0.70       4.824     4.481
                     (0.546), pad 0.45 (0.326)
link_in      hold    insertion 0.80 (0.790), route at    0.744     0.664
                     least 0.40 (0.470)
link_credit  setup   insertion 0.75 (0.710), flop 0.20   4.243     4.028
                     (0.144), route 0.10 (0.070), pad
                     2.00 (1.911)
panel        setup   insertion 1.42 (1.388), flop 0.20   0.244     0.105
                     (0.160), route 0.09 (0.066), pad
                     1.95 (1.908)
ring_in      setup   flop 0.30 (0.154), route 10.00      45.800    37.034
                     (1.470), pad 0.45 (0.360)
ring_in      hold    insertion 1.05 (1.011), route at    1.289     1.213
                     least 0.15 (0.187)
ring_out     setup   insertion 0.95 (0.881), flop 0.50   48.870    45.732
                     (0.143), route 2.50 (0.074), pad
                     2.20 (1.914)
shift_in     setup   flop 0.30 (0.111), route 3.00       9.336     6.847
                     (0.810), pad 0.45 (0.340)
shift_in     hold    insertion 1.55 (1.486), route at    3.704     3.583
                     least 0.00 (0.057)
shift_out    setup   insertion 2.10 (1.445), flop 0.70   24.660    18.663
                     (0.282), route 5.00 (0.305), pad
                     2.20 (1.971)
============ ======= =================================== ========= ========

The panel skew of section 4.2 is judged apart, by ``flow/panel_skew.tcl``,
and passes on this build (slow lag 0.823 ns, lead 0.837 ns; fast 0.631 and
0.323 ns).

Appendix A Commands
===================

The sheets are regenerated from the project's root with the following
commands. Each run writes its sample netlist, its reports and its figures
(lines starting with ``FIGURE``) to the folder given.

.. code-block:: sh

   for corner in slow fast; do
       for mode in func shift; do
           BUDGET_CORNER=$corner BUDGET_MODE=$mode BUDGET_DIR=build/budgets \
               sta -no_init -no_splash -exit flow/pad_budget.tcl
       done
   done

The layout checks take the database, the mode and the corner, and a SPEF
when there is one.

.. code-block:: sh

   CHECK_DB=build/flow/9_detail_place.odb CHECK_MODE=func CHECK_CORNER=slow \
       openroad -no_init -no_splash -exit flow/interface_timing.tcl
   CHECK_DB=build/flow/9_detail_place.odb CHECK_CORNER=slow \
       openroad -no_init -no_splash -exit flow/panel_skew.tcl
