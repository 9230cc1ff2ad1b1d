#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh -- scan shift simulation of the stitched netlist
# ----------------------------------------------------------------------------

set -euo pipefail

cd "$(dirname "$0")/../.."
work=${SCAN_SHIFT_DIR:-build/checks/scan_shift}
flow_dir=${FLOW_DIR:-build/flow}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
    echo "scan_shift: FAIL, $*"
    exit 1
}

mkdir -p "$work"

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

# The newest stage database from the chain stitching (stage 7) on.
database=${SCAN_DB:-}
if [[ -z $database ]]; then
    stage=0
    for file in "$flow_dir"/[0-9]*_*.odb; do
        [[ -f $file ]] || continue
        number=$(basename "$file" | cut -d_ -f1)
        if (( number >= 7 && number > stage )); then
            stage=$number
            database=$file
        fi
    done
fi
[[ -n $database ]] || fail "no stitched database in $flow_dir"
[[ -f $database ]] || fail "no database $database"
echo "scan_shift: database $database"

SCAN_DB=$database SCAN_DIR=$work timeout 900 \
    openroad -no_init -no_splash -exit flow/scan_shift.tcl >"$work/trace.log" 2>&1 \
    || { tail -5 "$work/trace.log"; fail "trace, see $work/trace.log"; }
grep "^scan_shift:" "$work/trace.log"

read -r _ _ _ chain0_flops _ _ < <(grep "^chain 0 " "$work/chains.txt") || fail "no chain 0 in $work/chains.txt"
read -r _ _ _ chain1_flops _ _ < <(grep "^chain 1 " "$work/chains.txt") || fail "no chain 1 in $work/chains.txt"

# A netlist given in SCAN_NETLIST is simulated in place of the database's.
netlist=${SCAN_NETLIST:-$work/rift_tcon.v}
[[ -f $netlist ]] || fail "no netlist $netlist"
echo "scan_shift: netlist $netlist"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit's own cell models lose bits behind a clock tree in Icarus, since
# their flops have no delay, so the cells are modelled from Liberty instead.
TMPDIR=/tmp timeout 600 yosys -q -l "$work/cells.log" \
    -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" \
    -p "write_verilog -noattr $work/cells.v" >/dev/null \
    || fail "cell models, see $work/cells.log"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

timeout 900 iverilog -g2012 -DFUNCTIONAL -o "$work/scan_shift.vvp" -s scan_shift_tb \
    tests/scan_shift/scan_shift_tb.sv \
    "$netlist" \
    "$work/cells.v" \
    tests/scan_shift/clock_gate.v \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    >"$work/build.log" 2>&1 || { head -20 "$work/build.log"; fail "build, see $work/build.log"; }
if grep -qi "error\|sorry" "$work/build.log"; then
    fail "build messages in $work/build.log"
fi

log=$work/shift.log
status=0
timeout 1800 vvp -n "$work/scan_shift.vvp" +chain0_flops="$chain0_flops" +chain1_flops="$chain1_flops" \
    >"$log" 2>&1 || status=$?
grep "^scan_shift:" "$log" || true
if [[ $status -ne 0 ]] || ! grep -qx "scan_shift: PASS" "$log" || grep -q "FAIL" "$log"; then
    echo "scan_shift: FAIL"
    exit 1
fi
echo "scan_shift: PASS"
