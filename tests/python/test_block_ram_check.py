import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "flow" / "block_ram_check.py"


def check(tmp_path, cells, arguments=(), library=None):
    modules = {"kk_top": {"cells": cells}}
    modules.update(library or {})
    netlist = tmp_path / "kk_top.json"
    netlist.write_text(json.dumps({"modules": modules}))
    command = [sys.executable, str(SCRIPT), str(netlist)]
    if arguments:
        command += ["--allow-pdpw16kd", *arguments]
    return subprocess.run(command, capture_output=True, text=True)


def block_ram(width_a, width_b):
    # write_json gives integers as 32-bit binary strings
    return {"type": "DP16KD", "parameters": {"DATA_WIDTH_A": format(width_a, "032b"),
                                             "DATA_WIDTH_B": format(width_b, "032b")}}


def test_narrow_block_rams_pass(tmp_path):
    result = check(tmp_path, {"ram.0": block_ram(18, 18), "ram.1": block_ram(9, 18), "lut": {"type": "LUT4"}},
                   library={"DP16KD": {"attributes": {"blackbox": "1"}}})
    assert result.returncode == 0, result.stderr
    assert "2 DP16KD of 18 bits or less, 0 PDPW16KD where allowed, 0 refused" in result.stdout


def test_wide_block_ram_is_named(tmp_path):
    result = check(tmp_path, {"ram.0": block_ram(18, 18), "engine.packet.0.0": block_ram(36, 36),
                              "tags.0.0": block_ram(18, 36)})
    assert result.returncode != 0
    assert "kk_top: engine.packet.0.0: DP16KD DATA_WIDTH_A 36 DATA_WIDTH_B 36" in result.stdout
    assert "kk_top: tags.0.0: DP16KD DATA_WIDTH_A 18 DATA_WIDTH_B 36" in result.stdout
    assert "2 block RAMs in the 36-bit form" in result.stderr


def test_integer_parameters(tmp_path):
    cell = {"type": "DP16KD", "parameters": {"DATA_WIDTH_A": 36, "DATA_WIDTH_B": 36}}
    assert check(tmp_path, {"ram": cell}).returncode != 0


def test_pdpw16kd_is_refused(tmp_path):
    result = check(tmp_path, {"ram": {"type": "PDPW16KD", "parameters": {}}})
    assert result.returncode != 0
    assert "kk_top: ram: PDPW16KD" in result.stdout


def test_pdpw16kd_where_allowed(tmp_path):
    cells = {"core.engines[0].engine.packet.banks[1].memory": {"type": "PDPW16KD", "parameters": {}},
             "core.other.memory": {"type": "PDPW16KD", "parameters": {}}}
    pattern = [r"\.engine\.packet\.banks\[[01]\]\.memory$"]
    result = check(tmp_path, cells, pattern)
    assert result.returncode != 0
    assert "kk_top: core.other.memory: PDPW16KD" in result.stdout
    assert "packet" not in result.stdout.split("block_ram_check:")[0]
    del cells["core.other.memory"]
    result = check(tmp_path, cells, pattern)
    assert result.returncode == 0
    assert "1 PDPW16KD where allowed" in result.stdout


def test_bad_input_fails(tmp_path):
    unreadable = {"type": "DP16KD", "parameters": {"DATA_WIDTH_A": "wide", "DATA_WIDTH_B": 18}}
    assert check(tmp_path, {"ram": unreadable}).returncode != 0
    broken = tmp_path / "broken.json"
    broken.write_text("{")
    for path in (broken, tmp_path / "missing.json"):
        result = subprocess.run([sys.executable, str(SCRIPT), str(path)], capture_output=True, text=True)
        assert result.returncode != 0
