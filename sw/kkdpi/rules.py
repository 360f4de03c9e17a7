import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

POSITIONS = 64
FREE_STATES = 16
RULES = 16
ACCEPT_BASE = 16
AUTOMATON_WORDS = 644
EVENT_COUNT_WORD = 644
EVENT_POSITION_BASE = 645
EVENT_MASK_BASE = 677
EVENTS = 32
IMAGE_WORDS = 709
MAX_REPEAT = 64
MAX_OFFSET = 65535
MAX_DEPTH = 65535
MAX_EVENT_POSITION = 131070

# RULE_STATUS fields
EVENT_COUNT_FIELD = 0x3F
REFUSED = 1 << 8
COUNT_ABOVE_32 = 1 << 9
POSITION_OUT_OF_RANGE = 1 << 10
POSITIONS_NOT_ASCENDING = 1 << 11

ALL_BYTES = (1 << 256) - 1
START = -1

DIGIT = sum(1 << b for b in range(0x30, 0x3A))
WORD = DIGIT | (1 << 0x5F) | sum(1 << b for b in range(0x41, 0x5B)) | sum(1 << b for b in range(0x61, 0x7B))
SPACE = sum(1 << b for b in (0x20, 0x09, 0x0A, 0x0B, 0x0C, 0x0D))
CLASS_ESCAPES = {
    ord("d"): DIGIT,
    ord("D"): ALL_BYTES ^ DIGIT,
    ord("w"): WORD,
    ord("W"): ALL_BYTES ^ WORD,
    ord("s"): SPACE,
    ord("S"): ALL_BYTES ^ SPACE,
}
CONTROL_ESCAPES = {ord("n"): 0x0A, ord("r"): 0x0D, ord("t"): 0x09}
HEX_DIGITS = b"0123456789abcdefABCDEF"
NAME_PATTERN = re.compile(rb"[A-Za-z0-9_.:-]+")
WINDOW_FORM = "offset=<o>, depth=<d> or offset=<o>,depth=<d>"


class RuleError(ValueError):
    pass


@dataclass
class Rule:
    index: int
    name: str
    pattern: bytes
    line: int = 0
    offset: int = 0
    depth: int = None

    def label(self):
        return f"rule {self.index} ({self.name})"

    def window(self):
        if not self.offset and self.depth is None:
            return None
        text = f"offset={self.offset}"
        return text if self.depth is None else f"{text},depth={self.depth}"


# rule files

def parse_window(text):
    if isinstance(text, bytes):
        text = text.decode(errors="replace")
    values = {}
    for item in text.split(","):
        key, equals, value = item.partition("=")
        if not equals or key not in ("offset", "depth") or not value.isascii() or not value.isdigit():
            raise RuleError(f"window {text!r} is malformed, write {WINDOW_FORM}")
        if key in values:
            raise RuleError(f"window {text!r} gives {key} twice")
        if key == "offset" and values:
            raise RuleError(f"window {text!r} must give offset before depth")
        values[key] = int(value)
    offset = values.get("offset", 0)
    depth = values.get("depth")
    if offset > MAX_OFFSET:
        raise RuleError(f"window offset {offset} is not 0 to {MAX_OFFSET}")
    if depth is not None and not 1 <= depth <= MAX_DEPTH:
        raise RuleError(f"window depth {depth} is not 1 to {MAX_DEPTH}")
    return offset, depth


def parse_rules(text, source="<rules>"):
    if isinstance(text, str):
        text = text.encode()
    rules = []
    seen = {}
    for number, raw in enumerate(text.split(b"\n"), 1):
        line = raw.strip(b" \t\r")
        if not line or line.startswith(b"#"):
            continue
        where = f"{source}:{number}"
        fields = line.split(None, 2)
        if len(fields) < 3:
            raise RuleError(f"{where}: expected '<index> <name> <pattern>'")
        if not fields[0].isdigit() or not 0 <= int(fields[0]) < RULES:
            raise RuleError(f"{where}: rule index {fields[0].decode(errors='replace')!r} is not 0 to {RULES - 1}")
        name, at, window = fields[1].partition(b"@")
        if not NAME_PATTERN.fullmatch(name):
            raise RuleError(f"{where}: rule name {name.decode(errors='replace')!r} may only use letters, digits and _.:-")
        offset, depth = 0, None
        if at:
            try:
                offset, depth = parse_window(window)
            except RuleError as error:
                raise RuleError(f"{where}: {error}") from None
        index = int(fields[0])
        if index in seen:
            raise RuleError(f"{where}: rule index {index} already used on line {seen[index]}")
        seen[index] = number
        rules.append(Rule(index, name.decode(), fields[2], number, offset, depth))
    return sorted(rules, key=lambda rule: rule.index)


def read_rules(path):
    path = Path(path)
    try:
        data = path.read_bytes()
    except OSError as error:
        raise RuleError(f"cannot read rule file {path}: {error.strerror}") from None
    return parse_rules(data, str(path))


# pattern parser

class _Parser:
    def __init__(self, pattern):
        self.text = pattern
        self.position = 0

    def fail(self, reason):
        raise RuleError(f"{reason} at offset {self.position} of the pattern")

    def peek(self):
        return self.text[self.position] if self.position < len(self.text) else None

    def take(self):
        byte = self.peek()
        if byte is None:
            self.fail("pattern ends early")
        self.position += 1
        return byte

    def parse(self):
        anchored = self.peek() == ord("^")
        if anchored:
            self.position += 1
        node = self.alternation()
        if self.peek() is not None:
            self.fail("unbalanced ')'")
        return anchored, node

    def alternation(self):
        branches = [self.sequence()]
        while self.peek() == ord("|"):
            self.position += 1
            branches.append(self.sequence())
        return branches[0] if len(branches) == 1 else ("alt", tuple(branches))

    def sequence(self):
        items = []
        while self.peek() not in (None, ord("|"), ord(")")):
            items.append(self.quantified())
        if not items:
            return ("empty",)
        return items[0] if len(items) == 1 else ("cat", tuple(items))

    def quantified(self):
        node = self.atom()
        byte = self.peek()
        if byte == ord("*"):
            self.position += 1
            node = ("star", node)
        elif byte == ord("+"):
            self.position += 1
            node = ("plus", node)
        elif byte == ord("?"):
            self.position += 1
            node = ("opt", node)
        elif byte == ord("{"):
            low, high = self.bounds()
            node = ("repeat", node, low, high)
        else:
            return node
        if self.peek() in (ord("*"), ord("+"), ord("?"), ord("{")):
            self.fail("repeat of a repeat is not supported, use a group")
        return node

    def number(self):
        start = self.position
        while self.peek() is not None and chr(self.peek()).isdigit():
            self.position += 1
        if self.position == start:
            return None
        value = int(self.text[start:self.position])
        if value > MAX_REPEAT:
            self.fail(f"repeat bound {value} is above {MAX_REPEAT}")
        return value

    def bounds(self):
        self.position += 1
        low = self.number()
        if self.peek() == ord(","):
            self.position += 1
            high = self.number()
            if low is None and high is None:
                self.fail("repeat bound '{,}' needs a number")
            low = low or 0
        else:
            if low is None:
                self.fail("bad repeat bound")
            high = low
        if self.peek() != ord("}"):
            self.fail("bad repeat bound")
        self.position += 1
        if high is not None and high < low:
            self.fail(f"repeat bound {{{low},{high}}} is reversed")
        return low, high

    def atom(self):
        byte = self.take()
        if byte == ord("("):
            if self.peek() == ord("?"):
                self.fail("'(?' group syntax is not supported")
            node = self.alternation()
            if self.peek() != ord(")"):
                self.fail("missing ')'")
            self.position += 1
            return node
        if byte == ord("["):
            return ("byte", self.byte_class())
        if byte == ord("."):
            return ("byte", ALL_BYTES)
        if byte == ord("\\"):
            return ("byte", self.escape(in_class=False))
        if byte in (ord("*"), ord("+"), ord("?"), ord("{")):
            self.position -= 1
            self.fail("nothing to repeat")
        if byte == ord("^"):
            self.position -= 1
            self.fail("'^' is only supported at the start of a rule")
        if byte == ord("$"):
            self.position -= 1
            self.fail("'$' is not supported, a flow has no end")
        return ("byte", 1 << byte)

    def escape(self, in_class):
        byte = self.take()
        if byte == ord("x"):
            digits = self.text[self.position:self.position + 2]
            if len(digits) != 2 or any(d not in HEX_DIGITS for d in digits):
                self.fail("'\\x' needs two hex digits")
            self.position += 2
            return 1 << int(digits, 16)
        if byte in CONTROL_ESCAPES:
            return 1 << CONTROL_ESCAPES[byte]
        if byte in CLASS_ESCAPES:
            return CLASS_ESCAPES[byte]
        if byte < 0x80 and not chr(byte).isalnum():
            return 1 << byte
        self.position -= 1
        self.fail(f"escape '\\{chr(byte) if byte < 0x80 else f'x{byte:02x}'}' is not supported")

    def class_item(self):
        byte = self.take()
        if byte == ord("\\"):
            start = self.position
            mask = self.escape(in_class=True)
            single = mask & (mask - 1) == 0 and self.text[start] not in CLASS_ESCAPES
            return mask, single
        return 1 << byte, True

    def byte_class(self):
        negate = self.peek() == ord("^")
        if negate:
            self.position += 1
        if self.peek() == ord("]"):
            self.fail("empty byte class, write ']' inside a class as '\\]'")
        mask = 0
        while self.peek() != ord("]"):
            if self.peek() is None:
                self.fail("missing ']'")
            low, low_single = self.class_item()
            if self.peek() == ord("-") and self.position + 1 < len(self.text) and self.text[self.position + 1] != ord("]"):
                self.position += 1
                high, high_single = self.class_item()
                if not (low_single and high_single):
                    self.fail("class range ends must be single bytes")
                first, last = low.bit_length() - 1, high.bit_length() - 1
                if last < first:
                    self.fail("class range is reversed")
                mask |= ((1 << (last + 1)) - 1) ^ ((1 << first) - 1)
            else:
                mask |= low
        self.position += 1
        if negate:
            mask ^= ALL_BYTES
        if mask == 0:
            self.fail("byte class matches no byte")
        return mask


def parse_pattern(pattern):
    if isinstance(pattern, str):
        pattern = pattern.encode()
    anchored, node = _Parser(pattern).parse()
    if _leaves(node) > POSITIONS:
        raise RuleError(f"needs more than {POSITIONS} positions once repeats are expanded")
    return anchored, node


def shortest_match(node):
    kind = node[0]
    if kind == "byte":
        return 1
    if kind == "cat":
        return sum(shortest_match(child) for child in node[1])
    if kind == "alt":
        return min(shortest_match(child) for child in node[1])
    if kind == "plus":
        return shortest_match(node[1])
    if kind == "repeat":
        return node[2] * shortest_match(node[1])
    return 0


def _leaves(node):
    kind = node[0]
    if kind == "byte":
        return 1
    if kind == "empty":
        return 0
    if kind in ("cat", "alt"):
        return sum(_leaves(child) for child in node[1])
    if kind == "repeat":
        _, child, low, high = node
        return _leaves(child) * max(low if high is None else high, 1 if high is None else 0)
    return _leaves(node[1])


# glushkov construction

class _Glushkov:
    def __init__(self):
        self.classes = []
        self.follow = []

    def build(self, node):
        kind = node[0]
        if kind == "byte":
            position = len(self.classes)
            self.classes.append(node[1])
            self.follow.append(set())
            return False, {position}, {position}
        if kind == "empty":
            return True, set(), set()
        if kind == "cat":
            return self.sequence(node[1])
        if kind == "alt":
            nullable, first, last = False, set(), set()
            for child in node[1]:
                child_nullable, child_first, child_last = self.build(child)
                nullable |= child_nullable
                first |= child_first
                last |= child_last
            return nullable, first, last
        if kind in ("star", "plus", "opt"):
            nullable, first, last = self.build(node[1])
            if kind != "opt":
                for position in last:
                    self.follow[position] |= first
            return nullable or kind != "plus", first, last
        if kind == "repeat":
            return self.sequence(_expand_repeat(node))
        raise AssertionError(kind)

    def sequence(self, children):
        nullable, first, last = True, set(), set()
        for child in children:
            child_nullable, child_first, child_last = self.build(child)
            for position in last:
                self.follow[position] |= child_first
            if nullable:
                first |= child_first
            last = last | child_last if child_nullable else child_last
            nullable &= child_nullable
        return nullable, first, last


def _expand_repeat(node):
    _, child, low, high = node

    # x{m,} becomes m-1 copies and x+, one position fewer than m copies and x*
    if high is None:
        if low == 0:
            return [("star", child)]
        return [child] * (low - 1) + [("plus", child)]

    # x{m,n} nests its optional copies as x(x(x)?)? so that follow sets stay small
    tail = None
    for _ in range(high - low):
        tail = ("opt", child if tail is None else ("cat", (child, tail)))
    return [child] * low + ([tail] if tail else [])


@dataclass
class RuleAutomaton:
    rule: Rule
    anchored: bool
    classes: list
    order: list = field(default_factory=list)
    token_starts: set = field(default_factory=set)
    follow_states: dict = field(default_factory=dict)
    sticky_states: dict = field(default_factory=dict)
    always_enables: set = field(default_factory=set)
    anchor_enables: set = field(default_factory=set)
    last: set = field(default_factory=set)
    accept_enables: frozenset = frozenset()
    dot_stars: int = 0

    def state_count(self):
        return len(self.follow_states) + len(self.sticky_states)


def build_rule(rule):
    try:
        anchored, node = parse_pattern(rule.pattern)
    except RuleError as error:
        raise RuleError(f"{rule.label()}: {error}") from None

    graph = _Glushkov()
    nullable, first, last = graph.build(node)
    if nullable:
        raise RuleError(f"{rule.label()}: pattern can match the empty string")
    if anchored and rule.offset:
        raise RuleError(f"{rule.label()}: an anchored rule cannot have offset {rule.offset}, "
                        f"its match starts at flow byte 0")
    if rule.depth is not None and rule.depth < shortest_match(node):
        raise RuleError(f"{rule.label()}: depth {rule.depth} is shorter than the shortest match, "
                        f"{shortest_match(node)} bytes")
    automaton = RuleAutomaton(rule, anchored, graph.classes, last=set(last))
    follow = graph.follow
    if anchored:
        automaton.anchor_enables = set(first)
    else:
        automaton.always_enables = set(first)
    alive = set(range(len(follow)))
    sticky = []

    # replace .* by a sticky state wherever every entry into it already enables its exits
    for candidate in sorted(alive):
        if graph.classes[candidate] != ALL_BYTES or candidate not in follow[candidate] or candidate in last:
            continue
        if any(candidate in triggers | enables for triggers, enables in sticky):
            continue
        exits = follow[candidate] - {candidate}
        entries = {p for p in alive if candidate in follow[p]} - {candidate}
        start_sets = [s for s in (automaton.always_enables, automaton.anchor_enables) if candidate in s]
        if not all(exits <= follow[p] for p in entries) or not all(exits <= s for s in start_sets):
            continue
        for p in entries:
            follow[p] -= exits | {candidate}
        alive.discard(candidate)
        follow[candidate] = set()
        automaton.dot_stars += 1
        if start_sets:
            automaton.always_enables |= exits
            automaton.anchor_enables -= exits
            automaton.always_enables.discard(candidate)
            automaton.anchor_enables.discard(candidate)
        else:
            sticky.append((entries, exits))
    # sticky states set by the same positions are one state
    merged = {}
    for triggers, enables in sticky:
        merged.setdefault(frozenset(triggers), set()).update(enables)
    for triggers, enables in merged.items():
        automaton.sticky_states.setdefault(frozenset(enables), set()).update(triggers)

    # chain a position behind its only predecessor, one chain per predecessor
    state_enabled = automaton.always_enables | automaton.anchor_enables
    for enables in automaton.sticky_states:
        state_enabled |= enables
    predecessors = {c: {p for p in alive if c in follow[p]} for c in alive}
    chain = {}
    for c in sorted(alive):
        sources = predecessors[c]
        if c in state_enabled or len(sources) != 1:
            continue
        (source,) = sources
        if source != c and source not in chain:
            chain[source] = c
    chained = set(chain.values())
    automaton.token_starts = alive - chained

    for head in sorted(automaton.token_starts):
        automaton.order.append(head)
        while automaton.order[-1] in chain:
            automaton.order.append(chain[automaton.order[-1]])
    if sorted(automaton.order) != sorted(alive):
        raise AssertionError(f"{rule.label()}: position chains do not cover the automaton")

    # one state per distinct set of token starts handed on, less those the always-on state enables anyway
    for p in sorted(alive):
        enables = frozenset(follow[p] - {chain.get(p)} - automaton.always_enables)
        if enables:
            automaton.follow_states.setdefault(enables, set()).add(p)

    # a state set by exactly the last positions is folded into the accept state, which saves a free state on loops such as (ab)+
    for enables, triggers in list(automaton.follow_states.items()):
        if triggers == automaton.last:
            automaton.accept_enables = enables
            del automaton.follow_states[enables]
    return automaton


# image assembly

@dataclass
class StateInfo:
    index: int
    kind: str
    rules: list
    sticky: bool = False
    init: bool = False
    enables: set = field(default_factory=set)
    triggers: set = field(default_factory=set)
    offset: int = 0


@dataclass
class Event:
    position: int
    state: int = None
    closes: int = 0


@dataclass
class CompiledRules:
    rules: list
    automata: list
    positions: list
    states: list
    words: list
    events: list = field(default_factory=list)

    def position_count(self):
        return sum(1 for p in self.positions if p is not None)

    def free_state_count(self):
        return sum(1 for s in self.states if s.kind != "accept")

    def gated_state(self, offset):
        return next((s for s in self.states if s.kind == "gated" and s.offset == offset), None)


def _assemble(automata, gated=True):
    positions = []
    global_index = []
    for automaton in automata:
        mapping = {}
        for local in automaton.order:
            mapping[local] = len(positions)
            positions.append((automaton, local))
        global_index.append(mapping)

    def gate(automaton):
        return automaton.rule.offset if gated and automaton.always_enables else 0

    states = []
    always = None
    ungated = [a for a in automata if a.always_enables and not gate(a)]
    if ungated:
        always = StateInfo(0, "always", [a.rule.index for a in ungated], sticky=True, init=True)
        states.append(always)
    anchored = [a for a in automata if a.anchor_enables]
    anchor = None
    if anchored:
        anchor = StateInfo(0, "anchor", [a.rule.index for a in anchored], init=True)
        states.append(anchor)

    # one sticky start state per distinct offset, set only by the event table
    starts = {}
    for offset in sorted({gate(a) for a in automata} - {0}):
        starts[offset] = StateInfo(0, "gated", [a.rule.index for a in automata if gate(a) == offset],
                                   sticky=True, offset=offset)
        states.append(starts[offset])

    for automaton, mapping in zip(automata, global_index):
        if automaton.always_enables:
            (starts[gate(automaton)] if gate(automaton) else always).enables |= {mapping[p] for p in automaton.always_enables}
        if automaton.anchor_enables:
            anchor.enables |= {mapping[p] for p in automaton.anchor_enables}

    for automaton, mapping in zip(automata, global_index):
        rule = automaton.rule.index
        for enables, triggers in automaton.follow_states.items():
            enables = {mapping[p] for p in enables}
            triggers = {mapping[p] for p in triggers}
            if anchor is not None and anchor.enables == enables and anchor.rules == [rule]:
                anchor.triggers |= triggers
                continue
            states.append(StateInfo(0, "follow", [rule], enables=enables, triggers=triggers))
        for enables, triggers in automaton.sticky_states.items():
            states.append(StateInfo(0, "sticky", [rule], sticky=True, enables={mapping[p] for p in enables},
                                    triggers={mapping[p] for p in triggers}))
    for number, state in enumerate(states):
        state.index = number

    for automaton, mapping in zip(automata, global_index):
        states.append(StateInfo(ACCEPT_BASE + automaton.rule.index, "accept", [automaton.rule.index],
                                enables={mapping[p] for p in automaton.accept_enables},
                                triggers={mapping[p] for p in automaton.last}))
    return positions, global_index, states


def event_table(rules, states):
    starts = {s.offset: s.index for s in states if s.kind == "gated"}
    events = {}
    for rule in rules:
        if rule.offset:
            events.setdefault(rule.offset, Event(rule.offset)).state = starts[rule.offset]
        if rule.depth is not None:
            events.setdefault(rule.offset + rule.depth, Event(rule.offset + rule.depth)).closes |= 1 << rule.index
    return [events[position] for position in sorted(events)]


def event_faults(words):
    """The cause bits of RULE_STATUS that a commit of these staged words sets, 0 if it takes them."""
    if len(words) <= EVENT_COUNT_WORD:
        return 0
    count = words[EVENT_COUNT_WORD] & EVENT_COUNT_FIELD
    faults = COUNT_ABOVE_32 if count > EVENTS else 0
    previous = None
    for entry in range(min(count, EVENTS)):
        position = words[EVENT_POSITION_BASE + entry] & 0x1FFFF
        if position == 0 or position > MAX_EVENT_POSITION:
            faults |= POSITION_OUT_OF_RANGE
        if previous is not None and position <= previous:
            faults |= POSITIONS_NOT_ASCENDING
        previous = position
    return faults


def describe_faults(words):
    faults = event_faults(words)
    reasons = []
    if faults & COUNT_ABOVE_32:
        reasons.append(f"{words[EVENT_COUNT_WORD] & EVENT_COUNT_FIELD} events, the table holds {EVENTS}")
    if faults & POSITION_OUT_OF_RANGE:
        reasons.append(f"an event position outside 1 to {MAX_EVENT_POSITION:,}")
    if faults & POSITIONS_NOT_ASCENDING:
        reasons.append("event positions that do not ascend")
    return ", ".join(reasons)


def _image(positions, global_index, states, automata, events):
    classes = [0] * 256
    first = 0
    predecessor = [0] * POSITIONS
    trigger = [0] * 32
    sticky = 0
    init = 0
    for number, (automaton, local) in enumerate(positions):
        mask = automaton.classes[local]
        for byte in range(256):
            if mask >> byte & 1:
                classes[byte] |= 1 << number
    for automaton, mapping in zip(automata, global_index):
        for local in automaton.token_starts:
            first |= 1 << mapping[local]
    for state in states:
        for c in state.enables:
            predecessor[c] |= 1 << state.index
        for c in state.triggers:
            trigger[state.index] |= 1 << c
        sticky |= int(state.sticky) << state.index
        init |= int(state.init) << state.index

    words = []
    for byte in range(256):
        words += [classes[byte] & 0xFFFFFFFF, classes[byte] >> 32]
    words += predecessor
    for s in range(32):
        words += [trigger[s] & 0xFFFFFFFF, trigger[s] >> 32]
    words += [first & 0xFFFFFFFF, first >> 32, sticky, init]

    entries = events + [None] * (EVENTS - len(events))
    words.append(len(events))
    for event in entries:
        if event is None:
            words.append(0)
        elif event.state is None:
            words.append(event.position)
        else:
            words.append(event.position | event.state << 17 | 1 << 21)
    words += [event.closes if event else 0 for event in entries]
    if len(words) != IMAGE_WORDS:
        raise AssertionError(f"image has {len(words)} words")
    if event_faults(words):
        raise AssertionError(f"image that a commit would refuse: {describe_faults(words)}")
    return words


def _usage(automata, gated):
    positions, _, states = _assemble(automata, gated)
    return len(positions), sum(1 for s in states if s.kind != "accept")


def compile_rules(rules):
    if not rules:
        raise RuleError("no rules to compile")
    indices = [rule.index for rule in rules]
    if len(set(indices)) != len(indices) or not all(0 <= index < RULES for index in indices):
        raise RuleError(f"rule indices {sorted(indices)} must be distinct and 0 to {RULES - 1}")
    automata = [build_rule(rule) for rule in sorted(rules, key=lambda rule: rule.index)]

    # rules first, as if every one shared the unanchored start state
    for count in range(1, len(automata) + 1):
        positions, states = _usage(automata[:count], gated=False)
        if positions <= POSITIONS and states <= FREE_STATES:
            continue
        automaton = automata[count - 1]
        raise RuleError(
            f"{automaton.rule.label()}: does not fit, it needs {len(automaton.order)} positions and "
            f"{automaton.state_count()} states of its own, and rules {automata[0].rule.index} to "
            f"{automaton.rule.index} together need {positions} of {POSITIONS} positions and "
            f"{states} of {FREE_STATES} states")

    # then the gated start states, which may free the shared one
    positions, global_index, states = _assemble(automata)
    gated = [s for s in states if s.kind == "gated"]
    used = sum(1 for s in states if s.kind != "accept")
    if used > FREE_STATES:
        offsets = ", ".join(str(s.offset) for s in gated)
        need = f"offset {offsets} needs one free state" if len(gated) == 1 else f"offsets {offsets} need {len(gated)} free states"
        raise RuleError(f"too many gated start states: {need}, but only {FREE_STATES - used + len(gated)} "
                        f"of the {FREE_STATES} are left")

    events = event_table([a.rule for a in automata], states)
    if len(events) > EVENTS:
        raise RuleError(
            f"too many events: the windows need {len(events)} events after merging, "
            f"from position {events[0].position} to {events[-1].position}, and the table holds {EVENTS}")

    words = _image(positions, global_index, states, automata, events)
    table = [None] * POSITIONS
    for number, entry in enumerate(positions):
        table[number] = entry
    return CompiledRules(list(rules), automata, table, states, words, events)


def compile_file(path):
    return compile_rules(read_rules(path))


# readable map

def describe_class(mask):
    if mask == ALL_BYTES:
        return "any"
    negated = bin(mask).count("1") > 128
    if negated:
        mask ^= ALL_BYTES
    ranges = []
    byte = 0
    while byte < 256:
        if mask >> byte & 1:
            end = byte
            while end + 1 < 256 and mask >> (end + 1) & 1:
                end += 1
            ranges.append((byte, end))
            byte = end + 1
        else:
            byte += 1

    def show(value):
        character = chr(value)
        if 0x21 <= value < 0x7F and character not in "\\[]^-":
            return character
        return f"\\x{value:02x}"

    text = "".join(show(a) if a == b else f"{show(a)}-{show(b)}" for a, b in ranges)
    if not negated and len(ranges) == 1 and ranges[0][0] == ranges[0][1]:
        return text
    return f"[{'^' if negated else ''}{text}]"


def _bits(value):
    return [bit for bit in range(value.bit_length()) if value >> bit & 1]


def _setters(state):
    if state.kind == "gated":
        return f"event at {state.offset}"
    return sorted(state.triggers) or "-"


def _window_text(compiled, rule):
    if rule.depth is None:
        text = f"flow bytes {rule.offset} on"
    else:
        text = f"flow bytes {rule.offset} to {rule.offset + rule.depth - 1}"
    start = compiled.gated_state(rule.offset) if rule.offset else None
    if start is not None:
        text += f", start state {start.index}"
    for number, event in enumerate(compiled.events):
        if event.closes >> rule.index & 1:
            text += f", closed by event {number}"
    return text


def format_map(compiled):
    first_word = compiled.words[640] | compiled.words[641] << 32
    lines = []
    for automaton in compiled.automata:
        rule = automaton.rule
        numbers = [n for n, entry in enumerate(compiled.positions) if entry is not None and entry[0] is automaton]
        own = [s for s in compiled.states
               if s.index < ACCEPT_BASE and s.rules == [rule.index] and s.kind not in ("always", "gated")]
        lines.append(f"rule {rule.index} {rule.name} {'anchored' if automaton.anchored else 'unanchored'}: "
                     f"positions {numbers[0]}-{numbers[-1]} ({len(numbers)}), "
                     f"{'states ' + ' '.join(str(s.index) for s in own) if own else 'no free state'}, "
                     f"accept {ACCEPT_BASE + rule.index}")
        lines.append(f"  pattern {rule.pattern.decode(errors='backslashreplace')}")
        if rule.window():
            lines.append(f"  window {rule.window()}: {_window_text(compiled, rule)}")
        for number in numbers:
            kind = "start" if first_word >> number & 1 else "chain"
            lines.append(f"  position {number:2d} {kind} {describe_class(automaton.classes[compiled.positions[number][1]])}")
    lines.append("")
    for state in compiled.states:
        flags = " ".join(flag for flag, on in (("sticky", state.sticky), ("init", state.init)) if on)
        rules = ",".join(str(r) for r in state.rules)
        lines.append(f"state {state.index:2d} {state.kind} rules {rules}{' ' + flags if flags else ''}: "
                     f"set by {_setters(state)} enables {sorted(state.enables) or '-'}")
    if compiled.events:
        lines.append("")
    for number, event in enumerate(compiled.events):
        actions = []
        if event.state is not None:
            actions.append(f"sets state {event.state}")
        if event.closes:
            actions.append(f"closes rules {','.join(str(r) for r in _bits(event.closes))}")
        lines.append(f"event {number:2d} at {event.position}: {', '.join(actions)}")
    lines.append("")
    lines.append(f"positions {compiled.position_count()} of {POSITIONS}, "
                 f"states {compiled.free_state_count()} of {FREE_STATES}, rules {len(compiled.automata)} of {RULES}, "
                 f"events {len(compiled.events)} of {EVENTS}")
    return "\n".join(lines) + "\n"


def write_image(words, path):
    Path(path).write_text("".join(f"{word:08x}\n" for word in words))


def read_image(path):
    path = Path(path)
    try:
        lines = path.read_text().split("\n")
    except OSError as error:
        raise RuleError(f"cannot read image {path}: {error.strerror}") from None
    if lines and lines[-1] == "":
        lines.pop()
    if len(lines) not in (AUTOMATON_WORDS, IMAGE_WORDS):
        raise RuleError(f"{path}: {len(lines)} lines, an image has {IMAGE_WORDS}, "
                        f"or {AUTOMATON_WORDS} in the layout without events")
    words = []
    for number, line in enumerate(lines, 1):
        if not re.fullmatch(r"[0-9a-fA-F]{8}", line):
            raise RuleError(f"{path}:{number}: not 8 hex digits: {line!r}")
        words.append(int(line, 16))
    return words


# random examples for test traffic

def example(node, rng, filler=b"abcdefgh0123 "):
    kind = node[0]
    if kind == "byte":
        mask = node[1]
        choices = [b for b in filler if mask >> b & 1]
        if not choices:
            choices = [b for b in range(256) if mask >> b & 1]
        return bytes([rng.choice(choices)])
    if kind == "empty":
        return b""
    if kind == "cat":
        return b"".join(example(child, rng, filler) for child in node[1])
    if kind == "alt":
        return example(rng.choice(node[1]), rng, filler)
    if kind == "repeat":
        _, child, low, high = node
        count = rng.randint(low, low + 2 if high is None else high)
        return b"".join(example(child, rng, filler) for _ in range(count))
    low = {"star": 0, "plus": 1, "opt": 0}[kind]
    high = {"star": 2, "plus": 3, "opt": 1}[kind]
    return b"".join(example(node[1], rng, filler) for _ in range(rng.randint(low, high)))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="kkdpi.rules", description="Compile a rule file into a rule image.")
    parser.add_argument("rules", help="rule file")
    parser.add_argument("-o", "--output", help="image file to write, 709 lines of 8 hex digits")
    parser.add_argument("--map", help="write the position and state map to this file, '-' for standard output")
    arguments = parser.parse_args(argv)
    try:
        compiled = compile_file(arguments.rules)
    except RuleError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1
    if arguments.output:
        write_image(compiled.words, arguments.output)
    if arguments.map == "-":
        sys.stdout.write(format_map(compiled))
    elif arguments.map:
        Path(arguments.map).write_text(format_map(compiled))
    return 0


if __name__ == "__main__":
    sys.exit(main())
