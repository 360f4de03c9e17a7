#!/usr/bin/env python3
"""Summarise nextpnr runs: Fmax per clock against the clock table of the plan, hold, utilisation.

A clock of the plan that the log lacks, a clock net of the log that is no
clock of the plan, or a target that differs from the plan fails the run in
every mode. A log that lacks the derived constraints or the routed timing
section, or has a line of either that does not parse, is an error, never a
pass. In full mode a clock below its target or any hold violation fails the
run. In release mode every run must meet every clock and hold, and core_clk
must reach the floor given by --core-floor on every run.
"""
import argparse
import re
import sys
from pathlib import Path

PLAN = Path(__file__).resolve().parents[1] / "doc" / "clock_reset_plan.rst"

# nextpnr net names before placement, by clock of the plan
CONSTRAINED_NETS = {
    "ref_clk": "ref_clk",
    "rx_clk": "rx_eclk",
    "link.rx_gearing.rx_eclk": "rx_eclk",
    "link.rx_gearing.rx_eclk$eclk6_0": "rx_eclk",
    "rx_sclk": "rx_sclk",
    "tx_eclk": "tx_eclk",
    "link.tx_gearing.bridged_eclk": "tx_eclk",
    "link.tx_gearing.edge_clock": "tx_eclk",
    "link.tx_gearing.edge_clock$eclk2_0": "tx_eclk",
    "link.tx_gearing.edge_clock$eclk3_0": "tx_eclk",
    "tx_sclk": "tx_sclk",
    "sdram_clock": "sdram_clk",
    "sdram_capture_clk": "sdram_capture_clk",
    "reg_clk": "reg_clk",
    "core_clk": "core_clk",
}

# global nets of the routed report; the edge clocks drive only the gearing
# cells, which nextpnr does not time, so they are checked before placement only
ROUTED_NETS = {
    "$glbnet$clocks.ref_clk": "ref_clk",
    "$glbnet$rx_sclk": "rx_sclk",
    "$glbnet$tx_sclk": "tx_sclk",
    "$glbnet$sdram_clock": "sdram_clk",
    "$glbnet$sdram_capture_clk": "sdram_capture_clk",
    "$glbnet$reg_clk": "reg_clk",
    "$glbnet$core_clk": "core_clk",
}

CONSTRAINT = re.compile(r"constraining clock net '([^']+)' to ([0-9.]+) MHz")
DERIVED = re.compile(r"Derived frequency constraint of ([0-9.]+) MHz for net (\S+)$")
PLL_INPUT = re.compile(r"Input frequency of PLL '([^']+)' is constrained to ([0-9.]+) MHz$")
FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
IDLE = re.compile(r"Clock '([^']+)' has no interior paths")
HOLD = re.compile(r"(\d+) Hold/min time violations")
UTIL = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%")


def fail(message):
    sys.exit(f"timing_report: {message}")


def plan_clocks(plan):
    if not Path(plan).is_file():
        fail(f"no clock and reset plan at {plan}")
    lines = Path(plan).read_text().splitlines()
    try:
        start = next(index for index, line in enumerate(lines[:-1])
                     if line.strip() == "Clocks" and set(lines[index + 1].strip()) == {"="})
        table = next(index for index in range(start, len(lines)) if lines[index].startswith(".. list-table::"))
    except StopIteration:
        fail(f"{plan} has no clock table under a Clocks heading")

    # rows of the list-table, each a list of cells
    rows = []
    for line in lines[table + 1:]:
        if line and not line.startswith(" "):
            break
        stripped = line.strip()
        if stripped.startswith("* - "):
            rows.append([stripped[4:]])
        elif stripped.startswith("- ") and rows:
            rows[-1].append(stripped[2:])
        elif stripped and rows:
            rows[-1][-1] += " " + stripped
    if not rows or "Clock" not in rows[0] or "Frequency" not in rows[0]:
        fail(f"{plan}: the clock table has no Clock and Frequency columns")
    name_column, frequency_column = rows[0].index("Clock"), rows[0].index("Frequency")

    clocks = {}
    for row in rows[1:]:
        name = row[name_column].strip("`")
        match = re.match(r"([0-9.]+) MHz\b", row[frequency_column])
        if not re.fullmatch(r"\w+", name) or not match:
            fail(f"{plan}: cannot parse the clock table row {row}")
        if name in clocks:
            fail(f"{plan}: clock {name} is listed twice")
        clocks[name] = float(match.group(1))
    return clocks


def same_frequency(first, second):
    # nextpnr keeps delays in whole picoseconds, so 150 MHz comes back as 150.01
    return abs(1e6 / first - 1e6 / second) < 1.0


def parse(run_path):
    log = Path(run_path)
    if log.is_dir():
        log = log / "nextpnr.log"
    if not log.is_file():
        fail(f"no log at {run_path}")
    text = log.read_text(errors="replace").splitlines()

    # clock constraints before placement
    constraints = []
    for line in text:
        match = CONSTRAINT.search(line)
        if match:
            constraints.append((match.group(1), float(match.group(2))))
    pll_inputs = []
    try:
        derived_start = next(index for index, line in enumerate(text) if "Generating derived timing constraints" in line)
    except StopIteration:
        fail(f"{log} has no derived timing constraints")
    for line in text[derived_start + 1:]:
        if not line.startswith("Info:     "):
            break
        body = line[len("Info:"):].strip()
        derived, pll = DERIVED.match(body), PLL_INPUT.match(body)
        if derived:
            constraints.append((derived.group(2), float(derived.group(1))))
        elif pll:
            pll_inputs.append((pll.group(1), float(pll.group(2))))
        else:
            fail(f"cannot parse: {line.strip()}")

    # routed timing
    routed = [index for index, line in enumerate(text) if "Routing complete" in line or "Router2 time" in line]
    if not routed:
        fail(f"{log} has no completed routing")
    tail = text[routed[-1]:]
    clocks = {}
    idle = set()
    for line in tail:
        if "Max frequency for clock" in line:
            match = FMAX.search(line)
            if not match:
                fail(f"cannot parse: {line.strip()}")
            clocks[match.group(1)] = (float(match.group(2)), float(match.group(4)), match.group(3))
        elif "has no interior paths" in line:
            match = IDLE.search(line)
            if not match:
                fail(f"cannot parse: {line.strip()}")
            idle.add(match.group(1))
    if not clocks:
        fail(f"{log} has no routed Fmax lines")

    # nextpnr prints a hold line only when it finds violations, so a zero is
    # taken only from a log whose routed path report is present
    if not any("Critical path report for clock" in line for line in tail):
        fail(f"{log} has no routed path report")
    hold = 0
    for line in tail:
        match = HOLD.search(line)
        if match:
            hold = max(hold, int(match.group(1)))

    utilisation = {}
    in_section = False
    for line in text:
        if "Device utilisation" in line:
            in_section = True
            utilisation = {}
            continue
        if in_section:
            match = UTIL.match(line)
            if match:
                utilisation[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            elif utilisation:
                in_section = False
    if not utilisation:
        fail(f"{log} has no utilisation section")
    return constraints, pll_inputs, clocks, idle, hold, utilisation


def compare(plan, constraints, pll_inputs, clocks, idle):
    problems = []

    # before placement
    constrained = set()
    for net, frequency in constraints:
        domain = CONSTRAINED_NETS.get(net)
        if domain is None or domain not in plan:
            problems.append(f"net {net} is constrained to {frequency:g} MHz but is no clock of the plan")
            continue
        constrained.add(domain)
        if not same_frequency(frequency, plan[domain]):
            problems.append(f"net {net} of {domain} is constrained to {frequency:g} MHz, the plan has {plan[domain]:g} MHz")
    for pll, frequency in pll_inputs:
        if not same_frequency(frequency, plan["ref_clk"]):
            problems.append(f"PLL {pll} takes {frequency:g} MHz, the plan has {plan['ref_clk']:g} MHz")
    for domain in sorted(set(plan) - constrained):
        problems.append(f"clock {domain} of the plan has no constraint in the log")

    # after routing
    reported = set()
    for net, (_, target, _) in clocks.items():
        domain = ROUTED_NETS.get(net)
        if domain is None or domain not in plan:
            problems.append(f"routed clock {net} is no clock of the plan")
            continue
        reported.add(domain)
        if not same_frequency(target, plan[domain]):
            problems.append(f"routed clock {net} of {domain} is timed at {target:.2f} MHz, the plan has {plan[domain]:g} MHz")
    for net in idle:
        domain = ROUTED_NETS.get(net)
        if domain is None or domain not in plan:
            problems.append(f"routed clock {net} is no clock of the plan")
            continue
        reported.add(domain)
    expected = set(ROUTED_NETS.values()) & set(plan)
    for domain in sorted(expected - reported):
        problems.append(f"clock {domain} of the plan is missing from the routed report")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", choices=["ci", "full", "release"], default="full")
    parser.add_argument("--plan", default=PLAN)
    parser.add_argument("--core-floor", type=float, help="core_clk Fmax in MHz that every run must reach")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()
    if args.mode == "release" and args.core_floor is None:
        fail("release mode needs --core-floor")
    plan = plan_clocks(args.plan)
    missing = sorted(set(CONSTRAINED_NETS.values()) - set(plan))
    if missing:
        fail(f"{args.plan} lacks the clocks {', '.join(missing)}")

    met = []
    core = []
    problems = []
    for run_path in args.runs:
        constraints, pll_inputs, clocks, idle, hold, utilisation = parse(run_path)
        run_problems = compare(plan, constraints, pll_inputs, clocks, idle)
        print(f"run {run_path}")
        print("| clock | net | plan MHz | Fmax MHz | target MHz | result |")
        print("|---|---|---|---|---|---|")
        order = list(plan)
        for net, (achieved, target, verdict) in sorted(clocks.items(), key=lambda item: order.index(ROUTED_NETS[item[0]]) if ROUTED_NETS.get(item[0]) in plan else len(order)):
            domain = ROUTED_NETS.get(net, "none")
            planned = f"{plan[domain]:g}" if domain in plan else "none"
            print(f"| {domain} | {net} | {planned} | {achieved:.2f} | {target:.2f} | {verdict} |")
        for net in sorted(idle):
            domain = ROUTED_NETS.get(net, "none")
            planned = f"{plan[domain]:g}" if domain in plan else "none"
            print(f"| {domain} | {net} | {planned} | no paths | | |")
        for problem in run_problems:
            print(f"clock mismatch: {problem}")
        print(f"hold violations: {hold}")
        for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "EHXPLLL", "IDDRX2F", "ODDRX2F"):
            if cell in utilisation:
                used, available = utilisation[cell]
                print(f"{cell}: {used} of {available}")
        problems += run_problems
        met.append(not run_problems and hold == 0 and all(verdict == "PASS" for _, _, verdict in clocks.values()))
        core += [(achieved, run_path) for net, (achieved, _, _) in clocks.items() if ROUTED_NETS.get(net) == "core_clk"]

    # a clock that differs from the plan fails every mode, ci included
    if problems:
        fail("the clocks differ from the clock table of the clock and reset plan")
    if args.mode == "full" and not all(met):
        fail("timing not met")
    if args.mode == "release":
        print(f"{sum(met)} of {len(met)} runs meet every clock and hold")
        if len(core) != len(args.runs):
            fail("a run has no routed core_clk figure")
        worst, worst_run = min(core)
        below = [run_path for achieved, run_path in core if achieved < args.core_floor]
        print(f"core_clk worst {worst:.2f} MHz ({worst_run}) against the floor of {args.core_floor:g} MHz, "
              f"{len(below)} of {len(core)} runs below it")
        if not all(met) or below:
            fail("the release rule is not met")


if __name__ == "__main__":
    main()
