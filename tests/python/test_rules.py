import pytest

from kkdpi import rules


def compile_text(text):
    return rules.compile_rules(rules.parse_rules(text))


def usage(pattern):
    compiled = compile_text(f"0 r {pattern}")
    own = [s for s in compiled.states if s.index < rules.ACCEPT_BASE and s.kind not in ("always", "anchor")]
    return compiled.position_count(), len(own)


# rule files

def test_rule_file_comments_and_order():
    parsed = rules.parse_rules(b"# header\n\n  3 three abc  \n0 zero x y\n\t# indented comment\n")
    assert [(r.index, r.name, r.pattern) for r in parsed] == [(0, "zero", b"x y"), (3, "three", b"abc")]


@pytest.mark.parametrize("text, reason", [
    ("0 only_name", "expected"),
    ("16 big abc", "not 0 to 15"),
    ("x name abc", "not 0 to 15"),
    ("0 bad/name abc", "rule name"),
    ("1 a abc\n1 b abc", "already used on line 1"),
])
def test_rule_file_errors(text, reason):
    with pytest.raises(rules.RuleError, match=reason):
        rules.parse_rules(text, "case.rules")


def test_missing_rule_file(tmp_path):
    with pytest.raises(rules.RuleError, match="cannot read"):
        rules.read_rules(tmp_path / "absent.rules")


# syntax errors name the rule

@pytest.mark.parametrize("pattern, reason", [
    ("a**", "repeat of a repeat"),
    ("a+?", "repeat of a repeat"),
    ("*a", "nothing to repeat"),
    ("(ab", "missing '\\)'"),
    ("ab)", "unbalanced"),
    ("[]a]", "empty byte class"),
    ("[ab", "missing '\\]'"),
    ("[z-a]", "reversed"),
    ("[\\d-z]", "single bytes"),
    ("[^\\x00-\\xff]", "matches no byte"),
    ("\\q", "not supported"),
    ("\\b", "not supported"),
    ("\\x4", "two hex digits"),
    ("a{3,2}", "reversed"),
    ("a{65}", "above 64"),
    ("a{x}", "bad repeat bound"),
    ("a{,}", "needs a number"),
    ("ab$", "'\\$' is not supported"),
    ("a^b", "only supported at the start"),
    ("(?:ab)", "not supported"),
    ("[ab]{40}c{30}", "more than 64 positions"),
])
def test_syntax_errors(pattern, reason):
    with pytest.raises(rules.RuleError, match=reason) as error:
        compile_text(f"7 broken {pattern}")
    assert str(error.value).startswith("rule 7 (broken): ")


@pytest.mark.parametrize("pattern", ["a*", "(a|)", "a?b?", "(ab)*", "x{0}", "^a*", "()"])
def test_empty_match_is_rejected(pattern):
    with pytest.raises(rules.RuleError, match="rule 2 \\(empty\\): pattern can match the empty string"):
        compile_text(f"2 empty {pattern}")


# capacity

def test_positions_fill_exactly():
    compiled = compile_text("0 a " + "a" * 32 + "\n1 b " + "b" * 32)
    assert compiled.position_count() == 64


def test_position_overflow_names_the_rule():
    text = "\n".join(f"{index} r{index} " + "xyzw"[index % 4] * 14 for index in range(5))
    with pytest.raises(rules.RuleError, match="rule 4 \\(r4\\): does not fit.* 70 of 64 positions"):
        compile_text(text)


def test_states_fill_exactly_and_overflow():
    fifteen = "\n".join(f"{index} loop{index} {chr(97 + index)}(bc)+" for index in range(15))
    compiled = compile_text(fifteen)
    assert compiled.free_state_count() == 16
    assert compiled.position_count() == 45
    with pytest.raises(rules.RuleError, match="rule 15 \\(loop15\\): does not fit.* 17 of 16 states"):
        compile_text(fifteen + "\n15 loop15 z(bc)+")


def test_no_rules_or_repeated_indices():
    with pytest.raises(rules.RuleError, match="no rules"):
        rules.compile_rules([])
    with pytest.raises(rules.RuleError, match="must be distinct"):
        rules.compile_rules([rules.Rule(1, "a", b"a"), rules.Rule(1, "b", b"b")])


# how constructs consume positions and states

@pytest.mark.parametrize("pattern, positions, states", [
    ("GET /admin", 10, 0),
    ("(ab|xy)cdefgh", 10, 1),
    ("(cmd|ps)\\.exe", 9, 1),
    ("a{2,5}b", 6, 1),
    ("a{3}", 3, 0),
    ("a{3,}", 3, 1),
    ("ab+c", 3, 1),
    ("(ab)+", 2, 0),
    ("x(ab)+", 3, 1),
    ("(ab)+c", 3, 0),
    ("^(ab)+c", 3, 0),
    ("(a|b)*c", 3, 0),
    ("abc.*def", 6, 1),
    ("a.*b.*c", 3, 2),
    (".*abc", 3, 0),
    ("^.*abc", 3, 0),
    ("abc.*", 4, 0),
    ("UA:[^\\r\\n]*sqlm", 8, 1),
    ("[a-f0-9]{4}", 4, 0),
])
def test_construct_usage(pattern, positions, states):
    assert usage(pattern) == (positions, states)


# image layout

def test_image_layout_unanchored():
    words = compile_text("0 r ab").words
    assert len(words) == rules.IMAGE_WORDS
    assert words[2 * ord("a")] == 0b01 and words[2 * ord("b")] == 0b10
    assert sum(words[:512]) == 3
    assert words[512] == 1 and words[513] == 0
    assert words[576 + 2 * 16] == 0b10
    assert words[640:644] == [0b01, 0, 1, 1]


def test_image_layout_anchored_and_high_words():
    text = "0 pad " + "p" * 40 + "\n15 top ^xy"
    compiled = compile_text(text)
    words = compiled.words
    assert words[2 * ord("x") + 1] == 1 << (40 - 32)
    assert words[2 * ord("y") + 1] == 1 << (41 - 32)
    anchor = next(s for s in compiled.states if s.kind == "anchor").index
    assert words[512 + 40] == 1 << anchor
    assert words[577 + 2 * 31] == 1 << (41 - 32)
    assert words[641] == 1 << (40 - 32)
    assert words[642] & (1 << anchor) == 0
    assert words[643] & (1 << anchor)


def test_classes_and_escapes():
    compiled = compile_text("0 r [^\\x00-\\x2f\\d]\n1 s \\n\\r\\t\\\\\\.\n2 t \\w\\s\\D")
    classes = compiled.automata[0].classes
    assert classes[0] == rules.ALL_BYTES ^ ((1 << 0x30) - 1) ^ rules.DIGIT
    assert compiled.automata[1].classes == [1 << 10, 1 << 13, 1 << 9, 1 << 0x5C, 1 << 0x2E]
    assert compiled.automata[2].classes == [rules.WORD, rules.SPACE, rules.ALL_BYTES ^ rules.DIGIT]


def test_map_names_every_rule_and_state():
    compiled = compile_text("0 split (ab|xy)cdefgh\n4 anchored ^GET\n9 gap a.*b")
    text = rules.format_map(compiled)
    assert "rule 0 split unanchored: positions 0-9 (10)" in text
    assert "rule 4 anchored anchored" in text
    assert "state  0 always" in text and "anchor rules 4 init" in text and "sticky rules 9 sticky" in text
    assert "positions 15 of 64, states 4 of 16, rules 3 of 16" in text


def test_image_file_round_trip(tmp_path):
    words = compile_text("0 r abc").words
    rules.write_image(words, tmp_path / "r.image")
    assert rules.read_image(tmp_path / "r.image") == words
    rules.write_image(words[:644], tmp_path / "release.image")
    assert rules.read_image(tmp_path / "release.image") == words[:644]
    for count in (643, 645, 708, 710):
        (tmp_path / "short.image").write_text("00000000\n" * count)
        with pytest.raises(rules.RuleError, match=f"{count} lines"):
            rules.read_image(tmp_path / "short.image")
    (tmp_path / "bad.image").write_text("00000000\n" * 708 + "0000000g\n")
    with pytest.raises(rules.RuleError, match="not 8 hex digits"):
        rules.read_image(tmp_path / "bad.image")


def test_command_line(tmp_path, capsys):
    source = tmp_path / "ok.rules"
    source.write_text("0 r abc\n")
    assert rules.main([str(source), "-o", str(tmp_path / "ok.image"), "--map", "-"]) == 0
    assert len((tmp_path / "ok.image").read_text().splitlines()) == rules.IMAGE_WORDS
    assert "rule 0 r" in capsys.readouterr().out
    (tmp_path / "bad.rules").write_text("0 r a*\n")
    assert rules.main([str(tmp_path / "bad.rules")]) == 1
    assert "rule 0 (r): pattern can match the empty string" in capsys.readouterr().err


# windows

def rejected(tmp_path, capsys, text):
    source = tmp_path / "window.rules"
    source.write_text(text)
    output = tmp_path / "window.image"
    assert rules.main([str(source), "-o", str(output)]) == 1
    assert not output.exists()
    return capsys.readouterr().err


@pytest.mark.parametrize("field, offset, depth", [
    ("r@offset=100,depth=20", 100, 20),
    ("r@offset=7", 7, None),
    ("r@depth=65535", 0, 65535),
    ("r@offset=0", 0, None),
    ("r@offset=0,depth=3", 0, 3),
    ("r@offset=65535,depth=65535", 65535, 65535),
    ("r@offset=007", 7, None),
])
def test_window_field(field, offset, depth):
    (rule,) = rules.parse_rules(f"4 {field} abc")
    assert (rule.name, rule.offset, rule.depth) == ("r", offset, depth)


def test_rule_without_window_has_none():
    (rule,) = rules.parse_rules("4 plain abc")
    assert (rule.offset, rule.depth, rule.window()) == (0, None, None)


@pytest.mark.parametrize("field, reason", [
    ("r@", "is malformed"),
    ("r@offset", "is malformed"),
    ("r@offset=", "is malformed"),
    ("r@offset=x1", "is malformed"),
    ("r@offset=-1", "is malformed"),
    ("r@offset=+1", "is malformed"),
    ("r@offset=1,", "is malformed"),
    ("r@offset=1;depth=2", "is malformed"),
    ("r@start=1", "is malformed"),
    ("r@Offset=1", "is malformed"),
    ("r@offset=\u0661", "is malformed"),
    ("r@offset=1,offset=2", "gives offset twice"),
    ("r@depth=1,depth=2", "gives depth twice"),
    ("r@depth=4,offset=2", "offset before depth"),
    ("@offset=1", "rule name"),
    ("r@offset=1@depth=2", "is malformed"),
])
def test_malformed_window(tmp_path, capsys, field, reason):
    assert reason in rejected(tmp_path, capsys, f"0 ok abc\n3 {field} abc\n")
    with pytest.raises(rules.RuleError, match=f"^case.rules:2: .*{reason}"):
        rules.parse_rules(f"0 ok abc\n3 {field} abc\n", "case.rules")


@pytest.mark.parametrize("field, reason", [
    ("r@offset=65536", "window offset 65536 is not 0 to 65535"),
    ("r@depth=0", "window depth 0 is not 1 to 65535"),
    ("r@offset=5,depth=65536", "window depth 65536 is not 1 to 65535"),
    ("r@offset=99999999999999999999", "is not 0 to 65535"),
])
def test_window_value_out_of_range(tmp_path, capsys, field, reason):
    assert reason in rejected(tmp_path, capsys, f"3 {field} abc\n")


def test_anchored_rule_with_offset(tmp_path, capsys):
    message = rejected(tmp_path, capsys, "0 ok abc\n6 elf@offset=4 ^\\x7fELF\n")
    assert "rule 6 (elf): an anchored rule cannot have offset 4" in message
    compiled = compile_text("6 elf@offset=0,depth=4 ^\\x7fELF")
    assert [(e.position, e.state, e.closes) for e in compiled.events] == [(4, None, 1 << 6)]


@pytest.mark.parametrize("pattern, shortest", [
    ("abcd", 4),
    ("(ab|xyz)c", 3),
    ("a{3,5}b", 4),
    ("x(ab)+", 3),
    ("a.*b", 2),
    ("^GET", 3),
])
def test_depth_shorter_than_shortest_match(tmp_path, capsys, pattern, shortest):
    window = f"depth={shortest - 1}" if pattern.startswith("^") else f"offset=9,depth={shortest - 1}"
    message = rejected(tmp_path, capsys, f"2 short@{window} {pattern}\n")
    assert f"rule 2 (short): depth {shortest - 1} is shorter than the shortest match, {shortest} bytes" in message
    compile_text(f"2 short@depth={shortest} {pattern}")


def test_offsets_take_gated_start_states():
    compiled = compile_text("0 a@offset=100 GET\n1 b@offset=100,depth=9 POST\n2 c@offset=30 xy\n3 d abc")
    always, first, second = compiled.states[:3]
    assert (always.kind, always.rules) == ("always", [3])
    assert [(s.kind, s.offset, s.rules, s.sticky, s.init, s.triggers) for s in (first, second)] == [
        ("gated", 30, [2], True, False, set()), ("gated", 100, [0, 1], True, False, set())]
    assert compiled.gated_state(100) is second and compiled.gated_state(5) is None

    words = compiled.words
    starts = {number for number in range(64) if (words[640] | words[641] << 32) >> number & 1}
    assert {c for c in starts if words[512 + c] == 1 << second.index} == {0, 3}
    assert {c for c in starts if words[512 + c] == 1 << first.index} == {7}
    assert {c for c in starts if words[512 + c] == 1 << always.index} == {9}
    assert words[642] == 0b111 and words[643] == 0b001


def test_always_state_is_dropped_when_every_rule_is_gated():
    compiled = compile_text("0 a@offset=1 (ab)+c\n1 b@offset=2 x.*y")
    assert [s.kind for s in compiled.states if s.kind != "accept"] == ["gated", "gated", "sticky"]
    assert compiled.words[643] == 0


def test_gated_start_states_fill_exactly():
    compiled = compile_text("\n".join(f"{index} loop{index}@offset={index + 1} {chr(97 + index)}(bc)+"
                                      for index in range(8)))
    assert compiled.free_state_count() == 16
    assert [s.kind for s in compiled.states[:8]] == ["gated"] * 8


def test_too_many_gated_start_states(tmp_path, capsys):
    text = "\n".join(f"{index} loop{index}@offset={index + 1} {chr(97 + index)}(bc)+" for index in range(9))
    message = rejected(tmp_path, capsys, text)
    assert ("too many gated start states: offsets 1, 2, 3, 4, 5, 6, 7, 8, 9 need 9 free states, "
            "but only 7 of the 16 are left") in message

    # fifteen rules of one state each and the shared start state leave no room for an offset
    fifteen = "\n".join(f"{index} loop{index} {chr(97 + index)}(bc)+" for index in range(15))
    assert compile_text(fifteen).free_state_count() == 16
    message = rejected(tmp_path, capsys, fifteen.replace("0 loop0 ", "0 loop0@offset=5 "))
    assert "too many gated start states: offset 5 needs one free state, but only 0 of the 16 are left" in message


def test_rule_capacity_is_checked_before_the_gated_states():
    fifteen = "\n".join(f"{index} loop{index}@offset=3 {chr(97 + index)}(bc)+" for index in range(15))
    with pytest.raises(rules.RuleError, match="rule 15 \\(loop15\\): does not fit.* 17 of 16 states"):
        compile_text(fifteen + "\n15 loop15 z(bc)+")


# event table

def events(compiled):
    return [(e.position, e.state, e.closes) for e in compiled.events]


def test_events_are_sorted_whatever_the_rule_order():
    compiled = compile_text("0 a@offset=500 abc\n1 b@depth=40 xyz\n2 c@offset=20,depth=5 pq")
    start_20, start_500 = compiled.gated_state(20).index, compiled.gated_state(500).index
    assert events(compiled) == [(20, start_20, 0), (25, None, 0b100), (40, None, 0b010), (500, start_500, 0)]


def test_events_at_one_position_are_merged():
    compiled = compile_text("0 a@offset=10,depth=10 abc\n1 b@offset=20 xyz\n2 c@depth=20 pq\n"
                            "3 d@offset=10,depth=30 mn\n4 e@offset=20,depth=20 uv")
    start_10, start_20 = compiled.gated_state(10).index, compiled.gated_state(20).index
    assert events(compiled) == [(10, start_10, 0), (20, start_20, 0b00101), (40, None, 0b11000)]


def test_event_words():
    compiled = compile_text("0 a@offset=10,depth=10 abc\n1 b@offset=131,depth=65535 xyz\n5 c@offset=65535,depth=65535 pq")
    words = compiled.words
    start_10, start_131 = compiled.gated_state(10).index, compiled.gated_state(131).index
    start_max = compiled.gated_state(65535).index
    assert words[644] == 6
    assert words[645:651] == [10 | start_10 << 17 | 1 << 21, 20, 131 | start_131 << 17 | 1 << 21,
                              65535 | start_max << 17 | 1 << 21, 65666, 131070]
    assert words[677:683] == [0, 0b1, 0, 0, 0b10, 1 << 5]
    assert words[651:677] == [0] * 26 and words[683:709] == [0] * 26


def test_event_table_fills_exactly():
    # sixteen rules with their own offset and end give the largest table that can be written
    text = "\n".join(f"{index} r{index}@offset={100 * index + 1},depth=50 {chr(97 + index)}x" for index in range(16))
    compiled = compile_text(text)
    assert len(compiled.events) == rules.EVENTS and compiled.words[644] == 32
    assert [e.position for e in compiled.events] == sorted(p for i in range(16) for p in (100 * i + 1, 100 * i + 51))
    assert compiled.free_state_count() == 16 and all(s.kind == "gated" for s in compiled.states[:16])


def test_too_many_events(tmp_path, capsys, monkeypatch):
    # sixteen rules cannot give more than 32 events, so the check is shown on a smaller table
    monkeypatch.setattr(rules, "EVENTS", 3)
    message = rejected(tmp_path, capsys, "0 a@offset=10,depth=10 abc\n1 b@depth=5 xyz\n2 c@depth=15 pq\n")
    assert "too many events: the windows need 4 events after merging, from position 5 to 20, and the table holds 3" in message


def test_rules_without_windows_have_no_events():
    words = compile_text("0 a abc\n1 b ^xyz").words
    assert words[644:] == [0] * 65


def test_map_shows_windows_and_events():
    compiled = compile_text("0 a@offset=100,depth=20 GET\n1 b@depth=400 cmd\n2 c@offset=100 \\x90{4,}\n3 d abc")
    text = rules.format_map(compiled)
    start = compiled.gated_state(100).index
    assert f"  window offset=100,depth=20: flow bytes 100 to 119, start state {start}, closed by event 1\n" in text
    assert "  window offset=0,depth=400: flow bytes 0 to 399, closed by event 2\n" in text
    assert f"  window offset=100: flow bytes 100 on, start state {start}\n" in text
    assert f"state  {start} gated rules 0,2 sticky: set by event at 100 enables" in text
    assert f"event  0 at 100: sets state {start}\nevent  1 at 120: closes rules 0\nevent  2 at 400: closes rules 1\n" in text
    assert "states 3 of 16, rules 4 of 16, events 3 of 32" in text
    assert text.count("window") == 3
