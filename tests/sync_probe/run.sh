#!/bin/bash
# ----------------------------------------------------------------------------
# run.sh -- synchronizer reset probe of the testbench
# ----------------------------------------------------------------------------
# Builds the bench (tb/rift_tcon_tb.sv) with Verilator on the RTL, with
# rtl/sync_2ff.sv replaced by tests/sync_probe/sync_2ff_probe.sv, which can
# take the reset off the second flop of one synchronizer instance. It runs
# every bench run of design.json on the RTL as written, and then once with
# each synchronizer instance so changed, and reports which runs catch each.
# It fails if a run fails on the RTL as written, if the build or a run
# cannot complete, or if an instance matching PROBE_MUST survives every run.
#
#   tests/sync_probe/run.sh            all runs of design.json
#   PROBE_RUNS="+test=workload" ...    only the runs given (';' between runs)
#
# Results: build/checks/sync_probe/report.txt

set -euo pipefail

cd "$(dirname "$0")/../.."
work=${PROBE_DIR:-build/checks/sync_probe}
jobs=${PROBE_JOBS:-6}
must=${PROBE_MUST:-'u_hl_fifo\.g_pointer_sync\[[0-9]\]\.u_wr_sync$|u_hl_fifo\.u_ready_sync$'}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

fail() {
    echo "sync_probe: FAIL, $*"
    exit 1
}

command -v verilator >/dev/null || fail "no verilator"
command -v python3 >/dev/null || fail "no python3"
rm -rf "$work"
mkdir -p "$work"

# The probe's module copies the RTL's two flops; it is valid only while
# rtl/sync_2ff.sv keeps that body.
for line in 'stage1 <= RESET_VALUE;' 'q      <= RESET_VALUE;' 'stage1 <= d;' 'q      <= stage1;'; do
    grep -qF "$line" rtl/sync_2ff.sv || fail "rtl/sync_2ff.sv no longer holds '$line': update sync_2ff_probe.sv"
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

rtl=$(python3 -c '
import json
d = json.load(open("design.json"))
print(" ".join(f for f in d["files"] if f != "rtl/sync_2ff.sv"))') || fail "cannot read design.json"
if [[ -n ${PROBE_RUNS:-} ]]; then
    runs=$PROBE_RUNS
else
    runs=$(python3 -c '
import json
print(";".join(json.load(open("design.json"))["bench"]["plusargs"]))') || fail "cannot read the bench runs of design.json"
fi
[[ -n $runs ]] || fail "no bench runs"

timeout 1200 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
    --x-initial unique --x-assign unique -O1 -j 4 \
    --Mdir "$work/obj" --top-module rift_tcon_tb -o bench -Itb -Irtl \
    tests/sync_probe/models.sv \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    tests/sync_probe/sync_2ff_probe.sv $rtl tb/rift_tcon_tb.sv \
    >"$work/build.log" 2>&1 || fail "build, see $work/build.log"
[[ -x $work/obj/bench ]] || fail "no bench binary, see $work/build.log"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# one run: PROBE (or 'none') and the run's arguments; prints PROBE|RUN|result
cat >"$work/one.sh" <<'EOF'
#!/bin/bash
probe=$1; shift
run="$*"
arg=()
[[ $probe == none ]] || arg=("+probe_sync=$probe")
out=$(timeout 300 "$BENCH" +verilator+seed+1 $run +period_ns=8.333 "${arg[@]}" 2>&1)
if grep -q '^BENCH PASS' <<<"$out"; then result=pass
elif grep -q '^BENCH FAIL' <<<"$out"; then result=fail
else result=broken
fi
echo "$probe|$run|$result"
EOF
chmod +x "$work/one.sh"
export BENCH=$work/obj/bench

# instances
"$BENCH" +test=none +probe_list 2>&1 | sed -n 's/^PROBE SYNC //p' >"$work/instances.txt" || true
count=$(wc -l <"$work/instances.txt")
[[ $count -gt 0 ]] || fail "the bench lists no synchronizer instance"

IFS=';' read -r -a run_list <<<"$runs"
{
    for run in "${run_list[@]}"; do echo "none $run"; done
    while read -r inst; do
        for run in "${run_list[@]}"; do echo "$inst $run"; done
    done <"$work/instances.txt"
} >"$work/jobs.txt"
xargs -P "$jobs" -L 1 "$work/one.sh" <"$work/jobs.txt" >"$work/results.txt" \
    || fail "a run did not complete"
[[ $(wc -l <"$work/results.txt") -eq $(wc -l <"$work/jobs.txt") ]] || fail "results missing"

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

MUST=$must python3 - "$work" <<'EOF' || exit 1
import os, re, sys
work = sys.argv[1]
must = re.compile(os.environ["MUST"])
instances = [l.strip() for l in open(f"{work}/instances.txt") if l.strip()]
results = {}
for line in open(f"{work}/results.txt"):
    probe, run, result = line.rstrip("\n").split("|")
    results.setdefault(probe, []).append((run, result))
bad = [r for r in results.get("none", []) if r[1] != "pass"]
broken = [(p, r) for p, rs in results.items() if p != "none" for r in rs if r[1] == "broken"]
lines = ["synchronizer reset probe: second flop without reset, one instance at a time",
         f"runs: {len(results.get('none', []))}, instances: {len(instances)}", ""]
caught = 0
missed_must = []
for inst in instances:
    hits = [run for run, result in results.get(inst, []) if result == "fail"]
    short = inst.replace("rift_tcon_tb.dut.", "")
    if hits:
        caught += 1
        lines.append(f"caught    {short}: {', '.join(h.replace('+test=', '') for h in hits)}")
    else:
        lines.append(f"survives  {short}")
        if must.search(inst):
            missed_must.append(short)
lines += ["", f"{caught} of {len(instances)} caught"]
open(f"{work}/report.txt", "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
status = 0
for run, result in bad:
    print(f"sync_probe: FAIL, run {run} gives {result} on the RTL as written")
    status = 1
for probe, (run, result) in broken:
    print(f"sync_probe: FAIL, run {run} with {probe} ended without a verdict")
    status = 1
for short in missed_must:
    print(f"sync_probe: FAIL, {short} survives every run")
    status = 1
if status == 0:
    print(f"sync_probe: PASS, {caught} of {len(instances)} caught, every instance named by PROBE_MUST caught")
sys.exit(status)
EOF
