#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh -- flow/check_tm2_wide_space.py on small layouts of two TopMetal2
# lines 200 um long: both 12 um wide and 4 um apart, and one 12 um and one
# 4 um wide and 4 um apart (each must fail with one marker); 12 um wide
# and 5 um apart, 4 um wide and 4 um apart (neither is wide), and 12 um
# wide and 4 um apart over 40 um (the run is short), which must pass.
# ----------------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/../.."

out=${TM2_TEST_DIR:-build/tests/tm2_wide_space}
mkdir -p "$out"

"$PYTHON_EXE" - "$out" <<'PY'
import sys
import klayout.db as db
for name, width, second, space, length in (("wide4", 12.0, 12.0, 4.0, 200.0), ("mixed4", 12.0, 4.0, 4.0, 200.0),
                                           ("wide5", 12.0, 12.0, 5.0, 200.0), ("narrow4", 4.0, 4.0, 4.0, 200.0),
                                           ("short4", 12.0, 12.0, 4.0, 40.0)):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("rift_tcon")
    layer = layout.layer(134, 0)
    top.shapes(layer).insert(db.DBox(0.0, 0.0, length, width))
    top.shapes(layer).insert(db.DBox(0.0, width + space, length, width + space + second))
    layout.write(f"{sys.argv[1]}/{name}.gds")
PY

failed=0
for name in wide4 mixed4; do
    if "$PYTHON_EXE" flow/check_tm2_wide_space.py "$out/$name.gds" > "$out/$name.txt" 2>&1; then
        echo "tm2_wide_space test: FAIL: $name passed"; failed=1
    elif ! grep -q "FAIL: 1 TM2.bR markers" "$out/$name.txt"; then
        echo "tm2_wide_space test: FAIL: $name did not give one marker"; cat "$out/$name.txt"; failed=1
    else
        echo "tm2_wide_space test: $name fails with one marker, as it must"
    fi
done
for name in wide5 narrow4 short4; do
    if ! "$PYTHON_EXE" flow/check_tm2_wide_space.py "$out/$name.gds" > "$out/$name.txt" 2>&1; then
        echo "tm2_wide_space test: FAIL: $name failed"; cat "$out/$name.txt"; failed=1
    else
        echo "tm2_wide_space test: $name passes, as it must"
    fi
done
if [ $failed -ne 0 ]; then echo "tm2_wide_space test: FAIL"; exit 1; fi
echo "tm2_wide_space test: PASS"
