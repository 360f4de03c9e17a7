#!/usr/bin/env python3
"""Worst setup paths of one clock, traced through nextpnr's own delays.

The detailed net timings of a nextpnr 0.11 report hold the arrival time at
each timing endpoint, not the delay of each net, so the net and cell delays
are read from the SDF that nextpnr writes for the same routed design. The
report's critical paths and endpoint arrivals are then used to check them.
"""
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# agreement with nextpnr's critical path of each clock
TOLERANCE_NS = 0.05
TOLERANCE_SHARE = 0.01

# SDF against the report's own steps and arrivals, rounded to the picosecond
EXACT_NS = 0.0015

# causes, in order of precedence after the name rules
CARRY_ARCS = 4
HOP_SHARE = 0.25
HOP_FANOUT = 16
HOP_SPAN = 40
DEEP_LEVELS = 7

CELL_KINDS = {
    "TRELLIS_FF": "FF",
    "TRELLIS_COMB": "LUT",
    "TRELLIS_RAMW": "LUT RAM",
    "DP16KD": "DP16KD",
    "TRELLIS_IO": "IO",
    "IOLOGIC": "IO",
    "SIOLOGIC": "IO",
    "DCCA": "clock",
    "DCSC": "clock",
    "EHXPLLL": "clock",
    "CLKDIVF": "clock",
    "ECLKSYNCB": "clock",
    "ECLKBRIDGECS": "clock",
    "TRELLIS_ECLKBUF": "clock",
    "USRMCLK": "IO",
}

CARRY_PORTS = {"FCI", "FCO"}
LUT_INPUTS = {"A", "B", "C", "D"}


class Failure(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(pin):
    match = re.fullmatch(r"((?:\\.|[^\\])*)/((?:\\.|[^\\/])+)", pin)
    if not match:
        raise Failure(f"SDF pin {pin} has no instance/port divider")
    return unescape(match.group(1)), unescape(match.group(2))


def worst_of(triple):
    # nextpnr times setup on the max field, which can be below min on some routes
    values = triple.split(":")
    if not values[-1]:
        raise Failure(f"SDF delay ({triple}) has no max value")
    return float(values[-1]) / 1000.0


# sdf
TOKEN = r"((?:\\.|[^\s\\()])+)"
EDGE_PORT = r"(?:\((?:posedge|negedge) " + TOKEN + r"\)|" + TOKEN + r")"
TRIPLE = r"\(([-\d.:]*)\)"
INTERCONNECT = re.compile(r"\(INTERCONNECT " + TOKEN + " " + TOKEN + " " + TRIPLE + r"(?: " + TRIPLE + r")?\)$")
IOPATH = re.compile(r"\(IOPATH " + EDGE_PORT + " " + TOKEN + " " + TRIPLE + r"(?: " + TRIPLE + r")?\)$")
SETUPHOLD = re.compile(r"\(SETUPHOLD \((posedge|negedge) " + TOKEN + r"\) \((posedge|negedge) " + TOKEN + r"\) "
                       + TRIPLE + " " + TRIPLE + r"\)$")
CELLTYPE = re.compile(r'\(CELLTYPE "([^"]*)"\)$')
INSTANCE = re.compile(r"\(INSTANCE ?(.*)\)$")
STRUCTURE = re.compile(r'\((DELAYFILE|SDFVERSION|DESIGN|VENDOR|PROGRAM|DIVIDER|CELL|DELAY|ABSOLUTE|TIMINGCHECK)\b.*$|\)+$')


def read_sdf(path):
    routes = {}
    arcs = defaultdict(dict)
    checks = defaultdict(dict)
    instance = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            if line.startswith("(INTERCONNECT"):
                match = INTERCONNECT.match(line)
                if not match:
                    raise Failure(f"{path}:{number}: unparsed INTERCONNECT line")
                routes[split_pin(match.group(2))] = (split_pin(match.group(1)), worst_of(match.group(3)))
            elif line.startswith("(IOPATH"):
                match = IOPATH.match(line)
                if not match or instance is None:
                    raise Failure(f"{path}:{number}: unparsed IOPATH line")
                source = unescape(match.group(1) or match.group(2))
                arcs[instance][(source, unescape(match.group(3)))] = worst_of(match.group(4))
            elif line.startswith("(SETUPHOLD"):
                match = SETUPHOLD.match(line)
                if not match or instance is None:
                    raise Failure(f"{path}:{number}: unparsed SETUPHOLD line")
                data, edge, clock = unescape(match.group(2)), match.group(3), unescape(match.group(4))
                setup = worst_of(match.group(5))
                previous = checks[instance].get(data)
                if previous and previous[0] != clock:
                    raise Failure(f"{path}:{number}: {instance}.{data} is checked against two clocks")
                checks[instance][data] = (clock, edge, max(setup, previous[2] if previous else setup))
            elif line.startswith("(TIMESCALE"):
                if line != "(TIMESCALE 1ps)":
                    raise Failure(f"{path}:{number}: timescale is not 1ps")
            elif line.startswith("(INSTANCE"):
                match = INSTANCE.match(line)
                if not match:
                    raise Failure(f"{path}:{number}: unparsed INSTANCE line")
                instance = unescape(match.group(1).strip())
            elif CELLTYPE.match(line) or STRUCTURE.match(line):
                continue
            else:
                raise Failure(f"{path}:{number}: unparsed SDF line: {line[:80]}")
    if not routes:
        raise Failure(f"{path} has no INTERCONNECT delays")
    return routes, arcs, checks


# routed netlist
def mode_of(kind, parameters):
    if kind == "DP16KD":
        widths = [str(int(parameters.get(f"DATA_WIDTH_{side}", "0"), 2)) for side in "AB"]
        registers = [parameters.get(f"REGMODE_{side}", "NOREG") for side in "AB"]
        return "x".join(widths) + " " + "/".join(registers)
    if kind == "TRELLIS_COMB":
        return parameters.get("MODE", "LOGIC")
    return parameters.get("MODE", "")


def read_netlist(path):
    with open(path) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    tops = [module for module in modules.values() if module.get("cells")]
    if len(tops) != 1:
        raise Failure(f"{path} does not hold exactly one routed module")
    top = tops[0]

    net_names = {}
    global_bits = set()
    for name, net in top["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int):
                net_names.setdefault(bit, name)
                if net.get("attributes", {}).get("ECP5_IS_GLOBAL"):
                    global_bits.add(bit)

    cells = {}
    users = defaultdict(int)
    for name, cell in top["cells"].items():
        kind = cell["type"]
        if kind not in CELL_KINDS:
            raise Failure(f"cell {name} has type {kind}, which this analysis does not model")
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        place = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not place:
            raise Failure(f"cell {name} is not placed")
        ports = {}
        for port, bits in cell["connections"].items():
            if len(bits) == 1 and isinstance(bits[0], int):
                ports[port] = bits[0]
                if cell["port_directions"].get(port) == "input":
                    users[bits[0]] += 1
        cells[name] = {
            "type": kind,
            "mode": mode_of(kind, cell.get("parameters", {})),
            "parameters": cell.get("parameters", {}),
            "location": (int(place.group(1)), int(place.group(2))),
            "ports": ports,
            "directions": cell["port_directions"],
        }
    return cells, net_names, users, global_bits


def read_report(path):
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise Failure(f"cannot read report {path}: {error}")
    for section in ("fmax", "critical_paths", "detailed_net_timings"):
        if section not in report:
            raise Failure(f"report {path} has no {section} section")
    if not report["detailed_net_timings"]:
        raise Failure(f"report {path} has empty detailed_net_timings")
    return report


def event_of(cell, port, net_names):
    bit = cell["ports"].get(port)
    if bit is None:
        return None
    inverted = cell["parameters"].get(f"{port}MUX") == "INV"
    return ("negedge " if inverted else "posedge ") + net_names.get(bit, f"net {bit}")


class Timing:
    def __init__(self, cells, net_names, users, global_bits, routes, arcs, checks):
        self.cells = cells
        self.net_names = net_names
        self.users = users
        self.routes = routes
        self.arcs = arcs
        self.checks = checks
        self.fallbacks = []

        for instance in set(arcs) | set(checks):
            if instance not in cells:
                raise Failure(f"SDF cell {instance} is not in the routed netlist")

        # clock pins are the checked clocks plus any pin on a global net
        self.clock_pins = set()
        for instance, pins in checks.items():
            for clock, _, _ in pins.values():
                self.clock_pins.add((instance, clock))
        for name, cell in cells.items():
            for port, bit in cell["ports"].items():
                if bit in global_bits and cell["directions"].get(port) == "input":
                    self.clock_pins.add((name, port))

        self.add_fallback_arcs()

        # data arcs by input pin, launches by output pin
        self.fanout = defaultdict(list)
        self.launches = defaultdict(list)
        for instance, pairs in self.arcs.items():
            for (source, target), delay in pairs.items():
                if (instance, source) in self.clock_pins:
                    event = event_of(cells[instance], source, net_names)
                    self.launches[event].append(((instance, target), delay))
                else:
                    self.fanout[(instance, source)].append(("logic", (instance, target), delay))
        for sink, (driver, delay) in routes.items():
            if driver[0] not in cells or sink[0] not in cells:
                raise Failure(f"SDF net {driver} -> {sink} names a cell that is not in the routed netlist")
            self.fanout[driver].append(("routing", sink, delay))

        # the SDF gives the capture edge after any clock inversion in the cell
        self.endpoints = {}
        for instance, pins in checks.items():
            for data, (clock, edge, setup) in pins.items():
                bit = cells[instance]["ports"].get(clock)
                if bit is not None:
                    self.endpoints[(instance, data)] = (f"{edge} {net_names.get(bit, f'net {bit}')}", setup)

    def add_fallback_arcs(self):
        # a used output that the SDF gives no arc into, on a cell whose type
        # and mode has arcs into that output elsewhere, takes those arcs at
        # the largest delay seen
        seen = defaultdict(dict)
        for instance, pairs in self.arcs.items():
            cell = self.cells[instance]
            key = (cell["type"], cell["mode"])
            for pair, delay in pairs.items():
                seen[key][pair] = max(delay, seen[key].get(pair, 0.0))
        for name, cell in self.cells.items():
            known = seen.get((cell["type"], cell["mode"]), {})
            driven = {target for _, target in self.arcs.get(name, {})}
            for (source, target), delay in known.items():
                if target in driven or source not in cell["ports"] or target not in cell["ports"]:
                    continue
                if self.users.get(cell["ports"][target]):
                    self.arcs[name][(source, target)] = delay
                    self.fallbacks.append((name, cell["type"], cell["mode"], source, target, delay))

    def propagate(self, event):
        arrival = {}
        previous = {}
        pending = defaultdict(int)
        starts = {}
        for pin, delay in self.launches.get(event, []):
            starts[pin] = max(delay, starts.get(pin, delay))

        # cone of the launch, with the number of arcs into each pin
        stack = list(starts)
        reached = set(stack)
        while stack:
            pin = stack.pop()
            for _, target, _ in self.fanout.get(pin, ()):
                pending[target] += 1
                if target not in reached:
                    reached.add(target)
                    stack.append(target)

        ready = []
        for pin, delay in starts.items():
            arrival[pin] = delay
            previous[pin] = ("clk-to-q", None, delay)
            if pending[pin] == 0:
                ready.append(pin)
        done = 0
        while ready:
            pin = ready.pop()
            done += 1
            time = arrival[pin]
            for step, target, delay in self.fanout.get(pin, ()):
                if time + delay > arrival.get(target, -1.0):
                    arrival[target] = time + delay
                    previous[target] = (step, pin, delay)
                pending[target] -= 1
                if pending[target] == 0:
                    ready.append(target)
        if done != len(reached):
            stuck = sorted(f"{pin[0]}.{pin[1]}" for pin in reached if pending[pin] > 0)
            raise Failure(f"combinational loop in the cone of {event}, through {', '.join(stuck[:4])}")
        return arrival, previous

    def trace(self, pin, previous):
        steps = []
        while True:
            step, source, delay = previous[pin]
            steps.append((step, source, pin, delay))
            if source is None:
                break
            pin = source
        return steps[::-1]


def unit_of(name):
    parts = re.findall(r"(?:\[[^\]]*\]|[^.\[])+", name)
    head = []
    for part in parts:
        if part.startswith("$"):
            break
        head.append(part)
    else:
        head = head[:-1]
    while head and head[-1].isdigit():
        head.pop()
    return ".".join(head) or "(top)"


def describe(timing, steps, end_pin, setup, period, name_rules):
    cells = timing.cells
    start_cell = steps[0][2][0]
    start = cells[start_cell]
    logic = setup
    routing = 0.0
    levels = 0
    carries = 0
    lut_ram = False
    hop = None
    names = {start_cell, end_pin[0]}
    for step, source, target, delay in steps:
        names.add(target[0])
        if step == "routing":
            routing += delay
            if hop is None or delay > hop[0]:
                hop = (delay, source, target)
            continue
        logic += delay
        if step == "clk-to-q":
            continue
        cell = cells[target[0]]
        if cell["type"] != "TRELLIS_COMB":
            continue
        if source[1] in CARRY_PORTS:
            carries += source[1] == "FCI" and target[1] == "FCO"
        else:
            levels += 1
        if cell["mode"] == "DPRAM" and source[1] in LUT_INPUTS:
            lut_ram = True

    kind = CELL_KINDS[start["type"]]
    if start["type"] == "TRELLIS_COMB":
        kind = "LUT RAM" if start["mode"] == "DPRAM" else "LUT"
    total = logic + routing

    row = {
        "delay": total,
        "slack": period - total,
        "start": start_cell,
        "end": f"{end_pin[0]}.{end_pin[1]}",
        "levels": levels,
        "logic": logic,
        "routing": routing,
        "kind": kind,
        "start_unit": unit_of(start_cell),
        "end_unit": unit_of(end_pin[0]),
    }
    if hop:
        delay, source, target = hop
        bit = cells[source[0]]["ports"].get(source[1])
        row["hop"] = delay
        row["hop_net"] = timing.net_names.get(bit, "?")
        row["fanout"] = timing.users.get(bit, 0)
        row["hop_from"] = cells[source[0]]["location"]
        row["hop_to"] = cells[target[0]]["location"]
    else:
        row.update(hop=0.0, hop_net="-", fanout=0, hop_from=start["location"], hop_to=start["location"])

    causes = []
    for label, pattern in name_rules:
        if any(pattern.search(name) for name in names):
            causes.append(label)
    if kind == "DP16KD":
        causes.append("block RAM output")
    if lut_ram or kind == "LUT RAM":
        causes.append("LUT RAM read")
    if carries >= CARRY_ARCS:
        causes.append("carry chain")
    span = abs(row["hop_from"][0] - row["hop_to"][0]) + abs(row["hop_from"][1] - row["hop_to"][1])
    if row["hop"] >= HOP_SHARE * total and (row["fanout"] >= HOP_FANOUT or span >= HOP_SPAN):
        causes.append("fan-out across the die")
    if levels >= DEEP_LEVELS:
        causes.append("logic levels")
    if not causes:
        causes.append("routing")
    row["causes"] = causes
    return row


def close(ours, theirs):
    return abs(ours - theirs) <= max(TOLERANCE_NS, TOLERANCE_SHARE * abs(theirs))


def check_steps(timing, report):
    # every step of nextpnr's own critical paths must match the SDF
    for path in report["critical_paths"]:
        for step in path.get("path", []):
            kind = step.get("type")
            source = (step["from"]["cell"], step["from"]["port"])
            target = (step["to"]["cell"], step["to"]["port"])
            delay = float(step["delay"])
            if kind == "routing":
                found = timing.routes.get(target)
                ours = found[1] if found and found[0] == source else None
            elif kind == "logic":
                ours = timing.arcs.get(source[0], {}).get((source[1], target[1]))
            elif kind == "clk-to-q":
                pairs = timing.arcs.get(target[0], {})
                ours = max((value for (pin, out), value in pairs.items()
                            if out == target[1] and (target[0], pin) in timing.clock_pins), default=None)
            elif kind == "setup":
                found = timing.endpoints.get(target)
                ours = found[1] if found else None
            elif kind == "source":
                continue
            else:
                raise Failure(f"critical path step of type {kind} is not understood")
            if ours is None:
                raise Failure(f"{kind} step {source} -> {target} of nextpnr's critical path has no delay in the SDF")
            if abs(ours - delay) > EXACT_NS:
                raise Failure(f"{kind} step {source} -> {target} is {delay:.3f} ns in the report "
                              f"and {ours:.3f} ns in the SDF")


def analyse(netlist, report_path, sdf, clock, count, name_rules):
    report = read_report(report_path)
    routes, arcs, checks = read_sdf(sdf)
    cells, net_names, users, global_bits = read_netlist(netlist)
    timing = Timing(cells, net_names, users, global_bits, routes, arcs, checks)
    check_steps(timing, report)

    periods = {}
    for net, figures in report["fmax"].items():
        if not figures.get("constraint"):
            raise Failure(f"report gives no constraint for clock {net}")
        periods[net] = 1000.0 / float(figures["constraint"])

    # nextpnr lists an endpoint once for each launch clock, but labels every
    # entry with one launch clock of the driver, so an arrival is matched
    # against all the entries of its pin
    reported = defaultdict(list)
    labelled = defaultdict(set)
    for net in report["detailed_net_timings"]:
        for end in net["endpoints"]:
            pin = (end["cell"], end["port"])
            reported[pin].append(float(end["delay"][1]))
            if net.get("event") and net["event"] == end.get("event"):
                labelled[net["event"]].add(pin)

    results = {}
    for path in report["critical_paths"]:
        if path["from"] != path["to"] or path["from"] == "<async>":
            continue
        event = path["from"]
        net = event.split(" ", 1)[1]
        if net not in periods:
            raise Failure(f"clock {net} has a critical path but no constraint")
        theirs = sum(float(step["delay"]) for step in path["path"])
        arrival, previous = timing.propagate(event)

        ends = []
        for pin, (capture, setup) in timing.endpoints.items():
            if capture == event and pin in arrival:
                ends.append((arrival[pin] + setup, pin, setup))
        if not ends:
            raise Failure(f"no endpoint of {event} was reached")
        ends.sort(key=lambda end: -end[0])
        if not close(ends[0][0], theirs):
            raise Failure(f"worst path of {event} is {ends[0][0]:.3f} ns here and {theirs:.3f} ns in nextpnr's report")
        results[event] = (ends, arrival, previous, periods[net], theirs)

    checks_done = []
    for event, (ends, arrival, _, _, theirs) in results.items():
        compared = 0
        worst_gap = 0.0
        for pin in labelled.get(event, ()):
            ours = [other[1][pin] for other in results.values() if pin in other[1]]
            if pin in arrival:
                ours = [arrival[pin]]
            if not ours:
                raise Failure(f"nextpnr times {pin} from {event}, this analysis does not reach it")
            gap = min(abs(value - mine) for value in reported[pin] for mine in ours)
            if gap > EXACT_NS:
                raise Failure(f"arrival at {pin} from {event} is {ours[0]:.3f} ns here and "
                              f"{', '.join(f'{value:.3f}' for value in reported[pin])} ns in the report")
            compared += 1
            worst_gap = max(worst_gap, gap)
        checks_done.append((event, ends[0][0], theirs, compared, worst_gap))

    chosen = [event for event in results if clock in event.split(" ", 1)[1]]
    if len(chosen) != 1:
        raise Failure(f"clock {clock} matches {len(chosen)} clocks with a critical path: {', '.join(chosen) or 'none'}")
    event = chosen[0]
    ends, _, previous, period, _ = results[event]
    rows = []
    for delay, pin, setup in ends[:count]:
        rows.append(describe(timing, timing.trace(pin, previous), pin, setup, period, name_rules))
    return event, period, rows, checks_done, timing.fallbacks


def write_text(event, period, rows, checks_done, fallbacks, out):
    def place(location):
        return f"({location[0]},{location[1]})"

    print(f"Clock {event}, period {period:.3f} ns, worst {len(rows)} paths by endpoint.", file=out)
    print(file=out)
    print("| # | Delay ns | Slack ns | Startpoint | Endpoint | Levels | Logic ns | Routing ns "
          "| Longest hop ns | Fan-out | Hop | Start kind | Start unit | End unit | Cause |", file=out)
    print("|---|---|---|---|---|---|---|---|---|---|---|---|---|---|---|", file=out)
    for index, row in enumerate(rows, 1):
        print(f"| {index} | {row['delay']:.3f} | {row['slack']:.3f} | {row['start']} | {row['end']} "
              f"| {row['levels']} | {row['logic']:.3f} | {row['routing']:.3f} | {row['hop']:.3f} {row['hop_net']} "
              f"| {row['fanout']} | {place(row['hop_from'])} to {place(row['hop_to'])} | {row['kind']} "
              f"| {row['start_unit']} | {row['end_unit']} | {', '.join(row['causes'])} |", file=out)

    for title, key in (("End unit", lambda row: row["end_unit"]), ("Cause", lambda row: row["causes"][0])):
        groups = defaultdict(list)
        for row in rows:
            groups[key(row)].append(row)
        print(file=out)
        print(f"| {title} | Paths | Worst slack ns | Start units |", file=out)
        print("|---|---|---|---|", file=out)
        for name, members in sorted(groups.items(), key=lambda item: min(row["slack"] for row in item[1])):
            starts = sorted({row["start_unit"] for row in members})
            print(f"| {name} | {len(members)} | {min(row['slack'] for row in members):.3f} | {', '.join(starts)} |",
                  file=out)

    print(file=out)
    print("| Clock | Worst ns | nextpnr ns | Endpoints compared | Largest difference ns |", file=out)
    print("|---|---|---|---|---|", file=out)
    for clock, ours, theirs, compared, gap in checks_done:
        print(f"| {clock} | {ours:.3f} | {theirs:.3f} | {compared} | {gap:.4f} |", file=out)

    print(file=out)
    if fallbacks:
        print("Arcs missing from the SDF, taken at the largest delay of their cell type and mode:", file=out)
        print(file=out)
        print("| Cell | Type | Mode | Arc | Delay ns |", file=out)
        print("|---|---|---|---|---|", file=out)
        for name, kind, mode, source, target, delay in fallbacks:
            print(f"| {name} | {kind} | {mode or '-'} | {source} to {target} | {delay:.3f} |", file=out)
    else:
        print("No arc was taken by a fallback.", file=out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed JSON written by nextpnr --write")
    parser.add_argument("report", help="report JSON written with --detailed-timing-report")
    parser.add_argument("sdf", help="SDF written by nextpnr --sdf for the same run")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--paths", type=int, default=20)
    parser.add_argument("--cause", action="append", default=[], metavar="LABEL=REGEX",
                        help="label paths that touch a cell whose name matches")
    parser.add_argument("--output", type=Path)
    args = parser.parse_args()

    name_rules = []
    for rule in args.cause:
        label, separator, pattern = rule.partition("=")
        if not separator or not label:
            sys.exit(f"worst_paths: cause {rule} is not LABEL=REGEX")
        name_rules.append((label, re.compile(pattern)))

    for path in (args.netlist, args.report, args.sdf):
        if not Path(path).is_file():
            sys.exit(f"worst_paths: no file {path}")
    try:
        event, period, rows, checks_done, fallbacks = analyse(
            args.netlist, args.report, args.sdf, args.clock, args.paths, name_rules)
    except Failure as error:
        sys.exit(f"worst_paths: {error}")

    if args.output:
        with open(args.output, "w") as out:
            write_text(event, period, rows, checks_done, fallbacks, out)
    else:
        write_text(event, period, rows, checks_done, fallbacks, sys.stdout)


if __name__ == "__main__":
    main()
