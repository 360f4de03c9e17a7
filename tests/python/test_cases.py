import re
import subprocess
import sys
from pathlib import Path

import pytest

from kkdpi import frames, rules
from kkdpi.model import Model

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
# release 1.0 is named by its commit, and no tag is needed
RELEASE = "9c8455fb7f1fd8c5ba1f784ed44f72b21b5b3503"
FRAME_OPTIONS = {"bad_crc", "corrected", "uncorrectable"}
EXPECT_FIELDS = {"sequence", "status", "first", "bitmap", "count", "flow_offset"}
REQUIRED_FIELDS = EXPECT_FIELDS - {"sequence"}


class CaseError(Exception):
    pass


def payload_bytes(token, where):
    match = re.fullmatch(r'"((?:[^"\\]|\\.)*)"(?:\*(\d+))?', token)
    if not match:
        raise CaseError(f"{where}: payload {token!r} is not a quoted string")
    text, repeat = match.groups()
    data = bytearray()
    position = 0
    while position < len(text):
        character = text[position]
        if character != "\\":
            data += character.encode()
            position += 1
            continue
        code = text[position + 1]
        if code == "x":
            data.append(int(text[position + 2:position + 4], 16))
            position += 4
            continue
        if code not in 'nrt\\"':
            raise CaseError(f"{where}: unknown escape \\{code}")
        data += {"n": b"\n", "r": b"\r", "t": b"\t", "\\": b"\\", '"': b'"'}[code]
        position += 2
    return bytes(data) * int(repeat or 1)


def parse_status(text, where):
    if text == "0":
        return 0
    status = 0
    for name in text.split("+"):
        if name not in frames.STATUS_NAMES:
            raise CaseError(f"{where}: unknown status {name!r}")
        status |= frames.STATUS_NAMES[name]
    return status


def check_expect(verdict, line, where):
    values = dict(item.split("=", 1) for item in line.split()[1:] if "=" in item)
    if len(values) != len(line.split()) - 1 or set(values) - EXPECT_FIELDS or REQUIRED_FIELDS - set(values):
        raise CaseError(f"{where}: expect needs {', '.join(sorted(REQUIRED_FIELDS))} and may give sequence")
    failures = []

    def compare(name, want, got):
        if want != got:
            failures.append(f"{name} expected {want}, model gives {got}")

    if "sequence" in values:
        compare("sequence", int(values["sequence"]), verdict.sequence)
    compare("status", parse_status(values["status"], where), verdict.status)
    if values["first"] == "none":
        compare("first", (False, 0, 0xFFFF), (verdict.first_valid, verdict.first_rule, verdict.first_offset))
    else:
        rule, offset = values["first"].split("@")
        compare("first", (True, int(rule), int(offset)), (verdict.first_valid, verdict.first_rule, verdict.first_offset))
    compare("bitmap", int(values["bitmap"], 16), verdict.rule_bitmap)
    compare("count", int(values["count"]), verdict.match_count)
    compare("flow_offset", int(values["flow_offset"]), verdict.flow_offset)
    return [f"{where}: {failure}" for failure in failures]


def run_case(path):
    """Run one case file through compiler and model and return the failed expectations."""
    lines = Path(path).read_text().splitlines()
    pending_rules = []
    model = None
    verdict = None
    failures = []
    frame_count = 0
    for number, line in enumerate(lines, 1):
        where = f"{Path(path).name}:{number}"
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        keyword = fields[0]
        if verdict is not None and keyword != "expect":
            raise CaseError(f"{where}: the frame before has no expect line")
        if keyword == "rule":
            pending_rules.append(line.split(None, 1)[1])
        elif keyword == "frame":
            if model is None:
                model = Model(rules.compile_rules(rules.parse_rules("\n".join(pending_rules), where)).words)
                pending_rules = []
            match = re.fullmatch(r'\s*frame\s+([01])\s+([0-9a-fA-F]{5})\s+(\S*"(?:[^"\\]|\\.)*"\S*)(.*)', line)
            if not match or set(match.group(4).split()) - FRAME_OPTIONS:
                raise CaseError(f"{where}: expected 'frame <0|1> <context> \"payload\" [options]'")
            tokens = ["frame", match.group(1), match.group(2), match.group(3)]
            options = set(match.group(4).split())
            verdict = model.frame(int(tokens[2], 16), payload_bytes(tokens[3], where), tokens[1] == "1",
                                  crc_good="bad_crc" not in options, corrected="corrected" in options,
                                  uncorrectable="uncorrectable" in options)
            frame_count += 1
        elif keyword == "expect":
            if verdict is None:
                raise CaseError(f"{where}: expect without a frame")
            failures += check_expect(verdict, line, where)
            verdict = None
        elif keyword == "commit" and model is not None and pending_rules and len(fields) == 1:
            model.commit(rules.compile_rules(rules.parse_rules("\n".join(pending_rules), where)).words)
            pending_rules = []
        elif keyword == "link_restart" and model is not None and len(fields) == 1:
            model.link_restart()
        elif keyword == "reset" and model is not None and len(fields) == 2:
            model.reset(fields[1])
        elif keyword == "poison" and model is not None and len(fields) == 2:
            model.poison(int(fields[1], 16))
        else:
            raise CaseError(f"{where}: cannot parse {line!r}")
    if verdict is not None:
        raise CaseError(f"{path}: the last frame has no expect line")
    if frame_count == 0:
        raise CaseError(f"{path}: no frames")
    return failures


# a missing case directory must fail the run rather than leave an empty, skipped test
CASE_FILES = sorted(CASES.glob("*.txt")) or [CASES / "no-case-files.txt"]


def test_case_files_exist():
    assert len(CASE_FILES) >= 5, f"case files missing from {CASES}"


@pytest.mark.parametrize("path", CASE_FILES, ids=[path.stem for path in CASE_FILES])
def test_case_file(path):
    failures = run_case(path)
    assert not failures, "\n".join(failures)


def test_runner_reports_a_wrong_expectation(tmp_path):
    case = tmp_path / "wrong.txt"
    case.write_text('rule 0 r ab\nframe 1 00001 "ab"\nexpect status=FLOW_START first=0@0 bitmap=0001 count=1 flow_offset=2\n')
    assert run_case(case) == ["wrong.txt:3: first expected (True, 0, 0), model gives (True, 0, 1)"]


@pytest.mark.parametrize("text, reason", [
    ('rule 0 r ab\nframe 1 00001 "ab"\n', "no expect line"),
    ('rule 0 r ab\nframe 1 00001 "ab"\nframe 1 00001 "ab"\n', "no expect line"),
    ('rule 0 r ab\nframe 1 00001 "ab"\nexpect status=0 first=none bitmap=0000 count=0\n', "expect needs"),
    ('rule 0 r ab\nframe 1 00001 "ab"\nexpect status=BOGUS first=none bitmap=0000 count=0 flow_offset=2\n', "unknown status"),
    ('rule 0 r ab\nframe 1 00001 ab\n', "expected 'frame"),
    ('rule 0 r ab\nframe 1 00001 x"ab"\n', "not a quoted string"),
    ('rule 0 r ab\nframe 1 00001 "ab" crc\n', "expected 'frame"),
    ('rule 0 r ab\nframe 2 00001 "ab"\n', "expected 'frame"),
    ('rule 0 r ab\nframes 1 00001 "ab"\n', "cannot parse"),
    ('rule 0 r ab\n', "no frames"),
    ('expect status=0\n', "expect without a frame"),
])
def test_runner_rejects_bad_case_files(tmp_path, text, reason):
    case = tmp_path / "bad.txt"
    case.write_text(text)
    with pytest.raises(CaseError, match=reason):
        run_case(case)


# rule files of release 1.0

def git(*arguments):
    return subprocess.run(["git", "-C", str(ROOT), *arguments], capture_output=True, check=True).stdout


def release_image(compiler, rule_file, tmp_path):
    output = tmp_path / (rule_file.stem + ".release")
    subprocess.run([sys.executable, str(compiler), str(rule_file), "-o", str(output)], check=True)
    return rules.read_image(output)


def test_rule_files_compile_as_in_release_1_0(tmp_path):
    # a shallow clone lacks the commit, and that must fail the run rather than skip it
    found = subprocess.run(["git", "-C", str(ROOT), "cat-file", "-e", f"{RELEASE}^{{commit}}"], capture_output=True)
    if found.returncode != 0:
        pytest.fail(f"release 1.0 commit {RELEASE} is not in this clone, "
                    "fetch the full history (git fetch --unshallow) and run again", pytrace=False)

    compiler = tmp_path / "release_rules.py"
    compiler.write_bytes(git("show", f"{RELEASE}:sw/kkdpi/rules.py"))
    released = {name for name in git("ls-tree", "--name-only", f"{RELEASE}:tests/cases").decode().split()
                if name.endswith(".rules")}
    assert len(released) >= 3
    current = {path.name for path in CASES.glob("*.rules")
               if not any(rule.window() for rule in rules.read_rules(path))}
    assert released <= current, f"rule files of release 1.0 missing or given windows: {sorted(released - current)}"

    for name in sorted(current):
        words = rules.compile_file(CASES / name).words
        before = release_image(compiler, CASES / name, tmp_path)
        assert len(before) == 644 and len(words) == rules.IMAGE_WORDS
        assert words[:644] == before, f"{name}: words 0 to 643 differ from release 1.0"
        assert words[644:] == [0] * 65, f"{name}: events in a rule file without windows"
