import json
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
DESIGN = ROOT / "tests" / "cases" / "two_clocks.sv"
CONSTRAINTS = ROOT / "tests" / "cases" / "two_clocks.lpf"
CLOCK_A = "posedge $glbnet$clk_a$TRELLIS_IO_IN"


def place_and_route(work, design):
    subprocess.run(["yosys", "-q", "-p", f"read_verilog -sv {design}; synth_ecp5 -top two_clocks -json {work / 'synth.json'}"],
                   check=True)
    subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA381", "--speed", "8", "--seed", "1",
                    "--json", str(work / "synth.json"), "--lpf", str(CONSTRAINTS),
                    "--write", str(work / "routed.json"), "--report", str(work / "report.json"),
                    "--detailed-timing-report", "--sdf", str(work / "routed.sdf"), "--log", str(work / "nextpnr.log"),
                    "-q"], check=True)
    return work


@pytest.fixture(scope="module")
def routed(tmp_path_factory):
    return place_and_route(tmp_path_factory.mktemp("two_clocks"), DESIGN)


def run(netlist, report, sdf, *options):
    return subprocess.run([sys.executable, str(ROOT / "flow" / "worst_paths.py"), str(netlist), str(report), str(sdf),
                           *options], capture_output=True, text=True)


def rows(text):
    found = []
    for line in text.splitlines():
        cells = [cell.strip() for cell in line.strip("|").split("|")]
        if re.fullmatch(r"\d+", cells[0]):
            found.append(cells)
    return found


def copy_with(routed, tmp_path, name, edit):
    target = tmp_path / name
    target.write_text(edit((routed / name).read_text()))
    inputs = {file: routed / file for file in ("routed.json", "report.json", "routed.sdf")}
    inputs[name] = target
    return inputs["routed.json"], inputs["report.json"], inputs["routed.sdf"]


def test_worst_path_is_the_critical_path(routed):
    report = json.loads((routed / "report.json").read_text())
    critical = next(path for path in report["critical_paths"] if path["from"] == path["to"] == CLOCK_A)
    total = sum(step["delay"] for step in critical["path"])

    result = run(routed / "routed.json", routed / "report.json", routed / "routed.sdf", "--clock", "clk_a")
    assert result.returncode == 0, result.stderr
    worst = rows(result.stdout)[0]
    assert abs(float(worst[1]) - total) < 0.001
    assert worst[4] == f"{critical['path'][-1]['to']['cell']}.{critical['path'][-1]['to']['port']}"
    assert abs(float(worst[2]) - (4.0 - total)) < 0.001


def test_second_worst_endpoint_matches_the_report(routed):
    report = json.loads((routed / "report.json").read_text())
    arrivals = sorted(((end["delay"][1], f"{end['cell']}.{end['port']}")
                       for net in report["detailed_net_timings"] for end in net["endpoints"]
                       if net["event"] == end["event"] == CLOCK_A), reverse=True)

    result = run(routed / "routed.json", routed / "report.json", routed / "routed.sdf", "--clock", "clk_a")
    assert result.returncode == 0, result.stderr
    second = rows(result.stdout)[1]
    assert second[4] == arrivals[1][1]
    assert abs(float(second[1]) - arrivals[1][0]) < 0.001
    assert "carry chain" in second[14]


def test_both_clocks_are_checked(routed):
    result = run(routed / "routed.json", routed / "report.json", routed / "routed.sdf", "--clock", "clk_b",
                 "--paths", "3", "--cause", "folding=folded")
    assert result.returncode == 0, result.stderr
    assert len(rows(result.stdout)) == 3
    assert all(row[14].startswith("folding") for row in rows(result.stdout))
    assert "| posedge $glbnet$clk_a$TRELLIS_IO_IN |" in result.stdout
    assert "No arc was taken by a fallback." in result.stdout


def test_setup_uses_the_max_field(routed, tmp_path):
    report = json.loads((routed / "report.json").read_text())
    critical = next(path for path in report["critical_paths"] if path["from"] == path["to"] == CLOCK_A)
    hop = next(step for step in critical["path"] if step["type"] == "routing" and step["delay"] > 0.1)
    sink = f"{hop['to']['cell']}/{hop['to']['port']}"

    # nextpnr writes some routes with min above max
    def raise_min(text):
        line = next(line for line in text.splitlines()
                    if "INTERCONNECT" in line and re.sub(r"\\(.)", r"\1", line.split()[2]) == sink)
        return text.replace(line, re.sub(r"\((\d+):(\d+):(\d+)\)", r"(3000:3000:\3)", line))

    result = run(*copy_with(routed, tmp_path, "routed.sdf", raise_min), "--clock", "clk_a")
    assert result.returncode == 0, result.stderr


def test_report_without_net_timings_fails(routed, tmp_path):
    def drop(text):
        report = json.loads(text)
        del report["detailed_net_timings"]
        return json.dumps(report)

    result = run(*copy_with(routed, tmp_path, "report.json", drop))
    assert result.returncode != 0
    assert "no detailed_net_timings section" in result.stderr


def test_truncated_report_fails(routed, tmp_path):
    result = run(*copy_with(routed, tmp_path, "report.json", lambda text: text[: len(text) // 2]))
    assert result.returncode != 0
    assert "cannot read report" in result.stderr


def test_unparsed_sdf_line_fails(routed, tmp_path):
    result = run(*copy_with(routed, tmp_path, "routed.sdf",
                            lambda text: text.replace("(IOPATH", "(COND x (IOPATH", 1)))
    assert result.returncode != 0
    assert "unparsed SDF line" in result.stderr


def test_unknown_cell_type_fails(routed, tmp_path):
    result = run(*copy_with(routed, tmp_path, "routed.json",
                            lambda text: text.replace('"type": "TRELLIS_FF"', '"type": "TRELLIS_FF_X"', 1)))
    assert result.returncode != 0
    assert "does not model" in result.stderr


def test_slower_path_than_nextpnr_fails(routed, tmp_path):
    # lengthen the route into the lowest sum bit, which is not on the critical path
    def slow(text):
        line = next(line for line in text.splitlines()
                    if "INTERCONNECT" in line and line.split()[2] == "sum_TRELLIS_FF_Q_1/DI")
        return text.replace(line, re.sub(r"\((\d+):(\d+):(\d+)\)", "(9000:9000:9000)", line))

    result = run(*copy_with(routed, tmp_path, "routed.sdf", slow), "--clock", "clk_a")
    assert result.returncode != 0
    assert "worst path of posedge $glbnet$clk_a" in result.stderr


def test_endpoint_off_the_report_fails(routed, tmp_path):
    report = json.loads((routed / "report.json").read_text())
    fastest = min(((end["delay"][1], f"{end['cell']}/{end['port']}")
                   for net in report["detailed_net_timings"] for end in net["endpoints"]
                   if net["event"] == end["event"] == CLOCK_A))[1]

    def slow(text):
        line = next(line for line in text.splitlines() if "INTERCONNECT" in line and line.split()[2] == fastest)
        delay = max(int(value) for value in re.findall(r"\d+", line.split("(")[-1]))
        return text.replace(line, re.sub(r"\((\d+):(\d+):(\d+)\)", f"({delay + 200}:{delay + 200}:{delay + 200})", line))

    result = run(*copy_with(routed, tmp_path, "routed.sdf", slow), "--clock", "clk_a")
    assert result.returncode != 0
    assert "in the report" in result.stderr and "arrival at" in result.stderr


def test_stale_sdf_fails(routed, tmp_path):
    report = json.loads((routed / "report.json").read_text())
    critical = next(path for path in report["critical_paths"] if path["from"] == path["to"] == CLOCK_A)
    hop = next(step for step in critical["path"] if step["type"] == "routing" and step["delay"] > 0.1)
    sink = f"{hop['to']['cell']}/{hop['to']['port']}"

    def shift(text):
        line = next(line for line in text.splitlines()
                    if "INTERCONNECT" in line and re.sub(r"\\(.)", r"\1", line.split()[2]) == sink)
        return text.replace(line, re.sub(r"\((\d+):(\d+):(\d+)\)", "(100:100:100)", line))

    result = run(*copy_with(routed, tmp_path, "routed.sdf", shift))
    assert result.returncode != 0
    assert "in the report and" in result.stderr


def test_missing_arc_is_listed_as_a_fallback(routed, tmp_path):
    def strip(text):
        lines = text.splitlines()
        start = lines.index("    (INSTANCE folded_TRELLIS_FF_Q_DI_LUT4_Z)")
        end = lines.index("  (CELL", start)
        kept = [line for line in lines[start:end] if "(IOPATH" not in line]
        return "\n".join(lines[:start] + kept + lines[end:]) + "\n"

    result = run(*copy_with(routed, tmp_path, "routed.sdf", strip), "--clock", "clk_b")
    assert result.returncode == 0, result.stderr
    assert "| folded_TRELLIS_FF_Q_DI_LUT4_Z | TRELLIS_COMB | LOGIC | C to F |" in result.stdout
    assert "| folded_TRELLIS_FF_Q_DI_LUT4_Z | TRELLIS_COMB | LOGIC | D to F |" in result.stdout


def test_missing_sdf_fails(routed, tmp_path):
    result = run(routed / "routed.json", routed / "report.json", tmp_path / "absent.sdf")
    assert result.returncode != 0


def test_falling_edge_clock(tmp_path):
    design = tmp_path / "falling.sv"
    design.write_text(DESIGN.read_text().replace("@(posedge clk_b)", "@(negedge clk_b)"))
    work = place_and_route(tmp_path, design)
    result = run(work / "routed.json", work / "report.json", work / "routed.sdf", "--clock", "clk_b")
    assert result.returncode == 0, result.stderr
    assert "Clock negedge $glbnet$clk_b$TRELLIS_IO_IN" in result.stdout
