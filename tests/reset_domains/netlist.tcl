# ----------------------------------------------------------------------------
# netlist.tcl -- flattened RTL netlist for the reset domain check
# ----------------------------------------------------------------------------

yosys -import

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set top $::env(RESET_DOMAINS_TOP)

# ----------------------------------------------------------------------------
# Kit cells as black boxes
# ----------------------------------------------------------------------------

read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

# No optimisation, so that every register and every gate on a reset net
# stays as written. The walker ties test_mode to 0 itself.
read_slang --top $top {*}$::env(RESET_DOMAINS_RTL)
hierarchy -check -top $top
yosys proc
flatten
opt_clean
check -assert

write_json $::env(RESET_DOMAINS_NETLIST)
