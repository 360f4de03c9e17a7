#!/usr/bin/env python3
"""Bound the routed delay of every clock crossing in a nextpnr report.

nextpnr reports the worst path of each pair of clock domains, and that path
bounds every other path of the pair. A handshaked or quasi-static level must
arrive within one period of its receiving clock. A Gray-coded pointer or
count can step on every source edge, so its bits must arrive within the
shorter of the two periods, or the receiver can sample bits of two different
steps. Every pair of clocks must be declared as one or the other, and a pair
of clocks from one PLL with a fixed phase is bounded by the interface's own
budget instead, in both directions.
"""
import argparse
import json
import sys
from pathlib import Path

# FIFO pointers, free-list and verdict pointers, credit counts and event counts
GRAY_PAIRS = {
    ("rx_sclk", "core_clk"),
    ("core_clk", "rx_sclk"),
    ("core_clk", "tx_sclk"),
    ("tx_sclk", "core_clk"),
    ("core_clk", "sdram_clock"),
    ("sdram_clock", "core_clk"),
    ("core_clk", "reg_clk"),
    ("sdram_clock", "reg_clk"),
    ("rx_sclk", "reg_clk"),
    ("tx_sclk", "reg_clk"),
}

# resets, reset requests, commit handshakes, status and clock monitors
LEVEL_PAIRS = {
    ("ref_clk", "core_clk"),
    ("ref_clk", "reg_clk"),
    ("ref_clk", "rx_sclk"),
    ("ref_clk", "sdram_clock"),
    ("ref_clk", "tx_sclk"),
    ("reg_clk", "ref_clk"),
    ("reg_clk", "core_clk"),
    ("reg_clk", "sdram_clock"),
    ("rx_sclk", "ref_clk"),
    ("tx_sclk", "ref_clk"),
}

# The SDRAM I/O registers run on a phase-shifted copy of the SDRAM clock. The
# bounds are the budgets of the SDRAM interface timing document, Transfers
# between the two clocks: PHASE - tCLK - 0.1 ns setup out, T - PHASE - tCLK back.
PHASE_PAIRS = {
    ("sdram_clock", "sdram_capture_clk"): 3.77,
    ("sdram_capture_clk", "sdram_clock"): 5.53,
}


def clock_name(event):
    # "posedge $glbnet$core_clk" or "<async>"
    name = event.split()[-1]
    return name.rsplit("$", 1)[-1].removeprefix("clocks.")


def fail(message):
    sys.exit(f"crossing_check: {message}")


def check(report_path):
    if not Path(report_path).is_file():
        fail(f"no report {report_path}")
    try:
        report = json.loads(Path(report_path).read_text())
    except json.JSONDecodeError as error:
        fail(f"{report_path} is not JSON: {error}")
    if "fmax" not in report or "critical_paths" not in report:
        fail(f"{report_path} lacks the fmax or critical_paths section")
    periods = {clock_name(name): 1000.0 / entry["constraint"] for name, entry in report["fmax"].items()}

    rows = []
    seen = set()
    failed = False
    for path in report["critical_paths"]:
        source, sink = clock_name(path["from"]), clock_name(path["to"])
        if source == sink or "<async>" in (path["from"], path["to"]):
            continue
        if not path["path"]:
            fail(f"{report_path} has an empty path from {source} to {sink}")
        delay = sum(step["delay"] for step in path["path"])
        ends = f'{path["path"][0]["from"]["cell"]} to {path["path"][-1]["to"]["cell"]}'
        seen.add((source, sink))
        if (source, sink) not in PHASE_PAIRS:
            for clock in (source, sink):
                if clock not in periods:
                    fail(f"no period for the clock {clock}")
        if (source, sink) in PHASE_PAIRS:
            kind, bound = "fixed phase", PHASE_PAIRS[(source, sink)]
        elif (source, sink) in GRAY_PAIRS:
            kind, bound = "Gray", min(periods[source], periods[sink])
        elif (source, sink) in LEVEL_PAIRS:
            kind, bound = "level", periods[sink]
        else:
            fail(f"{report_path} has a crossing from {source} to {sink}, which is declared neither Gray nor level")
        verdict = "PASS" if delay < bound else "FAIL"
        failed |= verdict == "FAIL"
        rows.append((source, sink, kind, delay, bound, verdict, ends))
    if not rows:
        fail(f"{report_path} reports no clock crossing")
    missing = sorted((GRAY_PAIRS | PHASE_PAIRS.keys()) - seen)
    if missing:
        fail(f"{report_path} has no path for the crossings " +
             ", ".join(f"{source} to {sink}" for source, sink in missing))

    print(f"crossings of {report_path}")
    print("| from | to | kind | worst routed path (ns) | bound (ns) | result | path |")
    print("|---|---|---|---|---|---|---|")
    for source, sink, kind, delay, bound, verdict, ends in rows:
        print(f"| {source} | {sink} | {kind} | {delay:.2f} | {bound:.2f} | {verdict} | {ends} |")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    failed = False
    for report in args.reports:
        failed |= check(report)
    if failed:
        fail("a crossing exceeds its bound")


if __name__ == "__main__":
    main()
