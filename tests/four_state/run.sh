#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh -- four-state reset simulation of rift_tcon in Icarus
# ----------------------------------------------------------------------------

set -euo pipefail

cd "$(dirname "$0")/../.."
work=${FOUR_STATE_DIR:-build/checks/four_state}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
    echo "four_state: FAIL, $*"
    exit 1
}

mkdir -p "$work"

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

# A file named on the command line stands in for its namesake in rtl/.
declare -A rtl
for file in rtl/*.sv; do
    rtl[$(basename "$file")]=$file
done
[[ ${#rtl[@]} -gt 0 ]] || fail "no RTL in rtl/"
for file in "$@"; do
    name=$(basename "$file")
    [[ -f $file ]] || fail "no file $file"
    [[ -n ${rtl[$name]:-} ]] || fail "rtl/$name does not exist"
    rtl[$name]=$file
    echo "four_state: $file in place of rtl/$name"
done

# Icarus does not elaborate the RTL's packed array parameters or variable
# indices into multi-dimensional packed arrays, so it simulates the RTL as
# elaborated by Yosys, with processes and registers as written.
FOUR_STATE_RTL="${rtl[*]}" FOUR_STATE_NETLIST=$work/rift_tcon_rtl.v TMPDIR=/tmp \
    timeout 600 yosys -q -l "$work/elaborate.log" -c tests/four_state/elaborate.tcl >/dev/null \
    || fail "elaboration, see $work/elaborate.log"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The kit's cell models print one 'sorry' for each edge-sensitive ifnone in
# their specify blocks, which Icarus ignores without -gspecify.
timeout 600 iverilog -g2012 -DFUNCTIONAL -o "$work/four_state.vvp" -s four_state_tb \
    tests/four_state/four_state_tb.sv \
    "$work/rift_tcon_rtl.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    >"$work/build.log" 2>&1 || fail "build, see $work/build.log"
if grep -v "sorry: ifnone with an edge-sensitive path" "$work/build.log" | grep -qi "error\|sorry"; then
    fail "build messages in $work/build.log"
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The specification's minimum reset of 100 ns, and a longer one.
verdict=PASS
for reset_ns in 100 1000; do
    log=$work/reset_${reset_ns}ns.log
    if ! timeout 600 vvp -n "$work/four_state.vvp" +reset_ns=$reset_ns >"$log" 2>&1; then
        verdict=FAIL
    fi
    grep "^four_state:" "$log" || true
    if ! grep -qx "four_state: PASS" "$log" || grep -q "FAIL" "$log"; then
        verdict=FAIL
    fi
done

echo "four_state: $verdict"
[[ $verdict == PASS ]]
