#!/usr/bin/env python3
"""Bound the routed delay of every clock crossing in a nextpnr report.

nextpnr reports the worst path of each pair of clock domains. Every crossing
of the design is a Gray-coded pointer or count, a FIFO word written ahead of
its pointer, or a two-flop synchronizer, so each must arrive within one period
of its receiving clock, and the worst path of a pair bounds all of its paths.
A pair of clocks from one PLL with a fixed phase is timed by the interface's
own budget instead and is listed as such.
"""
import argparse
import json
import sys
from pathlib import Path

# the SDRAM I/O registers run on a phase-shifted copy of the SDRAM clock
PHASE_RELATED = {frozenset({"sdram_clock", "sdram_capture_clk"})}


def clock_name(event):
    # "posedge $glbnet$core_clk" or "<async>"
    name = event.split()[-1]
    return name.rsplit("$", 1)[-1].removeprefix("clocks.")


def check(report_path):
    if not Path(report_path).is_file():
        sys.exit(f"crossing_check: no report {report_path}")
    report = json.loads(Path(report_path).read_text())
    if "fmax" not in report or "critical_paths" not in report:
        sys.exit(f"crossing_check: {report_path} lacks the fmax or critical_paths section")
    periods = {clock_name(name): 1000.0 / entry["constraint"] for name, entry in report["fmax"].items()}

    rows = []
    failed = False
    for path in report["critical_paths"]:
        source, sink = clock_name(path["from"]), clock_name(path["to"])
        if source == sink or "<async>" in (path["from"], path["to"]):
            continue
        delay = sum(step["delay"] for step in path["path"])
        if frozenset({source, sink}) in PHASE_RELATED:
            rows.append((source, sink, delay, None, "phase-related, in the interface budget"))
            continue
        if sink not in periods:
            sys.exit(f"crossing_check: no period for the receiving clock {sink}")
        bound = periods[sink]
        verdict = "PASS" if delay < bound else "FAIL"
        failed |= verdict == "FAIL"
        rows.append((source, sink, delay, bound, verdict))
    if not rows:
        sys.exit(f"crossing_check: {report_path} reports no clock crossing")

    print(f"crossings of {report_path}")
    print("| from | to | worst routed path (ns) | bound (ns) | result |")
    print("|---|---|---|---|---|")
    for source, sink, delay, bound, verdict in rows:
        bound_text = "" if bound is None else f"{bound:.2f}"
        print(f"| {source} | {sink} | {delay:.2f} | {bound_text} | {verdict} |")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    failed = False
    for report in args.reports:
        failed |= check(report)
    if failed:
        sys.exit("crossing_check: a crossing exceeds its bound")


if __name__ == "__main__":
    main()
