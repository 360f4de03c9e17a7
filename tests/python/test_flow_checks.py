import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]

# lines of a routed nextpnr 0.11.1 log of the whole design, seed 1; the two
# variants change the core PLL to 85 MHz and drop the routed rx_sclk line
REPORT_CASE = ROOT / "tests" / "cases" / "pnr_report.rpt"
CORE_FMAX = "Info: Max frequency for clock       '$glbnet$core_clk': 95.44 MHz (PASS at 90.00 MHz)"
PATH_REPORT = "Info: Critical path report for clock '$glbnet$tx_sclk' (posedge -> posedge):"


def run(script, *arguments):
    return subprocess.run([sys.executable, str(ROOT / "flow" / script), *map(str, arguments)],
                          capture_output=True, text=True)


def write_log(directory, core="95.44", verdict="PASS", path_report=PATH_REPORT, hold="", edit=None):
    text = REPORT_CASE.read_text()
    assert CORE_FMAX in text and PATH_REPORT in text
    text = text.replace(CORE_FMAX, CORE_FMAX.replace("95.44", core).replace("PASS", verdict))
    text = text.replace(PATH_REPORT, path_report + "\n" + hold)
    if edit:
        text = edit(text)
    directory.mkdir(exist_ok=True)
    (directory / "nextpnr.log").write_text(text)
    return directory


def test_timing_report_passes_a_met_run(tmp_path):
    result = run("timing_report.py", "--mode", "full", write_log(tmp_path / "met"))
    assert result.returncode == 0, result.stderr
    assert "| core_clk | $glbnet$core_clk | 90 | 95.44 | 90.00 | PASS |" in result.stdout
    assert "| sdram_capture_clk | $glbnet$sdram_capture_clk | 100 | no paths | | |" in result.stdout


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


# nextpnr derives 85 MHz from the PLL and passes the clock against that
def test_timing_report_fails_a_clock_off_the_plan(tmp_path):
    for mode in ("ci", "full"):
        result = run("timing_report.py", "--mode", mode, ROOT / "tests" / "cases" / "pnr_report_core_85mhz.rpt")
        assert result.returncode != 0
        assert "| core_clk | $glbnet$core_clk | 90 | 95.44 | 85.00 | PASS |" in result.stdout
        assert "net core_clk of core_clk is constrained to 85 MHz, the plan has 90 MHz" in result.stdout
        assert "timed at 85.00 MHz, the plan has 90 MHz" in result.stdout


def test_timing_report_fails_a_clock_missing_from_the_routed_report(tmp_path):
    result = run("timing_report.py", "--mode", "ci", ROOT / "tests" / "cases" / "pnr_report_no_rx_sclk.rpt")
    assert result.returncode != 0
    assert "clock rx_sclk of the plan is missing from the routed report" in result.stdout


def test_timing_report_fails_a_clock_without_a_constraint(tmp_path):
    def drop(text):
        return "\n".join(line for line in text.splitlines() if not line.endswith("for net reg_clk"))
    result = run("timing_report.py", "--mode", "ci", write_log(tmp_path / "unconstrained", edit=drop))
    assert result.returncode != 0
    assert "clock reg_clk of the plan has no constraint in the log" in result.stdout


def test_timing_report_fails_a_clock_outside_the_plan(tmp_path):
    extra_fmax = "Info: Max frequency for clock '$glbnet$link.rx_half_clk': 80.00 MHz (PASS at 75.00 MHz)"
    extra_net = "Info:     Derived frequency constraint of 75.0 MHz for net link.rx_half_clk"
    def add(text):
        text = text.replace(CORE_FMAX, CORE_FMAX + "\n" + extra_fmax)
        return text.replace("Info: Promoting globals...", extra_net + "\nInfo: Promoting globals...")
    result = run("timing_report.py", "--mode", "ci", write_log(tmp_path / "extra", edit=add))
    assert result.returncode != 0
    assert "net link.rx_half_clk is constrained to 75 MHz but is no clock of the plan" in result.stdout
    assert "routed clock $glbnet$link.rx_half_clk is no clock of the plan" in result.stdout


def test_timing_report_fails_an_unparsed_constraint(tmp_path):
    def garble(text):
        return text.replace("for net sdram_clock", "for the net sdram_clock and more")
    result = run("timing_report.py", "--mode", "ci", write_log(tmp_path / "garbled", edit=garble))
    assert result.returncode != 0
    assert "cannot parse" in result.stderr


def test_timing_report_follows_the_plan(tmp_path):
    plan = (ROOT / "doc" / "clock_reset_plan.rst").read_text()
    assert "   * - ``core_clk``\n     - 90 MHz\n" in plan
    changed = tmp_path / "plan.rst"
    changed.write_text(plan.replace("   * - ``core_clk``\n     - 90 MHz\n", "   * - ``core_clk``\n     - 85 MHz\n"))
    result = run("timing_report.py", "--mode", "ci", "--plan", changed, ROOT / "tests" / "cases" / "pnr_report_core_85mhz.rpt")
    assert result.returncode == 0, result.stdout + result.stderr
    result = run("timing_report.py", "--mode", "ci", "--plan", changed, REPORT_CASE)
    assert result.returncode != 0


def test_timing_report_needs_the_clock_table(tmp_path):
    plan = (ROOT / "doc" / "clock_reset_plan.rst").read_text()
    for name, text in (("none.rst", ""), ("untitled.rst", plan.replace("Clocks\n======", "Clock\n=====")),
                       ("short.rst", plan.replace("   * - ``reg_clk``\n     - 50 MHz\n", "   * - ``reg_clk``\n     - fifty\n"))):
        target = tmp_path / name
        target.write_text(text)
        result = run("timing_report.py", "--mode", "ci", "--plan", target, REPORT_CASE)
        assert result.returncode != 0, name


CROSSING_CASE = ROOT / "tests" / "cases" / "crossing_report.json"


def crossing_report(tmp_path, delay, source="core_clk", sink="tx_sclk"):
    report = json.loads(CROSSING_CASE.read_text())
    for path in report["critical_paths"]:
        if path["from"].endswith("$" + source) and path["to"].endswith("$" + sink):
            path["path"][0]["delay"] = delay
            break
    else:
        raise AssertionError(f"the case has no path from {source} to {sink}")
    target = tmp_path / f"report_{source}_{sink}_{delay}.json"
    target.write_text(json.dumps(report))
    return target


def test_crossing_check_passes_a_short_crossing(tmp_path):
    result = run("crossing_check.py", crossing_report(tmp_path, 4.9))
    assert result.returncode == 0, result.stderr
    assert "| core_clk | tx_sclk | Gray | 4.90 | 6.67 | PASS |" in result.stdout


def test_crossing_check_fails_a_long_crossing(tmp_path):
    result = run("crossing_check.py", crossing_report(tmp_path, 7.0))
    assert result.returncode != 0
    assert "| core_clk | tx_sclk | Gray | 7.00 | 6.67 | FAIL |" in result.stdout


# 7 ns is inside the 11.11 ns core period, but a Gray pointer from the receive
# clock can step every 6.67 ns
def test_crossing_check_bounds_a_gray_pair_by_the_source_period(tmp_path):
    result = run("crossing_check.py", crossing_report(tmp_path, 7.0, "rx_sclk", "core_clk"))
    assert result.returncode != 0
    assert "| rx_sclk | core_clk | Gray | 7.00 | 6.67 | FAIL |" in result.stdout
    assert "exceeds its bound" in result.stderr


def test_crossing_check_keeps_the_receiving_period_for_levels(tmp_path):
    result = run("crossing_check.py", crossing_report(tmp_path, 9.0, "reg_clk", "core_clk"))
    assert result.returncode == 0, result.stderr
    assert "| reg_clk | core_clk | level | 9.00 | 11.11 | PASS |" in result.stdout


def test_crossing_check_fails_an_undeclared_pair(tmp_path):
    report = json.loads(CROSSING_CASE.read_text())
    report["critical_paths"][0]["from"] = "posedge $glbnet$rx_sclk"
    report["critical_paths"][0]["to"] = "posedge $glbnet$tx_sclk"
    target = tmp_path / "undeclared.json"
    target.write_text(json.dumps(report))
    result = run("crossing_check.py", target)
    assert result.returncode != 0
    assert "declared neither Gray nor level" in result.stderr


def test_crossing_check_fails_a_missing_gray_pair(tmp_path):
    report = json.loads(CROSSING_CASE.read_text())
    report["critical_paths"] = [path for path in report["critical_paths"]
                                if not (path["from"].endswith("$sdram_clock") and path["to"].endswith("$core_clk"))]
    target = tmp_path / "missing.json"
    target.write_text(json.dumps(report))
    result = run("crossing_check.py", target)
    assert result.returncode != 0
    assert "sdram_clock to core_clk" in result.stderr


def test_crossing_check_needs_its_sections(tmp_path):
    for name, text in (("empty.json", "{}"), ("broken.json", "{"), ("none.json", "")):
        target = tmp_path / name
        target.write_text(text)
        assert run("crossing_check.py", target).returncode != 0


# the SDRAM interface timing budget: write data and enables 3.77 ns, read data 5.53 ns
def test_crossing_check_bounds_the_fixed_phase_pair(tmp_path):
    result = run("crossing_check.py", CROSSING_CASE)
    assert result.returncode == 0, result.stderr
    assert "| sdram_clock | sdram_capture_clk | fixed phase | 1.63 | 3.77 | PASS |" in result.stdout
    assert "| sdram_capture_clk | sdram_clock | fixed phase | 1.20 | 5.53 | PASS |" in result.stdout


def test_crossing_check_fails_late_write_data(tmp_path):
    result = run("crossing_check.py", crossing_report(tmp_path, 3.80, "sdram_clock", "sdram_capture_clk"))
    assert result.returncode != 0
    assert "| sdram_clock | sdram_capture_clk | fixed phase | 3.80 | 3.77 | FAIL |" in result.stdout
    assert "| sdram_capture_clk | sdram_clock | fixed phase | 1.20 | 5.53 | PASS |" in result.stdout


def test_crossing_check_fails_late_read_data(tmp_path):
    result = run("crossing_check.py", crossing_report(tmp_path, 5.60, "sdram_capture_clk", "sdram_clock"))
    assert result.returncode != 0
    assert "| sdram_capture_clk | sdram_clock | fixed phase | 5.60 | 5.53 | FAIL |" in result.stdout
    assert "| sdram_clock | sdram_capture_clk | fixed phase | 1.63 | 3.77 | PASS |" in result.stdout


# a read path of 5 ns is inside the read budget but not the write budget, so
# the two directions must not share one bound
def test_crossing_check_keeps_each_direction_to_its_own_bound(tmp_path):
    result = run("crossing_check.py", crossing_report(tmp_path, 5.00, "sdram_capture_clk", "sdram_clock"))
    assert result.returncode == 0, result.stderr
    assert "| sdram_capture_clk | sdram_clock | fixed phase | 5.00 | 5.53 | PASS |" in result.stdout


@pytest.mark.parametrize("source, sink", [("sdram_clock", "sdram_capture_clk"), ("sdram_capture_clk", "sdram_clock")])
def test_crossing_check_fails_a_missing_fixed_phase_direction(tmp_path, source, sink):
    report = json.loads(CROSSING_CASE.read_text())
    kept = [path for path in report["critical_paths"]
            if not (path["from"].endswith("$" + source) and path["to"].endswith("$" + sink))]
    assert len(kept) == len(report["critical_paths"]) - 1
    report["critical_paths"] = kept
    target = tmp_path / f"no_{source}_{sink}.json"
    target.write_text(json.dumps(report))
    result = run("crossing_check.py", target)
    assert result.returncode != 0
    assert "sdram_capture_clk" in result.stderr


def release(*runs, floor="94.33"):
    return run("timing_report.py", "--mode", "release", "--core-floor", floor, *runs)


def test_timing_report_release_rule(tmp_path):
    met = [write_log(tmp_path / f"seed{seed}") for seed in (1, 2, 3)]
    missed = write_log(tmp_path / "missed", "88.00", "FAIL")
    hold = write_log(tmp_path / "hold", hold="Info: 3 Hold/min time violations (showing 10 worst paths):")
    result = release(*met)
    assert result.returncode == 0, result.stderr
    assert "3 of 3 runs meet every clock and hold" in result.stdout
    assert "core_clk worst 95.44 MHz" in result.stdout
    assert release(met[0], missed, met[1]).returncode != 0
    assert release(missed, met[0], met[1]).returncode != 0
    assert release(met[0], met[1], hold).returncode != 0


# 94.00 MHz passes 90 MHz but not the floor
def test_timing_report_release_floor(tmp_path):
    met = write_log(tmp_path / "met")
    slow = write_log(tmp_path / "slow", "94.00")
    assert release(met, slow).returncode != 0
    assert "1 of 2 runs below it" in release(met, slow).stdout
    assert release(met, slow, floor="94").returncode == 0
    assert release(met, floor="95.45").returncode != 0
    assert release(met, floor="95.44").returncode == 0


def test_timing_report_release_needs_the_floor(tmp_path):
    result = run("timing_report.py", "--mode", "release", write_log(tmp_path / "met"))
    assert result.returncode != 0
    assert "needs --core-floor" in result.stderr
