# ----------------------------------------------------------------------------
# check_bond_list.py -- bond list against the RTL top and layout
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

from pad_doc import (FUNCTION, PACKAGE_PINS, SUPPLY_CELLS, InputError, find_bond_pads, read_def,
                     read_macro_sizes, read_map, ring_position, die_side, span)

BONDED_PINS = 95
SUPPLY_COUNT = 4

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def read_ports(path, top):
    with open(path) as source:
        text = source.read()
    header = re.search(rf"^module\s+{top}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise InputError(f"{path}: no module {top} with a port list")
    ports = []
    for line in header.group(1).splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        port = re.fullmatch(r"(input|output|inout)\s+(?:wire|logic)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?", line)
        if not port:
            raise InputError(f"{path}: cannot read port line '{line}'")
        _, msb, lsb, name = port.groups()
        if msb is None:
            ports.append(name)
        else:
            low, high = sorted((int(msb), int(lsb)))
            ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
    if not ports:
        raise InputError(f"{path}: module {top} has no ports")
    return ports


def main():
    parser = argparse.ArgumentParser(description="Check the bond list against the RTL top and the layout.")
    parser.add_argument("--map", required=True, help="pad map, flow/pads.txt")
    parser.add_argument("--rtl", required=True, help="RTL file of the chip top")
    parser.add_argument("--top", default="rift_tcon", help="top module")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the bond pad size")
    arguments = parser.parse_args()

    try:
        pads = read_map(arguments.map)
        ports = read_ports(arguments.rtl, arguments.top)
        die, components = read_def(arguments.def_file, read_macro_sizes(arguments.lef))
        find_bond_pads(pads, components)
    except (InputError, OSError) as error:
        print(f"check_bond_list: cannot run: {error}")
        return 2

    # Ports and supplies
    supply_pads = [pad for pad in pads if pad["port"] in SUPPLY_CELLS]
    signal_pads = [pad for pad in pads if pad["port"] not in SUPPLY_CELLS]
    pins_per_port = Counter(pad["port"] for pad in signal_pads)
    for port in ports:
        if pins_per_port[port] != 1:
            fail(f"port {port} has {pins_per_port[port]} package pins")
    for port in sorted(set(pins_per_port) - set(ports)):
        fail(f"pad map port {port} is not a port of {arguments.top}")
    for pad in signal_pads:
        if pad["cell"] in SUPPLY_CELLS.values():
            fail(f"{pad['instance']} is a supply cell on port {pad['port']}")
    supplies = Counter(pad["port"] for pad in supply_pads)
    for supply in SUPPLY_CELLS:
        if supplies[supply] != SUPPLY_COUNT:
            fail(f"{supplies[supply]} {supply} pads, expected {SUPPLY_COUNT}")
    for pad in supply_pads:
        if pad["cell"] != SUPPLY_CELLS[pad["port"]]:
            fail(f"{pad['instance']} is {pad['cell']} on supply {pad['port']}")

    # Package pins
    instances = Counter(pad["instance"] for pad in pads)
    for instance, count in instances.items():
        if count != 1:
            fail(f"pad {instance} is listed {count} times")
    uses = Counter(pad["pin"] for pad in pads)
    for pin, count in sorted(uses.items()):
        if count != 1:
            fail(f"package pin {pin} is bonded {count} times")
        if not 1 <= pin <= PACKAGE_PINS:
            fail(f"package pin {pin} lies outside 1 to {PACKAGE_PINS}")
    if len(uses) != BONDED_PINS:
        fail(f"{len(uses)} package pins bonded, expected {BONDED_PINS}")
    open_pins = [pin for pin in range(1, PACKAGE_PINS + 1) if pin not in uses]

    # Pads in the layout
    mapped = {pad["cell_name"] for pad in pads}
    for name, component in sorted(components.items()):
        if component["master"] in FUNCTION and name not in mapped:
            fail(f"pad {name} in the DEF is not in the pad map")
    for side in ("south", "east", "north", "west"):
        listed = [pad for pad in pads if pad["side"] == side]
        for pad in listed:
            found = die_side(pad["centre"], die)
            if found != side:
                fail(f"{pad['instance']} is on the {found} side in the DEF, the pad map has {side}")
        axis = 0 if side in ("south", "north") else 1
        placed = sorted(listed, key=lambda pad: pad["centre"][axis])
        if [pad["instance"] for pad in placed] != [pad["instance"] for pad in listed]:
            fail(f"pad map order on the {side} side differs from the DEF")

    # Die order against pin order
    ring = sorted(pads, key=lambda pad: ring_position(pad["centre"], die))
    positions = [ring_position(pad["centre"], die) for pad in ring]
    if len(set(positions)) != len(positions):
        fail("two bond pads share one place in the DEF")
    descents = []
    for index, pad in enumerate(ring):
        following = ring[(index + 1) % len(ring)]
        if following["pin"] < pad["pin"]:
            descents.append((pad, following))
    if len(descents) != 1:
        for pad, following in descents:
            print(f"  counter-clockwise on the die {pad['instance']} (pin {pad['pin']}) "
                  f"is followed by {following['instance']} (pin {following['pin']})")
        fail(f"pin numbers fall at {len(descents)} places around the die, expected 1, so bond wires cross")

    print(f"check_bond_list: {len(pads)} pads, {len(ports)} ports of {arguments.top}, "
          f"supplies {', '.join(f'{supply} {supplies[supply]}' for supply in SUPPLY_CELLS)}")
    print(f"check_bond_list: {len(uses)} of {PACKAGE_PINS} pins bonded, open {span(open_pins) if open_pins else 'none'}, "
          f"die {die:.1f} um from {arguments.def_file}")
    if failures:
        print(f"check_bond_list: FAIL, {len(failures)} {'failure' if len(failures) == 1 else 'failures'}")
        return 1
    print("check_bond_list: PASS, pad order around the die follows package pin order")
    return 0


if __name__ == "__main__":
    sys.exit(main())
