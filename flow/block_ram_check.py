#!/usr/bin/env python3
"""Refuse a netlist that holds a block RAM in its 36-bit form.

yosys reads bits 17:0 of a 36-bit DP16KD from DOA, and nextpnr's lowering of
PDPW16KD reads them from DOB, so on a device one tool swaps the halves of the
word. Every DP16KD of the design must use ports of 18 bits or less. A PDPW16KD,
whose only lowering is nextpnr's, is accepted only where its name matches the
pattern given with --allow-pdpw16kd.
"""
import argparse
import json
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"block_ram_check: {message}")


def width(value):
    # write_json gives integer parameters as binary strings, or as numbers
    if isinstance(value, int):
        return value
    text = str(value).strip()
    if text and set(text) <= {"0", "1"}:
        return int(text, 2)
    try:
        return int(text)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--allow-pdpw16kd", default=None, help="regular expression for PDPW16KD cell names")
    args = parser.parse_args()
    allowed = re.compile(args.allow_pdpw16kd) if args.allow_pdpw16kd else None

    path = Path(args.netlist)
    if not path.is_file():
        fail(f"no netlist at {path}")
    try:
        modules = json.loads(path.read_text())["modules"]
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{path} is no yosys JSON netlist ({error})")

    # cells of every module with a body; library black boxes have none
    refused = []
    narrow = 0
    pseudo = 0
    for module_name, module in modules.items():
        for cell_name, cell in module.get("cells", {}).items():
            kind = cell.get("type")
            if kind == "PDPW16KD":
                if allowed and allowed.search(cell_name):
                    pseudo += 1
                else:
                    refused.append(f"{module_name}: {cell_name}: PDPW16KD")
            elif kind == "DP16KD":
                parameters = cell.get("parameters", {})
                widths = {port: width(parameters.get(f"DATA_WIDTH_{port}", 18)) for port in "AB"}
                unreadable = [port for port, value in widths.items() if value is None]
                if unreadable:
                    fail(f"{module_name}: {cell_name}: DATA_WIDTH_{unreadable[0]} "
                         f"{parameters.get('DATA_WIDTH_' + unreadable[0])!r} does not parse")
                if 36 in widths.values():
                    refused.append(f"{module_name}: {cell_name}: DP16KD DATA_WIDTH_A {widths['A']} "
                                   f"DATA_WIDTH_B {widths['B']}")
                else:
                    narrow += 1

    for line in refused:
        print(line)
    print(f"block_ram_check: {narrow} DP16KD of 18 bits or less, {pseudo} PDPW16KD where allowed, "
          f"{len(refused)} refused")
    if refused:
        fail(f"{len(refused)} block RAMs in the 36-bit form, listed above; use ports of 18 bits or less "
             "(rtl/common/block_ram_sdp.sv)")


if __name__ == "__main__":
    main()
