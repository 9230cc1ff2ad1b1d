# ----------------------------------------------------------------------------
# synth.tcl -- Yosys synthesis of rift_tcon to the slow-corner cells
# ----------------------------------------------------------------------------

yosys -import

set kit_dir    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_dir   $kit_dir/sg13g2_sram/lib
set out_dir    $::env(FLOW_DIR)
set cell_lib   $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set period_ps  8333

# ----------------------------------------------------------------------------
# Kit cells and macros
# ----------------------------------------------------------------------------

read_liberty -lib $cell_lib
read_liberty -lib $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty -lib $sram_dir/${macro}_slow_1p08V_125C.lib
}

# Pads would otherwise serve ABC as buffers, and the other cells are barred
# as in the kit's own flow (probe, hold and multi-supply cells).
set dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

read_slang --top rift_tcon {*}$::env(RTL_FILES)
hierarchy -check -top rift_tcon

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

synth -top rift_tcon -flatten -run :fine
synth -top rift_tcon -flatten -run fine:check

chformal -remove
opt -purge

# Flops are named after the register that they hold, so that equivalence
# and scan reports read in RTL names.
yosys rename -wire -suffix _reg {t:$_*DFF*} {t:$_*DLATCH*}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

set constraint_file $out_dir/abc.constr
set constraint [open $constraint_file w]
puts $constraint "set_driving_cell sg13g2_buf_4"
puts $constraint "set_load 6.0"
close $constraint

abc -script $::env(FLOW_SRC)/abc_delay.script -liberty $cell_lib {*}$dont_use_args \
    -constr $constraint_file -D $period_ps

splitnets
opt_clean -purge
setundef -zero

hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

tee -o $out_dir/reports/synth_check.txt check
tee -o $out_dir/reports/synth_stat.txt stat -liberty $cell_lib
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
