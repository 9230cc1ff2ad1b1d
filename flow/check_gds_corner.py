# ----------------------------------------------------------------------------
# check_gds_corner.py -- no layout below TopMetal1 in the reserved corner
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

import klayout.db as db

# The power mesh crosses the corner on these layers, every datatype.
ALLOWED_LAYERS = {126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}

# prBoundary and EdgeSeal.boundary each hold one box around the whole die.
# Such a box is the chip outline and is not counted, while a smaller shape
# on these layers marks a cell in the corner and is.
OUTLINE_LAYERS = {(189, None), (39, 4)}

LAYER_NAMES = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 8: "Metal1", 9: "Passiv",
    10: "Metal2", 14: "pSD", 19: "Via1", 26: "TRANS", 28: "SalBlock",
    29: "Via2", 30: "Metal3", 31: "NWell", 39: "EdgeSeal", 41: "dfpad",
    46: "PWell", 49: "Via3", 50: "Metal4", 51: "HeatTrans", 63: "TEXT",
    66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1",
    133: "TopVia2", 134: "TopMetal2", 160: "NoMetFiller", 189: "prBoundary",
}


class CornerError(Exception):
    pass


def layer_name(layer, datatype):
    return f"{LAYER_NAMES.get(layer, 'layer')} {layer}/{datatype}"


# ----------------------------------------------------------------------------
# Corner from the outline and the DEF
# ----------------------------------------------------------------------------

def corner_side(outline_path):
    pattern = re.compile(r"^\s*set\s+outline\(corner_side\)\s+(.*?)\s*$")
    try:
        with open(outline_path) as outline:
            for line in outline:
                match = pattern.match(line)
                if match is None:
                    continue
                try:
                    return float(match.group(1))
                except ValueError:
                    raise CornerError(f"{outline_path}: corner_side is not a number: {line.strip()}")
    except OSError as error:
        raise CornerError(f"cannot read {outline_path}: {error}")
    raise CornerError(f"{outline_path} sets no outline(corner_side)")


# The core box is the extent of the rows, since the floorplan cuts the rows
# only inside the corner and around macros, never on the core's edges.
def die_and_core(def_path):
    units = None
    die = None
    rows = []
    row_pattern = re.compile(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
    die_pattern = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;")
    try:
        with open(def_path) as def_file:
            for line in def_file:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    match = die_pattern.match(line)
                    if match is None:
                        raise CornerError(f"{def_path}: cannot read {line.strip()}")
                    die = [int(value) for value in match.groups()]
                elif line.startswith("ROW "):
                    match = row_pattern.match(line)
                    if match is None:
                        raise CornerError(f"{def_path}: cannot read {line.strip()}")
                    rows.append([int(value) for value in match.groups()])
                elif line.startswith("COMPONENTS"):
                    break
    except (OSError, UnicodeDecodeError) as error:
        raise CornerError(f"cannot read {def_path}: {error}")
    if units is None or die is None or not rows:
        raise CornerError(f"{def_path} lacks UNITS, DIEAREA or ROW lines")

    heights = sorted({row[1] for row in rows})
    pitch = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=None)
    if pitch is None:
        raise CornerError(f"{def_path} has a single row height, cannot size the core")
    left = min(row[0] for row in rows)
    bottom = min(row[1] for row in rows)
    right = max(row[0] + row[2] * row[4] for row in rows)
    top = max(row[1] for row in rows) + pitch
    die_box = db.DBox(*[value / units for value in die])
    core_box = db.DBox(left / units, bottom / units, right / units, top / units)
    return die_box, core_box


def reserved_corner(def_path, outline_path):
    side = corner_side(outline_path)
    die_box, core_box = die_and_core(def_path)
    corner = db.DBox(core_box.left, core_box.bottom, core_box.left + side, core_box.bottom + side)
    return die_box, core_box, corner


# ----------------------------------------------------------------------------
# Shapes in the corner
# ----------------------------------------------------------------------------

# A shape counts when it shares area with the corner box, so a shape that
# straddles the corner's edge counts and one that only abuts it from outside
# does not. A text counts when its origin lies inside or on the edge.
def corner_shapes(layout, cell, corner, die_box):
    corner_box = corner.to_itype(layout.dbu)
    corner_region = db.Region(corner_box)
    die_itype = die_box.to_itype(layout.dbu)
    counts = collections.Counter()
    outlines = collections.Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in ALLOWED_LAYERS:
            continue
        outline_layer = (info.layer, None) in OUTLINE_LAYERS or (info.layer, info.datatype) in OUTLINE_LAYERS
        shapes = cell.begin_shapes_rec_touching(index, corner_box)
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_text():
                inside = corner_box.contains(shapes.trans() * shape.text.trans.disp.to_p())
            else:
                polygon = shape.polygon
                inside = polygon is not None and not (db.Region(polygon.transformed(shapes.trans())) & corner_region).is_empty()
                if inside and outline_layer:
                    outline = db.Region(polygon.transformed(shapes.trans()))
                    if (db.Region(die_itype) - outline).is_empty():
                        outlines[(info.layer, info.datatype)] += 1
                        inside = False
            if inside:
                counts[(info.layer, info.datatype)] += 1
            shapes.next()
    return counts, outlines


# ----------------------------------------------------------------------------
# Command
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("outline")
    parser.add_argument("--top", default="rift_tcon")
    arguments = parser.parse_args()

    try:
        die_box, core_box, corner = reserved_corner(arguments.def_file, arguments.outline)
        layout = db.Layout()
        try:
            layout.read(arguments.gds)
        except RuntimeError as error:
            raise CornerError(f"cannot read {arguments.gds}: {error}")
        cell = layout.cell(arguments.top)
        if cell is None:
            raise CornerError(f"{arguments.gds} has no cell {arguments.top}")
        counts, outlines = corner_shapes(layout, cell, corner, die_box)
    except CornerError as error:
        print(f"check_gds_corner: FAIL: {error}")
        return 1

    print(f"check_gds_corner: {arguments.gds}, core {core_box}, corner {corner}")
    for (layer, datatype), count in sorted(outlines.items()):
        print(f"  {layer_name(layer, datatype):<24} {count:>8}  die outline, not counted")
    for (layer, datatype), count in sorted(counts.items()):
        print(f"  {layer_name(layer, datatype):<24} {count:>8}")
    total = sum(counts.values())
    if total:
        print(f"check_gds_corner: FAIL: {total} shapes outside TopMetal1, TopVia2 and TopMetal2 in the reserved corner")
        return 1
    print("check_gds_corner: PASS: only TopMetal1, TopVia2 and TopMetal2 in the reserved corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
