# ----------------------------------------------------------------------------
# check_tm2_wide_space.py -- the kit's rule TM2.bR on the chip GDS
# ----------------------------------------------------------------------------
#
# TM2.bR (the kit's layout rules, TopMetal2): the space between TopMetal2
# lines is at least 5.0 um where one of them is wider than 5.0 um and they
# run side by side for more than 50.0 um; inductor regions are exempt. The
# figures are read from the kit's rule values.
#
# The kit's DRC deck writes this rule as a shielded separation between
# TopMetal2 and its own wide part, so each wide line is in both inputs.
# Run on its own (TopMetal2 table, recommended rules on, deep and flat
# mode, KLayout 0.30.8) on a layout of two 12 um lines 4 um apart over 200
# um, the deck reports no TM2.bR marker, and the same separation without
# shielding reports the pair. Sign-off's drc check runs that deck, so this
# check measures the separation without shielding. Both orders of a pair
# give one marker area, so the areas are merged before they are counted.
# tests/tm2_wide_space/run.sh shows the check fail on bad layouts.

import argparse
import json
import os
import sys

import klayout.db as db

RULES_FILE    = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
TOPMETAL2     = (134, 0)
INDUCTOR      = (27, 0)
MARKERS_SHOWN = 20


class CheckError(Exception):
    pass


def rule_values():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CheckError("PDK_ROOT is not set")
    path = os.path.join(pdk_root, RULES_FILE)
    try:
        with open(path) as handle:
            rules = json.load(handle)["drc_rules"]
        return float(rules["TM2_bR"]), float(rules["TM2_bR_w"]), float(rules["TM2_bR_cr"])
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"no TM2.bR values in {path}: {error}")


def markers(gds, top, space, width, run):
    if not os.path.isfile(gds):
        raise CheckError(f"no GDS at {gds}")
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        raise CheckError(f"{gds} has no cell {top}")
    dbu = layout.dbu

    def region(number, datatype):
        index = layout.find_layer(number, datatype)
        if index is None:
            return db.Region()
        return db.Region(cell.begin_shapes_rec(index))

    metal = region(*TOPMETAL2)
    if metal.is_empty():
        raise CheckError(f"{gds} has no TopMetal2 shape")
    metal = (metal - region(*INDUCTOR)).merged()
    half = int(round(width / 2.0 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    pairs = metal.separation_check(wide, int(round(space / dbu)), False, db.Region.Projection, None,
                                   int(round(run / dbu)) + 1, None, False)
    areas = db.Region()
    for pair in pairs.each():
        areas.insert(pair.polygon(0))
    areas.merge()
    return metal.count(), wide.count(), [polygon.bbox() for polygon in areas.each()], dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", default="rift_tcon")
    arguments = parser.parse_args()

    try:
        space, width, run = rule_values()
        shapes, wide, places, dbu = markers(arguments.gds, arguments.top, space, width, run)
    except CheckError as error:
        print(f"check_tm2_wide_space: FAIL: {error}")
        return 1

    print(f"check_tm2_wide_space: {arguments.gds}: {shapes} TopMetal2 shapes, {wide} wider than {width} um; "
          f"space {space} um over a run of more than {run} um")
    if places:
        for box in places[:MARKERS_SHOWN]:
            centre = box.center()
            print(f"  TM2.bR at ({centre.x * dbu:.2f}, {centre.y * dbu:.2f}), "
                  f"{box.width() * dbu:.2f} x {box.height() * dbu:.2f} um")
        print(f"check_tm2_wide_space: FAIL: {len(places)} TM2.bR markers")
        return 1
    print("check_tm2_wide_space: PASS: no TM2.bR marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
