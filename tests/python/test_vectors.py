import os
import subprocess
import sys
from collections import Counter
from dataclasses import replace
from pathlib import Path

import pytest

from kkdpi import frames, rules, vectors

CI_SCENARIOS = [name for name, scenario in vectors.SCENARIOS.items() if scenario.in_ci]
REQUIRED = ["short64", "short512", "mixed", "sameflow", "oneset", "dr01", "resets"]
TESTBENCH = Path(__file__).resolve().parents[2] / "tb" / "scenarios.txt"


def test_required_scenarios_are_in_ci():
    assert set(REQUIRED) <= set(CI_SCENARIOS)


def test_testbench_scenarios_have_vectors():
    lines = [line.split() for line in TESTBENCH.read_text().splitlines() if line.strip() and not line.startswith("#")]
    assert lines, f"no scenarios in {TESTBENCH}"
    missing = sorted({fields[1] for fields in lines} - set(CI_SCENARIOS))
    assert not missing, f"the testbench asks for vectors that are not written: {missing}"


@pytest.mark.parametrize("name", CI_SCENARIOS)
def test_scenario_files(name, tmp_path):
    images, writer = vectors.generate(name, vectors.SCENARIOS[name], seed=1)
    vectors.write(name, images, writer, tmp_path)
    verdicts = vectors.read_verdicts(tmp_path / f"{name}.verdicts")
    assert verdicts == vectors.replay(tmp_path / f"{name}.frames", tmp_path / f"{name}.image")
    events = vectors.read_frames(tmp_path / f"{name}.frames")
    frame_events = [event for event in events if event[0] == "frame"]
    assert len(frame_events) == len(verdicts)
    assert 10 <= len(verdicts) <= 400
    assert all(event[1] < 4096 for event in frame_events)
    for file_name in images:
        words = rules.read_image(tmp_path / file_name)
        if file_name == "windows_release10_b.image":
            assert len(words) == rules.AUTOMATON_WORDS
        else:
            assert len(words) == rules.IMAGE_WORDS

    lengths = {len(event[2]) for event in frame_events}
    if name == "short64":
        assert lengths == {64}
    if name == "short512":
        assert lengths == {512}
    if name == "mixed":
        assert max(lengths) > 512 and min(lengths) < 64
    if name == "resets":
        actions = [" ".join(filter(None, event[1:])) for event in events if event[0] == "phase"]
        assert actions == ["reset rx", "reset tx", "reset core", "reset sdram", "reset reg", "link_restart",
                           "commit resets_b.image", actions[-1]]
        assert actions[-1].startswith("poison ")


def test_oneset_forces_evictions():
    _, writer = vectors.generate("oneset", vectors.SCENARIOS["oneset"], seed=1)
    contexts = {record[0] for record in writer.records}
    assert len({vectors.cache_set(context) for context in contexts}) == 1
    assert len(contexts) > vectors.WAYS


# Every stretch between resets starts with empty sets, so its first four contexts of
# each set take invalid ways and the other four each evict one of them.
@pytest.mark.parametrize("name", ["mover_core_reset", "mover_link_restart"])
def test_mover_stretches_queue_dirty_misses(name):
    scenario = replace(vectors.SCENARIOS[name], frames=64)
    _, writer = vectors.generate(name, scenario, seed=1)
    stretches = [[]]
    for line in writer.lines:
        if line.startswith("phase"):
            stretches.append([])
        else:
            stretches[-1].append(int(line.split()[1], 16))
    assert len(stretches) == len(scenario.phases) + 1
    for contexts in stretches:
        warm, missing = contexts[:32], contexts[32:]
        assert len(missing) == 32 and len(set(contexts)) == 64
        for group in (warm, missing):
            per_set = Counter(vectors.cache_set(context) for context in group)
            assert len(per_set) == 8 and set(per_set.values()) == {vectors.WAYS}
        assert {vectors.cache_set(context) for context in warm} == {vectors.cache_set(context) for context in missing}


def test_poison_victim_is_evicted_first():
    _, writer = vectors.generate("poison", vectors.SCENARIOS["poison"], seed=1)
    lines = writer.lines
    for number, line in enumerate(lines):
        if not line.startswith("phase poison"):
            continue
        victim = int(line.split()[2], 16)
        before = [int(entry.split()[1], 16) for entry in lines[:number] if not entry.startswith("phase")]
        after_victim = before[len(before) - before[::-1].index(victim):]
        same_set = {context for context in after_victim if vectors.cache_set(context) == vectors.cache_set(victim)}
        assert len(same_set) > vectors.WAYS


def test_full_size_scenarios():
    _, writer = vectors.generate("rate512", vectors.SCENARIOS["rate512"], seed=1, frame_count=600)
    contexts = [record[0] for record in writer.records]
    assert len(set(contexts)) == 600 and max(contexts) < 4096
    _, writer = vectors.generate("rate64", vectors.SCENARIOS["rate64"], seed=1, frame_count=800,
                                 limit=1 << 18)
    assert max(record[0] for record in writer.records) >= 4096


def test_seed_determinism():
    first = vectors.generate("mixed", vectors.SCENARIOS["mixed"], seed=5)[1].lines
    again = vectors.generate("mixed", vectors.SCENARIOS["mixed"], seed=5)[1].lines
    other = vectors.generate("mixed", vectors.SCENARIOS["mixed"], seed=6)[1].lines
    assert first == again and first != other


@pytest.mark.parametrize("name, change, reason", [
    ("short64", {"bad_crc": 0.0}, "does not contain bad_crc"),
    ("oneset", {"layout": "spread"}, "does not contain one_set"),
    ("sameflow", {"rules": "absent.rules"}, "cannot read rule file"),
    ("short64", {"layout": "diagonal"}, "unknown context layout"),
    ("oneset", {"flows": 9}, "cannot share one set"),
    ("dr03_interleave", {"order": "random", "burst": 200}, "does not contain interleaved"),
])
def test_scenario_checks_fail(name, change, reason):
    with pytest.raises((vectors.ScenarioError, rules.RuleError), match=reason):
        vectors.generate(name, replace(vectors.SCENARIOS[name], **change), seed=1)


def test_dr01_check_fails_without_the_split_rule(tmp_path):
    (tmp_path / "dr01.rules").write_text("0 other zzz\n1 method_path (GET|POST) /x\n")
    with pytest.raises(vectors.ScenarioError, match="without rule 0"):
        vectors.generate("dr01", vectors.SCENARIOS["dr01"], seed=1, rules_dir=tmp_path)


@pytest.mark.parametrize("line, reason", [
    ("0 00001 3 0 616263 extra", "bad frame line"),
    ("2 00001 3 0 616263", "bad frame line"),
    ("0 0001 3 0 616263", "bad frame line"),
    ("0 00001 4 0 616263", "length 4 but 3"),
    ("0 00001 3 0 61626", "bad frame line"),
    ("phase", "bad phase line"),
])
def test_frames_reader_rejects_bad_lines(tmp_path, line, reason):
    (tmp_path / "bad.frames").write_text(line + "\n")
    with pytest.raises(vectors.ScenarioError, match=reason):
        vectors.read_frames(tmp_path / "bad.frames")


def test_verdicts_reader_rejects_bad_lines(tmp_path):
    words = frames.encode_verdict(frames.Verdict(length=1))
    (tmp_path / "short.verdicts").write_text(frames.format_words(words[:5]) + "\n")
    with pytest.raises(vectors.ScenarioError, match="5 words"):
        vectors.read_verdicts(tmp_path / "short.verdicts")
    (tmp_path / "crc.verdicts").write_text(frames.format_words(words[:5] + [words[5] ^ 1]) + "\n")
    with pytest.raises(frames.FormatError, match="CRC"):
        vectors.read_verdicts(tmp_path / "crc.verdicts")
    (tmp_path / "hex.verdicts").write_text("1000000 " * 6 + "\n")
    with pytest.raises(frames.FormatError, match="8 hex digits"):
        vectors.read_verdicts(tmp_path / "hex.verdicts")


def test_replay_rejects_unknown_phase(tmp_path):
    rules.write_image(rules.compile_rules(rules.parse_rules("0 r a")).words, tmp_path / "a.image")
    (tmp_path / "a.frames").write_text("phase reboot\n")
    with pytest.raises(vectors.ScenarioError, match="unknown phase action"):
        vectors.replay(tmp_path / "a.frames", tmp_path / "a.image")


def test_command_line(tmp_path):
    environment = dict(os.environ, PYTHONPATH=str(Path(vectors.__file__).resolve().parents[1]))
    command = [sys.executable, "-m", "kkdpi.vectors", "--out", str(tmp_path), "--seed", "3"]
    result = subprocess.run(command + ["dr01", "short64"], env=environment, capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    assert sorted(path.name for path in tmp_path.iterdir()) == [
        "dr01.frames", "dr01.image", "dr01.verdicts", "short64.frames", "short64.image", "short64.verdicts"]
    failed = subprocess.run(command + ["nosuch"], env=environment, capture_output=True, text=True)
    assert failed.returncode == 1 and "unknown scenario nosuch" in failed.stderr
    failed = subprocess.run(command + ["--rules-dir", str(tmp_path / "none"), "short64"], env=environment,
                            capture_output=True, text=True)
    assert failed.returncode == 1 and "cannot read rule file" in failed.stderr


WINDOW_SCENARIOS = [name for name in CI_SCENARIOS if name.startswith("windows_")]


def test_window_scenarios_are_in_ci():
    assert {"windows_edges", "windows_carry", "windows_consecutive", "windows_release10", "windows_evict",
            "windows_commit", "windows_poison", "windows_ecc"} <= set(WINDOW_SCENARIOS)


def test_window_events_of_the_edge_rules():
    words = rules.compile_file(vectors.CASES / "windows_edges.rules").words
    assert vectors.image_events(words) == [64, 128, 134, 160, 191, 192, 225, 256, 300, 301, 302, 303, 304, 319]
    words = rules.compile_file(vectors.CASES / "windows_consecutive.rules").words
    assert vectors.image_events(words) == list(range(40, 48))
    assert vectors.image_events(words[:rules.AUTOMATON_WORDS]) == []


def test_a_shift_moves_the_run_of_consecutive_events():
    words = rules.compile_file(vectors.CASES / "windows_consecutive.rules").words
    assert vectors.image_events(vectors._shifted(words, 3, 1)) == [40, 41, 42, 44, 45, 46, 47, 48]
    assert vectors.image_events(vectors._shifted(words, 3, -1)) == [39, 40, 41, 42, 44, 45, 46, 47]
    assert vectors._shifted(rules.compile_rules(rules.parse_rules("0 r@offset=1 a")).words, 0, -1) is None


# the event at 100 of the gated image sets free state 1, which the release 1.0 image
# of the split token uses as the follow state that enables its 'c'
def test_release10_image_reuses_the_gated_state():
    gated = rules.compile_file(vectors.CASES / "windows_gated.rules")
    assert gated.words[rules.EVENT_COUNT_WORD] == 1
    assert gated.words[rules.EVENT_POSITION_BASE] == 100 | 1 << 17 | 1 << 21
    release = rules.compile_file(vectors.CASES / "dr01.rules")
    follow = [state for state in release.states if state.index == 1]
    assert follow and follow[0].kind == "follow" and not follow[0].sticky


def test_release10_commit_writes_a_short_image(tmp_path):
    images, writer = vectors.generate("windows_release10", vectors.SCENARIOS["windows_release10"], seed=1)
    vectors.write("windows_release10", images, writer, tmp_path)
    assert len((tmp_path / "windows_release10_b.image").read_text().splitlines()) == rules.AUTOMATON_WORDS
    commits = [line for line in writer.lines if line.startswith("phase commit")]
    assert commits == ["phase commit windows_release10_b.image", "phase commit windows_release10.image"]


def test_carry_script_sends_one_flow_back_to_back():
    _, writer = vectors.generate("windows_carry", vectors.SCENARIOS["windows_carry"], seed=1)
    events = set(vectors.image_events(writer.model_image))
    burst = writer.records[0][0]
    run = [record for record in writer.records[:40] if record[0] == burst]
    starts = [vectors._start_position(record) for record in run]
    assert writer.records[:len(run)] == run
    assert events <= set(starts)


@pytest.mark.parametrize("name, change, reason", [
    ("windows_edges", {"cut_plans": ("whole",)}, "no packet has the event at"),
    ("windows_evict", {"frames": 12}, "changes no verdict"),
    ("windows_evict", {"layout": "spread"}, "does not contain window_evicted"),
    ("windows_carry", {"order": "round_robin", "scripted": ""}, "does not contain carried_at_event"),
    ("windows_poison", {"phases": []}, "does not contain context_error, error_in_window"),
])
def test_window_checks_fail(name, change, reason):
    with pytest.raises(vectors.ScenarioError, match=reason):
        vectors.generate(name, replace(vectors.SCENARIOS[name], **change), seed=1)


def test_release10_check_fails_when_the_stale_state_is_unused(tmp_path):
    for name in ("windows_gated.rules", "basic.rules"):
        (tmp_path / name).write_text((vectors.CASES / name).read_text())
    (tmp_path / "dr01.rules").write_text("0 only_token zzz\n")
    with pytest.raises(vectors.ScenarioError, match="previous image's events left in"):
        vectors.generate("windows_release10", vectors.SCENARIOS["windows_release10"], seed=1, rules_dir=tmp_path)


# windowed rate cases

RATE_RULES = ["windows_rates.rules", "windows_rates_second.rules"]

# smaller than the full cases, with fewer flows and sets so that flows still pass every event
SMALL_RATE_CASES = {
    "rate64_windows": {"frames": 6000, "flows": 24, "cold_sets": 8},
    "rate512_windows": {"frames": 3000, "cold_sets": 24},
}


@pytest.mark.parametrize("name", RATE_RULES)
def test_window_rate_rules(name):
    rule_list = rules.read_rules(vectors.CASES / name)
    windowed = [rule for rule in rule_list if rule.window()]
    assert len(rule_list) == 16 and len(windowed) >= 12
    assert any(rule.depth is None for rule in windowed) and any(not rule.offset for rule in windowed)
    assert max(rule.offset for rule in windowed) > 2000
    assert min(rule.depth for rule in windowed if rule.depth) < 10 and max(rule.depth or 0 for rule in windowed) > 2000
    compiled = rules.compile_rules(rule_list)
    assert len(compiled.events) <= rules.EVENTS
    assert sum(1 for state in compiled.states if state.kind != "accept") <= 16


def test_window_rate_images_differ():
    first, second = (rules.compile_rules(rules.read_rules(vectors.CASES / name)).words for name in RATE_RULES)
    events = [vectors.image_events(first), vectors.image_events(second)]
    assert len(events[0]) != len(events[1])
    assert len(set(events[1]) - set(events[0])) >= len(events[1]) // 2
    assert first[:rules.EVENT_COUNT_WORD] != second[:rules.EVENT_COUNT_WORD]


@pytest.mark.parametrize("name", sorted(SMALL_RATE_CASES))
def test_window_rate_cases(name, tmp_path):
    scenario = replace(vectors.SCENARIOS[name], **SMALL_RATE_CASES[name])
    frame_count = scenario.frames
    images, writer = vectors.generate(name, scenario, seed=1)
    vectors.write(name, images, writer, tmp_path)
    lines = (tmp_path / f"{name}.frames").read_text().splitlines()
    commit_at = int(frame_count * scenario.commit_at)
    assert lines[0] == f"phase commit_in_traffic {name}_b.image@{commit_at}"
    assert not any(line.startswith("phase") for line in lines[1:])
    assert vectors.read_verdicts(tmp_path / f"{name}.verdicts") == \
        vectors.replay(tmp_path / f"{name}.frames", tmp_path / f"{name}.image")
    second = rules.compile_rules(rules.read_rules(vectors.CASES / scenario.second_rules)).words
    assert rules.read_image(tmp_path / f"{name}_b.image") == second != images[f"{name}.image"]
    assert {len(record[1]) for record in writer.records} == {scenario.sizes}
    matched = sum(1 for words in writer.verdicts if frames.decode_verdict(words).rule_bitmap)
    assert matched > frame_count // 4

    # every event of either image is taken on its own side of the commit
    for image, numbers in ((f"{name}.image", range(commit_at)), (f"{name}_b.image", range(commit_at, frame_count))):
        assert min(vectors.events_taken(writer, numbers, images[image])) > 0

    # the cold pool has one context more than a set's ways in each of its sets, and none of a warm flow
    counts = Counter(record[0] for record in writer.records)
    warm = set(sorted(counts, key=counts.get)[-scenario.flows:]) if scenario.flows else set()
    pool = set(counts) - warm
    per_set = Counter(vectors.cache_set(context) for context in pool)
    assert len(per_set) == scenario.cold_sets and set(per_set.values()) == {vectors.WAYS + 1}
    assert not per_set.keys() & {vectors.cache_set(context) for context in warm}
    cold = [record[0] for record in writer.records if record[0] in pool]
    assert all(cold[number] == cold[number - len(pool)] for number in range(len(pool), len(cold)))
    if not scenario.flows:
        assert len(cold) == frame_count
    else:
        assert abs(len(cold) / frame_count - scenario.cold_fraction) < 0.02


@pytest.mark.parametrize("name, change, reason", [
    ("rate512_windows", {"cold_sets": 100}, "no frame takes the event at"),
    ("rate512_windows", {"second_rules": "windows_rates.rules"}, "compiles to the image of"),
    ("rate64_windows", {"flows": 508}, "do not fit beside 508 flows"),
])
def test_window_rate_checks_fail(name, change, reason):
    scenario = replace(vectors.SCENARIOS[name], **{**SMALL_RATE_CASES[name], **change})
    with pytest.raises(vectors.ScenarioError, match=reason):
        vectors.generate(name, scenario, seed=1)


def test_rules_change_check_fails_with_one_image():
    name = "rate512_windows"
    scenario = replace(vectors.SCENARIOS[name], **SMALL_RATE_CASES[name])
    images, writer = vectors.generate(name, scenario, seed=1)
    commit_at = int(scenario.frames * scenario.commit_at)
    vectors._check_rules_change(writer, images, f"{name}.image", f"{name}_b.image", commit_at)
    same = {**images, f"{name}_b.image": images[f"{name}.image"]}
    with pytest.raises(vectors.ScenarioError, match="changes no verdict before the commit"):
        vectors._check_rules_change(writer, same, f"{name}.image", f"{name}_b.image", commit_at)


def test_events_taken_by_the_byte_before():
    image = rules.compile_rules(rules.parse_rules("0 late_pair@offset=8 ab\n")).words
    assert vectors.image_events(image) == [8]
    writer = vectors.Writer(vectors.Model(image), "late_pair", image)
    writer.frame(1, b"." * 7, flow_start=True)
    writer.frame(1, b"." * 1)
    writer.frame(2, b"." * 8, flow_start=True)
    writer.frame(2, b"." * 8)
    assert [vectors.events_taken(writer, [number], image) for number in range(4)] == [[0], [1], [1], [0]]


def test_window_rule_check_fails():
    rule_list = rules.parse_rules("0 late_pair@offset=8 ab\n")
    image = rules.compile_rules(rule_list).words
    before = vectors.Writer(vectors.Model(image), "late_pair", image)
    before.frame(1, b"ab" + b"." * 30, flow_start=True)
    with pytest.raises(vectors.ScenarioError, match=r"rule 0 \(late_pair\) of late_pair.image is never reported"):
        vectors._check_window_rules(before, {"late_pair.image": (rule_list, range(1))})

    inside = vectors.Writer(vectors.Model(image), "late_pair", image)
    inside.frame(1, b"." * 10 + b"ab" + b"." * 20, flow_start=True)
    with pytest.raises(vectors.ScenarioError, match="keeps it out of no frame"):
        vectors._check_window_rules(inside, {"late_pair.image": (rule_list, range(1))})
    inside.frame(1, b"ab" + b"." * 30, flow_start=True)
    vectors._check_window_rules(inside, {"late_pair.image": (rule_list, range(2))})
