from dataclasses import dataclass

from . import ecc, frames
from .frames import Verdict
from .rules import (ACCEPT_BASE, AUTOMATON_WORDS, EVENT_COUNT_FIELD, EVENT_COUNT_WORD, EVENT_MASK_BASE,
                    EVENT_POSITION_BASE, IMAGE_WORDS, POSITIONS, REFUSED, describe_faults, event_faults)

MASK64 = (1 << POSITIONS) - 1
MASK32 = 0xFFFFFFFF
RESET_DOMAINS = ("rx", "tx", "core", "sdram", "reg")
INJECT_KINDS = ("store", "writeback", "fill")


def _bits(value):
    while value:
        low = value & -value
        yield low.bit_length() - 1
        value ^= low


class Engine:
    def __init__(self, words):
        if len(words) not in (AUTOMATON_WORDS, IMAGE_WORDS):
            raise ValueError(f"rule image of {len(words)} words, expected {IMAGE_WORDS} or {AUTOMATON_WORDS}")
        self.classes = [words[2 * b] | words[2 * b + 1] << 32 for b in range(256)]
        self.predecessor = words[512:576]
        self.trigger = [words[576 + 2 * s] | words[577 + 2 * s] << 32 for s in range(32)]
        self.first = words[640] | words[641] << 32
        self.sticky = words[642]
        self.init = words[643]

        # event table, empty in the layout without events. an image that the
        # commit refuses never reaches an engine.
        if event_faults(words):
            raise ValueError(f"rule image that a commit refuses: {describe_faults(words)}")
        self.event_count = words[EVENT_COUNT_WORD] & EVENT_COUNT_FIELD if len(words) == IMAGE_WORDS else 0
        self.event_positions = []
        self.event_sets = []
        self.event_closes = []
        for e in range(self.event_count):
            entry = words[EVENT_POSITION_BASE + e]
            self.event_positions.append(entry & 0x1FFFF)
            self.event_sets.append((entry >> 21 & 1) << (entry >> 17 & 0xF))
            self.event_closes.append(words[EVENT_MASK_BASE + e] & 0xFFFF)

        self.enables = [0] * 32
        for c in range(POSITIONS):
            for s in _bits(self.predecessor[c]):
                self.enables[s] |= 1 << c
        self.sets = [0] * POSITIONS
        for s in range(32):
            for c in _bits(self.trigger[s]):
                self.sets[c] |= 1 << s
        self._enable_cache = {}
        self._set_cache = {}

    def _enabled(self, state):
        result = self._enable_cache.get(state)
        if result is None:
            result = 0
            for s in _bits(state):
                result |= self.enables[s]
            self._enable_cache[state] = result
        return result

    def _set(self, positions):
        result = self._set_cache.get(positions)
        if result is None:
            result = 0
            for c in _bits(positions):
                result |= self.sets[c]
            self._set_cache[positions] = result
        return result

    def step(self, positions, state, byte):
        enabled = self._enabled(state)
        chained = (positions << 1) & MASK64
        positions = self.classes[byte] & ((self.first & enabled) | (~self.first & chained))
        state = (self.sticky & state) | self._set(positions)
        return positions, state

    def scan(self, positions, state, payload, flow_offset=0, next_event=0, closed=0):
        positions, state, _, _, accepts = self.scan_events(positions, state, payload, flow_offset, next_event, closed)
        return positions, state, accepts

    def scan_events(self, positions, state, payload, flow_offset=0, next_event=0, closed=0):
        accepts = []
        due = self._due(flow_offset, next_event)
        for index, byte in enumerate(payload):
            positions, state = self.step(positions, state, byte)
            accepts.append(state >> ACCEPT_BASE & ~closed)

            # the event at position p is taken with the step of byte p - 1
            if index == due:
                state |= self.event_sets[next_event]
                closed |= self.event_closes[next_event]
                next_event += 1
                due = self._due(flow_offset, next_event)
        return positions, state, next_event, closed, accepts

    def _due(self, flow_offset, next_event):
        if next_event >= self.event_count:
            return -1
        return (self.event_positions[next_event] - 1 - flow_offset) & MASK32


@dataclass
class Context:
    positions: int = 0
    state: int = 0
    flow_offset: int = 0
    generation: int = 0
    poisoned: bool = False
    next_event: int = 0
    closed: int = 0

    def words(self):
        window = self.next_event << 33 | self.closed << 39
        return [self.positions, self.state | self.flow_offset << 32,
                self.generation | int(self.poisoned) << 32 | window, 0, 0, 0, 0, 0]


class Model:
    def __init__(self, image_words):
        self.staging = [0] * IMAGE_WORDS
        self.stage(image_words)
        self.engine = Engine(self.staging)
        self.staging[EVENT_COUNT_WORD] = 0
        self.rule_status = self.engine.event_count
        self.contexts = {}
        self.generation = 1
        self.sequence = 0
        self.line_flips = {}
        self.pending_injection = None
        self.ecc_corrected = 0
        self.ecc_uncorrectable = 0

    def advance_generation(self):
        self.generation = (self.generation + 1) & MASK32 or 1

    # events

    # RULE_STAGING and the commit

    def stage(self, image_words):
        if len(image_words) not in (AUTOMATON_WORDS, IMAGE_WORDS):
            raise ValueError(f"rule image of {len(image_words)} words, expected {IMAGE_WORDS} or {AUTOMATON_WORDS}")
        self.staging[:len(image_words)] = image_words

    def commit(self, image_words=None):
        """Commit the staged words, after staging image_words if given, and return RULE_STATUS."""
        if image_words is not None:
            self.stage(image_words)
        faults = event_faults(self.staging)
        if faults:
            self.rule_status = self.rule_status & EVENT_COUNT_FIELD | REFUSED | faults
            return self.rule_status

        self.engine = Engine(self.staging)
        self.staging[EVENT_COUNT_WORD] = 0
        self.rule_status = self.engine.event_count
        self.advance_generation()
        return self.rule_status

    def link_restart(self):
        self.sequence = 0
        self.advance_generation()

    def reset(self, domain):
        if domain not in RESET_DOMAINS:
            raise ValueError(f"unknown reset domain {domain!r}")
        if domain in ("rx", "tx", "core"):
            self.link_restart()

    def poison(self, context):
        self.contexts.setdefault(context, Context()).poisoned = True

    # An injection names the context whose line it reaches. A write-back is taken
    # to happen at once, a fill at the context's next frame, and a store at the
    # next scanned frame, which must be of that context.
    def inject(self, kind, context, flips):
        if kind not in INJECT_KINDS:
            raise ValueError(f"unknown injection kind {kind!r}")
        if self.pending_injection is not None:
            raise ValueError("an injection is already pending")
        if kind == "writeback":
            stored = self.contexts.get(context, Context())
            flips = self.line_flips.pop(context, []) + list(flips)
            _, corrected, uncorrectable = ecc.decode_line(stored.words(), flips)
            self.ecc_corrected += corrected
            self.ecc_uncorrectable += uncorrectable
            if uncorrectable:
                self.contexts[context] = Context(poisoned=True)
        else:
            self.pending_injection = (kind, context, list(flips))

    def cancel_injection(self):
        if self.pending_injection is None:
            raise ValueError("no injection is pending")
        self.pending_injection = None

    def _take_injection(self, kind, context):
        if self.pending_injection is None or self.pending_injection[0] != kind:
            return None
        if self.pending_injection[1] != context and kind == "fill":
            return None
        if self.pending_injection[1] != context:
            raise ValueError(f"{kind} injection for context {self.pending_injection[1]:05x} "
                             f"reaches context {context:05x}")
        flips = self.pending_injection[2]
        self.pending_injection = None
        return flips

    # frames

    def frame(self, context, payload, flow_start=False, crc_good=True, corrected=False, uncorrectable=False):
        length = len(payload)
        frames.frame_header(context, length, flow_start)
        verdict = Verdict(sequence=self.sequence, context=context, length=length)
        self.sequence = (self.sequence + 1) & 0xFFFF

        if not crc_good:
            verdict.status = frames.FRAME_ERROR
            return verdict

        stored = self.contexts.get(context, Context())
        fill_flips = self._take_injection("fill", context)
        if fill_flips is not None:
            if context in self.line_flips:
                raise ValueError(f"context {context:05x} is filled while its line holds an error")
            self.line_flips[context] = fill_flips
        flips = self.line_flips.pop(context, [])
        if flips and not flow_start:
            words, line_corrected, line_uncorrectable = ecc.decode_line(stored.words(), flips)
            if not line_uncorrectable and words != stored.words():
                raise ValueError(f"context {context:05x}: a corrected load returns other data")
            corrected |= line_corrected
            uncorrectable |= line_uncorrectable
            self.ecc_corrected += line_corrected
            self.ecc_uncorrectable += line_uncorrectable

        if flow_start:
            verdict.status = frames.FLOW_START
        elif stored.poisoned or uncorrectable:
            verdict.status = frames.CONTEXT_ERROR
        elif stored.generation != self.generation:
            verdict.status = frames.RESTARTED
        if corrected and not flow_start:
            verdict.status |= frames.ECC_CORRECTED
        if verdict.status & (frames.FLOW_START | frames.CONTEXT_ERROR | frames.RESTARTED):
            start = Context(state=self.engine.init)
        else:
            start = stored

        positions, state, next_event, closed, accepts = self.engine.scan_events(
            start.positions, start.state, payload, start.flow_offset, start.next_event, start.closed)
        for offset, accept in enumerate(accepts):
            if not accept:
                continue
            if not verdict.first_valid:
                verdict.first_valid = True
                verdict.first_offset = offset
                verdict.first_rule = (accept & -accept).bit_length() - 1
            verdict.rule_bitmap |= accept
            verdict.match_count = min(verdict.match_count + 1, 0xFFFF)
        verdict.flow_offset = (start.flow_offset + length) & MASK32
        self.contexts[context] = Context(positions, state, verdict.flow_offset, self.generation, False, next_event, closed)
        store_flips = self._take_injection("store", context)
        if store_flips is not None:
            self.line_flips[context] = store_flips
        return verdict

    def host_frame(self, words, **options):
        frame = frames.decode_frame(words)
        return self.frame(frame.context, frame.payload, frame.flow_start, frame.crc_good, **options)
