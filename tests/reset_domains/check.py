#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check.py -- asynchronous reset sources by clock domain
# ----------------------------------------------------------------------------

import argparse
import json
import sys

# ----------------------------------------------------------------------------
# Cell kinds
# ----------------------------------------------------------------------------

# Flop types with their clock pin and asynchronous control pins
FLOPS = {
    "$adff":   ("CLK", ["ARST"]),
    "$adffe":  ("CLK", ["ARST"]),
    "$aldff":  ("CLK", ["ALOAD"]),
    "$aldffe": ("CLK", ["ALOAD"]),
    "$dffsr":  ("CLK", ["SET", "CLR"]),
    "$dffsre": ("CLK", ["SET", "CLR"]),
    "$dff":    ("CLK", []),
    "$dffe":   ("CLK", []),
    "$sdff":   ("CLK", []),
    "$sdffe":  ("CLK", []),
    "$sdffce": ("CLK", []),
}

# Cells passed through on the way to a source: type, input pin, inverting
PASS = {
    "$pos":           ("A", False),
    "$buf":           ("A", False),
    "$not":           ("A", True),
    "$logic_not":     ("A", True),
    "sg13g2_IOPadIn": ("pad", False),
}

# Clock gates pass the clock, not a reset
CLOCK_PASS = {
    "sg13g2_slgcp_1": ("CLK", False),
}

# Muxes with a select that is constant in functional mode
MUXES = {
    "$mux":          ("S", "A", "B"),
    "sg13g2_mux2_2": ("S", "A0", "A1"),
}


def fail(message):
    print(f"reset_domains: FAIL, {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, module, ties):
        self.cells = module.get("cells", {})
        self.ports = module.get("ports", {})
        self.ties = ties
        self.driver = {}
        self.names = {}

        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)

        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.driver[bit] = ("cell", name, pin, index)

        # Named nets first, so that a register reads in RTL names
        for hidden in (False, True):
            for name, net in module.get("netnames", {}).items():
                if bool(net.get("hide_name", 0)) != hidden:
                    continue
                for index, bit in enumerate(net["bits"]):
                    if isinstance(bit, int) and bit not in self.names:
                        label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                        self.names[bit] = label

    def name(self, bit):
        return self.names.get(bit, f"net {bit}")

    def flop_name(self, cell_name):
        cell = self.cells[cell_name]
        bits = [bit for bit in cell["connections"].get("Q", []) if isinstance(bit, int)]
        if not bits:
            return cell_name
        first = self.name(bits[0])
        if len(bits) == 1:
            return first
        return f"{first.split('[')[0]} ({len(bits)} bits)"

    def pin(self, cell_name, pin, index):
        bits = self.cells[cell_name]["connections"][pin]
        return bits[index] if index < len(bits) else bits[0]

    # Follow a bit back through buffers, inverters and muxes with a constant
    # select. The result is a constant, a port, a flop or another cell.
    def trace(self, bit, clock=False):
        inverted = False
        seen = set()
        while True:
            if not isinstance(bit, int):
                value = {"0": 0, "1": 1}.get(bit)
                if value is None:
                    return ("undriven", bit, inverted)
                return ("const", value ^ inverted, inverted)
            if bit in seen:
                return ("loop", self.name(bit), inverted)
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None:
                return ("undriven", self.name(bit), inverted)
            if source[0] == "port":
                _, port, index = source
                if port in self.ties:
                    return ("const", self.ties[port] ^ inverted, inverted)
                return ("port", port, inverted)
            _, cell_name, pin, index = source
            cell_type = self.cells[cell_name]["type"]
            passes = dict(PASS)
            if clock:
                passes.update(CLOCK_PASS)
            single = len(self.cells[cell_name]["connections"].get("A", [0])) == 1
            if cell_type in passes and (cell_type != "$logic_not" or single):
                input_pin, inverting = passes[cell_type]
                bit = self.pin(cell_name, input_pin, index)
                inverted ^= inverting
            elif cell_type in MUXES:
                select_pin, low_pin, high_pin = MUXES[cell_type]
                select = self.trace(self.pin(cell_name, select_pin, 0))
                if select[0] != "const":
                    return ("mux", cell_name, inverted)
                bit = self.pin(cell_name, high_pin if select[1] else low_pin, index)
            elif cell_type in FLOPS:
                return ("flop", cell_name, inverted)
            else:
                return ("cell", cell_name, inverted)

    def clock_of(self, cell_name):
        clock_pin = FLOPS[self.cells[cell_name]["type"]][0]
        source = self.trace(self.cells[cell_name]["connections"][clock_pin][0], clock=True)
        if source[0] == "port":
            return source[1]
        if source[0] == "flop":
            return f"output of {self.flop_name(source[1])}"
        return f"{source[0]} {source[1]}"

    # Ports and flops in the fan-in of a gate, for the report
    def fan_in(self, cell_name, limit=200):
        found = []
        pending = [cell_name]
        visited = set()
        while pending and len(visited) < limit:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            cell = self.cells[current]
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) != "input":
                    continue
                for bit in bits:
                    source = self.driver.get(bit) if isinstance(bit, int) else None
                    if source is None:
                        continue
                    if source[0] == "port" and source[1] in self.ties:
                        label = f"port {source[1]} (tied to {self.ties[source[1]]})"
                    elif source[0] == "port":
                        label = f"port {source[1]}"
                    elif self.cells[source[1]]["type"] in FLOPS:
                        label = f"flop {self.flop_name(source[1])} ({self.clock_of(source[1])})"
                    else:
                        pending.append(source[1])
                        continue
                    if label not in found:
                        found.append(label)
        return found

    def describe(self, source):
        kind, what, _ = source
        if kind == "port":
            return f"port {what}"
        if kind == "flop":
            return f"flop {self.flop_name(what)} ({self.clock_of(what)})"
        if kind in ("cell", "mux"):
            cell = self.cells[what]
            outputs = [bits[0] for pin, bits in cell["connections"].items()
                       if cell.get("port_directions", {}).get(pin) == "output" and isinstance(bits[0], int)]
            net = self.name(outputs[0]) if outputs else what
            inputs = ", ".join(self.fan_in(what)) or "nothing"
            return f"{cell['type']} driving {net}, from {inputs}"
        if kind == "const":
            return f"constant {what}"
        return f"{kind} {what}"


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reset", required=True)
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--tie", action="append", default=[])
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {args.netlist}: {error}")
    module = design.get("modules", {}).get(args.top)
    if module is None:
        fail(f"no module {args.top} in {args.netlist}")

    ties = {}
    for tie in args.tie:
        port, _, value = tie.partition("=")
        ties[port] = int(value)
    for port in list(ties) + [args.reset] + args.clock:
        if port not in module.get("ports", {}):
            fail(f"{args.top} has no port {port}")
    if not args.clock:
        fail("no clock given")

    netlist = Netlist(module, ties)
    checked = 0
    failures = []
    clocks_seen = {}

    for cell_name in sorted(netlist.cells):
        cell = netlist.cells[cell_name]
        if cell["type"] not in FLOPS:
            continue
        controls = FLOPS[cell["type"]][1]
        if not controls:
            continue
        clock = netlist.clock_of(cell_name)
        width = len(cell["connections"]["Q"])
        checked += width
        clocks_seen[clock] = clocks_seen.get(clock, 0) + width

        problems = []
        for pin in controls:
            active = int(cell["parameters"].get(f"{pin}_POLARITY", "1"), 2) & 1
            bits = []
            for bit in cell["connections"][pin]:
                if bit not in bits:
                    bits.append(bit)
            for bit in bits:
                source = netlist.trace(bit)
                if source[0] == "const" and source[1] != active:
                    continue
                if source[0] == "port" and source[1] == args.reset:
                    continue
                if source[0] == "flop" and netlist.clock_of(source[1]) == clock:
                    continue
                problem = netlist.describe(source)
                if problem not in problems:
                    problems.append(problem)
        for problem in problems:
            failures.append(f"{netlist.flop_name(cell_name)} ({clock}): reset from {problem}")

    for line in failures:
        print(f"reset_domains: FAIL {line}")

    for clock in sorted(clocks_seen):
        print(f"reset_domains: {clocks_seen[clock]:6d} flops with an asynchronous reset on {clock}")
    print(f"reset_domains: {checked} flops checked, {len(failures)} failed")

    verdict = not failures
    if checked == 0:
        print("reset_domains: FAIL, no flop with an asynchronous reset in the netlist")
        verdict = False
    for clock in args.clock:
        if clock not in clocks_seen:
            print(f"reset_domains: FAIL, no flop with an asynchronous reset on clock {clock}")
            verdict = False

    print(f"reset_domains: {'PASS' if verdict else 'FAIL'}")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
