import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

ROUTED_LOG = """\
Info: Routing complete.
Info: Router1 time 10.00s
Info: Max frequency for clock        '$glbnet$core_clk': {core} MHz ({verdict} at 90.00 MHz)
Info: Max frequency for clock      '$glbnet$tx_sclk': 160.00 MHz (PASS at 150.01 MHz)
{path_report}
{hold}
Info: Device utilisation:
Info: 	        TRELLIS_COMB:   41314/  83640    49%
Info: 	          TRELLIS_FF:   29109/  83640    34%
"""
PATH_REPORT = "Info: Critical path report for clock '$glbnet$core_clk' (posedge -> posedge):"


def run(script, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "flow" / script), *map(str, arguments)],
                          capture_output=True, text=True)


def write_log(directory, core="95.00", verdict="PASS", path_report=PATH_REPORT, hold=""):
    directory.mkdir(exist_ok=True)
    text = ROUTED_LOG.format(core=core, verdict=verdict, path_report=path_report, hold=hold)
    (directory / "nextpnr.log").write_text(text)
    return directory


def test_timing_report_passes_a_met_run(tmp_path):
    result = run("timing_report.py", "--mode", "full", write_log(tmp_path / "met"))
    assert result.returncode == 0, result.stderr
    assert "| $glbnet$core_clk | 95.00 | 90.00 | PASS |" in result.stdout


def test_timing_report_fails_a_missed_clock(tmp_path):
    result = run("timing_report.py", "--mode", "full", write_log(tmp_path / "missed", "88.00", "FAIL"))
    assert result.returncode != 0


def test_timing_report_fails_on_hold(tmp_path):
    hold = "Info: 3 Hold/min time violations (showing 10 worst paths):"
    result = run("timing_report.py", "--mode", "full", write_log(tmp_path / "hold", hold=hold))
    assert result.returncode != 0


def test_timing_report_needs_the_path_report(tmp_path):
    result = run("timing_report.py", "--mode", "full", write_log(tmp_path / "short", path_report=""))
    assert result.returncode != 0
    assert "no routed path report" in result.stderr


def crossing_report(tmp_path, delay):
    def path(source, sink, total):
        return {"from": f"posedge $glbnet${source}", "to": f"posedge $glbnet${sink}",
                "path": [{"delay": 0.4, "type": "clk-to-q"}, {"delay": total - 0.4, "type": "routing"}]}
    report = {
        "fmax": {"$glbnet$core_clk": {"achieved": 95.0, "constraint": 90.0},
                 "$glbnet$tx_sclk": {"achieved": 160.0, "constraint": 150.0}},
        "critical_paths": [path("core_clk", "core_clk", 10.0), path("core_clk", "tx_sclk", delay),
                           path("sdram_clock", "sdram_capture_clk", 2.0)],
        "utilization": {},
    }
    target = tmp_path / f"report_{delay}.json"
    target.write_text(json.dumps(report))
    return target


def test_crossing_check_passes_a_short_crossing(tmp_path):
    result = run("crossing_check.py", crossing_report(tmp_path, 4.9))
    assert result.returncode == 0, result.stderr
    assert "| core_clk | tx_sclk | 4.90 | 6.67 | PASS |" in result.stdout


def test_crossing_check_fails_a_long_crossing(tmp_path):
    result = run("crossing_check.py", crossing_report(tmp_path, 7.0))
    assert result.returncode != 0
    assert "| core_clk | tx_sclk | 7.00 | 6.67 | FAIL |" in result.stdout


def test_crossing_check_needs_its_sections(tmp_path):
    target = tmp_path / "empty.json"
    target.write_text("{}")
    assert run("crossing_check.py", target).returncode != 0


def test_timing_report_release_rule(tmp_path):
    committed = write_log(tmp_path / "committed")
    missed = write_log(tmp_path / "missed", "88.00", "FAIL")
    other = write_log(tmp_path / "other")
    assert run("timing_report.py", "--mode", "release", committed, missed, other).returncode == 0
    assert run("timing_report.py", "--mode", "release", committed, missed, missed).returncode != 0
    assert run("timing_report.py", "--mode", "release", missed, other, other).returncode != 0
