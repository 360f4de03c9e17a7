#!/usr/bin/env python3
"""Count the cells of a synthesized netlist by unit, against the estimates.

Yosys names a mapped cell after a net it drives or reads, so the first part
of that name gives the unit. A LUT RAM counts as four LUTs and a carry cell as
two, the sites they fill. Cells outside the listed units are summed as glue.
"""
import argparse
import collections
import json
import sys

# unit, name prefixes, estimated LUTs and block RAMs
UNITS = [
    ("Scan engines", ("core.engines[",), 30400, 32),
    ("Dispatcher and flow scoreboard", ("core.dispatcher.",), 4500, 4),
    ("Context cache", ("core.cache.",), 1500, 66),
    ("Ingress buffer and payload copier", ("ingress.", "core.copier."), 1200, 24),
    ("Reorder buffer", ("core.reorder.",), 1800, 8),
    ("Host link", ("link.",), 3600, 8),
    ("SDRAM controller and context mover", ("store.",), 2500, 4),
    ("Register port, rule loader, counters", ("registers.",), 2000, 2),
]
LUT_SITES = {"LUT4": 1, "TRELLIS_DPR16X4": 4, "CCU2C": 2}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="kk_top")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    if args.top not in modules:
        sys.exit(f"unit_size: no module {args.top} in {args.netlist}")

    counts = collections.defaultdict(collections.Counter)
    for name, cell in modules[args.top]["cells"].items():
        unit = next((unit for unit, prefixes, _, _ in UNITS if name.startswith(prefixes)), "Glue and clocking")
        counts[unit][cell["type"]] += 1
    if not counts:
        sys.exit(f"unit_size: {args.top} has no cells")

    print("| Unit | LUT4 | LUT RAM | Carry | LUT sites | Estimate | Flip-flops | Block RAMs | Estimate |")
    print("|---|---|---|---|---|---|---|---|---|")
    totals = collections.Counter()
    for unit, _, lut_estimate, ram_estimate in UNITS + [("Glue and clocking", (), 0, 0)]:
        cells = counts[unit]
        sites = sum(cells[kind] * weight for kind, weight in LUT_SITES.items())
        totals.update(cells)
        totals["sites"] += sites
        totals["lut_estimate"] += lut_estimate
        totals["ram_estimate"] += ram_estimate
        # the packet buffers' PDPW16KD are block RAMs like the DP16KD
        print(f"| {unit} | {cells['LUT4']:,} | {cells['TRELLIS_DPR16X4']:,} | {cells['CCU2C']:,} | {sites:,} "
              f"| {lut_estimate:,} | {cells['TRELLIS_FF']:,} | {cells['DP16KD'] + cells['PDPW16KD']} | {ram_estimate} |")
    print(f"| Total | {totals['LUT4']:,} | {totals['TRELLIS_DPR16X4']:,} | {totals['CCU2C']:,} | {totals['sites']:,} "
          f"| {totals['lut_estimate']:,} | {totals['TRELLIS_FF']:,} | {totals['DP16KD'] + totals['PDPW16KD']} | {totals['ram_estimate']} |")


if __name__ == "__main__":
    main()
