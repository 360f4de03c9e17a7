#!/usr/bin/env python3
"""Summarise nextpnr runs: Fmax per clock against its target, hold, utilisation.

A run whose log lacks the routed timing section, or has a line of that section
that does not parse, is an error, never a pass. In full mode a clock below its
target or any hold violation fails the run.
"""
import argparse
import re
import sys
from pathlib import Path

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)")
HOLD = re.compile(r"(\d+) Hold/min time violations")
UTIL = re.compile(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%")


def parse(run_dir):
    log = Path(run_dir) / "nextpnr.log"
    if not log.is_file():
        sys.exit(f"timing_report: no log in {run_dir}")
    text = log.read_text(errors="replace").splitlines()
    routed = [index for index, line in enumerate(text) if "Routing complete" in line or "Router2 time" in line]
    if not routed:
        sys.exit(f"timing_report: {log} has no completed routing")
    tail = text[routed[-1]:]
    clocks = {}
    for line in tail:
        if "Max frequency for clock" in line:
            match = FMAX.search(line)
            if not match:
                sys.exit(f"timing_report: cannot parse: {line.strip()}")
            clocks[match.group(1)] = (float(match.group(2)), float(match.group(4)), match.group(3))
    if not clocks:
        sys.exit(f"timing_report: {log} has no routed Fmax lines")
    # nextpnr prints a hold line only when it finds violations, so a zero is
    # taken only from a log whose routed path report is present
    if not any("Critical path report for clock" in line for line in tail):
        sys.exit(f"timing_report: {log} has no routed path report")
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
        sys.exit(f"timing_report: {log} has no utilisation section")
    return clocks, hold, utilisation


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", choices=["ci", "full", "release"], default="full")
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    # in release mode the first run is the committed seed, which must meet
    # every clock and hold, as must at least one of the others
    met = []
    for run_dir in args.runs:
        clocks, hold, utilisation = parse(run_dir)
        print(f"run {run_dir}")
        print("| clock | Fmax MHz | target MHz | result |")
        print("|---|---|---|---|")
        for name, (achieved, target, verdict) in sorted(clocks.items()):
            print(f"| {name} | {achieved:.2f} | {target:.2f} | {verdict} |")
        print(f"hold violations: {hold}")
        for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "EHXPLLL", "IDDRX2F", "ODDRX2F"):
            if cell in utilisation:
                used, available = utilisation[cell]
                print(f"{cell}: {used} of {available}")
        met.append(hold == 0 and all(verdict == "PASS" for _, _, verdict in clocks.values()))

    if args.mode == "full" and not all(met):
        sys.exit("timing_report: timing not met")
    if args.mode == "release":
        others = sum(met[1:])
        print(f"committed seed {'met' if met[0] else 'not met'}, {others} of {len(met) - 1} others met")
        if not met[0] or others == 0:
            sys.exit("timing_report: the release rule is not met")


if __name__ == "__main__":
    main()
