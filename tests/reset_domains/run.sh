#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh -- reset domain check of the elaborated RTL
# ----------------------------------------------------------------------------

set -euo pipefail

cd "$(dirname "$0")/../.."
work=${RESET_DOMAINS_DIR:-build/checks/reset_domains}

fail() {
    echo "reset_domains: FAIL, $*"
    exit 1
}

command -v yosys >/dev/null || fail "no yosys"
command -v python3 >/dev/null || fail "no python3"
mkdir -p "$work"
rm -f "$work/netlist.json"

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

design=$(python3 -c '
import json
d = json.load(open("design.json"))
print(d["top"])
print(d["reset"]["port"])
print(" ".join(c["port"] for c in d["clocks"]))
print(" ".join(d["files"]))') || fail "cannot read design.json"
{ read -r top; read -r reset; read -r clocks; read -r files; } <<< "$design"
[[ -n $top && -n $reset && -n $clocks && -n $files ]] || fail "design.json lacks the top, reset, clocks or files"

# A file named on the command line stands in for its namesake in design.json.
declare -A rtl
for file in $files; do
    rtl[$(basename "$file")]=$file
done
for file in "$@"; do
    name=$(basename "$file")
    [[ -f $file ]] || fail "no file $file"
    [[ -n ${rtl[$name]:-} ]] || fail "$name is not in design.json"
    echo "reset_domains: $file in place of ${rtl[$name]}"
    rtl[$name]=$file
done

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

RESET_DOMAINS_TOP=$top RESET_DOMAINS_RTL="${rtl[*]}" RESET_DOMAINS_NETLIST=$work/netlist.json TMPDIR=/tmp \
    timeout 600 yosys -q -l "$work/netlist.log" -c tests/reset_domains/netlist.tcl >/dev/null \
    || fail "elaboration, see $work/netlist.log"
[[ -s $work/netlist.json ]] || fail "no netlist written"

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# Functional mode: test_mode is 0, so the test muxes pass the synchronized resets.
clock_args=()
for clock in $clocks; do
    clock_args+=(--clock "$clock")
done
python3 tests/reset_domains/check.py "$work/netlist.json" --top "$top" --reset "$reset" \
    --tie test_mode=0 "${clock_args[@]}" | tee "$work/report.txt"
