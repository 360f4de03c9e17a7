import random
import re
import signal
from collections import Counter
from contextlib import contextmanager

import pytest

from kkdpi import frames, rules
from kkdpi.model import Model

MASK32 = 0xFFFFFFFF
FIELDS = ("status", "first_valid", "first_rule", "rule_bitmap", "first_offset", "match_count", "flow_offset")
EVENT_COUNT_WORD = 644
EVENT_LOW_WORD = 645
EVENT_MASK_WORD = 677
EVENT_ENTRIES = 32
WINDOW_IMAGE_WORDS = 709
RELEASE_IMAGE_WORDS = 644

# rejections that only say the rule set is too large for the engine
CAPACITY_MESSAGES = ("does not fit", "more than 64 positions", "too many gated start states", "too many events")

ALPHABET = b"aaabbbcc11. \n\x00\xff"
ATOMS = [
    ("a", 1), ("b", 1), ("c", 1), ("ab", 2), ("ba", 2), ("[ab]", 1), ("[^a]", 1), ("[a-c]", 1),
    ("\\d", 1), ("\\w", 1), ("\\s", 1), ("\\S", 1), (".", 1), ("\\x61", 1), ("\\.", 1), ("[\\d.]", 1),
    ("\\n", 1), ("[ ]", 1), ("\\xff", 1),
]
QUANTIFIERS = {"*": 0, "+": 1, "?": 0, "{2}": 2, "{1,3}": 1, "{2,}": 2, "{0,2}": 0, "{,2}": 0}
UNBOUNDED = ("*", "+", "{2,}")


class ReferenceTimeout(Exception):
    pass


def _timeout(signum, frame):
    raise ReferenceTimeout


@contextmanager
def time_limit(seconds, what):
    previous = signal.signal(signal.SIGALRM, _timeout)
    signal.alarm(seconds)
    try:
        yield
    except ReferenceTimeout:
        raise AssertionError(f"re took over {seconds} s on {what}") from None
    finally:
        signal.alarm(0)
        signal.signal(signal.SIGALRM, previous)


# reference

class WindowedRule:
    def __init__(self, index, pattern, offset=None, depth=None):
        self.index = index
        self.pattern = pattern
        self.offset = offset
        self.depth = depth
        self.low = offset or 0
        self.high = None if depth is None else self.low + depth - 1

        # \Z holds at endpos, so a search from the offset finds an occurrence ending exactly at byte i
        self.ending = re.compile(b"(?:" + pattern + b")\\Z", re.DOTALL)
        self.whole = re.compile(pattern, re.DOTALL)

    def line(self):
        keys = []
        if self.offset is not None:
            keys.append(f"offset={self.offset}")
        if self.depth is not None:
            keys.append(f"depth={self.depth}")
        window = "@" + ",".join(keys) if keys else ""
        return f"{self.index} r{self.index}{window} {self.pattern.decode('latin-1')}"

    def inside(self, i):
        return i >= self.low and (self.high is None or i <= self.high)

    def hit(self, text, i):
        return self.inside(i) and self.ending.search(text, self.low, i + 1) is not None

    def cut(self, text, i):
        if self.inside(i):
            return self.ending.search(text, 0, i + 1) is not None and not self.hit(text, i)
        return i > self.low and self.ending.search(text, self.low, i + 1) is not None

    def hit_by_definition(self, text, i):
        return self.inside(i) and any(self.whole.fullmatch(text, s, i + 1) for s in range(self.low, i + 1))


def rule_file(windowed):
    return "".join(rule.line() + "\n" for rule in windowed)


def expected_accepts(windowed, text, start):
    accepts = []
    for i in range(start, len(text)):
        accept = 0
        for rule in windowed:
            if rule.hit(text, i):
                accept |= 1 << rule.index
        accepts.append(accept)
    return accepts


def verdict_fields(accepts, status, flow_offset):
    hits = [offset for offset, accept in enumerate(accepts) if accept]
    bitmap = 0
    for accept in accepts:
        bitmap |= accept
    first = accepts[hits[0]] if hits else 0
    return {
        "status": status,
        "first_valid": int(bool(hits)),
        "first_rule": (first & -first).bit_length() - 1 if hits else 0,
        "rule_bitmap": bitmap,
        "first_offset": hits[0] if hits else 0xFFFF,
        "match_count": min(len(hits), 0xFFFF),
        "flow_offset": flow_offset & MASK32,
    }


def bad_frame_fields():
    return verdict_fields([], frames.FRAME_ERROR, 0)


def model_fields(verdict):
    found = verdict.fields()
    return {name: found[name] for name in FIELDS}


def compile_text(text):
    return rules.compile_rules(rules.parse_rules(text)).words


# replay

class Replay:
    def __init__(self, windowed, words, check_reference=True):
        self.windowed = windowed
        self.words = words
        self.check_reference = check_reference
        self.model = Model(words)
        self.texts = {}
        self.restart_pending = set()
        self.problems = []
        self.history = {}
        self.seen = Counter()

    def frame(self, context, payload, kind="next"):
        if kind == "bad":
            verdict = self.model.frame(context, payload, crc_good=False)
            want = bad_frame_fields()
            self.history.setdefault(context, []).append(f"bad {len(payload)}")
        else:
            if kind == "poison":
                self.model.poison(context)
            elif kind == "commit":
                self.model.commit(self.words)
                self.restart_pending = set(self.texts)

            if kind == "start":
                status = frames.FLOW_START
            elif kind == "poison":
                status = frames.CONTEXT_ERROR
            elif context in self.restart_pending:
                status = frames.RESTARTED
            else:
                status = 0
            self.restart_pending.discard(context)
            if status:
                self.texts[context] = bytearray()
                self.history[context] = []
            text = self.texts[context]
            start = len(text)
            text += payload
            self.history[context].append(f"{kind} {bytes(payload)!r}")

            verdict = self.model.frame(context, payload, flow_start=kind == "start")
            if self.check_reference:
                with time_limit(20, f"{rule_file(self.windowed)!r} over {bytes(text)!r}"):
                    accepts = expected_accepts(self.windowed, text, start)
                    self.count_boundaries(text, start, accepts)
                want = verdict_fields(accepts, status, len(text))

        found = model_fields(verdict)
        if self.check_reference and found != want:
            differ = {name: (found[name], want[name]) for name in FIELDS if found[name] != want[name]}
            self.problems.append(
                f"rules:\n{rule_file(self.windowed)}flow {context:05x} since its last restart: "
                f"{' | '.join(self.history.get(context, []))}\n(model, reference): {differ}")
        return found


    @staticmethod
    def starts_on_offset(rule, text, i):
        return rule.ending.search(text, rule.low + 1, i + 1) is None

    def count_boundaries(self, text, start, accepts):
        for rule in self.windowed:
            if rule.offset is None and rule.depth is None:
                continue
            hits = [start + k for k, accept in enumerate(accepts) if accept >> rule.index & 1]
            self.seen["windowed hits"] += len(hits)
            self.seen["occurrences from the opening byte"] += sum(
                bool(rule.offset) and self.starts_on_offset(rule, text, i) for i in hits)
            self.seen["hits on a closing byte"] += sum(i == rule.high for i in hits)
            self.seen["hits in a packet that opens the window"] += len(hits) * (start == rule.low > 0)
            self.seen["occurrences cut by a window"] += sum(rule.cut(text, i) for i in range(start, len(text)))


# random rule sets

def random_pattern(rng, loops, level=0, inside_loop=False):
    choice = rng.random()
    if level > 3 or choice < 0.35:
        return rng.choice(ATOMS)
    if choice < 0.55 or (inside_loop and choice < 0.7):
        left = random_pattern(rng, loops, level + 1, inside_loop)
        right = random_pattern(rng, loops, level + 1, inside_loop)
        return left[0] + right[0], left[1] + right[1]
    if choice < 0.7:
        branches = [random_pattern(rng, loops, level + 1) for _ in range(rng.randint(2, 3))]
        return "(" + "|".join(text for text, _ in branches) + ")", min(shortest for _, shortest in branches)

    # A loop body has one length and one way to match, and a rule has at most two unbounded loops,
    # because re backtracks exponentially on ambiguous loops and each search starts at every byte.
    if inside_loop:
        quantifier = "{2}"
    else:
        quantifier = rng.choice([q for q in QUANTIFIERS if loops[0] or q not in UNBOUNDED])
    if quantifier in UNBOUNDED:
        loops[0] -= 1
    body, shortest = random_pattern(rng, loops, level + 1, True)
    return "(" + body + ")" + quantifier, shortest * QUANTIFIERS[quantifier]


def random_rule_pattern(rng):
    while True:
        loops = [2]
        text, shortest = random_pattern(rng, loops)
        if shortest:
            break
    roll = rng.random()
    if roll < 0.1 and loops[0]:
        text = ".*" + text
    elif roll < 0.2 and loops[0]:
        tail, tail_shortest = random_pattern(rng, [0], 2)
        text, shortest = text + ".*" + tail, shortest + tail_shortest
    anchored = rng.random() < 0.2
    return ("^" if anchored else "") + text, shortest, anchored


def random_depth(rng, low, shortest, marks, ends):
    choices = [mark - low + 1 for mark in marks if mark - low + 1 >= shortest]
    roll = rng.random()
    if roll < 0.15:
        return shortest
    if roll < 0.25 and any(end - low >= shortest for end in ends):
        return rng.choice([end - low for end in ends if end - low >= shortest])
    if roll < 0.3:
        return rng.randint(shortest, 65535)
    if choices:
        return rng.choice(choices)
    return shortest + rng.randint(0, 3)


def random_offset(rng, marks, offsets, ends):
    roll = rng.random()
    if roll < 0.2 and offsets:
        return rng.choice(offsets)
    if roll < 0.3 and ends:
        return rng.choice(ends)
    if roll < 0.45:
        return max(0, rng.choice(marks) + rng.choice((-1, 1)))
    if roll < 0.5:
        return rng.randint(0, max(marks) + 5)
    return rng.choice(marks)


def random_rules(rng, count, marks):
    windowed = []
    offsets, ends = [], []
    for index in rng.sample(range(rules.RULES), count):
        pattern, shortest, anchored = random_rule_pattern(rng)
        kind = rng.choice(["none", "offset", "depth", "both", "both", "zero"])
        if anchored and kind in ("offset", "both"):
            kind = rng.choice(["none", "depth", "zero"])
        offset = depth = None
        if kind in ("offset", "both"):
            offset = random_offset(rng, marks, offsets, ends)
        elif kind == "zero":
            offset = 0
        if kind in ("depth", "both") or (kind == "zero" and rng.random() < 0.7):
            depth = random_depth(rng, offset or 0, shortest, marks, ends)

        # offset 0 in a random draw is written out, which the syntax allows
        if offset:
            offsets.append(offset)
        if depth is not None:
            ends.append((offset or 0) + depth)
        windowed.append(WindowedRule(index, pattern.encode("latin-1"), offset, depth))
    return sorted(windowed, key=lambda rule: rule.index)


# random traffic

def random_text(rng, length):
    return bytes(rng.choice(ALPHABET) for _ in range(length))


def random_cuts(rng, length):
    roll = rng.random()
    if roll < 0.1:
        return list(range(length + 1))
    inner = sorted(rng.sample(range(1, length), rng.randint(0, min(7, length - 1)))) if length > 1 else []
    return [0] + inner + [length]


def random_flow(rng, marks):
    packets = []
    for run in range(rng.choice((1, 1, 1, 2, 3))):
        length = rng.randint(1, 120)
        text = random_text(rng, length)
        cuts = random_cuts(rng, length)
        kind = "start" if run == 0 else rng.choice(("start", "start", "poison", "commit"))
        for number, (start, end) in enumerate(zip(cuts, cuts[1:])):
            if number and rng.random() < 0.08:
                packets.append((random_text(rng, rng.randint(1, 9)), "bad"))
            packets.append((text[start:end], kind if number == 0 else "next"))
            marks.update((start, end - 1, (start + end) // 2))
    return packets


def interleave(rng, flows):
    queues = {context: list(packets) for context, packets in flows.items()}
    schedule = []
    while queues:
        context = rng.choice(sorted(queues))
        payload, kind = queues[context].pop(0)
        schedule.append((context, payload, kind))
        if not queues[context]:
            del queues[context]
    return schedule


def run_random_case(rng, seen):
    marks = set()
    flows = {0x00123: random_flow(rng, marks)}
    if rng.random() < 0.5:
        flows[0x01123] = random_flow(rng, marks)
    windowed = random_rules(rng, rng.randint(1, 6), sorted(marks))
    text = rule_file(windowed)
    try:
        words = compile_text(text)
    except rules.RuleError as error:
        if any(message in str(error) for message in CAPACITY_MESSAGES):
            return None
        raise AssertionError(f"compiler rejects a valid rule set ({error}):\n{text}") from None

    replay = Replay(windowed, words)
    for context, payload, kind in interleave(rng, flows):
        replay.frame(context, payload, kind)
    seen.update(replay.seen)
    positions = [position for position, _, _ in expected_events(windowed)]
    seen["events on consecutive bytes"] += any(b - a == 1 for a, b in zip(positions, positions[1:]))
    seen["merged events"] += len(positions) < sum(bool(rule.offset) + (rule.depth is not None) for rule in windowed)
    return replay.problems


CASES = 250
COVERAGE = {
    "occurrences from the opening byte": 50,
    "hits on a closing byte": 50,
    "hits in a packet that opens the window": 50,
    "occurrences cut by a window": 500,
    "events on consecutive bytes": 20,
    "merged events": 20,
}


@pytest.mark.parametrize("seed", range(8))
def test_random_windows_against_re(seed):
    rng = random.Random(seed)
    compiled = 0
    problems = []
    seen = Counter()
    for _ in range(CASES):
        found = run_random_case(rng, seen)
        if found is not None:
            compiled += 1
            problems += found
    assert not problems, f"{len(problems)} verdicts differ, the first:\n" + "\n\n".join(problems[:3])
    assert compiled >= 0.9 * CASES, f"only {compiled} of {CASES} rule sets compiled"
    thin = {name: seen[name] for name in COVERAGE if seen[name] < COVERAGE[name]}
    assert not thin, f"too few cases of {thin} in {dict(seen)}"


def test_reference_follows_the_definition():
    rng = random.Random(77)
    for _ in range(150):
        marks = set()
        random_flow(rng, marks)
        text = random_text(rng, rng.randint(1, 40))
        for rule in random_rules(rng, 3, sorted(marks)):
            with time_limit(20, rule.line()):
                fast = [rule.hit(text, i) for i in range(len(text))]
                slow = [rule.hit_by_definition(text, i) for i in range(len(text))]
            assert fast == slow, f"{rule.line()} over {text!r}"


# hand-written boundaries

def get_rule(offset):
    return [WindowedRule(1, b"GET\\x20", offset)]


HAND_CASES = {
    "carried_over_first_byte": (
        get_rule(100),
        [("start", b"x" * 100), ("next", b"GET " + b"y" * 196)],
        {1: [(3, 0x0002)]},
    ),
    "straddles_the_offset": (
        get_rule(100),
        [("start", b"x" * 99 + b"G"), ("next", b"ET GET ")],
        {1: [(6, 0x0002)]},
    ),
    "offset_on_the_second_byte": (
        [WindowedRule(0, b"ab", 1)],
        [("start", b"a"), ("next", b"b"), ("next", b"ab")],
        {2: [(1, 0x0001)]},
    ),
    "opens_and_closes_inside_a_packet": (
        [WindowedRule(0, b"[ab]", 5, 3)],
        [("start", b"a" * 10)],
        {0: [(5, 0x0001), (6, 0x0001), (7, 0x0001)]},
    ),
    "offset_on_a_last_byte": (
        [WindowedRule(0, b"a", 4), WindowedRule(5, b"a", 4, 2)],
        [("start", b"aaaaa"), ("next", b"aa")],
        {0: [(4, 0x0021)], 1: [(0, 0x0021), (1, 0x0001)]},
    ),
    "open_for_one_byte": (
        [WindowedRule(0, b"[0-9]", 10, 1), WindowedRule(1, b"[0-9]", 11, 1)],
        [("start", b"0123456789"), ("next", b"0"), ("next", b"123456789")],
        {1: [(0, 0x0001)], 2: [(0, 0x0002)]},
    ),
    "closes_after_a_last_byte": (
        [WindowedRule(2, b"ab", None, 6), WindowedRule(3, b"ab", None, 8)],
        [("start", b"xxxxab"), ("next", b"abxx")],
        {0: [(5, 0x000C)], 1: [(1, 0x0008)]},
    ),
    "shared_offset_and_merged_event": (
        [WindowedRule(0, b"a", 4, 2), WindowedRule(1, b"a", 6), WindowedRule(2, b"a", 6, 1), WindowedRule(3, b"a+")],
        [("start", b"aaa"), ("next", b"aaa"), ("next", b"aaa")],
        {0: [(0, 0x0008), (1, 0x0008), (2, 0x0008)],
         1: [(0, 0x0008), (1, 0x0009), (2, 0x0009)],
         2: [(0, 0x000E), (1, 0x000A), (2, 0x000A)]},
    ),
    "anchored_with_depth": (
        [WindowedRule(0, b"^a+", None, 3), WindowedRule(1, b"^aa", 0, 4)],
        [("start", b"a"), ("next", b"aaaa")],
        {0: [(0, 0x0001)], 1: [(0, 0x0003), (1, 0x0001)]},
    ),
    "restarts": (
        [WindowedRule(0, b"a", 3, 1)],
        [("start", b"xxxa"), ("start", b"xxxa"), ("next", b"a"), ("poison", b"xx"), ("next", b"xa"),
         ("commit", b"xxxaa"), ("bad", b"xxxa"), ("next", b"a")],
        {0: [(3, 0x0001)], 1: [(3, 0x0001)], 4: [(1, 0x0001)], 5: [(3, 0x0001)]},
    ),
    "sixteen_offsets_on_consecutive_bytes": (
        [WindowedRule(index, b".", 10 + 2 * index, 1) for index in range(16)],
        [("start", b"x" * 11)] + [("next", b"x")] * 31 + [("next", b"x" * 8)],
        {0: [(10, 0x0001)], **{2 * index: [(0, 1 << index)] for index in range(1, 16)}},
    ),
}


def replay_hand_case(windowed, packets, words, check_reference=True):
    replay = Replay(windowed, words, check_reference)
    found = [replay.frame(0x00042, payload, kind) for kind, payload in packets]
    return found, replay.problems


def written_out(packets, hits):
    status = {"start": frames.FLOW_START, "poison": frames.CONTEXT_ERROR, "commit": frames.RESTARTED, "next": 0}
    flow_offset = 0
    fields = []
    for number, (kind, payload) in enumerate(packets):
        if kind == "bad":
            fields.append(bad_frame_fields())
            continue
        if status[kind]:
            flow_offset = 0
        flow_offset += len(payload)
        accepts = [0] * len(payload)
        for offset, bitmap in hits.get(number, []):
            accepts[offset] = bitmap
        fields.append(verdict_fields(accepts, status[kind], flow_offset))
    return fields


@pytest.mark.parametrize("name", HAND_CASES)
def test_hand_written_boundaries(name):
    windowed, packets, hits = HAND_CASES[name]
    words = compile_text(rule_file(windowed))
    found, problems = replay_hand_case(windowed, packets, words)
    assert not problems, "\n\n".join(problems)
    assert found == written_out(packets, hits)


def test_last_possible_boundary():
    text = bytearray(b"x" * 131072)
    for where in (65534, 65540, 131068, 131070):
        text[where:where + 2] = b"ab"
    packets = [("start" if start == 0 else "next", bytes(text[start:start + 2048])) for start in range(0, len(text), 2048)]

    # re would take minutes over 64 KiB, so only the written bitmaps are compared here
    windowed = [WindowedRule(0, b"ab", 65535, 65535)]
    words = compile_text(rule_file(windowed))
    found, _ = replay_hand_case(windowed, packets, words, check_reference=False)
    assert found == written_out(packets, {32: [(5, 0x0001)], 63: [(2045, 0x0001)]})


# image layout

def expected_events(windowed):
    entries = {}
    for rule in windowed:
        if rule.offset:
            entries.setdefault(rule.offset, [False, 0])[0] = True
        if rule.depth is not None:
            entries.setdefault(rule.low + rule.depth, [False, 0])[1] |= 1 << rule.index
    return sorted((position, set_flag, mask) for position, (set_flag, mask) in entries.items())


def image_events(words):
    count = words[EVENT_COUNT_WORD]
    entries = []
    for e in range(count & 0x3F):
        low, mask = words[EVENT_LOW_WORD + e], words[EVENT_MASK_WORD + e]
        entries.append((low & 0x1FFFF, low >> 17 & 0xF, bool(low >> 21 & 1), low >> 22, mask))
    return count, entries


@pytest.mark.parametrize("seed", range(4))
def test_event_table_follows_the_windows(seed):
    rng = random.Random(1000 + seed)
    checked = 0
    while checked < 60:
        marks = set()
        random_flow(rng, marks)
        windowed = random_rules(rng, rng.randint(1, 8), sorted(marks))
        try:
            words = compile_text(rule_file(windowed))
        except rules.RuleError as error:
            if any(message in str(error) for message in CAPACITY_MESSAGES):
                continue
            raise
        checked += 1
        listing = rule_file(windowed)
        assert len(words) == WINDOW_IMAGE_WORDS, listing

        count, entries = image_events(words)
        expected = expected_events(windowed)
        assert count == len(expected), listing
        assert [(p, s, m) for p, _, s, _, m in entries] == expected, listing
        assert all(reserved == 0 and mask < 1 << 16 for _, _, _, reserved, mask in entries), listing
        assert not any(words[EVENT_LOW_WORD + e] or words[EVENT_MASK_WORD + e] for e in range(count, EVENT_ENTRIES)), listing

        # a gated start state is its own sticky free state, set by no position and not in init
        gated = {position: state for position, state, set_flag, _, _ in entries if set_flag}
        assert len(set(gated.values())) == len(gated), listing
        for state in gated.values():
            assert words[642] >> state & 1, listing
            assert not words[643] >> state & 1, listing
            assert words[576 + 2 * state] == words[577 + 2 * state] == 0, listing


def test_release_layout_images():
    rng = random.Random(5)
    for _ in range(20):
        marks = set()
        flows = {0x00007: random_flow(rng, marks)}
        windowed = [WindowedRule(rule.index, rule.pattern) for rule in random_rules(rng, rng.randint(1, 5), [0])]
        try:
            words = compile_text(rule_file(windowed))
        except rules.RuleError as error:
            if any(message in str(error) for message in CAPACITY_MESSAGES):
                continue
            raise
        assert words[EVENT_COUNT_WORD] == 0
        for image in (words, words[:RELEASE_IMAGE_WORDS]):
            replay = Replay(windowed, image)
            for context, payload, kind in interleave(rng, flows):
                replay.frame(context, payload, kind)
            assert not replay.problems, replay.problems[0]


# errors

@pytest.mark.parametrize("line", [
    "0 r@offset=1 ^ab",
    "0 r@offset=7,depth=9 ^ab",
    "0 r@depth=2 abc",
    "0 r@depth=1 (ab|c)d",
    "0 r@offset=5,depth=1 a{2}",
    "0 r@ ab",
    "0 r@offset ab",
    "0 r@offset= ab",
    "0 r@offset=1, ab",
    "0 r@,depth=3 ab",
    "0 r@depth=3,offset=1 ab",
    "0 r@offset=1,offset=2 ab",
    "0 r@depth=2,depth=3 ab",
    "0 r@offset=1@depth=2 ab",
    "0 r@width=3 ab",
    "0 @offset=1 ab",
    "0 r@offset=0x10 ab",
    "0 r@offset=+5 ab",
    "0 r@offset=1_0 ab",
    "0 r@offset=-1 ab",
    "0 r@offset=65536 ab",
    "0 r@depth=0 ab",
    "0 r@depth=65536 ab",
])
def test_window_errors(line, tmp_path):
    with pytest.raises(rules.RuleError):
        compile_text(line + "\n")

    source = tmp_path / "bad.rules"
    source.write_text(line + "\n")
    image = tmp_path / "bad.image"
    assert rules.main([str(source), "-o", str(image)]) == 1
    assert not image.exists()


@pytest.mark.parametrize("line", [
    "0 r@offset=0 ab",
    "0 r@offset=0 ^ab",
    "0 r@offset=0,depth=2 ^ab",
    "0 r@depth=2 ab",
    "0 r@depth=1 [0-9]",
    "0 r@offset=65535,depth=65535 ab",
    "0 r.x:y-z@offset=3 ab",
])
def test_window_accepted(line):
    assert len(compile_text(line + "\n")) == WINDOW_IMAGE_WORDS


def test_depth_against_the_shortest_match():
    rng = random.Random(11)
    for _ in range(300):
        pattern, shortest, anchored = random_rule_pattern(rng)
        offset = 0 if anchored else rng.choice((None, 0, 1, 300))
        fitting = WindowedRule(3, pattern.encode(), offset, shortest)
        assert len(compile_text(fitting.line() + "\n")) == WINDOW_IMAGE_WORDS, fitting.line()
        if shortest > 1:
            short = WindowedRule(3, pattern.encode(), offset, shortest - 1)
            with pytest.raises(rules.RuleError, match="shorter than the shortest match"):
                compile_text(short.line() + "\n")


def test_gated_states_share_the_free_states():
    literal = [WindowedRule(index, b"x%d" % index, 10 + index) for index in range(1, 16)]
    fits = [WindowedRule(0, b"(ab|xy)cdefgh", 10 + 15)] + literal
    assert len(compile_text(rule_file(fits))) == WINDOW_IMAGE_WORDS

    # a sixteenth offset takes the last free state, which the join state of rule 0 needs
    crowded = [WindowedRule(0, b"(ab|xy)cdefgh", 9)] + literal
    with pytest.raises(rules.RuleError):
        compile_text(rule_file(crowded))


# self-check of the comparison

def broken_image(words, change):
    broken = list(words)
    for e in range(words[EVENT_COUNT_WORD] & 0x3F):
        broken[EVENT_LOW_WORD + e], broken[EVENT_MASK_WORD + e] = change(words[EVENT_LOW_WORD + e], words[EVENT_MASK_WORD + e])
    return broken


@pytest.mark.parametrize("change", [
    lambda low, mask: (low + 1, mask),
    lambda low, mask: (low - 1, mask),
    lambda low, mask: (low, 0),
    lambda low, mask: (low & ~(1 << 21), mask),
], ids=["late", "early", "no_close", "no_set"])
def test_comparison_catches_a_broken_event_table(change):
    caught = 0
    for name in ("carried_over_first_byte", "open_for_one_byte", "closes_after_a_last_byte",
                 "shared_offset_and_merged_event", "restarts"):
        windowed, packets, _ = HAND_CASES[name]
        words = broken_image(compile_text(rule_file(windowed)), change)
        caught += bool(replay_hand_case(windowed, packets, words)[1])
    assert caught >= 2
