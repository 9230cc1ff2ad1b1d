# ----------------------------------------------------------------------------
# rift_tcon.base.toml -- sign-off settings common to every deck set
# ----------------------------------------------------------------------------

include = "signoff/rift_tcon.limits.toml"
design  = "$design"
patience = 4

# each can be set with -D, to check an earlier database
[vars]
design = "design.json"
synth  = "build/flow/1_synth.v"
odb    = "build/flow/final.odb"
gds    = "build/flow/final.gds"

[files]
synth = "$synth"
odb   = "$odb"
gds   = "$gds"

# ----------------------------------------------------------------------------
# Corners: pad cells join the kit's Liberty
# ----------------------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
role      = "slow"
rc        = "max"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
role      = "typical"
rc        = "nom"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
role      = "fast"
rc        = "min"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Scan added by the flow
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after placement; test_mode and scan_en are 0 in use"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree"

# ----------------------------------------------------------------------------
# Board loads beyond the output pads' own Liberty limits
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["u_pad_pnl_*.u_cell/pad", "u_pad_hl_credit.u_cell/pad", "u_pad_rr_dout.u_cell/pad", "u_pad_scan_out_*.u_cell/pad"]
reason = "the board load of 10 pF lies above the pad's 2.1 pF Liberty limit and inside its tables"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

# resets
# In shift the synchronizers are bypassed and rst_n is timed as a tester
# input on core_clk, so this scheme holds in func alone.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "u_core.ctrl_link_rst_reg", "u_core.ctrl_dec_rst_reg", "u_core.ctrl_pix_rst_reg"]
modes  = ["func"]
reason = "rst_n asserts asynchronously and is released in each domain by its own two-flop synchronizer, and the soft reset bits of CTRL enter each domain through a two-flop synchronizer of its own (design specification, section 2.2)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_clk_rst.core_stream_release_n_reg"]
reason = "the link reset follows the core stream reset through the link domain's synchronizer, so the FIFO read side is in reset before its write pointer clears (design specification, section 2.2)"

# host FIFO
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_hl_fifo.g_pointer_sync[*].u_wr_sync.d_reg", "u_core.u_hl_fifo.g_pointer_sync[*].u_rd_sync.d_reg"]
reason = "the host FIFO's write and read pointers cross in Gray code, one bit changing per word (design specification, section 4.1)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_hl_fifo.read_ready_reg"]
reason = "a level that rises once the FIFO read side is out of reset and gates the credit return (design specification, section 5.2)"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_hl_fifo.entry[*]_reg"]
to     = ["u_core.fifo_rd_data[*]_reg"]
reason = "a FIFO word is read only once the synchronized write pointer shows it written, and it stays still until it is read (design specification, section 5.1)"

# slot progress and join
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_line_slots.g_read_sync[*].u_sync.d_reg", "u_core.u_line_slots.g_write_sync[*].u_sync.d_reg"]
reason = "the read and write progress counts cross in Gray code, are never cleared by a soft reset and change by one step at a time (design specification, section 6.3)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.frame_toggle_reg", "u_core.u_line_slots.join_toggle_reg"]
reason = "the panel frame start and the decoder join cross as toggles (design specification, sections 6.2 and 6.3)"

[[crossing]]
scheme = "qualified"
from   = ["u_core.u_line_slots.write_base[*]_reg"]
to     = ["u_core.u_line_slots.write_base_pix[*]_reg"]
reason = "the write base is held still before the join toggle flips, and the pixel side takes it with the synchronized toggle (design specification, section 6.3)"

# commit
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.commit_req_reg", "u_core.commit_ack_pix_reg", "u_core.commit_ack_core_reg"]
reason = "the commit request and both acknowledges are toggles (design specification, section 7)"

[[crossing]]
scheme = "qualified"
from   = ["u_core.bank_h_active[*]_reg", "u_core.bank_h_front[*]_reg", "u_core.bank_h_sync[*]_reg", "u_core.bank_h_back[*]_reg", "u_core.bank_v_active[*]_reg", "u_core.bank_v_front[*]_reg", "u_core.bank_v_sync[*]_reg", "u_core.bank_v_back[*]_reg", "u_core.bank_sync_pol[*]_reg"]
to     = ["u_core.u_timing_gen.h_active_pairs[*]_reg", "u_core.u_timing_gen.h_front[*]_reg", "u_core.u_timing_gen.h_sync[*]_reg", "u_core.u_timing_gen.h_back[*]_reg", "u_core.u_timing_gen.v_active[*]_reg", "u_core.u_timing_gen.v_front[*]_reg", "u_core.u_timing_gen.v_sync[*]_reg", "u_core.u_timing_gen.v_back[*]_reg", "u_core.u_timing_gen.sync_pol[*]_reg"]
reason = "the committed bank is held still while a commit is pending, and the pixel side copies it only while the synchronized request differs from its acknowledge (design specification, section 7)"

[[crossing]]
scheme = "qualified"
from   = ["u_core.frame_apply_reg"]
reason = "the apply bit is set with the frame start toggle and held for the whole frame, and the core side reads it only at the synchronized toggle's edge (design specification, section 7)"

# The core side's copy is qualified in two steps, through the pixel side's
# apply bit and frame start toggle, which the structural check cannot follow.
[[crossing]]
scheme = "other"
from   = ["u_core.bank_h_active[*]_reg", "u_core.bank_v_active[*]_reg"]
to     = ["u_core.cfg_width[*]_reg", "u_core.cfg_height[*]_reg"]
reason = "the bank is held still until both domains acknowledge, and the core side copies the picture size from it only at a synchronized panel frame start whose apply bit is set, which the pixel side sets only while the commit is pending (design specification, section 7)"

# status snapshots
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.snap_req_reg", "u_core.snap_ack_hl_reg", "u_core.snap_ack_core_reg", "u_core.snap_ack_pix_reg"]
reason = "the snapshot request and the three acknowledges are toggles (design specification, section 8)"

[[crossing]]
scheme = "qualified"
from   = ["u_core.snap_blocks[*]_reg", "u_core.snap_busy[*]_reg", "u_core.snap_frames[*]_reg", "u_core.snap_errors[*]_reg", "u_core.snap_short[*]_reg", "u_core.snap_long[*]_reg", "u_core.snap_late[*]_reg", "u_core.snap_dropped[*]_reg", "u_core.snap_underrun[*]_reg"]
reason = "a snapshot changes only while its domain's acknowledge differs from the request, and the ring reads it as 0 until the synchronized acknowledge matches (design specification, section 8)"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "views/*.sdc"
built     = "build/views/*.sdc"

[[rebuilt]]
committed = "views/*.lef"
built     = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built     = "build/views/*.lib"

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------

# A bond pad reaches the core ring only through its pad cell's own metal,
# which the database does not hold as wires. Each rail is therefore fed on
# the core ring opposite each of its four pads, west, east, north and south,
# on the centre line of its ring (flow/outline.tcl).
[power]
sources.VDD = [["TopMetal1",  362.12, 1695.00], ["TopMetal1", 2661.88, 1865.00],
               ["TopMetal2", 2561.00, 2661.88], ["TopMetal2", 1112.00,  362.12]]
sources.VSS = [["TopMetal1",  379.12, 1802.00], ["TopMetal1", 2644.88, 1777.00],
               ["TopMetal2",  463.00, 2644.88], ["TopMetal2", 1294.00,  379.12]]
