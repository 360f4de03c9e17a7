#!/usr/bin/env python3
"""Logic levels into the flip-flops of one hierarchy, from a synthesized netlist.

A LUT4, a LUT RAM read and a CCU2C entered on a data input count one level each.
The carry input of a CCU2C adds none, so an adder counts once however wide it is.
Flip-flop outputs, block RAM outputs, other cells and the top-level ports start a path.
"""
import argparse
import json
import re
import sys
from collections import defaultdict

COMBINATIONAL = {
    "LUT4": ({"A", "B", "C", "D"}, set()),
    "PFUMX": ({"ALUT", "BLUT", "C0"}, set()),
    "L6MUX21": ({"D0", "D1", "SD"}, set()),
    "CCU2C": ({"A0", "B0", "C0", "D0", "A1", "B1", "C1", "D1"}, {"CIN"}),
    "TRELLIS_DPR16X4": ({"RAD"}, set()),
}
ENDPOINT_PINS = ("DI", "CE", "LSR", "M")


def net_names(module):
    """A readable name for each bit, preferring names that yosys did not make up."""
    best = {}
    for name, net in module["netnames"].items():
        generated = "$" in name or "_TRELLIS_" in name or "_LUT4_" in name or "_CCU2C_" in name
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
            rank = (generated, net.get("hide_name", 0), len(label))
            if bit not in best or rank < best[bit][0]:
                best[bit] = (rank, label)
    return {bit: label for bit, (rank, label) in best.items()}


def analyse(module):
    drivers = {}
    loads = defaultdict(int)
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            direction = cell["port_directions"].get(port, "input")
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if direction == "output":
                    drivers[bit] = (name, cell)
                else:
                    loads[bit] += 1

    levels = {}

    def level(bit):
        if isinstance(bit, str) or bit not in drivers:
            return 0, bit
        if bit in levels:
            return levels[bit]
        # iterative depth-first walk, because the cones are deep for the recursion limit
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in levels:
                stack.pop()
                continue
            name, cell = drivers[top]
            kind = COMBINATIONAL.get(cell["type"])
            if kind is None:
                levels[top] = (0, top)
                stack.pop()
                continue
            data_pins, carry_pins = kind
            pending = []
            for port in data_pins | carry_pins:
                for source in cell["connections"].get(port, []):
                    if not isinstance(source, str) and source in drivers and source not in levels:
                        pending.append(source)
            if pending:
                stack.extend(pending)
                continue
            deepest = (0, top)
            for port in data_pins | carry_pins:
                step = 1 if port in data_pins else 0
                for source in cell["connections"].get(port, []):
                    if isinstance(source, str):
                        continue
                    depth, start = levels[source] if source in drivers else (0, source)
                    if depth + step > deepest[0]:
                        deepest = (depth + step, start)
            levels[top] = deepest
            stack.pop()
        return levels[bit]

    return drivers, loads, level


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="kk_top")
    parser.add_argument("--prefix", action="append", required=True, help="hierarchy of the endpoints, e.g. core.dispatcher.")
    parser.add_argument("--count", type=int, default=20)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    if args.top not in design["modules"]:
        sys.exit(f"netlist_levels: no module {args.top} in {args.netlist}")
    module = design["modules"][args.top]
    names = net_names(module)
    drivers, loads, level = analyse(module)

    # deepest pin of each register, grouped by register name without its index
    groups = {}
    for cell in module["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        register = names.get(cell["connections"]["Q"][0], "?")
        if not any(register.startswith(prefix) for prefix in args.prefix):
            continue
        group = re.sub(r"\[\d+\]$", "", register)
        for pin in ENDPOINT_PINS:
            for bit in cell["connections"].get(pin, []):
                if isinstance(bit, str):
                    continue
                depth, start = level(bit)
                entry = (depth, pin, names.get(start, str(start)), loads[bit], register)
                if group not in groups or entry[:1] > groups[group][:1]:
                    groups[group] = entry

    if not groups:
        sys.exit("netlist_levels: no flip-flop under " + ", ".join(args.prefix))
    ranked = sorted(groups.items(), key=lambda item: (-item[1][0], item[0]))
    print(f"{'levels':>6} {'pin':<4} {'loads':>5}  endpoint <- startpoint")
    for group, (depth, pin, start, fanout, register) in ranked[: args.count]:
        print(f"{depth:6d} {pin:<4} {fanout:5d}  {register} <- {start}")

    # reset and enable nets of the hierarchy with their loads
    control = defaultdict(set)
    for cell in module["cells"].values():
        if cell["type"] != "TRELLIS_FF":
            continue
        register = names.get(cell["connections"]["Q"][0], "?")
        if any(register.startswith(prefix) for prefix in args.prefix):
            for pin in ("LSR", "CE"):
                for bit in cell["connections"].get(pin, []):
                    if not isinstance(bit, str):
                        control[(pin, bit)].add(register)
    wide = sorted(control.items(), key=lambda item: -loads[item[0][1]])[:10]
    print()
    print(f"{'pin':<4} {'loads':>5} {'levels':>6}  net")
    for (pin, bit), registers in wide:
        print(f"{pin:<4} {loads[bit]:5d} {level(bit)[0]:6d}  {names.get(bit, str(bit))}")


if __name__ == "__main__":
    main()
