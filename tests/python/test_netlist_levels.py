import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def flip_flop(data, output, reset=None):
    connections = {"CLK": [1], "DI": [data], "Q": [output]}
    directions = {"CLK": "input", "DI": "input", "Q": "output"}
    if reset is not None:
        connections["LSR"] = [reset]
        directions["LSR"] = "input"
    return {"type": "TRELLIS_FF", "port_directions": directions, "connections": connections}


def lut(inputs, output):
    connections = {pin: [bit] for pin, bit in zip("ABCD", inputs)}
    connections["Z"] = [output]
    directions = {pin: "input" for pin in connections}
    directions["Z"] = "output"
    return {"type": "LUT4", "port_directions": directions, "connections": connections}


def carry(data, carry_in, carry_out, sum_out):
    connections = {"A0": [data], "CIN": [carry_in], "COUT": [carry_out], "S0": [sum_out]}
    directions = {"A0": "input", "CIN": "input", "COUT": "output", "S0": "output"}
    return {"type": "CCU2C", "port_directions": directions, "connections": connections}


# start -> lut -> lut -> deep (two levels, reset from the first lut); start -> three
# carry cells in a chain -> chained (one level however long the chain)
NETLIST = {
    "modules": {
        "top": {
            "cells": {
                "start": flip_flop(2, 3),
                "first": lut([3], 4),
                "second": lut([4, 3], 5),
                "deep": flip_flop(5, 6, reset=4),
                "carry_0": carry(3, "0", 7, 8),
                "carry_1": carry(3, 7, 9, 10),
                "carry_2": carry(3, 9, 11, 12),
                "chained": flip_flop(12, 13),
            },
            "netnames": {
                "unit.start": {"bits": [3]},
                "unit.deep": {"bits": [6]},
                "unit.chained": {"bits": [13]},
                "unit.first": {"bits": [4]},
                "outside": {"bits": [2]},
            },
        }
    }
}


def run(tmp_path, *options):
    netlist = tmp_path / "netlist.json"
    netlist.write_text(json.dumps(NETLIST))
    return subprocess.run([sys.executable, str(ROOT / "flow" / "netlist_levels.py"), str(netlist), "--top", "top",
                           *options], capture_output=True, text=True)


def test_levels_and_reset_nets(tmp_path):
    result = run(tmp_path, "--prefix", "unit.")
    assert result.returncode == 0, result.stderr
    lines = result.stdout.splitlines()
    assert lines[1].split() == ["2", "DI", "1", "unit.deep", "<-", "unit.start"]
    assert lines[2].split() == ["1", "DI", "1", "unit.chained", "<-", "unit.start"]
    assert ["LSR", "2", "1", "unit.first"] in [line.split() for line in lines]


def test_no_register_under_prefix(tmp_path):
    result = run(tmp_path, "--prefix", "elsewhere.")
    assert result.returncode != 0
    assert "no flip-flop under elsewhere." in result.stderr


def test_unknown_top(tmp_path):
    netlist = tmp_path / "netlist.json"
    netlist.write_text(json.dumps(NETLIST))
    result = subprocess.run([sys.executable, str(ROOT / "flow" / "netlist_levels.py"), str(netlist), "--top", "kk_top",
                             "--prefix", "unit."], capture_output=True, text=True)
    assert result.returncode != 0
    assert "no module kk_top" in result.stderr
