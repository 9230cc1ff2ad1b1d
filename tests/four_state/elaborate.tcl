# ----------------------------------------------------------------------------
# elaborate.tcl -- RTL elaborated to plain Verilog for Icarus
# ----------------------------------------------------------------------------

yosys -import

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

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

# Processes are kept as written by the front end: no optimisation, no
# mapping, and every register without a reset stays a register.
read_slang --top rift_tcon {*}$::env(FOUR_STATE_RTL)
hierarchy -check -top rift_tcon
yosys proc
check -assert

write_verilog -noattr $::env(FOUR_STATE_NETLIST)
