# ----------------------------------------------------------------------------
# pad_doc.py -- writes doc/pads.rst from the pad map and DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys
import textwrap
from collections import OrderedDict

SIDES = OrderedDict([
    ("south", "west to east"),
    ("east", "south to north"),
    ("north", "west to east"),
    ("west", "south to north"),
])

FUNCTION = {
    "sg13g2_IOPadIn": "input",
    "sg13g2_IOPadOut16mA": "output, 16 mA",
    "sg13g2_IOPadVdd": "core supply",
    "sg13g2_IOPadVss": "core ground",
    "sg13g2_IOPadIOVdd": "I/O supply",
    "sg13g2_IOPadIOVss": "I/O ground",
}

SUPPLY_CELLS = OrderedDict([
    ("VDD", "sg13g2_IOPadVdd"),
    ("VSS", "sg13g2_IOPadVss"),
    ("IOVDD", "sg13g2_IOPadIOVdd"),
    ("IOVSS", "sg13g2_IOPadIOVss"),
])

# ----------------------------------------------------------------------------
# Package
# ----------------------------------------------------------------------------

PACKAGE = "LQFP-100"
PACKAGE_PINS = 100
PINS_PER_SIDE = 25

# Pins count counter-clockwise seen from the top, pin 1 at the upper end of
# the left side. The die is mounted north up, so each package side faces the
# die side of the same name.
PACKAGE_SIDES = ("west", "south", "east", "north")
PACKAGE_SIDE_NAMES = {"west": "left", "south": "bottom", "east": "right", "north": "top"}

NUMBER_WORDS = {1: "one", 2: "two", 3: "three", 4: "four", 5: "five", 6: "six"}


class InputError(Exception):
    pass


def package_side(pin):
    return PACKAGE_SIDES[(pin - 1) // PINS_PER_SIDE]


# ----------------------------------------------------------------------------
# Pad map
# ----------------------------------------------------------------------------

def read_map(path):
    pads = []
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: expected side, zone, instance, cell, port and pin, got '{line.strip()}'")
            side, zone, instance, cell, port, pin = fields
            if side not in SIDES or zone not in ("corner", "edge") or cell not in FUNCTION or not pin.isdigit():
                raise InputError(f"{path}:{number}: cannot read '{line.strip()}'")
            pads.append({"side": side, "zone": zone, "instance": instance, "cell": cell,
                         "port": port, "pin": int(pin), "line": number})
    if not pads:
        raise InputError(f"{path}: no pads")
    return pads


def by_side(pads):
    sides = OrderedDict((side, []) for side in SIDES)
    for pad in pads:
        sides[pad["side"]].append(pad)
    return sides


def counter_clockwise(pads):
    sides = by_side(pads)
    return sides["south"] + sides["east"] + sides["north"][::-1] + sides["west"][::-1]


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as source:
            for line in source:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif fields[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(fields[1]), float(fields[3]))
    if not sizes:
        raise InputError(f"no macro size in {' '.join(paths)}")
    return sizes


def read_def(path, sizes):
    with open(path) as source:
        text = source.read()
    if not re.search(r"^END DESIGN", text, re.M):
        raise InputError(f"{path}: no END DESIGN, the file is incomplete")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not area or not section:
        raise InputError(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    unit = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / unit for value in area.groups())
    if x0 != 0 or y0 != 0 or x1 != y1:
        raise InputError(f"{path}: die area is not a square at the origin")

    components = {}
    statements = [statement.strip() for statement in section.group(2).split(";") if statement.strip()]
    if len(statements) != int(section.group(1)):
        raise InputError(f"{path}: {len(statements)} components read, the section declares {section.group(1)}")
    for statement in statements:
        fields = statement.split()
        if fields[0] != "-":
            raise InputError(f"{path}: cannot read component '{statement[:80]}'")
        name, master = fields[1], fields[2]
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place or master not in sizes:
            components[name] = {"master": master, "centre": None}
            continue
        width, height = sizes[master]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        components[name] = {
            "master": master,
            "centre": (int(place.group(1)) / unit + width / 2, int(place.group(2)) / unit + height / 2),
        }
    return x1, components


def find_bond_pads(pads, components):
    # place_bondpad names each bond pad IO_BOND_ and the pad cell's own name.
    for pad in pads:
        for name in (pad["instance"], pad["instance"] + ".u_cell"):
            if name in components:
                break
        else:
            raise InputError(f"pad {pad['instance']} is not in the DEF")
        if components[name]["master"] != pad["cell"]:
            raise InputError(f"pad {name} is {components[name]['master']} in the DEF, the pad map has {pad['cell']}")
        bond = components.get("IO_BOND_" + name)
        if not bond or not bond["centre"]:
            raise InputError(f"pad {name} has no placed bond pad of known size in the DEF")
        pad["cell_name"] = name
        pad["centre"] = bond["centre"]


def die_side(centre, die):
    x, y = centre
    distances = {"south": y, "east": die - x, "north": die - y, "west": x}
    return min(distances, key=distances.get)


def ring_position(centre, die):
    # Distance along the die edge, counter-clockwise from the lower-left corner.
    x, y = centre
    side = die_side(centre, die)
    offset = {"south": x, "east": die + y, "north": 3 * die - x, "west": 4 * die - y}
    return offset[side]


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def span(numbers):
    runs = []
    for number in numbers:
        if runs and number == runs[-1][-1] + 1:
            runs[-1].append(number)
        else:
            runs.append([number])
    parts = []
    for run in runs:
        parts += [f"{run[0]} to {run[-1]}"] if len(run) > 2 else [str(number) for number in run]
    return words(parts)


def words(items):
    items = list(items)
    return items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]


def title(text, lines):
    lines += [text, "=" * len(text), ""]


def paragraph(lines, text):
    lines += textwrap.wrap(text, width=76) + [""]


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def open_pin_reason(pads, open_pins):
    # The reasons written below hold only for open pins that sit between the
    # two corner zones, in front of the reserved corner.
    ring = counter_clockwise(pads)
    last_west = ring[-1]
    first_south = ring[0]
    if last_west["zone"] != "corner" or first_south["zone"] != "corner":
        raise InputError("the ring does not start and end in the corner zones")
    expected = [pin for pin in range(last_west["pin"] + 1, first_south["pin"])]
    if sorted(open_pins) != expected:
        raise InputError(f"open pins {span(open_pins)} are not the pins between {last_west['instance']} "
                       f"and {first_south['instance']}, which the document's reasons cover")
    return last_west, first_south


def write_document(pads, die, out_path):
    sides = by_side(pads)
    ring = counter_clockwise(pads)
    total = len(pads)
    pins = {pad["pin"]: pad for pad in pads}
    if len(pins) != total or min(pins) < 1 or max(pins) > PACKAGE_PINS:
        raise InputError("package pins are used twice or lie outside 1 to 100, run check_bond_list.py")
    open_pins = [pin for pin in range(1, PACKAGE_PINS + 1) if pin not in pins]
    last_west, first_south = open_pin_reason(pads, open_pins)
    corner_pins = [pin for pin in open_pins if pin % PINS_PER_SIDE in (0, 1)]
    corner_pads = [pad for pad in pads if pad["zone"] == "corner"]
    if not corner_pins or any(pad["cell"] not in ("sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss") for pad in corner_pads):
        raise InputError("the reasons for the open pins need corner pins open and only I/O supply pads in the corner zones")

    depths = sorted({round(min(pad["centre"][0], pad["centre"][1], die - pad["centre"][0], die - pad["centre"][1]), 1)
                     for pad in pads})
    depth_text = f"{depths[0]:.1f} um" if len(depths) == 1 else f"{depths[0]:.1f} to {depths[-1]:.1f} um"

    pitches = {"corner": [], "edge": []}
    for side, entries in sides.items():
        axis = 0 if side in ("south", "north") else 1
        for zone in pitches:
            centres = [pad["centre"][axis] for pad in entries if pad["zone"] == zone]
            pitches[zone] += [later - earlier for earlier, later in zip(centres, centres[1:])]
    corner_pitch = f"{min(pitches['corner']):.0f} um"
    edge_pitch = f"{min(pitches['edge']):.0f} to {max(pitches['edge']):.0f} um"

    out = [
        ".. ----------------------------------------------------------------------------",
        ".. pads.rst -- pad map and bond list",
        ".. ----------------------------------------------------------------------------",
        "",
        ".. Generated by flow/pad_doc.py from flow/pads.txt and the placed DEF.",
        ".. Edit those and run make pads-doc, never this file.",
        "",
        "======================================",
        "rift-tcon pad map and bond list",
        "======================================",
        "",
    ]

    # Pad ring
    title("1 Pad ring", out)
    paragraph(out, f"The chip has {total} pads in one ring of IHP SG13G2 I/O cells on a die "
              f"{die:.1f} um square. Each pad cell is 80 um wide and 180 um deep, with a 70 um bond "
              f"pad outside it whose centre lies {depth_text} inside the die edge. I/O fillers close every "
              "gap and corner cells close the ring. Pad supplies are joined by abutment, and the core ring "
              "takes its supply from the VDD and VSS pads.")
    paragraph(out, "The lower-left corner of the core, 400 x 400 um, is reserved for blocks that are added "
              "later. On the south and west sides only I/O supply pads and fillers stand in front of it, "
              f"at a pitch of {corner_pitch}. The other pads of a side are spread evenly over the rest of "
              f"the row, at a pitch of {edge_pitch} depending on the side.")
    paragraph(out, "The following table gives the pads on each side and the package pins they are bonded to.")
    rows = []
    for side, entries in sides.items():
        signals = sum(1 for pad in entries if pad["cell"] not in SUPPLY_CELLS.values())
        side_pins = [pad["pin"] for pad in ring if pad["side"] == side]
        rows.append((side, len(entries), signals, len(entries) - signals, span(side_pins)))
    rows.append(("total", total, sum(row[2] for row in rows), sum(row[3] for row in rows), ""))
    out += table(("Side", "Pads", "Signal", "Supply", "Package pins"), rows)
    out.append("")

    # Package
    title("2 Package", out)
    paragraph(out, f"The chip is assembled in an {PACKAGE} package with {PINS_PER_SIDE} pins a side. Pins "
              "are numbered counter-clockwise seen from the top, with pin 1 at the upper end of the left "
              "side. The die is mounted with its north edge toward pins 76 to 100, so its west, south, east "
              "and north pads face pins 1 to 25, 26 to 50, 51 to 75 and 76 to 100. Pad order around the die "
              "runs counter-clockwise in the same direction as the pin numbers, so no two bond wires cross.")
    paragraph(out, f"Of the {PACKAGE_PINS} pins, {total} are bonded, each to exactly one pad. The supply "
              "pins are given in the following table.")
    rows = []
    for supply, cell in SUPPLY_CELLS.items():
        supply_pins = sorted(pad["pin"] for pad in pads if pad["port"] == supply)
        rows.append((supply, FUNCTION[cell], cell, len(supply_pins), ", ".join(map(str, supply_pins))))
    out += table(("Supply", "Function", "Cell", "Pads", "Package pins"), rows)
    out.append("")

    crossing = sorted((pad for pad in ring if package_side(pad["pin"]) != pad["side"]), key=lambda pad: pad["pin"])
    if crossing:
        paragraph(out, "A die side can hold more pads than its package side has pins. The end pads of such "
                  "a side are bonded to the first pins around the package corner, as listed in the "
                  "following table.")
        rows = [(pad["pin"], PACKAGE_SIDE_NAMES[package_side(pad["pin"])], pad["cell_name"], pad["port"], pad["side"])
                for pad in crossing]
        out += table(("Pin", "Package side", "Pad instance", "Signal or supply", "Die side"), rows)
        out.append("")

    paragraph(out, f"Pins {span(open_pins)} are left open. The following table gives their places.")
    rows = []
    for pin in open_pins:
        place = "corner pin" if pin in corner_pins else "next to the corner"
        rows.append((pin, PACKAGE_SIDE_NAMES[package_side(pin)], place))
    out += table(("Pin", "Package side", "Place"), rows)
    out.append("")
    paragraph(out, "The open pins stand on both sides of the package's lower-left corner, in front of the "
              "reserved corner of the die. The pad row there holds only the "
              f"{NUMBER_WORDS[len(corner_pads)]} I/O supply pads of the corner zones, at a pitch of "
              f"{corner_pitch} against at most {max(pitches['edge']):.0f} um on the rest of the ring, so this "
              "is where the ring has fewer pads than the package has pins. Leaving the pins open here lets "
              "every other pad bond to a pin close to the one it faces, with wires near the radial "
              f"direction. The corner pads {last_west['instance']} and {first_south['instance']} take pins "
              f"{last_west['pin']} and {first_south['pin']}, the nearest pins on either side. Corner pins "
              f"carry the longest lead fingers, so leaving pins {span(corner_pins)} open also removes "
              f"{NUMBER_WORDS[len(corner_pins)]} of the longest bond wires of the package.")

    # Bond list
    title("3 Bond list", out)
    paragraph(out, "The bond list gives every package pin in order with the pad bonded to it. The centre "
              "is that of the bond pad, in um from the die's lower-left corner, as placed in the layout.")
    rows = []
    for pin in range(1, PACKAGE_PINS + 1):
        side = PACKAGE_SIDE_NAMES[package_side(pin)]
        if pin not in pins:
            rows.append((pin, side, "open", "", "", "", ""))
            continue
        pad = pins[pin]
        x, y = pad["centre"]
        rows.append((pin, side, pad["cell_name"], pad["port"], pad["side"], f"{x:.1f}", f"{y:.1f}"))
    out += table(("Pin", "Package side", "Pad instance", "Signal or supply", "Die side", "Centre x", "Centre y"), rows)
    out.append("")

    # Sides
    for number, (side, direction) in enumerate(SIDES.items(), start=4):
        title(f"{number} {side.capitalize()} side", out)
        paragraph(out, f"The {side} pads are numbered {direction} in the following table.")
        rows = []
        for order, pad in enumerate(sides[side], start=1):
            place = "reserved corner" if pad["zone"] == "corner" else ""
            rows.append((order, pad["port"], FUNCTION[pad["cell"]], pad["cell"], pad["instance"], pad["pin"], place))
        out += table(("No.", "Signal", "Function", "Cell", "Instance", "Pin", "Faces"), rows)
        out.append("")

    with open(out_path, "w") as target:
        target.write("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description="Write the pad map and bond list.")
    parser.add_argument("--map", required=True, help="pad map, flow/pads.txt")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the bond pad size")
    parser.add_argument("--out", required=True, help="document to write")
    arguments = parser.parse_args()
    try:
        pads = read_map(arguments.map)
        sizes = read_macro_sizes(arguments.lef)
        die, components = read_def(arguments.def_file, sizes)
        find_bond_pads(pads, components)
        write_document(pads, die, arguments.out)
    except (InputError, OSError) as error:
        sys.exit(f"pad_doc: {error}")


if __name__ == "__main__":
    main()
